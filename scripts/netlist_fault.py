#!/usr/bin/env python3
# Broken netlist copies for the simulation checks

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402
import scan_shift  # noqa: E402


def output_flop(netlist, port):
    """Flop that drives an output port, through buffers."""
    net = netlist.net_of_port(port)
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            break
        instance = driver[0]
        if gates.is_flop(instance.cell):
            return instance
        if not gates.is_buffer(instance.cell):
            break
        net = netlist.find(instance.pins["A"])
    raise gates.NetlistError(f"{port} is not driven from a flop through buffers")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one fault")
    parser.add_argument("--netlist", required=True, help="Verilog netlist, or a database to write one from")
    parser.add_argument("--fault", required=True, choices=["scan-in", "scan-enable", "reset"])
    parser.add_argument("--chain", type=int, default=2, help="chain of a scan fault")
    parser.add_argument("--port", default="rake_cmd_valid", help="output whose flop loses its reset")
    parser.add_argument("--out", required=True, help="faulty netlist to write")
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)

    try:
        source = gates.netlist_path(arguments.netlist, os.path.dirname(os.path.abspath(arguments.out)))
        netlist = gates.Netlist(source)

        # Feed a mid-chain flop from two places up, so that one flop drops out
        if arguments.fault == "scan-in":
            members, _, errors = scan_shift.trace_chain(netlist, arguments.chain)
            if errors or len(members) < 8:
                raise gates.NetlistError(f"chain {arguments.chain} cannot be traced: {'; '.join(errors)}")
            middle = len(members) // 2
            target = members[middle]
            source_flop = members[middle - 2]
            changes = {(target.name, "SCD"): gates.verilog_name(source_flop.pins["Q"])}
            print(f"{target.name}: SCD moved from the Q of {members[middle - 1].name} to that of {source_flop.name}")

        # Hold one mid-chain flop out of shift
        elif arguments.fault == "scan-enable":
            members, _, errors = scan_shift.trace_chain(netlist, arguments.chain)
            if errors or len(members) < 8:
                raise gates.NetlistError(f"chain {arguments.chain} cannot be traced: {'; '.join(errors)}")
            target = members[len(members) // 2]
            changes = {(target.name, "SCE"): "1'b0"}
            print(f"{target.name}: SCE tied low")

        # Take the reset off the flop behind a control output
        else:
            target = output_flop(netlist, arguments.port)
            if "RESET_B" not in target.pins:
                raise gates.NetlistError(f"{target.name} has no RESET_B pin")
            changes = {(target.name, "RESET_B"): "1'b1"}
            print(f"{target.name} ({arguments.port}): RESET_B tied high instead of {target.pins['RESET_B']}")

        with open(arguments.out, "w") as handle:
            handle.write(netlist.edit(changes))
    except gates.NetlistError as error:
        print(f"netlist-fault: {error}")
        print("NETLIST FAULT FAIL")
        return 1
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
