# Gate-level netlist reader

import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[(){}\[\].,;:=#])",
    re.S,
)


class NetlistError(Exception):
    pass


def is_buffer(cell):
    return cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def is_flop(cell):
    return cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df")


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_spare_flop(instance):
    return spares.is_spare_flop(instance.name, instance.cell)


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    """One flat module as ORFS writes it, with its aliases resolved."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.parent = {}
        self._parse()
        self._connect()

    # Split the text into tokens and statements
    def _tokens(self):
        position = 0
        length = len(self.text)
        while position < length:
            match = TOKEN.match(self.text, position)
            if match is None:
                line = self.text.count("\n", 0, position) + 1
                raise NetlistError(f"{self.path}:{line}: unparsed text {self.text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind is not None:
                yield kind, match.group(kind), match.start()

    def _parse(self):
        statement = []
        for token in self._tokens():
            statement.append(token)
            if token[1] == ";" or (token[1] == "endmodule" and len(statement) == 1):
                self._statement(statement)
                statement = []
        if statement:
            raise NetlistError(f"{self.path}: text after the last statement")
        if self.module is None:
            raise NetlistError(f"{self.path}: no module")

    def _statement(self, tokens):
        keyword = tokens[0][1]
        try:
            if keyword == "module":
                if self.module is not None:
                    raise NetlistError("more than one module")
                self.module = tokens[1][1]
            elif keyword in ("input", "output", "inout"):
                bits = self._declared_bits(tokens[1:-1])
                if keyword == "input":
                    self.inputs.extend(bits)
                elif keyword == "output":
                    self.outputs.extend(bits)
                else:
                    raise NetlistError("inout ports are not expected")
            elif keyword in ("wire", "endmodule"):
                pass
            elif keyword == "assign":
                equals = [index for index, token in enumerate(tokens) if token[1] == "="]
                if len(equals) != 1:
                    raise NetlistError("assign without a single '='")
                left, rest = self._expression(tokens[1:equals[0]], 0)
                right, rest = self._expression(tokens[equals[0] + 1:-1], 0)
                if isinstance(left, list) or isinstance(right, list):
                    raise NetlistError("assign of a concatenation")
                self.parent.setdefault(left, left)
                self.parent.setdefault(right, right)
                self._union(left, right)
            else:
                self._instance(tokens)
        except (NetlistError, IndexError) as error:
            line = self.text.count("\n", 0, tokens[0][2]) + 1
            raise NetlistError(f"{self.path}:{line}: {error}") from None

    def _declared_bits(self, tokens):
        if tokens[0][1] == "[":
            msb = int(tokens[1][1])
            lsb = int(tokens[3][1])
            names = [token[1] for token in tokens[5:] if token[0] in ("name", "escaped")]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for name in names for bit in range(msb, lsb + step, step)]
        return [token[1] for token in tokens if token[0] in ("name", "escaped")]

    def _expression(self, tokens, index):
        kind, value, _ = tokens[index]
        if value == "{":
            items = []
            index += 1
            while tokens[index][1] != "}":
                item, index = self._expression(tokens, index)
                if isinstance(item, list):
                    items.extend(item)
                else:
                    items.append(item)
                if tokens[index][1] == ",":
                    index += 1
            return items, index + 1
        if kind == "constant":
            return value, index + 1
        if kind in ("name", "escaped"):
            index += 1
            if index < len(tokens) and tokens[index][1] == "[":
                if tokens[index + 2][1] != "]":
                    raise NetlistError(f"part select of {value}")
                value = f"{value}[{tokens[index + 1][1]}]"
                index += 3
            return value, index
        raise NetlistError(f"unexpected {value!r}")

    def _instance(self, tokens):
        if tokens[2][1] != "(":
            raise NetlistError(f"cell {tokens[0][1]} without a connection list")
        cell, name = tokens[0][1], tokens[1][1]
        pins = {}
        index = 3
        while tokens[index][1] == ".":
            pin = tokens[index + 1][1]
            if tokens[index + 2][1] != "(":
                raise NetlistError(f"pin {pin} of {name}")
            index += 3
            if tokens[index][1] == ")":
                net = None
            else:
                net, index = self._expression(tokens, index)
            if tokens[index][1] != ")":
                raise NetlistError(f"pin {pin} of {name}")
            index += 1
            if isinstance(net, list):
                for offset, bit in enumerate(net):
                    pins[f"{pin}[{len(net) - 1 - offset}]"] = bit
            elif net is not None:
                pins[pin] = net
            if tokens[index][1] == ",":
                index += 1
        if tokens[index][1] != ")":
            raise NetlistError(f"connection list of {name}")
        if name in self.instances:
            raise NetlistError(f"instance {name} twice")
        end = tokens[-1][2] + 1
        self.instances[name] = Instance(cell, name, pins, (tokens[0][2], end))

    # Resolve assign aliases
    def _union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    # Index drivers and loads by net
    def _connect(self):
        self.driver = {}
        self.loads = {}
        self.port_inputs = {}
        self.port_outputs = {}
        for port in self.inputs:
            self.port_inputs[self.find(port)] = port
        for port in self.outputs:
            self.port_outputs.setdefault(self.find(port), []).append(port)
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                net = self.find(net)
                if pin.split("[")[0] in OUTPUT_PINS:
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def net_of_port(self, port):
        return self.find(port)

    def clock_source(self, instance, pin="CLK"):
        """Input port behind a clock pin, through buffers, inverters and clock gates."""
        net = instance.pins.get(pin)
        for _ in range(256):
            if net is None:
                return None
            net = self.find(net)
            if net in self.port_inputs:
                return self.port_inputs[net]
            if net not in self.driver:
                return None
            cell = self.driver[net][0]
            if is_buffer(cell.cell) or is_inverter(cell.cell):
                net = cell.pins.get("A")
            elif cell.cell in CLOCK_GATES:
                net = cell.pins.get("CLK")
            else:
                return None
        return None

    def edit(self, changes):
        """Netlist text with pins of instances reconnected: {(instance, pin): net}."""
        pieces = []
        position = 0
        for (name, pin), net in sorted(changes.items(), key=lambda item: self.instances[item[0][0]].span[0]):
            start, end = self.instances[name].span
            statement = self.text[start:end]
            pattern = re.compile(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)")
            if len(pattern.findall(statement)) != 1:
                raise NetlistError(f"pin {pin} of {name} not found once")
            pieces.append(self.text[position:start])
            pieces.append(pattern.sub(lambda match: f".{pin}({net})", statement))
            position = end
        pieces.append(self.text[position:])
        return "".join(pieces)


def verilog_name(net):
    """Net name as it must be written in Verilog source."""
    return net + " " if net.startswith("\\") else net


def write_netlist_from_odb(odb, netlist):
    """Write a Verilog netlist of a database with OpenROAD."""
    if shutil.which("openroad") is None:
        raise NetlistError("openroad is not on PATH")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_db {{{os.path.abspath(odb)}}}\n")
        script.write(f"write_verilog {{{os.path.abspath(netlist)}}}\n")
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", script.name],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise NetlistError(f"openroad could not write {netlist}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def netlist_path(source, build):
    """Verilog netlist for a .v or .odb input, written into the build folder for a database."""
    if not os.path.isfile(source):
        raise NetlistError(f"no netlist or database at {source}")
    if source.endswith(".odb"):
        netlist = os.path.join(build, os.path.basename(source)[:-4] + ".v")
        print(f"writing {netlist} from {source}", flush=True)
        write_netlist_from_odb(source, netlist)
        return netlist
    return source


def cell_models(netlist, build):
    """Kit models for the cells of a netlist, with a flop delay added in a run-time copy.

    The kit's cells have zero delay, so in Icarus a flop behind a deeper
    branch of the clock tree samples its neighbour's new value and a bit is
    lost. The copy gives every flop and latch output 100 ps.
    """
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    srams = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    source = os.path.join(cells, "sg13g2_stdcell.v")
    primitives = os.path.join(cells, "sg13g2_udp.v")
    for path in (source, primitives):
        if not os.path.isfile(path):
            raise NetlistError(f"no cell model at {path}")

    # Delay the outputs of flops and latches
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"\bbuf\s*\((Q(_N)?)\s*,", r"buf #(0.1) (\1,", text)
    if count < 10:
        raise NetlistError(f"only {count} flop outputs found in {source}")
    delayed = os.path.join(build, "sg13g2_stdcell_delayed.v")
    with open(delayed, "w") as handle:
        handle.write(text)

    # Take the SRAM models that the netlist uses
    files = [delayed, primitives]
    macros = sorted({instance.cell for instance in netlist.instances.values() if instance.cell.startswith("RM_IHPSG13")})
    if macros:
        files.append(os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
        files.extend(os.path.join(srams, f"{macro}.v") for macro in macros)
    for path in files:
        if not os.path.isfile(path):
            raise NetlistError(f"no model at {path}")
    known = set(re.findall(r"^module\s+(\w+)", text, re.M)) | set(macros)
    unknown = sorted({instance.cell for instance in netlist.instances.values()} - known)
    if unknown:
        raise NetlistError(f"no model for {', '.join(unknown)}")
    return files


def run_logged(command, log, timeout, progress=None):
    """Run a tool, copy its output into a log, and echo the lines that progress() picks."""
    print("running " + " ".join(command), flush=True)
    started = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if progress is not None and progress(line):
                    print("  " + line.rstrip(), flush=True)
                if time.monotonic() - started > timeout:
                    process.kill()
                    raise NetlistError(f"{command[0]} ran past {timeout} s, see {log}")
            process.wait(timeout=max(1, timeout - (time.monotonic() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            raise NetlistError(f"{command[0]} ran past {timeout} s, see {log}") from None
    return process.returncode, lines, time.monotonic() - started


def compile_icarus(testbench, netlist_file, models, build, top):
    """Compile a netlist testbench with Icarus Verilog."""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise NetlistError("iverilog or vvp is not on PATH")
    image = os.path.join(build, f"{top}.vvp")
    if os.path.exists(image):
        os.unlink(image)
    # FUNCTIONAL selects the SRAM models without timing checks
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", image]
    command += models + [netlist_file, testbench]
    log = os.path.join(build, f"{top}.compile.log")
    status, lines, seconds = run_logged(command, log, timeout=1200)

    # Show what the compiler says beyond the kit's known ifnone notices
    notices = [line for line in lines if line.strip() and "sorry: ifnone with an edge-sensitive path" not in line]
    for line in notices[:20]:
        print("  " + line, flush=True)
    if status != 0 or not os.path.isfile(image):
        raise NetlistError(f"iverilog failed with status {status}, see {log}")

    # Icarus 12 leaves the delayed clock and data of the flop models undriven,
    # and every flop would then stay unknown
    if any("will not be driven" in line for line in lines):
        raise NetlistError(f"iverilog leaves the cell models' delayed signals undriven (version 13 needed), see {log}")
    print(f"compiled in {seconds:.0f} s", flush=True)
    return image


def fail(check, message):
    print(f"{check}: {message}", flush=True)
    print(f"{check.upper().replace('-', ' ')} FAIL", flush=True)
    sys.exit(1)
