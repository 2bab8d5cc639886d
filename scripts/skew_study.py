import argparse
import csv
import statistics
import sys


def load(path):
    with open(path) as handle:
        rows = {row["pin"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        sys.exit(f"skew study: no sinks in {path}")
    return rows


# the sign-off's sink list, in ns
def signoff_sinks(path):
    sinks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("sink\t"):
                fields = line.rstrip("\n").split("\t")
                sinks[fields[2]] = float(fields[3]) * 1000
    if not sinks:
        sys.exit(f"skew study: no sink lines in {path}")
    return sinks


def arrival(row, corner, how):
    early = float(row[f"{corner}_early"])
    late = float(row[f"{corner}_late"])
    if how == "mean":
        return (early + late) / 2
    if how == "nominal":
        return (float(row[f"{corner}_early_nd"]) + float(row[f"{corner}_late_nd"])) / 2
    return {"early": early, "late": late}[how]


def spread(rows, pins, corner, how):
    values = [arrival(rows[pin], corner, how) for pin in pins]
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description="clock spread by sink set, derate and extraction")
    parser.add_argument("flow_table", help="skew_study.tcl output with the flow's SPEF")
    parser.add_argument("signoff_table", help="skew_study.tcl output with the sign-off's extraction")
    parser.add_argument("signoff_timing", help="the sign-off's timing folder of mode func (holds SS/ and FF/)")
    arguments = parser.parse_args()

    flow = load(arguments.flow_table)
    extracted = load(arguments.signoff_table)

    for corner, folder in (("ss", "SS"), ("ff", "FF")):
        listed = signoff_sinks(f"{arguments.signoff_timing}/{folder}/sta.tsv")
        missing = [pin for pin in listed if pin not in extracted]
        if missing:
            sys.exit(f"skew study: {len(missing)} sign-off sinks not in the table, e.g. {missing[0]}")
        differences = [listed[pin] - arrival(extracted[pin], corner, "mean") for pin in listed]
        print(f"{corner} sign-off list against mean of early and late: {len(listed)} sinks, "
              f"difference {min(differences):.2f} to {max(differences):.2f} ps")
        for clock in ("core_clk", "cap_clk", "hclk"):
            pins = [pin for pin in listed if extracted[pin]["clock"] == clock]
            values = [listed[pin] for pin in pins]
            print(f"{corner} {clock} sign-off list spread {max(values) - min(values):.1f} ps, mean {statistics.fmean(values):.1f} ps")

    for corner in ("ss", "ff"):
        for clock in ("core_clk", "cap_clk", "hclk"):
            registers = [pin for pin, row in flow.items() if row["clock"] == clock and row["kind"] == "register"]
            gates = [pin for pin, row in flow.items() if row["clock"] == clock and row["kind"] == "gate"]
            macros = [pin for pin, row in flow.items() if row["clock"] == clock and row["kind"] == "macro"]
            if not registers:
                sys.exit(f"skew study: no registers on {clock}")
            line = f"{corner} {clock:8s} registers {len(registers)}"
            for label, rows in (("flow", flow), ("sign-off", extracted)):
                line += f" | {label} mean {spread(rows, registers, corner, 'mean'):.1f}"
            for how in ("nominal", "late", "early"):
                line += f" {how} {spread(flow, registers, corner, how):.1f}"
            late = [arrival(flow[pin], corner, "late") for pin in registers]
            early = [arrival(flow[pin], corner, "early") for pin in registers]
            line += f" latest late - earliest early {max(late) - min(early):.1f}"
            if gates:
                line += f" with gates {spread(flow, registers + gates, corner, 'mean'):.1f}"
            if macros:
                line += f" with macros {spread(flow, registers + macros, corner, 'mean'):.1f}"
            print(line)


if __name__ == "__main__":
    main()
