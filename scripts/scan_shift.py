#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import json
import random
import re
import sys
from pathlib import Path

import numpy as np


class CheckError(Exception):
    pass


# VERILOG READER
# Covers the structural Verilog that the router writes (declarations, instances, assigns) and
# the port declarations of the cell and macro models, in both header styles.
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<directive>`[A-Za-z_]\w*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<symbol>.)
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DIRECTIONS = ("input", "output", "inout")
TYPE_WORDS = ("wire", "logic", "reg", "signed", "unsigned", "tri", "var")


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []                       # in header order
        self.direction = {}
        self.ranges = {}                      # name -> (msb, lsb)
        self.instances = []                   # (type, name, {pin: [bits]}, line)
        self.assigns = []                     # (lhs bits, rhs bits, line)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction for bit in self.bits(port)]


class Reader:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = [(m.lastgroup, m.group(m.lastgroup), m.start())
                       for m in TOKEN.finditer(text) if m.lastgroup != "space"]
        self.index = 0
        self.newlines = [m.start() for m in re.finditer("\n", text)]

    def fail(self, message):
        self.index = min(self.index, len(self.tokens) - 1)
        raise CheckError(f"{self.path}:{self.line()}: {message}")

    def line(self):
        return bisect.bisect_left(self.newlines, self.tokens[self.index][2]) + 1 if self.tokens else 1

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def identifier(self):
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{self.peek()}'")
        value = self.take()
        if kind == "escaped" and SIMPLE_NAME.match(value[1:]):
            value = value[1:]
        return value

    def integer(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def bit_range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def skip_to(self, word):
        while self.peek() is not None and self.peek() != word:
            self.index += 1
        self.take(word)

    def declaration(self, module, word, header):
        while self.peek() in TYPE_WORDS:
            self.take()
        span = self.bit_range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if word in DIRECTIONS:
                module.direction[name] = word
                if header:
                    module.ports.append(name)
            if span is not None:
                module.ranges[name] = span
            if self.peek() == "," and self.peek(1) not in DIRECTIONS:
                self.take(",")
                continue
            break
        if not header:
            self.take(";")
        elif self.peek() == ",":
            self.take(",")

    def constant_bits(self, value):
        match = re.match(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$", value)
        if not match:
            return [f"1'b{int(value) & 1}"]
        width = int(match.group(1) or 32)
        base = {"b": 1, "o": 3, "h": 4}.get(match.group(2).lower())
        digits = match.group(3).replace("_", "").lower()
        if base is None:
            bits = bin(int(digits))[2:]
        else:
            bits = "".join(d * base if d in "xz?" else format(int(d, 16), f"0{base}b") for d in digits)
        bits = bits[-width:].rjust(width, "0")
        return [f"1'b{b}" for b in bits]

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if self.tokens[self.index][0] == "number":
            return self.constant_bits(self.take())
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = self.integer()
        if self.peek() == ":":
            self.take(":")
            lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def instance(self, module):
        line = self.line()
        cell = self.identifier()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name} connects by position")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins, line))

    def module(self, headers_only):
        self.take("module")
        module = Module(self.identifier(), self.path)
        if self.peek() == "#":
            self.fail(f"module {module.name} has parameters")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    self.declaration(module, self.take(), header=True)
                else:
                    module.ports.append(self.identifier())
                    if self.peek() == ",":
                        self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS or (not headers_only and word in ("wire", "tri", "supply0", "supply1")):
                self.take()
                self.declaration(module, word, header=False)
            elif headers_only:
                self.index += 1
            elif word == "assign":
                line = self.line()
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right, line))
            elif self.tokens[self.index][0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(f"unparsed statement starting with '{word}'")

    def modules(self, headers_only=False):
        found = {}
        while self.index < len(self.tokens):
            word = self.peek()
            if word == "module":
                module = self.module(headers_only)
                found[module.name] = module
            elif headers_only or word.startswith("`") or word == ";":
                self.index += 1
            elif word == "primitive":
                self.skip_to("endprimitive")
            else:
                self.fail(f"unparsed text '{word}' outside a module")
        return found


