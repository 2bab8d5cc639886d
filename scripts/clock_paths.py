#!/usr/bin/env python3
"""Clock paths of the worst failing setup path of each class, checked and written as a table."""
import argparse
import re
import statistics
import sys
from pathlib import Path

from worst_paths import ps, table

CLASS_COLUMNS = ("class", "endpoint", "startpoint", "slack", "launch", "launch_clock_pin", "launch_insertion",
                 "capture_insertion", "parting_pin", "parting_depth", "common_late", "common_early", "crpr_credit",
                 "launch_divergent", "launch_levels", "launch_masters", "capture_divergent", "capture_levels",
                 "capture_masters", "launch_cells", "capture_cells")
ENDPOINT_COLUMNS = ("class", "endpoint", "startpoint", "slack", "launch", "parting_pin", "parting_depth",
                    "launch_levels", "capture_levels", "common_late", "common_early", "launch_insertion",
                    "capture_insertion")
CLASS_NUMBERS = ("slack", "launch_insertion", "capture_insertion", "common_late", "common_early", "crpr_credit",
                 "launch_divergent", "capture_divergent")
CLASS_COUNTS = ("parting_depth", "launch_levels", "capture_levels")
ENDPOINT_NUMBERS = ("common_late", "common_early", "launch_insertion", "capture_insertion")
ENDPOINT_COUNTS = ("parting_depth", "launch_levels", "capture_levels")
AGREEMENT_PS = 0.5
WORST_PATHS_PS = 0.1
# the constraints' on-chip variation, late and early
DERATE = 0.05


def read_table(path, columns, problems):
    if not path.is_file():
        problems.append(f"missing file {path}")
        return []
    lines = path.read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != columns:
        problems.append(f"{path.name}: the first line is not the column names")
        return []
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            problems.append(f"{path.name}:{number}: {len(fields)} fields, not {len(columns)}")
            continue
        empty = [column for column, field in zip(columns, fields) if not field.strip()]
        if empty:
            problems.append(f"{path.name}:{number}: no {', '.join(empty)}")
            continue
        rows.append(dict(zip(columns, fields), line=number))
    return rows


def convert(row, numbers, counts, where, problems):
    try:
        for key in numbers:
            row[key] = float(row[key])
        for key in counts:
            row[key] = int(row[key])
    except ValueError as error:
        problems.append(f"{where}: {error}")
        return False
    return True


def read_worst_paths(path, mode, problems):
    """Failing count and worst slack of each class in a worst-paths table of setup at SS."""
    if not path.is_file():
        problems.append(f"missing file {path}")
        return None
    title = f".. list-table:: Setup at SS, {mode} mode"
    lines = path.read_text().splitlines()
    if title not in lines:
        problems.append(f"{path.name}: no table '{title[16:]}'")
        return None
    rows = []
    for line in lines[lines.index(title) + 1:]:
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:])
        elif line.strip() and not line.startswith("   :"):
            break
    if not rows or rows[0][:5] != ["class", "endpoints", "failing", "TNS", "slack"]:
        problems.append(f"{path.name}: the {mode} table has other columns than expected")
        return None
    classes = {}
    for cells in rows[1:]:
        match = re.match(r"-?\d+\.\d+", cells[4]) if len(cells) == len(rows[0]) else None
        if not match or not cells[2].isdigit():
            problems.append(f"{path.name}: unreadable row {cells[0]}")
            continue
        classes[cells[0]] = (int(cells[2]), float(match.group()))
    return classes


