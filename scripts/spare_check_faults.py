#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import spare_check

HERE = os.path.dirname(os.path.abspath(__file__))
INPUTS = ("2_spares.tsv", "2_spare_points.tsv", "5_final.def", "5_final.v")
SITE = 54
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


# Components and net connections of a DEF, rewritten statement by statement. Connections are
# matched on unescaped names, and a statement that needs no change is copied as it stands.
def edit_def(source, target, move=None, delete=(), remove=None, add=None, drop_nets=()):
    move = move or {}
    remove = remove or {}
    add = add or {}
    done = set()
    with open(source) as handle, open(target, "w") as output:
        section = None
        kept = []
        statement = []
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS ") or line.startswith("NETS "):
                    section = line.split()[0]
                    kept = []
                else:
                    output.write(line)
                continue
            if line.startswith("END " + section):
                output.write(f"{section} {len(kept)} ;\n")
                output.writelines(kept)
                output.write(line)
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = spare_check.def_name(text.split()[1])
            if section == "COMPONENTS":
                if name in delete:
                    done.add(name)
                    continue
                if name in move:
                    dx, dy = move[name]
                    text = re.sub(r"(\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)\s+(-?\d+)",
                                  lambda match: f"{match.group(1)}{int(match.group(2)) + dx} "
                                                f"{int(match.group(3)) + dy}", text, count=1)
                    done.add(name)
                kept.append(text)
                continue
            if name in drop_nets:
                done.add(name)
                continue
            ends = [index for index in (text.find(" +"), text.find(";")) if index >= 0]
            head, tail = text[:min(ends)], text[min(ends):]
            if name not in remove and name not in add and not any(instance in head for instance in delete):
                kept.append(text)
                continue

            def keep(match):
                key = (spare_check.def_name(match.group(1)), spare_check.def_name(match.group(2)))
                if key in remove.get(name, ()) or key[0] in delete:
                    done.add((name, key))
                    return ""
                return match.group(0)

            head = spare_check.DEF_CONNECTION.sub(keep, head)
            for instance, pin in add.get(name, ()):
                head += f" ( {instance} {pin} )"
                done.add((name, (instance, pin)))
            kept.append(head + tail)
    return done


# pin connections of named instances in a netlist, or the instances removed
def edit_netlist(source, target, reconnect=None, delete=()):
    with open(source) as handle:
        text = handle.read()
    for (instance, pin), net in (reconnect or {}).items():
        match = re.search(r"^\s*\S+\s+" + re.escape(verilog_name(instance).rstrip()) + r"\s*\(", text, flags=re.M)
        if not match:
            raise ValueError(f"no instance {instance} in {source}")
        end = text.index(";", match.end())
        body = text[match.end():end]
        connection = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        wanted = f".{pin}({verilog_name(net) if net else ''})"
        if connection.search(body):
            body = connection.sub(lambda _: wanted, body, count=1)
        else:
            body = wanted + ",\n    " + body
        text = text[:match.end()] + body + text[end:]
    for instance in delete:
        pattern = r"^\s*\S+\s+" + re.escape(verilog_name(instance).rstrip()) + r"\s*\([^;]*;\n"
        match = re.search(pattern, text, flags=re.M)
        if not match:
            raise ValueError(f"no instance {instance} in {source}")
        text = text[:match.start()] + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)


def run_check(folder):
    result = subprocess.run([sys.executable, os.path.join(HERE, "spare_check.py"), folder],
                            capture_output=True, text=True, timeout=900)
    lines = result.stdout.splitlines()
    return result.returncode, lines


def link_inputs(layout_dir, folder, changed):
    os.makedirs(folder, exist_ok=True)
    for name in INPUTS:
        path = os.path.join(folder, name)
        if os.path.lexists(path):
            os.remove(path)
        if name not in changed:
            os.symlink(os.path.abspath(os.path.join(layout_dir, name)), path)


