#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import subprocess
import sys
from dataclasses import dataclass

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
MACRO_LEFS = ["fakeregfile_128x64.lef", "fakeram_256x64.lef"]
CELL_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")

FLAVOUR = "_ASAP7_75t_L"
GROUP_KINDS = {
    "flop": "SDFHx1",
    "nand2_0": "NAND2xp33",
    "nand2_1": "NAND2xp33",
    "nor2_0": "NOR2xp33",
    "nor2_1": "NOR2xp33",
    "inv_0": "INVxp33",
    "inv_1": "INVxp33",
    "aoi22": "AOI22xp33",
    "oai22": "OAI22xp33",
    "xor2": "XOR2xp5",
    "buf_0": "BUFx2",
    "buf_1": "BUFx2",
    "delay": "HB1xp67",
    "tie_low": "TIELOx1",
    "tie_high": "TIEHIx1",
}
FAMILIES = ("flop", "nand2", "nor2", "inv", "aoi22", "oai22", "xor2", "buf", "delay")
TIE_OUTPUTS = {"tie_low": ("L", "low"), "tie_high": ("H", "high")}
CHAIN_CLOCKS = ["core_clk"] * 6 + ["cap_clk", "hclk"]
CLOCK_PORTS = ("core_clk", "cap_clk", "hclk")
GRIDS = ("L", "control")
STATUSES = ("placed", "moved", "dropped")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

LIST_HEADER = ["name", "group", "kind", "master", "x", "y", "orient", "clock"]
POINTS_HEADER = ["grid", "point_x", "point_y", "group", "group_x", "group_y", "distance", "status", "reason"]
GRID_LINE = re.compile(r"^# grid (\S+) pitch (\d+\.?\d*) box (-?\d+\.?\d*) (-?\d+\.?\d*) (-?\d+\.?\d*) (-?\d+\.?\d*)$")

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")

DEF_ESCAPE = re.compile(r"\\(.)")
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DEF_COMPONENT = re.compile(r"\n[ \t]*-[ \t]+(\S+)[ \t]+(\S+)([^;]*);")
DEF_NET = re.compile(r"\n[ \t]*-[ \t]+(\S+)([^+;]*)")
DEF_PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s(){},]+)?\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)

# points, centres and distances in the files are rounded to 1 nm
TOLERANCE = 0.002


class CheckError(Exception):
    pass


@dataclass
class Spare:
    name: str
    group: str
    kind: str
    master: str
    x: int
    y: int
    orient: str
    clock: str

    @property
    def family(self):
        return re.sub(r"_\d+$", "", self.kind)


@dataclass
class Point:
    grid: str
    x: float
    y: float
    group: str
    group_x: float
    group_y: float
    distance: float
    status: str
    reason: str


