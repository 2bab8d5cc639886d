#!/usr/bin/env python3
"""Clock insertion delay, skew and skew schedule of one layout stage at both corners and in both modes."""
import argparse
import math
import os
import shlex
import statistics
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

import cell_mix
import spare_check

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
KINDS = ("register", "gate", "macro")
SESSION_SECONDS = 1800

# limits in ps, measured at the slow corner
INSERTION_LIMIT = 380.0
INSERTION_CLOCK = "core_clk"
SKEW_LIMIT = 60.0
SCHEDULE_ERROR_LIMIT = 15.0
OFFSET_LIMIT = 100.0
LIMIT_CORNER = "slow"


class ReportError(Exception):
    pass


@dataclass
class Plan:
    group: str
    clock: str
    master: str
    pin: str
    offset: float


@dataclass
class Sink:
    clock: str
    group: str
    kind: str
    early: float
    late: float
    name: str

    @property
    def latency(self):
        return (self.early + self.late) / 2.0


@dataclass
class Session:
    mode: str
    corner: str
    parasitics: str
    plans: list
    sinks: list


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_sinks(path, stage, mode, corner):
    if not path.is_file():
        raise ReportError(f"missing file {path}")
    header = {}
    plans = []
    sinks = []
    count = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if count is not None:
                raise ValueError("line after the end")
            if fields[0] in ("stage", "mode", "corner", "parasitics") and len(fields) == 2 \
                    and fields[0] not in header:
                header[fields[0]] = fields[1]
            elif fields[0] == "plan" and len(fields) == 6:
                plans.append(Plan(fields[1], fields[2], fields[3], fields[4], number(fields[5])))
            elif fields[0] == "sink" and len(fields) == 10 and fields[3] in KINDS:
                number(fields[6])
                number(fields[7])
                sink = Sink(fields[1], fields[2], fields[3], number(fields[4]), number(fields[5]), fields[9])
                if sink.late < sink.early:
                    raise ValueError("late arrival before early")
                sinks.append(sink)
            elif fields[0] == "end" and len(fields) == 2:
                count = int(fields[1])
            else:
                raise ValueError(fields[0])
        except ValueError:
            raise ReportError(f"{path.name}:{line_number}: unparsed line: {line}")
    if count is None:
        raise ReportError(f"{path.name}: no end line, the file is cut short")
    if count != len(sinks):
        raise ReportError(f"{path.name}: {len(sinks)} sink lines, the end line says {count}")
    expected = {"stage": stage, "mode": mode, "corner": corner}
    for key, value in expected.items():
        if header.get(key) != value:
            raise ReportError(f"{path.name}: {key} is {header.get(key)}, expected {value}")
    if "parasitics" not in header or not plans:
        raise ReportError(f"{path.name}: no parasitics line or no planned group")
    groups = {plan.group for plan in plans}
    for sink in sinks:
        if sink.group != "-" and sink.group not in groups:
            raise ReportError(f"{path.name}: {sink.name} is in unplanned group {sink.group}")
    return Session(mode, corner, header["parasitics"], plans, sinks)


def run_session(router, layout_dir, stage, mode, corner, schedule):
    stem = f"clock_report_{stage}_{mode}_{corner}"
    sinks_file = layout_dir / f"{stem}.txt"
    log_file = layout_dir / f"{stem}.log"
    sinks_file.unlink(missing_ok=True)
    environment = dict(os.environ, LAYOUT_DIR=str(layout_dir), STAGE=stage, MODE=mode, CORNER=corner)
    if schedule:
        environment["SKEW_SCHEDULE"] = str(schedule)
    command = shlex.split(router) + ["scripts/clock_report.tcl"]
    print(f"clock report: {stage} {mode} {corner}", flush=True)
    try:
        with open(log_file, "w") as log:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise ReportError(f"{mode} {corner}: the router ran past {SESSION_SECONDS} s ({log_file})")
    if result.returncode != 0:
        tail = "\n".join(log_file.read_text().splitlines()[-3:])
        raise ReportError(f"{mode} {corner}: the router exited with {result.returncode} ({log_file})\n{tail}")
    return read_sinks(sinks_file, stage, mode, corner)


