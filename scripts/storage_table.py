#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "scripts"))
from outline import ROW_HEIGHT, SCAN_TWIN, read_sizes  # noqa: E402

# UNITS AND ARRAYS
# Each array is found by the names of its flops in the flat netlist. Entries, bits, contents and the reason for the
# depth are stated per release, since 1.1 changes some of them.
UNITS = [
    ("u_packer", "packer"),
    ("u_launch", "launch"),
    ("u_allocator", "allocator"),
    ("u_order_table", "order table"),
    ("u_warp_table", "warp table"),
    ("u_attr_store", "attribute store"),
    ("u_read_xbar", "read crossbar"),
    ("u_setup", "setup"),
    ("u_export_pipe", "export pipe"),
    ("u_intake", "intake"),
    ("u_core_regs", "core registers"),
    ("u_cdc_handshake", "handshake"),
    ("u_apb_regs", "APB registers"),
]

ARRAYS = [
    {
        "name": "closed-warp queue",
        "pattern": r"^u_packer\.(g_entry|head_q)",
        "shape": {"1.0": "32 x 27 and head", "1.1": "32 x 5 and head of 11"},
        "holds": {"1.0": "buffer slot, primitive, tile, ticket and quad count of each closed warp",
                  "1.1": "buffer slot of each closed warp; the head adds its primitive"},
        "depth": "one entry per buffer slot, since every closed warp holds one",
        "mark": {"1.0": "same fact twice: tile, ticket, primitive and quad count are also written into the launch "
                        "record, and each warp occupies only one of the two stores at a time",
                 "1.1": ""},
    },
    {
        "name": "close events",
        "pattern": r"^u_packer\.event_",
        "shape": {"1.0": "2 x 23", "1.1": "2 x 23"},
        "holds": {"1.0": "warps closed by one quad", "1.1": "warps closed by one quad"},
        "depth": "a covered end-of-primitive quad on a new tile closes two warps",
        "mark": {"1.0": "", "1.1": ""},
    },
    {
        "name": "warp records",
        "pattern": r"^u_(launch\.g_record|warp_table\.g_record\[\d+\]\.(close|alloc)_value_q)",
        "shape": {"1.0": "32 x 56", "1.1": "32 x 56"},
        "holds": {"1.0": "core slot, granules, base, component count, primitive, tile, ticket, quads, age",
                  "1.1": "the same fields; the packer writes tile, ticket, primitive and quads at close, launch "
                         "the rest at allocation"},
        "depth": "one per quad-buffer slot",
        "mark": {"1.0": "granules also in the allocator's slot table, base and component count also in the "
                        "primitive table (a read port on either costs more than the flops)",
                 "1.1": "granules, base and component count as in 1.0"},
    },
    {
        "name": "core queues",
        "pattern": r"^u_(launch\.(entry_q|write_ptr_q|read_ptr_q|used_q|waiting_q|first_q|last_q)|"
                   r"warp_table\.g_record\[\d+\]\.link_value_q)",
        "shape": {"1.0": "4 x 16 x 5 and pointers", "1.1": "32 links of 5 and 4 x 15 of pointers"},
        "holds": {"1.0": "buffer slots of allocated warps per core, in allocation order",
                  "1.1": "per record the next warp of the same core; per core the first and last waiting warp and "
                         "their count"},
        "depth": {"1.0": "16 warp slots per core", "1.1": "one link per buffer slot"},
        "mark": {"1.0": "deeper than needed: 64 entries for at most 32 waiting warps (32 buffer slots)",
                 "1.1": ""},
    },
    {
        "name": "queue heads",
        "pattern": r"^u_launch\.(g_head|tk_chk_tile|head_valid_q|head_known_q|head_next_q)",
        "shape": {"1.0": "4 x 27", "1.1": "4 x 29"},
        "holds": {"1.0": "slot, tile, ticket, quads and age of each core's head",
                  "1.1": "as in 1.0, with a checked flag and a next flag"},
        "depth": "one per core",
        "mark": {"1.0": "copies of the record, kept in flops for the launch choice", "1.1": "as in 1.0"},
    },
    {
        "name": "launch output and prefetch",
        "pattern": r"^u_launch\.(lch_data|next_data_q)",
        "shape": {"1.0": "2 x 128", "1.1": "2 x 128"},
        "holds": {"1.0": "launch beat and the next quad row", "1.1": "launch beat and the next quad row"},
        "depth": "one beat, one row read ahead",
        "mark": {"1.0": "", "1.1": ""},
    },
    {
        "name": "allocation output",
        "pattern": r"^u_allocator\.al_data_q",
        "shape": {"1.0": "57", "1.1": "35"},
        "holds": {"1.0": "the decision and the head warp's fields",
                  "1.1": "the decision, granules, base, component count and buffer slot"},
        "depth": "one decision per cycle",
        "mark": {"1.0": "tile, ticket, quads and primitive pass through only to be written into the record",
                 "1.1": ""},
    },
    {
        "name": "slot tables",
        "pattern": r"^u_allocator\.slot_(gran|prim)_q",
        "shape": {"1.0": "64 x 14", "1.1": "64 x 14"},
        "holds": {"1.0": "granules and primitive of each reserved core slot",
                  "1.1": "granules and primitive of each reserved core slot"},
        "depth": "4 cores x 16 warp slots; a slot stays reserved until its release",
        "mark": {"1.0": "", "1.1": ""},
    },
    {
        "name": "issue tickets",
        "pattern": r"^u_order_table\.issue_q",
        "shape": {"1.0": "64 x 6", "1.1": "64 x 6"},
        "holds": {"1.0": "next ticket of each tile", "1.1": "next ticket of each tile"},
        "depth": "64 tiles; the descriptor carries the ticket modulo 64",
        "mark": {"1.0": "", "1.1": ""},
    },
    {
        "name": "launch tickets",
        "pattern": r"^u_order_table\.launch_q",
        "shape": {"1.0": "64 x 6", "1.1": "64 x 5"},
        "holds": {"1.0": "ticket of each tile's next launch", "1.1": "ticket of each tile's next launch, modulo 32"},
        "depth": "64 tiles",
        "mark": {"1.0": "wider than needed: at most 32 warps wait between ticket and launch, so five bits compare "
                        "exactly; four check read ports, one per core head",
                 "1.1": "one check read port"},
    },
    {
        "name": "primitive table",
        "pattern": r"^u_attr_store\.(gen_slot|slot_|retire_select_q)",
        "shape": {"1.0": "64 x 27 and a one-hot pointer", "1.1": "64 x 27 and a one-hot pointer"},
        "holds": {"1.0": "base, component count, warps not released, done, packed and retirable flags",
                  "1.1": "as in 1.0"},
        "depth": "64 primitives between header and retirement; warps per primitive up to 96 (32 + 64)",
        "mark": {"1.0": "", "1.1": ""},
    },
    {
        "name": "write staging",
        "pattern": r"^u_attr_store\.stage_",
        "shape": {"1.0": "4 x 104", "1.1": "4 x 104"},
        "holds": {"1.0": "one plane equation and its row per bank", "1.1": "as in 1.0"},
        "depth": "one per bank, placed in the bank's channel",
        "mark": {"1.0": "", "1.1": ""},
    },
    {
        "name": "bank return",
        "pattern": r"^u_attr_store\.rd_return",
        "shape": {"1.0": "4 x 96", "1.1": "4 x 96"},
        "holds": {"1.0": "bank read data", "1.1": "bank read data"},
        "depth": "one stage of the four-cycle read",
        "mark": {"1.0": "", "1.1": ""},
    },
    {
        "name": "request queues",
        "pattern": r"^u_read_xbar\.(head_|next_|issue_)",
        "shape": {"1.0": "4 x 2 x 13", "1.1": "4 x 2 x 13"},
        "holds": {"1.0": "bank and row of each waiting read", "1.1": "as in 1.0"},
        "depth": "two per core, so that rd_req_ready is a register",
        "mark": {"1.0": "", "1.1": ""},
    },
    {
        "name": "crossbar and output",
        "pattern": r"^u_read_xbar\.(xbar_q|rd_rsp_data)",
        "shape": {"1.0": "2 x 4 x 96", "1.1": "2 x 4 x 96"},
        "holds": {"1.0": "returned plane equations", "1.1": "as in 1.0"},
        "depth": "two stages of the four-cycle read",
        "mark": {"1.0": "", "1.1": ""},
    },
    {
        "name": "coefficient sets",
        "pattern": r"^u_setup\.g_set",
        "shape": {"1.0": "4 x 128", "1.1": "4 x 128"},
        "holds": {"1.0": "a, b, c and d of primitives in setup", "1.1": "as in 1.0"},
        "depth": "a header may enter while earlier primitives' components are in the pipeline",
        "mark": {"1.0": "", "1.1": ""},
    },
    {
        "name": "setup control pipeline",
        "pattern": r"^u_setup\.(g_ctl|ctl_)",
        "shape": {"1.0": "per stage", "1.1": "per stage"},
        "holds": {"1.0": "address, slot and flags that travel with each component", "1.1": "as in 1.0"},
        "depth": "one per pipeline stage",
        "mark": {"1.0": "", "1.1": ""},
    },
    {
        "name": "export stages",
        "pattern": r"^u_export_pipe\.",
        "shape": {"1.0": "2 x 272", "1.1": "2 x 272"},
        "holds": {"1.0": "export bus", "1.1": "export bus"},
        "depth": "exactly two cycles pin to pin",
        "mark": {"1.0": "", "1.1": ""},
    },
]

