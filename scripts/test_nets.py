#!/usr/bin/env python3
# Buffer trees of the test inputs

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb_python  # noqa: E402

PORTS = ("scan_en", "test_mode")
LEAKAGE_LIB = "sg13g2_stdcell_typ_1p20V_25C.lib"

# Walk each port's net through buffers, inverters and delay cells, and list
# every such cell with its master, its area and the loads past the tree.
READ_PYTHON = r"""
import json
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["TEST_NETS_ODB"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
repeaters = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_dlyb")
result = {}
for port in os.environ["TEST_NETS_PORTS"].split():
    term = block.findBTerm(port)
    if term is None or term.getNet() is None:
        result[port] = None
        continue
    cells = []
    loads = 0
    nets = [term.getNet()]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getName().startswith(repeaters):
                outputs = [it for it in inst.getITerms() if it.isOutputSignal() and it.getNet() is not None]
                cells.append({"name": inst.getName(), "master": master.getName(),
                              "area": master.getWidth() * master.getHeight() / units / units,
                              "net": net.getName()})
                nets.extend(it.getNet() for it in outputs)
            else:
                loads += 1
    result[port] = {"cells": cells, "loads": loads, "nets": sorted(seen)}
with open(os.environ["RESULT_JSON"], "w") as stream:
    json.dump(result, stream)
"""


UNITS_NW = {"1pW": 1e-3, "1nW": 1.0, "1uW": 1e3, "1mW": 1e6}


def leakage_table(path):
    """Leakage of each cell in the Liberty file, in nW."""
    table = {}
    cell = None
    scale = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r'\s*leakage_power_unit\s*:\s*"?([0-9a-zA-Z]+)"?', line)
            if found:
                scale = UNITS_NW.get(found.group(1))
                if scale is None:
                    raise ValueError(f"unknown leakage unit {found.group(1)}")
                continue
            found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)", line)
            if found and cell:
                if scale is None:
                    raise ValueError("cell leakage before the leakage unit")
                table[cell] = float(found.group(1)) * scale
    return table


def main():
    parser = argparse.ArgumentParser(description="Count the cells that buffer and delay scan_en and test_mode.")
    parser.add_argument("--odb", required=True, action="append", help="LABEL=DATABASE, repeated")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib", LEAKAGE_LIB))
    parser.add_argument("--list", action="store_true", help="print every cell")
    args = parser.parse_args()

    # read the Liberty leakage once
    if not os.path.exists(args.liberty):
        print(f"TEST NETS FAIL: no Liberty file {args.liberty}")
        sys.exit(1)
    try:
        leakage = leakage_table(args.liberty)
    except ValueError as error:
        print(f"TEST NETS FAIL: {args.liberty}: {error}")
        sys.exit(1)
    if not leakage:
        print(f"TEST NETS FAIL: no cell_leakage_power in {args.liberty}")
        sys.exit(1)

    failures = []
    print(f"{'database':28s} {'port':10s} {'cells':>5s} {'buffers':>7s} {'inverters':>9s} {'delay':>5s} "
          f"{'area um2':>9s} {'leakage nW':>10s} {'loads':>6s}")
    for item in args.odb:
        label, _, path = item.partition("=")
        if not path or not os.path.exists(path):
            failures.append(f"{label}: no database {path}")
            continue
        print(f"test_nets: reading {path}", file=sys.stderr, flush=True)
        try:
            trees = odb_python.run(READ_PYTHON, {"TEST_NETS_ODB": path, "TEST_NETS_PORTS": " ".join(PORTS)})
        except odb_python.DatabaseError as error:
            failures.append(f"{label}: {error}")
            continue
        for port in PORTS:
            tree = trees.get(port)
            if tree is None:
                failures.append(f"{label}: port {port} has no net")
                continue
            cells = tree["cells"]
            missing = sorted({cell["master"] for cell in cells if cell["master"] not in leakage})
            if missing:
                failures.append(f"{label}: no leakage for {', '.join(missing)}")
            buffers = sum(cell["master"].startswith("sg13g2_buf_") for cell in cells)
            inverters = sum(cell["master"].startswith("sg13g2_inv_") for cell in cells)
            delays = sum(cell["master"].startswith(("sg13g2_dlygate", "sg13g2_dlyb")) for cell in cells)
            area = sum(cell["area"] for cell in cells)
            power = sum(leakage.get(cell["master"], 0.0) for cell in cells)
            print(f"{label:28s} {port:10s} {len(cells):5d} {buffers:7d} {inverters:9d} {delays:5d} "
                  f"{area:9.1f} {power:10.2f} {tree['loads']:6d}")
            if args.list:
                for cell in sorted(cells, key=lambda cell: cell["name"]):
                    print(f"    {cell['name']} {cell['master']} on {cell['net']}")

    for failure in failures:
        print(f"TEST NETS FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("TEST NETS DONE")


if __name__ == "__main__":
    main()
