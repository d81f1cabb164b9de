"""Gate-level simulation of a wcb netlist in Icarus, shared by the scan and X-propagation checks."""

import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_VERILOG = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = [ROOT / "tb/fakeregfile_64x64.sv"]
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL|SRAM)$")

# Flop outputs get 10 ps of delay. The clock tree is zero-delay in these models, so without it
# a flop clocked a few buffers later would take the value that its neighbour launched at the
# same edge.
FLOP_OUTPUT = re.compile(r"^(\s*buf\s*)(\((?:Q|QN)\s*,)", re.MULTILINE)


class Netlist:
    """Ports, instances and assigns of a flat netlist as OpenROAD writes it."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(r"\bmodule\s+(\w+)\s*\(", text)
        if not header:
            raise SystemExit(f"no module in {path}")
        self.top = header.group(1)
        body = text[header.end():text.index("endmodule", header.end())]
        self.ports = {}
        self.instances = {}
        self.assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                direction, high, low, name = declaration.groups()
                self.ports[name] = (direction, None if high is None else (int(high), int(low)))
                continue
            assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if assign:
                self.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.DOTALL)
            if instance and instance.group(1) not in ("wire", "module"):
                cell, name, connections = instance.groups()
                pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)", connections))
                self.instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in pins.items()})

    def cells(self):
        return {cell for cell, _ in self.instances.values()}


def kit_models(cells, out_path):
    """Write Verilog models of the kit cells in use, in every Vt flavour, from the kit's RVT files."""
    modules = {}
    primitives = []
    for path in sorted(KIT_VERILOG.glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        primitives += re.findall(r"^primitive\b.*?^endprimitive\b", text, re.DOTALL | re.MULTILINE)
        for block in re.findall(r"^module\b.*?^endmodule\b", text, re.DOTALL | re.MULTILINE):
            name = re.match(r"module\s+(\w+)", block).group(1)
            modules[name] = block
    if not modules:
        raise SystemExit(f"no cell models found in {KIT_VERILOG}")

    parts = ["`timescale 1ns/10ps"] + primitives
    missing = []
    for cell in sorted(cells):
        match = FLAVOUR.match(cell)
        if not match:
            continue
        source = match.group(1) + "R"
        if source not in modules:
            missing.append(cell)
            continue
        block = modules[source].replace(source, cell)
        if re.match(r"(DFF|SDF)", cell):
            block = FLOP_OUTPUT.sub(r"\1#0.01 \2", block)
        parts.append(block)
    if missing:
        raise SystemExit(f"no kit model for {' '.join(missing)}")
    Path(out_path).write_text("\n\n".join(parts) + "\n")


def port_declarations(netlist):
    """Testbench signals for every port, and the connection list of the instance."""
    lines = []
    connections = []
    for name, (direction, width) in netlist.ports.items():
        kind = "reg" if direction == "input" else "wire"
        vector = "" if width is None else f"[{width[0]}:{width[1]}] "
        lines.append(f"  {kind} {vector}{name};")
        connections.append(f".{name}({name})")
    return "\n".join(lines), ",\n    ".join(connections)


def run_icarus(netlist_path, netlist, testbench, work, timeout):
    """Compile and run; returns the simulator's output."""
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cells.v"
    kit_models(netlist.cells(), models)
    bench = work / "bench.sv"
    bench.write_text(testbench)
    binary = work / "sim.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "bench", str(bench), str(netlist_path),
                       str(models)] + [str(path) for path in MACRO_MODELS]
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=timeout)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"Icarus could not compile the netlist, see {work / 'compile.log'}")
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=timeout)
    (work / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"the simulation stopped, see {work / 'sim.log'}")
    return result.stdout