def summarize(session):
    clocks = {}
    for clock in sorted({sink.clock for sink in session.sinks}):
        own = [sink for sink in session.sinks if sink.clock == clock]
        free = [sink.latency for sink in own if sink.group == "-" and sink.kind != "gate"]
        registers = [sink.latency for sink in own if sink.group == "-" and sink.kind == "register"]
        if not free:
            raise ReportError(f"{session.mode} {session.corner}: {clock} has no unscheduled sinks")
        latencies = [sink.latency for sink in own]
        clocks[clock] = {
            "sinks": len(own),
            "minimum": min(latencies),
            "mean": statistics.fmean(latencies),
            "maximum": max(latencies),
            "late": max(sink.late for sink in own),
            "free_mean": statistics.fmean(free),
            "skew": max(free) - min(free),
            "register_skew": max(registers) - min(registers) if registers else float("nan"),
        }
    groups = []
    for plan in session.plans:
        members = [sink.latency for sink in session.sinks if sink.group == plan.group]
        if not members:
            raise ReportError(f"{session.mode} {session.corner}: group {plan.group} has no sinks")
        if plan.clock not in clocks:
            raise ReportError(f"{session.mode} {session.corner}: no sinks of {plan.clock} for {plan.group}")
        free_mean = clocks[plan.clock]["free_mean"]
        latency = statistics.fmean(members)
        groups.append({
            "plan": plan,
            "sinks": len(members),
            "free_mean": free_mean,
            "planned_latency": free_mean + plan.offset,
            "latency": latency,
            "achieved": latency - free_mean,
            "error": latency - free_mean - plan.offset,
            "spread": max(members) - min(members),
        })
    return clocks, groups


def check(session, clocks, groups):
    if session.corner != LIMIT_CORNER:
        return []
    where = f"{session.mode} {session.corner}"
    misses = []
    if INSERTION_CLOCK not in clocks:
        misses.append(f"{where}: no sinks of {INSERTION_CLOCK}")
    else:
        if clocks[INSERTION_CLOCK]["maximum"] > INSERTION_LIMIT:
            misses.append(f"{where}: {INSERTION_CLOCK} insertion delay {clocks[INSERTION_CLOCK]['maximum']:.1f} ps "
                          f"as the mean of early and late arrival, limit {INSERTION_LIMIT:g} ps")
        if clocks[INSERTION_CLOCK]["late"] > INSERTION_LIMIT:
            misses.append(f"{where}: {INSERTION_CLOCK} insertion delay {clocks[INSERTION_CLOCK]['late']:.1f} ps "
                          f"as the late arrival with the derate, limit {INSERTION_LIMIT:g} ps")
    for clock, row in clocks.items():
        if row["skew"] > SKEW_LIMIT:
            misses.append(f"{where}: {clock} skew among unscheduled sinks {row['skew']:.1f} ps, "
                          f"limit {SKEW_LIMIT:g} ps")
    for row in groups:
        if abs(row["error"]) > SCHEDULE_ERROR_LIMIT:
            misses.append(f"{where}: {row['plan'].group} latency {row['latency']:.1f} ps against "
                          f"{row['planned_latency']:.1f} ps planned (offset {row['achieved']:.1f} ps against "
                          f"{row['plan'].offset:g} ps), limit {SCHEDULE_ERROR_LIMIT:g} ps")
    return misses


def check_plans(sessions):
    plans = sessions[0].plans
    for session in sessions[1:]:
        if session.plans != plans:
            raise ReportError(f"{session.mode} {session.corner}: the planned groups differ between sessions")
    return [f"plan: {plan.group} offset {plan.offset:g} ps, limit {OFFSET_LIMIT:g} ps"
            for plan in plans if abs(plan.offset) > OFFSET_LIMIT]


# Spare flops are clocked and balanced like any register, so each must be one unscheduled
# register sink of the clock that the spare stage chose.
def spare_sinks(session, flops):
    where = f"{session.mode} {session.corner}"
    found = {}
    for sink in session.sinks:
        instance = sink.name.rsplit("/", 1)[0]
        if instance in flops:
            found.setdefault(instance, []).append(sink)
    misses = []
    clocks = {}
    for name, clock in sorted(flops.items()):
        sinks = found.get(name, [])
        if len(sinks) != 1 or (sinks[0].kind, sinks[0].group, sinks[0].clock) != ("register", "-", clock):
            seen = ", ".join(f"a {sink.kind} sink of {sink.clock} in group {sink.group}" for sink in sinks)
            misses.append(f"{where}: spare flop {name} is {seen or 'not a clock sink'}, "
                          f"expected one unscheduled register sink of {clock}")
            continue
        clocks.setdefault(clock, []).append(sinks[0].latency)
    return clocks, misses


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def verdict(within):
    return "yes" if within else "**no**"


