#!/usr/bin/env python3
"""usage: views_netlist.py LAYOUT_DIR"""
import os
import re
import sys

# physical-only masters that the hand-off netlist leaves out
FILL_PATTERN = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_[RLS]L?$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(")


def verilog_ports(path):
    ports = {}
    masters = {}
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+asv_top\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if module is None:
        sys.exit(f"views netlist: no module asv_top in {path}")
    body = module.group(2)
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    for line in body.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return ports, masters


def lef_ports(path):
    ports = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                ports[pin] = words[1].lower()
            elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                ports.pop(pin, None)
                pin = None
    return ports


def liberty_ports(path):
    ports = {}
    with open(path) as handle:
        text = handle.read()
    for name, direction in re.findall(r'\n\s*pin\s*\("?([^")]+)"?\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text):
        ports[name] = direction
    return ports


def compare(name, left, right, report):
    only_left = sorted(set(left) - set(right))
    only_right = sorted(set(right) - set(left))
    turned = sorted(port for port in set(left) & set(right) if left[port] != right[port])
    good = bool(left) and not only_left and not only_right and not turned
    text = f"{len(left)} against {len(right)} ports"
    if only_left or only_right or turned:
        text += f", apart: {' '.join((only_left + only_right + turned)[:4])}"
    report(name, text, good)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout_dir = sys.argv[1]
    view = os.path.join(layout_dir, "views", "asv_top.v")
    final = os.path.join(layout_dir, "5_final.v")
    failed = []

    def report(name, text, good):
        print(f"{name:<20} {text:<70} {'ok' if good else 'MISS'}")
        if not good:
            failed.append(name)

    # the view is the final netlist less its physical-only cells; the equivalence job proves it
    ports, masters = verilog_ports(view)
    _, final_masters = verilog_ports(final)
    logic = {master: count for master, count in final_masters.items() if not FILL_PATTERN.match(master)}
    report("final netlist", f"{sum(masters.values())} instances against {sum(logic.values())} "
           f"of 5_final.v without fill, decap and tap cells", masters == logic)

    compare("ports lef", ports, lef_ports(os.path.join(layout_dir, "views", "asv_top.lef")), report)
    for view in ("func_SS", "func_FF", "shift_SS", "shift_FF"):
        compare(f"ports {view} lib", ports,
                liberty_ports(os.path.join(layout_dir, "views", f"asv_top_{view}.lib")), report)

    fill = {master: count for master, count in masters.items() if FILL_PATTERN.match(master)}
    report("fill cells", f"{sum(fill.values())} instances of {len(fill)} fill, decap and tap masters",
           not fill)

    print(f"views netlist: {len(failed)} missed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
