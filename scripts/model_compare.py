#!/usr/bin/env python3
"""Compare two timing models of the block arc by arc.

usage: model_compare.py OLD.lib NEW.lib [--top N]

For every pin, related pin, timing type and table kind the largest change of any table value
(new minus old, in the models' time unit) is taken, and the pins are listed by their largest
change, buses joined. An arc or pin that only one model has is an error.
"""
import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class CompareError(Exception):
    pass


def blocks(text, start):
    """Yield (header, body) of each group opened at depth one below start."""
    depth = 0
    header_start = start
    index = start
    while index < len(text):
        char = text[index]
        if char == "{":
            if depth == 0:
                header = text[header_start:index].strip().split(";")[-1].strip()
                body_start = index + 1
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                yield header, text[body_start:index]
                header_start = index + 1
            elif depth < 0:
                return
        elif char == ";" and depth == 0:
            header_start = index + 1
        index += 1


def values(body):
    match = re.search(r"values\s*\(([^)]*)\)", body, re.S)
    if not match:
        raise CompareError("a table without values")
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", match.group(1))]


def arcs(path):
    with open(path) as handle:
        text = handle.read()
    cell = re.search(r"\bcell\s*\([^)]*\)\s*{", text)
    if not cell:
        raise CompareError(f"{path}: no cell group")
    table = {}
    pins = []
    for header, body in blocks(text, cell.end()):
        if header.startswith("bus"):
            pins += list(blocks(body, 0))
        else:
            pins.append((header, body))
    for header, body in pins:
        pin = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", header)
        if not pin:
            continue
        name = pin.group(1)
        table.setdefault(name, {})
        for timing_header, timing_body in blocks(body, 0):
            if not timing_header.startswith("timing"):
                continue
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", timing_body)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?\s*;", timing_body)
            if not related or not kind:
                raise CompareError(f"{path}: pin {name} has a timing group without related pin or type")
            for table_header, table_body in blocks(timing_body, 0):
                table_kind = table_header.split("(")[0].strip()
                if table_kind in TABLES:
                    key = (related.group(1).strip(), kind.group(1).strip(), table_kind)
                    table[name][key] = values(table_body)
    if not table:
        raise CompareError(f"{path}: no pin found")
    return table


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", type=int, default=12)
    arguments = parser.parse_args()
    try:
        old = arcs(arguments.old)
        new = arcs(arguments.new)
        if set(old) != set(new):
            raise CompareError(f"pins differ: {sorted(set(old) ^ set(new))[:5]}")
        largest = {}
        for pin in old:
            if set(old[pin]) != set(new[pin]):
                raise CompareError(f"pin {pin}: arcs differ")
            for key, before in old[pin].items():
                after = new[pin][key]
                if len(before) != len(after):
                    raise CompareError(f"pin {pin} {key}: table sizes differ")
                change = max((b - a for a, b in zip(before, after)), key=abs)
                if abs(change) > abs(largest.get(pin, (0.0,))[0]):
                    largest[pin] = (change, key)
                largest.setdefault(pin, (0.0, key))
    except (CompareError, OSError) as error:
        sys.exit(f"model compare: {error}")

    groups = {}
    for pin, (change, key) in largest.items():
        group = groups.setdefault(bus(pin), [0.0, 0.0, None, 0])
        group[0] = min(group[0], change)
        group[1] = max(group[1], change)
        if group[2] is None or abs(change) > abs(largest[group[2]][0]):
            group[2] = pin
        group[3] += 1
    print(f"{'pins':24} {'count':>5} {'lowest':>9} {'highest':>9}  largest at")
    ranked = sorted(groups.items(), key=lambda item: -max(abs(item[1][0]), abs(item[1][1])))
    for name, (low, high, pin, count) in ranked[:arguments.top]:
        change, key = largest[pin]
        print(f"{name:24} {count:5d} {low:9.2f} {high:9.2f}  {pin} {key[0]} {key[1]} {key[2]} {change:+.2f}")
    print(f"model compare: {len(largest)} pins, largest change {max((abs(c) for c, _ in largest.values())):.2f}")


if __name__ == "__main__":
    main()
