#!/usr/bin/env python3
"""Judges the pre-route static drop that scripts/drop_check.tcl computed on the placed layout.

Each rail's worst drop, from the voltage of every instance pin on it, must be within the limits'
ir_drop_pct of the supply; the session must have given the workload's activity to at least 95% of
the registers and its power to every macro. Anything missing or unreadable fails.
"""
import argparse
import csv
import os
import sys
import tomllib


def limits(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    return data


def macro_mw(path):
    power = limits(path).get("power", {}).get("macro_mw", {})
    if not power:
        sys.exit(f"{path}: no [power] macro_mw")
    print(" ".join(f"{master} {mw}" for master, mw in power.items()))


def rail_drop(path, net, supply):
    volts = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or "Voltage" not in [word.strip() for word in header]:
            sys.exit(f"{path}: no header with a Voltage column")
        column = [word.strip() for word in header].index("Voltage")
        for number, row in enumerate(reader, start=2):
            try:
                volts.append(float(row[column]))
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: unreadable row {row}")
    if not volts:
        sys.exit(f"{path}: no pin voltage")
    if net == "VDD":
        worst = supply - min(volts)
    else:
        worst = max(volts)
    return worst, len(volts)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limits", required=True, help="the specification's limits file (ir_drop_pct, macro_mw)")
    parser.add_argument("--macro-mw", action="store_true", help="print the limits' macro power as master-milliwatt pairs")
    parser.add_argument("--supply", type=float, help="supply voltage of the analysed corner")
    parser.add_argument("--macros", type=int, help="number of macros that must have their power")
    parser.add_argument("drop_dir", nargs="?")
    arguments = parser.parse_args()
    if arguments.macro_mw:
        macro_mw(arguments.limits)
        return
    if arguments.drop_dir is None or arguments.supply is None or arguments.macros is None:
        parser.error("drop_dir, --supply and --macros are needed")
    limit = limits(arguments.limits).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        sys.exit(f"{arguments.limits}: no ir_drop_pct")

    summary = {}
    summary_path = os.path.join(arguments.drop_dir, "summary.tsv")
    with open(summary_path) as handle:
        for line in handle:
            name, value = line.rstrip("\n").split("\t")
            summary[name] = float(value)
    failed = []
    for key in ("cells_mw", "macros_mw", "macros", "registers", "registers_annotated"):
        if key not in summary:
            sys.exit(f"{summary_path}: no {key}")
    if summary["macros"] != arguments.macros:
        failed.append(f"{summary['macros']:.0f} macros have their power, {arguments.macros} wanted")
    share = summary["registers_annotated"] / summary["registers"] if summary["registers"] else 0.0
    if share < 0.95:
        failed.append(f"workload activity on {100 * share:.1f}% of registers, 95% wanted")

    lines = [f"power: cells {summary['cells_mw']:.1f} mW, macros {summary['macros_mw']:.1f} mW "
             f"({summary['macros']:.0f}), registers with workload activity {100 * share:.1f}%"]
    for net in ("VDD", "VSS"):
        errors = os.path.join(arguments.drop_dir, f"{net}.errors.txt")
        if os.path.exists(errors) and os.path.getsize(errors) > 0:
            failed.append(f"{net}: the grid's connectivity check wrote {errors}")
        worst, pins = rail_drop(os.path.join(arguments.drop_dir, f"{net}.voltage.csv"), net, arguments.supply)
        percent = 100 * worst / arguments.supply
        verdict = "ok" if percent <= limit else "over"
        lines.append(f"{net}: worst drop {1000 * worst:.2f} mV, {percent:.2f}% of {arguments.supply:g} V "
                     f"over {pins} pins, limit {limit:g}% {verdict}")
        if percent > limit:
            failed.append(f"{net} drops {percent:.2f}%, limit {limit:g}%")
    report = "\n".join(lines)
    with open(os.path.join(arguments.drop_dir, "drop_check.txt"), "w") as handle:
        handle.write(report + "\n")
    print(report)
    if failed:
        print("drop check failed: " + "; ".join(failed))
        sys.exit(1)
    print("drop check passed")


main()
