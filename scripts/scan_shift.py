#!/usr/bin/env python3
import argparse
import collections
import os
import random
import re
import subprocess
import sys

import spare_check

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
OWN_MODELS = ["sim/fakeregfile_128x64.v", "sim/fakeram_256x64.v", "sim/ICGx1_ASAP7_75t_R.v"]
SIMULATE = os.path.join(ROOT, "tools", "scan_shift.sh")

CHAIN_CLOCKS = ["core_clk"] * 6 + ["cap_clk", "hclk"]
CLOCKS = ["core_clk", "cap_clk", "hclk"]
SHIFT_PERIOD_NS = 5.0
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
    r"((?!input\b|output\b|inout\b)[A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)")


class NetlistError(Exception):
    pass


def display(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.top = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.parent = {}
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.parse(path)

    # nets joined by assign statements share one representative
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, number, mark = match.groups()
            if escaped is not None:
                tokens.append(("name", "\\" + escaped))
            elif word is not None:
                tokens.append(("name", word))
            elif number is not None:
                tokens.append(("number", number))
            else:
                tokens.append(("mark", mark))
        self.tokens = tokens
        self.position = 0
        self.statements()
        del self.tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("netlist ends inside a statement")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' (token {self.position})")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def statements(self):
        while self.peek()[0] != "end":
            kind, word = self.take()
            if word == "module":
                if self.top is not None:
                    raise NetlistError("more than one module in the netlist")
                self.top = display(self.take()[1])
                self.skip_statement()
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        self.join(target, source)
            elif word == "endmodule":
                return
            elif kind == "name":
                self.instance(word)
            else:
                raise NetlistError(f"unexpected '{word}' at token {self.position}")

    def declaration(self, word):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()[1]
            if width is not None:
                self.buses[name] = width
            if word != "wire":
                self.ports[name] = (word, width)
            if self.take()[1] == ";":
                return

    def bits(self, name):
        if name not in self.buses:
            return [name]
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # one entry per bit, most significant first; None for a constant
    def expression(self):
        kind, word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            size = re.match(r"(\d*)'", word)
            return [None] * (int(size.group(1)) if size and size.group(1) else 1)
        if kind != "name":
            raise NetlistError(f"unexpected '{word}' in an expression")
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{word}[{msb}]"]
        return self.bits(word)

    def instance(self, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"parameters on an instance of {cell}")
        name = display(self.take()[1])
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            nets = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            pins[pin] = nets
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    # loads and drivers by representative net, once the pin directions are known
    def connect(self, outputs):
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                raise NetlistError(f"no model for {cell} ({name})")
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    table = self.drivers if pin in outputs[cell] else self.loads
                    table[self.find(net)].append((name, bit))
        for port, (direction, _) in self.ports.items():
            for bit in self.bits(port):
                table = self.drivers if direction == "input" else self.loads
                table[self.find(bit)].append((None, bit))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        if len(nets) != 1 or nets[0] is None:
            return None
        return self.find(nets[0])


# cell models: the platform's RVT views stand in for every threshold flavour
def read_models(paths):
    modules = {}
    primitives = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule", text, flags=re.S | re.M):
            modules[match.group(1)] = match.group(0)
    return modules, primitives


def output_pins(text):
    pins = set()
    for direction, msb, lsb, names in DECLARATION.findall(text):
        if direction != "output":
            continue
        for name in re.split(r"\s*,\s*", names.strip()):
            pins.add(name)
    return pins


def write_models(netlist, path):
    platform_files = sorted(os.path.join(CELL_MODELS, name) for name in os.listdir(CELL_MODELS)
                            if name.startswith("asap7sc7p5t_") or name == "empty.v")
    if not platform_files:
        raise NetlistError(f"no cell models in {CELL_MODELS}")
    platform, primitives = read_models(platform_files)
    own_files = [os.path.join(ROOT, name) for name in OWN_MODELS]
    own, _ = read_models(own_files)

    outputs = {}
    texts = []
    for cell in sorted({cell for cell, _ in netlist.instances.values()}):
        if cell in own:
            outputs[cell] = output_pins(own[cell])
            continue
        source = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if source not in platform:
            raise NetlistError(f"no cell model for {cell}")
        text = platform[source]
        if source != cell:
            text = re.sub(r"^(\s*module\s+)" + source + r"\b", r"\g<1>" + cell, text, count=1, flags=re.M)
        outputs[cell] = output_pins(text)
        texts.append("`celldefine\n" + text + "\n`endcelldefine\n")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        handle.write("\n".join(texts))
    return outputs, own_files


# follow a net through buffers and inverters to scan inputs and scan outputs
def endpoints(netlist, net, scan_outputs):
    found = []
    visited = set()
    pending = [(net, 0)]
    while pending:
        net, parity = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name is None:
                if pin in scan_outputs:
                    found.append((None, pin, parity))
                continue
            cell = netlist.cell(name)
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append((name, pin, parity))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = netlist.net(name, "Y")
                if output is not None:
                    pending.append((output, parity ^ (1 if INVERTER.match(cell) else 0)))
    return found


def trace_chain(netlist, number):
    scan_outputs = {f"scan_out[{index}]" for index in range(len(CHAIN_CLOCKS))}
    flops = []
    inversions = 0
    seen = set()
    net = netlist.find(f"scan_in[{number}]")
    while True:
        found = endpoints(netlist, net, scan_outputs)
        where = f"after {flops[-1]}" if flops else f"at scan_in[{number}]"
        if not found:
            return flops, inversions, f"breaks {where}"
        if len(found) > 1:
            names = ", ".join(name or pin for name, pin, _ in found[:4])
            return flops, inversions, f"forks {where} into {names}"
        name, pin, parity = found[0]
        inversions += parity
        if name is None:
            if pin != f"scan_out[{number}]":
                return flops, inversions, f"ends on {pin}"
            return flops, inversions, None
        if name in seen:
            return flops, inversions, f"loops back to {name}"
        seen.add(name)
        flops.append(name)
        net = netlist.net(name, "QN")
        if net is None:
            return flops, inversions, f"breaks at the open QN of {name}"
        inversions += 1


# clock root of a net: back through buffers, inverters and clock gates to a port
def clock_root(netlist, net, roots):
    path = []
    while net not in roots:
        path.append(net)
        if len(path) > 64:
            roots[net] = None
            break
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            roots[net] = None
            break
        name, pin = drivers[0]
        if name is None:
            roots[net] = pin
            break
        cell = netlist.cell(name)
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.net(name, "A")
        elif CLOCK_GATE.match(cell):
            net = netlist.net(name, "CLK")
        else:
            roots[net] = None
            break
        if net is None:
            roots[path[-1]] = None
            break
    root = roots[net] if net is not None else None
    for step in path:
        roots[step] = root
    return root


# scan_en fanout by buffer level, and the scan enable pins it reaches
def enable_tree(netlist):
    levels = []
    reached = {}
    nets = [(netlist.find("scan_en"), 0)]
    visited = set()
    while nets:
        fanouts = []
        following = []
        for net, parity in nets:
            if net in visited:
                continue
            visited.add(net)
            loads = netlist.loads.get(net, [])
            fanouts.append(len(loads))
            for name, pin in loads:
                if name is None:
                    continue
                cell = netlist.cell(name)
                if SCAN_FLOP.match(cell) and pin == "SE":
                    reached[name] = parity
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = netlist.net(name, "Y")
                    if output is not None:
                        following.append((output, parity ^ (1 if INVERTER.match(cell) else 0)))
        if fanouts:
            levels.append(fanouts)
        nets = following
    return levels, reached


def write_testbench(netlist, chains, path, seed):
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for clock in CLOCKS:
        lines.append(f"  logic {clock} = 1'b0;")
    lines += [
        f"  logic [{len(CHAIN_CLOCKS) - 1}:0] scan_in = '0;",
        f"  wire [{len(CHAIN_CLOCKS) - 1}:0] scan_out;",
        "  int finished = 0;",
        "",
    ]

    # every other input rests at zero; scan_en and scan_mode are held for shift
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if port in CLOCKS or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in ("scan_en", "scan_mode"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {netlist.top} dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines += ["  );", ""]

    # the three clocks run at the shift rate, each with its own phase
    half = SHIFT_PERIOD_NS / 2
    for index, clock in enumerate(CLOCKS):
        lines += [
            "  initial begin",
            f"    #{index * 0.8:.1f};",
            f"    forever #{half} {clock} = ~{clock};",
            "  end",
            "",
        ]

    lines += [
        "  task automatic fall(input int clock);",
        "    case (clock)",
    ]
    for index, clock in enumerate(CLOCKS):
        lines.append(f"      {index}: @(negedge {clock});")
    lines += [
        "    endcase",
        "  endtask",
        "",
        "  function automatic logic [31:0] advance(input logic [31:0] state);",
        "    return {1'b0, state[31:1]} ^ (state[0] ? 32'h80200003 : 32'h0);",
        "  endfunction",
        "",
        "  // the first bit is set before the first rising edge, then one bit each falling edge",
        "  task automatic shift(input int chain, input int length, input bit invert, input int clock,",
        "                       input logic [31:0] seed, input int cycles);",
        "    logic [31:0] source;",
        "    logic [31:0] expected;",
        "    logic value;",
        "    int early = 0;",
        "    int wrong = 0;",
        "    source = seed;",
        "    expected = seed;",
        "    scan_in[chain] = source[0];",
        "    source = advance(source);",
        "    for (int edges = 1; edges <= cycles; edges++) begin",
        "      fall(clock);",
        "      value = scan_out[chain];",
        "      if (edges < length) begin",
        "        if (value !== 1'bx) begin",
        "          early++;",
        "          if (early <= 3)",
        "            $display(\"MISMATCH chain %0d: known value %b after %0d of %0d shifts\", chain, value, edges, length);",
        "        end",
        "      end else begin",
        "        if (value !== (expected[0] ^ invert)) begin",
        "          wrong++;",
        "          if (wrong <= 3)",
        "            $display(\"MISMATCH chain %0d: %b after %0d shifts, expected %b\", chain, value, edges, expected[0] ^ invert);",
        "        end",
        "        expected = advance(expected);",
        "      end",
        "      scan_in[chain] = source[0];",
        "      source = advance(source);",
        "    end",
        "    if (early == 0 && wrong == 0)",
        "      $display(\"CHAIN %0d PASS %0d shifts\", chain, cycles);",
        "    else",
        "      $error(\"CHAIN %0d FAIL %0d early, %0d wrong of %0d shifts\", chain, early, wrong, cycles);",
        "    finished++;",
        "  endtask",
        "",
    ]

    longest = 0
    for number, chain in enumerate(chains):
        seed = generator.getrandbits(32) | 1
        cycles = 2 * chain["length"]
        longest = max(longest, cycles)
        lines += [
            "  initial",
            f"    shift({number}, {chain['length']}, 1'b{chain['inversions'] % 2}, "
            f"{CLOCKS.index(chain['clock'])}, 32'h{seed:08x}, {cycles});",
            "",
        ]

    limit = (longest + 10) * SHIFT_PERIOD_NS
    lines += [
        "  initial begin",
        f"    fork",
        f"      wait (finished == {len(chains)});",
        f"      #{limit:.1f};",
        "    join_any",
        f"    if (finished != {len(chains)})",
        "      $error(\"SHIFT TIMEOUT\");",
        "    $display(\"SHIFT END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a layout netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=None, help="folder for the bench, models and log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--spares", help="the spare stage's list, whose flops are counted by chain")
    args = parser.parse_args()

    stem = os.path.splitext(os.path.basename(args.netlist))[0]
    work = args.work or os.path.join("build", "scan_shift", stem)
    os.makedirs(work, exist_ok=True)
    problems = []

    # netlist and cell models
    try:
        netlist = Netlist(args.netlist)
        outputs, own_files = write_models(netlist, os.path.join(work, "cells.v"))
        netlist.connect(outputs)
    except (NetlistError, OSError) as error:
        print(f"scan shift: {error}")
        return 1
    for port in ("scan_en", "scan_mode", "scan_in", "scan_out") + tuple(CLOCKS):
        if port not in netlist.ports:
            print(f"scan shift: the netlist has no port {port}")
            return 1
    scan_flops = sorted(name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell))
    spare_flops = {}
    if args.spares:
        try:
            spare_flops = {spare.name: spare.clock for spare in spare_check.read_list(args.spares).values()
                           if spare.kind == "flop"}
        except spare_check.CheckError as error:
            print(f"scan shift: {error}")
            return 1
        missing = [name for name in spare_flops if name not in netlist.instances]
        if missing or not spare_flops:
            print(f"scan shift: {len(missing)} of {len(spare_flops)} listed spare flops are not in the netlist")
            return 1

    # chains from the netlist
    roots = {}
    chains = []
    owner = {}
    for number, expected_clock in enumerate(CHAIN_CLOCKS):
        chain = {"length": 0, "inversions": 0, "clock": "-", "problems": []}
        chains.append(chain)
        flops, inversions, error = trace_chain(netlist, number)
        if error is not None:
            chain["problems"].append(error)
            for name in flops:
                owner.setdefault(name, number)
            continue
        chain["length"] = len(flops)
        chain["inversions"] = inversions
        clocks = collections.Counter()
        for name in flops:
            if name in owner:
                chain["problems"].append(f"{name} is also on chain {owner[name]}")
            owner[name] = number
            clock = netlist.net(name, "CLK")
            clocks[clock_root(netlist, clock, roots) if clock is not None else None] += 1
        if None in clocks:
            chain["problems"].append(f"{clocks[None]} flops with a clock that can't be traced to a port")
        if len(clocks) > 1:
            chain["problems"].append("crosses clock domains (" + ", ".join(
                f"{clock}: {count}" for clock, count in clocks.most_common()) + ")")
        chain["clock"] = clocks.most_common(1)[0][0] if clocks else "-"
        if chain["clock"] != expected_clock:
            chain["problems"].append(f"runs on {chain['clock']}, planned on {expected_clock}")
        if not flops:
            chain["problems"].append("holds no flop")
        elif ".stage1" in flops[-1]:
            chain["problems"].append(f"ends on a synchronizer's first stage ({flops[-1]})")
        chain["last"] = flops[-1] if flops else None

    for name, clock in sorted(spare_flops.items()):
        if name in owner and CHAIN_CLOCKS[owner[name]] != clock:
            problems.append(f"spare flop {name} of {clock} is on chain {owner[name]} of {CHAIN_CLOCKS[owner[name]]}")
    unchained = [name for name in scan_flops if name not in owner]
    if unchained:
        problems.append(f"{len(unchained)} of {len(scan_flops)} scan flops are on no chain, "
                        f"first {', '.join(unchained[:3])}")

    # scan enable tree
    levels, reached = enable_tree(netlist)
    print("scan_en tree")
    print(f"{'level':>5} {'drivers':>8} {'fanout min':>10} {'mean':>7} {'max':>5}")
    for level, fanouts in enumerate(levels):
        print(f"{level:>5} {len(fanouts):>8} {min(fanouts):>10} {sum(fanouts) / len(fanouts):>7.1f} "
              f"{max(fanouts):>5}")
    missing = [name for name in scan_flops if name not in reached]
    inverted = [name for name in scan_flops if reached.get(name) == 1]
    if missing:
        problems.append(f"{len(missing)} scan flops have SE off the scan_en tree, first {missing[0]}")
    if inverted:
        problems.append(f"{len(inverted)} scan flops see scan_en inverted, first {inverted[0]}")
    if len(levels) < 2:
        problems.append("scan_en drives the scan flops with no buffer tree")
    print()

    # shift simulation
    results = {}
    traced = all(chain["length"] > 0 and chain["clock"] in CLOCKS for chain in chains)
    if args.trace_only:
        problems.append("shift not simulated (trace only)")
    elif not traced:
        problems.append("shift not simulated, since not every chain was traced")
    else:
        bench = os.path.join(work, "scan_shift_tb.sv")
        write_testbench(netlist, chains, bench, args.seed)
        files = os.path.join(work, "files.f")
        with open(files, "w") as handle:
            for path in [os.path.join(work, "cells.v")] + own_files + [os.path.abspath(args.netlist), bench]:
                handle.write(os.path.abspath(path) + "\n")
        log = os.path.join(work, "scan_shift.log")
        if os.path.exists(log):
            os.remove(log)
        try:
            status = subprocess.run(["sh", SIMULATE, log, files], check=False, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            status = "a time-out"
        lines = []
        if os.path.exists(log):
            with open(log, errors="replace") as handle:
                lines = [line.rstrip("\n") for line in handle]
        for line in lines:
            match = re.search(r"CHAIN (\d+) (PASS|FAIL)", line)
            if match:
                results[int(match.group(1))] = match.group(2)
            if line.startswith("MISMATCH"):
                print(line)
        if status != 0:
            problems.append(f"the simulator ended with {status}, see {log}")
        if not any("SHIFT END" in line for line in lines):
            problems.append(f"the simulation did not finish, see {log}")
        if any("SHIFT TIMEOUT" in line for line in lines):
            problems.append("the simulation timed out")

    # table
    spare_column = f" {'spares':>6}" if spare_flops else ""
    print(f"{'chain':>5}  {'clock':<9} {'length':>6}{spare_column} {'inversions':>10}  result")
    for number, chain in enumerate(chains):
        result = results.get(number, "not run" if args.trace_only or not traced else "FAIL")
        if chain["problems"]:
            result = "FAIL"
        spares = f" {sum(1 for name in spare_flops if owner.get(name) == number):>6}" if spare_flops else ""
        print(f"{number:>5}  {chain['clock']:<9} {chain['length']:>6}{spares} {chain['inversions']:>10}  {result}")
        problems.extend(f"chain {number}: {problem}" for problem in chain["problems"])
        if result == "FAIL" and not chain["problems"]:
            problems.append(f"chain {number}: shift failed")
    total = sum(chain["length"] for chain in chains)
    print(f"{len(scan_flops)} scan flops, {total} on chains")
    if spare_flops:
        print(f"{len(spare_flops)} spare flops, {sum(1 for name in spare_flops if name in owner)} on chains")

    if problems:
        for problem in problems:
            print(f"scan shift: {problem}")
        print(f"scan shift FAILED on {args.netlist}")
        return 1
    print(f"scan shift passed on {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