def find_session(sessions, summaries, mode, corner):
    for session, summary in zip(sessions, summaries):
        if session.mode == mode and session.corner == corner:
            return summary
    raise ReportError(f"no {mode} {corner} session to report")


def summary_tables(sessions, summaries):
    lines = []
    for mode in MODES:
        slow_clocks, slow_groups = find_session(sessions, summaries, mode, LIMIT_CORNER)
        fast_clocks, fast_groups = find_session(sessions, summaries, mode, "fast")
        rows = []
        for slow, fast in zip(slow_groups, fast_groups):
            plan = slow["plan"]
            if fast["plan"] != plan:
                raise ReportError(f"{mode}: the groups of the two corners differ")
            rows.append([plan.group.replace("_", " "), plan.clock, slow["sinks"], f"{plan.offset:.0f}",
                         f"{slow['free_mean']:.1f}", f"{slow['planned_latency']:.1f}", f"{slow['latency']:.1f}",
                         f"{slow['error']:+.1f}", verdict(abs(slow["error"]) <= SCHEDULE_ERROR_LIMIT),
                         f"{fast['free_mean']:.1f}", f"{fast['latency']:.1f}", f"{fast['achieved']:.1f}"])
        lines += table(f"Scheduled sink groups in ps, {mode} mode (estimate, abstract macro views)",
                       ["group", "clock", "sinks", "planned offset", "unscheduled mean, SS", "planned, SS",
                        "achieved, SS", "error, SS", "within limit", "unscheduled mean, FF", "achieved, FF",
                        "offset, FF"], rows)
        for clocks in (slow_clocks, fast_clocks):
            if INSERTION_CLOCK not in clocks:
                raise ReportError(f"{mode}: no sinks of {INSERTION_CLOCK}")
        slow = slow_clocks[INSERTION_CLOCK]
        fast = fast_clocks[INSERTION_CLOCK]
        lines += table(f"{INSERTION_CLOCK} insertion delay in ps, {mode} mode", [
            "measure", "SS", "limit", "within limit", "FF"], [
            ["latest mean of early and late arrival", f"{slow['maximum']:.1f}", f"{INSERTION_LIMIT:g}",
             verdict(slow["maximum"] <= INSERTION_LIMIT), f"{fast['maximum']:.1f}"],
            ["latest late arrival with the derate", f"{slow['late']:.1f}", f"{INSERTION_LIMIT:g}",
             verdict(slow["late"] <= INSERTION_LIMIT), f"{fast['late']:.1f}"],
            ["mean of the unscheduled sinks", f"{slow['free_mean']:.1f}", "", "", f"{fast['free_mean']:.1f}"],
        ])
    return lines


