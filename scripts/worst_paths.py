#!/usr/bin/env python3
"""Worst setup and hold path of each path class, timed on the sign-off's own inputs."""
import argparse
import filecmp
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSIONS = (("func", "SS"), ("shift", "SS"), ("func", "FF"), ("shift", "FF"))
SESSION_SECONDS = 1800
AGREEMENT_PS = 0.5
MACROS = ("fakeregfile_128x64", "fakeram_256x64")

# name, title, has hold paths; the timing script puts every endpoint in the first class whose rule it meets
CLASSES = (
    ("crossing", "crossing bounds and asynchronous resets", False),
    ("capture_port", "capture bus inputs", True),
    ("settings_port", "settings port", True),
    ("ahb_port", "AHB ports", True),
    ("broadcast", "broadcast across the corner", True),
    ("macro_read", "pair registers behind the capture macros", True),
    ("ffe", "FFE registers", True),
    ("dfe_loop", "DFE decision registers", True),
    ("histogram", "histogram counters", True),
    ("ser_search", "SER estimator and search controller", True),
    ("trial_log", "trial-log macro inputs", True),
    ("other", "every other endpoint", True),
)
CLASS_NAMES = [name for name, _, _ in CLASSES]

NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^\s*(?:({NUMBER})\s+)?(?:({NUMBER})\s+)?([\^v]\s+)?(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \(([^)]+)\)$")


class ReportError(Exception):
    pass


@dataclass
class TimingPath:
    start: str
    end: str
    group: str
    check: str
    slack: float
    cell: float
    wire: float
    launch: float
    capture: float
    pessimism: float
    uncertainty: float
    estimate: bool

    @property
    def skew(self):
        return self.capture - self.launch + self.pessimism

    @property
    def clock(self):
        # what the clock takes from the slack, positive where it hurts
        share = self.capture - self.launch + self.pessimism + self.uncertainty
        return -share if self.check == "max" else share

    @property
    def dominant(self):
        parts = {"cell": self.cell, "wire": self.wire, "clock": self.clock}
        return max(parts, key=lambda part: abs(parts[part]))


