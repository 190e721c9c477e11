#!/usr/bin/env python3
# Scan shift simulation of the ul_track_pc netlist

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

CHECK = "scan-shift"
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "netlist", "scan_shift_tb.sv")

# Chains 0 to 6 shift on clk and chain 7 on pclk
CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]

RESULT = re.compile(r"^chain (\d+) length (-?\d+) polarity (\S+) compared (\d+) wrong (\d+) unknown (\d+)$")


def scan_enable_source(netlist, instance):
    """Input port behind a flop's SCE pin, through buffers only."""
    net = instance.pins.get("SCE")
    for _ in range(64):
        if net is None:
            return None
        net = netlist.find(net)
        if net in netlist.port_inputs:
            return netlist.port_inputs[net]
        driver = netlist.driver.get(net)
        if driver is None or not gates.is_buffer(driver[0].cell):
            return None
        net = driver[0].pins.get("A")
    return None


def scan_loads(netlist, net):
    """Scan inputs and scan_out ports fed by a net, through buffers and inverters."""
    flops = []
    ports = []
    stack = [(netlist.find(net), 0)]
    seen = set()
    while stack:
        net, inversion = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_outputs.get(net, []):
            if port.startswith("scan_out["):
                ports.append((port, inversion))
        for instance, pin in netlist.loads.get(net, []):
            if pin == "SCD" and gates.is_scan_flop(instance.cell):
                flops.append((instance, inversion))
            elif gates.is_buffer(instance.cell) or gates.is_inverter(instance.cell):
                output = instance.pins.get("X", instance.pins.get("Y"))
                if output is not None:
                    stack.append((netlist.find(output), inversion ^ gates.is_inverter(instance.cell)))
    return flops, ports


def trace_chain(netlist, chain):
    """Flops of one chain from scan_in to scan_out, its polarity, and what is wrong with it."""
    members = []
    errors = []
    inversion = 0
    on_chain = set()
    net = netlist.net_of_port(f"scan_in[{chain}]")
    sources = [(net, 0)]
    while True:
        flops = []
        ports = []
        for source, extra in sources:
            found_flops, found_ports = scan_loads(netlist, source)
            flops += [(instance, flip ^ extra) for instance, flip in found_flops]
            ports += [(port, flip ^ extra) for port, flip in found_ports]
        where = f"after {members[-1].name}" if members else f"at scan_in[{chain}]"
        if len(flops) > 1:
            names = ", ".join(instance.name for instance, _ in flops[:4])
            errors.append(f"fork {where} into {len(flops)} scan inputs ({names})")
            break
        if flops and ports:
            errors.append(f"{where} feeds both {flops[0][0].name} and {ports[0][0]}")
            break
        if flops:
            instance, flip = flops[0]
            if instance.name in on_chain:
                errors.append(f"loop back to {instance.name}")
                break
            on_chain.add(instance.name)
            members.append(instance)
            inversion ^= flip
            sources = [(instance.pins[pin], int(pin == "Q_N")) for pin in ("Q", "Q_N") if pin in instance.pins]
            continue
        if not ports:
            errors.append(f"chain ends {where} without reaching scan_out[{chain}]")
        elif ports[0][0] != f"scan_out[{chain}]":
            errors.append(f"chain reaches {ports[0][0]} instead of scan_out[{chain}]")
        else:
            inversion ^= ports[0][1]
        break

    # Clock and scan enable of every member
    clock = CHAIN_CLOCKS[chain]
    wrong_clock = [member for member in members if netlist.clock_source(member) != clock]
    if wrong_clock:
        errors.append(f"{len(wrong_clock)} flops not clocked from {clock}, first {wrong_clock[0].name}")
    wrong_enable = [member for member in members if scan_enable_source(netlist, member) != "scan_en"]
    if wrong_enable:
        errors.append(f"{len(wrong_enable)} flops with SCE not driven from scan_en, first {wrong_enable[0].name}")
    return members, inversion, errors


def used_spare_flops(edits):
    """Spare flops that an edit table names, and those of them whose scan input it connects."""
    used, scanned = set(), set()
    if not edits:
        return used, scanned
    with open(edits) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if len(fields) < 3 or fields[0] not in ("connect", "disconnect", "move_load"):
                continue
            names = [fields[1]] + ([fields[3]] if fields[0] == "move_load" and len(fields) > 3 else [])
            for name in names:
                if re.match(r"^spare_g\d+_flop_\d+$", name):
                    used.add(name)
                    if fields[0] == "connect" and name == fields[1] and fields[2] == "SCD":
                        scanned.add(name)
    return used, scanned


