#!/usr/bin/env python3
"""usage: views_timing.py READBACK_DIR VIEWS_DIR

Compares the timing models' port slacks in the wrapper with the routed block's,
and lists the exceptions with -through or -to and the port arcs that they reach."""
import os
import re
import sys

VIEWS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
GROUPS = [
    ("capture bus", re.compile(r"^(cap_data|cap_phase)\[\d+\]$|^cap_valid$")),
    ("settings outputs", re.compile(r"^coef_data\[\d+\]$|^coef_valid$")),
    ("settings input", re.compile(r"^coef_ready$")),
    ("ahb inputs", re.compile(r"^(haddr|htrans|hsize|hwdata)\[\d+\]$|^(hsel|hwrite|hready|hresetn)$")),
    ("ahb outputs", re.compile(r"^hrdata\[\d+\]$|^(hreadyout|hresp)$")),
    ("scan chain ends", re.compile(r"^scan_(in|out)\[\d+\]$")),
    ("resets", re.compile(r"^(core|cap)_rst_n$")),
]
# How far a model's port slack may sit above and below the block's, in ps. Above
# stands for the tables' interpolation, below for the lumped pin loads.
OPTIMISM_LIMIT = 3.0
PESSIMISM_LIMIT = 10.0
EXCEPTION = re.compile(r"^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\b(.*)$")
ASSIGNMENT = re.compile(r"^\s*set\s+(\w+)\s+(.*)$")


