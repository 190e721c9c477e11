#!/usr/bin/env python3
# Spare cell check

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb_python  # noqa: E402
import spares  # noqa: E402

REACH_UM = 150.0
SHARE_LIMITS_PCT = (1.0, 3.0)
UNCOVERED_SHOWN = 20
EDIT_FIELDS = {"net": 2, "connect": 4, "disconnect": 3, "move_load": 5}


class TableError(Exception):
    pass

READ_PYTHON = r"""
import json
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["SPARE_ODB"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
prefix = os.environ["SPARE_PREFIX"]


def centre(inst):
    box = inst.getBBox()
    return [(box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units]


def area(inst):
    box = inst.getBBox()
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / units / units


# Sign-off's cell area takes every instance of a CORE class master that has
# a signal pin, which leaves out fill and decap cells and keeps antenna cells
counted = {}


def is_counted(master):
    name = master.getName()
    if name not in counted:
        counted[name] = master.getType().startswith("CORE") and any(
            mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())
    return counted[name]


def pin_of(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def connection(iterm):
    net = iterm.getNet()
    entry = {"pin": iterm.getMTerm().getName(), "direction": iterm.getIoType(),
             "net": net.getName() if net else "", "drivers": [], "others": []}
    if net is None:
        return entry
    for other in net.getITerms():
        if other.getInst().getId() == iterm.getInst().getId() and other.getMTerm().getName() == entry["pin"]:
            continue
        entry["others"].append(pin_of(other))
        if other.isOutputSignal():
            entry["drivers"].append([pin_of(other), other.getInst().getMaster().getName()])
    for port in net.getBTerms():
        entry["others"].append(f"port {port.getName()}")
        if port.getIoType() == "INPUT":
            entry["drivers"].append([f"port {port.getName()}", ""])
    return entry


spare_cells = []
registers = []
cell_area = 0.0
cell_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if is_counted(master):
        cell_area += area(inst)
        cell_count += 1
    if name.startswith(prefix):
        pins = [connection(iterm) for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND")]
        spare_cells.append({"name": name, "master": master.getName(), "placed": inst.isPlaced(),
                            "status": inst.getPlacementStatus(), "centre": centre(inst), "area": area(inst),
                            "counted": is_counted(master), "dont_touch": inst.isDoNotTouch(), "pins": pins})
    elif master.getName().startswith(("sg13g2_sdf", "sg13g2_df")):
        registers.append([name] + centre(inst))

named_cells = []
for name in json.loads(os.environ.get("SPARE_NAMED", "[]")):
    inst = block.findInst(name)
    if inst:
        pins = [connection(iterm) for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND")]
        named_cells.append({"name": name, "master": inst.getMaster().getName(), "pins": pins})

with open(os.environ["RESULT_JSON"], "w") as stream:
    json.dump({"units": units, "spares": spare_cells, "registers": registers, "named": named_cells,
               "cell_area": cell_area, "cell_count": cell_count}, stream)
"""


def read(odb, named=()):
    if not os.path.isfile(odb):
        raise odb_python.DatabaseError(f"no database {odb}")
    print(f"spare_check: reading {odb}", flush=True)
    design = odb_python.run(READ_PYTHON, {"SPARE_ODB": os.path.abspath(odb), "SPARE_PREFIX": spares.PREFIX,
                                          "SPARE_NAMED": json.dumps(sorted(named))})
    for key in ("spares", "registers", "cell_area", "cell_count"):
        if key not in design:
            raise odb_python.DatabaseError(f"no {key} in what openroad read from {odb}")
    return design


