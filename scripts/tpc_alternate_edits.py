#!/usr/bin/env python3
# Edit table of the TPC_ALTERNATE change

import argparse
import math
import re
import sys

GUARD_GATE = r"\u_config_crossing.u_apb_registers.g_register[4].u_gate.u_cell"
GUARD_WORD = r"\u_config_crossing.u_apb_registers.g_register[4].word[{}]$_DFFE_PN0P_"
HELD_GATE = r"\u_config_crossing.u_held_config_gate.u_cell"
CORE_GATE = r"\u_config_crossing.u_core_config_gate.u_cell"
SCAN_NEXT = r"\u_config_crossing.cfg_guard[0]$_DFF_PN0_"
TPC_FLOP = r"\u_sir_estimator.tpc_up$_DFFE_PN0P_"
FORCE_UP = r"\u_sir_estimator.force_up"
CLOSED_BANK = r"\u_sir_estimator.closed_bank"
WALK_STAGE3 = r"\u_sir_estimator.walk_stage3"

# Read-back of bit 16: the GUARD word's read select, the memory-address term
# of bit 16 and the gate that ORs it into the read word, as synthesis wrote
# them (both revisions share the netlist)
GUARD_SELECT = "_071864_"
READ_TERM = "_071786_"
READ_GATE = "_152920_"

FANOUT_LIMIT = 8
OUTPUTS = {"Q", "Y", "X", "GCLK", "L_HI", "L_LO"}


