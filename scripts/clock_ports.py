#!/usr/bin/env python3
"""usage: clock_ports.py DEF [REACH_UM]   (each clock port drives one input pin, on a cell within reach of the pin)"""
import re
import sys

CLOCK_PORTS = ("core_clk", "cap_clk", "hclk")
REACH_UM = 10.0


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"clock ports: no {name} section")
    return match.group(1)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    reach = float(sys.argv[2]) if len(sys.argv) == 3 else REACH_UM
    text = open(sys.argv[1]).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("clock ports: no UNITS line")
    dbu = int(units.group(1))

    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                             section(text, "COMPONENTS"), re.M):
        places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and place:
            pins[name.group(1)] = (int(place.group(1)), int(place.group(2)))
    nets = {}
    for entry in section(text, "NETS").split(";"):
        head = re.match(r"\s*- (\S+)(.*?)(\+|$)", entry, re.S)
        if head:
            nets[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head.group(2))

    failures = 0
    for port in CLOCK_PORTS:
        net = [name for name, ends in nets.items() if ("PIN", port) in ends]
        if len(net) != 1 or port not in pins:
            print(f"clock ports: {port} has no net or no placed pin")
            failures += 1
            continue
        loads = [end for end in nets[net[0]] if end[0] != "PIN"]
        if len(loads) != 1:
            print(f"clock ports: {port} drives {len(loads)} pins")
            failures += 1
            continue
        cell = loads[0][0]
        if cell not in places:
            print(f"clock ports: {port} drives {cell}, which is not placed")
            failures += 1
            continue
        distance = (abs(places[cell][0] - pins[port][0]) + abs(places[cell][1] - pins[port][1])) / dbu
        verdict = "ok" if distance <= reach else "too far"
        print(f"clock ports: {port} drives {cell}/{loads[0][1]} at {distance:.1f} um from its pin, {verdict}")
        if distance > reach:
            failures += 1
    if failures:
        sys.exit(f"clock ports: {failures} of {len(CLOCK_PORTS)} ports miss")
    print(f"clock ports: met, each drives one pin within {reach:g} um")


main()
