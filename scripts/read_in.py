#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["SS", "FF"]
REGISTER = "DFFHQNx1_ASAP7_75t_R"

# Ports that get a register in the top, with the clock of the logic behind them
REGISTERED_INPUTS = {"ras_valid": "clk", "apb_psel": "pclk"}
REGISTERED_OUTPUTS = {"ras_ready": "clk", "apb_pready": "pclk"}

MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR|CRITICAL)\b|(Warning|Error)\b)")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# VIEWS

def lef_pins(path, macro):
    pins = {}
    in_macro = False
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            in_macro = words[1] == macro
        elif in_macro and words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif in_macro and pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif in_macro and pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif in_macro and pin and words[:2] == ["END", pin]:
            pin = None
    if not pins:
        raise ValueError(f"{path}: no pins of macro {macro}")
    return pins


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def liberty_pins(path, cell):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    found = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not found:
        raise ValueError(f"{path}: no cell {cell}")
    body = group_body(text, found.end() - 1)
    pins = {}
    supplies = set()
    for match in re.finditer(r'\b(pg_pin|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', body):
        group = group_body(body, match.end() - 1)
        name = match.group(2)
        if match.group(1) == "pg_pin":
            supplies.add(name)
            continue
        direction = re.search(r"\bdirection\s*:\s*(\w+)", group)
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", group):
            arc = group_body(group, timing.end() - 1)
            related = re.search(r'\brelated_pin\s*:\s*"?([^";]+)"?\s*;', arc)
            kind = re.search(r"\btiming_type\s*:\s*(\w+)", arc)
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else "combinational"))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "clock": re.search(r"\bclock\s*:\s*true", group) is not None,
                      "arcs": arcs}
    return pins, supplies


def netlist_ports(path, module):
    ports = {}
    widths = {}
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if not in_module:
                in_module = re.match(r"\s*module\s+%s\b" % re.escape(module), line) is not None
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if declaration:
                direction, msb, lsb, name = declaration.groups()
                msb = None if msb is None else int(msb)
                lsb = None if lsb is None else int(lsb)
                widths[name] = (direction, msb, lsb)
                for bit in bits(name, msb, lsb):
                    ports[bit] = direction
            elif re.match(r"\s*(wire|assign|endmodule|[\w\\])", line) and widths:
                break
    if not ports:
        raise ValueError(f"{path}: no ports of module {module}")
    return ports, widths


def compare_ports(netlist, pins, label):
    faults = []
    for name in sorted(set(netlist) - set(pins)):
        faults.append(f"port {name} of the netlist is missing from the {label}")
    for name in sorted(set(pins) - set(netlist)):
        faults.append(f"{label} pin {name} is not a port of the netlist")
    for name in sorted(set(pins) & set(netlist)):
        if pins[name] != netlist[name]:
            faults.append(f"{name} is {netlist[name]} in the netlist and {pins[name]} in the {label}")
    return faults


def check_arcs(liberty, label):
    faults = []
    clocks = {name for name, pin in liberty.items() if pin["clock"]}
    for name, pin in sorted(liberty.items()):
        kinds = {kind for related, kind in pin["arcs"]}
        if pin["clock"]:
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in kinds:
                    faults.append(f"{label}: clock pin {name} has no {kind} arc")
        elif pin["direction"] == "input":
            if not any(kind.startswith("setup_") and related in clocks for related, kind in pin["arcs"]):
                faults.append(f"{label}: input {name} has no setup arc to a clock")
        elif pin["direction"] == "output":
            if not any(kind in ("rising_edge", "falling_edge", "combinational") for related, kind in pin["arcs"]):
                faults.append(f"{label}: output {name} has no arc from a clock or an input")
    return faults


# TOP LEVEL

