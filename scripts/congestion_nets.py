"""Nets through each hot spot of the global routes, by the units that they join and by layer, from the guides and a DEF."""

import argparse
import collections
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from congestion_map import DIRECTION, GCELL  # noqa: E402

# Derated tracks of one gcell by layer, whose sums by direction are congestion_map.py's capacities
TRACKS = {
    "met1": GCELL / 0.34 * 0.8,
    "met2": GCELL / 0.46 * 0.9,
    "met3": GCELL / 0.68 * 0.8,
    "met4": GCELL / 0.92 * 0.8,
}
LAYERS = list(TRACKS)

# Nets of more pins than this (clock, reset, scan enable) are kept out of the unit labelling
LABEL_FANOUT = 40


def spread(mask, grow):
    # One gcell of dilation (grow) or erosion in all eight directions
    padded = numpy.pad(mask, 1, constant_values=not grow)
    out = mask.copy()
    height, width = mask.shape
    for dr in (0, 1, 2):
        for dc in (0, 1, 2):
            shifted = padded[dr:dr + height, dc:dc + width]
            out = out | shifted if grow else out & shifted
    return out


def label_spots(mask):
    spots = numpy.zeros(mask.shape, dtype=int)
    count = 0
    for start in zip(*numpy.nonzero(mask)):
        if spots[start]:
            continue
        count += 1
        spots[start] = count
        stack = [start]
        while stack:
            row, column = stack.pop()
            for dr in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    near = (row + dr, column + dc)
                    if 0 <= near[0] < mask.shape[0] and 0 <= near[1] < mask.shape[1] and mask[near] and not spots[near]:
                        spots[near] = count
                        stack.append(near)
    return spots, count


