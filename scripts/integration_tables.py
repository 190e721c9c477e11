#!/usr/bin/env python3
"""Integration tables of both revisions"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import block_pins  # noqa: E402
import spares  # noqa: E402

# Interfaces by port name, in the order of the integration notes
INTERFACES = [
    ("rake reports", r"rake_rep_.*"),
    ("rake commands", r"rake_cmd_.*"),
    ("searcher profiles", r"srch_.*"),
    ("decoder results and strobes", r"crc_.*|slot_strobe|frame_strobe"),
    ("TPC commands", r"tpc_.*"),
    ("clocks and resets", r"clk|rst_n|pclk|presetn"),
    ("APB", r"psel|penable|pwrite|paddr.*|pwdata.*|prdata.*|pready|pslverr"),
    ("scan", r"scan_en|test_mode|scan_in.*|scan_out.*"),
    ("memory test", r"mbist_.*"),
]
SCAN_CHAINS = 8

# Run inside OpenROAD: the macro outlines, and each chain traced from scan_in
# through the SCD pins of its flops to scan_out, passing buffers and delay
# cells, with the clock port of its first flop
LAYOUT_PYTHON = r"""
import json
import os
import re

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["LAYOUT_ODB"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
PASSING = ("sg13g2_buf_", "sg13g2_dlygate")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def next_flops(net, port):
    found = []
    reached = False
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            reached = True
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "SCD":
                found.append(inst)
            elif inst.getMaster().getName().startswith(PASSING):
                frontier.append(inst.findITerm("X").getNet())
    return found, reached


def clock_port(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [candidate for candidate in net.getITerms() if candidate.isOutputSignal()]
        if not drivers:
            return ""
        source = drivers[0].getInst()
        iterm = source.findITerm("CLK") or source.findITerm("A")
    return ""


chains = []
for index in range(int(os.environ["LAYOUT_CHAINS"])):
    port_in = block.findBTerm(f"scan_in[{index}]")
    net = port_in.getNet() if port_in else None
    flops = []
    problem = "" if net else "no scan_in port net"
    while net is not None:
        found, reached = next_flops(net, f"scan_out[{index}]")
        if reached and not found:
            break
        if len(found) != 1:
            problem = f"{len(found)} scan inputs after flop {len(flops)}"
            break
        flops.append(found[0])
        net = found[0].findITerm("Q").getNet()
        if len(flops) > 100000:
            problem = "no end"
            break
    clock = clock_port(flops[0]) if flops else ""
    chains.append({"index": index, "flops": len(flops), "clock": clock, "problem": problem})

# Count the scan flops, with the free spares apart, since they are tied
# off. A spare flop that a metal-only change clocks is a register, and one
# whose scan input is still tied is left out of scan.
spare_flop = re.compile(os.environ["LAYOUT_SPARE_FLOP"])
spare_flops = 0
scan_flops = 0
left_out = []


def tied(inst, pin):
    net = inst.findITerm(pin).getNet()
    return net is None or re.match(r"^spare_g[0-9]+_lo_[0-9]+$", net.getName()) is not None


for inst in block.getInsts():
    spare = spare_flop.match(inst.getName()) and inst.getMaster().getName() == os.environ["LAYOUT_SPARE_MASTER"]
    if spare and tied(inst, "CLK"):
        spare_flops += 1
    elif spare or is_scan_flop(inst):
        scan_flops += 1
        if spare and tied(inst, "SCD"):
            left_out.append(inst.getName())

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append({"name": inst.getName(), "master": inst.getMaster().getName(),
                       "orient": inst.getOrient(),
                       "box": [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]})

with open(os.environ["LAYOUT_JSON"], "w") as stream:
    json.dump({"chains": chains, "macros": macros, "scan_flops": scan_flops, "spare_flops": spare_flops,
               "left_out": left_out}, stream)
"""


def read_layout(odb):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "layout.py")
        result = os.path.join(folder, "layout.json")
        with open(script, "w") as stream:
            stream.write(LAYOUT_PYTHON)
        environment = dict(os.environ, LAYOUT_ODB=os.path.abspath(odb), LAYOUT_JSON=result,
                           LAYOUT_CHAINS=str(SCAN_CHAINS), LAYOUT_SPARE_FLOP=spares.FLOP_PATTERN,
                           LAYOUT_SPARE_MASTER=spares.FLOP_MASTER)
        run = subprocess.run(["openroad", "-python", "-no_splash", "-threads", "1", script],
                             env=environment, capture_output=True, text=True, timeout=900)
        if run.returncode != 0 or not os.path.exists(result):
            raise block_pins.PinsError(f"openroad could not read the macros and chains of {odb}\n"
                                       f"{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(result) as stream:
            return json.load(stream)


def um(value, units):
    return f"{value / units:,.2f}"


def interface_of(name):
    port = re.sub(r"\[\d+\]$", "", name)
    for title, pattern in INTERFACES:
        if re.fullmatch(pattern, port):
            return title
    return None


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def pin_rows(base, strip):
    units = base["units"]
    base_shapes = {pin["name"]: pin["shapes"] for pin in base["pins"]}
    strip_shapes = {pin["name"]: pin["shapes"] for pin in strip["pins"]}
    groups = {title: [] for title, _ in INTERFACES}
    for name, edge, shape in block_pins.around(base):
        title = interface_of(name)
        if title is None:
            raise block_pins.PinsError(f"port {name} belongs to no interface")
        groups[title].append((name, edge, shape))

    rows = []
    for title, members in groups.items():
        edges = sorted({edge for _, edge, _ in members})
        layers = sorted({shape[0] for _, _, shape in members})
        axis = [(shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
                for _, edge, shape in members]

        # Compare each pin of the strip revision with the base revision's
        shifts = set()
        for name, _, _ in members:
            for before, after in zip(base_shapes[name], strip_shapes[name]):
                same_x = before[:2] + [before[3]] == after[:2] + [after[3]]
                drop = before[2] - after[2]
                shifts.add(drop if same_x and drop == before[4] - after[4] else None)
        if shifts == {0}:
            strip_text = "unchanged"
        elif len(shifts) == 1 and None not in shifts:
            strip_text = f"same x, {um(shifts.pop(), units)} um lower"
        else:
            strip_text = "moved"
        rows.append([title, str(len(members)), ", ".join(edges), ", ".join(layers),
                     f"{um(min(axis), units)} to {um(max(axis), units)}", strip_text])
    return rows


def supply_rows(base, strip):
    units = base["units"]
    rows = []
    for revision, design in (("base", base), ("strip", strip)):
        die_width = design["die"][2] - design["die"][0]
        for pin in design["pins"]:
            if not block_pins.is_supply(pin):
                continue
            straps = sorted({(shape[0], shape[1], shape[3]) for shape in pin["shapes"]})
            layers = sorted({layer for layer, _, _ in straps})
            widths = sorted({x2 - x1 for _, x1, x2 in straps})
            length = max(shape[4] for shape in pin["shapes"]) - min(shape[2] for shape in pin["shapes"])
            share = 100.0 * sum(x2 - x1 for _, x1, x2 in straps) / die_width
            rows.append([pin["name"], revision, ", ".join(layers), str(len(straps)),
                         ", ".join(um(width, units) for width in widths),
                         f"{um(straps[0][1], units)} to {um(straps[-1][2], units)}", um(length, units),
                         str(len(pin["shapes"])), f"{share:.2f}"])
    return sorted(rows, key=lambda row: (row[0] != "VDD", row[1]))


def macro_rows(layouts):
    strip_boxes = {macro["name"]: macro["box"] for macro in layouts["strip"]["macros"]}
    rows = []
    for macro in sorted(layouts["base"]["macros"], key=lambda macro: (-macro["box"][3], macro["box"][0])):
        x1, y1, x2, y2 = macro["box"]
        rows.append([f"``{macro['name']}``", macro["master"], macro["orient"], f"{x1:,.2f} to {x2:,.2f}",
                     f"{y1:,.2f} to {y2:,.2f}",
                     "unchanged" if strip_boxes.get(macro["name"]) == macro["box"] else "moved"])
    return rows


def chain_rows(layouts):
    rows = []
    for base_chain, strip_chain in zip(layouts["base"]["chains"], layouts["strip"]["chains"]):
        rows.append([str(base_chain["index"]), base_chain["clock"] or "not found",
                     f"{base_chain['flops']:,}", f"{strip_chain['flops']:,}"])
    return rows


def splice(doc, tables):
    """Replace each table of DOC titled 'TITLE (generated)' by the generated
    table of that title; a generated table with no place in DOC, or a place
    with no table, is a problem."""
    with open(doc) as stream:
        lines = stream.read().split("\n")
    generated = {}
    for table in tables:
        first = table.split("\n", 1)[0]
        title = first.split("list-table::", 1)[1].strip()
        generated[title] = table.rstrip("\n").split("\n")
    problems = []
    done = set()
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^\.\. list-table:: (.*) \(generated\)\s*$", line)
        if not match:
            out.append(line)
            index += 1
            continue
        title = match.group(1)
        if title not in generated:
            problems.append(f"{doc}: no generated table '{title}'")
            out.append(line)
            index += 1
            continue
        # The old table runs to the first line that is neither blank nor indented
        end = index + 1
        while end < len(lines) and (lines[end] == "" or lines[end].startswith(" ")):
            end += 1
        while end > index + 1 and lines[end - 1] == "":
            end -= 1
        table = list(generated[title])
        table[0] = f".. list-table:: {title} (generated)"
        out.extend(table)
        done.add(title)
        index = end
    for title in generated:
        if title not in done:
            problems.append(f"{doc}: no place for the generated table '{title}'")
    with open(doc, "w") as stream:
        stream.write("\n".join(out))
    print(f"integration_tables: {len(done)} tables replaced in {doc}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the pin, supply, macro and scan tables of both revisions.")
    parser.add_argument("--base", required=True, help="placed database of the base revision")
    parser.add_argument("--strip", required=True, help="placed database of the strip revision")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--doc", help="document whose tables titled 'TITLE (generated)' are replaced "
                        "by the generated tables of the same title")
    args = parser.parse_args()

    # Read pins, macros and chains of both revisions
    designs = {}
    layouts = {}
    try:
        for revision, path in (("base", args.base), ("strip", args.strip)):
            print(f"integration_tables: reading the pins of {path}", flush=True)
            designs[revision] = block_pins.read(path)
            print(f"integration_tables: reading the macros and tracing the scan chains of {path}", flush=True)
            layouts[revision] = read_layout(path)
            print(f"integration_tables: {revision}: {layouts[revision]['scan_flops']} scan flops, "
                  f"{layouts[revision]['spare_flops']} spare flops set aside", flush=True)
    except block_pins.PinsError as error:
        sys.exit(f"integration_tables: FAIL: {error}")
    base, strip = designs["base"], designs["strip"]
    units = base["units"]

    # Check what the tables rest on
    problems = []
    for revision in ("base", "strip"):
        for chain in layouts[revision]["chains"]:
            if chain["problem"]:
                problems.append(f"{revision} chain {chain['index']}: {chain['problem']}")
        chained = sum(chain["flops"] for chain in layouts[revision]["chains"])
        left_out = layouts[revision]["left_out"]
        if chained + len(left_out) != layouts[revision]["scan_flops"]:
            problems.append(f"{revision}: {chained} flops on the chains and {len(left_out)} left out, but "
                            f"{layouts[revision]['scan_flops']} scan flops besides the free spares")
        if left_out:
            print(f"integration_tables: {revision}: left out of scan: {', '.join(left_out)}", flush=True)
    if {pin["name"] for pin in base["pins"]} != {pin["name"] for pin in strip["pins"]}:
        problems.append("the two revisions have different ports")
    if sorted(map(str, layouts["base"]["macros"])) != sorted(map(str, layouts["strip"]["macros"])):
        problems.append("the two revisions place their macros differently")

    # Write the tables
    die = {name: f"{um(d['die'][2] - d['die'][0], units)} x {um(d['die'][3] - d['die'][1], units)} um"
           for name, d in designs.items()}
    text = [f"Generated by scripts/integration_tables.py from {args.base} (base, die {die['base']}) "
            f"and {args.strip} (strip, die {die['strip']}).", ""]
    text.append(list_table("Signal pins by interface",
                           ["interface", "pins", "edge", "layer", "pin centres along the edge (um)",
                            "strip revision"],
                           pin_rows(base, strip)))
    text.append(list_table("Supply pins",
                           ["net", "revision", "layer", "straps", "width (um)", "x of the straps (um)",
                            "length (um)", "pin shapes", "share of the die width (%)"],
                           supply_rows(base, strip)))
    text.append(list_table("Macros",
                           ["instance", "master", "orientation", "x (um)", "y (um)", "strip revision"],
                           macro_rows(layouts)))
    text.append(list_table("Scan chains",
                           ["chain", "clock", "flops, base", "flops, strip"],
                           chain_rows(layouts)))
    with open(args.out, "w") as stream:
        stream.write("\n".join(text))
    print("\n".join(text))
    print(f"integration_tables: written to {args.out}")
    if args.doc:
        problems += splice(args.doc, text[2:])

    for problem in problems:
        print(f"integration_tables: FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("integration_tables: PASS")


if __name__ == "__main__":
    main()