def read_verilog(path, headers_only=False):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return Reader(path, path.read_text(errors="replace")).modules(headers_only)


# CELL CLASSES
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def cell_class(cell):
    base = VT_SUFFIX.sub("", cell)
    if base == cell:
        return None
    # Repair also strings the kit's clock inverters (CKINVDC) along data paths.
    for prefix, kind in (("SDFH", "flop"), ("DLL", "latch"), ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"),
                         ("CKINVDC", "inverter")):
        if base.startswith(prefix):
            return kind
    return "logic"


# CHAIN TRACE
class Design:
    def __init__(self, library, modules):
        self.library = library                # cell and macro models: name -> Module
        self.modules = modules                # netlists: name -> Module
        self.summaries = {}

    def definition(self, cell):
        if cell in self.modules:
            return self.modules[cell]
        if cell in self.library:
            return self.library[cell]
        match = VT_SUFFIX.search(cell)
        if match:
            return self.library.get(VT_SUFFIX.sub("_ASAP7_75t_R", cell))
        return None

    def connect(self, module):
        """Nets of one module: its drivers, and each instance's pins bit by bit."""
        drivers = {}
        pins_of = []
        for bit in module.port_bits("input"):
            drivers[bit] = ("port", bit, None)
        for position, (cell, name, pins, line) in enumerate(module.instances):
            definition = self.definition(cell)
            if definition is None and not pins:
                pins_of.append({})
                continue
            if definition is None:
                raise CheckError(f"{module.path}:{line}: no model or module for cell {cell} ({name})")
            bit_pins = {}
            for pin, nets in pins.items():
                if pin not in definition.direction:
                    raise CheckError(f"{module.path}:{line}: {cell} has no pin {pin} ({name})")
                names = definition.bits(pin)
                if nets and len(nets) != len(names):
                    raise CheckError(f"{module.path}:{line}: {name}.{pin} takes {len(names)} bits, given {len(nets)}")
                for pin_bit, net in zip(names, nets):
                    bit_pins[pin_bit] = net
                    if definition.direction[pin] == "output":
                        if net in drivers:
                            raise CheckError(f"{module.path}:{line}: net {net} has a second driver, {name}.{pin_bit}")
                        drivers[net] = ("cell", pin_bit, position)
            pins_of.append(bit_pins)
        for left, right, line in module.assigns:
            if len(left) != len(right):
                raise CheckError(f"{module.path}:{line}: assign of unequal widths")
            for net, source in zip(left, right):
                if net in drivers:
                    raise CheckError(f"{module.path}:{line}: net {net} has a second driver, an assign")
                drivers[net] = ("assign", source, None)
        return drivers, pins_of

    def trace_enable(self, module, drivers, pins_of, net, cache):
        """Follows a scan enable back through buffers to the scan_en port."""
        start = net
        path = []
        parity = 0
        while True:
            if net in cache:
                result, tail = cache[net]
                parity ^= tail
                break
            path.append((net, parity))
            driver = drivers.get(net)
            if driver is None:
                result = f"undriven net {net}"
                break
            kind, pin, position = driver
            if kind == "port":
                result = None if net == "scan_en" else f"port {net}"
                break
            if kind == "assign":
                net = pin
                continue
            cell, name = module.instances[position][:2]
            role = cell_class(cell)
            if role in ("buffer", "inverter") and pin == "Y":
                parity ^= role == "inverter"
                net = pins_of[position].get("A")
                if net is None:
                    result = f"{name} has no input"
                    break
                continue
            result = f"{cell} {name}"
            break
        for step, before in path:
            cache[step] = (result, parity ^ before)
        if result is None and parity:
            result = "scan_en through an odd number of inverters"
        return None if result is None else f"scan enable {start} comes from {result}"

    def trace_module(self, name):
        """Traces every scan_out bit of a module back to its scan_in."""
        if name in self.summaries:
            return self.summaries[name]
        module = self.modules[name]
        drivers, pins_of = self.connect(module)
        enable_cache = {}
        owner = {}
        chains = []
        for sink in module.port_bits("output"):
            if not sink.startswith("scan_out["):
                continue
            chain = {"sink": sink, "source": None, "length": 0, "parity": 0, "latches": 0,
                     "elements": [], "error": None}
            net = sink
            while chain["error"] is None:
                driver = drivers.get(net)
                if net.startswith("1'b"):
                    chain["error"] = f"tied to constant {net}"
                    break
                if driver is None:
                    chain["error"] = f"net {net} has no driver"
                    break
                kind, pin, position = driver
                if kind == "port":
                    chain["source"] = net
                    break
                if kind == "assign":
                    net = pin
                    continue
                cell, instance, _, _ = module.instances[position]
                pins = pins_of[position]
                if instance in owner:
                    chain["error"] = f"{instance} is reached twice (already on {owner[instance]})"
                    break
                role = cell_class(cell)
                if cell in self.modules:
                    inner = {c["sink"]: c for c in self.trace_module(cell)["chains"]}.get(pin)
                    if inner is None:
                        chain["error"] = f"{instance}.{pin} is not a scan output of {cell}"
                        break
                    if inner["error"] or inner["source"] is None:
                        chain["error"] = f"{instance}.{pin}: {inner['error']}"
                        break
                    enable = self.trace_enable(module, drivers, pins_of, pins.get("scan_en", ""), enable_cache)
                    if enable:
                        chain["error"] = f"{instance}.scan_en: {enable}"
                        break
                    chain["length"] += inner["length"]
                    chain["parity"] ^= inner["parity"]
                    chain["latches"] += inner["latches"]
                    chain["elements"].append(f"{instance}:{pin}<-{inner['source']}")
                    next_pin = inner["source"]
                elif role == "flop" and pin == "QN":
                    enable = self.trace_enable(module, drivers, pins_of, pins.get("SE", ""), enable_cache)
                    if enable:
                        chain["error"] = f"{instance}: {enable}"
                        break
                    owner[instance] = sink
                    chain["length"] += 1
                    chain["parity"] ^= 1
                    chain["elements"].append(instance)
                    next_pin = "SI"
                elif role == "latch" and pin == "Q":
                    owner[instance] = sink
                    chain["latches"] += 1
                    chain["elements"].append(instance)
                    next_pin = "D"
                elif role in ("buffer", "inverter") and pin == "Y":
                    owner[instance] = sink
                    chain["parity"] ^= role == "inverter"
                    next_pin = "A"
                else:
                    chain["error"] = f"net {net} is driven by {cell} {instance} pin {pin}"
                    break
                net = pins.get(next_pin)
                if net is None:
                    chain["error"] = f"{next_pin} of {cell} {instance} is unconnected"
            if chain["error"] is None and chain["source"] != sink.replace("scan_out", "scan_in"):
                chain["error"] = f"reaches {chain['source']} instead of {sink.replace('scan_out', 'scan_in')}"
            chain["elements"].reverse()
            chains.append(chain)
        # Spare flops stay off the chains.
        scan_flops = sum(1 for cell, name, *_ in module.instances if cell_class(cell) == "flop" and not name.startswith("spare_"))
        on_chains = sum(1 for cell, name, *_ in module.instances if cell_class(cell) == "flop" and name in owner)
        summary = {"module": name, "chains": chains, "scan_flops": scan_flops, "unchained": scan_flops - on_chains}
        self.summaries[name] = summary
        return summary