class Netlist:
    def __init__(self, verilog, deffile):
        self.cells = {}
        text = open(verilog).read()
        for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\s*\)", body)}
            self.cells[name.strip()] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or (master.startswith("RM_") and "DOUT" in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.place = {}
        inside = False
        entry = ""
        for line in open(deffile):
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += line
            if ";" in line:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
                if match:
                    self.place[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
                entry = ""

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1][pin]

    def where(self, name):
        return self.place[name.replace("\\", "")]

    def fanout(self, net):
        return len(self.loads.get(net, []))


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def odb_name(name):
    # odb keeps escaped names with their brackets escaped
    return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")


def fail(message):
    print(f"tpc_alternate_edits: FAIL: {message}")
    sys.exit(1)


def core_config_net(netlist, pin, point):
    # nearest net with room on this pin of the core configuration registers
    nets = {}
    for name, (master, pins) in netlist.cells.items():
        if name.startswith(r"\u_config_crossing.cfg_") and pin in pins and netlist.fanout(pins[pin]) < FANOUT_LIMIT:
            nets[pins[pin]] = name
    if not nets:
        fail(f"no {pin} net of the core configuration registers with room")
    return min(nets, key=lambda net: distance(netlist.where(nets[net]), point))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--verilog", required=True, help="the released final netlist")
    parser.add_argument("--def", dest="deffile", required=True, help="the released final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    netlist = Netlist(args.verilog, args.deffile)
    print(f"tpc_alternate_edits: {len(netlist.cells)} cells read from {args.verilog}", flush=True)

    # complete spare groups and their centres
    groups = {}
    for name, (master, pins) in netlist.cells.items():
        match = re.match(r"(spare_g\d+)_", name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    centre = {}
    for group, names in groups.items():
        points = [netlist.where(name) for name in names]
        centre[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    taken = []

    def nearest_group(point):
        best = min((group for group in groups if group not in taken), key=lambda group: distance(centre[group], point))
        taken.append(best)
        return best

    def with_room(net, where):
        if netlist.fanout(net) >= FANOUT_LIMIT:
            fail(f"{net} ({where}) drives {netlist.fanout(net)} pins already")
        return net

    # follow the write data of bit 16 through its hold delay and input buffer
    net = "pwdata[16]"
    while netlist.fanout(net) == 1:
        load, _ = netlist.loads[net][0]
        if not re.match(r"sg13g2_(dlygate|buf)", netlist.master(load)):
            break
        net = netlist.pin(load, "X")
    write_data = with_room(net, "write data of bit 16")
    write_driver = netlist.driver[write_data][0]

    # GUARD bit 16 beside the GUARD gate and the write data, on a leaf of a
    # branch of that gate. A leaf on the gate's own output would load the
    # weak gate cell and clock the word's 16 registers late, whose hold
    # margin from pwdata is about 0.05 ns at the fast corner.
    guard_branches = [load for load, _ in netlist.loads[netlist.pin(GUARD_GATE, "GCLK")]
                      if netlist.fanout(netlist.pin(load, "X")) < FANOUT_LIMIT]
    if not guard_branches:
        fail("no branch of the GUARD gate with room")
    guard_branch = guard_branches[0]
    guard_clock = netlist.pin(guard_branch, "X")
    guard_point = netlist.where(GUARD_GATE)
    data_point = netlist.where(write_driver)
    guard_group = nearest_group(((guard_point[0] + data_point[0]) / 2, (guard_point[1] + data_point[1]) / 2))
    guard_reset = None
    for bit in range(16):
        word = GUARD_WORD.format(bit)
        if word in netlist.cells and netlist.fanout(netlist.pin(word, "RESET_B")) < FANOUT_LIMIT:
            guard_reset = netlist.pin(word, "RESET_B")
            break
    if guard_reset is None:
        fail("no reset net of the GUARD word with room")

    # held bit on a leaf of its own under the held gate's leaf with room
    # nearest the GUARD bit. Every branch of the held gate drives eight
    # leaves, and a leaf on a gate's output costs its registers about
    # 0.06 ns of hold at the fast corner.
    held_leaves = []
    for gate in netlist.cells:
        if gate.startswith(HELD_GATE) and netlist.master(gate).startswith("sg13g2_slgcp"):
            for branch, _ in netlist.loads[netlist.pin(gate, "GCLK")]:
                for leaf, _ in netlist.loads[netlist.pin(branch, "X")]:
                    if netlist.master(leaf).startswith("sg13g2_buf") and netlist.fanout(netlist.pin(leaf, "X")) < FANOUT_LIMIT:
                        held_leaves.append(leaf)
    if not held_leaves:
        fail("no leaf of the held gate with room")
    held_leaf = min(held_leaves, key=lambda name: distance(netlist.where(name), centre[guard_group]))
    held_group = nearest_group(netlist.where(held_leaf))
    held_point = centre[held_group]
    ties = [name for name, (master, pins) in netlist.cells.items()
            if master == "sg13g2_tiehi" and not name.startswith("spare_") and netlist.fanout(pins["L_HI"]) < FANOUT_LIMIT]
    held_tie = netlist.pin(min(ties, key=lambda name: distance(netlist.where(name), held_point)), "L_HI")

    # core copy on a leaf of the core configuration branch nearest the flop
    # that follows it in the scan chain
    branches = []
    for gate in netlist.cells:
        if gate.startswith(CORE_GATE) and netlist.master(gate).startswith("sg13g2_slgcp"):
            for load, _ in netlist.loads[netlist.pin(gate, "GCLK")]:
                output = netlist.pin(load, "X")
                if netlist.fanout(output) < FANOUT_LIMIT:
                    branches.append(load)
    if not branches:
        fail("no branch of the core configuration gate with room")
    branch = min(branches, key=lambda name: distance(netlist.where(name), netlist.where(SCAN_NEXT)))
    core_branch = netlist.pin(branch, "X")
    core_group = nearest_group(netlist.where(branch))
    core_reset = core_config_net(netlist, "RESET_B", centre[core_group])
    scan_in = with_room(netlist.pin(SCAN_NEXT, "SCD"), "scan input of the next flop")
    scan_enable = core_config_net(netlist, "SCE", centre[core_group])

    # command logic beside the TPC output register
    tpc_group = nearest_group(netlist.where(TPC_FLOP))
    tpc_data = netlist.pin(TPC_FLOP, "D")
    if netlist.fanout(tpc_data) != 1:
        fail(f"{tpc_data} feeds more than the TPC register")
    walk = WALK_STAGE3
    candidates = []
    while True:
        if netlist.fanout(walk) < FANOUT_LIMIT:
            candidates.append(walk)
        buffers = [load for load, _ in netlist.loads.get(walk, []) if netlist.master(load).startswith("sg13g2_buf")]
        if not buffers:
            break
        walk = netlist.pin(buffers[0], "X")
    walk = min(candidates, key=lambda net: distance(netlist.where(netlist.driver[net][0]), centre[tpc_group]))
    with_room(FORCE_UP, "force_up")
    with_room(CLOSED_BANK, "closed_bank")

    # read-back beside the read word's gate
    if netlist.driver.get(READ_TERM, ("", ""))[0] == "" or (READ_GATE, "A1") not in netlist.loads.get(READ_TERM, []):
        fail(f"{READ_TERM} does not drive {READ_GATE}/A1")
    with_room(GUARD_SELECT, "GUARD read select")
    read_group = nearest_group(netlist.where(READ_GATE))

    # write the table
    g, h, c, t, r = guard_group, held_group, core_group, tpc_group, read_group
    guard_bit = odb_name(r"\u_config_crossing.configuration[160]")
    held_bit = odb_name(r"\u_config_crossing.held_configuration[160]")
    lines = [
        f"# TPC_ALTERNATE on the {args.revision} revision",
        "# Generated by scripts/tpc_alternate_edits.py from the revision's final",
        "# netlist and DEF of release 1.3",
        "",
        "# Every new net that runs between groups ends on an XOR gate, whose input",
        "# has the largest gate area of a group, to keep its antenna ratio down.",
        "",
        f"# GUARD bit 16 on a leaf from {guard_branch}, its write data behind",
        "# the hold delay of pwdata[16], an XOR gate and a multiplexer",
        f"net\t{guard_bit}",
        f"connect\t{g}_flop_0\tQ\t{guard_bit}",
        f"connect\t{g}_xor2\tA\t{odb_name(write_data)}",
        f"move_load\t{g}_mux2\tA0\t{g}_xor2\tX",
        f"move_load\t{g}_flop_0\tD\t{g}_mux2\tX",
        f"connect\t{g}_flop_0\tRESET_B\t{odb_name(guard_reset)}",
        f"connect\t{g}_buf4\tA\t{odb_name(guard_clock)}",
        f"move_load\t{g}_flop_0\tCLK\t{g}_buf4\tX",
        "",
        "# held configuration bit 160 behind a hold chain of ten gates, on a",
        f"# leaf driven from {held_leaf}",
        f"net\t{held_bit}",
        f"connect\t{h}_flop_0\tQ\t{held_bit}",
        f"connect\t{h}_xor2\tA\t{guard_bit}",
        f"move_load\t{h}_mux2\tA0\t{h}_xor2\tX",
        f"move_load\t{h}_inv_0\tA\t{h}_mux2\tX",
        f"move_load\t{h}_inv_1\tA\t{h}_inv_0\tY",
        f"move_load\t{h}_nand2_0\tA\t{h}_inv_1\tY",
        f"move_load\t{h}_nand2_0\tB\t{h}_inv_1\tY",
        f"move_load\t{h}_nand2_1\tA\t{h}_nand2_0\tY",
        f"move_load\t{h}_nand2_1\tB\t{h}_nand2_0\tY",
        f"move_load\t{h}_nor2_0\tA\t{h}_nand2_1\tY",
        f"move_load\t{h}_nor2_1\tA\t{h}_nor2_0\tY",
        f"move_load\t{h}_aoi21\tA1\t{h}_nor2_1\tY",
        f"move_load\t{h}_aoi21\tA2\t{h}_nor2_1\tY",
        f"move_load\t{h}_oai21\tA1\t{h}_aoi21\tY",
        f"move_load\t{h}_oai21\tA2\t{h}_aoi21\tY",
        f"move_load\t{h}_oai21\tB1\t{h}_aoi21\tY",
        f"move_load\t{h}_flop_0\tD\t{h}_oai21\tY",
        f"connect\t{h}_flop_0\tRESET_B\t{odb_name(held_tie)}",
        f"connect\t{h}_buf4\tA\t{odb_name(netlist.pin(held_leaf, 'X'))}",
        f"move_load\t{h}_flop_0\tCLK\t{h}_buf4\tX",
        "",
        f"# core copy on a leaf of {branch}, in the scan chain ahead of cfg_guard[0]",
        "net\tcfg_tpc_alternate",
        f"connect\t{c}_flop_0\tQ\tcfg_tpc_alternate",
        f"connect\t{c}_xor2\tA\t{held_bit}",
        f"move_load\t{c}_flop_0\tD\t{c}_xor2\tX",
        f"connect\t{c}_flop_0\tRESET_B\t{odb_name(core_reset)}",
        f"connect\t{c}_buf4\tA\t{odb_name(core_branch)}",
        f"move_load\t{c}_flop_0\tCLK\t{c}_buf4\tX",
        f"connect\t{c}_flop_0\tSCD\t{odb_name(scan_in)}",
        f"connect\t{c}_flop_0\tSCE\t{odb_name(scan_enable)}",
        f"connect\t{odb_name(SCAN_NEXT)}\tSCD\tcfg_tpc_alternate",
        "",
        "# command: the TPC register's data, cleared where walk_stage3, force_up",
        "# and the bit are high and the walked bank is 0",
        f"connect\t{t}_nand2_0\tA\t{odb_name(FORCE_UP)}",
        f"connect\t{t}_xor2\tA\tcfg_tpc_alternate",
        f"move_load\t{t}_nand2_0\tB\t{t}_xor2\tX",
        f"move_load\t{t}_nor2_0\tA\t{t}_nand2_0\tY",
        f"connect\t{t}_nor2_0\tB\t{odb_name(CLOSED_BANK)}",
        f"connect\t{t}_inv_0\tA\t{odb_name(tpc_data)}",
        f"move_load\t{t}_aoi21\tA1\t{t}_nor2_0\tY",
        f"connect\t{t}_aoi21\tA2\t{odb_name(walk)}",
        f"move_load\t{t}_aoi21\tB1\t{t}_inv_0\tY",
        f"move_load\t{odb_name(TPC_FLOP)}\tD\t{t}_aoi21\tY",
        "",
        "# read-back: bit 16 of the read word takes GUARD bit 16 at 0x014",
        f"connect\t{r}_aoi21\tA1\t{GUARD_SELECT}",
        f"connect\t{r}_xor2\tA\t{guard_bit}",
        f"move_load\t{r}_aoi21\tA2\t{r}_xor2\tX",
        f"connect\t{r}_aoi21\tB1\t{READ_TERM}",
        f"move_load\t{r}_inv_0\tA\t{r}_aoi21\tY",
        f"move_load\t{READ_GATE}\tA1\t{r}_inv_0\tY",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"tpc_alternate_edits: {args.out} written: groups {g} (GUARD bit), {h} (held bit), {c} (core copy), "
          f"{t} (command), {r} (read-back)")


if __name__ == "__main__":
    main()