def write_report(path, stage, sessions, summaries, mix, misses, spares=None):
    estimate = sessions[0].parasitics == "placement estimate"
    title = f"Clock report of {stage}"
    lines = [title, "=" * len(title), "", ".. written by scripts/clock_report.py", ""]
    if estimate:
        lines += ["Parasitics are estimated from the placement, so every figure on this page is an estimate "
                  "before routing.", ""]
    else:
        lines += ["Parasitics are extracted, read from 5_final.spef, whose one process model serves both corners.", ""]
    lines += [
        "Latency is the arrival of the rising clock edge at each sink's clock pin with propagated clocks. "
        "Minimum, mean, maximum, skew and offsets use the mean of the early and late arrival, which takes "
        "the symmetric OCV derate out, and the late column is the latest arrival with the derate. "
        "Unscheduled sinks are the register and macro clock pins outside the scheduled groups. Clock-gate "
        "clock pins are tree nodes, not sinks, and are counted in the minimum but not in the skew. "
        "A group's planned latency is the mean latency of the unscheduled sinks of its clock plus the "
        "planned offset, and its achieved latency is the mean latency of its own sinks.",
        "",
        f"The limits apply at the slow corner: {INSERTION_CLOCK} insertion delay {INSERTION_LIMIT:g} ps, "
        "both as the latest mean of early and late arrival and as the latest late arrival with the derate, "
        f"skew among unscheduled sinks {SKEW_LIMIT:g} ps, achieved latency within {SCHEDULE_ERROR_LIMIT:g} ps "
        f"of plan, and every planned offset within {OFFSET_LIMIT:g} ps. Latencies at the macro clock pins "
        "rest on the macros' abstract views and are estimates. Fast-corner figures are for information.",
        "",
        "Summary",
        "-------",
        "",
    ]
    lines += summary_tables(sessions, summaries)
    if spares is not None:
        lines += spare_table(sessions, summaries, spares)
    for session, (clocks, groups) in zip(sessions, summaries):
        limited = session.corner == LIMIT_CORNER
        heading = f"{session.corner.capitalize()} corner, {session.mode} mode"
        lines += [heading, "-" * len(heading), ""]
        rows = []
        for clock, row in clocks.items():
            within = row["skew"] <= SKEW_LIMIT
            if clock == INSERTION_CLOCK:
                within = within and max(row["maximum"], row["late"]) <= INSERTION_LIMIT
            register_skew = "" if math.isnan(row["register_skew"]) else f"{row['register_skew']:.1f}"
            rows.append([clock, row["sinks"], f"{row['minimum']:.1f}", f"{row['mean']:.1f}",
                         f"{row['maximum']:.1f}", f"{row['late']:.1f}", f"{row['free_mean']:.1f}",
                         f"{row['skew']:.1f}", register_skew, verdict(within) if limited else "not checked"])
        lines += table(f"Clock latency in ps ({session.parasitics})",
                       ["clock", "sinks", "min", "mean", "max", "late max", "mean, unscheduled",
                        "skew, unscheduled", "skew, registers alone", "within limit"], rows)
        rows = []
        for row in groups:
            plan = row["plan"]
            within = abs(row["error"]) <= SCHEDULE_ERROR_LIMIT
            rows.append([plan.group, plan.clock, row["sinks"], f"{plan.offset:.1f}", f"{row['planned_latency']:.1f}",
                         f"{row['latency']:.1f}", f"{row['achieved']:.1f}", f"{row['error']:+.1f}",
                         f"{row['spread']:.1f}", verdict(within) if limited else "not checked"])
        lines += table(f"Scheduled groups in ps (estimate, abstract macro views, {session.parasitics})",
                       ["group", "clock", "sinks", "planned offset", "planned latency", "achieved latency",
                        "achieved offset", "error", "spread", "within limit"], rows)
    lines += ["Cell mix", "--------", ""]
    lines += [f"The figures come from {mix['def_file']}. They are estimates, because hold repair and the choice "
              "of threshold voltage rest on the abstract SRAM views. A hold buffer is an instance that the "
              "hold repair named hold, and it is counted at a macro when a path through buffers alone joins it "
              "to a macro data pin or output.", ""]
    rows = [
        ["hold-buffer area", f"{mix['hold_count']} buffers, {mix['hold_area']:.1f} um2, "
         f"{mix['hold_share']:.2f}% of {mix['area']:.1f} um2", f"{mix['hold_limit']:g}%",
         verdict(mix["hold_share"] <= mix["hold_limit"])],
        ["SLVT cells", f"{mix['slvt']} of {mix['cells']}, {mix['slvt_share']:.2f}%",
         f"{mix['slvt_limit']:g}%", verdict(mix["slvt_share"] <= mix["slvt_limit"])],
    ]
    for group, row in mix["hold_groups"].items():
        rows.append([f"hold buffers before {group} pins", f"{row['count']} buffers, {row['area']:.1f} um2, "
                     f"{row['pins']} pins", "", ""])
    rows.append(["hold buffers after macro outputs", f"{mix['hold_macro_outputs']} buffers", "", ""])
    if spares is not None:
        rows.append(["spare cells, counted apart", f"{mix['spares']} cells in {mix['spare_groups']} groups, "
                     f"{mix['spare_area']:.1f} um2, {mix['spare_share']:.2f}%", "", ""])
        rows.append(["spare buffers and delay cells, never hold buffers", f"{mix['spare_buffers']} cells, "
                     f"{mix['spare_buffer_area']:.1f} um2", "", ""])
    lines += table("Cell mix (estimate)", ["figure", "measured", "limit", "within limit"], rows)
    lines += ["Misses", "------", ""]
    lines += [f"- {miss}" for miss in misses] if misses else ["Every target is met."]
    path.write_text("\n".join(lines) + "\n")


