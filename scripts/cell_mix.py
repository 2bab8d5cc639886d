#!/usr/bin/env python3
"""SLVT share of cells and hold-buffer share of standard-cell area in a placed or routed DEF."""
import argparse
import glob
import os
import re
import sys

import spare_check

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
BUS_INDEX = re.compile(r"\\?\[[0-9]+\\?\]$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SLVT_LIMIT = 25.0
HOLD_LIMIT = 6.0

# macro data pins by sink group, and the macro outputs that a hold path can start from
MACRO_INPUTS = {
    ("fakeregfile_128x64", "wen_in"): "capture write",
    ("fakeregfile_128x64", "waddr_in"): "capture write",
    ("fakeregfile_128x64", "wdata_in"): "capture write",
    ("fakeregfile_128x64", "wmask_in"): "capture write",
    ("fakeregfile_128x64", "raddr_in"): "capture read",
    ("fakeregfile_128x64", "ren_in"): "capture read",
    ("fakeram_256x64", "addr_in"): "trial log",
    ("fakeram_256x64", "ce_in"): "trial log",
    ("fakeram_256x64", "we_in"): "trial log",
    ("fakeram_256x64", "wd_in"): "trial log",
}
MACRO_GROUPS = ("capture write", "capture read", "trial log")
MACRO_OUTPUTS = {("fakeregfile_128x64", "rdata_out"), ("fakeram_256x64", "rd_out")}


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


# pin-to-net map of the NETS section, checked against its header like the components
def connections(path):
    declared = None
    nets = {}
    pin_net = {}
    name = None
    open_statement = False
    with open(path) as handle:
        for line in handle:
            if declared is None:
                if line.startswith("NETS"):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END NETS"):
                if len(nets) != declared:
                    raise CellMixError(f"{path}: {len(nets)} nets, the header says {declared}")
                return nets, pin_net
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = []
                open_statement = True
                text = text[2 + len(name):]
            if not open_statement:
                continue
            # routing follows the first option, and its points look like connections
            for stop in ("+", ";"):
                if stop in text:
                    text = text[:text.index(stop)]
                    open_statement = False
            for instance, pin in CONNECTION.findall(text):
                nets[name].append((instance, pin))
                if instance != "PIN":
                    pin_net[(instance, pin)] = name
    raise CellMixError(f"{path}: no complete NETS section")


def pin_base(pin):
    return BUS_INDEX.sub("", pin)


# Each hold buffer is traced through buffers alone: forward to the macro data pins it delays,
# backward to a macro output that launches its path. Logic cells end the trace.
def trace_hold_buffers(def_file, masters, hold_names):
    nets, pin_net = connections(def_file)
    reached = {}
    launched = set()
    for name in hold_names:
        for pin in ("A", "Y"):
            if (name, pin) not in pin_net:
                raise CellMixError(f"hold buffer {name} has no net on pin {pin} in {def_file}")
        pins = set()
        seen = {name}
        queue = [pin_net[(name, "Y")]]
        while queue:
            for instance, pin in nets[queue.pop()]:
                master = masters.get(instance, "")
                if instance == "PIN" or instance in seen:
                    continue
                if BUFFER.match(master) and pin == "A":
                    seen.add(instance)
                    if (instance, "Y") in pin_net:
                        queue.append(pin_net[(instance, "Y")])
                elif master.startswith("fake"):
                    key = (master, pin_base(pin))
                    if key not in MACRO_INPUTS:
                        raise CellMixError(f"{name} reaches {instance}/{pin}, which has no sink group")
                    pins.add((instance, pin, MACRO_INPUTS[key]))
        reached[name] = pins
        seen = {name}
        net = pin_net[(name, "A")]
        while net is not None:
            driver = None
            for instance, pin in nets[net]:
                master = masters.get(instance, "")
                if instance in seen:
                    continue
                if BUFFER.match(master) and pin == "Y":
                    driver = instance
                elif master.startswith("fake") and (master, pin_base(pin)) in MACRO_OUTPUTS:
                    launched.add(name)
            seen.add(driver)
            net = pin_net.get((driver, "A")) if driver else None
    return reached, launched


# the spare stage's list, checked against the layout, so that its cells are counted apart
def read_spares(spares_file, masters):
    try:
        spares = spare_check.read_list(spares_file)
    except spare_check.CheckError as error:
        raise CellMixError(str(error))
    for name, spare in spares.items():
        if masters.get(name) != spare.master:
            found = masters.get(name, "no such cell")
            raise CellMixError(f"{name} is listed as {spare.master}, the layout has {found}")
    return spares


def measure(def_file, slvt_limit=SLVT_LIMIT, hold_limit=HOLD_LIMIT, spares_file=None):
    if not os.path.isfile(def_file):
        raise CellMixError(f"missing file {def_file}")
    sizes = macro_sizes()
    cells = 0
    slvt = 0
    area = 0.0
    hold_area = 0.0
    hold_count = 0
    masters = {}
    hold_names = []
    placed = components(def_file)
    spares = read_spares(spares_file, dict(placed)) if spares_file else {}
    for name, master in placed:
        masters[name] = master
        if master.startswith("fake") or PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise CellMixError(f"no LEF size for {master}")
        cells += 1
        area += sizes[master]
        if master.endswith("_SL"):
            slvt += 1
        if name.startswith("hold") and name not in spares:
            if not BUFFER.match(master):
                raise CellMixError(f"{name} is named as a hold buffer but is a {master}")
            hold_count += 1
            hold_area += sizes[master]
            hold_names.append(name)
    if cells == 0:
        raise CellMixError(f"no standard cells in {def_file}")

    reached, launched = trace_hold_buffers(def_file, masters, hold_names)
    groups = {}
    for group in MACRO_GROUPS:
        members = [name for name in hold_names if any(entry[2] == group for entry in reached[name])]
        pins = {(entry[0], entry[1]) for name in members for entry in reached[name] if entry[2] == group}
        groups[group] = {
            "count": len(members),
            "area": sum(sizes[masters[name]] for name in members),
            "pins": len(pins),
        }
    at_macros = [name for name in hold_names if reached[name] or name in launched]
    spare_buffers = [name for name, spare in spares.items() if BUFFER.match(spare.master)]
    return {
        "spares": len(spares),
        "spare_groups": len({spare.group for spare in spares.values()}),
        "spare_area": sum(sizes[spare.master] for spare in spares.values()),
        "spare_share": 100.0 * sum(sizes[spare.master] for spare in spares.values()) / area,
        "spare_buffers": len(spare_buffers),
        "spare_buffer_area": sum(sizes[spares[name].master] for name in spare_buffers),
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
        "hold_groups": groups,
        "hold_macro_inputs": sum(1 for name in hold_names if reached[name]),
        "hold_macro_outputs": len(launched),
        "hold_at_macros": len(at_macros),
        "hold_at_macros_area": sum(sizes[masters[name]] for name in at_macros),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT)
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT)
    parser.add_argument("--spares", help="the spare stage's list, whose cells are counted apart")
    arguments = parser.parse_args()
    try:
        mix = measure(arguments.def_file, arguments.slvt_limit, arguments.hold_limit, arguments.spares)
    except CellMixError as error:
        sys.exit(f"cell_mix: {error}")
    print(f"standard cells {mix['cells']}, area {mix['area']:.1f} um2")
    print(f"slvt cells {mix['slvt']} ({mix['slvt_share']:.2f}% of cells, limit {mix['slvt_limit']:g}%)")
    print(f"hold buffers {mix['hold_count']}, area {mix['hold_area']:.1f} um2 "
          f"({mix['hold_share']:.2f}% of standard-cell area, limit {mix['hold_limit']:g}%)")
    for group, row in mix["hold_groups"].items():
        print(f"hold buffers before {group} pins {row['count']}, area {row['area']:.1f} um2, "
              f"{row['pins']} pins delayed")
    print(f"hold buffers before macro inputs {mix['hold_macro_inputs']}, after macro outputs "
          f"{mix['hold_macro_outputs']}, either {mix['hold_at_macros']} ({mix['hold_at_macros_area']:.1f} um2)")
    if arguments.spares:
        print(f"spare cells {mix['spares']} in {mix['spare_groups']} groups, area {mix['spare_area']:.1f} um2 "
              f"({mix['spare_share']:.2f}% of standard-cell area)")
        print(f"spare buffers and delay cells {mix['spare_buffers']}, area {mix['spare_buffer_area']:.1f} um2, "
              "counted as spares, never as hold buffers")
    print("every figure is an estimate, because hold repair and the threshold-voltage choice rest on "
          "the abstract SRAM views")
    failed = mix["slvt_share"] > mix["slvt_limit"] or mix["hold_share"] > mix["hold_limit"]
    print("cell mix: " + ("MISS" if failed else "met"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