def main():
    parser = argparse.ArgumentParser(description="the spare check on four faults made in copies of a good layout")
    parser.add_argument("folder", help="folder for the faulty copies")
    parser.add_argument("--layout-dir", default="build/asv_top_b/layout")
    arguments = parser.parse_args()
    layout_dir = arguments.layout_dir
    for name in INPUTS:
        if not os.path.isfile(os.path.join(layout_dir, name)):
            print(f"spare check faults: missing file {os.path.join(layout_dir, name)}")
            return 1

    spares = spare_check.read_list(os.path.join(layout_dir, "2_spares.tsv"))
    groups = sorted({spare.group for spare in spares.values()})
    if len(groups) < 2:
        print("spare check faults: fewer than two groups listed")
        return 1
    group = groups[len(groups) // 2]
    other = groups[len(groups) // 2 + 1]
    masters = spare_check.read_lefs()
    netlist = spare_check.Netlist(os.path.join(layout_dir, "5_final.v"), spare_check.read_outputs(masters))

    # the good layout first, so that a fault is caught only by what it adds
    status, lines = run_check(layout_dir)
    good = set(line for line in lines if line.startswith("PROBLEM"))
    print(f"good layout: {lines[-1] if lines else 'no output'} (exit {status})")

    faults = []
    folder = os.path.join(arguments.folder, "untied")
    link_inputs(layout_dir, folder, ["5_final.def", "5_final.v"])
    victim = f"spare_{group}_nand2_0"
    net = netlist.net(victim, "A")
    edit_def(os.path.join(layout_dir, "5_final.def"), os.path.join(folder, "5_final.def"),
             remove={net: {(victim, "A")}})
    edit_netlist(os.path.join(layout_dir, "5_final.v"), os.path.join(folder, "5_final.v"),
                 reconnect={(victim, "A"): None})
    faults.append(("untied", folder, f"{victim}/A disconnected from {net}", rf"{victim}/A: untied"))

    folder = os.path.join(arguments.folder, "cross_tied")
    link_inputs(layout_dir, folder, ["5_final.def", "5_final.v"])
    victim = f"spare_{group}_nor2_1"
    net = netlist.net(victim, "B")
    foreign = f"spare_{other}_low"
    edit_def(os.path.join(layout_dir, "5_final.def"), os.path.join(folder, "5_final.def"),
             remove={net: {(victim, "B")}}, add={foreign: [(victim, "B")]})
    edit_netlist(os.path.join(layout_dir, "5_final.v"), os.path.join(folder, "5_final.v"),
                 reconnect={(victim, "B"): foreign})
    faults.append(("cross_tied", folder, f"{victim}/B moved from {net} to {foreign}",
                   rf"{victim}/B: tied to group {other}'s net {foreign}"))

    folder = os.path.join(arguments.folder, "moved")
    link_inputs(layout_dir, folder, ["5_final.def"])
    victim = f"spare_{group}_xor2"
    edit_def(os.path.join(layout_dir, "5_final.def"), os.path.join(folder, "5_final.def"), move={victim: (SITE, 0)})
    faults.append(("moved", folder, f"{victim} moved by one site ({SITE} nm) in the final DEF", rf"{victim}: moved"))

    folder = os.path.join(arguments.folder, "group_left_out")
    link_inputs(layout_dir, folder, ["5_final.def"])
    members = {name for name, spare in spares.items() if spare.group == group}
    edit_def(os.path.join(layout_dir, "5_final.def"), os.path.join(folder, "5_final.def"), delete=members,
             drop_nets={f"spare_{group}_low", f"spare_{group}_high"})
    faults.append(("group_left_out", folder,
                   f"group {group}'s {len(members)} cells and tie nets deleted from the final DEF",
                   rf"group {group}: missing from the final DEF"))

    # a spare flop of core_clk moved onto the gated clock of a clock gate of core_clk
    flops = [spare for spare in spares.values() if spare.kind == "flop" and spare.clock == "core_clk"]
    gates = []
    cache = {}
    for name, (cell, _) in netlist.instances.items():
        if spare_check.CLOCK_GATE.match(cell):
            root, _, _, fault = spare_check.trace_clock(netlist, netlist.net(name, "CLK"), cache)
            if root == "core_clk" and not fault and netlist.net(name, "GCLK"):
                gates.append(name)
    if not flops or not gates:
        print(f"spare check faults: {len(flops)} spare flops of core_clk and {len(gates)} clock gates of it, "
              "so no gated-leaf fault can be made")
        return 1
    victim = flops[len(flops) // 2].name
    gate = sorted(gates)[0]
    leaf = netlist.net(victim, "CLK")
    gated = netlist.net(gate, "GCLK")
    folder = os.path.join(arguments.folder, "gated_leaf")
    link_inputs(layout_dir, folder, ["5_final.def", "5_final.v"])
    edit_def(os.path.join(layout_dir, "5_final.def"), os.path.join(folder, "5_final.def"),
             remove={leaf: {(victim, "CLK")}}, add={gated: [(victim, "CLK")]})
    edit_netlist(os.path.join(layout_dir, "5_final.v"), os.path.join(folder, "5_final.v"),
                 reconnect={(victim, "CLK"): gated})
    faults.append(("gated_leaf", folder, f"{victim}/CLK moved from {leaf} to {gated}, the output of {gate}",
                   rf"{victim}/CLK: on a gated leaf, behind clock gate {re.escape(gate)}"))

    caught = 0
    for name, folder, change, expected in faults:
        status, lines = run_check(folder)
        verdict = lines[-1] if lines else "no output"
        named = [line for line in lines
                 if line.startswith("PROBLEM") and line not in good and re.search(expected, line)]
        ok = status == 1 and verdict.startswith("spare check: FAIL") and bool(named)
        caught += ok
        print(f"fault {name}: {change}")
        print(f"  {verdict} (exit {status})")
        for line in named[:2]:
            print(f"  {line}")
        print(f"  {'caught' if ok else 'NOT CAUGHT'}")
    print(f"spare check faults: {caught} of {len(faults)} caught")
    return 0 if caught == len(faults) else 1


if __name__ == "__main__":
    sys.exit(main())