def spare_table(sessions, summaries, spares):
    lines = ["The unscheduled sinks include the spare flops, which are clocked from the ungated net of their "
             "clock and balanced with the registers. Their latencies are counted in every figure above.", ""]
    for mode in MODES:
        clocks, _ = find_session(sessions, summaries, mode, LIMIT_CORNER)
        latencies = next(found for session, found in zip(sessions, spares)
                         if session.mode == mode and session.corner == LIMIT_CORNER)
        rows = []
        for clock in sorted(latencies):
            values = latencies[clock]
            rows.append([clock, len(values), f"{min(values):.1f}", f"{statistics.fmean(values):.1f}",
                         f"{max(values):.1f}", f"{clocks[clock]['free_mean']:.1f}"])
        lines += table(f"Spare flops among the unscheduled sinks in ps, {mode} mode, SS",
                       ["clock", "spare flops", "min", "mean", "max", "mean, unscheduled"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="5_final")
    parser.add_argument("--layout-dir", default=os.environ.get("LAYOUT_DIR", "build/layout"))
    parser.add_argument("--schedule", help="skew schedule to take the plan from, flow/skew_schedule.tcl by default")
    parser.add_argument("--output", help="report file, clock_report.rst in the layout folder by default")
    parser.add_argument("--spares", help="the spare stage's list, whose flops are counted among the unscheduled sinks")
    arguments = parser.parse_args()
    router = os.environ.get("LAYOUT", "").strip()
    if not router:
        sys.exit("clock report: LAYOUT, the router's command line, is not set")
    layout_dir = Path(arguments.layout_dir).resolve()
    output = Path(arguments.output) if arguments.output else layout_dir / "clock_report.rst"
    schedule = Path(arguments.schedule).resolve() if arguments.schedule else None
    output.unlink(missing_ok=True)

    try:
        def_file = layout_dir / f"{arguments.stage}.def"
        if not def_file.is_file():
            raise ReportError(f"missing file {def_file}")
        sessions = [run_session(router, layout_dir, arguments.stage, mode, corner, schedule)
                    for corner in CORNERS for mode in MODES]
        summaries = [summarize(session) for session in sessions]
        misses = check_plans(sessions)
        for session, (clocks, groups) in zip(sessions, summaries):
            misses += check(session, clocks, groups)
        spares = None
        if arguments.spares:
            flops = {spare.name: spare.clock for spare in spare_check.read_list(arguments.spares).values()
                     if spare.kind == "flop"}
            if not flops:
                raise ReportError(f"{arguments.spares} lists no spare flop")
            spares = []
            for session in sessions:
                latencies, spare_misses = spare_sinks(session, flops)
                spares.append(latencies)
                misses += spare_misses
        mix = cell_mix.measure(def_file, spares_file=arguments.spares)
    except (ReportError, cell_mix.CellMixError, spare_check.CheckError) as error:
        sys.exit(f"clock report: {error}")

    if mix["hold_share"] > mix["hold_limit"]:
        misses.append(f"hold-buffer area {mix['hold_share']:.2f}% of standard-cell area, "
                      f"limit {mix['hold_limit']:g}%")
    if mix["slvt_share"] > mix["slvt_limit"]:
        misses.append(f"SLVT cells {mix['slvt_share']:.2f}%, limit {mix['slvt_limit']:g}%")
    try:
        write_report(output, arguments.stage, sessions, summaries, mix, misses, spares)
    except ReportError as error:
        output.unlink(missing_ok=True)
        sys.exit(f"clock report: {error}")

    for session, (clocks, groups) in zip(sessions, summaries):
        for clock, row in clocks.items():
            print(f"{session.mode} {session.corner} {clock}: {row['sinks']} sinks, latency "
                  f"{row['minimum']:.1f} / {row['mean']:.1f} / {row['maximum']:.1f} ps, late {row['late']:.1f} ps, "
                  f"skew {row['skew']:.1f} ps")
        for row in groups:
            print(f"{session.mode} {session.corner} {row['plan'].group}: latency {row['latency']:.1f} ps, "
                  f"planned {row['planned_latency']:.1f} ps (offset {row['achieved']:.1f} ps, planned "
                  f"{row['plan'].offset:g} ps), error {row['error']:+.1f} ps")
    if spares is not None:
        for session, latencies in zip(sessions, spares):
            print(f"{session.mode} {session.corner} spare flops among the unscheduled sinks: " + ", ".join(
                f"{clock} {len(values)} ({min(values):.1f} to {max(values):.1f} ps)"
                for clock, values in sorted(latencies.items())))
    for miss in misses:
        print("MISS " + miss)
    print(f"clock report: {len(misses)} misses, written to {output}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
