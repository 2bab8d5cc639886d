import argparse
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="four-state run: no control output unknown after reset")
    parser.add_argument("--files", default="tb/files.f")
    parser.add_argument("--log", default="build/xcheck/xcheck.log")
    parser.add_argument("--period-ns", default="0.7407", help="core_clk period, 0.6666 for the 1.5 GHz grade")
    args = parser.parse_args()

    os.makedirs(os.path.dirname(args.log), exist_ok=True)
    if os.path.exists(args.log):
        os.remove(args.log)
    subprocess.run(["sh", "tools/xcheck.sh", args.log, args.files, args.period_ns], check=False)

    if not os.path.exists(args.log):
        print("x check: the simulation wrote no log")
        return 1
    with open(args.log) as log:
        lines = [line.rstrip("\n") for line in log]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    for line in mismatches:
        print(line)
    if verdicts != ["BENCH PASS"] or mismatches:
        print(f"x check failed, see {args.log}")
        return 1
    print("x check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
