import argparse
import re
import sys

# DEF orientation of a pin: (x, y) of the shape to (x, y) on the die
TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

# the notch pins stand 0.1 um back from their edge
EDGE_TOLERANCE = 0.5
HEADER = ["edge", "pin", "layer", "x (um)", "y (um)"]
ROW_START = re.compile(r"^   \* - (.*)$")
ROW_CELL = re.compile(r"^     - (.*)$")


def edge_lines(corner_x, corner_y, far_x, top_y):
    """Edges as (label, axis, position, low, high), axis being the coordinate that is fixed."""
    return [
        (f"notch x = {corner_x:g}", "x", corner_x, corner_y, top_y),
        (f"notch y = {corner_y:g}", "y", corner_y, corner_x, far_x),
        (f"far x = {far_x:g}", "x", far_x, 0.0, corner_y),
    ]


def edge_of(lines, box):
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    for label, axis, position, low, high in lines:
        if axis == "x":
            gap = min(abs(box[0] - position), abs(box[2] - position))
            along = centre[1]
        else:
            gap = min(abs(box[1] - position), abs(box[3] - position))
            along = centre[0]
        if gap <= EDGE_TOLERANCE and low <= along <= high:
            return label
    return None


def ordered(lines, pins):
    """pins: (edge, name, layer, x, y). Sorted by edge, then upward or eastward along it."""
    rank = {line[0]: index for index, line in enumerate(lines)}
    axis = {line[0]: line[1] for line in lines}

    def key(pin):
        along = pin[4] if axis[pin[0]] == "x" else pin[3]
        return (rank[pin[0]], along, pin[1])

    return sorted(pins, key=key)


def def_tokens(path):
    with open(path) as stream:
        units = None
        die = None
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[0] == "PINS":
                break
        else:
            raise ValueError(f"{path}: no PINS section")
        tokens = []
        for line in stream:
            if line.split()[:2] == ["END", "PINS"]:
                return units, die, tokens
            tokens.extend(line.replace("(", " ( ").replace(")", " ) ").split())
    raise ValueError(f"{path}: PINS section not closed")


def read_def_pins(path):
    units, die, tokens = def_tokens(path)
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)

    pins = []
    for words in statements:
        if len(words) < 2 or words[0] != "-":
            raise ValueError(f"{path}: unparsed pin statement {' '.join(words[:6])}")
        name = words[1]
        supply = "SPECIAL" in words or ("USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"))
        shapes = []
        places = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                start = words.index("(", index)
                x0, y0 = int(words[start + 1]), int(words[start + 2])
                x1, y1 = int(words[start + 5]), int(words[start + 6])
                shapes.append((layer, x0, y0, x1, y1))
                index = start + 8
            elif word in ("FIXED", "PLACED", "COVER"):
                places.append((int(words[index + 2]), int(words[index + 3]), words[index + 5]))
                index += 6
            elif word == "POLYGON":
                raise ValueError(f"{path}: pin {name} has a polygon, which the table does not take")
            else:
                index += 1
        if supply:
            continue
        if len(shapes) != 1 or len(places) != 1:
            raise ValueError(f"{path}: pin {name} has {len(shapes)} shapes and {len(places)} places, one of each wanted")
        layer, x0, y0, x1, y1 = shapes[0]
        px, py, orientation = places[0]
        turn = TURNS[orientation]
        corners = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
        box = (
            (px + min(c[0] for c in corners)) / units, (py + min(c[1] for c in corners)) / units,
            (px + max(c[0] for c in corners)) / units, (py + max(c[1] for c in corners)) / units,
        )
        pins.append((name, layer, box))
    return units, die, pins


def notch_corner(die, units):
    """The L's inner corner and its far and top edges, from the six DIEAREA points."""
    points = [(die[i] / units, die[i + 1] / units) for i in range(0, len(die), 2)]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    inner = [point for point in points
             if min(xs) < point[0] < max(xs) and min(ys) < point[1] < max(ys)]
    if len(points) != 6 or len(inner) != 1:
        raise ValueError(f"die area {points} is not an L with one notch")
    corner = inner[0]
    if (max(xs), max(ys)) in points:
        raise ValueError(f"die area {points} has its notch elsewhere than the top right")
    return corner[0], corner[1], max(xs), max(ys)


def write_table(out, source, rows):
    out.write(f".. generated by scripts/pin_table.py from {source}\n\n")
    out.write(".. list-table::\n   :header-rows: 1\n   :widths: 20 30 10 20 20\n\n")
    out.write(f"   * - {HEADER[0]}\n")
    for title in HEADER[1:]:
        out.write(f"     - {title}\n")
    for edge, name, layer, x, y in rows:
        out.write(f"   * - {edge}\n     - ``{name}``\n     - {layer}\n     - {x:.3f}\n     - {y:.3f}\n")


def read_table(path):
    """Rows (edge, name, layer, x, y) of a table written by write_table. Raises on anything else."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith(".. generated by scripts/pin_table.py"):
        raise ValueError(f"{path}: first line is not the generator's")
    rows = []
    cells = None
    in_table = False
    for number, line in enumerate(lines[1:], start=2):
        if not in_table:
            in_table = line.startswith(".. list-table::")
            continue
        if not line.strip() or line.startswith("   :"):
            continue
        start = ROW_START.match(line)
        cell = ROW_CELL.match(line)
        if start:
            if cells is not None:
                rows.append(cells)
            cells = [start.group(1)]
        elif cell and cells is not None:
            cells.append(cell.group(1))
        else:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
    if cells is not None:
        rows.append(cells)
    if not rows or rows[0] != HEADER:
        raise ValueError(f"{path}: header row missing")
    result = []
    for cells in rows[1:]:
        if len(cells) != 5 or not re.fullmatch(r"``[^`]+``", cells[1]):
            raise ValueError(f"{path}: row {cells} is not edge, pin, layer, x, y")
        result.append((cells[0], cells[1][2:-2], cells[2], float(cells[3]), float(cells[4])))
    if not result:
        raise ValueError(f"{path}: no pins")
    return result


def main():
    parser = argparse.ArgumentParser(description="pins on the notch edges and the far edge, for the DSP owner")
    parser.add_argument("layout", help="DEF of the layout, normally build/layout/5_final.def")
    parser.add_argument("-o", "--output", help="table to write (default: standard output)")
    arguments = parser.parse_args()

    try:
        units, die, pins = read_def_pins(arguments.layout)
        lines = edge_lines(*notch_corner(die, units))
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"pin_table: {error}")
    rows = []
    for name, layer, box in pins:
        edge = edge_of(lines, box)
        if edge is not None:
            rows.append((edge, name, layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    rows = ordered(lines, rows)
    if not rows:
        sys.exit(f"{arguments.layout}: no pins on the notch or far edges")

    if arguments.output:
        with open(arguments.output, "w") as out:
            write_table(out, arguments.layout, rows)
    else:
        write_table(sys.stdout, arguments.layout, rows)
    counts = {}
    for row in rows:
        counts[row[0]] = counts.get(row[0], 0) + 1
    print(", ".join(f"{count} on {edge}" for edge, count in counts.items()), file=sys.stderr)


if __name__ == "__main__":
    main()
