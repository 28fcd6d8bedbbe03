#!/usr/bin/env python3
"""Scan shift testbench from a placed netlist, and a netlist with one chain cut."""

import argparse
import random
import re
import sys
from dataclasses import dataclass, field

PATTERN_BITS = 64

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d+(?:\.\d+)?)
  | (?P<name>[$A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=~#@`'+\-*/%<>!&|^?])
""", re.S | re.X)

KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "tri", "signed",
            "supply0", "supply1"}
STATEMENTS = {"if", "else", "for", "while", "case", "begin", "end", "always", "always_ff",
              "always_comb", "always_latch", "initial", "assign", "module", "endmodule",
              "posedge", "negedge", "or", "and", "not", "buf", "nand", "nor", "xor", "xnor"}


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            sys.exit(f"cannot read the netlist near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            result.append(match.group(kind))
    return result


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict  # pin name -> list of bits, MSB first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    direction: dict = field(default_factory=dict)  # port -> input/output/inout
    width: dict = field(default_factory=dict)  # net or port -> (msb, lsb) or None
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (target bits, source bits)
    functions: list = field(default_factory=list)  # other assigns, as tokens

    def bits(self, name):
        span = self.width.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    """Structural Verilog: declarations, cell instances and assigns."""

    def __init__(self, items):
        self.items = items
        self.at = 0

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item != expected:
            sys.exit(f"expected {expected!r}, found {item!r}")
        self.at += 1
        return item

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        span = None
        while self.peek() in KEYWORDS:
            self.take()
        if self.peek() == "[":
            span = self.range()
        names = []
        while True:
            name = self.take()
            names.append(name)
            if self.peek() == "[":  # unpacked array, as in a memory model
                self.skip_group()
            if self.peek() == "=":
                depth = 0
                while depth > 0 or self.peek() not in (",", ";", ")"):
                    item = self.take()
                    if item in ("(", "[", "{"):
                        depth += 1
                    elif item in (")", "]", "}"):
                        depth -= 1
            # ANSI headers carry the next port's direction after the comma.
            if self.peek() == "," and self.peek(1) not in ("input", "output", "inout"):
                self.take()
                continue
            break
        for name in names:
            module.width[name] = span
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
        return names

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                item = self.peek()
                if item in ("input", "output", "inout"):
                    self.take()
                    module.ports += self.declaration(module, item)
                elif item == ",":
                    self.take()
                else:
                    module.ports.append(self.take())
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            item = self.peek()
            if item in ("input", "output", "inout", "wire", "logic", "reg", "tri"):
                self.take()
                self.declaration(module, item)
                self.take(";")
            elif item == "assign":
                self.take()
                end = self.items.index(";", self.at)
                statement = self.items[self.at:end]
                if "=" in statement[1:] and not set(statement) & set("~&|^!?+-*/%<>("):
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    module.assigns.append((target, source))
                else:
                    module.functions.append(statement)
                self.at = end
                self.take(";")
            elif (re.match(r"[A-Za-z_\\]", item) and item not in KEYWORDS
                  and self.instance_follows()):
                module.instances.append(self.instance(module))
            else:
                self.skip_statement()
        self.take("endmodule")
        return module

    def instance_follows(self):
        if self.peek() in STATEMENTS or self.peek(1) in STATEMENTS | KEYWORDS:
            return False
        return self.peek(2) == "(" and re.match(r"[A-Za-z_\\]", self.peek(1) or "")

    def skip_group(self):
        depth = 0
        while True:
            item = self.take()
            if item in ("(", "[", "{"):
                depth += 1
            elif item in (")", "]", "}"):
                depth -= 1
                if depth == 0:
                    return

    def skip_statement(self):
        depth = 0
        while True:
            item = self.take()
            if item in ("(", "[", "{"):
                depth += 1
            elif item in (")", "]", "}"):
                depth -= 1
            elif item in ("begin", "case"):
                depth += 1
            elif item in ("end", "endcase"):
                depth -= 1
                if depth == 0:
                    return
            elif item == ";" and depth == 0:
                return

    def instance(self, module):
        cell = self.take()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        return Instance(cell, name, pins)

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                if re.fullmatch(r"\d+", self.peek()) and self.peek(1) == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in item:
            return constant_bits(item)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{item}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{item}[{first}]"]
        return module.bits(item)


def constant_bits(literal):
    size, value = literal.split("'")
    value = value.lstrip("sS")
    if len(value) == 1:
        return [f"1'b{value.lower()}"]
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(digit * 4 if digit in "xz?" else format(int(digit, 16), "04b")
                       for digit in digits)
    else:
        text = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(size) if size else len(text)
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in text]


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            modules.update(Reader(tokens(source.read())).modules())
    return modules


# cell kinds, read from the simulation models
def cell_kind(module):
    inputs = [port for port in module.ports if module.direction.get(port) == "input"]
    outputs = [port for port in module.ports if module.direction.get(port) == "output"]
    if "SI" in inputs and "SE" in inputs and outputs in (["Q"], ["QN"]):
        return "scan_flop"
    if len(inputs) == 1 and len(outputs) == 1:
        if module.assigns == [([outputs[0]], [inputs[0]])]:
            return "buffer"
        if module.functions in ([[outputs[0], "=", "~", inputs[0]]],
                                [[outputs[0], "=", "~", "(", inputs[0], ")"]]):
            return "inverter"
    return "other"


@dataclass
class Chain:
    port: int
    flops: list  # instance paths from scan_in to scan_out
    inversions: int


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.kinds = {name: cell_kind(module) for name, module in cells.items()}
        self.drivers = {}
        self.paths = {}

    def driver_table(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        table = {}
        for instance in module.instances:
            if not instance.pins:
                continue
            definition = self.modules.get(instance.cell) or self.cells.get(instance.cell)
            if definition is None:
                sys.exit(f"{module.name}: no model for cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                if definition.direction.get(pin) != "output":
                    continue
                pin_bits = definition.bits(pin)
                for pin_bit, net in zip(pin_bits, bits):
                    table[net] = (instance, pin_bit)
        for target, source in module.assigns:
            for net, origin in zip(target, source):
                table[net] = ("assign", origin)
        self.drivers[module.name] = table
        return table

    def trace(self, module_name, port_bit):
        """Walks back from an output port bit to the input port bit that feeds it."""
        key = (module_name, port_bit)
        if key in self.paths:
            return self.paths[key]
        module = self.modules[module_name]
        table = self.driver_table(module)
        inputs = {bit for port in module.ports if module.direction.get(port) == "input"
                  for bit in module.bits(port)}
        flops = []
        inversions = 0
        net = port_bit
        while net not in inputs:
            if len(flops) > 100000:
                sys.exit(f"{module_name}: {port_bit} runs in a loop")
            driver = table.get(net)
            if driver is None:
                sys.exit(f"{module_name}: {port_bit} traced back to {net}, which nothing drives")
            instance, pin_bit = driver
            if instance == "assign":
                net = pin_bit
                continue
            if instance.cell in self.modules:
                start, inner, inner_inversions = self.trace(instance.cell, pin_bit)
                flops += [f"{instance.name}/{flop}" for flop in reversed(inner)]
                inversions += inner_inversions
                inner_module = self.modules[instance.cell]
                port, _ = split_bit(start)
                position = inner_module.bits(port).index(start)
                net = instance.pins[port][position]
                continue
            kind = self.kinds[instance.cell]
            if kind == "scan_flop":
                flops.append(instance.name)
                if pin_bit == "QN":
                    inversions += 1
                net = single(instance, "SI")
            elif kind in ("buffer", "inverter"):
                if kind == "inverter":
                    inversions += 1
                input_pin = next(pin for pin in self.cells[instance.cell].ports
                                 if self.cells[instance.cell].direction[pin] == "input")
                net = single(instance, input_pin)
            else:
                sys.exit(f"{module_name}: {port_bit} traced back to {instance.cell} "
                         f"{instance.name}, which is no scan flop, buffer or inverter")
            if net is None:
                sys.exit(f"{module_name}: {port_bit} ends at an open pin of {instance.name}")
        flops.reverse()
        self.paths[key] = (net, flops, inversions)
        return self.paths[key]


def single(instance, pin):
    bits = instance.pins.get(pin)
    if not bits:
        return None
    return bits[0]


def split_bit(bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match and not bit.startswith("\\"):
        return match.group(1), int(match.group(2))
    return bit, None


def chains(tracer, top, scan_in, scan_out):
    module = tracer.modules[top]
    result = []
    for output_bit in module.bits(scan_out):
        start, flops, inversions = tracer.trace(top, output_bit)
        _, out_index = split_bit(output_bit)
        in_port, in_index = split_bit(start)
        if in_port != scan_in or in_index != out_index:
            sys.exit(f"{output_bit} is fed from {start}, not from {scan_in}[{out_index}]")
        if not flops:
            sys.exit(f"{output_bit} has no flops")
        result.append(Chain(out_index, flops, inversions % 2))
    return result


def all_scan_flops(tracer, top, prefix=""):
    module = tracer.modules[top]
    result = []
    for instance in module.instances:
        if instance.cell in tracer.modules:
            result += all_scan_flops(tracer, instance.cell, f"{prefix}{instance.name}/")
        elif tracer.kinds.get(instance.cell) == "scan_flop":
            result.append(prefix + instance.name)
    return result


def physical_cells(tracer, top):
    """Cells such as taps, which have no pins and no model."""
    module = tracer.modules[top]
    result = set()
    for instance in module.instances:
        if instance.cell in tracer.modules:
            result |= physical_cells(tracer, instance.cell)
        elif not instance.pins and instance.cell not in tracer.cells:
            result.add(instance.cell)
    return result


def testbench(module, found, clocks, scan_enable, scan_in, scan_out, bench_name, stubs):
    cycles = max(len(chain.flops) for chain in found) + PATTERN_BITS
    flops = sum(len(chain.flops) for chain in found)
    lines = ["`timescale 1ns/1ps", f"module {bench_name};", ""]

    # ports
    connections = []
    for port in module.ports:
        span = module.width.get(port)
        vector = f" [{span[0]}:{span[1]}]" if span else ""
        if module.direction[port] == "input":
            value = "1'b1" if port == scan_enable else "'0"
            if port in clocks:
                value = "1'b0"
            lines.append(f"  logic{vector} {port} = {value};")
        else:
            lines.append(f"  wire{vector} {port};")
        connections.append(f".{port}({port})")
    lines += ["", f"  {module.name} dut ("]
    lines += [f"    {connection}," for connection in connections[:-1]]
    lines += [f"    {connections[-1]}", "  );", ""]

    # 200 MHz shift clocks
    for clock in clocks:
        lines.append(f"  always #2.5 {clock} = ~{clock};")
    lines.append("")

    # chains
    lines.append(f"  localparam int CHAINS = {len(found)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int PATTERN_BITS = {PATTERN_BITS};")
    lines.append("  int port [CHAINS];")
    lines.append("  int length [CHAINS];")
    lines.append("  bit inverted [CHAINS];")
    lines.append("  bit [PATTERN_BITS-1:0] pattern [CHAINS];")
    lines.append("")
    lines.append("  initial begin")
    # Each pattern opens with 0110, so that both edges pass every chain.
    for index, chain in enumerate(found):
        generator = random.Random(chain.port)
        bits = "0110" + "".join(generator.choice("01") for _ in range(PATTERN_BITS - 4))
        lines.append(f"    port[{index}] = {chain.port}; length[{index}] = {len(chain.flops)}; "
                     f"inverted[{index}] = {chain.inversions}; "
                     f"pattern[{index}] = {PATTERN_BITS}'b{bits[::-1]};")
    lines.append("  end")
    lines.append("")

    # shift and compare
    lines += f"""  int errors [CHAINS];
  int cycle;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      errors[chain] = 0;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        {scan_in}[port[chain]] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      @(posedge {clocks[0]});
      @(negedge {clocks[0]});
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = {scan_out}[port[chain]];
        if (cycle + 1 < length[chain]) begin
          if (!$isunknown(seen)) begin
            if (errors[chain] < 4)
              $display("chain %0d: known value %b after %0d cycles, before its length of %0d",
                       port[chain], seen, cycle + 1, length[chain]);
            errors[chain]++;
          end
        end else if (cycle + 1 - length[chain] < PATTERN_BITS) begin
          logic expected;
          expected = pattern[chain][cycle + 1 - length[chain]] ^ inverted[chain];
          if (seen !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d: %b after %0d cycles, expected %b (bit %0d of the pattern)",
                       port[chain], seen, cycle + 1, expected, cycle + 1 - length[chain]);
            errors[chain]++;
          end
        end
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (errors[chain] != 0) begin
          $display("chain %0d FAILED: %0d wrong cycles", port[chain], errors[chain]);
          failed++;
        end
      if (failed != 0)
        $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $display("SCAN PASS: %0d chains, {flops} flops, flushed in %0d cycles", CHAINS, CYCLES);
      $finish;
    end
  end

endmodule
""".splitlines()
    if stubs:
        lines += ["", "// cells without pins"]
        lines += [f"module {cell}; endmodule" for cell in sorted(stubs)]
    return "\n".join(lines) + "\n"


def cut(netlist_path, copy_path, flop):
    """Leaves the SI pin of one flop open in a copy of the netlist."""
    with open(netlist_path) as source:
        text = source.read()
    header = re.search(rf"(?m)^\s*\S+\s+{re.escape(flop)}\s*\(", text)
    if header is None:
        sys.exit(f"flop {flop} not found in {netlist_path}")
    end = text.index(";", header.end())
    statement, count = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", ".SI()", text[header.start():end])
    if count != 1:
        sys.exit(f"flop {flop} has no single SI connection")
    with open(copy_path, "w") as target:
        target.write(text[:header.start()] + statement + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlists, the top's first where levels are nested")
    parser.add_argument("--cells", action="append", required=True,
                        help="simulation models of every cell in the netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--testbench", help="testbench to write")
    parser.add_argument("--cut", metavar="COPY",
                        help="write a copy of the first netlist with the middle flop of the "
                             "chain given by --cut-chain left without its SI connection")
    parser.add_argument("--cut-chain", type=int, default=0)
    args = parser.parse_args()

    modules = read_verilog(args.netlist)
    cells = read_verilog(args.cells)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in the netlists")
    tracer = Tracer(modules, cells)
    found = chains(tracer, args.top, args.scan_in, args.scan_out)

    # every scan flop on exactly one chain
    on_chains = [flop for chain in found for flop in chain.flops]
    every = all_scan_flops(tracer, args.top)
    missing = set(every) - set(on_chains)
    repeated = len(on_chains) - len(set(on_chains))
    lengths = sorted(len(chain.flops) for chain in found)
    print(f"{args.top}: {len(found)} chains, {len(on_chains)} of {len(every)} scan flops, "
          f"lengths {lengths[0]} to {lengths[-1]}")
    for chain in sorted(found, key=lambda chain: chain.port):
        print(f"  chain {chain.port}: {len(chain.flops)} flops, "
              f"{'inverting' if chain.inversions else 'not inverting'}")
    if missing or repeated:
        sys.exit(f"{len(missing)} scan flops on no chain (such as {sorted(missing)[:3]}), "
                 f"{repeated} on two")

    if args.testbench:
        bench_name = f"{args.top}_scan_tb"
        with open(args.testbench, "w") as target:
            target.write(testbench(modules[args.top], found, args.clock, args.scan_enable,
                                   args.scan_in, args.scan_out, bench_name,
                                   physical_cells(tracer, args.top)))
        print(f"wrote {args.testbench} ({bench_name})")

    if args.cut:
        chain = next((chain for chain in found if chain.port == args.cut_chain), None)
        if chain is None:
            sys.exit(f"no chain {args.cut_chain}")
        flop = chain.flops[len(chain.flops) // 2]
        if "/" in flop:
            sys.exit(f"flop {flop} lies in a lower level; cut a flop of the top's own chains")
        cut(args.netlist[0], args.cut, flop)
        print(f"cut: SI of {flop} left open, on chain {chain.port}")


if __name__ == "__main__":
    main()
