#!/usr/bin/env python3
"""FF-to-SS delay ratio of the kit's buffers and delay cells, the cells that any clock offset is built of.

Reads the rising delay of each cell at the third slew and third load of its Liberty table at SS and FF
and prints the ratio, and the offset at FF that an offset planned at SS would become. An offset within
15 ps of its plan at both corners needs a ratio of at least (offset - 15) / offset.
"""
import gzip
import os
import re
import sys

LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
CELLS = ["BUFx2", "BUFx4", "BUFx8", "BUFx12f", "BUFx16f", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def rise_delay(path, cell):
    text = gzip.open(path, "rt").read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        return None
    rise = text.find("cell_rise", start)
    values = text.find("values", rise)
    rows = re.findall(r'"([^"]+)"', text[values:text.find(");", values)])
    if len(rows) < 3:
        sys.exit(f"{path}: {cell} has no 3 x 3 delay table")
    return float(rows[2].split(",")[2])


def main():
    offsets = [80.0, 60.0]
    print("cell                      SS ps   FF ps  ratio  " + "  ".join(f"FF of {o:.0f}" for o in offsets))
    ratios = []
    for flavour, vt in FLAVOURS.items():
        for cell in CELLS:
            name = f"{cell}_ASAP7_75t_{flavour}"
            ss = rise_delay(os.path.join(LIB, f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz"), name)
            ff = rise_delay(os.path.join(LIB, f"asap7sc7p5t_INVBUF_{vt}_FF_nldm_220122.lib.gz"), name)
            if ss is None or ff is None:
                continue
            ratio = ff / ss
            ratios.append(ratio)
            print(f"{name:24s} {ss:7.1f} {ff:7.1f}  {ratio:5.2f}  " + "  ".join(f"{ratio * o:8.1f}" for o in offsets))
    if not ratios:
        sys.exit("no cell read")
    print(f"ratio {min(ratios):.2f} to {max(ratios):.2f} over {len(ratios)} cells; "
          + ", ".join(f"{o:.0f} ps within 15 ps at FF needs {(o - 15) / o:.2f}" for o in offsets))


main()