def check(class_rows, endpoint_rows, worst_paths, problems):
    # every failing class has exactly one row
    failing = {}
    for row in endpoint_rows:
        if row["slack"] < 0.0:
            failing.setdefault(row["class"], []).append(row)
    names = [row["class"] for row in class_rows]
    for name in sorted(failing):
        if names.count(name) != 1:
            problems.append(f"failing class {name} has {names.count(name)} rows, not one")
    for name in names:
        if name not in failing:
            problems.append(f"class {name} has a row but no failing endpoint")
    if worst_paths is not None:
        listed = {name for name, (count, _) in worst_paths.items() if count > 0}
        if listed != set(failing):
            problems.append(f"failing classes {sorted(failing)}, the worst-paths table's {sorted(listed)}")
        for name, members in failing.items():
            if name in worst_paths and worst_paths[name][0] != len(members):
                problems.append(f"{name}: {len(members)} failing endpoints, the worst-paths table's "
                                f"{worst_paths[name][0]}")

    for row in class_rows:
        name = row["class"]
        where = f"{name} (line {row['line']})"

        # the parts of each clock path must add up
        for side, common in (("launch", "common_late"), ("capture", "common_early")):
            expected = row[f"{side}_insertion"] - row[common]
            if abs(expected - row[f"{side}_divergent"]) > AGREEMENT_PS:
                problems.append(f"{where}: {side} insertion {row[f'{side}_insertion']:.2f} less the common "
                                f"{row[common]:.2f} is {expected:.2f} ps, the divergent delay "
                                f"{row[f'{side}_divergent']:.2f} ps")
            for kind in ("masters", "cells"):
                names = [] if row[f"{side}_{kind}"] == "none" else row[f"{side}_{kind}"].split()
                if len(names) != row[f"{side}_levels"]:
                    problems.append(f"{where}: {row[f'{side}_levels']} {side} levels, {len(names)} {kind}")

        # the credit is the common path's late less its early arrival, and none for a port's launch
        if row["launch"] == "register":
            expected = row["common_late"] - row["common_early"]
        elif row["launch"] == "port":
            expected = 0.0
        else:
            problems.append(f"{where}: launch {row['launch']}")
            continue
        if abs(expected - row["crpr_credit"]) > AGREEMENT_PS:
            problems.append(f"{where}: reconvergence credit {row['crpr_credit']:.2f} ps, {expected:.2f} ps expected "
                            f"for a {row['launch']} launch")

        if name in failing:
            lowest = min(member["slack"] for member in failing[name])
            if abs(lowest - row["slack"]) > 0.01:
                problems.append(f"{where}: slack {row['slack']:.4f} ps, the class's lowest endpoint {lowest:.4f} ps")
        if worst_paths is not None and name in worst_paths:
            if abs(worst_paths[name][1] - row["slack"]) > WORST_PATHS_PS:
                problems.append(f"{where}: slack {row['slack']:.2f} ps, the worst-paths table's "
                                f"{worst_paths[name][1]:.1f} ps")


def short(masters):
    return "none" if masters == "none" else ", ".join(name.replace("_ASAP7_75t", "") for name in masters.split())


def derate_share(launch, capture):
    return launch * DERATE / (1 + DERATE) + capture * DERATE / (1 - DERATE)


def depth_rows(endpoint_rows):
    groups = {}
    for row in endpoint_rows:
        if row["slack"] < 0.0:
            groups.setdefault(row["parting_depth"] if row["launch"] == "register" else None, []).append(row)
    rows = []
    for depth in sorted(groups, key=lambda depth: (depth is None, depth)):
        members = groups[depth]
        classes = {}
        for row in members:
            classes[row["class"]] = classes.get(row["class"], 0) + 1
        spread = ", ".join(f"{name} {count}" for name, count in sorted(classes.items()))
        if depth is None:
            rows.append(["port", str(len(members)), spread, "none", "not traced", "not traced", "not traced",
                         "not traced"])
            continue
        credit = statistics.median(row["common_late"] - row["common_early"] for row in members)
        launch = statistics.median(row["launch_insertion"] - row["common_late"] for row in members)
        capture = statistics.median(row["capture_insertion"] - row["common_early"] for row in members)
        cost = statistics.median(row["launch_insertion"] - row["capture_insertion"]
                                 - (row["common_late"] - row["common_early"]) for row in members)
        derate = statistics.median(derate_share(row["launch_insertion"] - row["common_late"],
                                                row["capture_insertion"] - row["common_early"]) for row in members)
        rows.append([str(depth), str(len(members)), spread, ps(credit), ps(launch), ps(capture), ps(cost),
                     ps(derate)])
    return rows