def parse_path(lines, where):
    header = {}
    rows = []
    for line in lines:
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(key + ":"):
                value = line.split(":", 1)[1].strip()
                header[key] = value.split(" (")[0] if key in ("Startpoint", "Endpoint") else value
                break
        else:
            rows.append(line)
    if set(header) != {"Startpoint", "Endpoint", "Path Group", "Path Type"}:
        raise ReportError(f"{where}: path without its four header lines")
    if header["Path Type"] not in ("max", "min"):
        raise ReportError(f"{where}: path type {header['Path Type']}")

    section = "arrival"
    after_net = False
    values = {"launch_edge": 0.0, "launch": 0.0, "input": 0.0, "cell": 0.0, "wire": 0.0, "capture_edge": 0.0,
              "capture": 0.0, "uncertainty": 0.0, "pessimism": 0.0, "library": 0.0, "output": 0.0, "bound": 0.0}
    totals = {}
    estimate = False
    for line in rows:
        text = line.strip()
        if not text or set(text) == {"-"} or text.split() == ["Delay", "Time", "Description"] \
                or text.startswith("("):
            continue
        match = ROW.match(line)
        if not match:
            raise ReportError(f"{where}: unparsed line: {line}")
        delay, time, edge, description = match.groups()
        if delay is not None and time is None:
            delay, time = None, delay
        delay = float(delay) if delay is not None else None
        time = float(time) if time is not None else None

        if section == "done":
            if description.startswith("slack ("):
                totals["slack"] = time
                section = "slack"
            elif description not in ("data required time", "data arrival time"):
                raise ReportError(f"{where}: unparsed line: {line}")
            continue
        if section == "slack":
            raise ReportError(f"{where}: line after the slack: {line}")

        if description.endswith("(net)") and time is None:
            after_net = True
            continue
        pin = PIN.match(description) if edge else None
        if pin:
            estimate = estimate or pin.group(2) in MACROS
            if section == "arrival" and delay is not None:
                values["wire" if after_net else "cell"] += delay
            after_net = False
            continue
        after_net = False

        if description == "data arrival time" and section == "arrival":
            totals["arrival"] = time
            section = "required"
        elif description == "data required time" and section == "required":
            totals["required"] = time
            section = "done"
        elif delay is None:
            raise ReportError(f"{where}: unparsed line: {line}")
        elif re.fullmatch(r"clock \S+ \((rise|fall) edge\)", description):
            values["launch_edge" if section == "arrival" else "capture_edge"] += delay
        elif description in ("clock network delay (propagated)", "clock network delay (ideal)",
                             "clock source latency"):
            values["launch" if section == "arrival" else "capture"] += delay
        elif description == "input external delay" and section == "arrival":
            values["input"] += delay
        elif description == "output external delay" and section == "required":
            values["output"] += delay
        elif description == "clock uncertainty" and section == "required":
            values["uncertainty"] += delay
        elif description == "clock reconvergence pessimism" and section == "required":
            values["pessimism"] += delay
        elif description in ("library setup time", "library hold time", "library recovery time",
                             "library removal time") and section == "required":
            values["library"] += delay
        elif description in ("max_delay", "min_delay") and section == "required":
            values["bound"] += delay
        else:
            raise ReportError(f"{where}: unparsed line: {line}")
    if set(totals) != {"arrival", "required", "slack"}:
        raise ReportError(f"{where}: path without arrival, required time and slack")

    # the parts must add up to the timer's own sums, or a line was read wrongly
    arrival = values["launch_edge"] + values["launch"] + values["input"] + values["cell"] + values["wire"]
    required = values["capture_edge"] + values["capture"] + values["uncertainty"] + values["pessimism"] \
        + values["library"] + values["output"] + values["bound"]
    slack = required - totals["arrival"] if header["Path Type"] == "max" else totals["arrival"] - required
    tolerance = 0.01 + 0.0001 * len(rows)
    if abs(arrival - totals["arrival"]) > tolerance or abs(required - totals["required"]) > tolerance \
            or abs(slack - totals["slack"]) > tolerance:
        raise ReportError(f"{where}: parts of {header['Endpoint']} do not add up to the arrival "
                          f"{totals['arrival']}, required time {totals['required']} and slack {totals['slack']}")
    return TimingPath(header["Startpoint"], header["Endpoint"], header["Path Group"], header["Path Type"],
                      totals["slack"], values["cell"], values["wire"], values["launch"], values["capture"],
                      values["pessimism"], values["uncertainty"],
                      estimate or any(macro in header["Startpoint"] + header["Endpoint"] for macro in MACROS))


def parse_block(lines, where):
    # the timer warns once a report that the three clocks share no period, which the crossing bounds cover
    lines = [line for line in lines if not line.startswith("[WARNING STA-1010]")]
    text = [line for line in lines if line.strip()]
    if not text:
        raise ReportError(f"{where}: empty report")
    if len(text) == 1 and text[0].strip() == "No paths found.":
        return []
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts or any(line.strip() for line in lines[:starts[0]]):
        raise ReportError(f"{where}: unparsed report, first line: {text[0]}")
    ends = starts[1:] + [len(lines)]
    return [parse_path(lines[begin:end], where) for begin, end in zip(starts, ends)]


@dataclass
class Endpoint:
    name: str
    group: str
    slack: float
    start: str
    launch: str
    capture: str


