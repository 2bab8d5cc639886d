#!/usr/bin/env python3
"""usage: spef_compare.py FIRST.spef SECOND.spef [--nets NET ...] [--layers LAYERS.tsv]

Compares two extractions of one layout. For every net held by both it reads the total
capacitance, the grounded and the coupling capacitance and the sum of the resistors,
and the resistance from the driver to the farthest load. It prints the spread over all
nets and, for each net named by --nets, both sides side by side. LAYERS.tsv, written by
scripts/net_layers.tcl, gives each named net's wire length by layer and its vias by cut
layer, to which the resistance difference is fitted."""
import heapq
import math
import re
import sys


class Net:
    __slots__ = ("total", "ground", "coupling", "resistors", "driver", "loads", "edges")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistors = []
        self.driver = None
        self.loads = []
        self.edges = None


def read_spef(path, keep):
    """Totals of every net, and the resistor network of the nets in keep."""
    names = {}
    scale = {"C": 1e-12, "R": 1.0}
    nets = {}
    section = None
    net = None
    net_name = None
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale["C"] = float(value) * {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale["R"] = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net_name = names.get(key, key).replace("\\", "")
                net = Net(float(total) * scale["C"] * 1e15)
                nets[net_name] = net
                section = None
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                net = None
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET"):
                    fields = line.split()
                    if len(fields) == 2:
                        names[fields[0]] = fields[1]
                        continue
                section = None
            if net is None:
                continue
            fields = line.split()
            if section == "conn" and fields[0] in ("*I", "*P"):
                pin = expand(fields[1], names)
                direction = fields[2]
                if fields[0] == "*P":
                    # a port drives the net when it is an input of the design
                    direction = {"I": "O", "O": "I", "B": "B"}[direction]
                if direction == "O":
                    net.driver = pin
                else:
                    net.loads.append(pin)
            elif section == "cap":
                value = float(fields[-1]) * scale["C"] * 1e15
                if len(fields) == 3:
                    net.ground += value
                else:
                    net.coupling += value
            elif section == "res":
                value = float(fields[3]) * scale["R"]
                if net_name in keep:
                    net.resistors.append((expand(fields[1], names), expand(fields[2], names), value))
                else:
                    net.resistors.append(value)
    if not nets:
        sys.exit(f"spef compare: no net in {path}")
    return nets


def expand(token, names):
    if token.startswith("*"):
        key, _, rest = token.partition(":")
        name = names.get(key, key).replace("\\", "")
        return f"{name}:{rest}" if rest else name
    return token.replace("\\", "")


def resistor_sum(net):
    return sum(r if isinstance(r, float) else r[2] for r in net.resistors)


def farthest_load(net):
    """Resistance from the driver to the farthest load, by the shortest resistor path."""
    if net.driver is None or not net.loads or not net.resistors:
        return None
    graph = {}
    for first, second, value in net.resistors:
        graph.setdefault(first, []).append((second, value))
        graph.setdefault(second, []).append((first, value))
    distance = {net.driver: 0.0}
    queue = [(0.0, net.driver)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, math.inf):
            continue
        for neighbour, value in graph.get(node, []):
            there = here + value
            if there < distance.get(neighbour, math.inf):
                distance[neighbour] = there
                heapq.heappush(queue, (there, neighbour))
    reached = [distance[load] for load in net.loads if load in distance]
    if len(reached) != len(net.loads):
        return None
    return max(reached)


def percentiles(values):
    values = sorted(values)
    if not values:
        return "none"
    pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return (f"p1 {pick(0.01):+.3f}  p10 {pick(0.10):+.3f}  median {pick(0.5):+.3f}  "
            f"p90 {pick(0.90):+.3f}  p99 {pick(0.99):+.3f}")


def read_layers(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("wire", "via"):
                sys.exit(f"spef compare: {path}: line not read: {line.strip()}")
            layers.setdefault(fields[1], {})[(fields[0], fields[2])] = float(fields[3])
    return layers


def main():
    arguments = sys.argv[1:]
    chosen = []
    layers_path = None
    if "--layers" in arguments:
        index = arguments.index("--layers")
        layers_path = arguments[index + 1]
        del arguments[index:index + 2]
    if "--nets" in arguments:
        index = arguments.index("--nets")
        chosen = arguments[index + 1:]
        arguments = arguments[:index]
    if len(arguments) != 2:
        sys.exit(__doc__)
    first_path, second_path = arguments
    keep = set(chosen)
    first = read_spef(first_path, keep)
    second = read_spef(second_path, keep)
    common = sorted(set(first) & set(second))
    print(f"nets: {len(first)} in the first, {len(second)} in the second, {len(common)} in both")
    if not common:
        sys.exit("spef compare: no net in both")

    cap_ratio = []
    res_ratio = []
    coupling_share = ([], [])
    for name in common:
        a, b = first[name], second[name]
        if b.total > 0.05:
            cap_ratio.append(a.total / b.total - 1)
        ra, rb = resistor_sum(a), resistor_sum(b)
        if rb > 1.0:
            res_ratio.append(ra / rb - 1)
        for side, net in enumerate((a, b)):
            if net.total > 0.05:
                coupling_share[side].append(net.coupling / net.total)
    print(f"total capacitance, first / second - 1, nets over 0.05 fF ({len(cap_ratio)}): {percentiles(cap_ratio)}")
    print(f"sum of resistors, first / second - 1, nets over 1 ohm ({len(res_ratio)}): {percentiles(res_ratio)}")
    for side, label in enumerate(("first", "second")):
        print(f"coupling share of the total, {label}: {percentiles(coupling_share[side])}")
    whole = [sum(n.total for n in side.values()) for side in (first, second)]
    print(f"capacitance of all nets: first {whole[0] / 1000:.3f} pF, second {whole[1] / 1000:.3f} pF")

    layers = read_layers(layers_path) if layers_path else {}
    if chosen:
        print()
        print(f"{'net':<28} {'side':<6} {'total fF':>9} {'ground fF':>10} {'coupling fF':>12} "
              f"{'resistors ohm':>14} {'to farthest ohm':>16} {'segments':>9}")
    missing = [name for name in chosen if name not in first or name not in second]
    for name in chosen:
        if name in missing:
            continue
        for label, net in (("first", first[name]), ("second", second[name])):
            far = farthest_load(net)
            print(f"{name[:28]:<28} {label:<6} {net.total:>9.3f} {net.ground:>10.3f} {net.coupling:>12.3f} "
                  f"{resistor_sum(net):>14.2f} {('none' if far is None else f'{far:.2f}'):>16} "
                  f"{len(net.resistors):>9}")
        if name in layers:
            parts = "  ".join(f"{kind} {layer} {value:g}" for (kind, layer), value in sorted(layers[name].items()))
            print(f"{'':<28} layout: {parts}")
    if missing:
        sys.exit(f"spef compare: nets not in both: {' '.join(missing)}")


if __name__ == "__main__":
    main()
