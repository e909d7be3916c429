#!/usr/bin/env python3
"""Cells that the layout adds to the synthesized netlist, by stage, origin and kind.

usage: cell_accounting.py DUMP_DIR [INSTANCE_POWER.tsv]

DUMP_DIR holds one STAGE.cells file per database (scripts/cell_dump.tcl), named as the flow's
results. INSTANCE_POWER.tsv is the sign-off's power/instances.tsv of the same build. Without it the power
columns show a dash.
"""
import collections
import csv
import re
import sys

STAGES = [
    ("1_synth", "synthesis"),
    ("2_1_floorplan", "floorplan repair"),
    ("3_3_place_gp", "global placement"),
    ("3_4_place_resized", "placement repair"),
    ("4_1_cts", "clock tree and repair after it"),
    ("5_1_grt", "global routing"),
    ("5_2_route", "detailed routing"),
    ("6_final", "final"),
]

PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode)_")

ORIGINS = [
    ("clock tree", r"^clkbuf_|^clkload|_sram_leaf|core_clk_sram"),
    ("antenna diodes", r"^ANTENNA"),
    ("antenna buffers", r"^ant(buf|load)"),
    ("hold", r"^hold\d"),
    ("port buffers", r"^(input|output)\d|^port_buffer"),
    ("ties", r"^scan_tie|u_macro_\d+$"),
    ("slew and load repair", r"^(load_slew|max_cap|wire|max_length)\d"),
    ("buffer trees", r"^(rebuffer|split|gate_clone|clone)\d"),
    ("restructuring", r"^remap\d"),
]

KINDS = [
    ("clock buffer", r"__clk(buf|inv)_"),
    ("delay cell", r"__(dlygate|dlymetal|clkdlybuf)"),
    ("diode", r"__diode_"),
    ("inverter", r"__(inv|bufinv)_"),
    ("buffer", r"__(buf|bufbuf)_"),
    ("tie", r"__conb_"),
    ("logic", r"."),
]


def classify(rules, text):
    for label, pattern in rules:
        if re.search(pattern, text):
            return label
    return "other"


def load(dump_dir, stage):
    cells = {}
    with open(f"{dump_dir}/{stage}.cells") as stream:
        for line in stream:
            name, master = line.split()
            if not PHYSICAL.search(master):
                cells[name] = master
    return cells


def milliwatts(power, value):
    return f"{value:8.2f}" if power else f"{'-':>8s}"


def main():
    dump_dir = sys.argv[1]
    power = {}
    if len(sys.argv) > 2:
        with open(sys.argv[2]) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                power[row["instance"]] = 1000.0 * float(row["total_w"])

    stages = [(stage, label, load(dump_dir, stage)) for stage, label in STAGES]
    synth = stages[0][2]
    final = stages[-1][2]

    print("Cells by stage (signal cells, without taps and fill)")
    print(f"{'stage':34s} {'cells':>8s} {'added':>8s} {'removed':>8s} {'resized':>8s}")
    previous = None
    born = {}
    for stage, label, cells in stages:
        if previous is None:
            print(f"{label:34s} {len(cells):8d}")
        else:
            added = [name for name in cells if name not in previous]
            removed = [name for name in previous if name not in cells]
            resized = [name for name in cells if name in previous and previous[name] != cells[name]]
            print(f"{label:34s} {len(cells):8d} {len(added):8d} {len(removed):8d} {len(resized):8d}")
            for name in added:
                born.setdefault(name, label)
        previous = cells

    new = [name for name in final if name not in synth]
    gone = [name for name in synth if name not in final]
    print(f"\nfinal {len(final)}, synthesized {len(synth)}: {len(new)} cells added and kept, "
          f"{len(gone)} synthesized cells removed, net {len(final) - len(synth):+d}")

    table = collections.Counter()
    table_power = collections.Counter()
    for name in new:
        key = (born[name], classify(ORIGINS, name), classify(KINDS, final[name]))
        table[key] += 1
        table_power[key] += power.get(name, 0.0)

    print("\nAdded cells kept to the end, by stage of first appearance, origin and kind")
    print(f"{'stage':34s} {'origin':30s} {'kind':14s} {'cells':>7s} {'mW':>8s}")
    for key, count in sorted(table.items(), key=lambda item: -item[1]):
        print(f"{key[0]:34s} {key[1]:30s} {key[2]:14s} {count:7d} {milliwatts(power, table_power[key])}")

    for title, index in (("origin", 1), ("kind", 2)):
        sums = collections.Counter()
        sums_power = collections.Counter()
        for key, count in table.items():
            sums[key[index]] += count
            sums_power[key[index]] += table_power[key]
        print(f"\nAdded cells kept to the end, by {title}")
        for label, count in sums.most_common():
            print(f"{label:34s} {count:7d} {milliwatts(power, sums_power[label])} mW")

    if power:
        total = sum(power.values())
        added = sum(power.get(name, 0.0) for name in new)
        print(f"\npower of the added cells {added:.2f} mW of {total:.2f} mW in the instance list")
    unknown = sum(count for key, count in table.items() if key[1] == "other")
    print(f"cells of no known origin: {unknown}")


if __name__ == "__main__":
    main()