FLOP = re.compile(r"^\s*(DFF\w+|SDF\w+)\s+\\?(\S+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*\\?([A-Za-z_][^\s(]*)\s+\\?(\S+)\s*\(", re.M)
MODULE = re.compile(r"^module\s+\\?([^\s(]+)\s*\((.*?)^endmodule", re.M | re.S)


def area_of(master, sizes):
    scan_master = SCAN_TWIN[0].sub(SCAN_TWIN[1], master)
    width, height = sizes[scan_master if scan_master in sizes else master]
    return width * height, height > ROW_HEIGHT + 1e-6


def flat_flops(netlist, sizes):
    flops = []
    for master, name in FLOP.findall(Path(netlist).read_text()):
        flops.append((name, area_of(master, sizes)[0]))
    if not flops:
        raise SystemExit(f"storage_table: no flops found in {netlist}")
    return flops


def unit_areas(netlist, sizes):
    # Standard-cell area and cell count of each instance of the top, counted down the kept hierarchy
    modules = {}
    for name, body in MODULE.findall(Path(netlist).read_text()):
        modules[name] = [(m, i) for m, i in INSTANCE.findall(body)
                         if m not in ("input", "output", "wire", "inout", "assign", "reg")]
    totals = {}

    def total(module):
        if module not in totals:
            area = 0.0
            cells = 0
            for master, _ in modules[module]:
                if master in modules:
                    sub_cells, sub_area = total(master)
                    area += sub_area
                    cells += sub_cells
                elif master in sizes:
                    cell_area, is_macro = area_of(master, sizes)
                    if not is_macro:
                        area += cell_area
                        cells += 1
                else:
                    raise SystemExit(f"storage_table: {master} is neither a module nor a cell with a LEF size")
            totals[module] = (cells, area)
        return totals[module]

    if "pwl" not in modules:
        raise SystemExit(f"storage_table: no module pwl in {netlist}")
    units = {}
    for master, instance in modules["pwl"]:
        if master in modules:
            units[instance] = total(master)
    units["(whole block)"] = total("pwl")
    return units