def read_session(path, mode, corner):
    if not path.is_file():
        raise ReportError(f"missing file {path}")
    lines = path.read_text().splitlines()
    header = {}
    blocks = {}
    endpoints = {}
    current = None
    count = None
    violations = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if count is not None:
            if line.strip():
                raise ReportError(f"{path.name}:{number}: line after the end")
        elif fields[0] in ("mode", "corner", "check", "parasitics", "layout", "grade") and len(fields) == 2 \
                and current is None:
            header[fields[0]] = fields[1]
        elif fields[0] == "violations" and len(fields) == 3 and current is None:
            violations = (int(fields[1]), float(fields[2]) * 1e12)
        elif fields[0] == "class" and len(fields) == 3:
            current = (fields[1], int(fields[2]))
            if current in blocks:
                raise ReportError(f"{path.name}:{number}: {fields[1]} {fields[2]} twice")
            blocks[current] = []
        elif fields[0] == "endpoint" and len(fields) == 7:
            endpoint = Endpoint(fields[3], fields[1], float(fields[2]), fields[4], fields[5], fields[6])
            if endpoint.group not in CLASS_NAMES:
                raise ReportError(f"{path.name}:{number}: unknown class {endpoint.group}")
            if endpoint.name in endpoints:
                raise ReportError(f"{path.name}:{number}: endpoint {endpoint.name} twice")
            endpoints[endpoint.name] = endpoint
            current = None
        elif fields[0] == "end" and len(fields) == 3:
            count = (int(fields[1]), int(fields[2]))
        elif current is None:
            raise ReportError(f"{path.name}:{number}: unparsed line: {line}")
        else:
            blocks[current].append(line)
    if count is None:
        raise ReportError(f"{path.name}: no end line, the file is cut short")
    if count != (len(blocks), len(endpoints)):
        raise ReportError(f"{path.name}: {len(blocks)} reports and {len(endpoints)} endpoints, "
                          f"the end line says {count[0]} and {count[1]}")
    if violations is None:
        raise ReportError(f"{path.name}: no line with the session's failing endpoints")
    expected = {"mode": mode, "corner": corner, "check": "max" if corner == "SS" else "min"}
    for key, value in expected.items():
        if header.get(key) != value:
            raise ReportError(f"{path.name}: {key} is {header.get(key)}, expected {value}")
    paths = {}
    for (name, index), block in blocks.items():
        paths.setdefault(name, []).extend(parse_block(block, f"{path.name} {name} {index}"))
    return header, paths, endpoints, violations