def main():
    parser = argparse.ArgumentParser(description="Push a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="Verilog netlist, or a database to write one from")
    parser.add_argument("--build", required=True, help="folder for the generated files and the simulator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    parser.add_argument("--edits", help="a metal-only change's edit table, whose spare flops are registers")
    arguments = parser.parse_args()
    started = time.monotonic()
    os.makedirs(arguments.build, exist_ok=True)

    try:
        # Read the netlist
        source = gates.netlist_path(arguments.netlist, arguments.build)
        print(f"reading {source}", flush=True)
        netlist = gates.Netlist(source)
        # Set the free spare flops aside, since they are tied off and on no
        # chain. A spare flop that a change uses is a register, expected on a
        # chain where the change connects its scan input and off every chain
        # where it does not.
        used, scanned = used_spare_flops(arguments.edits)
        flops = [instance for instance in netlist.instances.values() if gates.is_flop(instance.cell)]
        spare_flops = [instance for instance in flops if gates.is_spare_flop(instance) and instance.name not in used]
        flops = [instance for instance in flops if not gates.is_spare_flop(instance) or instance.name in used]
        missing = sorted(used - {instance.name for instance in flops})
        if missing:
            raise gates.NetlistError(f"the edit table names flops that the netlist lacks: {', '.join(missing)}")
        left_out = sorted(used - scanned)
        scan_flops = [instance for instance in flops if gates.is_scan_flop(instance.cell)]
        print(f"{len(netlist.instances)} instances, {len(flops)} flops, {len(scan_flops)} scan flops, "
              f"{len(spare_flops)} spare flops set aside", flush=True)
        for port in [f"scan_in[{chain}]" for chain in range(len(CHAIN_CLOCKS))] + ["scan_en", "test_mode"]:
            if port not in netlist.inputs:
                raise gates.NetlistError(f"no input port {port}")
        for chain in range(len(CHAIN_CLOCKS)):
            if f"scan_out[{chain}]" not in netlist.outputs:
                raise gates.NetlistError(f"no output port scan_out[{chain}]")

        # Trace the chains
        traced = []
        covered = set()
        for chain in range(len(CHAIN_CLOCKS)):
            members, inversion, errors = trace_chain(netlist, chain)
            covered.update(member.name for member in members)
            traced.append((members, inversion, errors))
            state = "; ".join(errors) if errors else "complete"
            print(f"traced chain {chain} on {CHAIN_CLOCKS[chain]}: {len(members)} flops, "
                  f"{'inverting' if inversion else 'not inverting'}, {state}", flush=True)
        off_chain = [instance.name for instance in flops if instance.name not in covered]

        # Simulate, with a flush a quarter longer than the longest traced
        # chain so that a chain longer than traced still shows its marker
        models = gates.cell_models(netlist, arguments.build)
        image = gates.compile_icarus(TESTBENCH, source, models, arguments.build, "scan_shift_tb")
        longest = max(len(members) for members, _, _ in traced)
        bound = int(longest * 1.25) + 64
        log = os.path.join(arguments.build, "scan_shift_tb.log")
        status, lines, seconds = gates.run_logged(
            ["vvp", "-n", image, f"+max_length={bound}", f"+seed={arguments.seed}"], log, arguments.timeout,
            progress=lambda line: line.startswith(("shift", "chain", "SHIFT")))
        print(f"simulated in {seconds:.0f} s", flush=True)
    except gates.NetlistError as error:
        gates.fail(CHECK, str(error))

    measured = {}
    for line in lines:
        match = RESULT.match(line.strip())
        if match:
            measured[int(match.group(1))] = [int(value) if value.lstrip("-").isdigit() else value
                                             for value in match.groups()[1:]]
    if status != 0 or "SHIFT TB DONE" not in lines:
        gates.fail(CHECK, f"the simulation did not finish (status {status}), see {log}")

    # Judge each chain
    print()
    failed = False
    for chain, (members, inversion, errors) in enumerate(traced):
        if chain not in measured:
            print(f"chain {chain}: no result from the simulation  FAIL")
            failed = True
            continue
        length, polarity, compared, wrong, unknown = measured[chain]
        problems = list(errors)
        if length != len(members):
            problems.append(f"measured {length} flops, traced {len(members)}")
        if polarity != inversion:
            problems.append(f"polarity {polarity}, traced {inversion}")
        if wrong or unknown:
            problems.append(f"{wrong} wrong and {unknown} unknown bits")
        if compared < length + 128:
            problems.append(f"only {compared} bits compared")
        verdict = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        print(f"chain {chain} {CHAIN_CLOCKS[chain]:4s} {len(members):5d} flops traced, {length:5d} shifted, "
              f"{compared} bits compared, {wrong} wrong, {unknown} unknown  {verdict}")
        for problem in problems:
            print(f"    {problem}")

    # Balance and coverage. The stitch cuts the clk flops into strips of equal
    # count rounded up, which can leave the last strip one flop short for
    # every other chain.
    core = [len(members) for chain, (members, _, _) in enumerate(traced) if CHAIN_CLOCKS[chain] == "clk"]
    spread = max(core) - min(core)
    balanced = spread <= len(core)
    print(f"clk chains {min(core)} to {max(core)} flops, spread {spread}, "
          f"{'balanced' if balanced else 'not balanced'}; pclk chain {len(traced[-1][0])} flops")
    if not balanced:
        failed = True
    print(f"{len(flops) - len(off_chain)} of {len(flops)} flops on the chains")
    for name in left_out:
        output = netlist.instances[name].pins.get("Q", "no output")
        state = "left out of scan as the edit table says" if name in off_chain else "on a chain, but the edit table leaves it out"
        print(f"    {name} ({output}): {state}")
    unexpected = [name for name in off_chain if name not in left_out] + [name for name in left_out if name not in off_chain]
    if unexpected:
        print(f"    not on a chain as expected: {', '.join(unexpected[:5])}{' ...' if len(unexpected) > 5 else ''}")
        failed = True
    spare_on_chain = [instance.name for instance in spare_flops if instance.name in covered]
    if spare_on_chain:
        print(f"    spare flops on a chain: {', '.join(spare_on_chain[:5])}{' ...' if len(spare_on_chain) > 5 else ''}")
        failed = True
    print(f"runtime {time.monotonic() - started:.0f} s")
    print(f"SCAN SHIFT {'FAIL' if failed else 'PASS'}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