def write_top(path, widths):
    declarations = []
    connections = []
    for name, (direction, msb, lsb) in widths.items():
        vector = "" if msb is None else f"[{msb}:{lsb}] "
        declarations.append(f"  {direction} {vector}{name}")
        if name in REGISTERED_INPUTS or name in REGISTERED_OUTPUTS:
            connections.append(f"    .{name}({name}_block)")
        else:
            connections.append(f"    .{name}({name})")
    lines = ["// Generated by scripts/read_in.py: the block as a hard macro, with a register on each side.",
             "module pwl_top (",
             ",\n".join(declarations),
             ");", ""]
    for name in [*REGISTERED_INPUTS, *REGISTERED_OUTPUTS]:
        lines.append(f"  wire {name}_block;")
    lines.append("")
    for name, clock in REGISTERED_INPUTS.items():
        lines.append(f"  {REGISTER} u_in_{name} (.CLK({clock}), .D({name}), .QN({name}_block));")
    for name, clock in REGISTERED_OUTPUTS.items():
        lines.append(f"  {REGISTER} u_out_{name} (.CLK({clock}), .D({name}_block), .QN({name}));")
    lines += ["", "  pwl u_pwl (", ",\n".join(connections), "  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def kit_files(platform, corner):
    libs = Path(platform) / "lib" / "NLDM"
    return [libs / f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
            libs / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"]


def run_openroad(args, corner, liberty, top, work):
    log = work / f"read_in_{corner}.log"
    env = dict(os.environ,
               READ_IN_TECH_LEF=str(Path(args.platform) / "lef" / "asap7_tech_1x_201209.lef"),
               READ_IN_CELL_LEF=str(Path(args.platform) / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"),
               READ_IN_TRACKS=str(Path(args.platform) / "openRoad" / "make_tracks.tcl"),
               READ_IN_BLOCK_LEF=str(args.lef),
               READ_IN_CELL_LIBS=" ".join(str(path) for path in kit_files(args.platform, corner)),
               READ_IN_BLOCK_LIB=str(liberty),
               READ_IN_TOP=str(top),
               READ_IN_CORNER=corner,
               READ_IN_INPUTS=" ".join(f"{name} {clock}" for name, clock in REGISTERED_INPUTS.items()),
               READ_IN_OUTPUTS=" ".join(f"{name} {clock}" for name, clock in REGISTERED_OUTPUTS.items()))
    command = [args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "scripts" / "read_in.tcl")]
    with open(log, "w") as output:
        result = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    faults = []
    text = log.read_text()
    for line in text.splitlines():
        if MESSAGE.match(line):
            faults.append(f"{corner}: {line.strip()}")
        if line.startswith("read_in: "):
            print(f"{corner}: {line}")
    if result.returncode != 0:
        faults.append(f"{corner}: openroad stopped with exit code {result.returncode}, see {log}")
    if "read_in: done" not in text:
        faults.append(f"{corner}: the read-in script did not finish, see {log}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Read the block's views in as the partition would.")
    parser.add_argument("--views", required=True, help="folder that make views wrote")
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--lef", help="the block's LEF, if not the one in --views")
    parser.add_argument("--liberty-ss", help="the SS Liberty, if not the one in --views")
    parser.add_argument("--liberty-ff", help="the FF Liberty, if not the one in --views")
    args = parser.parse_args()

    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    args.lef = Path(args.lef or views / "pwl.lef")
    libraries = {"SS": Path(args.liberty_ss or views / "pwl_ss.lib"),
                 "FF": Path(args.liberty_ff or views / "pwl_ff.lib")}

    # PORTS AND ARCS
    netlist, widths = netlist_ports(views / "pwl.v", "pwl")
    lef = lef_pins(args.lef, "pwl")
    lef_supplies = {name for name, pin in lef.items() if pin["use"] in ("POWER", "GROUND")}
    lef_signals = {name: pin["direction"] for name, pin in lef.items() if name not in lef_supplies}
    faults = compare_ports(netlist, lef_signals, "LEF")
    for corner in CORNERS:
        liberty, supplies = liberty_pins(libraries[corner], "pwl")
        directions = {name: pin["direction"] for name, pin in liberty.items()}
        faults += compare_ports(netlist, directions, f"{corner} Liberty")
        if supplies != lef_supplies:
            faults.append(f"supply pins differ: LEF {sorted(lef_supplies)}, {corner} Liberty {sorted(supplies)}")
        faults += check_arcs(liberty, corner)
    print(f"read_in: {len(netlist)} netlist ports, {len(lef)} LEF pins, compared with the Liberty at "
          f"{' and '.join(CORNERS)}")

    # PARENT LEVEL AT EACH CORNER
    top = work / "pwl_top.v"
    write_top(top, widths)
    for corner in CORNERS:
        faults += run_openroad(args, corner, libraries[corner], top, work)

    for fault in faults:
        print(f"read_in: FAIL {fault}")
    if faults:
        print(f"read_in: {len(faults)} faults")
        return 1
    print("read_in: the views read in without a warning, and every path through the block is timed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