def chain_index(sink):
    return int(re.search(r"\[(\d+)\]$", sink).group(1))


# SHIFT MODE FROM THE CONSTRAINTS
CASE = re.compile(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\s*\]\s*$")


def shift_case_values(sdc_path):
    values = {}
    path = Path(sdc_path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if "set_case_analysis" not in line.split("#")[0]:
            continue
        match = CASE.match(line)
        if not match or match.group(1) not in ("0", "1"):
            raise CheckError(f"{path}:{number}: unparsed case analysis: {line.strip()}")
        for pattern in match.group(2).strip("{}").split():
            values[pattern] = int(match.group(1))
    if values.get("scan_mode") != 1 or values.get("scan_en") != 1:
        raise CheckError(f"{path} does not hold scan_mode and scan_en at 1")
    return values


def port_value(port, case_values):
    for pattern, value in case_values.items():
        if fnmatch.fnmatchcase(port, pattern):
            return value
    if re.search(r"rst\w*_n$", port):
        return 1
    return 0


# TESTBENCH
def write_bench(path, module, case_values, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    width = len(module.bits("scan_in"))
    lines += ["  // SCAN PORTS",
              "  reg scan_clk = 1'b0;",
              f"  reg [{width - 1}:0] scan_in;",
              f"  wire [{width - 1}:0] scan_out;",
              f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];", ""]
    lines.append("  // HELD INPUTS")
    held = []
    for port in module.ports:
        if module.direction[port] != "input" or port in ("scan_clk", "scan_in"):
            continue
        bits = module.bits(port)
        value = port_value(port, case_values)
        if port in module.ranges:
            lines.append(f"  wire [{len(bits) - 1}:0] {port} = {{{len(bits)}{{1'b{value}}}}};")
        else:
            lines.append(f"  wire {port} = 1'b{value};")
        held.append(port)
    lines += ["", f"  {module.name} dut ("]
    connections = [f"    .{port}({port})" for port in held + ["scan_clk", "scan_in", "scan_out"]]
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    lines += [
        "  // SHIFT",
        "  // The scan input changes while scan_clk is low and scan_out is sampled just before the",
        "  // rising edge, so a chain of n flops shows each bit n cycles after it was driven.",
        "  integer response;",
        "  integer cycle;",
        "  string stimulus_file, response_file;",
        "  initial begin",
        "    if (!$value$plusargs(\"stimulus=%s\", stimulus_file) || !$value$plusargs(\"response=%s\", response_file))",
        "      $fatal(1, \"scan_shift_tb needs +stimulus= and +response=\");",
        "    $readmemb(stimulus_file, pattern);",
        f"    if ($isunknown(pattern[0]) || $isunknown(pattern[{cycles - 1}]))",
        "      $fatal(1, \"%s does not fill the pattern\", stimulus_file);",
        "    response = $fopen(response_file, \"w\");",
        "    if (response == 0)",
        "      $fatal(1, \"cannot write %s\", response_file);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #1 scan_in = pattern[cycle];",
        "      #3 $fdisplay(response, \"%b\", scan_out);",
        "      #1 scan_clk = 1'b1;",
        "      #5 scan_clk = 1'b0;",
        "    end",
        "    $fclose(response);",
        f"    $display(\"scan_shift_tb shifted {cycles} cycles\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_models(models_dir, out_dir):
    """The kit models only the R cells, so the L and SL names are run-time copies of them."""
    sources = sorted(Path(models_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise CheckError(f"no ASAP7 cell models in {models_dir}")
    files = [str(path) for path in sources]
    cells = Path(out_dir) / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    for vt in ("L", "SL"):
        for source in sources:
            copy = cells / source.name.replace("_RVT_", f"_{vt}VT_")
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", source.read_text(errors="replace")))
            files.append(str(copy))
    return sources, files


# PREPARE
def prepare(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("trace.json", "response.txt", "stimulus.mem"):
        (out / stale).unlink(missing_ok=True)

    model_sources, model_files = write_models(args.models, out)
    library = {}
    for source in model_sources + [Path(path) for path in args.macro]:
        library.update(read_verilog(source, headers_only=True))
    modules = {}
    for netlist in args.netlist:
        modules.update(read_verilog(netlist))
    if args.top not in modules:
        raise CheckError(f"module {args.top} is not in {' '.join(args.netlist)}")
    design = Design(library, modules)

    # Physical cells (fill, decap, tap) have no model, so they get empty ones if they connect nothing.
    stubs = {}
    for module in modules.values():
        for cell, name, pins, line in module.instances:
            if design.definition(cell) is None:
                if pins:
                    raise CheckError(f"{module.path}:{line}: no model or module for cell {cell} ({name})")
                stubs[cell] = stubs.get(cell, 0) + 1
    (out / "physical_cells.v").write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(stubs)))
    if stubs:
        print(f"empty models for {sum(stubs.values())} physical cells: {' '.join(sorted(stubs))}")

    summary = design.trace_module(args.top)
    top = modules[args.top]

    chains = summary["chains"]
    if len(chains) != args.chains or len(top.bits("scan_in")) != args.chains:
        raise CheckError(f"{args.top} has {len(top.bits('scan_in'))} scan inputs and {len(chains)} scan outputs, "
                         f"expected {args.chains}")
    chains.sort(key=lambda chain: chain_index(chain["sink"]))
    longest = max([chain["length"] for chain in chains if chain["error"] is None] or [0])
    if longest == 0:
        longest = max(chain["length"] for chain in chains) or 1
    pattern_length = 2 * longest + args.margin
    cycles = pattern_length + longest

    rng = random.Random(args.seed)
    width = args.chains
    with open(out / "stimulus.mem", "w") as stimulus:
        for _ in range(cycles):
            stimulus.write(format(rng.getrandbits(width), f"0{width}b") + "\n")

    case_values = shift_case_values(args.sdc)
    write_bench(out / "scan_shift_tb.sv", top, case_values, cycles)
    with open(out / "files.f", "w") as filelist:
        sources = model_files + [str(out / "physical_cells.v")]
        sources += [str(Path(path).resolve()) for path in args.macro + args.netlist]
        for path in sources:
            filelist.write(path + "\n")
        filelist.write(str((out / "scan_shift_tb.sv").resolve()) + "\n")

    for chain in chains:
        detail = chain.pop("elements")
        chain["first"] = detail[0] if detail else None
        chain["last"] = detail[-1] if detail else None
        if args.top in (args.list_elements or []):
            chain["elements"] = detail
    record = {"top": args.top, "netlists": [str(Path(path).resolve()) for path in args.netlist],
              "chains": chains, "cycles": cycles, "pattern_length": pattern_length, "seed": args.seed,
              "unchained": {name: [found["unchained"], found["scan_flops"]] for name, found in design.summaries.items()},
              "held": {port: port_value(port, case_values) for port in top.ports
                       if top.direction[port] == "input" and port not in ("scan_clk", "scan_in")}}
    (out / "trace.json").write_text(json.dumps(record, indent=1) + "\n")

    traced = sum(chain["error"] is None for chain in chains)
    print(f"traced {traced} of {len(chains)} chains of {args.top}, longest {longest} flops; "
          f"shifting {pattern_length} bits in {cycles} cycles")
    ones = sorted(port for port, value in record["held"].items() if value)
    print(f"held at 1 while shifting: {' '.join(ones)}; every other input at 0")
    return 0


# CHECK
def measured_delay(driven, seen):
    """Delay and polarity at which the response best follows the stimulus."""
    size = 1 << (2 * len(driven) - 1).bit_length()
    correlation = np.fft.irfft(np.fft.rfft(seen, size) * np.conj(np.fft.rfft(driven, size)), size)[:len(driven)]
    delay = int(np.argmax(np.abs(correlation)))
    agreement = abs(correlation[delay]) / max(len(driven) - delay, 1)
    return delay, int(correlation[delay] < 0), agreement


def check(args):
    out = Path(args.out)
    for needed in ("trace.json", "stimulus.mem"):
        if not (out / needed).is_file():
            raise CheckError(f"{out / needed} is missing; run the prepare step first")
    record = json.loads((out / "trace.json").read_text())
    cycles = record["cycles"]
    width = len(record["chains"])
    log = Path(args.log).read_text(errors="replace") if Path(args.log).is_file() else ""
    finished = f"scan_shift_tb shifted {cycles} cycles" in log
    stimulus = [line.strip() for line in (out / "stimulus.mem").read_text().splitlines() if line.strip()]
    response_path = out / "response.txt"
    response = [line.strip() for line in response_path.read_text().splitlines()] if response_path.is_file() else []

    problems = []
    status = Path(args.status).read_text().strip() if Path(args.status).is_file() else "missing"
    if status != "0":
        problems.append(f"the simulator exited with status {status}")
    if not finished:
        problems.append(f"the simulation did not finish (no end line in {args.log})")
    if len(response) != cycles or any(len(line) != width for line in response):
        problems.append(f"{response_path} holds {len(response)} samples of {cycles}")
    for problem in problems:
        print(f"FAIL {problem}")

    # Columns are reversed, since the testbench prints scan_out from its most significant bit.
    driven = np.array([[1 if bit == "1" else -1 for bit in reversed(line)] for line in stimulus], dtype=float)
    if not problems:
        seen = np.array([[1 if bit == "1" else -1 if bit == "0" else 0 for bit in reversed(line.lower())]
                         for line in response], dtype=float)

    failures = 0
    print(f"scan shift of {record['top']}: {cycles} cycles, pattern of {record['pattern_length']} bits, "
          f"seed {record['seed']}")
    for index, chain in enumerate(record["chains"]):
        reasons = []
        length = chain["length"]
        parity = chain["parity"]
        if chain["error"]:
            reasons.append(f"trace: {chain['error']}")
        simulated = "none"
        if problems:
            reasons.append("no simulation result")
        else:
            delay, polarity, agreement = measured_delay(driven[:, index], seen[:, index])
            if agreement > 0.99:
                simulated = f"{delay}, {'inverting' if polarity else 'non-inverting'}"
            else:
                reasons.append(f"scan_out follows the pattern at no delay (best {agreement:.0%} at {delay} cycles)")
            if chain["error"] is None:
                window = seen[length:, index]
                expected = driven[:cycles - length, index] * (-1 if parity else 1)
                unknown = int(np.count_nonzero(window == 0))
                wrong = int(np.count_nonzero((window != 0) & (window != expected)))
                if agreement > 0.99 and (delay != length or polarity != parity):
                    reasons.append("simulated length or polarity differs from the trace")
            else:
                # Without a traced length only the settled end of the run is judged.
                window = seen[cycles - record["pattern_length"]:, index]
                unknown = int(np.count_nonzero(window == 0))
                wrong = 0
            if unknown:
                reasons.append(f"{unknown} unknown bits of {len(window)} at scan_out")
            if wrong:
                reasons.append(f"{wrong} mismatches of {len(window)} bits")
        failures += bool(reasons)
        if chain["error"]:
            shape = f"length unknown (simulated {simulated})"
        else:
            shape = (f"length {length}, {'inverting' if parity else 'non-inverting'} (simulated {simulated}), "
                     f"{chain['latches']} lockup latches")
        print(f"{'FAIL' if reasons else 'PASS'} {chain['sink'].replace('scan_out', 'scan_in')} -> {chain['sink']}: "
              f"{shape}" + "".join(f"; {reason}" for reason in reasons))

    # A flop that the stitching left off every chain is tested by no pattern.
    for name, (unchained, scan_flops) in sorted(record["unchained"].items()):
        print(f"{'FAIL' if unchained else 'PASS'} {name}: {scan_flops - unchained} of {scan_flops} scan flops on a chain")
        if unchained:
            problems.append(f"{name} has unchained scan flops")
    print(f"summary: {record['top']}: {width - failures} of {width} chains pass"
          + (f", {len(problems)} other failures" if problems else ""))
    return 1 if failures or problems else 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation on a gate netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare", help="trace the chains and write the testbench and its inputs")
    step.add_argument("--top", required=True)
    step.add_argument("--netlist", action="append", required=True, help="netlists, partitions first")
    step.add_argument("--macro", action="append", default=[], help="simulation model of a macro")
    step.add_argument("--models", required=True, help="folder of the ASAP7 cell models")
    step.add_argument("--sdc", required=True, help="shift mode constraints")
    step.add_argument("--chains", type=int, required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--margin", type=int, default=64, help="bits shifted beyond twice the longest chain")
    step.add_argument("--list-elements", action="append", help="keep every element of this module's chains")

    step = commands.add_parser("check", help="compare the simulated scan outputs with the trace")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--status", required=True, help="file holding the simulator's exit status")

    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else check(args)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
