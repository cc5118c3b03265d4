"""Gate netlists for simulation, with the kit's cell models and the simulator run."""
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}  # pin bit -> net bit (None when open)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}  # port bit -> input or output
        self.ranges = {}  # vector port or wire -> (msb, lsb)
        self.instances = []
        self.assigns = {}  # left bit -> right bit

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.at = 0
        self.path = path

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' at token {self.at}")
        self.at += 1
        return token

    def until(self, stop):
        found = []
        while self.peek() != stop:
            if self.peek() == "":
                raise NetlistError(f"{self.path}: end of file inside a statement")
            found.append(self.take())
        self.take(stop)
        return found

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Net bits of one connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if any(c in "xXzZ" for c in digits):
                return ["1'bx"] * int(width)
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        if token.startswith("\\"):
            return [token]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.port_bits(token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            module.ports = [t for t in self.until(")") if t != ","]
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.take()
                span = self.range()
                names = [t for t in self.until(";") if t != ","]
                for name in names:
                    if span:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        for bit in module.port_bits(name):
                            module.direction[bit] = token
                continue
            if token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.update(zip(left, right))
                continue
            if token == "":
                raise NetlistError(f"{self.path}: end of file inside module {module.name}")
            instance = Instance(self.take(), "")
            if self.peek() == "#":
                raise NetlistError(f"{self.path}: parameters on {instance.master} are not read")
            instance.name = self.take()
            self.take("(")
            connections = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                connections[pin] = self.expression(module)
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            instance.pins = connections
            module.instances.append(instance)


def read_netlists(paths):
    """Every module of the given files by name, with pins expanded to bits."""
    modules = {}
    for path in paths:
        parser = Parser(Path(path).read_text(), path)
        while parser.peek():
            if parser.peek() != "module":
                raise NetlistError(f"{path}: '{parser.peek()}' outside a module")
            module = parser.module()
            modules[module.name] = module
    for module in modules.values():
        for instance in module.instances:
            expanded = {}
            child = modules.get(instance.master)
            for pin, bits in instance.pins.items():
                if child:
                    names = child.port_bits(pin)
                elif len(bits) > 1:
                    names = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin]
                if len(bits) == 0:
                    bits = [None] * len(names)
                if len(names) != len(bits):
                    raise NetlistError(f"{module.name}/{instance.name}: {len(bits)} bits on pin {pin} "
                                       f"of {len(names)}")
                expanded.update(zip(names, bits))
            instance.pins = expanded
    return modules


# Faults for the checks' own tests, made as text edits of a netlist copy
def instance_span(text, name):
    """Start and end of one instance statement, found by its name."""
    match = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise NetlistError(f"fault: no instance {name}")
    end = text.find(";", match.end())
    return match.start(), end + 1


def rewire(text, name, pin, connection):
    """Connects one pin of an instance to another expression; the pin must be connected now."""
    start, end = instance_span(text, name)
    statement = text[start:end]
    pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*([^()]*?)\s*\)")
    found = pattern.search(statement)
    if not found or not found.group(1):
        raise NetlistError(f"fault: {name} has no connected pin {pin}")
    statement = statement[:found.start()] + f".{pin}({connection})" + statement[found.end():]
    return text[:start] + statement + text[end:], found.group(1)


def hold_register(text, name, inverter):
    """Feeds a flop's D from its own output, so that it keeps its start value and takes no reset."""
    start, end = instance_span(text, name)
    found = re.search(r"\.\s*QN\s*\(\s*([^()]*?)\s*\)", text[start:end])
    if not found:
        raise NetlistError(f"fault: {name} has no QN")
    text, _ = rewire(text, name, "D", "fault_hold")
    close = text.find("endmodule", end)
    addition = f"  wire fault_hold;\n  {inverter} fault_hold_inverter (.A({found.group(1)} ), .Y(fault_hold));\n"
    return text[:close] + addition + text[close:]


# Kit cell models
# The kit ships its Verilog models in the RVT flavour only, so the L and SL
# cells are copies under their own names. Each flop output gets a 10 ps
# delay, so that with the timing paths off a clock that passes a clock gate or
# tree buffers cannot arrive after the data it should capture.
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
VTS = ["L", "SL"]
FLOP_OUTPUT = re.compile(r"^(\s*)buf \(QN, int_fwire_IQN\);", re.MULTILINE)


def write_cell_models(kit_dir, out_dir):
    """Run-time copies of the kit's cell models; the primitives stay behind their own guards."""
    source = Path(kit_dir) / "verilog" / "stdcell"
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for name in CELL_FILES:
        path = source / name
        if not path.is_file():
            raise NetlistError(f"cell models: {path} is missing")
        text, flops = FLOP_OUTPUT.subn(r"\1buf #0.01 (QN, int_fwire_IQN);", path.read_text())
        if "SEQ" in name and flops == 0:
            raise NetlistError(f"cell models: no flop output found in {path}")
        for vt in VTS:
            copy = out_dir / name.replace("RVT", f"{vt}VT").replace("empty", f"empty_{vt}")
            copy.write_text(f"// Generated by flow/sim_netlist.py from {path} for the {vt} cells\n"
                            "`timescale 1ns/10ps\n" + re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            written.append(copy)
    return written


def cell_outputs(model_files):
    """Output pins of each cell model."""
    outputs = {}
    module = re.compile(r"^module (\w+)\s*(?:\(.*?\))?\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
    for path in model_files:
        for match in module.finditer(Path(path).read_text()):
            pins = set()
            for line in re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?([^;]+);", match.group(2),
                                   re.MULTILINE):
                pins.update(p.strip() for p in line.split(","))
            outputs[match.group(1)] = pins
    return outputs


def run_simulator(command, top, files, log, timeout, pass_line):
    """Runs one simulation; it passes only on exit 0 with its pass line in the log."""
    file_list = Path(log).with_suffix(".f")
    file_list.write_text("".join(f"{f}\n" for f in files))
    words = [w.replace("@TOP@", top).replace("@FILES@", str(file_list)) for w in shlex.split(command)]
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(words, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"not started ({error})"
    seconds = time.monotonic() - start
    text = Path(log).read_text(errors="replace")
    for line in text.splitlines():
        print(line)
    passed = status == 0 and any(line.strip() == pass_line for line in text.splitlines())
    if status == 0 and not passed:
        print(f"simulation ended without '{pass_line}'")
    elif status != 0:
        print(f"simulation exit: {status}")
    return passed, seconds


def simulator_command():
    command = os.environ.get("SIM_RUN", "")
    if "@TOP@" not in command or "@FILES@" not in command:
        sys.exit("SIM_RUN must hold the simulator command with @TOP@ and @FILES@")
    return command