def flat_cells(netlist, sizes):
    cells = 0
    area = 0.0
    for master, _ in INSTANCE.findall(Path(netlist).read_text()):
        if master in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        if master not in sizes:
            raise SystemExit(f"storage_table: no LEF size for {master} in {netlist}")
        cell_area, is_macro = area_of(master, sizes)
        if not is_macro:
            cells += 1
            area += cell_area
    return cells, area


def measure(flat, hier, sizes):
    flops = flat_flops(flat, sizes)
    units = unit_areas(hier, sizes)
    result = {"units": {}, "arrays": {}}
    for prefix, _ in UNITS:
        unit_flops = [a for n, a in flops if n.startswith(prefix + ".")]
        cells, area = units.get(prefix, (0, 0.0))
        result["units"][prefix] = (cells, area, len(unit_flops))
    for array in ARRAYS:
        matched = [a for n, a in flops if re.search(array["pattern"], n)]
        result["arrays"][array["name"]] = (len(matched), sum(matched))
    result["total"] = units["(whole block)"] + (len(flops),)
    result["flat"] = flat_cells(flat, sizes) + (len(flops),)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--release", action="append", nargs=3, metavar=("NAME", "FLAT", "HIER"), required=True,
                        help="release name (1.0 or 1.1), its flat netlist and its hierarchical netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    releases = [(name, measure(flat, hier, sizes)) for name, flat, hier in args.release]
    names = [name for name, _ in releases]

    lines = [f".. Written by scripts/storage_table.py from the synthesized netlists of {', '.join(names)}.", ""]

    # Units
    lines += [".. list-table:: Flat synthesis, as the flow builds the block", "   :header-rows: 1", ""]
    lines += ["   * - release", "     - cells", "     - um2 with scan flops", "     - flops"]
    for name, result in releases:
        cells, area, count = result["flat"]
        lines += [f"   * - {name}", f"     - {cells:,}", f"     - {area:,.0f}", f"     - {count:,}"]
    lines.append("")
    lines += [".. list-table:: Per unit, from the synthesis with the units kept", "   :header-rows: 1", ""]
    lines.append("   * - unit")
    for name in names:
        lines += [f"     - cells {name}", f"     - um2 {name}", f"     - flops {name}"]
    for prefix, label in UNITS + [("(rest)", "other logic at the top level"), ("(whole block)", "whole block")]:
        row = []
        present = False
        for _, result in releases:
            if prefix == "(whole block)":
                cells, area, count = result["total"]
            elif prefix == "(rest)":
                kept = [u for u in result["units"].values() if u[0] > 0]
                cells = result["total"][0] - sum(u[0] for u in kept)
                area = result["total"][1] - sum(u[1] for u in kept)
                count = result["total"][2] - sum(u[2] for u in kept)
            else:
                cells, area, count = result["units"][prefix]
                if cells == 0:
                    row += ["", "", ""]
                    continue
            present = True
            row += [f"{cells:,}", f"{area:,.0f}", f"{count:,}"]
        if not present:
            continue
        lines.append(f"   * - {label}")
        lines += [f"     - {value}" for value in row]
    lines.append("")

    # Arrays
    lines += [".. list-table:: Control and data storage", "   :header-rows: 1", ""]
    lines += ["   * - store", "     - entries x bits", "     - holds", "     - depth set by"]
    for name in names:
        lines += [f"     - flops {name}", f"     - um2 {name}"]
    lines.append("     - marked")
    for array in ARRAYS:
        last = names[-1]
        lines.append(f"   * - {array['name']}")
        lines.append(f"     - {' / '.join(dict.fromkeys(array['shape'][n] for n in names))}")
        lines.append(f"     - {array['holds'][last]}")
        depth = array["depth"]
        lines.append(f"     - {depth[last] if isinstance(depth, dict) else depth}")
        for _, result in releases:
            count, area = result["arrays"][array["name"]]
            lines += [f"     - {count:,}", f"     - {area:,.0f}"]
        marks = [f"{n}: {array['mark'][n]}" for n in names if array["mark"][n]]
        lines.append(f"     - {'; '.join(marks) if marks else ''}")
    lines.append("")

    Path(args.out).write_text("\n".join(lines))
    for name, result in releases:
        cells, area, count = result["flat"]
        print(f"storage_table: {name}: {cells} cells, {area:.1f} um2 with scan flops, {count} flops (flat)")


if __name__ == "__main__":
    main()
