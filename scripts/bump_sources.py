#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

SEGMENT = re.compile(
    r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)"
)


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name {bump_pitch bump_pad bump_origin bump_feed_step} {\n"
        "  puts \"$name\\t[set $name]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = [float(word) for word in value.split()]
    return settings


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [(int(x) / dbu, int(y) / dbu)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA([^;]*);", text).group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in special.split("\n    - ")[1:]:
        net = block.split()[0]
        for layer, width, x0, y0, x1, y1 in SEGMENT.findall(block):
            if layer != "M9":
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            straps.setdefault(net, []).append((int(x0) / dbu, int(width) / dbu, low / dbu, high / dbu))
    return die, straps


def inside(point, polygon):
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def bumps(die, settings):
    pitch = settings["bump_pitch"][0]
    origin_x, origin_y = settings["bump_origin"]
    width = max(x for x, y in die)
    height = max(y for x, y in die)
    for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
        y = origin_y + shift
        while y < height:
            x = origin_x + shift
            while x < width:
                if inside((x, y), die):
                    yield net, x, y
                x += pitch
            y += pitch


def feed_points(die, straps, settings):
    half = settings["bump_pad"][0] / 2
    step = settings["bump_feed_step"][0]
    sources = {"VDD": set(), "VSS": set()}
    pads = {"VDD": 0, "VSS": 0}
    for net, bump_x, bump_y in bumps(die, settings):
        pads[net] += 1
        for x, width, low, high in straps.get(net, []):
            if abs(x - bump_x) > half:
                continue
            y = bump_y - half
            while y <= bump_y + half + 1e-6:
                if low <= y <= high:
                    sources[net].add((round(x, 3), round(y, 3)))
                y += step
    return sources, pads


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="bump feed points on the M9 straps, as signoff power sources")
    parser.add_argument("layout", help="DEF with the power grid")
    parser.add_argument("--settings", default=os.path.join(here, "..", "flow", "floorplan_settings.tcl"))
    parser.add_argument("--vsrc", metavar="NET",
                        help="write NET's feed points as a source file of the layout tool's drop analysis "
                             "(x, y, size in um and volts; the size is the feed step), not as signoff settings")
    parser.add_argument("--volts", type=float, default=0.0, help="source voltage for --vsrc")
    arguments = parser.parse_args()

    settings = read_settings(os.path.abspath(arguments.settings))
    die, straps = read_def(arguments.layout)
    sources, pads = feed_points(die, straps, settings)
    for net in ("VDD", "VSS"):
        if not sources[net]:
            sys.exit(f"no M9 strap of {net} lies under a bump")
    if arguments.vsrc:
        size = settings["bump_feed_step"][0]
        for x, y in sorted(sources[arguments.vsrc]):
            print(f"{x:.3f}, {y:.3f}, {size:g}, {arguments.volts:g}")
        return
    print(f"# {pads['VDD']} VDD and {pads['VSS']} VSS bumps of {settings['bump_pad'][0]:g} um, "
          f"each rail on a {settings['bump_pitch'][0]:g} um pitch")
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for x, y in sorted(sources[net]):
            print(f'  ["M9", {x:.3f}, {y:.3f}],')
        print("]")


main()
