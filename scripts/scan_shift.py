#!/usr/bin/env python3
import argparse
import os
import random
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

CHAIN_CLOCKS = ["clk"] * 8 + ["pclk"]
HALF_PERIOD = 625  # ps


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.error = None
        self.observed = None
        self.result = "FAIL"


# CHAIN TRACE
def trace(netlist, wiring, index):
    """Follows scan_in[index] through SI and QN pins to scan_out[index], counting inverting stages."""
    chain = Chain(index)
    target = f"scan_out[{index}]"
    owner = set()
    net = f"scan_in[{index}]"
    for _ in range(len(netlist.instances) + 1):
        loads = wiring.loads(net)
        scan_pins = [(inst, inversions) for inst, pin, inversions in loads
                     if pin == "SI" and gate_sim.is_flop(inst)]
        ports = [(port, inversions) for port, pin, inversions in loads if pin is None and port.startswith("scan_out")]
        where = f"after {len(chain.flops)} flops" if chain.flops else "at the scan input"
        if ports and scan_pins:
            chain.error = f"{ports[0][0]} taps the chain {where}"
            return chain
        if ports:
            if len(ports) > 1 or ports[0][0] != target:
                chain.error = f"chain ends on {[port for port, _ in ports]}, expected {target}"
                return chain
            chain.inversions += ports[0][1]
            return chain
        if not scan_pins:
            chain.error = f"chain ends {where}: net {net} reaches no SI pin and no {target}"
            return chain
        if len(scan_pins) > 1:
            chain.error = f"chain forks {where} into {len(scan_pins)} SI pins"
            return chain
        flop, inversions = scan_pins[0]
        if flop.name in owner:
            chain.error = f"chain loops back to {flop.name}"
            return chain
        owner.add(flop.name)
        chain.flops.append(flop)
        chain.inversions += inversions + 1
        net = flop.pins.get("QN")
        if not net:
            chain.error = f"{flop.name} has no QN connection"
            return chain
    chain.error = "chain does not end"
    return chain


def off_scan_enable(wiring, cells):
    """Scan flops and clock gates whose SE pin is not reached from scan_en through repeaters."""
    reached = {(inst.name, pin) for inst, pin, _ in wiring.loads("scan_en")}
    return [cell.name for cell in cells if (cell.name, "SE") not in reached]


def clock_root(wiring, flop):
    """The clock port behind a flop, through repeaters and clock gates."""
    net = flop.pins.get("CLK")
    for _ in range(64):
        if net in wiring.netlist.inputs:
            return net
        if net not in wiring.drivers:
            return None
        inst, _ = wiring.drivers[net]
        if gate_sim.is_repeater(inst):
            net = inst.pins.get("A")
        elif inst.cell.startswith("ICG"):
            net = inst.pins.get("CLK")
        else:
            return None
    return None


# SIMULATION
def testbench(netlist, cycles):
    return f"""`timescale 1ps/1ps
module scan_shift_tb;

{gate_sim.port_declarations(netlist)}

  reg [8:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer response;

{gate_sim.instance(netlist)}

  // Both clocks pulse together, so every chain moves one bit a cycle.
  initial begin
    $readmemb("pattern.txt", pattern);
    response = $fopen("response.txt", "w");
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{HALF_PERIOD};
      $fdisplay(response, "%b", scan_out);
      clk = 1'b1;
      pclk = 1'b1;
      #{HALF_PERIOD};
      clk = 1'b0;
      pclk = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
"""


def simulate(simulator, sources, work, jobs):
    if simulator == "verilator":
        obj = work / "obj"
        shutil.rmtree(obj, ignore_errors=True)
        gate_sim.run(["verilator", "--binary", "--timing", "--x-assign", "fast", "--x-initial", "fast",
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
                      "-j", str(jobs), "--Mdir", str(obj), "-o", "scan_shift_tb"] + [str(path) for path in sources],
                     work / "compile.log")
        gate_sim.run([str(obj / "scan_shift_tb")], work / "simulate.log", cwd=work)
    else:
        image = work / "scan_shift_tb.vvp"
        gate_sim.run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb"] + [str(path) for path in sources],
                     work / "compile.log")
        gate_sim.run(["vvp", "-n", str(image)], work / "simulate.log", cwd=work)


def judge(chain, sent, seen):
    """Compares scan_out with scan_in delayed by the traced length and inverted by its parity."""
    length, parity = len(chain.flops), chain.inversions % 2
    if chain.error is None:
        if all(seen[cycle] == sent[cycle - length] ^ parity for cycle in range(length, len(seen))):
            chain.result = "PASS"
            return
    for delay in range(0, len(seen) - 32):
        for flip in (0, 1):
            if all(seen[cycle] == sent[cycle - delay] ^ flip for cycle in range(delay, len(seen))):
                chain.observed = (delay, flip)
                return


