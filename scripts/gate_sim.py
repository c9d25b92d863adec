import gzip
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path("/opt/orfs/flow")
RESULTS = ROOT / "build/flow/results/asap7/pwl/base"
LIBERTY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
LIBERTY_FLAVORS = ["LVT", "RVT", "SLVT"]
MACRO_MODELS = [ROOT / "rtl/models/fakeram_256x128.v", ROOT / "rtl/models/fakeregfile_128x64.v"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The Liberty view has no function for the integrated clock gate, so it gets a model of its own: a latch that is
# open while the clock is low, then an AND gate.
ICG_MODEL = """module {name} (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
"""


class ToolError(Exception):
    pass


def run(command, log, cwd=None, timeout=1800):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    if result.returncode != 0:
        tail = "".join(Path(log).read_text(errors="replace").splitlines(keepends=True)[-15:])
        raise ToolError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")


# NETLIST
def write_netlist(odb, out_dir):
    """Writes the database's netlist in a scratch OpenROAD session."""
    odb = Path(odb).resolve()
    if not odb.is_file():
        raise ToolError(f"no database at {odb}")
    script = out_dir / "write_netlist.tcl"
    netlist = out_dir / "netlist.v"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    if netlist.exists():
        netlist.unlink()
    run([shutil.which("openroad") or "openroad", "-no_init", "-no_splash", "-exit", str(script)],
        out_dir / "write_netlist.log")
    if not netlist.is_file() or netlist.stat().st_size == 0:
        raise ToolError(f"openroad wrote no netlist for {odb}")
    return netlist


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.module = None
        self.inputs = {}
        self.outputs = {}
        self.instances = {}
        self.aliases = {}
        self.parse()

    def parse(self):
        body = re.sub(r"//[^\n]*", "", self.text)
        statements = body.split(";")
        header = re.match(r"\s*module\s+(\S+)\s*\(", statements[0])
        if not header:
            raise ToolError(f"{self.path}: no module header")
        self.module = header.group(1)
        pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s(){}]*)\s*\)")
        for statement in statements[1:]:
            words = statement.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*$", statement)
                if not match:
                    raise ToolError(f"{self.path}: cannot read port declaration '{statement.strip()}'")
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 0
                target = self.inputs if keyword == "input" else self.outputs
                target[match.group(5)] = width
            elif keyword == "wire" or keyword == "endmodule":
                continue
            elif keyword == "assign":
                match = re.match(r"\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
                if not match:
                    raise ToolError(f"{self.path}: cannot read '{statement.strip()}'")
                self.aliases[match.group(1)] = match.group(2)
            else:
                match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ToolError(f"{self.path}: cannot read statement '{statement.strip()[:120]}'")
                pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
                self.instances[match.group(2)] = Instance(match.group(1), match.group(2), pins)
        if not self.instances:
            raise ToolError(f"{self.path}: no instances")

    def cells(self):
        return sorted({inst.cell for inst in self.instances.values()})

    def ports(self):
        return [(name, width, "input") for name, width in self.inputs.items()] + \
               [(name, width, "output") for name, width in self.outputs.items()]


def write_netlist_copy(netlist, path, replace, wires=(), extra=""):
    """Writes the netlist with some pin connections replaced, {(instance, pin): net}, new wires and extra cells."""
    text = netlist.text
    if wires:
        first = re.search(r"^\s*wire\b", text, re.M)
        if not first:
            raise ToolError(f"{netlist.path} declares no wires")
        text = text[:first.start()] + "".join(f" wire {name};\n" for name in wires) + text[first.start():]
    for (instance, pin), net in replace.items():
        header = re.search(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
        if not header:
            raise ToolError(f"instance {instance} not found in {netlist.path}")
        end = text.find(";", header.end())
        statement = text[header.start():end]
        pattern = re.compile(r"(\." + pin + r"\s*\()\s*(\\\S+|[^\s()]*)\s*(\))")
        if not pattern.search(statement):
            raise ToolError(f"pin {pin} of {instance} not found")
        statement = pattern.sub(lambda match: match.group(1) + net + match.group(3), statement, count=1)
        text = text[:header.start()] + statement + text[end:]
    if extra:
        closing = text.rfind("endmodule")
        text = text[:closing] + extra + text[closing:]
    Path(path).write_text(text)


# CELL MODELS
def liberty_files(lib_dir, corner="SS"):
    lib_dir.mkdir(parents=True, exist_ok=True)
    found = []
    for group in LIBERTY_GROUPS:
        for flavor in LIBERTY_FLAVORS:
            matches = sorted((FLOW_HOME / "platforms/asap7/lib/NLDM").glob(
                f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*"))
            if not matches:
                raise ToolError(f"no Liberty file for {group} {flavor} {corner}")
            source = matches[-1]
            target = lib_dir / source.name.removesuffix(".gz")
            if not target.exists():
                if source.suffix == ".gz":
                    with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
                        shutil.copyfileobj(packed, plain)
                else:
                    shutil.copyfile(source, target)
            found.append(target)
    return found


def write_cell_models(cells, out_dir):
    """Cell models from Liberty functions (Yosys read_liberty), the clock gate's own model and the SRAM models."""
    macros = {path.stem: path for path in MACRO_MODELS}
    standard = [cell for cell in cells if cell not in macros and not cell.startswith("ICG")
                and not PHYSICAL_ONLY.match(cell)]
    libraries = liberty_files(out_dir / "lib")
    models = out_dir / "cells.v"
    script = out_dir / "cells.ys"
    script.write_text("\n".join(
        [f"read_liberty -ignore_miss_func {path}" for path in libraries] +
        [f"select {' '.join(standard)}", f"write_verilog -selected -noattr {models}", ""]))
    run([shutil.which("yosys") or "yosys", "-q", "-s", str(script)], out_dir / "cells.log")
    text = models.read_text()
    written = set(re.findall(r"^module\s+(\w+)", text, re.M))
    missing = [cell for cell in standard if cell not in written]
    if missing:
        raise ToolError(f"Liberty gives no model for {missing}")

    extra = []
    for cell in cells:
        if cell.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=cell))
        elif PHYSICAL_ONLY.match(cell):
            extra.append(f"module {cell} ();\nendmodule\n")
    models.write_text(text + "\n" + "\n".join(extra))
    return [models] + [macros[cell] for cell in cells if cell in macros]


# NETLIST WALK
def is_flop(inst):
    return inst.cell.startswith("SDFH")


def is_repeater(inst):
    return re.match(r"^(BUF|INV|HB)", inst.cell) is not None


def is_inverter(inst):
    return inst.cell.startswith("INV")


class Connectivity:
    """Net to sink pins, following the netlist's assign statements."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.sinks = {}
        self.drivers = {}
        self.port_of = {}
        self.output_bits = set()
        for name, width in netlist.outputs.items():
            self.output_bits.update([f"{name}[{bit}]" for bit in range(width)] if width else [name])
        for target, source in netlist.aliases.items():
            self.port_of.setdefault(source, []).append(target)
        for inst in netlist.instances.values():
            for pin, net in inst.pins.items():
                if not net or net.startswith("{"):
                    continue
                if pin in outputs.get(inst.cell, ()):
                    self.drivers[net] = (inst, pin)
                else:
                    self.sinks.setdefault(net, []).append((inst, pin))

    def loads(self, net):
        """Sinks behind repeaters as (instance, pin, inversions), and output ports as (port, None, inversions)."""
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.output_bits:
                found.append((net, None, inversions))
            for port in self.port_of.get(net, []):
                found.append((port, None, inversions))
            for inst, pin in self.sinks.get(net, []):
                if is_repeater(inst):
                    pending.append((inst.pins.get("Y"), inversions + is_inverter(inst)))
                else:
                    found.append((inst, pin, inversions))
        return found


def output_pins(models):
    """Output pins of every modelled cell, read from the model files."""
    found = {}
    for path in models:
        for module in re.split(r"\bendmodule\b", Path(path).read_text()):
            header = re.search(r"\bmodule\s+(\w+)", module)
            if header:
                names = re.findall(r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\]\s*)?(\w+)", module)
                found[header.group(1)] = set(names)
    return found


# TESTBENCH
def port_declarations(netlist):
    lines = []
    for name, width, direction in netlist.ports():
        kind = "reg " if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width else ""
        initial = " = '0" if direction == "input" else ""
        lines.append(f"  {kind} {vector}{name}{initial};")
    return "\n".join(lines)


def instance(netlist, name="dut"):
    connections = ",\n".join(f"    .{port}({port})" for port, _, _ in netlist.ports())
    return f"  {netlist.module} {name} (\n{connections}\n  );"
