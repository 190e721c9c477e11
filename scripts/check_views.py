#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import block_pins  # noqa: E402
import netlist as gates  # noqa: E402

DESIGN = "ul_track_pc"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CLOCKS = ("clk", "pclk")

# An input is timed by a check against a clock, an output by an arc from one.
# Hold and removal checks are required too, except on the inputs whose hold
# every mode's SDC cuts (the asynchronous resets).
SETUP_CHECKS = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_CHECKS = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
CLOCK_ARCS = {"rising_edge", "falling_edge"}

# A timing view's port capacitance is the port net's wire from the corner's
# SPEF plus the pin loads on it. Fitted over every port, it must follow the
# wire within this fraction; a view written with nominal parasitics follows
# the slow SPEF at 1 / 1.12 and the fast one at 1 / 0.88.
WIRE_FIT_TOLERANCE = 0.05


class ViewError(Exception):
    pass


def view_files():
    names = [f"{DESIGN}.odb", f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_pg.v", f"{DESIGN}_pins.tsv"]
    names += [f"{DESIGN}_{corner}.lib" for corner in CORNERS]
    names += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    names += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    return names


# Liberty

LIBERTY_TOKEN = re.compile(
    r"[ \t\r]+|\\\r?\n|/\*.*?\*/"
    r"|(?P<newline>\n)"
    r"|(?P<string>\"(?:[^\"\\]|\\.)*\")"
    r"|(?P<symbol>[{}();:,])"
    r"|(?P<word>[^\s{}();:,\"]+)",
    re.S,
)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.simple = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    with open(path) as stream:
        text = stream.read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise ViewError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind is not None:
            value = match.group(kind)
            if kind == "string":
                value = value[1:-1]
            tokens.append((kind, value, line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ("end", None, tokens[-1][2] if tokens else 0)

    def fail(message):
        raise ViewError(f"{path}:{peek()[2]}: {message}")

    # Read statements until the closing brace of a group, or the end of the file
    def body(group, closed):
        nonlocal index
        while True:
            kind, value, _ = peek()
            if kind == "newline":
                index += 1
                continue
            if kind == "end":
                if closed:
                    fail("file ends inside a group")
                return
            if value == "}":
                if not closed:
                    fail("unmatched '}'")
                index += 1
                return
            if kind not in ("word", "string"):
                fail(f"unexpected {value!r}")
            name = value
            index += 1
            kind, value, _ = peek()
            if value == ":":
                index += 1
                words = []
                while peek()[0] != "end" and peek()[1] != ";" and peek()[0] != "newline" and peek()[1] != "}":
                    words.append(peek()[1])
                    index += 1
                if peek()[1] == ";":
                    index += 1
                if not words:
                    fail(f"attribute {name} without a value")
                group.simple[name] = " ".join(words)
            elif value == "(":
                index += 1
                arguments = []
                while peek()[1] != ")":
                    if peek()[0] == "end":
                        fail(f"unclosed '(' after {name}")
                    if peek()[0] in ("word", "string"):
                        arguments.append(peek()[1])
                    index += 1
                index += 1
                if peek()[1] == "{":
                    index += 1
                    child = Group(name, arguments)
                    body(child, True)
                    group.groups.append(child)
                else:
                    if peek()[1] == ";":
                        index += 1
                    group.complex.append((name, arguments))
            else:
                fail(f"{name} is followed by {value!r}")

    top = Group("file", [])
    body(top, False)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(group, attribute):
    found = []
    for name, arguments in group.complex:
        if name == attribute:
            for argument in arguments:
                found.extend(float(value) for value in argument.replace(",", " ").split())
    return found


def liberty_pins(library, path):
    """Pins of the design's cell: {name: (direction, clock, [(related pin, timing type, timing group)])}."""
    cells = [cell for cell in library.children("cell") if cell.arguments == [DESIGN]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no single cell {DESIGN}")
    types = {group.arguments[0]: group for group in library.children("type") if group.arguments}
    pins = {}

    def add(name, group, inherited, arcs):
        direction = group.simple.get("direction", inherited)
        clock = group.simple.get("clock", "false") == "true"
        for timing in group.children("timing"):
            related = timing.simple.get("related_pin")
            if related is None:
                continue
            for reference in related.split():
                arcs.append((reference, timing.simple.get("timing_type", "combinational"), timing))
        if name in pins:
            raise ViewError(f"{path}: pin {name} twice")
        pins[name] = (direction, clock, arcs)

    for group in cells[0].groups:
        if group.kind in ("pin", "pg_pin"):
            for name in group.arguments:
                add(name, group, "inout" if group.kind == "pg_pin" else None, [])
        elif group.kind == "bus":
            bus = group.arguments[0]
            shared = []
            for timing in group.children("timing"):
                for reference in timing.simple.get("related_pin", "").split():
                    shared.append((reference, timing.simple.get("timing_type", "combinational"), timing))
            members = group.children("pin")
            if members:
                for member in members:
                    for name in member.arguments:
                        add(name, member, group.simple.get("direction"), list(shared))
            else:
                bus_type = types.get(group.simple.get("bus_type"))
                if bus_type is None:
                    raise ViewError(f"{path}: bus {bus} has no pins and no known bus_type")
                first = int(bus_type.simple["bit_from"])
                last = int(bus_type.simple["bit_to"])
                step = 1 if last >= first else -1
                for bit in range(first, last + step, step):
                    add(f"{bus}[{bit}]", group, None, list(shared))
    return pins


def pin_capacitances(library):
    """Capacitance of each pin of the design's cell, bus members included, in the library's unit."""
    found = {}
    for cell in library.children("cell"):
        if cell.arguments != [DESIGN]:
            continue
        groups = [group for group in cell.groups if group.kind == "pin"]
        for bus in cell.children("bus"):
            groups.extend(bus.children("pin"))
        for group in groups:
            if "capacitance" in group.simple:
                for name in group.arguments:
                    found[name] = float(group.simple["capacitance"])
    return found


# Parasitics

def spef_wires(path):
    """Header of a SPEF and the scaled total capacitance of each net, in pF."""
    names = {}
    totals = {}
    scale = None
    design = None
    with open(path) as stream:
        for line in stream:
            if not line.startswith("*"):
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                totals[names.get(words[1], words[1]).replace("\\", "")] = float(words[2])
            elif line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif line.startswith("*DESIGN ") and design is None:
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                words = line.split()
                if words[2:3] != ["PF"]:
                    raise ViewError(f"{path}: capacitance unit {' '.join(words[1:])} is not read by this check")
                scale = float(words[1])
    if scale is None:
        raise ViewError(f"{path}: no *C_UNIT")
    return design, scale, {net: scale * total for net, total in totals.items()}


def wire_fit(capacitances, wires):
    """Least-squares slope of port capacitance against port wire capacitance, and the ports fitted."""
    points = [(wires[port], capacitance) for port, capacitance in capacitances.items() if port in wires]
    if len(points) < 20:
        raise ViewError(f"only {len(points)} ports have both a capacitance and a wire")
    mean_wire = sum(wire for wire, _ in points) / len(points)
    mean_capacitance = sum(capacitance for _, capacitance in points) / len(points)
    spread = sum((wire - mean_wire) ** 2 for wire, _ in points)
    if spread == 0:
        raise ViewError("every port wire has the same capacitance")
    slope = sum((wire - mean_wire) * (capacitance - mean_capacitance) for wire, capacitance in points) / spread
    return slope, len(points)


# LEF

def read_lef(path, units):
    """Size and pins of the design's macro, in database units."""
    with open(path) as stream:
        words = []
        for line in stream:
            words.extend(line.split("#")[0].replace(";", " ; ").split())
    index = 0

    def take():
        nonlocal index
        if index >= len(words):
            raise ViewError(f"{path}: file ends early")
        index += 1
        return words[index - 1]

    def skip_statement():
        while take() != ";":
            pass

    def scaled(text):
        value = float(text) * units
        if abs(value - round(value)) > 1e-6:
            raise ViewError(f"{path}: {text} is off the database grid")
        return round(value)

    macro = None
    while index < len(words):
        word = take()
        if word == "MACRO":
            name = take()
            if name == DESIGN:
                macro = {"size": None, "pins": {}}
                break
    if macro is None:
        raise ViewError(f"{path}: no macro {DESIGN}")

    while True:
        word = take()
        if word == "END":
            if take() != DESIGN:
                raise ViewError(f"{path}: unexpected END in macro {DESIGN}")
            break
        if word == "SIZE":
            width, by, height = take(), take(), take()
            if by != "BY":
                raise ViewError(f"{path}: SIZE without BY")
            macro["size"] = (scaled(width), scaled(height))
            skip_statement()
        elif word == "ORIGIN":
            x, y = take(), take()
            if float(x) != 0 or float(y) != 0:
                raise ViewError(f"{path}: ORIGIN {x} {y} is not read by this check")
            skip_statement()
        elif word == "PIN":
            name = take()
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while True:
                word = take()
                if word == "END":
                    if take() != name:
                        raise ViewError(f"{path}: pin {name} ends wrongly")
                    break
                if word == "DIRECTION":
                    pin["direction"] = take()
                    skip_statement()
                elif word == "USE":
                    pin["use"] = take()
                    skip_statement()
                elif word == "PORT":
                    layer = None
                    while True:
                        word = take()
                        if word == "END":
                            break
                        if word == "LAYER":
                            layer = take()
                            skip_statement()
                        elif word == "RECT":
                            values = [take() for _ in range(4)]
                            if values[0] == "MASK":
                                values = values[2:] + [take(), take()]
                            if layer is None:
                                raise ViewError(f"{path}: RECT of pin {name} before any LAYER")
                            pin["shapes"].append([layer] + [scaled(value) for value in values])
                            skip_statement()
                        else:
                            raise ViewError(f"{path}: {word} in a port of pin {name} is not read by this check")
                else:
                    skip_statement()
            if name in macro["pins"]:
                raise ViewError(f"{path}: pin {name} twice")
            macro["pins"][name] = pin
        elif word == "OBS":
            while take() != "END":
                pass
        else:
            skip_statement()
    if macro["size"] is None:
        raise ViewError(f"{path}: macro without SIZE")
    return macro


# Netlist ports and the constraints' hold cuts

def netlist_ports(path):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as stream:
        for line in stream:
            match = declaration.match(line)
            if match:
                direction, msb, lsb, names = match.groups()
                for name in (part.strip() for part in names.split(",")):
                    if msb is None:
                        ports[name] = direction
                    else:
                        step = -1 if int(msb) >= int(lsb) else 1
                        for bit in range(int(msb), int(lsb) + step, step):
                            ports[f"{name}[{bit}]"] = direction
            elif re.match(r"^\s*(wire|assign|sg13g2_|RM_)", line):
                break
    if not ports:
        raise ViewError(f"{path}: no port declarations")
    return ports


def hold_cut_ports(path):
    """Ports whose every hold path the SDC cuts."""
    with open(path) as stream:
        text = re.sub(r"\\\n\s*", " ", stream.read())
    cut = set()
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["set_false_path"] and "-hold" in words and "-from" in words \
                and "-to" not in words and "-through" not in words:
            for names in re.findall(r"get_ports \{?([^}\]]+)\}?\]", line):
                cut.update(names.split())
    return cut


def case_ports(path):
    """Ports that the SDC holds at a constant."""
    with open(path) as stream:
        text = re.sub(r"\\\n\s*", " ", stream.read())
    held = set()
    for line in text.splitlines():
        if line.split()[:1] == ["set_case_analysis"]:
            for names in re.findall(r"get_ports \{?([^}\]]+)\}?\]", line):
                held.update(names.split())
    return held


def check():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other and the database.")
    parser.add_argument("--views", required=True, help="views folder")
    parser.add_argument("--odb", help="database, by default the one among the views")
    args = parser.parse_args()
    views = args.views
    odb = args.odb or os.path.join(views, f"{DESIGN}.odb")
    results = []

    def report(item, problems, note=""):
        for problem in problems[:20]:
            print(f"    {problem}")
        if len(problems) > 20:
            print(f"    and {len(problems) - 20} more")
        verdict = "FAIL" if problems else "PASS"
        print(f"{item}: {verdict}{'  (' + note + ')' if note else ''}", flush=True)
        results.append(verdict)

    def path(name):
        return os.path.join(views, name)

    # Check that every view is there
    print(f"check_views: views in {views}", flush=True)
    missing = [name for name in view_files() if not os.path.isfile(path(name)) or os.path.getsize(path(name)) == 0]
    report("files", [f"{name} is missing or empty" for name in missing], f"{len(view_files())} views")

    # Read the database pins
    print(f"check_views: reading the pins of {odb}", flush=True)
    design = None
    try:
        design = block_pins.read(odb)
        units = design["units"]
        die = design["die"]
        database_pins = {pin["name"]: pin for pin in design["pins"]}
        supplies = {name for name, pin in database_pins.items() if block_pins.is_supply(pin)}
        report("database", [], f"{len(database_pins)} pins, {len(supplies)} supplies")
    except block_pins.PinsError as error:
        report("database", [str(error)])

    # Read the netlists: ports, constant outputs and unread inputs
    ports = None
    constant_outputs = set()
    unread_inputs = set()
    print(f"check_views: reading the netlists {DESIGN}.v and {DESIGN}_pg.v", flush=True)
    problems = []
    try:
        ports = netlist_ports(path(f"{DESIGN}.v"))
        supplied = netlist_ports(path(f"{DESIGN}_pg.v"))
        netlist = gates.Netlist(path(f"{DESIGN}.v"))
        if set(netlist.inputs) | set(netlist.outputs) != set(ports):
            problems.append("the netlist's declarations and its parsed ports differ")
        for port in netlist.outputs:
            net = netlist.find(port)
            driver = netlist.driver.get(net)
            if re.match(r"\d+'", net) or (driver and driver[0].cell.startswith("sg13g2_tie")):
                constant_outputs.add(port)
        for port in netlist.inputs:
            net = netlist.find(port)
            if net not in netlist.loads and net not in netlist.port_outputs:
                unread_inputs.add(port)
        if design is not None:
            signal_pins = {name: pin["direction"].lower() for name, pin in database_pins.items() if name not in supplies}
            if ports != signal_pins:
                problems.append(f"netlist ports and database signal pins differ: "
                                f"{sorted(set(ports.items()) ^ set(signal_pins.items()))[:10]}")
            expected = dict(ports, **{name: "inout" for name in supplies})
            if supplied != expected:
                problems.append(f"the supplied netlist's ports are not the netlist's and the supplies: "
                                f"{sorted(set(supplied.items()) ^ set(expected.items()))[:10]}")
        print(f"check_views: constant outputs: {' '.join(sorted(constant_outputs)) or 'none'}")
        print(f"check_views: unread inputs: {' '.join(sorted(unread_inputs)) or 'none'}")
    except (OSError, ViewError, gates.NetlistError) as error:
        problems.append(str(error))
        ports = None
    report("netlists", problems, f"{len(ports)} ports" if ports else "")

    # Compare the abstract's pins with the database: names, sides, layers, shapes
    print(f"check_views: reading {DESIGN}.lef", flush=True)
    problems = []
    note = ""
    try:
        if design is None:
            raise ViewError("no database to compare with")
        macro = read_lef(path(f"{DESIGN}.lef"), units)
        if macro["size"] != (die[2] - die[0], die[3] - die[1]):
            problems.append(f"LEF size {macro['size']} differs from the die {die}")
        for name in sorted(set(database_pins) - set(macro["pins"])):
            problems.append(f"pin {name} is in the database but not in the LEF")
        for name in sorted(set(macro["pins"]) - set(database_pins)):
            problems.append(f"pin {name} is in the LEF but not in the database")
        sides = {}
        layers = {}
        for name in sorted(set(macro["pins"]) & set(database_pins)):
            lef_pin = macro["pins"][name]
            pin = database_pins[name]
            shapes = sorted([layer, x1 + die[0], y1 + die[1], x2 + die[0], y2 + die[1]]
                            for layer, x1, y1, x2, y2 in lef_pin["shapes"])
            if not shapes:
                problems.append(f"pin {name} has no shape in the LEF")
                continue
            if lef_pin["direction"] != pin["direction"]:
                problems.append(f"pin {name} is {lef_pin['direction']} in the LEF, {pin['direction']} in the database")
            if {shape[0] for shape in shapes} != {shape[0] for shape in pin["shapes"]}:
                problems.append(f"pin {name} is on {sorted({s[0] for s in shapes})} in the LEF, "
                                f"{sorted({s[0] for s in pin['shapes']})} in the database")
            if name not in supplies:
                lef_side = block_pins.side(shapes[0], die)
                database_side = block_pins.side(pin["shapes"][0], die)
                if lef_side != database_side:
                    problems.append(f"pin {name} is on the {lef_side} edge in the LEF, {database_side} in the database")
                sides[lef_side] = sides.get(lef_side, 0) + 1
                layers[shapes[0][0]] = layers.get(shapes[0][0], 0) + 1
            if shapes != pin["shapes"]:
                problems.append(f"pin {name} has other shapes in the LEF than in the database")
        note = (", ".join(f"{sides.get(side, 0)} {side}" for side in block_pins.SIDES) + "; "
                + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))
    except (OSError, ViewError) as error:
        problems.append(str(error))
    report(f"{DESIGN}.lef", problems, note)

    # Compare the pin-order file with the database
    problems = []
    try:
        if design is None:
            raise ViewError("no database to compare with")
        with open(path(f"{DESIGN}_pins.tsv")) as stream:
            rows = [line.rstrip("\n").split("\t") for line in stream]
        if not rows or rows[0] != ["port", "side", "layer", "x_um", "y_um"]:
            problems.append("the pin-order file has no header line")
        expected = block_pins.order_rows(design)
        if rows[1:] != expected:
            differing = [f"{found} against {wanted}" for found, wanted in zip(rows[1:], expected) if found != wanted]
            problems.append(f"{len(rows) - 1} rows, {len(expected)} expected; first differences: {differing[:3]}")
    except (OSError, ViewError) as error:
        problems.append(str(error))
    report(f"{DESIGN}_pins.tsv", problems)

    # Collect the inputs whose hold every mode cuts, and those that every
    # mode holds at a constant. The latter change only with the block idle,
    # so the views carry no check on them.
    hold_cut = static_inputs = None
    for mode in MODES:
        try:
            constraints = path(f"{DESIGN}_{mode}.sdc")
            cut, held = hold_cut_ports(constraints), case_ports(constraints)
        except OSError as error:
            print(f"check_views: {error}")
            cut = held = set()
        hold_cut = cut if hold_cut is None else hold_cut & cut
        static_inputs = held if static_inputs is None else static_inputs & held
    print(f"check_views: inputs whose hold every mode cuts: {' '.join(sorted(hold_cut)) or 'none'}")
    print(f"check_views: inputs that every mode holds constant: {' '.join(sorted(static_inputs)) or 'none'}")

    # Check each timing view: every port, its direction and its arcs to a clock
    latest_output = {}
    capacitances = {}
    for corner in CORNERS:
        name = f"{DESIGN}_{corner}.lib"
        print(f"check_views: reading {name}", flush=True)
        problems = []
        note = ""
        try:
            if ports is None or design is None:
                raise ViewError("no netlist or database to compare with")
            library = read_liberty(path(name))
            pins = liberty_pins(library, name)
            capacitances[corner] = pin_capacitances(library)
            expected = set(ports) | supplies
            for port in sorted(expected - set(pins)):
                problems.append(f"port {port} of the netlist is not in the Liberty")
            for port in sorted(set(pins) - expected):
                problems.append(f"pin {port} of the Liberty is not a port of the netlist")
            clocks = sorted(port for port, (_, clock, _) in pins.items() if clock)
            if clocks != sorted(CLOCKS):
                problems.append(f"the clock pins are {clocks}, not {sorted(CLOCKS)}")
            timed_inputs = timed_outputs = 0
            untimed = []
            delays = []
            for port in sorted(set(ports) & set(pins)):
                direction, _, arcs = pins[port]
                if direction != ports[port]:
                    problems.append(f"{port} is {direction} in the Liberty, {ports[port]} in the netlist")
                if port in CLOCKS:
                    continue
                kinds = {kind for reference, kind, _ in arcs if reference in CLOCKS}
                if ports[port] == "input":
                    if port in unread_inputs or port in static_inputs:
                        untimed.append(port)
                        continue
                    if not kinds & SETUP_CHECKS:
                        problems.append(f"{port} has no setup or recovery check against {' or '.join(CLOCKS)}")
                    elif not kinds & HOLD_CHECKS and port not in hold_cut:
                        problems.append(f"{port} has no hold or removal check, and no mode cuts its hold")
                    else:
                        timed_inputs += 1
                else:
                    if port in constant_outputs:
                        untimed.append(port)
                        continue
                    if not kinds & CLOCK_ARCS:
                        problems.append(f"{port} has no arc from {' or '.join(CLOCKS)}")
                    else:
                        timed_outputs += 1
                    for reference, kind, timing in arcs:
                        if reference in CLOCKS and kind in CLOCK_ARCS:
                            for table in timing.groups:
                                if table.kind in ("cell_rise", "cell_fall"):
                                    delays.extend(numbers(table, "values"))
            if delays:
                latest_output[corner] = max(delays)
            else:
                problems.append("no clock-to-output delay found")
            note = (f"{timed_inputs} inputs and {timed_outputs} outputs timed; untimed: "
                    f"{' '.join(CLOCKS)} (clocks), {' '.join(sorted(supplies))} (supplies), "
                    f"{len([p for p in untimed if p in constant_outputs])} constant outputs, "
                    f"{len([p for p in untimed if p in unread_inputs])} unread inputs, "
                    f"{len([p for p in untimed if p in static_inputs])} static inputs")
        except (OSError, ViewError, KeyError, ValueError, IndexError) as error:
            problems.append(f"{type(error).__name__}: {error}" if not isinstance(error, ViewError) else str(error))
        report(name, problems, note)

    # Check that the views differ as their corners do
    problems = []
    if len(latest_output) == len(CORNERS):
        figures = ", ".join(f"{corner} {latest_output[corner]:.3f} ns" for corner in CORNERS)
        if not latest_output["slow"] > latest_output["typ"] > latest_output["fast"]:
            problems.append(f"the longest clock-to-output delay does not fall from slow to fast: {figures}")
        report("corner order", problems, f"longest clock-to-output {figures}")
    else:
        report("corner order", ["not every timing view could be read"])

    # Check that each timing view carries its own corner's parasitics
    problems = []
    scales = {}
    slopes = {}
    for corner in CORNERS:
        name = f"{DESIGN}_{corner}.spef"
        print(f"check_views: reading {name}", flush=True)
        try:
            design_name, scales[corner], wires = spef_wires(path(name))
            if design_name != DESIGN:
                problems.append(f"{name} is of {design_name}, not {DESIGN}")
            if corner not in capacitances:
                problems.append(f"{DESIGN}_{corner}.lib could not be read to compare with {name}")
                continue
            slopes[corner], fitted = wire_fit(capacitances[corner], wires)
            if abs(slopes[corner] - 1) > WIRE_FIT_TOLERANCE:
                problems.append(f"{DESIGN}_{corner}.lib: port capacitances carry x{slopes[corner]:.3f} of the wire "
                                f"capacitance in {name} over {fitted} ports, outside 1 +/- {WIRE_FIT_TOLERANCE}")
        except (OSError, ValueError, IndexError, ViewError) as error:
            problems.append(str(error))
    if len(scales) == len(CORNERS) and not scales["slow"] > scales["typ"] > scales["fast"]:
        problems.append(f"capacitance scales do not fall from slow to fast: {scales}")
    note = (", ".join(f"{corner} C x{value}" for corner, value in scales.items())
            + "; port capacitance against wire " + ", ".join(f"{corner} x{value:.3f}" for corner, value in slopes.items()))
    report("parasitics", problems, note)

    # Check the clocks and the test mode of each mode's constraints
    problems = []
    for mode, test_mode in (("func", "0"), ("shift", "1")):
        name = f"{DESIGN}_{mode}.sdc"
        try:
            with open(path(name)) as stream:
                text = stream.read()
            for clock in CLOCKS:
                if not re.search(r"create_clock -name " + clock + r" .*\[get_ports \{" + clock + r"\}\]", text):
                    problems.append(f"{name} does not create {clock}")
            if not re.search(r"set_case_analysis " + test_mode + r" \[get_ports \{test_mode\}\]", text):
                problems.append(f"{name} does not hold test_mode at {test_mode}")
        except OSError as error:
            problems.append(str(error))
    report("constraints", problems)

    # Verdict
    failed = results.count("FAIL")
    print(f"check_views: {len(results) - failed} of {len(results)} items pass")
    print(f"CHECK VIEWS {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


def main():
    try:
        check()
    except Exception as error:
        print(f"check_views: stopped on {type(error).__name__}: {error}")
        print("CHECK VIEWS FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