def main():
    parser = argparse.ArgumentParser(description="Shifts a pseudo-random pattern through every scan chain of a "
                                                 "gate-level netlist and compares each scan output with its input.")
    parser.add_argument("--odb", default=str(gate_sim.RESULTS / "3_place.odb"))
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from --odb")
    parser.add_argument("--work", default=str(gate_sim.ROOT / "build/scan/shift"))
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_CORES", "8")))
    parser.add_argument("--tail", type=int, default=128, help="bits compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-link", type=int, metavar="CHAIN",
                        help="tie the SI pin of the middle flop of CHAIN low in the simulated copy")
    parser.add_argument("--break-enable", type=int, metavar="CHAIN",
                        help="tie the SE pin of the middle flop of CHAIN low in the simulated copy")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # NETLIST AND CELLS
    source = Path(args.netlist) if args.netlist else gate_sim.write_netlist(args.odb, work)
    netlist = gate_sim.Netlist(source)
    models = gate_sim.write_cell_models(netlist.cells(), work)
    outputs = gate_sim.output_pins(models)

    # FAULT FOR THE SELF-TEST
    faults = {}
    for chain_index, pin in ((args.break_link, "SI"), (args.break_enable, "SE")):
        if chain_index is None:
            continue
        intact = trace(netlist, gate_sim.Connectivity(netlist, outputs), chain_index)
        if not intact.flops:
            raise gate_sim.ToolError(f"chain {chain_index} has no flops to break")
        victim = intact.flops[len(intact.flops) // 2]
        faults[(victim.name, pin)] = "1'b0"
        print(f"scan_shift: fault: {pin} of {victim.name} (flop {len(intact.flops) // 2 + 1} of chain "
              f"{chain_index}) tied low")
    if faults:
        copy = work / "netlist_fault.v"
        gate_sim.write_netlist_copy(netlist, copy, faults)
        netlist = gate_sim.Netlist(copy)

    # TRACE
    wiring = gate_sim.Connectivity(netlist, outputs)
    chains = [trace(netlist, wiring, index) for index in range(len(CHAIN_CLOCKS))]
    flops = [inst for inst in netlist.instances.values() if gate_sim.is_flop(inst)]
    chained = {flop.name for chain in chains for flop in chain.flops}
    unchained = [flop.name for flop in flops if flop.name not in chained]
    gates = [inst for inst in netlist.instances.values() if inst.cell.startswith("ICG")]
    unenabled = off_scan_enable(wiring, flops + gates)
    for chain, clock in zip(chains, CHAIN_CLOCKS):
        roots = {clock_root(wiring, flop) for flop in chain.flops}
        if chain.error is None and roots != {clock}:
            chain.error = f"clocked from {sorted(map(str, roots))}, expected {clock}"

    # SHIFT
    cycles = max(len(chain.flops) for chain in chains) + args.tail
    generator = random.Random(args.seed)
    sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in CHAIN_CLOCKS]
    with open(work / "pattern.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sent[index][cycle]) for index in reversed(range(len(CHAIN_CLOCKS)))) + "\n")
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(netlist, cycles))
    response = work / "response.txt"
    if response.exists():
        response.unlink()
    simulate(args.simulator, [bench, netlist.path] + models, work, args.jobs)

    lines = response.read_text().split()
    if len(lines) != cycles or any(len(line) != len(CHAIN_CLOCKS) for line in lines):
        raise gate_sim.ToolError(f"{response} holds {len(lines)} samples, expected {cycles} of {len(CHAIN_CLOCKS)} bits")

    # RESULTS
    passed = failed = 0
    print(f"scan_shift: {netlist.path}, {len(flops)} scan flops, {cycles} shift cycles, {args.simulator}")
    print(f"{'chain':>5} {'clock':>5} {'length':>6} {'inversions':>10}  result")
    for chain, clock in zip(chains, CHAIN_CLOCKS):
        bits = [line[len(CHAIN_CLOCKS) - 1 - chain.index] for line in lines]
        seen = [int(bit) if bit in "01" else -1 for bit in bits]
        judge(chain, sent[chain.index], seen)
        detail = []
        if chain.error:
            detail.append(chain.error)
        if chain.result == "FAIL":
            unknown = sum(1 for bit in seen[len(chain.flops):] if bit < 0)
            if chain.observed:
                detail.append(f"scan_out shows the pattern after {chain.observed[0]} cycles, "
                              f"{'inverted' if chain.observed[1] else 'true'}")
            else:
                detail.append("scan_out never shows the pattern" + (f" ({unknown} X/Z samples)" if unknown else ""))
        print(f"{chain.index:>5} {clock:>5} {len(chain.flops):>6} {chain.inversions:>10}  {chain.result}"
              + (f"  ({'; '.join(detail)})" if detail else ""))
        passed += chain.result == "PASS"
        failed += chain.result != "PASS"

    if unchained:
        print(f"scan_shift: FAIL {len(unchained)} scan flops are on no chain, e.g. {unchained[:3]}")
        failed += 1
    if unenabled:
        print(f"scan_shift: FAIL {len(unenabled)} scan flops or clock gates have SE off scan_en, "
              f"e.g. {unenabled[:3]}")
        failed += 1
    print(f"scan_shift: {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (gate_sim.ToolError, OSError, ValueError, subprocess.SubprocessError) as error:
        print(f"scan_shift: ERROR {error}")
        print("0 passed, 1 failed")
        sys.exit(2)
