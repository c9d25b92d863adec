#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

CONTROL_OUTPUTS = ["ras_ready", "stp_ready", "lch_valid", "rd_req_ready", "rd_rsp_valid", "exp_out_ctl",
                   "apb_pready", "apb_pslverr"]
CLK_HALF = 625     # ps
PCLK_HALF = 5000   # ps


def testbench(netlist, reset_cycles, preset_cycles, check_cycles):
    samples = "\n".join(f'      $fdisplay(log, "sample %0d {name} %b", cycle, {name});' for name in CONTROL_OUTPUTS)
    return f"""`timescale 1ps/1ps
module four_state_tb;

{gate_sim.port_declarations(netlist)}

  integer cycle;
  integer checked;
  integer log;
  reg core_released;
  reg apb_released;

{gate_sim.instance(netlist)}

  always #{CLK_HALF} clk = ~clk;
  always #{PCLK_HALF} pclk = ~pclk;

  // Functional mode, every data input idle
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_released = 1'b0;
    apb_released = 1'b0;
  end

  // Resets are released on a falling edge after the given number of rising edges.
  initial begin
    repeat ({reset_cycles}) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat ({preset_cycles}) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
  end

  // Outputs are sampled mid-cycle, on the falling edge of clk.
  initial begin
    log = $fopen("samples.txt", "w");
    cycle = 0;
    checked = 0;
    while (checked < {check_cycles}) begin
      @(negedge clk);
      if (core_released && apb_released) begin
        $fdisplay(log, "released %0d", cycle);
        checked = checked + 1;
      end else begin
        $fdisplay(log, "reset %0d", cycle);
      end
{samples}
      cycle = cycle + 1;
    end
    $fclose(log);
    $finish;
  end

endmodule
"""


# FAULT FOR THE SELF-TEST
def nearest_flop(netlist, wiring, port):
    """The flop closest to an output port, walking back through its fan-in cone."""
    net = next((source for target, source in netlist.aliases.items() if target == port), port)
    frontier, seen = [net], set()
    for _ in range(32):
        following = []
        for net in frontier:
            if net in seen or net not in wiring.drivers:
                continue
            seen.add(net)
            inst, _ = wiring.drivers[net]
            if gate_sim.is_flop(inst):
                return inst
            following += [connected for pin, connected in inst.pins.items()
                          if connected and pin not in wiring.outputs.get(inst.cell, ())]
        frontier = following
    raise gate_sim.ToolError(f"no flop found in the fan-in of {port}")


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a gate-level netlist through reset, "
                                                 "checking the control outputs for X and Z.")
    parser.add_argument("--odb", default=str(gate_sim.RESULTS / "3_place.odb"))
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from --odb")
    parser.add_argument("--work", default=str(gate_sim.ROOT / "build/scan/four_state"))
    parser.add_argument("--reset-cycles", type=int, default=32, help="clk cycles with rst_n low")
    parser.add_argument("--preset-cycles", type=int, default=8, help="pclk cycles with presetn low")
    parser.add_argument("--check-cycles", type=int, default=160, help="clk cycles checked after both releases")
    parser.add_argument("--uninitialized", metavar="PORT",
                        help="make the flop nearest PORT (a bit such as ras_ready or lch_valid[2]) hold its "
                             "value instead of loading, in the simulated copy")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # NETLIST AND CELLS
    source = Path(args.netlist) if args.netlist else gate_sim.write_netlist(args.odb, work)
    netlist = gate_sim.Netlist(source)
    missing = [name for name in CONTROL_OUTPUTS if name not in netlist.outputs]
    if missing:
        raise gate_sim.ToolError(f"netlist has no output {missing}")
    models = gate_sim.write_cell_models(netlist.cells(), work)

    if args.uninitialized:
        wiring = gate_sim.Connectivity(netlist, gate_sim.output_pins(models))
        flop = nearest_flop(netlist, wiring, args.uninitialized)
        hold = "four_state_hold"
        extra = f" INVx1_ASAP7_75t_R {hold}_inv (.A({flop.pins['QN']} ), .Y({hold}));\n"
        copy = work / "netlist_fault.v"
        gate_sim.write_netlist_copy(netlist, copy, {(flop.name, "D"): hold}, [hold], extra)
        print(f"four_state: fault: {flop.name} holds its value (D from its own QN), nearest flop to "
              f"{args.uninitialized}")
        netlist = gate_sim.Netlist(copy)
        models = gate_sim.write_cell_models(netlist.cells(), work)

    # SIMULATION
    bench = work / "four_state_tb.sv"
    bench.write_text(testbench(netlist, args.reset_cycles, args.preset_cycles, args.check_cycles))
    samples = work / "samples.txt"
    if samples.exists():
        samples.unlink()
    image = work / "four_state_tb.vvp"
    gate_sim.run(["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb", str(bench), str(netlist.path)]
                 + [str(path) for path in models], work / "compile.log")
    gate_sim.run(["vvp", "-n", str(image)], work / "simulate.log", cwd=work)

    # RESULTS
    phase, cycle = None, None
    known_from = {name: None for name in CONTROL_OUTPUTS}
    unknown = {name: [] for name in CONTROL_OUTPUTS}
    released_cycles = 0
    reset_samples = 0
    x_before = set()
    for line in samples.read_text().splitlines():
        words = line.split()
        if words[0] in ("reset", "released"):
            phase, cycle = words[0], int(words[1])
            released_cycles += phase == "released"
            reset_samples += phase == "reset"
            continue
        if words[0] != "sample" or len(words) != 4:
            raise gate_sim.ToolError(f"{samples}: cannot read '{line}'")
        name, value = words[2], words[3]
        undefined = re.search(r"[xXzZ]", value) is not None
        if phase == "reset":
            if undefined:
                x_before.add(name)
                known_from[name] = None
            elif known_from[name] is None:
                known_from[name] = cycle
        elif undefined:
            unknown[name].append((cycle, value))
    if released_cycles < args.check_cycles:
        raise gate_sim.ToolError(f"{samples} holds {released_cycles} cycles after reset, expected {args.check_cycles}")

    passed = failed = 0
    print(f"four_state: {netlist.path}, rst_n low {args.reset_cycles} clk cycles, presetn low "
          f"{args.preset_cycles} pclk cycles, {args.check_cycles} clk cycles checked after release")
    print(f"{'output':>14} {'width':>5} {'X at start':>10} {'known from':>10}  result")
    for name in CONTROL_OUTPUTS:
        width = netlist.outputs[name] or 1
        start_x = "yes" if name in x_before else "no"
        since = f"cycle {known_from[name]}" if known_from[name] is not None else "release"
        if unknown[name]:
            first_cycle, value = unknown[name][0]
            result = f"FAIL ({len(unknown[name])} cycles with X or Z, first at cycle {first_cycle}: {value})"
            since = "never"
            failed += 1
        else:
            result = "PASS"
            passed += 1
        print(f"{name:>14} {width:>5} {start_x:>10} {since:>10}  {result}")
    print(f"four_state: {reset_samples} clk cycles sampled in reset, {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (gate_sim.ToolError, OSError, ValueError, subprocess.SubprocessError) as error:
        print(f"four_state: ERROR {error}")
        print("0 passed, 1 failed")
        sys.exit(2)
