#!/usr/bin/env python3
"""Fit the flow's per-layer wire resistance and capacitance to the sign-off
extraction of a routed database.

The flow estimates parasitics from per-micron values (set_layer_rc for
global-route estimates, set_wire_rc for placement estimates). This script
reads the routed DEF (lengths per layer and via counts of every signal net)
and a SPEF written by the sign-off extraction of the same database (total
capacitance and the sum of resistances of each net), fits per-layer values
by least squares and writes them as a Tcl file for LAYER_PARASITICS_FILE.

Usage:
  rc_calibrate.py --def 6_final.def --spef slow.spef --vias Via1=20,... \
                  --out flow/layer_rc.tcl --run "run 015"

It fails when a file can't be read, when fewer than 1,000 nets pair up, or
when a fitted value is not positive.
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIA_LAYERS = {"Via1": "Metal1", "Via2": "Metal2", "Via3": "Metal3", "Via4": "Metal4"}


def fail(message):
    print(f"rc_calibrate: FAIL: {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    """Return {net: (use, {layer: length_um}, {via_layer: count})}."""
    nets = {}
    dbu = None
    in_nets = False
    current = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with handle:
        statement = []
        for line in handle:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = text.split()
            if len(head) < 2 or head[0] != "-":
                continue
            name = clean(head[1])
            use = "SIGNAL"
            match = re.search(r"\+ USE (\w+)", text)
            if match:
                use = match.group(1)
            if use not in ("SIGNAL", "CLOCK"):
                continue
            lengths = dict.fromkeys(LAYERS, 0.0)
            vias = dict.fromkeys(VIA_LAYERS, 0)
            for path in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                words = path.split()
                if not words or words[0] not in LAYERS:
                    continue
                layer = words[0]
                if "RECT" in words:
                    continue
                points = point.findall(path)
                previous = None
                for x_text, y_text in points:
                    x = previous[0] if x_text == "*" else float(x_text)
                    y = previous[1] if y_text == "*" else float(y_text)
                    if previous is not None:
                        lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1]))
                    previous = (x, y)
                tail = path.rsplit(")", 1)[-1].split()
                for word in tail:
                    for via in VIA_LAYERS:
                        if word.startswith(via + "_") or word == via:
                            vias[via] += 1
            nets[name] = (use, lengths, vias)
    if dbu is None:
        fail(f"no UNITS line in {path}")
    for use, lengths, _ in nets.values():
        for layer in lengths:
            lengths[layer] /= dbu
    return nets


def read_spef(path):
    """Return ({net: total_cap_pF}, {net: sum_res_ohm})."""
    names = {}
    caps = {}
    res = {}
    c_scale = None
    r_scale = None
    units = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    section = None
    current = None
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_scale = float(value) * units[unit]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_scale = float(value) * units[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                current = clean(names.get(key, key))
                caps[current] = float(total) * c_scale
                res[current] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = "body"
                current = None
            elif line.startswith("*"):
                if section == "map":
                    parts = line.split()
                    if len(parts) == 2:
                        names[parts[0]] = parts[1]
                    continue
                if section in ("res",) or section == "net":
                    if line.startswith("*CAP") or line.startswith("*CONN"):
                        section = "net"
                    continue
            elif section == "res" and current is not None:
                parts = line.split()
                if len(parts) >= 4:
                    res[current] += float(parts[3]) * r_scale
    if c_scale is None or r_scale is None:
        fail(f"no *C_UNIT or *R_UNIT in {path}")
    return caps, res


def fit(rows, targets, labels, what):
    a = np.array(rows)
    b = np.array(targets)
    active = [i for i in range(a.shape[1]) if a[:, i].sum() > 0]
    values = np.zeros(a.shape[1])
    while True:
        solution, *_ = np.linalg.lstsq(a[:, active], b, rcond=None)
        negative = [active[i] for i, v in enumerate(solution) if v <= 0]
        if not negative:
            values[active] = solution
            break
        active = [i for i in active if i not in negative]
        if not active:
            fail(f"no positive {what} fit")
    predicted = a @ values
    ratio = np.median(b[b > 0] / np.maximum(predicted[b > 0], 1e-30))
    residual = b - predicted
    r2 = 1 - (residual ** 2).sum() / ((b - b.mean()) ** 2).sum()
    print(f"{what}: {len(b)} nets, R^2 {r2:.3f}, median measured/fitted {ratio:.3f}")
    for label, value in zip(labels, values):
        print(f"  {label}: {value:.4e}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--vias", required=True,
                        help="via resistances in ohm, as Via1=20,Via2=20,...")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="the run that made the inputs")
    args = parser.parse_args()

    via_ohms = {}
    for item in args.vias.split(","):
        name, value = item.split("=")
        via_ohms[name] = float(value)
    for via in VIA_LAYERS:
        if via not in via_ohms:
            fail(f"no resistance given for {via}")

    nets = read_def(args.def_file)
    caps, res = read_spef(args.spef)
    layers = LAYERS[1:]
    c_rows, c_targets, r_rows, r_targets = [], [], [], []
    total = dict.fromkeys(layers, 0.0)
    clock_total = dict.fromkeys(layers, 0.0)
    for name, (use, lengths, vias) in nets.items():
        if name not in caps:
            continue
        length = sum(lengths[layer] for layer in layers)
        if length < 5.0:
            continue
        for layer in layers:
            (clock_total if use == "CLOCK" else total)[layer] += lengths[layer]
        c_rows.append([lengths[layer] for layer in layers])
        c_targets.append(caps[name])
        via_r = sum(vias[via] * via_ohms[via] for via in VIA_LAYERS)
        r_rows.append([lengths[layer] for layer in layers])
        r_targets.append(max(res[name] - via_r, 0.0))
    if len(c_rows) < 1000:
        fail(f"only {len(c_rows)} nets pair up between the DEF and the SPEF")
    c_values = fit(c_rows, c_targets, layers, "capacitance (pF/um)")
    r_values = fit(r_rows, r_targets, layers, "resistance (ohm/um)")
    for layer, c, r in zip(layers, c_values, r_values):
        if c <= 0 or r <= 0:
            fail(f"{layer} has no positive fit (C {c}, R {r}); too little wire on it")

    def weighted(lengths, values):
        weight = sum(lengths.values())
        return sum(lengths[l] * v for l, v in zip(layers, values)) / weight

    signal_c = weighted(total, c_values)
    signal_r = weighted(total, r_values)
    clock_c = weighted(clock_total, c_values)
    clock_r = weighted(clock_total, r_values)
    shares = ", ".join(f"{l} {100 * total[l] / sum(total.values()):.0f}%" for l in layers)
    lines = [
        "# Per-layer wire parasitics fitted to the sign-off extraction",
        f"# Generated by scripts/rc_calibrate.py from {args.run}: the routed DEF's",
        "# lengths per layer against the sign-off SPEF of the slow corner. Do not",
        "# edit; run the script again on a new routed database.",
        f"# Signal wire by layer: {shares}",
        "set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10",
    ]
    for layer, c, r in zip(layers, c_values, r_values):
        lines.append(f"set_layer_rc -layer {layer} -resistance {r / 1000:.5E} -capacitance {c:.5E}")
    lines.append(f"set_wire_rc -signal -resistance {signal_r / 1000:.5E} -capacitance {signal_c:.5E}")
    lines.append(f"set_wire_rc -clock -resistance {clock_r / 1000:.5E} -capacitance {clock_c:.5E}")
    for via in VIA_LAYERS:
        lines.append(f"set_layer_rc -via {via} -resistance {via_ohms[via] / 1000:.5E}")
    lines.append("set_layer_rc -via TopVia1 -resistance 0.4E-3")
    lines.append("set_layer_rc -via TopVia2 -resistance 0.22E-3")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"rc_calibrate: wrote {args.out}")


if __name__ == "__main__":
    main()
