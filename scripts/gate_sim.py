"""Gate-level simulation of a wcb netlist in Icarus, shared by the scan and X-propagation checks."""

import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_VERILOG = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = [ROOT / "tb/fakeregfile_64x64.sv"]
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL|SRAM)$")

# Flop and latch outputs get 10 ps of delay. The clock tree is zero-delay in these models, so
# without it a flop clocked a few buffers later would take the value that its neighbour launched
# at the same edge. Clock gates get none, because their output is a clock.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
STORAGE_OUTPUT = re.compile(r"^(\s*buf\s*)(\((?:Q|QN)\s*,)", re.MULTILINE)

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def constant_bits(text):
    """Bits of a Verilog number, most significant first."""
    text = text.replace("_", "").replace(" ", "")
    if "'" not in text:
        return list(format(int(text), "032b"))
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].lower().replace("?", "z")
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            bits += [digit] * per_digit if digit in "xz" else list(format(int(digit, 16), f"0{per_digit}b"))
    width = int(width) if width else max(32, len(bits))
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    return ([fill] * width + bits)[-width:]


class Netlist:
    """Ports, nets, instances and assigns of a flat structural netlist, as OpenROAD or Yosys
    writes it. Every connection is kept bit by bit: a bit is a (net, index) pair, with index None
    for a scalar, or one of the strings 0, 1, x and z."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.tokens = self._tokenize(self.text)
        self.position = 0
        self.ports = {}
        self.vectors = {}
        self.scalars = set()
        self.instances = {}
        self.assigns = []
        self._parse()

    # Tokens
    def _tokenize(self, text):
        tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, match.start()))
        if position != len(text):
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{self.path}:{line}: cannot read {text[position:position + 30]!r}")
        tokens.append(("end", "", len(text)))
        return tokens

    def _peek(self):
        return self.tokens[self.position][1]

    def _take(self, expected=None, kind=None):
        token_kind, value, offset = self.tokens[self.position]
        if (expected is not None and value != expected) or (kind is not None and token_kind != kind) \
                or token_kind == "end":
            line = self.text.count("\n", 0, offset) + 1
            wanted = expected or kind or "more text"
            raise NetlistError(f"{self.path}:{line}: expected {wanted}, found {value!r}")
        self.position += 1
        return value

    # Statements
    def _parse(self):
        while self._peek() != "module":
            if self.tokens[self.position][0] == "end":
                raise NetlistError(f"no module in {self.path}")
            self.position += 1
        self._take("module")
        self.top = self._take(kind="name")
        self._take("(")
        header = []
        while self._peek() != ")":
            header.append(self._take(kind="name"))
            if self._peek() == ",":
                self._take(",")
        self._take(")")
        self._take(";")

        while self._peek() != "endmodule":
            word = self._peek()
            if word in ("input", "output", "inout"):
                self._declaration(port=True)
            elif word in ("wire", "tri"):
                self._declaration(port=False)
            elif word == "assign":
                self._assign()
            elif self.tokens[self.position][0] == "name":
                self._instance()
            else:
                self._take(kind="name")

        self._take("endmodule")
        if any(value == "module" for kind, value, _ in self.tokens[self.position:] if kind == "name"):
            raise NetlistError(f"{self.path} has more than one module, and only flat netlists are read")

        unlisted = [name for name in header if name not in self.ports]
        if unlisted:
            raise NetlistError(f"{self.path}: port {unlisted[0]} has no direction")
        self.ports = {name: self.ports[name] for name in header}

    def _range(self):
        if self._peek() != "[":
            return None
        self._take("[")
        high = int(self._take(kind="number"))
        self._take(":")
        low = int(self._take(kind="number"))
        self._take("]")
        return high, low

    def _declaration(self, port):
        direction = self._take()
        if port and self._peek() in ("wire", "reg"):
            self._take()
        width = self._range()
        while True:
            name = self._take(kind="name")
            if port:
                self.ports[name] = (direction, width)
            if width is None:
                self.scalars.add(name)
            else:
                self.vectors[name] = width
            if self._peek() != ",":
                break
            self._take(",")
        self._take(";")

    def _assign(self):
        self._take("assign")
        while True:
            target = self._expression()
            self._take("=")
            source = self._expression()
            if len(target) > len(source):
                source = ["0"] * (len(target) - len(source)) + source
            self.assigns += zip(target, source[-len(target):])
            if self._peek() != ",":
                break
            self._take(",")
        self._take(";")

    def _instance(self):
        cell = self._take(kind="name")
        if self._peek() == "#":
            raise NetlistError(f"{self.path}: parameters on {cell} are not supported")
        while True:
            name = self._take(kind="name")
            if name in self.instances:
                raise NetlistError(f"{self.path}: instance {name} appears twice")
            pins = {}
            self._take("(")
            while self._peek() != ")":
                if self._peek() != ".":
                    raise NetlistError(f"{self.path}: {name} connects by position, which is not supported")
                self._take(".")
                pin = self._take(kind="name")
                self._take("(")
                pins[pin] = self._expression() if self._peek() != ")" else []
                self._take(")")
                if self._peek() == ",":
                    self._take(",")
            self._take(")")
            self.instances[name] = (cell, pins)
            if self._peek() != ",":
                break
            self._take(",")
        self._take(";")

    def _expression(self):
        if self._peek() == "{":
            self._take("{")
            if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self._take())
                inner = self._expression()
                self._take("}")
                return inner * count
            bits = []
            while True:
                bits += self._expression()
                if self._peek() != ",":
                    break
                self._take(",")
            self._take("}")
            return bits
        if self.tokens[self.position][0] == "number":
            return constant_bits(self._take())
        name = self._take(kind="name")
        if self._peek() == "[":
            self._take("[")
            high = int(self._take(kind="number"))
            low = high
            if self._peek() == ":":
                self._take(":")
                low = int(self._take(kind="number"))
            self._take("]")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        self.scalars.add(name)
        return [(name, None)]

    # Queries
    def cells(self):
        return {cell for cell, _ in self.instances.values()}

    def drivers(self, outputs):
        """Driving instance and pin of every net bit, given the output pins of each cell."""
        driven = {}
        for name, (cell, pins) in self.instances.items():
            for pin in outputs.get(cell, ()):
                for bit in pins.get(pin, []):
                    if not isinstance(bit, str):
                        driven[bit] = (name, pin)
        return driven

    def nets(self):
        names = self.scalars | set(self.vectors) | set(self.ports)
        names |= {bit[0] for _, pins in self.instances.values() for bits in pins.values() for bit in bits
                  if isinstance(bit, tuple)}
        return names

    def numbered(self):
        """Simulation name of every instance. OpenROAD can give an instance the name of a net,
        which Icarus rejects, so instances are numbered when the netlist is written again."""
        if not hasattr(self, "_numbered"):
            nets = self.nets()
            prefix = "cell_"
            while any(net.startswith(prefix) for net in nets):
                prefix += "_"
            self._numbered = {name: f"{prefix}{index}" for index, name in enumerate(self.instances)}
        return self._numbered

    def write(self, path):
        nets = self.nets()
        numbered = self.numbered()

        lines = [f"module {self.top} ({', '.join(reference(name) for name in self.ports)});"]
        for name, (direction, width) in self.ports.items():
            lines.append(f"  {direction} {declared_range(width)}{reference(name)};")
        for name, width in sorted(self.vectors.items()):
            if name not in self.ports:
                lines.append(f"  wire {declared_range(width)}{reference(name)};")
        for name in sorted(nets - set(self.vectors) - set(self.ports)):
            lines.append(f"  wire {reference(name)};")
        for name, (cell, pins) in self.instances.items():
            connections = ", ".join(f".{pin}({bit_list(bits)})" for pin, bits in pins.items())
            lines.append(f"  {cell} {numbered[name]} ({connections});")
        for target, source in self.assigns:
            lines.append(f"  assign {bit_reference(target)} = {bit_reference(source)};")
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")


def declared_range(width):
    return "" if width is None else f"[{width[0]}:{width[1]}] "


def reference(name):
    """Every name is escaped, so that no net can clash with a keyword of SystemVerilog."""
    return f"\\{name} "


def bit_reference(bit):
    if isinstance(bit, str):
        return f"1'b{bit}"
    name, index = bit
    return reference(name) if index is None else f"{reference(name)}[{index}]"


def bit_list(bits):
    if len(bits) == 1:
        return bit_reference(bits[0])
    return "{" + ", ".join(bit_reference(bit) for bit in bits) + "}" if bits else ""


# Kit models
def kit_library():
    """Modules and primitives of the kit's RVT models, by name."""
    modules = {}
    primitives = {}
    paths = sorted(KIT_VERILOG.glob("asap7sc7p5t_*_RVT_*.v")) + [KIT_VERILOG / "empty.v"]
    for path in paths:
        if not path.exists():
            continue
        text = path.read_text()
        for block in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.DOTALL | re.MULTILINE):
            primitives[re.match(r"primitive\s+(\w+)", block).group(1)] = block
        for block in re.findall(r"^module\b.*?^endmodule\b", text, re.DOTALL | re.MULTILINE):
            modules[re.match(r"module\s+(\w+)", block).group(1)] = block
    if not modules:
        raise SystemExit(f"no cell models found in {KIT_VERILOG}")
    return modules, primitives


