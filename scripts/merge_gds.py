#!/usr/bin/env python3
"""usage: merge_gds.py LAYOUT_DIR   (reads 5_final.def, writes 5_final.gds)"""
import glob
import os
import subprocess
import sys

try:
    import klayout.db as db
except ImportError:
    # the kit's Python has the klayout module
    python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python")
    if os.path.realpath(sys.executable) == os.path.realpath(python):
        raise
    sys.exit(subprocess.call([python] + sys.argv))

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout_dir = sys.argv[1]
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [
        os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"),
        os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
        os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
        os.path.join(PLATFORM, "lef", "fakeregfile_128x64.lef"),
        os.path.join(PLATFORM, "lef", "fakeram_256x64.lef"),
    ]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(os.path.join(layout_dir, "5_final.def"), options)

    # the kit's cell layouts replace the LEF abstracts of the standard cells; the kit
    # has no layout of the fake macros, so their cells stay empty under their names
    top = layout.top_cell()
    cells = db.Layout()
    for path in sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        cells.read(path)
    replaced = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("fake"):
            continue
        source = cells.cell(cell.name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in used if cells.cell(name) is None and not name.startswith("fake")
                     and not name.startswith("VIA") and "via" not in name.lower())
    if missing:
        sys.exit("merge_gds: no layout for " + " ".join(missing[:10]))
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    layout.write(os.path.join(layout_dir, "5_final.gds"))
    print(f"merge_gds: {replaced} cell layouts merged into {os.path.join(layout_dir, '5_final.gds')}, "
          f"empty cells: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