def read_lines(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def read_list(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != LIST_HEADER:
        raise CheckError(f"{path}: the first line is not the header {' '.join(LIST_HEADER)}")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        try:
            name, group, kind, master, x, y, orient, clock = line.split("\t")
            if not re.fullmatch(r"\d{3}", group) or orient not in ORIENTS or clock not in CLOCK_PORTS + ("-",):
                raise ValueError(line)
            spare = Spare(name, group, kind, master, int(x), int(y), orient, clock)
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        if name in spares:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        spares[name] = spare
    if not spares:
        raise CheckError(f"{path}: no spare listed")
    return spares


def read_points(path):
    grids = {}
    points = []
    header = False
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#"):
            match = GRID_LINE.match(line)
            if not match or header or match.group(1) not in GRIDS or match.group(1) in grids:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
            grids[match.group(1)] = (float(match.group(2)), tuple(float(value) for value in match.groups()[2:]))
            continue
        if not header:
            if line.split("\t") != POINTS_HEADER:
                raise CheckError(f"{path}:{number}: expected the header {' '.join(POINTS_HEADER)}")
            header = True
            continue
        try:
            grid, x, y, group, group_x, group_y, distance, status, reason = line.split("\t")
            if grid not in GRIDS or not re.fullmatch(r"\d{3}", group) or status not in STATUSES or not reason:
                raise ValueError(line)
            point = Point(grid, float(x), float(y), group, float(group_x), float(group_y), float(distance),
                          status, reason)
            if not all(math.isfinite(value) for value in (point.x, point.y, point.group_x, point.group_y,
                                                          point.distance)):
                raise ValueError(line)
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        points.append(point)
    for grid in GRIDS:
        if grid not in grids:
            raise CheckError(f"{path}: no '# grid {grid}' line")
        if not any(point.grid == grid for point in points):
            raise CheckError(f"{path}: no points of grid {grid}")
    if not header:
        raise CheckError(f"{path}: no header line")
    return grids, points


def read_lefs():
    masters = {}
    for name in CELL_LEFS + MACRO_LEFS:
        path = os.path.join(PLATFORM, "lef", name)
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and macro["class"] is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and pin and words[1:] == [pin]:
                    pin = None
    if not masters:
        raise CheckError(f"no LEF cells under {PLATFORM}")
    return masters


# The kit's cell LEFs give no pin directions, so the outputs come from its cell models, whose
# RVT views stand in for every flavour. Macro pins take the direction that their LEF gives.
def read_outputs(masters):
    models = {}
    names = [name for name in sorted(os.listdir(CELL_MODELS)) if name.startswith("asap7sc7p5t_")] \
        if os.path.isdir(CELL_MODELS) else []
    if not names:
        raise CheckError(f"no cell models in {CELL_MODELS}")
    for name in names:
        with open(os.path.join(CELL_MODELS, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M):
            outputs = set()
            for names_text in re.findall(r"^\s*output\s+(?:wire\s+|reg\s+)?([^;]+);", match.group(2), flags=re.M):
                outputs.update(word.strip() for word in names_text.split(","))
            models[match.group(1)] = outputs
    outputs = {}
    for master, macro in masters.items():
        if macro["class"] == "BLOCK":
            outputs[master] = {pin for pin, data in macro["pins"].items() if data["direction"] == "OUTPUT"}
        else:
            model = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", master)
            if model in models:
                outputs[master] = models[model]
            elif all(data["use"] in ("POWER", "GROUND") for data in macro["pins"].values()):
                outputs[master] = set()
    return outputs


def def_name(text):
    return DEF_ESCAPE.sub(lambda match: match.group(1), text) if "\\" in text else text


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        header = re.search(rf"^{name} (\d+) ;\n", text, flags=re.M)
        end = text.find(f"\nEND {name}\n", header.end() - 1) if header else -1
        if end < 0:
            raise CheckError(f"{path}: no complete {name} section")
        sections[name] = (int(header.group(1)), text[header.end() - 1:end + 1])

    declared, body = sections["COMPONENTS"]
    components = {}
    for match in DEF_COMPONENT.finditer(body):
        placement = DEF_PLACEMENT.search(match.group(3))
        name = def_name(match.group(1))
        if placement:
            components[name] = (match.group(2), int(placement.group(2)), int(placement.group(3)), placement.group(4),
                                placement.group(1))
        else:
            components[name] = (match.group(2), None, None, None, "UNPLACED")
    statements = body.count(";")
    if not len(components) == statements == declared:
        raise CheckError(f"{path}: {len(components)} components read of {statements} statements, "
                         f"the header says {declared}")

    # only the connections before a net's first option are read
    declared, body = sections["NETS"]
    spare_pins = collections.defaultdict(dict)
    spare_nets = collections.defaultdict(set)
    count = 0
    for match in DEF_NET.finditer(body):
        count += 1
        net = def_name(match.group(1))
        connections = match.group(2)
        if "spare_" not in connections and not net.startswith("spare_"):
            continue
        for instance, pin in DEF_CONNECTION.findall(connections):
            instance = def_name(instance)
            if instance.startswith("spare_"):
                spare_pins[instance][def_name(pin)] = net
            if net.startswith("spare_"):
                spare_nets[net].add((instance, def_name(pin)))
    if count != declared:
        raise CheckError(f"{path}: {count} nets, the header says {declared}")
    return int(units.group(1)), components, spare_pins, spare_nets


class Netlist:
    def __init__(self, path, outputs):
        self.ports = {}
        self.instances = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.alias = {}
        self.read(path)
        self.connect(outputs)

    @staticmethod
    def name(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def nets_of(self, text):
        if text.startswith("{"):
            return [None if word.strip()[:1].isdigit() or word.strip()[:1] == "'" else self.name(word)
                    for word in text[1:-1].split(",")]
        if text[0].isdigit() or text[0] == "'":
            return [None]
        return [text[1:] if text[0] == "\\" else text]

    def read(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statements = text.split(";")
        if not statements or statements[-1].strip() != "endmodule":
            raise CheckError(f"{path}: the netlist does not end with endmodule")
        module = False
        for statement in statements[:-1]:
            statement = statement.strip()
            if statement.startswith("endmodule"):
                raise CheckError(f"{path}: more than one module")
            word = statement.split(None, 1)[0] if statement else ""
            if word == "module":
                if module:
                    raise CheckError(f"{path}: more than one module")
                module = True
                continue
            if not module:
                raise CheckError(f"{path}: unparsed statement before the module: {statement[:80]}")
            if word in ("input", "output", "inout", "wire"):
                match = DECLARATION.match(statement)
                if not match:
                    raise CheckError(f"{path}: unparsed declaration: {statement[:80]}")
                direction, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = self.name(name)
                    if direction == "wire":
                        continue
                    if msb is None:
                        self.ports[name] = direction
                    else:
                        step = -1 if int(msb) >= int(lsb) else 1
                        for index in range(int(msb), int(lsb) + step, step):
                            self.ports[f"{name}[{index}]"] = direction
            elif word == "assign":
                match = re.fullmatch(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)", statement)
                if not match:
                    raise CheckError(f"{path}: unparsed assign: {statement[:80]}")
                self.alias[self.name(match.group(1))] = self.name(match.group(2))
            else:
                match = INSTANCE.match(statement)
                if not match:
                    raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
                cell, name, body = match.group(1), self.name(match.group(2)), match.group(3)
                found = PIN.findall(body)
                if not body.count("(") == body.count(")") == len(found):
                    raise CheckError(f"{path}: unparsed connections of {name}")
                pins = {pin: self.nets_of(net) for pin, net in found if net}
                if name in self.instances:
                    raise CheckError(f"{path}: instance {name} appears twice")
                self.instances[name] = (cell, pins)
        if not module or not self.instances:
            raise CheckError(f"{path}: no module with instances")

    def connect(self, outputs):
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                raise CheckError(f"no pin directions for {cell} ({name})")
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    table = self.drivers if pin in outputs[cell] or bit in outputs[cell] else self.loads
                    table[self.find(net)].append((name, bit))
        for port, direction in self.ports.items():
            table = self.drivers if direction == "input" else self.loads
            table[self.find(port)].append((None, port))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        if len(nets) != 1 or nets[0] is None:
            return None
        return self.find(nets[0])


class Problems:
    def __init__(self):
        self.by_check = collections.OrderedDict()

    def add(self, check, text):
        self.by_check.setdefault(check, []).append(text)

    def count(self, check=None):
        if check is None:
            return sum(len(texts) for texts in self.by_check.values())
        return len(self.by_check.get(check, []))


def scheduled_pins(schedule):
    if not os.path.isfile(schedule):
        raise CheckError(f"missing file {schedule}")
    script = (f"source {{{schedule}}}\n"
              "foreach {group clock master pin offset} $scheduled_groups {puts \"$master $pin\"}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    pins = {tuple(line.split()) for line in result.stdout.splitlines() if len(line.split()) == 2}
    if result.returncode != 0 or not pins:
        raise CheckError(f"{schedule}: no scheduled groups read ({result.stderr.strip()[:80]})")
    return pins


def centre(masters, master, x, y, orient, units):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# clock port of a sink net, back through buffers, inverters and clock gates
def trace_clock(netlist, net, cache):
    path = []
    gates = []
    inversions = 0
    root = None
    fault = None
    while net is not None:
        if net in cache:
            cached_root, cached_gates, cached_inversions, fault = cache[net]
            root = cached_root
            gates += cached_gates
            inversions += cached_inversions
            break
        path.append((net, list(gates), inversions))
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            fault = f"net {net} has {len(drivers)} drivers"
            break
        instance, pin = drivers[0]
        if instance is None:
            root = pin
            break
        cell = netlist.cell(instance)
        if CLOCK_GATE.match(cell):
            gates.append(instance)
            net = netlist.net(instance, "CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            inversions += 1 if INVERTER.match(cell) else 0
            net = netlist.net(instance, "A")
        else:
            fault = f"net {net} is driven by {instance} ({cell})"
            break
        if net is None:
            fault = f"{instance} has no input net"
        if len(path) > 200:
            fault = "the trace loops"
            break
    for step, before_gates, before_inversions in path:
        cache[step] = (root, gates[len(before_gates):], inversions - before_inversions, fault)
    return root, gates, inversions, fault


# one step of a chain: the scan inputs and scan outputs that a net reaches through buffers
# and inverters, and any other load on the way
def chain_step(netlist, net, scan_outputs):
    found = []
    others = []
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                (found if pin in scan_outputs else others).append((instance, pin))
                continue
            cell = netlist.cell(instance)
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append((instance, pin))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = netlist.net(instance, "Y")
                if output is not None:
                    pending.append(output)
            else:
                others.append((instance, pin))
    return found, others


def trace_chains(netlist):
    scan_outputs = {f"scan_out[{index}]" for index in range(len(CHAIN_CLOCKS))}
    chains = []
    for number in range(len(CHAIN_CLOCKS)):
        flops = []
        fault = None
        seen = set()
        net = netlist.find(f"scan_in[{number}]")
        while True:
            found, _ = chain_step(netlist, net, scan_outputs)
            where = f"after {flops[-1]}" if flops else f"at scan_in[{number}]"
            if len(found) != 1:
                fault = f"breaks {where}" if not found else \
                    f"forks {where} into {', '.join(name or pin for name, pin in found[:3])}"
                break
            name, pin = found[0]
            if name is None:
                if pin != f"scan_out[{number}]":
                    fault = f"ends on {pin}"
                break
            if name in seen:
                fault = f"loops back to {name}"
                break
            seen.add(name)
            flops.append(name)
            net = netlist.net(name, "QN")
            if net is None:
                fault = f"breaks at the open QN of {name}"
                break
        chains.append((flops, fault))
    return chains


# The control grid takes the L grid's points inside it as its own, so its lattice is both lists'
# points within half its pitch of its box.
def lattice_points(grid, grids, points):
    if grid == "L":
        return [point for point in points if point.grid == "L"]
    pitch, box = grids[grid]
    margin = pitch / 2 + TOLERANCE
    return [point for point in points if point.grid == grid or (
        box[0] - margin <= point.x <= box[2] + margin and box[1] - margin <= point.y <= box[3] + margin)]


def nearest(cells, targets, chunk=4096):
    distances = numpy.full(len(cells), numpy.inf)
    if len(targets) == 0:
        return distances
    for start in range(0, len(cells), chunk):
        block = cells[start:start + chunk]
        dx = block[:, 0, None] - targets[None, :, 0]
        dy = block[:, 1, None] - targets[None, :, 1]
        distances[start:start + chunk] = numpy.sqrt((dx * dx + dy * dy).min(axis=1))
    return distances


def check_structure(spares, points, masters, problems):
    groups = collections.defaultdict(dict)
    for spare in spares.values():
        if spare.kind not in GROUP_KINDS:
            problems.add("groups", f"{spare.name}: unknown kind {spare.kind}")
            continue
        if spare.name != f"spare_{spare.group}_{spare.kind}":
            problems.add("groups", f"{spare.name}: the name does not follow spare_{spare.group}_{spare.kind}")
        if spare.kind in groups[spare.group]:
            problems.add("groups", f"group {spare.group}: two cells of kind {spare.kind}")
        groups[spare.group][spare.kind] = spare
        if spare.master != GROUP_KINDS[spare.kind] + FLAVOUR:
            problems.add("groups", f"{spare.name}: master {spare.master}, expected {GROUP_KINDS[spare.kind] + FLAVOUR}")
        elif spare.master not in masters:
            problems.add("groups", f"{spare.name}: master {spare.master} is not in the kit's LEF")
        if (spare.kind == "flop") != (spare.clock != "-"):
            problems.add("groups", f"{spare.name}: clock '{spare.clock}' listed for a {spare.kind}")
    for group, cells in sorted(groups.items()):
        missing = [kind for kind in GROUP_KINDS if kind not in cells]
        if missing:
            problems.add("groups", f"group {group}: {len(cells)} cells listed, no {', '.join(missing)}")

    served = {point.group for point in points if point.status != "dropped"}
    for group in sorted(served - set(groups)):
        problems.add("groups", f"group {group}: in the points list, but no spare of it is listed")
    for group in sorted(set(groups) - served):
        problems.add("groups", f"group {group}: listed, but no placed or moved point made it")
    for point in points:
        if point.status == "dropped" and point.group not in groups:
            problems.add("groups", f"dropped point ({point.x:.3f}, {point.y:.3f}) is served by unknown group "
                         f"{point.group}")
    return groups


def group_centres(groups, masters, units):
    centres = {}
    for group, cells in groups.items():
        boxes = []
        for spare in cells.values():
            if spare.master not in masters:
                continue
            width, height = masters[spare.master]["size"]
            boxes.append((spare.x / units, spare.y / units, spare.x / units + width, spare.y / units + height))
        if boxes:
            centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return centres


def check_points(points, centres, problems):
    for point in points:
        where = f"{point.grid} point ({point.x:.3f}, {point.y:.3f})"
        if point.group in centres:
            gx, gy = centres[point.group]
            if abs(gx - point.group_x) > TOLERANCE or abs(gy - point.group_y) > TOLERANCE:
                problems.add("groups", f"{where}: group {point.group} centre ({point.group_x:.3f}, "
                             f"{point.group_y:.3f}) in the points list, ({gx:.3f}, {gy:.3f}) from its cells")
        distance = math.hypot(point.group_x - point.x, point.group_y - point.y)
        if abs(distance - point.distance) > TOLERANCE:
            problems.add("groups", f"{where}: distance {point.distance:.3f} listed, {distance:.3f} to its "
                         f"group's centre")


def check_placement(spares, groups, components, problems):
    for group, cells in sorted(groups.items()):
        absent = [spare for spare in cells.values() if spare.name not in components]
        if absent and len(absent) == len(cells):
            problems.add("placement", f"group {group}: missing from the final DEF (none of its {len(cells)} cells)")
            continue
        for spare in absent:
            problems.add("placement", f"{spare.name}: missing from the final DEF")
        for spare in cells.values():
            if spare.name not in components:
                continue
            master, x, y, orient, status = components[spare.name]
            if master != spare.master:
                problems.add("placement", f"{spare.name}: {master} in the final DEF, listed as {spare.master}")
            if (x, y, orient) != (spare.x, spare.y, spare.orient):
                problems.add("placement", f"{spare.name}: moved, at ({x}, {y}) {orient} in the final DEF, "
                             f"listed at ({spare.x}, {spare.y}) {spare.orient}")
    extra = sorted(name for name in components if name.startswith("spare_") and name not in spares)
    for name in extra:
        problems.add("placement", f"{name}: in the final DEF with the spare prefix, but not listed")


def check_netlist(spares, netlist, spare_pins, spare_nets, components, problems):
    for spare in spares.values():
        if spare.name not in netlist.instances:
            if spare.name in components:
                problems.add("netlist", f"{spare.name}: in the final DEF, missing from the netlist")
            continue
        cell, pins = netlist.instances[spare.name]
        if cell != spare.master:
            problems.add("netlist", f"{spare.name}: {cell} in the netlist, listed as {spare.master}")
        if spare.name not in components:
            problems.add("netlist", f"{spare.name}: in the netlist, missing from the final DEF")
            continue
        netlist_pins = {(spare.name, pin): netlist.find(nets[0]) for pin, nets in pins.items()
                        if len(nets) == 1 and nets[0]}
        def_pins = {(spare.name, pin): net for pin, net in spare_pins.get(spare.name, {}).items()}
        for key in sorted(set(netlist_pins) | set(def_pins)):
            if netlist_pins.get(key) != def_pins.get(key):
                problems.add("netlist", f"{key[0]}/{key[1]}: on {def_pins.get(key, 'no net')} in the final DEF, "
                             f"on {netlist_pins.get(key, 'no net')} in the netlist")
    extra = sorted(name for name in netlist.instances if name.startswith("spare_") and name not in spares)
    for name in extra:
        problems.add("netlist", f"{name}: in the netlist with the spare prefix, but not listed")
    for net, members in sorted(spare_nets.items()):
        in_netlist = {(instance or "PIN", pin) for instance, pin in
                      netlist.drivers.get(net, []) + netlist.loads.get(net, [])}
        if members != in_netlist:
            problems.add("netlist", f"net {net}: {len(members)} pins in the final DEF, "
                         f"{len(in_netlist)} in the netlist")


def check_ties(groups, netlist, masters, outputs, problems):
    tie_group = {}
    for group in groups:
        for level in ("low", "high"):
            tie_group[f"spare_{group}_{level}"] = group
    for group, cells in sorted(groups.items()):
        for kind, (pin, level) in TIE_OUTPUTS.items():
            spare = cells.get(kind)
            net = f"spare_{group}_{level}"
            if spare is None or spare.name not in netlist.instances:
                continue
            drivers = netlist.drivers.get(net, [])
            if drivers != [(spare.name, pin)]:
                problems.add("ties", f"net {net}: driven by {', '.join(f'{i}/{p}' for i, p in drivers) or 'nothing'}, "
                             f"not {spare.name}/{pin} alone")
            for instance, load in netlist.loads.get(net, []):
                if instance is None or not instance.startswith(f"spare_{group}_"):
                    problems.add("ties", f"net {net}: also feeds {instance or 'port'}/{load}, outside its group")

        for kind, spare in sorted(cells.items()):
            if kind in TIE_OUTPUTS or spare.name not in netlist.instances:
                continue
            cell, pins = netlist.instances[spare.name]
            inputs = [pin for pin, data in sorted(masters[cell]["pins"].items())
                      if data["use"] == "SIGNAL" and pin not in outputs[cell]]
            tied = ["D"] if kind == "flop" else inputs
            for pin in tied:
                net = netlist.net(spare.name, pin)
                own = (f"spare_{group}_low",) if kind == "flop" else (f"spare_{group}_low", f"spare_{group}_high")
                if net in own:
                    continue
                if net is None:
                    problems.add("ties", f"{spare.name}/{pin}: untied, no net")
                elif net in tie_group:
                    problems.add("ties", f"{spare.name}/{pin}: tied to group {tie_group[net]}'s net {net}, "
                                 f"not its own group's")
                else:
                    problems.add("ties", f"{spare.name}/{pin}: on net {net}, not its group's tie "
                                 f"({' or '.join(own)})")
            if kind == "flop":
                continue
            for pin in sorted(outputs[cell]):
                net = netlist.net(spare.name, pin)
                if net is None:
                    continue
                loads = [entry for entry in netlist.loads.get(net, [])] + \
                        [entry for entry in netlist.drivers.get(net, []) if entry != (spare.name, pin)]
                if loads:
                    names = ", ".join(f"{instance or 'port'}/{load}" for instance, load in loads[:3])
                    problems.add("outputs", f"{spare.name}/{pin}: output loaded by {names}")


def check_flops(groups, netlist, chains, schedule_pins, problems):
    cache = {}
    parity = collections.defaultdict(collections.Counter)
    for name, (cell, pins) in netlist.instances.items():
        if SCAN_FLOP.match(cell) and not name.startswith("spare_"):
            net = netlist.net(name, "CLK")
            root, gates, inversions, fault = trace_clock(netlist, net, cache)
            if root and not gates and not fault:
                parity[root][inversions % 2] += 1

    chain_of = {}
    for number, (flops, fault) in enumerate(chains):
        for position, name in enumerate(flops):
            chain_of[name] = (number, position)
    scan_outputs = {f"scan_out[{index}]" for index in range(len(CHAIN_CLOCKS))}

    rows = []
    for group, cells in sorted(groups.items()):
        spare = cells.get("flop")
        if spare is None or spare.name not in netlist.instances:
            continue
        row = {"name": spare.name, "clock": spare.clock, "chain": "-", "leaf": "-"}
        rows.append(row)
        net = netlist.net(spare.name, "CLK")
        if net is None:
            problems.add("clocks", f"{spare.name}/CLK: no net")
            continue
        row["leaf"] = net
        root, gates, inversions, fault = trace_clock(netlist, net, cache)
        if fault:
            problems.add("clocks", f"{spare.name}/CLK: the clock trace stops, {fault}")
        elif root != spare.clock:
            problems.add("clocks", f"{spare.name}/CLK: traced to {root}, listed on {spare.clock}")
        if gates:
            problems.add("clocks", f"{spare.name}/CLK: on a gated leaf, behind clock gate {gates[0]} "
                         f"({netlist.cell(gates[0])}) on the way to {root or spare.clock}")
        elif root in parity and parity[root] and inversions % 2 != parity[root].most_common(1)[0][0]:
            problems.add("clocks", f"{spare.name}/CLK: {inversions} inversions from {root}, unlike the clock's "
                         f"other ungated registers")
        scheduled = [(instance, pin) for instance, pin in netlist.loads.get(net, [])
                     if instance is not None and (netlist.cell(instance), pin) in schedule_pins]
        if scheduled:
            problems.add("clocks", f"{spare.name}/CLK: leaf net {net} also clocks scheduled sink "
                         f"{scheduled[0][0]}/{scheduled[0][1]}")

        enable = netlist.net(spare.name, "SE")
        root, gates, inversions, fault = trace_clock(netlist, enable, {}) if enable else (None, [], 0, "no net")
        if root != "scan_en" or gates or inversions % 2:
            problems.add("scan", f"{spare.name}/SE: not on the scan_en tree ({fault or root})")

        if spare.name not in chain_of:
            problems.add("scan", f"{spare.name}: on no scan chain")
            continue
        number, position = chain_of[spare.name]
        row["chain"] = f"{number}:{position}"
        if CHAIN_CLOCKS[number] != spare.clock:
            problems.add("scan", f"{spare.name}: on chain {number} of {CHAIN_CLOCKS[number]}, clocked by {spare.clock}")
        output = netlist.net(spare.name, "QN")
        if output is not None:
            _, others = chain_step(netlist, output, scan_outputs)
            if others:
                names = ", ".join(f"{instance or 'port'}/{pin}" for instance, pin in others[:3])
                problems.add("scan", f"{spare.name}/QN: drives {names} besides its chain link")
    return rows


def run(list_file, points_file, def_file, netlist_file, schedule, problems):
    spares = read_list(list_file)
    grids, points = read_points(points_file)
    masters = read_lefs()
    outputs = read_outputs(masters)
    schedule_pins = scheduled_pins(schedule)
    units, components, spare_pins, spare_nets = read_def(def_file)
    netlist = Netlist(netlist_file, outputs)

    groups = check_structure(spares, points, masters, problems)
    centres = group_centres(groups, masters, units)
    check_points(points, centres, problems)
    check_placement(spares, groups, components, problems)
    check_netlist(spares, netlist, spare_pins, spare_nets, components, problems)
    check_ties(groups, netlist, masters, outputs, problems)
    chains = trace_chains(netlist)
    for number, (flops, fault) in enumerate(chains):
        if fault:
            problems.add("scan", f"chain {number} {fault}")
    flops = check_flops(groups, netlist, chains, schedule_pins, problems)

    # standard cells and their centres
    cell_area = 0.0
    spare_area = 0.0
    cell_centres = []
    cell_names = []
    for name, (master, x, y, orient, status) in components.items():
        if master not in masters:
            raise CheckError(f"{def_file}: no LEF size for {master} ({name})")
        if masters[master]["class"] == "BLOCK" or PHYSICAL.match(master):
            continue
        width, height = masters[master]["size"]
        cell_area += width * height
        if name.startswith("spare_"):
            spare_area += width * height
            continue
        if x is None:
            problems.add("distances", f"{name}: unplaced in the final DEF")
            continue
        cell_centres.append(centre(masters, master, x, y, orient, units))
        cell_names.append(name)
    if not cell_centres:
        raise CheckError(f"{def_file}: no standard cells")
    cells = numpy.array(cell_centres)

    # distance from every cell to the nearest spare of each kind, over the L and the control box
    spare_centres = collections.defaultdict(list)
    for spare in spares.values():
        if spare.name in components and spare.family in FAMILIES and components[spare.name][1] is not None:
            master, x, y, orient, status = components[spare.name]
            spare_centres[spare.family].append(centre(masters, master, x, y, orient, units))
    offsets = {}
    for family in FAMILIES:
        worst = 0.0
        for group, cells_of_group in groups.items():
            if group not in centres:
                continue
            gx, gy = centres[group]
            members = [centre(masters, spare.master, spare.x, spare.y, spare.orient, units)
                       for spare in cells_of_group.values() if spare.family == family and spare.master in masters]
            if members:
                worst = max(worst, min(math.hypot(x - gx, y - gy) for x, y in members))
        offsets[family] = worst
    _, control_box = grids["control"]
    inside = (cells[:, 0] >= control_box[0]) & (cells[:, 0] <= control_box[2]) & \
             (cells[:, 1] >= control_box[1]) & (cells[:, 1] <= control_box[3])
    domains = {"L": numpy.ones(len(cells), dtype=bool), "control": inside}
    names = numpy.array(cell_names)
    measured = {family: nearest(cells, numpy.array(spare_centres[family])) for family in FAMILIES}
    distances = []
    for grid in GRIDS:
        pitch, _ = grids[grid]
        mask = domains[grid]
        if not mask.any():
            problems.add("distances", f"grid {grid}: no standard cell in its box")
            continue
        lattice = lattice_points(grid, grids, points)
        reach = float(nearest(cells[mask], numpy.array([(point.x, point.y) for point in lattice])).max())
        largest_move = max(point.distance for point in lattice)
        for family in FAMILIES:
            within = measured[family][mask]
            worst = int(numpy.argmax(within))
            bound = max(pitch / math.sqrt(2), reach) + largest_move + offsets[family]
            row = {
                "grid": grid, "family": family, "cells": int(mask.sum()), "spares": len(spare_centres[family]),
                "largest": float(within[worst]), "cell": names[mask][worst], "at": tuple(cells[mask][worst]),
                "median": float(numpy.median(within)), "high": float(numpy.percentile(within, 99)),
                "plan_bound": pitch / math.sqrt(2) + largest_move,
                "half_diagonal": pitch / math.sqrt(2), "reach": reach, "move": largest_move,
                "offset": offsets[family], "bound": bound,
            }
            distances.append(row)
            if not row["largest"] <= bound + 1e-6:
                problems.add("distances", f"{family} over {grid}: {row['largest']:.2f} um from {row['cell']} "
                             f"at ({row['at'][0]:.2f}, {row['at'][1]:.2f}) to the nearest spare {family}, "
                             f"bound {bound:.2f} um")
    return {
        "groups": len(groups), "spares": len(spares),
        "components": sum(1 for name in components if name.startswith("spare_")),
        "cell_area": cell_area, "spare_area": spare_area, "grids": grids, "points": points,
        "distances": distances, "flops": flops, "chains": chains,
    }


def report(figures, problems):
    points = figures["points"]
    print(f"{'check':<12} {'figure':<66} result")
    counts = collections.Counter((point.grid, point.status) for point in points)
    share = 100.0 * figures["spare_area"] / figures["cell_area"] if figures["cell_area"] else float("nan")
    domains = collections.Counter(flop["clock"] for flop in figures["flops"])
    rows = [
        ("groups", f"{figures['groups']} groups, {figures['spares']} spares listed, "
                   f"{figures['components']} in the final DEF", "groups"),
        ("placement", "master, place and orientation as listed", "placement"),
        ("netlist", "netlist and DEF agree on every spare pin", "netlist"),
        ("ties", "every tied input on its own group's tie net", "ties"),
        ("outputs", "no combinational spare output loaded", "outputs"),
        ("clocks", "flops ungated, unscheduled, " + ", ".join(f"{clock} {count}" for clock, count in
                                                              sorted(domains.items())), "clocks"),
        ("scan", "flops on chains of their own clock, QN on the link alone", "scan"),
        ("distances", "largest distance to each kind of spare within its bound", "distances"),
        ("area", f"spares {figures['spare_area']:.1f} of {figures['cell_area']:.1f} um2 "
                 f"standard-cell area ({share:.2f}%)", None),
    ]
    for check, figure, key in rows:
        result = "figure" if key is None else ("ok" if problems.count(key) == 0 else f"FAIL {problems.count(key)}")
        print(f"{check:<12} {figure:<66} {result}")
    print()

    print("grid points")
    for grid in GRIDS:
        pitch, box = figures["grids"][grid]
        print(f"  {grid:<8} pitch {pitch:g} um, box {' '.join(f'{value:g}' for value in box)}, "
              + ", ".join(f"{status} {counts[(grid, status)]}" for status in STATUSES))
    print()

    print("chains")
    lengths = " ".join(str(len(flops)) for flops, _ in figures["chains"])
    spare_counts = collections.Counter(flop["chain"].split(":")[0] for flop in figures["flops"] if flop["chain"] != "-")
    print(f"  lengths {lengths}")
    print(f"  spare flops {' '.join(str(spare_counts[str(number)]) for number in range(len(CHAIN_CLOCKS)))}")
    print()

    print("largest distance in um from a standard cell to the nearest spare of each kind")
    print(f"  {'kind':<7} {'grid':<8} {'cells':>6} {'spares':>6} {'median':>6} {'99%':>6} {'largest':>7} "
          f"{'pitch/sqrt2':>11} {'reach':>6} {'move':>6} {'in group':>8} {'bound':>6} {'plan':>6}  {'result':<6} "
          f"farthest cell")
    for row in figures["distances"]:
        result = "ok" if row["largest"] <= row["bound"] + 1e-6 else "FAIL"
        print(f"  {row['family']:<7} {row['grid']:<8} {row['cells']:>6} {row['spares']:>6} {row['median']:>6.2f} "
              f"{row['high']:>6.2f} {row['largest']:>7.2f} {row['half_diagonal']:>11.2f} {row['reach']:>6.2f} "
              f"{row['move']:>6.2f} {row['offset']:>8.2f} {row['bound']:>6.2f} {row['plan_bound']:>6.2f}  "
              f"{result:<6} {row['cell']} ({row['at'][0]:.2f}, {row['at'][1]:.2f})")
    print("  bound = max(pitch/sqrt2, reach) + move + in group, where reach is the largest distance from a cell to "
          "its nearest grid point, move the largest point distance of the grid and in group the largest distance "
          "from a group's centre to its nearest cell of the kind; plan = pitch/sqrt2 + move, for comparison")
    print()

    print("moved and dropped points")
    shifted = sorted((point for point in points if point.status != "placed"),
                     key=lambda point: (point.grid, -point.distance))
    if not shifted:
        print("  none")
    for point in shifted:
        print(f"  {point.grid:<8} ({point.x:8.3f}, {point.y:8.3f}) {point.status:<8} group {point.group} "
              f"at ({point.group_x:8.3f}, {point.group_y:8.3f}) distance {point.distance:6.2f} um  {point.reason}")
    print()

    for check, texts in problems.by_check.items():
        for text in texts[:25]:
            print(f"PROBLEM {check}: {text}")
        if len(texts) > 25:
            print(f"PROBLEM {check}: {len(texts) - 25} more")


def main():
    parser = argparse.ArgumentParser(description="spare groups of a final layout against the spare stage's lists")
    parser.add_argument("layout_dir")
    parser.add_argument("--spares", help="spare list, 2_spares.tsv in the layout folder by default")
    parser.add_argument("--points", help="grid points, 2_spare_points.tsv in the layout folder by default")
    parser.add_argument("--def", dest="def_file", help="final DEF, 5_final.def in the layout folder by default")
    parser.add_argument("--netlist", help="final netlist, 5_final.v in the layout folder by default")
    parser.add_argument("--schedule", default=os.path.join(ROOT, "flow", "skew_schedule.tcl"))
    arguments = parser.parse_args()
    layout_dir = arguments.layout_dir
    problems = Problems()
    try:
        figures = run(arguments.spares or os.path.join(layout_dir, "2_spares.tsv"),
                      arguments.points or os.path.join(layout_dir, "2_spare_points.tsv"),
                      arguments.def_file or os.path.join(layout_dir, "5_final.def"),
                      arguments.netlist or os.path.join(layout_dir, "5_final.v"),
                      arguments.schedule, problems)
    except CheckError as error:
        print(f"spare check: {error}")
        print("spare check: FAIL (1 problem)")
        return 1
    report(figures, problems)
    count = problems.count()
    if count:
        print(f"spare check: FAIL ({count} problem{'s' if count != 1 else ''})")
        return 1
    print("spare check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