def kit_source(cell, modules):
    match = FLAVOUR.match(cell)
    if not match:
        return None
    source = match.group(1) + "R"
    return source if source in modules else None


def simulation_model(block, source, cell):
    """A kit model renamed to the cell, with its timing section removed. In Icarus the timing
    checks only copy each input to its delayed_ net, and evaluating them for every flop nearly
    doubled the run time, so the inputs are used directly."""
    block = re.sub(r"\n\s*// Timing\b.*?endspecify\n", "\n", block, flags=re.DOTALL)
    block = re.sub(r"\n\s*specify\b.*?endspecify\n", "\n", block, flags=re.DOTALL)
    block = re.sub(r"\bdelayed_(\w+)", r"\1", block)
    inputs = {pin.strip() for line in re.findall(r"^\s*input\s+([^;]+);", block, re.MULTILINE)
              for pin in line.split(",")}

    def declaration(match):
        names = {name.strip() for name in match.group(1).split(",")}
        return "" if names <= inputs else match.group()

    block = re.sub(r"\n\s*wire\s+([^;]+);", declaration, block)
    block = re.sub(rf"\b{source}\b", cell, block)
    if SEQUENTIAL.match(cell):
        block = STORAGE_OUTPUT.sub(r"\1#0.01 \2", block)
    return block


