#!/usr/bin/env python3
# Four-state reset simulation of the ul_track_pc netlist

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

CHECK = "reset-sim"
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "netlist", "reset_tb.sv")

# Control outputs, and those that must stay low while their reset is asserted
CONTROLS = ["rake_rep_ready", "rake_cmd_valid", "srch_ready", "tpc_valid", "pready", "pslverr"]
LOW_IN_RESET = {"rake_rep_ready", "rake_cmd_valid", "srch_ready", "tpc_valid"}
DATA = ["rake_cmd_data", "tpc_user", "tpc_up", "prdata", "mbist_rdata", "scan_out"]

CONTROL_LINE = re.compile(r"^control (\w+) reset (\d+) unknown (\d+) high (\d+) run (\d+) unknown (\d+) "
                          r"last (\S) first_high (-?\d+)$")
DATA_LINE = re.compile(r"^data (\w+) unknown (\d+) of (\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist in four-state simulation and look for unknown controls")
    parser.add_argument("--netlist", required=True, help="Verilog netlist, or a database to write one from")
    parser.add_argument("--build", required=True, help="folder for the generated files and the simulator")
    parser.add_argument("--idle-cycles", type=int, default=3000, help="clk cycles to run after both resets")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    arguments = parser.parse_args()
    started = time.monotonic()
    os.makedirs(arguments.build, exist_ok=True)

    try:
        source = gates.netlist_path(arguments.netlist, arguments.build)
        print(f"reading {source}", flush=True)
        netlist = gates.Netlist(source)
        for port in CONTROLS:
            if port not in netlist.outputs:
                raise gates.NetlistError(f"no output port {port}")
        print(f"{len(netlist.instances)} instances", flush=True)

        models = gates.cell_models(netlist, arguments.build)
        image = gates.compile_icarus(TESTBENCH, source, models, arguments.build, "reset_tb")
        log = os.path.join(arguments.build, "reset_tb.log")
        status, lines, seconds = gates.run_logged(
            ["vvp", "-n", image, f"+idle_cycles={arguments.idle_cycles}"], log, arguments.timeout,
            progress=lambda line: line.startswith(("idle", "rst_n", "presetn", "RESET")))
        print(f"simulated in {seconds:.0f} s", flush=True)
    except gates.NetlistError as error:
        gates.fail(CHECK, str(error))

    if status != 0 or "RESET TB DONE" not in lines:
        gates.fail(CHECK, f"the simulation did not finish (status {status}), see {log}")
    controls = {}
    data = {}
    for line in lines:
        match = CONTROL_LINE.match(line.strip())
        if match:
            controls[match.group(1)] = match.groups()[1:]
        match = DATA_LINE.match(line.strip())
        if match:
            data[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    # Judge every control output
    print()
    failed = False
    for name in CONTROLS:
        if name not in controls:
            print(f"{name:15s} no result from the simulation  FAIL")
            failed = True
            continue
        reset_samples, reset_unknown, reset_high, run_samples, run_unknown, last, first_high = controls[name]
        reset_samples, reset_unknown, reset_high = int(reset_samples), int(reset_unknown), int(reset_high)
        run_samples, run_unknown, first_high = int(run_samples), int(run_unknown), int(first_high)
        problems = []
        if reset_samples == 0 or run_samples == 0:
            problems.append("not sampled in reset and after it")
        if reset_unknown or run_unknown or last not in "01":
            problems.append("unknown")
        if name in LOW_IN_RESET and reset_high:
            problems.append(f"high in {reset_high} cycles of reset")
        rose = f"first high {first_high} cycles after release" if first_high >= 0 else "never high after release"
        verdict = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        print(f"{name:15s} in reset {reset_unknown} unknown of {reset_samples}, after release {run_unknown} unknown "
              f"of {run_samples}, last {last}, {rose}  {verdict}")
        for problem in problems:
            print(f"    {problem}")

    # srch_ready must come up once the initialization sweep has ended
    if controls.get("srch_ready", ("",) * 7)[6] == "-1":
        print(f"srch_ready did not rise within {arguments.idle_cycles} cycles, so the sweep never ended")
        failed = True

    # Data outputs are reported only
    for name in DATA:
        if name in data:
            print(f"{name:15s} {data[name][0]} of {data[name][1]} bits unknown at the end (not judged)")
        else:
            print(f"{name:15s} not reported")
            failed = True
    print(f"runtime {time.monotonic() - started:.0f} s")
    print(f"RESET SIM {'FAIL' if failed else 'PASS'}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