def read_table(path):
    if not os.path.exists(path):
        sys.exit(f"views timing: no {path}")
    rows = {"port": {}, "arrival": {}, "reference": {}, "reach": {}, "control": [], "port_clock": {},
            "bound_end": {}, "ideal_pin": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "arrival":
                rows["arrival"][fields[1]] = float(fields[2])
            elif kind == "reference":
                rows["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif kind == "port" and len(fields) == 6:
                rows["port"][fields[1]] = (fields[2], fields[3], number(fields[4]), number(fields[5]))
            elif kind == "port" and len(fields) == 5:
                rows["port"][fields[1]] = (fields[2], None, number(fields[3]), number(fields[4]))
            elif kind == "reach":
                rows["reach"][fields[1]] = (fields[2], fields[3].split())
            elif kind == "control":
                rows["control"].append(fields[1:])
            elif kind == "port_clock" and len(fields) == 7:
                rows["port_clock"][fields[1]] = (fields[2], *map(float, fields[3:7]))
            elif kind == "ideal_pin" and len(fields) == 5:
                rows["ideal_pin"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif kind == "bound_end" and len(fields) == 4:
                rows["bound_end"][fields[1]] = (fields[2], float(fields[3]))
            else:
                sys.exit(f"views timing: {path}: line not read: {line.strip()}")
    return rows


def read_boundary(path):
    """The early clock arrival that the wrapper gave each of the model's clock pins."""
    if not os.path.exists(path):
        sys.exit(f"views timing: no {path}")
    early = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] != "boundary":
                sys.exit(f"views timing: {path}: line not read: {line.strip()}")
            early[fields[1]] = float(fields[4])
    return early


def number(text):
    return None if text == "none" else float(text)


def group_of(name):
    for group, pattern in GROUPS:
        if pattern.match(name):
            return group
    return "other"


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def show(value):
    return "none" if value is None else f"{value:.1f}"


def exceptions(path):
    with open(path) as handle:
        lines = handle.readlines()

    # variables that the constraints set to cells and to nothing else
    assigned = {}
    for line in lines:
        match = ASSIGNMENT.match(line)
        if match:
            assigned.setdefault(match.group(1), set()).add(match.group(2).startswith("[get_cells "))
    cell_variables = {name for name, kinds in assigned.items() if kinds == {True}}

    found = []
    for number_, line in enumerate(lines, 1):
        match = EXCEPTION.match(line)
        if match and re.search(r"\s-(through|to|rise_to|fall_to)\b", match.group(2)):
            options = match.group(2)
            clocks = re.findall(r"-(from|to)\s+\[get_clocks\s+(\w+)\]", options)
            cells = {side for side, target in re.findall(r"-(from|to)\s+(\[get_cells\s|\$\w+)", options)
                     if target.startswith("[get_cells") or target[1:] in cell_variables}
            if re.search(r"\s-(through|rise_to|fall_to|rise_from|fall_from)\b", options):
                cells = set()
            found.append((number_, line.strip(), dict(clocks), cells))
    return found


def model_arcs(path):
    # {pin: {(related pin, timing type)}} of a Liberty model
    if not os.path.exists(path):
        sys.exit(f"views timing: no {path}")
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for block in re.split(r'\n\s*pin\s*\(', text)[1:]:
        name = block.split(")", 1)[0].strip('"')
        arcs[name] = set(re.findall(r'related_pin\s*:\s*"?([\w\[\]]+)"?\s*;\s*timing_type\s*:\s*(\w+)\s*;', block))
    return arcs


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    readback_dir, views_dir = sys.argv[1:3]
    failed = []

    # port slacks by group
    resets = []
    margins = {}
    print(f"{'port group':<18} {'view':<9} {'check':<6} {'block ps':>9} {'model ps':>9} "
          f"{'most optimistic':>16} {'most pessimistic':>17}")
    for mode, tag in VIEWS:
        view = f"{mode}_{tag}"
        block_table = read_table(os.path.join(readback_dir, f"block_ports_{view}.tsv"))
        block = block_table["port"]
        model = read_table(os.path.join(readback_dir, f"model_ports_{view}.tsv"))["port"]
        if not block or not model:
            failed.append(f"{view}: no port slacks")
            continue
        for clock in ("core_clk", "cap_clk", "hclk"):
            if clock not in block_table["port_clock"] or clock not in block_table["reference"]:
                failed.append(f"{view}: no port or reference arrival of {clock}")
        model = {name: list(fields) for name, fields in model.items()}
        boundary = read_boundary(os.path.join(readback_dir, f"model_boundary_{view}.tsv"))

        # A bound that ignores clock latency becomes a setup arc to the model's clock pin,
        # and that arc takes off the early clock latency inside the block to the register
        # that the bound ends at. That latency is taken off the model's slack again here.
        for name, (_, arrival) in block_table["bound_end"].items():
            clocks = block_table["reach"].get(name, ("", []))[1]
            if len(clocks) != 1 or clocks[0] not in boundary or name not in model:
                failed.append(f"{view}: {name} is bounded but reaches no single clock of the model")
                continue
            latency = arrival - boundary[clocks[0]]
            if model[name][2] is not None:
                resets.append((name, view, block[name][2], model[name][2], latency))
                model[name][2] -= latency

        spread = {}
        for name in sorted(set(block) | set(model)):
            if name not in block or name not in model:
                failed.append(f"{view}: {name} is in one of the two sessions only")
                continue
            for index, check in ((2, "setup"), (3, "hold")):
                block_slack = block[name][index]
                model_slack = model[name][index]
                if (block_slack is None) != (model_slack is None):
                    failed.append(f"{view} {check}: {name} is timed in only one of block {show(block_slack)} "
                                  f"and model {show(model_slack)}")
                    continue
                if model_slack is None:
                    continue
                difference = model_slack - block_slack
                spread.setdefault((group_of(name), check), []).append(difference)
                margins[check] = max(margins.get(check, difference), difference)
                if model_slack < 0:
                    failed.append(f"{view} {check}: {name} model slack {show(model_slack)} ps")
                if difference > OPTIMISM_LIMIT:
                    failed.append(f"{view} {check}: {name} model {show(model_slack)} ps above block "
                                  f"{show(block_slack)} ps")
                elif difference < -PESSIMISM_LIMIT:
                    failed.append(f"{view} {check}: {name} model {show(model_slack)} ps below block "
                                  f"{show(block_slack)} ps")
        for group, _ in GROUPS:
            names = [name for name in block if group_of(name) == group and name in model]
            for index, check in ((2, "setup"), (3, "hold")):
                block_slack = worst(block[name][index] for name in names)
                model_slack = worst(model[name][index] for name in names)
                if block_slack is None and model_slack is None:
                    continue
                differences = spread.get((group, check), [])
                optimistic = f"{max(differences):+.1f}" if differences else ""
                pessimistic = f"{min(differences):+.1f}" if differences else ""
                print(f"{group:<18} {view:<9} {check:<6} {show(block_slack):>9} {show(model_slack):>9} "
                      f"{optimistic:>16} {pessimistic:>17}")
    print()
    print(f"{'bounded port':<12} {'view':<9} {'block ps':>9} {'model ps':>9} {'latency ps':>11} "
          f"{'model - latency - block':>24}")
    for name, view, block_slack, model_slack, latency in resets:
        print(f"{name:<12} {view:<9} {block_slack:>9.1f} {model_slack:>9.1f} {latency:>11.1f} "
              f"{model_slack - latency - block_slack:>+24.1f}")
    if len(resets) != 2 * len(VIEWS):
        failed.append(f"{len(resets)} bounded port checks, expected the two resets in each view")
    for check in ("setup", "hold"):
        if check not in margins:
            failed.append(f"no {check} slack compared")
    print("largest model slack above the block's: " +
          ", ".join(f"{check} {value:+.2f} ps" for check, value in sorted(margins.items())))

    # exceptions with -through or -to, and the port arcs under them
    reach = read_table(os.path.join(readback_dir, "block_ports_func_SS.tsv"))
    if not reach["control"] or int(reach["control"][0][2]) == 0:
        failed.append("the crossing search found no path on a known crossing, so it proves nothing")
    if not reach["reach"]:
        failed.append("no port reach in the block session")
    print()
    for mode in ("func", "shift"):
        table = read_table(os.path.join(readback_dir, f"block_ports_{mode}_SS.tsv"))
        mode_clocks = {name: fields[1] for name, fields in table["port"].items()}
        if not table["reach"]:
            failed.append(f"{mode}: no port reach in the block session")
        untimed = sorted(name for name, (_, far) in table["reach"].items() if not far)
        print(f"{mode}: ports with no path, so not sorted: {' '.join(untimed) or 'none'}")
        for line_number, text, ends, cells in exceptions(os.path.join("constraints", f"{mode}.sdc")):
            source, target = ends.get("from"), ends.get("to")
            touched = []
            if source and target:
                for name, (direction, far) in table["reach"].items():
                    own = mode_clocks.get(name)
                    if direction == "input" and own == source and target in far:
                        touched.append(name)
                    if direction == "output" and own == target and source in far:
                        touched.append(name)
                result = f"port arcs: {' '.join(touched[:6]) or 'none'}"
            elif cells == {"from", "to"}:
                # a path that starts and ends at cells neither starts nor ends at a port
                result = "from cells to cells, so no port arc"
            else:
                result = "not a clock pair, so not sorted"
                failed.append(f"{mode}.sdc:{line_number}: exception not sorted")
            print(f"{mode}.sdc:{line_number:<4} {text[:72]:<72} {result}")
    # the models' arcs, each port to the clocks that it relates to
    for mode, tag in VIEWS:
        view = f"{mode}_{tag}"
        arcs = model_arcs(os.path.join(views_dir, f"asv_top_{view}.lib"))
        budget = {name: fields[1] for name, fields in reach["port"].items()}
        crossing = sorted(f"{name}->{related}" for name, pairs in arcs.items() for related, kind in pairs
                          if name in budget and budget[name] not in ("none", related)
                          and kind not in ("min_pulse_width", "minimum_period"))
        print(f"{view} model: {sum(len(pairs) for pairs in arcs.values())} arcs, "
              f"{len(crossing)} to a clock other than the port's budget clock {' '.join(crossing[:4])}")
        if crossing:
            failed.append(f"{view} model: arcs across clocks {' '.join(crossing[:4])}")
    unclocked = sorted(name for name, (_, far) in reach["reach"].items() if "unclocked" in far)
    print(f"ports that also reach unclocked ends: {' '.join(unclocked) or 'none'}")

    kinds = {
        "timed in one session only": sum(" is timed in only one " in line for line in failed),
        "negative model slack": sum(" model slack " in line for line in failed),
        "model above block": sum(" above block " in line for line in failed),
        "model below block": sum(" below block " in line for line in failed),
    }
    print("port misses: " + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))
    failed.sort(key=lambda line: " above block " in line or " below block " in line)
    for line in failed[:12]:
        print(f"MISS {line}")
    if len(failed) > 12:
        print(f"MISS and {len(failed) - 12} more")
    print(f"views timing: {len(failed)} missed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
