import argparse
import re
import sys

ROUTING_LAYER = re.compile(r"^M\d$")
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def die_polygon(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(float(x) / units, float(y) / units)
                          for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) != 6:
                    sys.exit(f"abstract: {def_path} has no six-point DIEAREA")
                return points
    sys.exit(f"abstract: no DIEAREA in {def_path}")


# the two edges that meet at the one inner corner of the L
def notch_edges(points):
    count = len(points)
    area = sum(points[i][0] * points[(i + 1) % count][1] - points[(i + 1) % count][0] * points[i][1]
               for i in range(count))
    for i in range(count):
        before, corner, after = points[i - 1], points[i], points[(i + 1) % count]
        cross = ((corner[0] - before[0]) * (after[1] - corner[1])
                 - (corner[1] - before[1]) * (after[0] - corner[0]))
        if cross * area < 0:
            return [(before, corner), (corner, after)]
    sys.exit("abstract: the outline has no inner corner")


def intersect(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]),
           min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def subtract(box, hole):
    cut = intersect(box, hole)
    if cut is None:
        return [box]
    pieces = [(box[0], box[1], box[2], cut[1]), (box[0], cut[3], box[2], box[3]),
              (box[0], cut[1], cut[0], cut[3]), (cut[2], cut[1], box[2], cut[3])]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def read_obstructions(path):
    layers = {}
    header = []
    footer = []
    part = header
    layer = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if part is header and stripped == "OBS":
                part = layers
                continue
            if part is layers:
                if stripped == "END":
                    part = footer
                    footer.append(line)
                    continue
                match = LAYER.match(line)
                if match:
                    layer = match.group(1)
                    layers.setdefault(layer, [])
                    continue
                match = RECT.match(line)
                if match and layer is not None:
                    layers[layer].append(tuple(float(value) for value in match.groups()))
                    continue
                sys.exit(f"abstract: unread line in the OBS of {path}: {stripped}")
            part.append(line)
    if part is not footer:
        sys.exit(f"abstract: {path} has no complete OBS section")
    return header, layers, footer


def main():
    parser = argparse.ArgumentParser(description="abstract with the drawn shapes beside the notch edges")
    parser.add_argument("abstract", help="abstract whose obstructions cover the L")
    parser.add_argument("detailed", help="abstract of the same block with every shape as an obstruction")
    parser.add_argument("def_file", help="the block's DEF, for its outline")
    parser.add_argument("output")
    parser.add_argument("--band", type=float, default=1.0, help="width of the drawn band inside each notch edge, um")
    arguments = parser.parse_args()

    header, covered, footer = read_obstructions(arguments.abstract)
    _, drawn, _ = read_obstructions(arguments.detailed)

    band = arguments.band
    bands = []
    for (x0, y0), (x1, y1) in notch_edges(die_polygon(arguments.def_file)):
        if x0 == x1:
            bands.append((x0 - band, min(y0, y1) - band, x0 + band, max(y0, y1)))
        else:
            bands.append((min(x0, x1) - band, y0 - band, max(x0, x1), y0 + band))

    # Beside the notch edges the routing layers show the drawn shapes, so that the
    # integrator's wires can reach the pins, which end 0.1 um inside the edge.
    kept = 0
    with open(arguments.output, "w") as output:
        output.writelines(header)
        output.write("  OBS\n")
        for layer, boxes in covered.items():
            output.write(f"    LAYER {layer} ;\n")
            if not ROUTING_LAYER.match(layer):
                for box in boxes:
                    output.write("     RECT  %.3f %.3f %.3f %.3f ;\n" % box)
                continue
            inside = [piece for box in boxes for strip in bands for piece in [intersect(box, strip)] if piece]
            outside = boxes
            for hole in bands:
                outside = [piece for box in outside for piece in subtract(box, hole)]
            shapes = []
            for shape in drawn.get(layer, []):
                for strip in inside:
                    piece = intersect(shape, strip)
                    if piece:
                        shapes.append(piece)
            kept += len(shapes)
            for box in outside + sorted(set(shapes)):
                output.write("     RECT  %.3f %.3f %.3f %.3f ;\n" % box)
        output.writelines(footer)
    if not bands or not any(ROUTING_LAYER.match(layer) for layer in covered):
        sys.exit("abstract: no routing layer or no notch band")
    print(f"abstract: {len(bands)} bands of {band} um, {kept} drawn shapes kept beside the notch")


if __name__ == "__main__":
    main()