def read_lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            outputs[macro] = outputs[macro]
            for pin, direction in re.findall(r"PIN (\S+)\s.*?DIRECTION (\w+)", body, re.S):
                if direction == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def read_def(path):
    cells = {}
    nets = {}
    section = None
    net = None
    component = re.compile(r"^- (\S+) (\S+)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = component.match(line.strip())
                if match:
                    cells[match.group(1)] = match.group(2)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    nets[net] = []
                if net is not None and not stripped.startswith("+") and not stripped.startswith("NEW"):
                    nets[net].extend(connection.findall(stripped))
                if stripped.endswith(";"):
                    net = None
    return dbu, die, cells, nets


def unit_of(name):
    # Two levels of hierarchy, with generate indices folded (u_cost.g_lane[3] -> u_cost.g_lane)
    name = name.replace("\\", "")
    if "." not in name:
        return None
    parts = re.sub(r"\[\d+\]", "", name).split(".")[:-1]
    return ".".join(parts[:2])


def label_cells(cells, nets):
    # Registers and macros keep their hierarchical names, so they label themselves, and so do cells
    # that drive a named net. Every other cell takes the unit of the nearest labelled cell.
    label = {}
    for cell in cells:
        unit = unit_of(cell)
        if unit:
            label[cell] = unit
    neighbours = collections.defaultdict(list)
    for net, pins in nets.items():
        members = [inst for inst, _ in pins if inst != "PIN" and inst in cells]
        if len(members) > LABEL_FANOUT:
            continue
        unit = unit_of(net)
        if unit:
            for inst in members:
                label.setdefault(inst, unit)
        for inst in members:
            neighbours[inst].extend(members)
    frontier = [cell for cell in label]
    while frontier:
        following = []
        for cell in frontier:
            for other in neighbours[cell]:
                if other not in label:
                    label[other] = label[cell]
                    following.append(other)
        frontier = following
    return label


def net_groups(cells, nets, outputs, label):
    groups = {}
    for net, pins in nets.items():
        driver = None
        loads = set()
        for inst, pin in pins:
            if inst == "PIN":
                unit = "ports"
            elif inst in cells:
                unit = label.get(inst, "top")
            else:
                continue
            if inst != "PIN" and pin in outputs.get(cells[inst], ()):
                driver = unit
            else:
                loads.add(unit)
        if driver is None:
            driver = "ports" if "ports" in loads else "?"
        loads.discard(driver)
        groups[net] = driver + (" -> " + ", ".join(sorted(loads)) if loads else " (within)")
    return groups


def read_guides(path, dbu):
    guides = collections.defaultdict(list)
    net = None
    line_guide = re.compile(r"(\d+) (\d+) (\d+) (\d+) (met[1-4])$")
    for line in open(path):
        stripped = line.strip()
        if stripped in ("(", ")"):
            continue
        match = line_guide.match(stripped)
        if match:
            x1, y1, x2, y2 = (int(match.group(n)) / dbu for n in range(1, 5))
            c1, c2 = int(x1 / GCELL + 1e-6), int(x2 / GCELL - 1e-6)
            r1, r2 = int(y1 / GCELL + 1e-6), int(y2 / GCELL - 1e-6)
            layer = match.group(5)
            # Guides that only drop through a gcell are vias, which the map does not count
            if (DIRECTION[layer] == "H" and c2 > c1) or (DIRECTION[layer] == "V" and r2 > r1):
                guides[net].append((layer, r1, r2, c1, c2))
        elif stripped and " " not in stripped:
            net = stripped
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--threshold", type=float, default=0.95, help="usage that marks a hot gcell")
    parser.add_argument("--spots", type=int, default=3, help="hot spots shown, largest first")
    parser.add_argument("--groups", type=int, default=8, help="unit groups shown for each spot")
    parser.add_argument("--nets", type=int, default=6, help="named nets shown for each group")
    args = parser.parse_args()

    dbu, die, cells, nets = read_def(args.def_file)
    outputs = read_lef_outputs(args.lefs)
    missing = sorted(set(cells.values()) - set(outputs))
    if missing:
        sys.exit(f"congestion_nets: no LEF given for {len(missing)} masters of the DEF, such as {missing[0]}; "
                 "name the cell library's LEF as well")
    label = label_cells(cells, nets)
    groups = net_groups(cells, nets, outputs, label)
    guides = read_guides(args.guide, dbu)

    columns = int(die[2] / dbu / GCELL) + 1
    rows = int(die[3] / dbu / GCELL) + 1
    demand = {layer: numpy.zeros((rows, columns)) for layer in LAYERS}
    for net_guides in guides.values():
        for layer, r1, r2, c1, c2 in net_guides:
            demand[layer][r1:r2 + 1, c1:c2 + 1] += 1
    usage = numpy.maximum((demand["met1"] + demand["met3"]) / (TRACKS["met1"] + TRACKS["met3"]),
                          (demand["met2"] + demand["met4"]) / (TRACKS["met2"] + TRACKS["met4"]))
    print(f"{columns} x {rows} gcells of {GCELL} um, {int((usage > 1.0).sum())} above 100%, peak {usage.max():.0%}")

    # Hot spots: gcells above the threshold, joined across gaps of one gcell
    hot = spread(spread(usage > args.threshold, True), False)
    spots, count = label_spots(hot)
    sizes = numpy.bincount(spots.ravel(), minlength=count + 1)[1:]
    order = [index + 1 for index in numpy.argsort(-sizes)[:args.spots]]

    crossing = {spot: collections.defaultdict(lambda: collections.Counter()) for spot in order}
    for net, net_guides in guides.items():
        for layer, r1, r2, c1, c2 in net_guides:
            window = spots[r1:r2 + 1, c1:c2 + 1]
            for spot in order:
                inside = int((window == spot).sum())
                if inside:
                    crossing[spot][net][layer] += inside

    for rank, spot in enumerate(order, 1):
        cells_in = numpy.argwhere(spots == spot)
        (r1, c1), (r2, c2) = cells_in.min(axis=0), cells_in.max(axis=0)
        gcells = len(cells_in)
        peak = numpy.unravel_index(numpy.where(spots == spot, usage, 0).argmax(), usage.shape)
        print()
        print(f"hot spot {rank}: {gcells} gcells in ({c1 * GCELL:.0f}, {r1 * GCELL:.0f}) to "
              f"({(c2 + 1) * GCELL:.0f}, {(r2 + 1) * GCELL:.0f}) um, peak {usage[peak]:.0%} at "
              f"({peak[1] * GCELL:.0f}, {peak[0] * GCELL:.0f}) um, {len(crossing[spot])} nets")
        supply = {layer: TRACKS[layer] * gcells for layer in LAYERS}
        used = {layer: sum(counter[layer] for counter in crossing[spot].values()) for layer in LAYERS}
        print(f"  {'':60s} {'nets':>5s}" + "".join(f" {layer:>12s}" for layer in LAYERS))
        print(f"  {'track supply (gcell tracks)':60s} {'':5s}" + "".join(f" {supply[layer]:12.0f}" for layer in LAYERS))
        print(f"  {'all nets':60s} {len(crossing[spot]):5d}" +
              "".join(f" {used[layer]:6.0f} {used[layer] / supply[layer]:4.0%}" for layer in LAYERS))
        by_group = collections.defaultdict(lambda: [0, collections.Counter(), []])
        for net, counter in crossing[spot].items():
            entry = by_group[groups.get(net, "?")]
            entry[0] += 1
            entry[1].update(counter)
            entry[2].append(net)
        ranked = sorted(by_group.items(), key=lambda item: -sum(item[1][1].values()))
        for group, (nets_in, counter, names) in ranked[:args.groups]:
            print(f"  {group[:60]:60s} {nets_in:5d}" +
                  "".join(f" {counter[layer]:6.0f} {counter[layer] / supply[layer]:4.0%}" for layer in LAYERS))
            named = sorted({re.sub(r"\[\d+\]", "[..]", name.replace("\\", "")) for name in names if "." in name})
            if named and args.nets:
                print(f"      {', '.join(named[:args.nets])}")


if __name__ == "__main__":
    main()
