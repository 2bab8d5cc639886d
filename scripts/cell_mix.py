#!/usr/bin/env python3
"""SLVT share of cells and hold-buffer share of standard-cell area in a placed or routed DEF."""
import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
SLVT_LIMIT = 25.0
HOLD_LIMIT = 6.0


class CellMixError(Exception):
    pass


def macro_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
    if not sizes:
        raise CellMixError(f"no LEF cell sizes under {PLATFORM}")
    return sizes


# the section must close and hold as many components as its header says, so a cut file is not counted
def components(path):
    declared = None
    found = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                if len(found) != declared:
                    raise CellMixError(f"{path}: {len(found)} components, the header says {declared}")
                return found
            elif declared is not None and line.lstrip().startswith("- "):
                words = line.split()
                found.append((words[1], words[2]))
    raise CellMixError(f"{path}: no complete COMPONENTS section")


def measure(def_file, slvt_limit=SLVT_LIMIT, hold_limit=HOLD_LIMIT):
    if not os.path.isfile(def_file):
        raise CellMixError(f"missing file {def_file}")
    sizes = macro_sizes()
    cells = 0
    slvt = 0
    area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in components(def_file):
        if master.startswith("fake") or PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise CellMixError(f"no LEF size for {master}")
        cells += 1
        area += sizes[master]
        if master.endswith("_SL"):
            slvt += 1
        if name.startswith("hold"):
            hold_count += 1
            hold_area += sizes[master]
    if cells == 0:
        raise CellMixError(f"no standard cells in {def_file}")
    return {
        "def_file": str(def_file),
        "cells": cells,
        "area": area,
        "slvt": slvt,
        "slvt_share": 100.0 * slvt / cells,
        "slvt_limit": slvt_limit,
        "hold_count": hold_count,
        "hold_area": hold_area,
        "hold_share": 100.0 * hold_area / area,
        "hold_limit": hold_limit,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT)
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT)
    arguments = parser.parse_args()
    try:
        mix = measure(arguments.def_file, arguments.slvt_limit, arguments.hold_limit)
    except CellMixError as error:
        sys.exit(f"cell_mix: {error}")
    print(f"standard cells {mix['cells']}, area {mix['area']:.1f} um2")
    print(f"slvt cells {mix['slvt']} ({mix['slvt_share']:.2f}% of cells, limit {mix['slvt_limit']:g}%)")
    print(f"hold buffers {mix['hold_count']}, area {mix['hold_area']:.1f} um2 "
          f"({mix['hold_share']:.2f}% of standard-cell area, limit {mix['hold_limit']:g}%)")
    print("both figures are estimates, because hold repair and the threshold-voltage choice rest on "
          "the abstract SRAM views")
    failed = mix["slvt_share"] > mix["slvt_limit"] or mix["hold_share"] > mix["hold_limit"]
    print("cell mix: " + ("MISS" if failed else "met"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