def counted_noun(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def some(names, count=3):
    names = list(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def sort_groups(cells, failures):
    """Spares by group, each a dict of slot to cell."""
    groups = {}
    for cell in cells:
        found = spares.slot_of(cell["name"])
        if found is None:
            failures.append(f"{cell['name']} is named as a spare but fits no slot")
            continue
        group, slot = found
        groups.setdefault(group, {})[slot] = cell

    # Number the groups from 0 without a gap
    numbers = sorted(int(group) for group in groups)
    if len(set(numbers)) != len(numbers):
        failures.append("two groups share a number")
    missing = sorted(set(range(len(numbers))) - set(numbers))
    if missing:
        failures.append(f"no group {some(str(number) for number in missing)} among {len(groups)} groups")
    return groups


def check_groups(groups, failures):
    """Names of the complete groups, whose every cell is placed with its master."""
    complete = []
    for group, cells in sorted(groups.items()):
        problems = []
        absent = [slot for slot in spares.SLOTS if slot not in cells]
        if absent:
            problems.append(f"lacks {some(absent)}")
        wrong = [f"{slot} is {cell['master']}" for slot, cell in cells.items() if cell["master"] != spares.SLOTS[slot]]
        if wrong:
            problems.append(f"has {some(wrong)}")
        loose = [slot for slot, cell in cells.items() if not cell["placed"]]
        if loose:
            problems.append(f"has {some(loose)} not placed")
        if problems:
            failures.append(f"group spare_g{group} " + " and ".join(problems))
        else:
            complete.append(group)
    print(f"spare_check: {len(groups)} groups, {len(complete)} complete and placed", flush=True)
    return complete


def check_reach(groups, complete, registers, failures, strict=True):
    """Distance from each register to its nearest complete group."""
    # An ECO's layout is judged on the groups that it left unused, and a
    # register without one within reach is listed but not failed
    kind = "complete group" if strict else "complete unused group"

    # The farthest of a set of points in Manhattan distance is found from
    # the extremes of x + y and x - y, so each group keeps four numbers.
    extremes = []
    for group in complete:
        sums = [cell["centre"][0] + cell["centre"][1] for cell in groups[group].values()]
        differences = [cell["centre"][0] - cell["centre"][1] for cell in groups[group].values()]
        extremes.append((group, min(sums), max(sums), min(differences), max(differences)))
    if not registers:
        failures.append("no register found in the database")
        return None, 0
    if not extremes:
        if strict:
            failures.append(f"no complete group, so none of the {len(registers)} registers has a spare group")
        else:
            print(f"spare_check: no {kind} is left, so none of the {len(registers)} registers has one", flush=True)
        return None, 0

    worst = (-1.0, None, None)
    covered = 0
    uncovered = []
    for name, x, y in registers:
        total, difference = x + y, x - y
        nearest = min((max(total - low_sum, high_sum - total, difference - low_difference,
                           high_difference - difference), group)
                      for group, low_sum, high_sum, low_difference, high_difference in extremes)
        if nearest[0] <= REACH_UM:
            covered += 1
        else:
            uncovered.append((nearest[0], name, nearest[1]))
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    distance, name, group = worst
    print(f"spare_check: {covered} of {len(registers)} registers have a {kind} within {REACH_UM:.0f} um",
          flush=True)
    print(f"spare_check: worst register {name}, {distance:.1f} um from the farthest cell of spare_g{group}",
          flush=True)
    if strict and covered < len(registers):
        failures.append(f"{len(registers) - covered} of {len(registers)} registers have no complete group within "
                        f"{REACH_UM:.0f} um (worst {name} at {distance:.1f} um)")

    # List the registers out of reach, farthest first
    if not strict:
        uncovered.sort(reverse=True)
        for far, register, nearest_group in uncovered[:UNCOVERED_SHOWN]:
            print(f"spare_check: {register} has no {kind} within {REACH_UM:.0f} um "
                  f"(spare_g{nearest_group} at {far:.1f} um)", flush=True)
        if len(uncovered) > UNCOVERED_SHOWN:
            print(f"spare_check: and {len(uncovered) - UNCOVERED_SHOWN} more registers without one", flush=True)
    return distance, covered


def slot(cell):
    found = spares.slot_of(cell["name"])
    return found[1] if found else ""


def is_tie(master):
    return master.startswith("sg13g2_tie")


def is_untied(pin):
    drivers = pin["drivers"]
    return pin["direction"] == "INPUT" and (not drivers or any(not is_tie(master) for _, master in drivers))


def check_connections(cells, failures, placed_by_table=None):
    """Inputs tied, outputs unloaded, tie cells on their own nets."""
    # With an edit table the cells are the spares that it leaves unused,
    # and placed_by_table holds, by net, the pins that it puts there
    table = placed_by_table is not None
    placed_by_table = placed_by_table or {}
    label = "unused spare" if table else "spare"
    untied = []
    loaded = []
    tie_loads = []
    connected = {}
    for cell in cells:
        found = spares.slot_of(cell["name"])
        for pin in cell["pins"]:
            where = f"{cell['name']}/{pin['pin']}"
            if pin["direction"] == "INPUT":
                if is_untied(pin):
                    source = some(driver for driver, _ in pin["drivers"]) if pin["drivers"] else "nothing"
                    untied.append(f"{where} (net {pin['net'] or 'none'}, driven by {source})")
                    connected.setdefault(cell["name"], []).append(
                        f"{pin['pin']} on net {pin['net'] or 'none'} from {source}")
            elif found and found[1] in spares.TIE_SLOTS:
                net = spares.tie_net(*found)
                if pin["net"] != net:
                    tie_loads.append(f"{where} drives net {pin['net'] or 'none'}, not {net}")
                strangers = [other for other in pin["others"] if not other.startswith(spares.PREFIX)
                             and other not in placed_by_table.get(pin["net"], ())]
                if strangers:
                    tie_loads.append(f"{where} also drives {some(strangers)}")
            elif pin["others"]:
                loaded.append(f"{where} drives {some(pin['others'])}")
                connected.setdefault(cell["name"], []).append(f"{pin['pin']} drives {some(pin['others'])}")
    spare_pins = sum(1 for cell in cells for pin in cell["pins"] if pin["direction"] == "INPUT")
    print(f"spare_check: {spare_pins - len(untied)} of {spare_pins} {label} inputs on nets driven by tie cells only",
          flush=True)
    if table:
        for name, pins in sorted(connected.items()):
            failures.append(f"{name} is connected in the layout but no edit names it ({'; '.join(pins)})")
    else:
        if untied:
            failures.append(f"{len(untied)} spare inputs are not tied: {some(untied)}")
        if loaded:
            failures.append(f"{len(loaded)} spare outputs drive loads: {some(loaded)}")
    if tie_loads:
        failures.append(f"{len(tie_loads)} spare tie outputs reach beyond their group's net or the spares: "
                        f"{some(tie_loads)}")

    # Scan and clock pins of the flops
    flops = [cell for cell in cells if slot(cell) in spares.FLOP_SLOTS]
    on_chain = [cell["name"] for cell in flops
                if any(pin["pin"] in ("SCD", "SCE") and is_untied(pin) for pin in cell["pins"])]
    on_tree = [cell["name"] for cell in flops if any(pin["pin"] == "CLK" and is_untied(pin) for pin in cell["pins"])]
    driving = [cell["name"] for cell in flops if any(pin["pin"] == "Q" and pin["others"] for pin in cell["pins"])]
    print(f"spare_check: {len(flops)} {label} flops, {len(on_chain)} with SCD or SCE untied, "
          f"{len(driving)} with Q loaded, {len(on_tree)} with CLK untied", flush=True)
    if table:
        return
    if on_chain or driving:
        failures.append(f"spare flops on a scan chain: {some(sorted(set(on_chain + driving)))}")
    if on_tree:
        failures.append(f"spare flops on the clock tree: {some(on_tree)}")


def check_dont_touch(cells, failures):
    # The flops go without dont_touch, since one on a flop stops the clock-tree builder
    flops = [cell for cell in cells if slot(cell) in spares.FLOP_SLOTS]
    bare = [cell["name"] for cell in cells if slot(cell) not in spares.FLOP_SLOTS and not cell["dont_touch"]]
    held = [cell["name"] for cell in flops if cell["dont_touch"]]
    print(f"spare_check: {len(cells) - len(flops) - len(bare)} of {len(cells) - len(flops)} other spares and ties "
          f"carry dont_touch, {len(held)} of {len(flops)} flops do", flush=True)
    if bare:
        failures.append(f"{len(bare)} spares without dont_touch: {some(bare)}")


def read_edits(path):
    """Edits of a metal-only ECO's table, each as its line number and fields."""
    if not os.path.isfile(path):
        raise TableError(f"no edit table {path}")
    edits = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            kind = fields[0]
            if kind not in EDIT_FIELDS:
                raise TableError(f"{path}:{number}: unknown edit '{kind}'")
            if len(fields) != EDIT_FIELDS[kind]:
                raise TableError(f"{path}:{number}: '{kind}' takes {EDIT_FIELDS[kind] - 1} fields")
            edits.append((number, fields))
    if not edits:
        raise TableError(f"{path} holds no edit")
    print(f"spare_check: {len(edits)} edits read from {path}", flush=True)
    return edits


def named_instances(edits):
    names = set()
    for _, fields in edits:
        if fields[0] in ("connect", "disconnect", "move_load"):
            names.add(fields[1])
        if fields[0] == "move_load":
            names.add(fields[3])
    return names


def expected_nets(edits):
    """Where each pin that the edits name ends up, replayed in order as the ECO stage applies them."""
    # Each entry is ("net", NAME), ("off",) or ("with", INSTANCE, PIN)
    expected = {}
    for _, fields in edits:
        kind = fields[0]
        if kind == "connect":
            expected[(fields[1], fields[2])] = ("net", fields[3])
        elif kind == "disconnect":
            expected[(fields[1], fields[2])] = ("off",)
        elif kind == "move_load":
            _, inst, pin, source, output = fields
            driven = expected.get((source, output))

            # The ECO stage gives an output on no net a new net of its own name
            if driven == ("off",) or (driven is None and spares.slot_of(source)):
                driven = ("net", f"{source}_{output}")
                expected[(source, output)] = driven
            elif driven is None:
                driven = ("with", source, output)
            expected[(inst, pin)] = driven
    return expected


def tie_nets(group):
    return [spares.tie_net(group, tie) for tie in spares.TIE_SLOTS]


def used_spares(edits, path, failures):
    used = set()
    for name in named_instances(edits):
        if spares.slot_of(name):
            used.add(name)
        elif name.startswith(spares.PREFIX):
            failures.append(f"{path} names {name}, which fits no spare slot")
    print(f"spare_check: {path} uses {counted_noun(len(used), 'spare')} ({some(sorted(used), 8)})", flush=True)
    return used


def placed_by_table(expected):
    """Pins that the table puts on each net, which a tie cell may drive."""
    placed = {}
    for (inst, pin_name), want in expected.items():
        if want[0] == "net":
            placed.setdefault(want[1], set()).add(f"{inst}/{pin_name}")
    return placed


def check_edits(design, used, expected, path, failures):
    """Pins that the edit table names against the layout, and the used spares' other pins."""
    cells = {cell["name"]: cell for cell in design["spares"] + design["named"]}
    pins = {(cell["name"], pin["pin"]): pin for cell in cells.values() for pin in cell["pins"]}

    # Compare each named pin with the table
    wrong = 0
    for (inst, pin_name), want in sorted(expected.items()):
        where = f"{inst}/{pin_name}"
        if inst not in cells:
            failures.append(f"{path} names {inst}, which the database lacks")
            wrong += 1
            continue
        pin = pins.get((inst, pin_name))
        if pin is None:
            failures.append(f"{path} names {where}, but {cells[inst]['master']} has no signal pin {pin_name}")
            wrong += 1
            continue
        found = spares.slot_of(inst)
        if want[0] == "net":
            right = pin["net"] == want[1]
            wanted = f"net {want[1]}"
        elif want[0] == "off" and found and pin["direction"] == "INPUT":
            right = pin["net"] in tie_nets(found[0])
            wanted = f"a tie net of spare_g{found[0]}"
        elif want[0] == "off":
            right = not pin["net"]
            wanted = "no net"
        else:
            other = pins.get((want[1], want[2]))
            right = bool(other and pin["net"] and pin["net"] == other["net"])
            wanted = f"the net of {want[1]}/{want[2]}"
        if not right:
            failures.append(f"{where} is on {'net ' + pin['net'] if pin['net'] else 'no net'}, "
                            f"where {path} puts it on {wanted}")
            wrong += 1
    print(f"spare_check: {len(expected) - wrong} of {len(expected)} pins that {path} names are as it says",
          flush=True)

    # Check the used spares' pins that no edit names
    stray = 0
    for name in sorted(used & cells.keys()):
        for pin in cells[name]["pins"]:
            if (name, pin["pin"]) in expected:
                continue
            where = f"{name}/{pin['pin']}"
            if pin["direction"] == "INPUT" and is_untied(pin):
                source = some(driver for driver, _ in pin["drivers"]) if pin["drivers"] else "nothing"
                failures.append(f"{where} is on net {pin['net'] or 'none'} from {source}, which no edit names")
                stray += 1
            elif pin["direction"] != "INPUT" and slot(cells[name]) not in spares.TIE_SLOTS and pin["others"]:
                failures.append(f"{where} drives {some(pin['others'])}, which no edit names")
                stray += 1
    print(f"spare_check: {counted_noun(stray, 'pin')} of the used spares connected beyond the edits", flush=True)


def check_area(design, limit, failures):
    cell_area = design["cell_area"]
    spare_area = sum(cell["area"] for cell in design["spares"] if cell["counted"])
    if cell_area <= 0.0:
        failures.append("no cell area in the database")
        return None
    share = 100.0 * spare_area / cell_area
    print(f"spare_check: cell area {cell_area:,.0f} um2 in {design['cell_count']} cells as sign-off counts it, "
          f"spares {spare_area:,.0f} um2 ({share:.2f}%)", flush=True)
    print(f"spare_check: cell area without the spares {cell_area - spare_area:,.0f} um2"
          + (f", limit {limit:,.0f} um2" if limit else ""), flush=True)
    low, high = SHARE_LIMITS_PCT
    if not low <= share <= high:
        failures.append(f"spares are {share:.2f}% of the cell area, outside {low:.0f}% to {high:.0f}%")
    if limit and cell_area - spare_area > limit:
        failures.append(f"cell area without the spares is {cell_area - spare_area:,.0f} um2, above {limit:,.0f} um2")
    return share


def check_same(design, other, other_odb, failures):
    mine = {cell["name"]: cell["master"] for cell in design["spares"]}
    theirs = {cell["name"]: cell["master"] for cell in other["spares"]}
    only_mine = sorted(mine.keys() - theirs.keys())
    only_theirs = sorted(theirs.keys() - mine.keys())
    changed = sorted(f"{name} ({theirs[name]} there)" for name in mine.keys() & theirs.keys()
                     if mine[name] != theirs[name])
    print(f"spare_check: {len(mine)} spares here, {len(theirs)} in {other_odb}", flush=True)
    if only_mine:
        failures.append(f"{len(only_mine)} spares not in {other_odb}: {some(only_mine)}")
    if only_theirs:
        failures.append(f"{len(only_theirs)} spares of {other_odb} missing: {some(only_theirs)}")
    if changed:
        failures.append(f"{len(changed)} spares with another master in {other_odb}: {some(changed)}")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a database")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--same-as", help="database that must hold the same spares, by name and master")
    parser.add_argument("--area-limit", type=float, help="largest cell area without the spares, in um2")
    parser.add_argument("--edits", help="edit table of the metal-only ECO that the database carries")
    args = parser.parse_args()

    # Edit table
    edits = None
    named = set()
    if args.edits:
        try:
            edits = read_edits(args.edits)
        except (OSError, UnicodeError, TableError) as error:
            print(f"SPARE CHECK FAIL: could not read the edit table ({error})")
            return 1
        named = {name for name in named_instances(edits) if not spares.slot_of(name)}

    failures = []
    try:
        design = read(args.odb, named)
        other = read(args.same_as) if args.same_as else None
    except odb_python.DatabaseError as error:
        print(f"spare_check: {error}", flush=True)
        print(f"SPARE CHECK FAIL: could not read the databases ({str(error).splitlines()[0]})")
        return 1

    # Groups
    cells = design["spares"]
    print(f"spare_check: {len(cells)} spare cells, {len(design['registers'])} registers besides them", flush=True)
    if not cells:
        failures.append("no spare cell in the database")
    groups = sort_groups(cells, failures)
    complete = check_groups(groups, failures)

    # Reach and connections as released
    if edits is None:
        worst, covered = check_reach(groups, complete, design["registers"], failures)
        check_connections(cells, failures)

    # Reach of the unused groups, and connections against the edit table
    else:
        used = used_spares(edits, args.edits, failures)
        slots_used = {}
        for name in sorted(used):
            group, slot_name = spares.slot_of(name)
            slots_used.setdefault(group, []).append(slot_name)
        free = [group for group in complete if group not in slots_used]
        listing = "; ".join(f"spare_g{group} {', '.join(names)}" for group, names in sorted(slots_used.items()))
        print(f"spare_check: {len(free)} of {len(groups)} groups complete and unused, {len(slots_used)} with "
              f"spares in use" + (f" ({listing})" if listing else ""), flush=True)
        worst, covered = check_reach(groups, free, design["registers"], failures, strict=False)
        expected = expected_nets(edits)
        check_connections([cell for cell in cells if cell["name"] not in used], failures,
                          placed_by_table(expected))
        check_edits(design, used, expected, args.edits, failures)

    # Dont_touch and area
    check_dont_touch(cells, failures)
    share = check_area(design, args.area_limit, failures)
    if other is not None:
        check_same(design, other, args.same_as, failures)

    for failure in failures:
        print(f"spare_check: {failure}")
    if failures:
        print(f"SPARE CHECK FAIL: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    if edits is None:
        print(f"SPARE CHECK PASS: {len(complete)} groups, {len(design['registers'])} registers within "
              f"{REACH_UM:.0f} um of one (worst {worst:.1f} um), spares {share:.2f}% of the cell area")
        return 0
    reach = f"worst {worst:.1f} um" if worst is not None else "no unused group left"
    print(f"SPARE CHECK PASS: {counted_noun(len(used), 'spare')} used as {args.edits} says, {len(free)} of "
          f"{len(groups)} groups complete and unused, {covered} of {len(design['registers'])} registers within "
          f"{REACH_UM:.0f} um of one ({reach}), spares {share:.2f}% of the cell area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
