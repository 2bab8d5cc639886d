import argparse
import collections
import sys

# most free tracks of a full gcell, on one direction's layers
FREE_TRACKS = 2
# cluster join distance, in gcells
JOIN_GCELLS = 5
# smallest cluster kept as a region
MIN_GCELLS = 10
# box margin, in gcells
MARGIN_GCELLS = 2

COLUMNS = ["x0", "y0", "x1", "y1", "horizontal_usage", "horizontal_capacity",
           "vertical_usage", "vertical_capacity", "rows"]


def read_table(path):
    source = None
    gcells = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("# global route of "):
                source = line[len("# global route of "):].strip()
                continue
            fields = line.split()
            if fields == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                sys.exit(f"congestion map: {path}: bad line {line.strip()!r}")
            box = tuple(float(value) for value in fields[:4])
            figures = [int(value) for value in fields[4:]]
            gcells.append((box, *figures))
    if source is None or not gcells:
        sys.exit(f"congestion map: {path} holds no global route")
    return source, gcells


def full_gcells(gcells):
    # the last column and row reach the die edge, so the pitch is the common size
    pitch_x = collections.Counter(round(box[2] - box[0], 3) for box, *_ in gcells).most_common(1)[0][0]
    pitch_y = collections.Counter(round(box[3] - box[1], 3) for box, *_ in gcells).most_common(1)[0][0]
    full = {}
    for box, horizontal_usage, horizontal_capacity, vertical_usage, vertical_capacity, rows in gcells:
        if not rows:
            continue
        directions = set()
        if horizontal_capacity - horizontal_usage <= FREE_TRACKS:
            directions.add("horizontal")
        if vertical_capacity - vertical_usage <= FREE_TRACKS:
            directions.add("vertical")
        if directions:
            index = (round(box[0] / pitch_x), round(box[1] / pitch_y))
            full[index] = (box, directions)
    return full, pitch_x, pitch_y


def clusters(full):
    left = set(full)
    found = []
    while left:
        start = left.pop()
        members = [start]
        stack = [start]
        while stack:
            x, y = stack.pop()
            for dx in range(-JOIN_GCELLS, JOIN_GCELLS + 1):
                for dy in range(-JOIN_GCELLS, JOIN_GCELLS + 1):
                    neighbour = (x + dx, y + dy)
                    if neighbour in left:
                        left.remove(neighbour)
                        members.append(neighbour)
                        stack.append(neighbour)
        found.append(members)
    return sorted(found, key=len, reverse=True)


def reason(members, full):
    counts = {"horizontal": 0, "vertical": 0}
    for index in members:
        for direction in full[index][1]:
            counts[direction] += 1
    total = counts["horizontal"] + counts["vertical"]
    directions = [direction for direction in ("horizontal", "vertical") if 3 * counts[direction] >= total]
    return "_and_".join(directions) + "_tracks_full", counts


def merge(boxes):
    boxes = list(boxes)
    merged = True
    while merged:
        merged = False
        for i in range(len(boxes)):
            for j in range(i + 1, len(boxes)):
                a, b = boxes[i], boxes[j]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    reasons = sorted(set(a[4].split("|")) | set(b[4].split("|")))
                    boxes[i] = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]), "|".join(reasons))
                    del boxes[j]
                    merged = True
                    break
            if merged:
                break
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("avoid")
    arguments = parser.parse_args()

    source, gcells = read_table(arguments.table)
    die = (min(box[0] for box, *_ in gcells), min(box[1] for box, *_ in gcells),
           max(box[2] for box, *_ in gcells), max(box[3] for box, *_ in gcells))
    full, pitch_x, pitch_y = full_gcells(gcells)
    row_gcells = sum(1 for gcell in gcells if gcell[5])
    if row_gcells == 0:
        sys.exit(f"congestion map: {arguments.table} marks no gcell in rows")
    print(f"congestion map: {len(full)} of {row_gcells} gcells in rows with at most {FREE_TRACKS} free tracks")

    boxes = []
    for members in clusters(full):
        x0 = min(full[index][0][0] for index in members) - MARGIN_GCELLS * pitch_x
        y0 = min(full[index][0][1] for index in members) - MARGIN_GCELLS * pitch_y
        x1 = max(full[index][0][2] for index in members) + MARGIN_GCELLS * pitch_x
        y1 = max(full[index][0][3] for index in members) + MARGIN_GCELLS * pitch_y
        text, counts = reason(members, full)
        kept = len(members) >= MIN_GCELLS
        print(f"  cluster of {len(members)} gcells ({counts['horizontal']} horizontal, {counts['vertical']} vertical)"
              f" at {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}{'' if kept else ', left out'}")
        if kept:
            boxes.append((max(x0, die[0]), max(y0, die[1]), min(x1, die[2]), min(y1, die[3]), text))
    boxes = sorted(merge(boxes), key=lambda box: (box[1], box[0]))

    with open(arguments.avoid, "w") as handle:
        handle.write(f"# generated by make congestion-map from the global route of {source}\n")
        handle.write(f"# gcells in rows with at most {FREE_TRACKS} free tracks on one direction's layers (M2-M7),"
                     f" joined within {JOIN_GCELLS} gcells, clusters of at least {MIN_GCELLS},"
                     f" grown by {MARGIN_GCELLS} gcells\n")
        handle.write("\t".join(["x0", "y0", "x1", "y1", "reason"]) + "\n")
        for x0, y0, x1, y1, text in boxes:
            handle.write("\t".join([f"{x0:.2f}", f"{y0:.2f}", f"{x1:.2f}", f"{y1:.2f}", text.replace("|", ",")]) + "\n")
    print(f"congestion map: {len(boxes)} boxes written to {arguments.avoid}")


if __name__ == "__main__":
    main()