def kit_models(cells, out_path):
    """Write Verilog models of the kit cells in use, in every Vt flavour, from the kit's RVT files."""
    modules, primitives = kit_library()
    parts = ["`timescale 1ns/1ps"] + list(primitives.values())
    missing = []
    for cell in sorted(cells):
        source = kit_source(cell, modules)
        if source is None:
            if FLAVOUR.match(cell):
                missing.append(cell)
            continue
        parts.append(simulation_model(modules[source], source, cell))
    if missing:
        raise SystemExit(f"no kit model for {' '.join(missing)}")
    Path(out_path).write_text("\n\n".join(parts) + "\n")


def output_pins(cells):
    """Output pins of each kit cell and macro, from the port declarations of their models."""
    modules, _ = kit_library()
    outputs = {}
    for cell in cells:
        source = kit_source(cell, modules)
        if source is not None:
            declared = re.findall(r"^\s*output\s+([^;]+);", modules[source], re.MULTILINE)
            outputs[cell] = {pin.strip() for line in declared for pin in line.split(",")}
    for path in MACRO_MODELS:
        text = path.read_text()
        for module in re.findall(r"module\s+(\w+)\s*\((.*?)\);", text, re.DOTALL):
            outputs[module[0]] = set(re.findall(r"output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", module[1]))
    return outputs


def port_declarations(netlist):
    """Testbench signals for every port, and the connection list of the instance."""
    lines = []
    connections = []
    for name, (direction, width) in netlist.ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {declared_range(width)}{reference(name)};")
        connections.append(f".{reference(name)}({reference(name)})")
    return "\n".join(lines), ",\n    ".join(connections)


def run_icarus(netlist, testbench, work, timeout):
    """Compile and run; returns the simulator's output. Any failure to do so is raised as
    SystemExit with its reason."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise SystemExit(f"{tool} is not installed")
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = work / "netlist.v"
    netlist.write(netlist_path)
    (work / "instances.txt").write_text("".join(f"{new} {name}\n" for name, new in netlist.numbered().items()))
    models = work / "cells.v"
    kit_models(netlist.cells(), models)
    bench = work / "bench.sv"
    bench.write_text(testbench)
    binary = work / "sim.vvp"

    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "bench", str(bench), str(netlist_path),
                       str(models)] + [str(path) for path in MACRO_MODELS]
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"Icarus took more than {timeout} s to compile the netlist")
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"Icarus could not compile the netlist, see {work / 'compile.log'}")

    # A port of the wrong width is only a warning in Icarus, but it leaves bits open
    widths = re.findall(r"^.*warning: Port .*$", result.stdout + result.stderr, re.MULTILINE)
    if widths:
        raise SystemExit(f"{len(widths)} port width warnings, for example: {widths[0]}")

    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"the simulation ran for more than {timeout} s")
    (work / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"the simulation stopped, see {work / 'sim.log'}")
    return result.stdout
