#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import threading
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MACRO_MODELS = os.path.join(REPO, "rtl", "macros")
FLAVOURS = ("R", "L", "SL")

# Clock-to-output delay given to every flop of the simulation library, in ns
CLOCK_TO_OUTPUT = "0.02"

# Messages of iverilog that the kit models always give
KNOWN_MESSAGES = (
    "sorry: ifnone with an edge-sensitive path is not supported.",
)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def width(self, name):
        if name not in self.ranges:
            return 1
        msb, lsb = self.ranges[name]
        return abs(msb - lsb) + 1

    def port_bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token, width_hint=None):
    size, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit.replace("?", "z") * bits_per_digit
            else:
                bits += bin(int(digit, 16))[2:].zfill(bits_per_digit)
    width = int(size) if size else len(bits)
    bits = bits[-width:].rjust(width, "0")
    return [("'", bit) for bit in bits]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(strip_name(self.take()))
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.skip_group("(", ")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif token in ("timescale", "`", "parameter", "localparam", "specify"):
                self.skip_statement()
            else:
                self.instance(module, strip_name(token))

    def declaration(self, module, kind):
        bits = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            bits = self.range()
        while True:
            name = strip_name(self.take())
            if bits is not None:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.ports.append(name)
                module.direction[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{module.name}: unexpected {token!r} in a declaration")

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        name = strip_name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = strip_name(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # Bits of an expression, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if re.fullmatch(r"\d+", self.peek()) and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        self.take()
        if "'" in token:
            return constant_bits(token)
        if re.fullmatch(r"\d+", token):
            return constant_bits(f"32'd{token}")
        name = strip_name(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(name, msb)]
        if name in module.ranges:
            return module.port_bits(name)
        return [(name, None)]


def read_netlists(paths):
    modules = {}
    order = []
    for path in paths:
        say("netlist", f"reading {path}")
        with open(path) as handle:
            found = Parser(handle.read()).modules()
        if not found:
            raise NetlistError(f"{path} holds no module")
        order.append(list(found)[-1])
        modules.update(found)
    return modules, order


def bit_name(bit):
    name, index = bit
    if name == "'":
        return f"constant {index}"
    return name if index is None else f"{name}[{index}]"


# Pin directions of the kit cells, the macro models and the netlists' own modules

def cell_outputs(modules):
    outputs = {}
    for path in sorted(os.listdir(KIT_MODELS)):
        if not path.endswith(".v"):
            continue
        with open(os.path.join(KIT_MODELS, path)) as handle:
            text = handle.read()
        for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*[(;](.*?)endmodule", text, flags=re.S):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", match.group(2), flags=re.M):
                pins.update(pin.strip() for pin in declaration.split(","))
            for flavour in FLAVOURS:
                outputs[f"{match.group(1)}_ASAP7_75t_{flavour}"] = pins
    for path in sorted(os.listdir(MACRO_MODELS)):
        with open(os.path.join(MACRO_MODELS, path)) as handle:
            text = handle.read()
        name = re.search(r"module\s+(\w+)", text).group(1)
        outputs[name] = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text))
    for module in modules.values():
        outputs[module.name] = {port for port in module.ports if module.direction[port] == "output"}
    return outputs


class Drivers:
    """Driver of every bit of one module: a port, an instance pin or an assign"""

    def __init__(self, module, outputs):
        self.module = module
        self.driver = {}
        self.instance = {}
        for port in module.ports:
            if module.direction[port] == "input":
                for bit in module.port_bits(port):
                    self.driver[bit] = ("port", port, bit)
        for cell, name, pins in module.instances:
            self.instance[name] = (cell, pins)
            if cell not in outputs:
                raise NetlistError(f"{module.name}: no model for cell {cell} of {name}")
            for pin in outputs[cell]:
                bits = pins.get(pin, [])
                for position, bit in enumerate(bits):
                    if bit[0] != "'":
                        self.driver[bit] = ("pin", name, pin, len(bits) - 1 - position)
        for left, right in module.assigns:
            self.driver[left] = ("assign", right)

    def pin_bit(self, name, pin, index=0):
        bits = self.instance[name][1].get(pin, [])
        if not bits:
            return None
        return bits[len(bits) - 1 - index]


def is_scan_flop(cell):
    return cell.startswith("SDF")


# Chains, traced from each scan_out back to its scan_in

class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverting = False
        self.flops = []
        self.clocks = set()
        self.error = None


def trace_clock(drivers, bit, cache):
    start = bit
    seen = []
    for _ in range(64):
        if bit in cache:
            root = cache[bit]
            break
        seen.append(bit)
        source = drivers.driver.get(bit)
        if source is None:
            root = f"undriven {bit_name(bit)}"
            break
        if source[0] == "port":
            root = source[1]
            break
        if source[0] == "assign":
            bit = source[1]
            continue
        _, name, pin, _ = source
        cell = drivers.instance[name][0]
        if cell.startswith(("BUF", "HB", "INV", "CKINV")):
            bit = drivers.pin_bit(name, "A")
        elif cell.startswith("ICG"):
            bit = drivers.pin_bit(name, "CLK")
        else:
            root = f"{cell} {name}"
            break
    else:
        root = f"loop at {bit_name(start)}"
    for item in seen:
        cache[item] = root
    return root


def trace_chains(module, drivers, blocks):
    """blocks: cell name -> (chains of that block by index, its Drivers)"""
    clock_cache = {}
    width = module.width("scan_out")
    chains = []
    for index in range(width):
        chain = Chain(index)
        chains.append(chain)
        bit = ("scan_out", index)
        for _ in range(100000):
            source = drivers.driver.get(bit)
            if bit == ("scan_in", index):
                break
            if source is None:
                chain.error = f"{bit_name(bit)} has no driver" if bit[0] != "'" else f"tied to {bit[1]}"
                break
            if source[0] == "port":
                chain.error = f"reaches input {bit_name(bit)}, not scan_in[{index}]"
                break
            if source[0] == "assign":
                bit = source[1]
                continue
            _, name, pin, pin_index = source
            cell = drivers.instance[name][0]
            if is_scan_flop(cell) and pin in ("QN", "Q"):
                chain.length += 1
                chain.inverting ^= pin == "QN"
                chain.flops.append(name)
                chain.clocks.add(trace_clock(drivers, drivers.pin_bit(name, "CLK"), clock_cache))
                bit = drivers.pin_bit(name, "SI")
            elif cell.startswith(("BUF", "HB")):
                bit = drivers.pin_bit(name, "A")
            elif cell.startswith("INV"):
                chain.inverting ^= True
                bit = drivers.pin_bit(name, "A")
            elif cell in blocks and pin == "scan_out":
                inner = blocks[cell][0][pin_index]
                if inner.error:
                    chain.error = f"passes through {name} chain {pin_index}, which is broken"
                    break
                chain.length += inner.length
                chain.inverting ^= inner.inverting
                chain.flops.append(f"{name}/chain{pin_index}")
                for clock in inner.clocks:
                    clock_bit = drivers.pin_bit(name, clock)
                    chain.clocks.add(trace_clock(drivers, clock_bit, clock_cache) if clock_bit else f"{name}.{clock} open")
                bit = drivers.pin_bit(name, "scan_in", pin_index)
            else:
                chain.error = f"{bit_name(bit)} is driven by {cell} {name}.{pin}, not a scan path"
                break
            if bit is None:
                chain.error = f"a pin of {name} on the chain is open"
                break
        else:
            chain.error = "longer than 100000 steps, a loop"
    return chains


def check_coverage(module, chains):
    on_chain = {}
    for chain in chains:
        for flop in chain.flops:
            on_chain.setdefault(flop, []).append(chain.index)
    problems = []
    flops = [name for cell, name, _ in module.instances if is_scan_flop(cell)]
    missing = [name for name in flops if name not in on_chain]
    doubled = [name for name, where in on_chain.items() if len(where) > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if doubled:
        problems.append(f"{len(doubled)} scan flops on more than one chain, first {doubled[0]}")
    return len(flops), problems


# Simulation library: the kit's models in each Vt flavour, flop outputs delayed so that
# zero-delay clock buffers and clock gates cannot race the data

def build_cell_library(library):
    os.makedirs(library, exist_ok=True)
    sources = sorted(os.path.join(KIT_MODELS, name) for name in os.listdir(KIT_MODELS)
                     if name.endswith(".v") and name != "dff.v")
    files = []
    for flavour in FLAVOURS:
        target = os.path.join(library, f"asap7_{flavour}.v")
        files.append(target)
        if os.path.exists(target) and all(os.path.getmtime(target) > os.path.getmtime(source) for source in sources):
            continue
        with open(target, "w") as out:
            for source in sources:
                with open(source) as handle:
                    text = handle.read()
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                text = re.sub(r"^(\s*)buf \((QN?), ", rf"\1buf #{CLOCK_TO_OUTPUT} (\2, ", text, flags=re.M)
                out.write(text)
        say("cells", f"wrote {target}")
    files += sorted(os.path.join(MACRO_MODELS, name) for name in os.listdir(MACRO_MODELS))
    return files


def run_logged(tag, command, log, timeout):
    """Run a tool into its log, echoing the bench's own progress lines"""
    say(tag, " ".join(command[:3]) + (" ..." if len(command) > 3 else "") + f" (log {log})")
    start = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise NetlistError(f"{command[0]} is not installed")
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            if line.startswith("bench:"):
                print(line, end="", flush=True)
    status = process.wait()
    timer.cancel()
    if time.time() - start >= timeout:
        raise NetlistError(f"{command[0]} timed out after {timeout} s")
    say(tag, f"{command[0]} finished in {time.time() - start:.0f} s with status {status}")
    return status


def compile_bench(tag, build, bench, netlists, library, timeout):
    image = os.path.join(build, "sim.vvp")
    log = os.path.join(build, "compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", os.path.splitext(os.path.basename(bench))[0], bench]
    status = run_logged(tag, command + list(netlists) + build_cell_library(library), log, timeout)
    with open(log) as handle:
        messages = [line.rstrip() for line in handle if line.strip()]
    unknown = [line for line in messages if not line.endswith(KNOWN_MESSAGES)]
    if status != 0 or unknown:
        for line in unknown[:10]:
            say(tag, line)
        raise NetlistError(f"iverilog failed with status {status} and {len(unknown)} unexpected messages")
    return image


def port_declarations(module, skip=()):
    lines = []
    for port in module.ports:
        if port in skip:
            continue
        kind = "reg" if module.direction[port] == "input" else "wire"
        size = "" if port not in module.ranges else f" [{module.ranges[port][0]}:{module.ranges[port][1]}]"
        lines.append(f"  {kind}{size} {port};")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    return "\n".join(lines), connections


def is_reset(port):
    return re.search(r"(rst_n|resetn)$", port) is not None


# Bench: every clock at 100 MHz, scan_en and scan_mode high, resets released, the rest low

def write_bench(path, module, clocks, cycles, pattern_file, out_file):
    declarations, connections = port_declarations(module)
    held = []
    for port in module.ports:
        if module.direction[port] != "input" or port == "scan_in" or port in clocks:
            continue
        value = "1" if port in ("scan_en", "scan_mode") or is_reset(port) else "0"
        held.append(f"    {port} = {{{module.width(port)}{{1'b{value}}}}};")
    width = module.width("scan_in")
    clock_list = ", ".join(clocks)
    with open(path, "w") as out:
        out.write(f"""// Scan shift bench
`timescale 1ns/1ps
module scan_shift_bench;
{declarations}
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer results;

  {module.name} dut (
{connections}
  );

  initial begin
    $readmemb("{pattern_file}", pattern);
    results = $fopen("{out_file}", "w");
    {{{clock_list}}} = 0;
{chr(10).join(held)}
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #2.5;
      $fwrite(results, "%b\\n", scan_out);
      #2.5;
      {{{clock_list}}} = {{{len(clocks)}{{1'b1}}}};
      #5;
      {{{clock_list}}} = 0;
      if (cycle % 100 == 0) begin
        $display("bench: cycle %0d of {cycles}", cycle);
        $fflush;
      end
    end
    $fwrite(results, "end\\n");
    $fclose(results);
    $finish;
  end
endmodule
""")


def observed_delay(inputs, outputs, bit):
    """Smallest shift and polarity under which the output repeats the input, or None"""
    cycles = len(outputs)
    for delay in range(cycles - 16):
        for invert in (0, 1):
            if all(outputs[cycle][bit] == str(int(inputs[cycle - delay][bit]) ^ invert)
                   for cycle in range(delay, cycles)):
                return delay, bool(invert)
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist")
    parser.add_argument("netlists", nargs="+", help="level netlist first, then the netlists of its blocks")
    parser.add_argument("--build", default=os.path.join(REPO, "build", "checks"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=100, help="cycles shifted past the longest chain")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    start = time.time()
    try:
        failures = run(args)
    except (NetlistError, OSError) as error:
        say("scan_shift", f"cannot run: {error}")
        failures = 1
    say("scan_shift", f"{'FAIL' if failures else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failures else 0


def run(args):
    for path in args.netlists:
        if not os.path.isfile(path):
            raise NetlistError(f"{path} does not exist")
    modules, order = read_netlists(args.netlists)
    outputs = cell_outputs(modules)
    level = modules[order[0]]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in level.direction:
            raise NetlistError(f"{level.name} has no {port} port")
    failures = 0

    # Trace the blocks' chains first, then the level's through them
    blocks = {}
    for name in order[1:]:
        block = modules[name]
        drivers = Drivers(block, outputs)
        chains = trace_chains(block, drivers, {})
        count, problems = check_coverage(block, chains)
        broken = [chain for chain in chains if chain.error]
        say("trace", f"block {name}: {len(chains)} chains, {count} scan flops, {len(broken)} broken")
        for chain in broken:
            say("trace", f"block {name} chain {chain.index}: {chain.error}")
        for problem in problems:
            say("trace", f"block {name}: {problem}")
        failures += len(broken) + len(problems)
        blocks[name] = (chains, drivers)

    drivers = Drivers(level, outputs)
    chains = trace_chains(level, drivers, blocks)
    count, problems = check_coverage(level, chains)
    for chain in chains:
        status = f"broken, {chain.error}" if chain.error else \
            f"{chain.length} flops, {'inverting' if chain.inverting else 'not inverting'}, clock {'+'.join(sorted(chain.clocks))}"
        say("trace", f"{level.name} chain {chain.index}: {status}")
    for problem in problems:
        say("trace", f"{level.name}: {problem}")
    failures += sum(1 for chain in chains if chain.error) + len(problems)
    say("trace", f"{level.name}: {len(chains)} chains, {count} own scan flops, longest {max(c.length for c in chains)}")

    # Clocks are the input ports that reach a flop's clock pin
    clocks = sorted({clock for chain in chains for clock in chain.clocks if clock in level.direction})
    if not clocks:
        raise NetlistError("no clock port reaches a scan flop")
    say("bench", f"clocks {', '.join(clocks)} at 100 MHz")

    # Random pattern, one line a cycle, scan_in[0] rightmost
    build = os.path.join(args.build, "scan_shift", level.name)
    os.makedirs(build, exist_ok=True)
    width = len(chains)
    cycles = max(chain.length for chain in chains) + args.margin
    generator = random.Random(args.seed)
    inputs = [[str(generator.randint(0, 1)) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.join(build, "pattern.mem")
    with open(pattern_file, "w") as out:
        for row in inputs:
            out.write("".join(reversed(row)) + "\n")
    out_file = os.path.join(build, "scan_out.txt")
    bench = os.path.join(build, "scan_shift_bench.v")
    write_bench(bench, level, clocks, cycles, pattern_file, out_file)
    say("bench", f"{cycles} shift cycles on {width} chains, seed {args.seed}")

    image = compile_bench("compile", build, bench, args.netlists, os.path.join(args.build, "cells"), args.timeout)
    if os.path.exists(out_file):
        os.remove(out_file)
    status = run_logged("simulate", ["vvp", "-n", image], os.path.join(build, "simulate.log"), args.timeout)
    with open(out_file) as handle:
        lines = handle.read().split()
    if status != 0 or not lines or lines[-1] != "end" or len(lines) != cycles + 1:
        raise NetlistError(f"simulation stopped early, status {status}, {len(lines)} lines")
    outputs_seen = [list(reversed(line)) for line in lines[:-1]]

    # Compare each scan_out with its scan_in, delayed by the chain's length
    passed = 0
    for chain in chains:
        bit = chain.index
        if chain.error:
            found = observed_delay(inputs, outputs_seen, bit)
            seen = "nothing" if found is None else f"{found[0]} cycles, {'inverted' if found[1] else 'not inverted'}"
            say("shift", f"chain {bit}: FAIL, broken in the netlist, the simulation shows {seen}")
            continue
        expected = [str(int(inputs[cycle - chain.length][bit]) ^ chain.inverting) for cycle in range(chain.length, cycles)]
        seen = [outputs_seen[cycle][bit] for cycle in range(chain.length, cycles)]
        wrong = sum(1 for want, got in zip(expected, seen) if want != got)
        unknown = sum(1 for got in seen if got not in "01")
        if wrong:
            found = observed_delay(inputs, outputs_seen, bit)
            shown = "no shift of the input" if found is None else \
                f"{found[0]} cycles, {'inverted' if found[1] else 'not inverted'}"
            say("shift", f"chain {bit}: FAIL, {wrong} of {len(seen)} bits wrong ({unknown} X or Z), "
                         f"expected {chain.length} cycles, seen {shown}")
            failures += 1
        else:
            passed += 1
    say("shift", f"{passed} of {width} chains shift their pattern after exactly their length")
    return failures


if __name__ == "__main__":
    sys.exit(main())