def run_session(timer, signoff_dir, output_dir, mode, corner, spef, grade):
    report = output_dir / f"{mode}_{corner}.rpt"
    log_file = output_dir / f"{mode}_{corner}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, SIGNOFF_DIR=str(signoff_dir), MODE=mode, CORNER=corner, OUTPUT=str(report),
                       SPEF=str(spef[corner]))
    if grade:
        environment["ASV_GRADE"] = grade
    print(f"worst paths: {mode} {corner}", flush=True)
    try:
        with open(log_file, "w") as log:
            result = subprocess.run(shlex.split(timer) + ["scripts/worst_paths.tcl"], cwd=ROOT, env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise ReportError(f"{mode} {corner}: the timer ran past {SESSION_SECONDS} s ({log_file})")
    if result.returncode != 0:
        tail = "\n".join(log_file.read_text().splitlines()[-3:])
        raise ReportError(f"{mode} {corner}: the timer exited with {result.returncode} ({log_file})\n{tail}")
    return report


def worst(paths):
    return min(paths, key=lambda path: path.slack)


@dataclass
class ClassRow:
    name: str
    title: str
    endpoints: int
    failing: int
    total: float
    path: TimingPath


def summarize(mode, corner, paths, endpoints, violations, figures, agreement):
    check = "max" if corner == "SS" else "min"
    where = f"{mode} {corner}"
    if not paths.get("overall"):
        raise ReportError(f"{where}: the unfiltered report holds no path")
    overall = worst(paths["overall"])
    key = f"{'setup' if check == 'max' else 'hold'}_slack_{mode}_{corner}_ns"
    if key not in figures:
        raise ReportError(f"{where}: the sign-off report has no figure {key}")
    signoff_ps = float(figures[key]) * 1000.0
    if abs(overall.slack - signoff_ps) > agreement:
        raise ReportError(f"{where}: worst slack {overall.slack:.4f} ps, the sign-off's {signoff_ps:.4f} ps, "
                          f"more than {agreement} ps apart")
    if not endpoints:
        raise ReportError(f"{where}: no endpoint rows")
    lowest = min(endpoint.slack for endpoint in endpoints.values())
    if abs(lowest - overall.slack) > 0.01:
        raise ReportError(f"{where}: the lowest endpoint slack {lowest:.4f} ps is not the worst path's "
                          f"{overall.slack:.4f} ps")

    rows = []
    for name, title, has_hold in CLASSES:
        members = [endpoint for endpoint in endpoints.values() if endpoint.group == name]
        if check == "min" and not has_hold:
            if members or paths.get(name):
                raise ReportError(f"{where}: {name} has hold paths, which the constraints make false")
            continue
        if not members:
            raise ReportError(f"{where}: class {name} holds no endpoint")
        if len(paths.get(name, [])) != 1:
            raise ReportError(f"{where}: class {name} has {len(paths.get(name, []))} worst-path reports, not one")
        path = paths[name][0]
        lowest = min(endpoint.slack for endpoint in members)
        if abs(path.slack - lowest) > 0.01:
            raise ReportError(f"{where}: the worst path of {name} has slack {path.slack:.4f} ps, "
                              f"its lowest endpoint {lowest:.4f} ps")
        failing = [endpoint.slack for endpoint in members if endpoint.slack < 0.0]
        rows.append(ClassRow(name, title, len(members), len(failing), sum(failing), path))

    # the classes must hold every failing endpoint that the timer itself counts, once
    failing = sum(row.failing for row in rows)
    total = sum(row.total for row in rows)
    if failing != violations[0]:
        raise ReportError(f"{where}: {failing} failing endpoints over the classes, the session counts {violations[0]}")
    if abs(total - violations[1]) > 0.01 * max(1, failing):
        raise ReportError(f"{where}: total negative slack {total:.2f} ps over the classes, "
                          f"the session's {violations[1]:.2f} ps")
    return overall, signoff_ps, rows, failing, total


def unit(name):
    # the instance path without the flop or pin, bus indices folded, for grouping failing endpoints
    instance = re.sub(r"/[^/]*$", "", name)
    instance = re.sub(r"\[\d+\]", "[*]", instance)
    return re.sub(r"\.[^.]*$", "", instance) if "." in instance else instance


def failing_groups(endpoints, limit=12):
    groups = {}
    for endpoint in endpoints.values():
        if endpoint.slack < 0.0:
            key = (endpoint.group, unit(endpoint.name), unit(endpoint.start))
            count, lowest = groups.get(key, (0, 0.0))
            groups[key] = (count + 1, min(lowest, endpoint.slack))
    ordered = sorted(groups.items(), key=lambda item: item[1][1])
    return ordered[:limit], len(ordered)


def ps(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write_report(path, layout_dir, signoff_dir, grade, results):
    title = "Worst paths by class"
    constraints = f"the constraints of grade {grade}" if grade else "the block's constraints"
    lines = [f".. generated by scripts/worst_paths.py", "", title, "=" * len(title), "",
             f"Layout {layout_dir}, sign-off inputs and parasitics {signoff_dir}, {constraints}. Times in ps. "
             "Every endpoint that the timer reports is in exactly one class, and the failing endpoints over the "
             "classes equal the timer's own count. TNS is the sum of the negative endpoint slacks. "
             "Cell is the sum of the cell arcs of a class's worst path and wire the sum of its net delays. "
             "Skew is the capture clock latency minus the launch latency, with the reconvergence credit. "
             "Clock is what skew and uncertainty take from the slack. Paths marked estimate pass through "
             "an SRAM macro, whose view is typical only under a 10% derate.", ""]
    header = ["class", "endpoints", "failing", "TNS", "slack", "start point", "end point", "cell", "wire", "skew",
              "clock", "dominant"]
    for check, heading in (("max", "Setup at SS"), ("min", "Hold at FF")):
        lines += [heading, "-" * len(heading), ""]
        for (mode, corner), (overall, signoff_ps, rows, failing, total, groups) in results.items():
            if (corner == "SS") != (check == "max"):
                continue
            lines += [f"Worst slack of {mode} {corner}: {overall.slack:.2f} ps, the sign-off's {signoff_ps:.2f} ps. "
                      f"Failing endpoints {failing}, TNS {ps(total)} ps.", ""]
            cells = []
            for row in rows:
                timing = row.path
                mark = " (estimate)" if timing.estimate else ""
                cells.append([row.name, str(row.endpoints), str(row.failing), ps(row.total), ps(timing.slack) + mark,
                              f"``{timing.start}``", f"``{timing.end}``", ps(timing.cell), ps(timing.wire),
                              ps(timing.skew), ps(timing.clock), timing.dominant])
            lines += table(f"{heading}, {mode} mode", header, cells)
            shown, groups_total = groups
            if shown:
                lines += [f"Failing endpoints of {mode} {corner} by endpoint and start-point unit, "
                          f"{len(shown)} of {groups_total} groups:", ""]
                lines += table(f"Failing endpoints, {mode} {corner}", ["class", "endpoint unit", "start unit",
                                                                         "endpoints", "worst"],
                               [[name, f"``{end}``", f"``{start}``", str(count), ps(lowest)]
                                for (name, end, start), (count, lowest) in shown])
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-dir", default=os.environ.get("LAYOUT_DIR", "build/layout"))
    parser.add_argument("--signoff-dir", default=os.environ.get("SIGNOFF_DIR", "build/signoff/asv_top"))
    parser.add_argument("--output-dir", default="build/worst_paths")
    parser.add_argument("--grade", choices=("1500",), help="time under the constraints of a speed grade")
    parser.add_argument("--jobs", type=int, default=2, help="timer sessions side by side")
    parser.add_argument("--reuse", action="store_true", help="read the reports of an earlier call again")
    parser.add_argument("--spef", help="parasitics for both corners in place of the sign-off's extraction")
    parser.add_argument("--agreement", type=float, default=AGREEMENT_PS,
                        help="how far, in ps, the worst slack may lie from the sign-off's; wider only for --spef")
    arguments = parser.parse_args()
    layout_dir = Path(arguments.layout_dir).resolve()
    signoff_dir = Path(arguments.signoff_dir).resolve()
    output_dir = Path(arguments.output_dir).resolve()
    if arguments.agreement != AGREEMENT_PS and not arguments.spef:
        sys.exit("worst paths: --agreement is for other parasitics than the sign-off's")
    timer = os.environ.get("TIMER", "").strip()
    if not timer and not arguments.reuse:
        sys.exit("worst paths: TIMER, the timer's command line, is not set")

    try:
        layout_def = layout_dir / "5_final.def"
        spef = {corner: signoff_dir / "parasitics" / f"{corner}.spef" for corner in ("SS", "FF")}
        if arguments.spef:
            spef = {corner: Path(arguments.spef).resolve() for corner in spef}
        parasitics = list(spef.values())
        summary = signoff_dir / "report.json"
        for file in [layout_def, summary] + parasitics:
            if not file.is_file():
                raise ReportError(f"missing file {file}")
        signoff_def = signoff_dir / "layout" / "final.def"
        if not signoff_def.is_file() or not filecmp.cmp(signoff_def, layout_def, shallow=False):
            raise ReportError(f"the sign-off in {signoff_dir} did not read {layout_def}")
        try:
            figures = json.loads(summary.read_text())["figures"]
        except (ValueError, KeyError) as error:
            raise ReportError(f"{summary}: no figures ({error})")
        output_dir.mkdir(parents=True, exist_ok=True)
        if not arguments.reuse:
            with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
                sessions = [pool.submit(run_session, timer, signoff_dir, output_dir, mode, corner, spef,
                                        arguments.grade) for mode, corner in SESSIONS]
                for session in sessions:
                    session.result()
        results = {}
        for mode, corner in SESSIONS:
            report = output_dir / f"{mode}_{corner}.rpt"
            header, paths, endpoints, violations = read_session(report, mode, corner)
            if header.get("grade", "") != (arguments.grade or ""):
                raise ReportError(f"{report.name}: timed for grade {header.get('grade') or 'of the block'}")
            results[(mode, corner)] = summarize(mode, corner, paths, endpoints, violations, figures,
                                                arguments.agreement) + (failing_groups(endpoints),)
    except ReportError as error:
        sys.exit(f"worst paths: {error}")

    output = output_dir / "worst_paths.rst"
    write_report(output, layout_dir, signoff_dir, arguments.grade, results)
    for (mode, corner), (overall, signoff_ps, rows, failing, total, _) in results.items():
        print(f"{mode} {corner}: worst {overall.slack:.2f} ps, sign-off {signoff_ps:.2f} ps, "
              f"failing endpoints {failing}, TNS {ps(total)} ps")
        for row in rows:
            timing = row.path
            mark = " estimate" if timing.estimate else ""
            print(f"  {row.name}: {timing.slack:.2f} ps{mark}, {row.failing} of {row.endpoints} failing, "
                  f"TNS {ps(row.total)}, {timing.start} -> {timing.end}, cell {ps(timing.cell)}, "
                  f"wire {ps(timing.wire)}, clock {ps(timing.clock)}, {timing.dominant}")
    print(f"worst paths: written to {output}")


if __name__ == "__main__":
    main()
