#!/usr/bin/env python3
"""usage: views_layout.py LEF GDS MACRO...   (MACRO: a cell that the GDS may leave empty)"""
import os
import re
import subprocess
import sys

try:
    import klayout.db as db
except ImportError:
    # the kit's Python has the klayout module
    python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python")
    if os.path.realpath(sys.executable) == os.path.realpath(python):
        raise
    sys.exit(subprocess.call([python] + sys.argv))

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TOP = "asv_top"
ROUTING_LAYER = re.compile(r"^M\d$")
# the drawn band inside each notch edge (scripts/abstract_notch.py)
BAND = 1.0


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, text, good):
        print(f"{name:<20} {text:<70} {'ok' if good else 'MISS'}")
        if not good:
            self.failed += 1


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {![array exists $name]} { puts \"$name\\t[set $name]\" }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def gds_layers():
    # pin and label layers of the kit's KLayout map, as the GDS merge used it
    with open(os.path.join(PLATFORM, "KLayout", "asap7.lyt")) as handle:
        text = handle.read()
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    return layers


def read_lef(path):
    macros = {}
    pins = {}
    obstructions = {}
    macro = None
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif macro is None:
                continue
            elif keyword == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif keyword == "FOREIGN":
                macros[macro]["foreign"] = tuple(words[1:4])
            elif keyword == "ORIGIN":
                macros[macro]["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "CLASS" and section is None:
                macros[macro]["class"] = words[1]
            elif keyword == "PIN":
                section = "pin"
                pin = words[1]
                pins[pin] = []
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pins[pin].append((layer, box))
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(box)
                else:
                    sys.exit(f"views layout: {path}:{number}: a RECT outside a pin or obstruction")
            elif keyword in ("POLYGON", "PATH", "VIA"):
                sys.exit(f"views layout: {path}:{number}: {keyword} is not read")
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                section = None
            elif keyword == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                section = None
    return macros, pins, obstructions


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    lef_path, gds_path = sys.argv[1:3]
    allowed_empty = set(sys.argv[3:])
    report = Report()

    # the L from the floorplan's own settings
    settings = read_settings("flow/floorplan_settings.tcl")
    width = float(settings["replica_width"])
    height = float(settings["die_height"])
    notch_x = float(settings["capture_width"])
    notch_y = float(settings["replica_height"])

    layout = db.Layout()
    layout.read(gds_path)
    unit = layout.dbu

    def to_box(box):
        return db.Box(*(round(value / unit) for value in box))

    outline = db.Region(db.Box(0, 0, round(width / unit), round(height / unit)))
    outline -= db.Region(to_box((notch_x, notch_y, width, height)))

    # abstract
    macros, pins, obstructions = read_lef(lef_path)
    report.check("lef macros", f"{' '.join(macros) or 'none'} (only {TOP})", list(macros) == [TOP])
    macro = macros.get(TOP, {})
    size = macro.get("size")
    report.check("lef size", f"{size} um against {width} x {height}", size == (width, height))
    report.check("lef class", f"{macro.get('class')}", macro.get("class") == "BLOCK")
    report.check("lef origin", f"foreign {macro.get('foreign')} origin {macro.get('origin', (0.0, 0.0))}",
                 macro.get("foreign", (TOP, "0", "0"))[1:] == ("0", "0")
                 and macro.get("origin", (0.0, 0.0)) == (0.0, 0.0) and macro.get("foreign", (TOP,))[0] == TOP)
    # Beside the notch edges the routing layers carry the drawn shapes, so that the
    # integrator can reach the pins there, and every other part of the L is covered.
    bands = db.Region(to_box((notch_x - BAND, notch_y - BAND, notch_x, height)))
    bands += db.Region(to_box((notch_x - BAND, notch_y - BAND, width, notch_y)))
    bands &= outline
    covered_part = outline - bands
    uncovered = []
    band_layers = []
    for layer, boxes in sorted(obstructions.items()):
        region = db.Region()
        for box in boxes:
            region.insert(to_box(box))
        region.merge()
        if ROUTING_LAYER.match(layer):
            band_layers.append(layer)
            if not ((region - bands) ^ covered_part).is_empty() or not (region - outline).is_empty():
                uncovered.append(layer)
        elif not (region ^ outline).is_empty():
            uncovered.append(layer)
    report.check("lef obstructions", f"{len(obstructions)} layers, the L exactly on all but: "
                 f"{' '.join(uncovered) or 'none'}", obstructions and not uncovered)

    # layout
    tops = [cell.name for cell in layout.top_cells()]
    report.check("gds top", f"{' '.join(tops)}", tops == [TOP])
    top = layout.cell(TOP)
    if top is None:
        print("views layout: no top cell to read further")
        sys.exit(1)
    box = top.bbox()
    report.check("gds box", f"{box.to_dtype(unit)} against (0,0;{width:g},{height:g})",
                 box == db.Box(0, 0, round(width / unit), round(height / unit)))
    layers = gds_layers()
    die = layout.find_layer(*layers["DIEAREA"])
    die_region = db.Region(top.begin_shapes_rec(die)) if die is not None else db.Region()
    report.check("gds outline", f"{die_region.count()} shape(s) on DIEAREA equal the L",
                 die_region.count() > 0 and (die_region.merged() ^ outline).is_empty())

    # in the bands, every drawn shape of a routing layer is an obstruction or a pin
    hidden = []
    for layer in band_layers:
        drawn_index = layout.find_layer(*layers.get(layer, (-1, -1)))
        if drawn_index is None:
            hidden.append(f"{layer}(no layer)")
            continue
        drawn = db.Region(top.begin_shapes_rec(drawn_index)) & bands
        shown = db.Region()
        for box in obstructions.get(layer, []):
            shown.insert(to_box(box))
        for shapes in pins.values():
            for layer_name, rectangle in shapes:
                if layer_name == layer:
                    shown.insert(to_box(rectangle))
        if not (drawn - shown).is_empty():
            hidden.append(f"{layer}:{(drawn - shown).count()}")
    report.check("band shapes", f"{len(band_layers)} routing layers, drawn shapes in the notch bands "
                 f"not in the LEF: {' '.join(hidden) or 'none'}", band_layers and not hidden)

    # pins: a pin shape of the same box and a label of the pin's name on its layer
    missing_shapes = []
    missing_labels = []
    counted = 0
    known = set()
    for name, shapes in sorted(pins.items()):
        labelled = False
        for layer_name, rectangle in shapes:
            counted += 1
            pin_layer = layout.find_layer(*layers.get(f"{layer_name}.PIN", (-1, -1)))
            label_layer = layout.find_layer(*layers.get(f"{layer_name}.LABEL", (-1, -1)))
            target = to_box(rectangle)
            known.add((layer_name, target.left, target.bottom, target.right, target.top))
            found = False
            if pin_layer is not None:
                for shape in top.shapes(pin_layer).each_overlapping(target):
                    if shape.bbox() == target and (shape.is_box() or shape.polygon.is_box()):
                        found = True
            if not found:
                missing_shapes.append(f"{name}@{layer_name}")
            if label_layer is not None:
                for shape in top.shapes(label_layer).each_touching(target):
                    if shape.is_text() and shape.text_string == name:
                        labelled = True
        if not labelled:
            missing_labels.append(name)
    report.check("pin shapes", f"{counted - len(missing_shapes)} of {counted} LEF pin rectangles "
                 f"in the GDS {' '.join(missing_shapes[:4])}", counted > 0 and not missing_shapes)
    report.check("pin labels", f"{len(pins) - len(missing_labels)} of {len(pins)} pins labelled "
                 f"on their layer {' '.join(missing_labels[:4])}", pins and not missing_labels)

    # and nothing in the GDS that the abstract lacks
    extra = []
    for name, (layer, datatype) in layers.items():
        if not name.endswith(".PIN"):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            shape_box = shape.bbox()
            key = (name[:-4], shape_box.left, shape_box.bottom, shape_box.right, shape_box.top)
            if key not in known:
                extra.append(f"{name}{shape_box.to_dtype(unit)}")
    report.check("extra pin shapes", f"{len(extra)} GDS pin shapes not in the LEF {' '.join(extra[:3])}",
                 not extra)
    stray = []
    for name, (layer, datatype) in layers.items():
        if not name.endswith(".LABEL"):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text() and shape.text_string not in pins:
                stray.append(shape.text_string)
    report.check("extra labels", f"{len(stray)} GDS labels name no LEF pin {' '.join(stray[:4])}", not stray)

    # cell references
    used = {layout.cell(index).name for index in top.called_cells()}
    unresolved = sorted(name for name in used if layout.cell(name).is_ghost_cell() or layout.cell(name).is_empty())
    unexpected = [name for name in unresolved if name not in allowed_empty]
    report.check("unresolved cells", f"{' '.join(unresolved) or 'none'} (allowed: {' '.join(sorted(allowed_empty))})",
                 not unexpected)

    print(f"views layout: {report.failed} missed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
