#!/usr/bin/env python3
"""Toggle counts of every signal bit under the design in an RTL simulation's VCD dump.

Writes a TSV of 'name<TAB>toggles<TAB>high_share', with names relative to the design's scope as the
flat netlist names its registers (g_replica[0].u_replica.candidate_level[10]), and a first line
'#duration_ps<TAB>N'. The pre-route drop check (scripts/drop_check.tcl) gives these activities to the
placed netlist's register outputs and input ports, and the timing tool propagates them through the logic.
"""
import argparse
import sys


def parse(path, scope):
    names = {}          # id code -> list of (name, width, lsb, msb)
    stack = []
    ids = {}
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                kind, width, code, name = words[1], int(words[2]), words[3], words[4]
                if kind not in ("reg", "wire", "logic", "bit"):
                    continue
                path_words = stack[:]
                if path_words[:len(scope)] != scope:
                    continue
                prefix = ".".join(path_words[len(scope):])
                full = f"{prefix}.{name}" if prefix else name
                msb = lsb = None
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    msb = int(bounds[0])
                    lsb = int(bounds[-1])
                elif width > 1:
                    msb, lsb = width - 1, 0
                ids.setdefault(code, []).append((full, width, lsb, msb))
            elif words[0] == "$enddefinitions":
                break
        toggles = {code: [0] * entries[0][1] for code, entries in ids.items()}
        high = {code: [0] * entries[0][1] for code, entries in ids.items()}
        value = {code: None for code in ids}
        since = {code: 0 for code in ids}
        time = 0
        for line in dump:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                continue
            if first in "01xzXZ":
                code = line[1:].strip()
                bits = first
            elif first in "bB":
                bits, code = line[1:].split()
            else:
                continue
            if code not in toggles:
                continue
            width = len(toggles[code])
            bits = bits.rjust(width, "0" if bits[0] in "01" else bits[0])[-width:]
            old = value[code]
            if old is not None:
                counts = toggles[code]
                shares = high[code]
                span = time - since[code]
                for index in range(width):
                    if old[index] == "1":
                        shares[index] += span
                    if old[index] != bits[index] and old[index] in "01" and bits[index] in "01":
                        counts[index] += 1
            value[code] = bits
            since[code] = time
        for code, old in value.items():
            if old is None:
                continue
            span = time - since[code]
            for index in range(len(old)):
                if old[index] == "1":
                    high[code][index] += span
    return ids, toggles, high, time


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vcd")
    parser.add_argument("output")
    parser.add_argument("--scope", default="asv_tb.dut")
    arguments = parser.parse_args()
    ids, toggles, high, duration = parse(arguments.vcd, arguments.scope.split("."))
    if duration <= 0 or not ids:
        sys.exit(f"{arguments.vcd}: no signal or no time under {arguments.scope}")
    rows = 0
    with open(arguments.output, "w") as out:
        out.write(f"#duration_ps\t{duration}\n")
        for code, entries in ids.items():
            for full, width, lsb, msb in entries:
                for index in range(width):
                    # VCD vectors are written most significant bit first
                    if msb is None:
                        name = full
                    else:
                        step = -1 if msb >= lsb else 1
                        name = f"{full}[{msb + step * index}]"
                    out.write(f"{name}\t{toggles[code][index]}\t{high[code][index] / duration:.4f}\n")
                    rows += 1
    print(f"{rows} signal bits over {duration} ps")


main()
