#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path

UTILIZATION = 0.52       # starting utilization, cells and macros over the core
ASPECT = 1.6             # width over height, long edges north and south
ROW_HEIGHT = 0.270
X_GRID = 0.432           # placement sites (0.054) and M5 tracks (0.048)
Y_GRID = 2.160           # rows (0.270) and M4 tracks (0.048)
MARGIN = 2.160           # die edge to core edge
MIN_CORE_HEIGHT = 110.0  # bank row (84 um) with its halos and both export bands

# Flops are mapped to DFFHQN and swapped to SDFH after the floorplan, so the core is sized for the scan flop.
SCAN_TWIN = (re.compile(r"^DFFHQN(x\d)_"), r"SDFH\1_")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_instances(netlist):
    counts = {}
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(netlist).read_text(), re.M):
        if master not in ("module", "input", "output", "wire", "assign"):
            counts[master] = counts.get(master, 0) + 1
    return counts


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cell_area = macro_area = 0.0
    cells = flops = 0
    for master, count in read_instances(args.netlist).items():
        if master not in sizes:
            raise SystemExit(f"outline.py: no LEF size for {master}")
        scan_master = SCAN_TWIN[0].sub(SCAN_TWIN[1], master)
        width, height = sizes[scan_master if scan_master in sizes else master]
        if height > ROW_HEIGHT + 1e-6:
            macro_area += count * width * height
        else:
            cell_area += count * width * height
            cells += count
            flops += count if scan_master != master else 0

    # The height goes to the row grid and the width follows the aspect ratio; of the two nearest heights the one
    # closer to the target utilization wins.
    core_area = (cell_area + macro_area) / UTILIZATION
    ideal = math.sqrt(core_area / ASPECT)
    candidates = []
    for height in (math.floor(ideal / Y_GRID) * Y_GRID, math.ceil(ideal / Y_GRID) * Y_GRID):
        height = max(height, snap_up(MIN_CORE_HEIGHT, Y_GRID))
        width = round(ASPECT * height / X_GRID) * X_GRID
        candidates.append((abs((cell_area + macro_area) / (width * height) - UTILIZATION), width, height))
    _, width, height = min(candidates)
    utilization = (cell_area + macro_area) / (width * height)

    lines = [
        f"# Written by flow/scripts/outline.py from {args.netlist}",
        f"# {cells} cells ({flops} flops) of {cell_area:.1f} um2 with scan flops, macros {macro_area:.1f} um2,"
        f" core {width:.3f} x {height:.3f} um at {100 * utilization:.1f}%",
        f"export DIE_AREA = 0 0 {width + 2 * MARGIN:.3f} {height + 2 * MARGIN:.3f}",
        f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {width + MARGIN:.3f} {height + MARGIN:.3f}",
        "",
    ]
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines[1:4]))


if __name__ == "__main__":
    main()