def write_report(path, class_rows, endpoint_rows, mode):
    title = "Clock paths of the failing classes"
    lines = [".. generated by scripts/clock_paths.py", "", title, "=" * len(title), "",
             f"Setup at SS in {mode} mode, times in ps. Each row is the worst path of a class with failing "
             "endpoints. Insertion is the clock arrival at the launching register's clock pin (late) or the "
             "capturing register's (early). The parting pin is the last pin that both clock paths pass, and its "
             "depth is the number of cells between it and the clock port. Common is the late and the early "
             "arrival there, and their difference is the reconvergence credit that the timer gives back. "
             "Divergent delays run from the parting pin to each register, with the cells (levels) on the way. "
             "Clock cost is what the clock takes from the slack besides uncertainty, the launch insertion less "
             "the capture insertion and the credit. The derate share estimates how much of that cost the "
             f"{DERATE:.0%} derates make, on the divergent delays and on the common delay where no credit is given. "
             "An input port is launched at the clock arrival of a reference pin, which gets no credit.", ""]
    header = ["class", "slack", "launch insertion", "capture insertion", "parting pin", "depth", "common",
              "credit", "launch divergent", "capture divergent", "clock cost", "derate share", "launch cells",
              "capture cells"]
    cells = []
    for row in class_rows:
        cost = row["launch_insertion"] - row["capture_insertion"] - row["crpr_credit"]
        derate = derate_share(row["launch_divergent"], row["capture_divergent"])
        if row["launch"] == "port":
            derate += row["common_late"] - row["common_early"]
        cells.append([row["class"], ps(row["slack"]), ps(row["launch_insertion"]), ps(row["capture_insertion"]),
                      f"``{row['parting_pin']}``", str(row["parting_depth"]),
                      f"{ps(row['common_late'])} / {ps(row['common_early'])}", ps(row["crpr_credit"]),
                      f"{ps(row['launch_divergent'])} ({row['launch_levels']})",
                      f"{ps(row['capture_divergent'])} ({row['capture_levels']})", ps(cost), ps(derate),
                      short(row["launch_masters"]), short(row["capture_masters"])])
    lines += table(f"Clock paths of the worst failing paths, {mode} SS", header, cells)

    lines += ["Every failing endpoint's worst path by the depth of its parting pin, with the medians of the "
              "credit, the divergent delays, the clock cost and its derate share. Where launch and capture share "
              "their leaf buffer, the parting pin is that buffer's output. Endpoints launched from an input port "
              "share no clock path of the block.", ""]
    lines += table(f"Parting depth of the failing endpoints, {mode} SS",
                   ["depth", "endpoints", "classes", "credit", "launch divergent", "capture divergent",
                    "clock cost", "derate share"], depth_rows(endpoint_rows))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="class table of scripts/clock_paths.tcl")
    parser.add_argument("--endpoints", help="its endpoint table, by default beside it")
    parser.add_argument("--worst-paths", help="worst-paths table whose class slacks the rows must equal")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--output", help="list-table written here")
    arguments = parser.parse_args()
    class_path = Path(arguments.table)
    endpoint_path = Path(arguments.endpoints) if arguments.endpoints \
        else class_path.with_name(class_path.stem + "_endpoints.tsv")

    problems = []
    class_rows = [row for row in read_table(class_path, CLASS_COLUMNS, problems)
                  if convert(row, CLASS_NUMBERS, CLASS_COUNTS, f"{class_path.name}:{row['line']}", problems)]
    endpoint_rows = []
    for row in read_table(endpoint_path, ENDPOINT_COLUMNS, problems):
        row["slack"] = float(row["slack"]) if re.fullmatch(r"-?\d+\.\d+", row["slack"]) else None
        if row["slack"] is None:
            problems.append(f"{endpoint_path.name}:{row['line']}: slack is not a number")
        elif row["launch"] == "port" or convert(row, ENDPOINT_NUMBERS, ENDPOINT_COUNTS,
                                                f"{endpoint_path.name}:{row['line']}", problems):
            endpoint_rows.append(row)
    if not endpoint_rows:
        problems.append(f"{endpoint_path.name}: no endpoint rows")
    # a worst-paths table that was named but can't be read is a problem already, and compared with nothing
    worst_paths = read_worst_paths(Path(arguments.worst_paths), arguments.mode, problems) \
        if arguments.worst_paths else None
    check(class_rows, endpoint_rows, worst_paths, problems)
    if problems:
        for problem in problems:
            print(f"clock paths: {problem}", file=sys.stderr)
        sys.exit(f"clock paths: {len(problems)} problems")

    output = Path(arguments.output) if arguments.output else class_path.with_suffix(".rst")
    write_report(output, class_rows, endpoint_rows, arguments.mode)
    compared = f", slacks equal to {arguments.worst_paths}" if worst_paths is not None else ""
    print(f"clock paths: {len(class_rows)} failing classes and "
          f"{sum(row['slack'] < 0.0 for row in endpoint_rows)} failing endpoints consistent{compared}")
    for row in class_rows:
        print(f"  {row['class']}: slack {ps(row['slack'])}, parting {row['parting_pin']} at depth "
              f"{row['parting_depth']}, credit {ps(row['crpr_credit'])}, divergent {ps(row['launch_divergent'])} "
              f"({row['launch_levels']}) and {ps(row['capture_divergent'])} ({row['capture_levels']})")
    print(f"clock paths: written to {output}")


if __name__ == "__main__":
    main()
