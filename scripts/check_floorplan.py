# Run in OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py [options]

import argparse
import math
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
RESULTS = "build/flow/results/asap7/pwl/base"

ASPECT = (1.6, 0.03)              # width over height, tolerance
START_UTILIZATION = (52.0, 1.0)   # percent, tolerance
MAX_PLACED_UTILIZATION = 70.0     # percent, after repair
BANK = "fakeram_256x128"
REGFILE = "fakeregfile_128x64"
CHANNEL = 8.0                     # free width east of each bank, um
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
CHAIN_CLOCKS = ["clk"] * 8 + ["pclk"]
SYNC_PATTERNS = [re.compile(r".*sync.*"), re.compile(r".*meta_q.*")]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def make_variables(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_repeater(inst):
    return re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def loads(net):
    """Flop pins and output ports behind repeaters."""
    found, pending = [], [net]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        found += [("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_repeater(inst):
                pending.append(output_net(inst))
            else:
                found.append(("pin", iterm))
    return found


def clock_root(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if is_repeater(inst):
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
        elif inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def reached_flops(flop, depth=3):
    found, nets = set(), [flop.findITerm("QN").getNet()]
    for _ in range(depth):
        following = []
        for net in nets:
            if net is None:
                continue
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if is_flop(inst):
                    if iterm.getMTerm().getName() == "D":
                        found.add(inst.getName())
                elif not inst.getMaster().isBlock():
                    following.append(output_net(inst))
        nets = following
    return found


def check_outline(block, outline):
    core = block.getCoreArea()
    width, height = microns(core.dx(), block), microns(core.dy(), block)
    check(abs(width / height - ASPECT[0]) <= ASPECT[1],
          f"core is {width:.1f} x {height:.1f} um, aspect {width / height:.3f}, target {ASPECT[0]}")
    variables = make_variables(outline)
    expected = [float(value) for value in variables.get("CORE_AREA", "").split()]
    actual = [microns(value, block) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    check(len(expected) == 4 and all(abs(a - b) < 0.001 for a, b in zip(actual, expected)),
          f"core {actual} is not the outline's {expected}")
    match = re.search(r"at ([\d.]+)%", Path(outline).read_text())
    if check(match is not None, f"{outline} records no starting utilization"):
        start = float(match.group(1))
        check(abs(start - START_UTILIZATION[0]) <= START_UTILIZATION[1],
              f"starting utilization {start}%, target {START_UTILIZATION[0]}%")

    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        area += master.getWidth() * master.getHeight()
    placed = 100.0 * area / (core.dx() * core.dy())
    check(placed <= MAX_PLACED_UTILIZATION, f"placed utilization {placed:.1f}% above {MAX_PLACED_UTILIZATION}%")
    return width, height, placed


def check_macros(block, variables):
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == BANK),
                   key=lambda inst: inst.getBBox().xMin())
    regfiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == REGFILE]
    check(len(banks) == 4 and len(regfiles) == 2, f"found {len(banks)} banks and {len(regfiles)} regfiles")
    for inst in banks + regfiles:
        check(inst.isFixed(), f"{inst.getName()} is not fixed")
    for inst in banks:
        check(inst.getOrient() == "MY", f"bank {inst.getName()} is {inst.getOrient()}, its pins must face east (MY)")
    for inst in regfiles:
        check(inst.getOrient() == "R0", f"regfile {inst.getName()} is {inst.getOrient()}, its pins must face west (R0)")
    if len(banks) != 4:
        return None

    check(len({inst.getBBox().yMin() for inst in banks}) == 1, "banks are not in one row")
    macros = banks + regfiles
    for bank in banks:
        box = bank.getBBox()
        channel_end = box.xMax() + round(CHANNEL * block.getDbUnitsPerMicron())
        for other in macros:
            other_box = other.getBBox()
            if other is not bank and other_box.xMin() < channel_end and other_box.xMax() > box.xMax() \
                    and other_box.yMin() < box.yMax() and other_box.yMax() > box.yMin():
                failures.append(f"{other.getName()} is inside the {CHANNEL} um channel of {bank.getName()}")
    core = block.getCoreArea()
    pitch = banks[1].getBBox().xMin() - banks[0].getBBox().xMin()
    row = (banks[0].getBBox().xMin(), banks[-1].getBBox().xMin() + pitch)
    offset = microns((row[0] + row[1]) / 2 - (core.xMin() + core.xMax()) / 2, block)
    check(abs(offset) <= 0.05 * microns(core.dx(), block), f"bank row centre is {offset:.1f} um off the core centre")
    for regfile in regfiles:
        check(regfile.getBBox().xMax() <= banks[0].getBBox().xMin(), f"regfile {regfile.getName()} is not west of the banks")

    # Keep-outs: the rows near each macro are cut, so no cell may sit within the row halo.
    halo_x = round(float(variables.get("MACRO_ROWS_HALO_X", "0")) * block.getDbUnitsPerMicron())
    halo_y = round(float(variables.get("MACRO_ROWS_HALO_Y", "0")) * block.getDbUnitsPerMicron())
    boxes = [(m.getName(), m.getBBox().xMin() - halo_x, m.getBBox().yMin() - halo_y,
              m.getBBox().xMax() + halo_x, m.getBBox().yMax() + halo_y) for m in macros]
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                if intruders < 5:
                    failures.append(f"{inst.getName()} lies in the keep-out of {name}")
                intruders += 1
    check(intruders == 0, f"{intruders} cells in macro keep-outs")
    return row


def check_pins(block, pin_file, row):
    die = block.getDieArea()
    listed = 0
    along = {}
    for line in Path(pin_file).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        edge, layer, name = line.split()
        listed += 1
        bterm = block.findBTerm(name)
        if not check(bterm is not None and bterm.getBPins(), f"pin {name} is missing or unplaced"):
            continue
        box = bterm.getBPins()[0].getBoxes()[0]
        check(box.getTechLayer().getName() == layer, f"pin {name} is on {box.getTechLayer().getName()}, not {layer}")
        side = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        if not check(side[edge], f"pin {name} is not on the {edge} edge"):
            continue
        position = (box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
        if edge in ("south", "north") and row is not None:
            check(row[0] <= position <= row[1], f"export pin {name} is outside the x range of the bank row")
        previous = along.get(edge)
        check(previous is None or position > previous[0], f"pin {name} is out of order after {previous and previous[1]}")
        along[edge] = (position, name)
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    check(listed == len(signals), f"{pin_file} lists {listed} pins, the block has {len(signals)}")


def check_layers(block, variables):
    check(variables.get("MIN_ROUTING_LAYER") == "M2" and variables.get("MAX_ROUTING_LAYER") == "M7",
          f"routing layers {variables.get('MIN_ROUTING_LAYER')} to {variables.get('MAX_ROUTING_LAYER')}, expected M2 to M7")
    for bterm in block.getBTerms():
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        allowed = SUPPLY_LAYERS if bterm.getSigType() in ("POWER", "GROUND") else SIGNAL_LAYERS
        check(layers and layers <= set(allowed), f"pin {bterm.getName()} on {sorted(layers)}, allowed {allowed}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() not in SIGNAL_LAYERS and layer.getType() == "ROUTING":
                failures.append(f"net {net.getName()} is routed on {layer.getName()}")
                break


def check_chains(block):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    owner = {}
    chains = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        net = scan_in.getNet() if scan_in else None
        chain, reached_out = [], False
        for _ in range(len(flops) + 1):
            sinks = loads(net) if net else []
            scan_pins = [iterm for kind, iterm in sinks if kind == "pin" and iterm.getMTerm().getName() == "SI"]
            outputs = [bterm.getName() for kind, bterm in sinks if kind == "port"]
            if f"scan_out[{index}]" in outputs:
                reached_out = True
            if not scan_pins:
                break
            if not check(len(scan_pins) == 1, f"chain {index} forks after {len(chain)} flops"):
                break
            flop = scan_pins[0].getInst()
            if not check(flop.getName() not in owner, f"{flop.getName()} is in chains {owner.get(flop.getName())} and {index}"):
                break
            owner[flop.getName()] = index
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        check(reached_out, f"chain {index} does not reach scan_out[{index}]")
        check(len(chain) > 0, f"chain {index} is empty")
        roots = {clock_root(flop) for flop in chain}
        check(roots == {clock}, f"chain {index} runs on {sorted(map(str, roots))}, expected {clock} alone")
        chains.append(chain)

    unchained = [flop.getName() for flop in flops if flop.getName() not in owner]
    check(not unchained, f"{len(unchained)} scan flops are in no chain, e.g. {unchained[:3]}")

    matched = {flop.getName() for flop in flops if any(p.match(flop.getName()) for p in SYNC_PATTERNS)}
    successors = {name: reached_flops(block.findInst(name)) & matched - {name} for name in matched}
    second = set().union(*successors.values()) if successors else set()
    first = {name: nxt for name, nxt in successors.items() if nxt and name not in second}
    for chain in chains:
        names = [flop.getName() for flop in chain]
        for position, name in enumerate(names):
            if name in first:
                following = names[position + 1] if position + 1 < len(names) else None
                check(following in first[name], f"synchronizer first stage {name} is followed by {following}")
    lengths = [len(chain) for chain in chains]
    return lengths, len(first)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=f"{RESULTS}/3_place.odb")
    parser.add_argument("--outline", default="build/flow/outline.mk")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pins", default="flow/pins/pwl.pins")
    args = parser.parse_args()

    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {args.odb}")
    block = db.getChip().getBlock()
    variables = make_variables(args.config)

    width, height, placed = check_outline(block, args.outline)
    row = check_macros(block, variables)
    check_pins(block, args.pins, row)
    check_layers(block, variables)
    lengths, pairs = check_chains(block)

    print(f"check_floorplan: core {width:.1f} x {height:.1f} um, placed utilization {placed:.1f}%")
    print(f"check_floorplan: chains {lengths}, {pairs} synchronizers kept as stage pairs")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_floorplan: PASS")


main()
