#!/usr/bin/env python3
"""Prove a netlist of asv_top equal to the RTL with eqcheck.

usage: equivalence.py SYNTH_DIR OUT_DIR [NETLIST]
"""
import os
import re
import shutil
import subprocess
import sys

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
CLOCKS = ["core_clk", "cap_clk", "hclk"]


def libraries():
    names = []
    for vt in ("LVT", "RVT", "SLVT"):
        for family, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            names.append(f"asap7sc7p5t_{family}_{vt}_SS_nldm_{date}.lib.gz")
        names.append(f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    names += ["fakeregfile_128x64.lib", "fakeram_256x64.lib"]
    return [os.path.join(LIB_DIR, name) for name in names]


def rtl_files():
    # an ECO compares against its patched copy of the RTL
    with open(os.environ.get("RTL_FILE_LIST", "rtl/files.f")) as listing:
        return [line.strip() for line in listing if line.strip() and not line.startswith("#")]


def without_scan_outputs(text):
    # the scan outputs are compared by the scan shift simulation, not here
    text = re.sub(r"\boutput\s+(\[7:0\]\s+)?scan_out\b", r"wire \1scan_out", text)
    header = re.search(r"module\s+asv_top\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port not in ("scan_out", "\\scan_out"))
    return text[: header.start(1)] + kept + text[header.end(1):]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    synth_dir = sys.argv[1]
    out_dir = os.path.realpath(sys.argv[2])
    netlist = sys.argv[3] if len(sys.argv) > 3 else os.path.join(synth_dir, "synth.v")
    inputs = os.path.join(out_dir, "in")
    shutil.rmtree(out_dir, ignore_errors=True)
    os.makedirs(inputs)

    reference = [
        "gatesyn", "ref", "--top", "asv_top", "-o", os.path.join(inputs, "ref.v"),
        "--remove-port", "scan_out",
    ]
    for library in libraries():
        reference += ["--lib", library]
    subprocess.run(reference + rtl_files(), check=True)

    with open(netlist) as source:
        text = source.read()
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(without_scan_outputs(text))

    hints = os.path.realpath(os.path.join(synth_dir, "stages"))
    shutil.copytree(hints, os.path.join(inputs, "stages"))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'asv_top'",
        "verilog_design2_top: 'asv_top'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries()) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "control_rule: off",
        "clock: [" + ", ".join(CLOCKS) + "]",
        "constants: {scan_en: 0, scan_mode: 0}",
        "hints: ['in/stages']",
        "threads: 8",
        "budget_wall_s: 2400",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(out_dir, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out_dir)
    print(f"equivalence: eqcheck exit {result.returncode} (0 is a proof)")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
