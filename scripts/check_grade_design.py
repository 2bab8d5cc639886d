#!/usr/bin/env python3
"""The 1.5 GHz grade's design description may differ from the block's only in core_clk's period."""
import json
import sys
from pathlib import Path

PERIODS = {"design.json": 0.7407, "designs/asv_top_1500.json": 0.6666}


def core_free(description, name):
    clocks = [clock for clock in description.get("clocks", []) if clock.get("port") == "core_clk"]
    if len(clocks) != 1 or description["clocks"][0] is not clocks[0]:
        sys.exit(f"grade design: {name} does not give core_clk first, once")
    clock = clocks[0]
    if clock.get("period_ns") != PERIODS[name] or clock.get("target_ns") != PERIODS[name]:
        sys.exit(f"grade design: {name} gives core_clk {clock.get('period_ns')} ns, not {PERIODS[name]} ns")
    stripped = json.loads(json.dumps(description))
    stripped["clocks"][0] = {"port": "core_clk"}
    return stripped


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(".")
    described = {}
    for name in PERIODS:
        try:
            described[name] = core_free(json.loads((root / name).read_text()), name)
        except (OSError, ValueError) as error:
            sys.exit(f"grade design: {name}: {error}")
    block, grade = described.values()
    differing = sorted(key for key in set(block) | set(grade) if block.get(key) != grade.get(key))
    if differing:
        sys.exit(f"grade design: the descriptions differ in {', '.join(differing)}")
    print("grade design: the two descriptions differ only in core_clk's period")


if __name__ == "__main__":
    main()
