import argparse
import os
import re
import subprocess
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    # the database modules exist only inside OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_table

LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram_256x64.lef",
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")
BIT_PATTERN = re.compile(r"^(.*)\[(\d+)\]$")
EDGE_TOLERANCE = 0.5


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def figure(self, name, text, good):
        print(f"{name:<24} {text:<58} {'ok' if good else 'MISS'}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {argc argv argv0 tcl_interactive env auto_path}} continue\n"
        "  puts \"$name\\t[set $name]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def number(settings, name):
    return float(settings[name])


def numbers(settings, name):
    return [float(word) for word in settings[name].split()]


def load(layout):
    tech = Tech()
    if layout.endswith(".odb"):
        design = Design(tech)
        design.readDb(layout)
    else:
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        for name in LEFS:
            tech.readLef(os.path.join(lef_dir, name))
        design = Design(tech)
        design.readDef(layout)
    return tech, design


def overlap(box, rect):
    x0, y0, x1, y1 = rect
    width = min(box[2], x1) - max(box[0], x0)
    height = min(box[3], y1) - max(box[1], y0)
    return max(width, 0.0) * max(height, 0.0)


def instance_box(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def check_outline(block, settings, report, dbu):
    replica_width = number(settings, "replica_width")
    replica_height = number(settings, "replica_height")
    capture_width = number(settings, "capture_width")
    die_height = number(settings, "die_height")
    wanted = {
        (0.0, 0.0), (replica_width, 0.0), (replica_width, replica_height),
        (capture_width, replica_height), (capture_width, die_height), (0.0, die_height),
    }
    points = {(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()}
    notch = (capture_width, replica_height, replica_width, die_height)
    if points == wanted:
        report.figure("outline", f"L {replica_width:g} x {die_height:g} less notch "
                      f"{replica_width - capture_width:g} x {die_height - replica_height:g}", True)
        return notch
    box = block.getDieArea()
    bounding = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    blocked = any(
        overlap(instance_box(blockage, dbu), notch) >= 0.999 * overlap(notch, notch)
        for blockage in block.getBlockages()
    )
    report.figure("outline", f"rectangle {bounding}, notch blocked: {blocked}",
                  bounding == (0.0, 0.0, replica_width, die_height) and blocked)
    return notch


# the spare stage's list: name and master of each spare, whose cells count towards the legs like any other
def read_spares(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["name", "group", "kind", "master"]:
        raise ValueError(f"{path}: no header line")
    spares = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8 or not fields[0].startswith("spare_"):
            raise ValueError(f"{path}: unparsed line: {line}")
        spares[fields[0]] = fields[3]
    if not spares:
        raise ValueError(f"{path}: no spare listed")
    return spares


def check_utilization(block, settings, report, dbu, notch, spares=None):
    replica_width = number(settings, "replica_width")
    replica_height = number(settings, "replica_height")
    capture_width = number(settings, "capture_width")
    die_height = number(settings, "die_height")
    placed_limit = number(settings, "utilization_placed_limit")
    legs = {
        "capture leg": (0.0, replica_height, capture_width, die_height),
        "replica leg": (0.0, 0.0, replica_width, replica_height),
    }
    used = {name: 0.0 for name in legs}
    spare_used = {name: 0.0 for name in legs}
    spare_found = 0
    unplaced = 0
    in_notch = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if FILL_PATTERN.match(master.getName()):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = instance_box(inst, dbu)
        for name, rect in legs.items():
            used[name] += overlap(box, rect)
        if spares and spares.get(inst.getName()) == master.getName():
            spare_found += 1
            for name, rect in legs.items():
                spare_used[name] += overlap(box, rect)
        if overlap(box, notch) > 0.0:
            in_notch.append(inst.getName())
    report.figure("placed instances", f"{unplaced} unplaced", unplaced == 0)
    report.figure("notch keep-out", f"{len(in_notch)} instances in the notch {' '.join(in_notch[:3])}",
                  not in_notch)
    if spares:
        report.figure("spare cells", f"{spare_found} of {len(spares)} listed placed as listed, "
                      f"{sum(spare_used.values()):.1f} um2 counted as cells", spare_found == len(spares))
    total_area = sum(overlap(rect, rect) for rect in legs.values())
    figures = [("whole L", sum(used.values()), sum(spare_used.values()), total_area)]
    figures += [(name, used[name], spare_used[name], overlap(legs[name], legs[name])) for name in legs]
    for name, area, spare_area, leg_area in figures:
        share = area / leg_area
        spare_text = f", spares {100 * spare_area / leg_area:.2f} %" if spares else ""
        report.figure(f"utilization {name}",
                      f"{100 * share:5.1f} % ({area:8.1f} of {leg_area:8.1f} um2), "
                      f"at most {100 * placed_limit:g} once placed{spare_text}",
                      unplaced == 0 and share <= placed_limit)


def port_groups(settings):
    capture = ["cap_data", "cap_phase", "cap_valid", "cap_clk", "cap_rst_n"]
    settings_port = ["coef_data", "coef_valid", "coef_ready"]
    ahb = ["hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
           "hrdata", "hreadyout", "hresp", "scan_en", "scan_mode", "scan_in", "scan_out"]
    core = ["core_clk", "core_rst_n"]
    replica_width = number(settings, "replica_width")
    replica_height = number(settings, "replica_height")
    capture_width = number(settings, "capture_width")
    inset = number(settings, "notch_pin_inset")
    capture_layers = settings["pin_layers_capture_edge"].split()
    vertical_layers = settings["pin_layers_vertical_edge"].split()
    horizontal_layers = settings["pin_layers_horizontal_edge"].split()
    # the notch pins end short of the notch edges by the inset, the outer edges' pins on them
    return [
        ("capture", capture, "x", capture_width, numbers(settings, "capture_pin_span"), inset, capture_layers),
        ("settings", settings_port, "y", replica_height, numbers(settings, "settings_pin_span"), inset,
         horizontal_layers),
        ("ahb and scan", ahb, "x", replica_width, numbers(settings, "ahb_pin_span"), 0.0, vertical_layers),
        ("core clock", core, "y", 0.0, numbers(settings, "core_clock_pin_x"), 0.0, horizontal_layers),
    ]


def check_pins(block, settings, report, dbu, notch):
    top_layer = LAYER_ORDER.index(settings["top_signal_layer"])
    groups = port_groups(settings)
    owner = {}
    for group in groups:
        for base in group[1]:
            owner[base] = group
    found = {group[0]: [] for group in groups}
    homeless = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        match = BIT_PATTERN.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        pins = bterm.getBPins()
        if base not in owner or not pins:
            homeless.append(name)
            continue
        boxes = pins[0].getBoxes()
        box = boxes[0]
        centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        edge_box = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        found[owner[base][0]].append((name, base, bit, box.getTechLayer().getName(), centre, edge_box))
    report.figure("pins with an edge", f"{len(homeless)} ports on no edge or unplaced {' '.join(homeless[:3])}",
                  not homeless)

    for label, bases, axis, position, span, inset, layers in groups:
        pins = found[label]
        low, high = span[0] - EDGE_TOLERANCE, span[1] + EDGE_TOLERANCE
        wrong = []
        for name, base, bit, layer, centre, edge_box in pins:
            along = centre[1] if axis == "x" else centre[0]
            if inset > 0.0:
                outer = edge_box[2] if axis == "x" else edge_box[3]
                touches = abs(outer - (position - inset)) < 0.0015
            elif axis == "x":
                touches = edge_box[0] <= position <= edge_box[2]
            else:
                touches = edge_box[1] <= position <= edge_box[3]
            if not touches or not low <= along <= high or layer not in layers:
                wrong.append(name)
            elif LAYER_ORDER.index(layer) > top_layer:
                wrong.append(name)
            elif overlap(edge_box, notch) > 0.0:
                wrong.append(name)
        report.figure(f"pins {label}",
                      f"{len(pins)} on {axis} = {position:g} from {span[0]:g} to {span[1]:g}, "
                      f"{len(wrong)} off {' '.join(wrong[:3])}",
                      not wrong and len(pins) > 0)
        out_of_order = []
        by_bus = {}
        for name, base, bit, layer, centre, edge_box in pins:
            by_bus.setdefault(base, []).append((bit, centre[1] if axis == "x" else centre[0]))
        for base, bits in by_bus.items():
            along = [place for bit, place in sorted(bits)]
            if any(second <= first for first, second in zip(along, along[1:])):
                out_of_order.append(base)
        report.figure(f"bit order {label}", f"{len(out_of_order)} buses out of order {' '.join(out_of_order)}",
                      not out_of_order)


def check_pin_table(block, settings, report, dbu, table_path):
    try:
        table = pin_table.read_table(table_path)
    except (OSError, ValueError) as error:
        report.figure("pin table", f"unreadable: {error}", False)
        return
    lines = pin_table.edge_lines(number(settings, "capture_width"), number(settings, "replica_height"),
                                 number(settings, "replica_width"), number(settings, "die_height"))
    placed = []
    odd = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            odd.append(bterm.getName())
            continue
        box = boxes[0]
        bounds = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        edge = pin_table.edge_of(lines, bounds)
        if edge is not None:
            placed.append((edge, bterm.getName(), box.getTechLayer().getName(),
                           (bounds[0] + bounds[2]) / 2, (bounds[1] + bounds[3]) / 2))
    placed = pin_table.ordered(lines, placed)

    # a centre is written to 1 nm, so half a database unit is the most it can be off
    wanted = {row[1]: row for row in table}
    found = {row[1]: row for row in placed}
    doubled = len(table) - len(wanted)
    missing = [pin for pin in wanted if pin not in found]
    extra = [pin for pin in found if pin not in wanted]
    common = [pin for pin in wanted if pin in found]
    moved = [pin for pin in common if wanted[pin][0] != found[pin][0]
             or abs(wanted[pin][3] - found[pin][3]) > 0.0005 + 1e-9
             or abs(wanted[pin][4] - found[pin][4]) > 0.0005 + 1e-9]
    layered = [pin for pin in common if wanted[pin][2] != found[pin][2]]
    table_order = [row[1] for row in table if row[1] in found]
    layout_order = [row[1] for row in placed if row[1] in wanted]
    reordered = sum(1 for first, second in zip(table_order, layout_order) if first != second)
    faults = missing + extra + moved + layered + odd
    repeated = f" {doubled} repeated" if doubled else ""
    report.figure("pin table",
                  f"{len(placed)} placed, {len(table)} listed, {len(missing)} missing {len(extra)} extra "
                  f"{len(moved)} moved {len(layered)} layer {reordered} order{repeated} {' '.join(faults[:2])}",
                  not faults and not doubled and not reordered and len(table_order) == len(layout_order))


def bracket_indexes(name):
    return [int(index) for index in re.findall(r"\[(\d+)\\?\]", name)]


def pin_side(inst, dbu):
    box = instance_box(inst, dbu)
    centre = (box[0] + box[2]) / 2
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2 / dbu)
    if not xs:
        return None
    return "west" if sum(xs) / len(xs) < centre else "east"


def check_macros(block, settings, report, dbu):
    replica_height = number(settings, "replica_height")
    capture_width = number(settings, "capture_width")
    die_height = number(settings, "die_height")
    replica_width = number(settings, "replica_width")
    channel = number(settings, "capture_channel")
    log_channel = number(settings, "log_channel")
    capture = {}
    log = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == settings["capture_master"]:
            bank, macro = bracket_indexes(inst.getName())[-2:]
            capture[(bank, macro)] = inst
        elif master == settings["log_master"]:
            log[bracket_indexes(inst.getName())[-1]] = inst

    def facing(first, second, gap_wanted):
        if first is None or second is None:
            return False, "missing"
        if not first.isPlaced() or not second.isPlaced():
            return False, "unplaced"
        a, b = instance_box(first, dbu), instance_box(second, dbu)
        left, right = (first, second) if a[0] < b[0] else (second, first)
        left_box, right_box = instance_box(left, dbu), instance_box(right, dbu)
        gap = right_box[0] - left_box[2]
        sides = (pin_side(left, dbu), pin_side(right, dbu))
        good = sides == ("east", "west") and abs(left_box[1] - right_box[1]) < 0.01 and gap >= gap_wanted - 0.1
        return good, f"{left.getOrient()}/{right.getOrient()} gap {gap:.2f}"

    bad_pairs = []
    outside = []
    for macro in range(8):
        good, text = facing(capture.get((0, macro)), capture.get((1, macro)), channel)
        if not good:
            bad_pairs.append(f"pair {macro}: {text}")
    for inst in capture.values():
        if overlap(instance_box(inst, dbu), (0.0, replica_height, capture_width, die_height)) < \
                0.999 * overlap(instance_box(inst, dbu), instance_box(inst, dbu)):
            outside.append(inst.getName())
    report.figure("capture macros", f"{len(capture)} of 16, {len(outside)} outside the capture leg",
                  len(capture) == 16 and not outside)
    report.figure("capture pairs facing", f"{8 - len(bad_pairs)} of 8 {'; '.join(bad_pairs[:2])}", not bad_pairs)

    bad_pairs = []
    outside = []
    for row in range(2):
        good, text = facing(log.get(row), log.get(row + 2), log_channel)
        if not good:
            bad_pairs.append(f"row {row}: {text}")
    for inst in log.values():
        box = instance_box(inst, dbu)
        if overlap(box, (0.0, 0.0, replica_width, replica_height)) < 0.999 * overlap(box, box):
            outside.append(inst.getName())
    report.figure("trial-log macros", f"{len(log)} of 4, {len(outside)} outside the replica leg",
                  len(log) == 4 and not outside)
    report.figure("trial-log pairs facing", f"{2 - len(bad_pairs)} of 2 {'; '.join(bad_pairs[:2])}",
                  not bad_pairs)


def check_wires(block, settings, report):
    top_layer = LAYER_ORDER.index(settings["top_signal_layer"])
    routed = 0
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        kind = decoder.next()
        while kind != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in LAYER_ORDER and \
                    LAYER_ORDER.index(layer.getName()) > top_layer:
                high.append(net.getName())
                break
            kind = decoder.next()
    report.figure("signal wires", f"{routed} routed nets, {len(high)} above {settings['top_signal_layer']} "
                  f"{' '.join(high[:3])}", not high)


def flop_outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


def trace_chain(block, start):
    """Follows a chain from a scan_in port; returns (length, scan_out name or None)."""
    nets = [block.findBTerm(start).getNet()]
    seen = set()
    length = 0
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                return length, bterm.getName()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                length += 1
                nets.extend(flop_outputs(inst))
            elif len([term for term in inst.getITerms() if term.isInputSignal()]) == 1:
                nets.extend(flop_outputs(inst))
    return length, None


def check_scan(block, report):
    ins = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    outs = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_out["))
    report.figure("scan ports", f"{len(ins)} scan_in, {len(outs)} scan_out, 8 each wanted",
                  len(ins) == 8 and len(outs) == 8)
    chains = [trace_chain(block, name) for name in ins]
    stitched = [chain for chain in chains if chain[0] > 0]
    if not stitched:
        print(f"{'scan chains':<24} {'not stitched yet':<58} --")
        return
    complete = [chain for chain in stitched if chain[1] is not None]
    ends = {chain[1] for chain in complete}
    lengths = " ".join(str(chain[0]) for chain in chains)
    report.figure("scan chains", f"{len(complete)} complete of 8, lengths {lengths}",
                  len(complete) == 8 and len(ends) == 8)


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="floorplan targets of asv_top")
    parser.add_argument("layout", help="placed DEF or OpenROAD .odb")
    parser.add_argument("--settings", default=os.path.join(here, "..", "flow", "floorplan_settings.tcl"))
    parser.add_argument("--pin-table", default=os.path.join(here, "..", "doc", "dsp_pins.rst"))
    parser.add_argument("--spares", help="the spare stage's list, whose cells are reported apart")
    arguments = parser.parse_args()
    spares = None
    if arguments.spares:
        try:
            spares = read_spares(arguments.spares)
        except (OSError, ValueError) as error:
            print(f"floorplan: {error}")
            sys.exit(1)

    settings = read_settings(os.path.abspath(arguments.settings))
    # the block lives only as long as its design and tech objects
    tech, design = load(arguments.layout)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    report = Report()
    notch = check_outline(block, settings, report, dbu)
    check_utilization(block, settings, report, dbu, notch, spares)
    check_pins(block, settings, report, dbu, notch)
    check_pin_table(block, settings, report, dbu, os.path.abspath(arguments.pin_table))
    check_macros(block, settings, report, dbu)
    check_wires(block, settings, report)
    check_scan(block, report)
    print(f"floorplan: {report.passed} figures met, {report.failed} missed")
    sys.exit(1 if report.failed else 0)


main()
