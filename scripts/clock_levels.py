#!/usr/bin/env python3
"""Clock trees by level and by cell size, with wire, capacitance and power.

usage: clock_levels.py CLOCK_DUMP.tsv [INSTANCE_POWER.tsv]

CLOCK_DUMP.tsv comes from scripts/clock_levels.tcl. INSTANCE_POWER.tsv is the sign-off's
power/instances.tsv of the same layout. Without it the power columns show a dash.
"""
import collections
import csv
import re
import statistics
import sys

from cell_accounting import ORIGINS

SRAM_ROOT = re.compile(r"_sram_root$")
CLOCK_TREE_NAMES = re.compile(dict(ORIGINS)["clock tree"])
LIBRARY_PREFIX = "sky130_fd_sc_hd__"
SINK_KINDS = ("flop", "sram", "gate", "other")
POWER_PARTS = ("internal", "switching", "leakage")


def fail(message):
    sys.exit(f"clock_levels: {message}")


def read_dump(path):
    dump = {"clocks": {}, "registers": {}, "nets": {}, "cells": [], "sinks": [], "revisits": [], "design": None}
    widths = {"design": 3, "clock": 4, "register": 4, "net": 6, "cell": 11, "sink": 7, "revisit": 5}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if widths.get(fields[0]) != len(fields):
                fail(f"{path} line {number} cannot be parsed: {line.strip()[:80]}")
            kind = fields[0]
            try:
                if kind == "design":
                    dump["design"] = fields[1:]
                elif kind == "clock":
                    dump["clocks"][fields[1]] = (fields[2], float(fields[3]))
                elif kind == "register":
                    dump["registers"][fields[1]] = fields[2]
                elif kind == "net":
                    wire = None if fields[3] == "-" else float(fields[3])
                    dump["nets"][fields[1]] = {"driver": fields[2], "wire": wire,
                                               "pin": float(fields[4]), "wire_cap": float(fields[5])}
                elif kind == "cell":
                    dump["cells"].append({"clock": fields[1], "level": int(fields[2]), "name": fields[3],
                                          "master": fields[4], "kind": fields[5], "input": fields[6],
                                          "driver": fields[7], "output": fields[8], "area": float(fields[9]),
                                          "load": float(fields[10])})
                elif kind == "sink":
                    if fields[4] not in SINK_KINDS:
                        raise ValueError(fields[4])
                    dump["sinks"].append({"clock": fields[1], "net": fields[2], "pin": fields[3],
                                          "kind": fields[4], "master": fields[5], "load": float(fields[6])})
                else:
                    dump["revisits"].append(fields[1:])
            except ValueError:
                fail(f"{path} line {number} cannot be parsed: {line.strip()[:80]}")
    if dump["design"] is None or not dump["clocks"] or not dump["registers"]:
        fail(f"{path} lacks the design, clock or register lines, so it is no complete dump")
    return dump


def read_power(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    power = {}
    with stream:
        reader = csv.DictReader(stream, delimiter="\t")
        header = reader.fieldnames or []
        if "instance" not in header or "total_w" not in header:
            fail(f"{path} has no instance and total_w columns (header {header})")
        parts = [part for part in POWER_PARTS if f"{part}_w" in header]
        for number, row in enumerate(reader, 2):
            try:
                entry = {"total": 1000.0 * float(row["total_w"])}
                for part in parts:
                    entry[part] = 1000.0 * float(row[f"{part}_w"])
            except (TypeError, ValueError):
                fail(f"{path} line {number} cannot be parsed")
            power[row["instance"]] = entry
    if not power:
        fail(f"{path} lists no instance")
    return power, parts


def table(title, rows, columns, left=()):
    print(f"\n{title}")
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]

    def line(cells):
        return "  ".join(f"{str(cell):{'<' if index in left else '>'}{width}s}"
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    print(line(columns))
    for row in rows:
        print(line(row))


def short(master):
    return master.replace(LIBRARY_PREFIX, "")


def master_list(cells):
    counts = collections.Counter(short(cell["master"]) for cell in cells)
    return ", ".join(f"{master} x{count}" for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: clock_levels.py CLOCK_DUMP.tsv [INSTANCE_POWER.tsv]")
    dump = read_dump(sys.argv[1])
    power, parts = read_power(sys.argv[2]) if len(sys.argv) == 3 else ({}, [])
    nets, registers = dump["nets"], dump["registers"]

    def power_sum(names, part="total"):
        if not power or (part != "total" and part not in parts):
            return None
        missing = [name for name in names if name not in power]
        if missing:
            fail(f"{len(missing)} instances are not in the power list, {missing[0]} first")
        return sum(power[name][part] for name in names)

    def milliwatts(names, part="total"):
        value = power_sum(names, part)
        return "-" if value is None else f"{value:.3f}"

    # Trees
    # Each cell joins the tree of the cell that drives it, and an SRAM root starts a tree of its
    # own under its clock. The dump lists the cells in the order of the walk, drivers first.
    problems = []
    tree_of = {}
    by_name = {}
    for cell in dump["cells"]:
        if cell["name"] in by_name:
            problems.append(f"{cell['name']} is reached twice ({by_name[cell['name']]['clock']} and {cell['clock']})")
            continue
        by_name[cell["name"]] = cell
        if SRAM_ROOT.search(cell["name"]):
            tree_of[cell["name"]] = f"{cell['clock']} SRAM"
        elif cell["driver"].startswith("port:"):
            tree_of[cell["name"]] = f"{cell['clock']} registers"
        elif cell["driver"] in tree_of:
            tree_of[cell["name"]] = tree_of[cell["driver"]]
        else:
            fail(f"{cell['name']} is driven by {cell['driver']}, which the walk did not reach before it")
        cell["tree"] = tree_of[cell["name"]]
    if power:
        missing = [name for name in by_name if name not in power]
        if missing:
            fail(f"{len(missing)} clock cells are not in the power list, {missing[0]} first")
    for clock, net, driver, first in dump["revisits"]:
        problems.append(f"net {net} is reached again from {driver} of {clock}, after {first}")

    def net_tree(net):
        driver = nets[net]["driver"]
        if driver.startswith("port:"):
            clock = next(name for name, (port, _) in dump["clocks"].items() if f"port:{port}" == driver)
            return f"{clock} registers"
        return tree_of[driver]

    def level_of(net):
        driver = nets[net]["driver"]
        return -1 if driver.startswith("port:") else by_name[driver]["level"]

    sinks_on = collections.defaultdict(list)
    for sink in dump["sinks"]:
        sinks_on[sink["net"]].append(sink)
    loads_on = collections.defaultdict(list)
    for cell in by_name.values():
        loads_on[cell["input"]].append(cell)
    for name, net in nets.items():
        if net["wire"] is None and (sinks_on[name] or loads_on[name]):
            problems.append(f"clock net {name} has loads but no routed wire")

    # Closure of the sinks
    reached = collections.Counter(sink["pin"] for sink in dump["sinks"] if sink["kind"] in ("flop", "sram"))
    twice = [pin for pin, count in reached.items() if count > 1]
    unreached = [pin for pin in registers if pin not in reached]
    print(f"clock cells and nets of {dump['design'][0]}")
    print(f"net capacitance from the timer (get_property pin_capacitance and wire_capacitance of each net) "
          f"with {dump['design'][1]}")
    print(f"power from {sys.argv[2] if power else 'no instance power list'}")
    print("clocks: " + ", ".join(f"{clock} (port {port}, {period:g} ns)" for clock, (port, period) in dump["clocks"].items()))
    print(f"\nregister clock pins in the design {len(registers)} "
          f"(flops {sum(kind == 'flop' for kind in registers.values())}, "
          f"SRAM {sum(kind == 'sram' for kind in registers.values())}), "
          f"reached by the walk {len(reached)}, reached twice {len(twice)}, not reached {len(unreached)}")
    if twice:
        problems.append(f"{len(twice)} register clock pins are reached twice, {twice[0]} first")
    if unreached:
        problems.append(f"{len(unreached)} register clock pins are not reached, {unreached[0]} first")

    trees = []
    for clock in dump["clocks"]:
        trees.append(f"{clock} registers")
        if f"{clock} SRAM" in tree_of.values():
            trees.append(f"{clock} SRAM")
    buffers = [cell for cell in by_name.values() if cell["kind"] in ("buffer", "inverter")]
    gates = [cell for cell in by_name.values() if cell["kind"] == "gate"]

    # Levels
    power_columns = ["mW"] + [f"{part} mW" for part in ("internal", "switching")]
    for tree in trees:
        rows = []
        tree_nets = [net for net in nets if net_tree(net) == tree]
        levels = sorted({level_of(net) for net in tree_nets} | {cell["level"] for cell in by_name.values() if cell["tree"] == tree})
        for level in levels:
            level_cells = [cell for cell in buffers if cell["tree"] == tree and cell["level"] == level]
            level_gates = [cell for cell in gates if cell["tree"] == tree and cell["level"] == level]
            driven = [net for net in tree_nets if level_of(net) == level]
            pins = collections.Counter(sink["kind"] for net in driven for sink in sinks_on[net])
            names = [cell["name"] for cell in level_cells]
            rows.append(("port" if level < 0 else level, len(level_cells), len(level_gates),
                         *[pins[kind] for kind in SINK_KINDS],
                         f"{sum(nets[net]['wire'] or 0.0 for net in driven):.0f}",
                         f"{sum(nets[net]['wire_cap'] for net in driven):.3f}",
                         f"{sum(nets[net]['pin'] for net in driven):.3f}",
                         f"{sum(nets[net]['wire_cap'] + nets[net]['pin'] for net in driven):.3f}",
                         milliwatts(names), milliwatts(names, "internal"), milliwatts(names, "switching"),
                         milliwatts([cell["name"] for cell in level_gates]), master_list(level_cells)))
        title = f"{tree}: cells by level (level 0 is driven by the port)"
        if tree.endswith("SRAM"):
            root = next(cell for cell in by_name.values() if cell["tree"] == tree and SRAM_ROOT.search(cell["name"]))
            feeder = by_name[root["driver"]]
            title += (f"\nroot {root['name']} ({short(root['master'])}, level {root['level']}) fed from net "
                      f"{root['input']}, driven by {feeder['name']} ({short(feeder['master'])}) at level "
                      f"{feeder['level']} of the {feeder['tree']} tree")
        table(title, rows, ("level", "cells", "gates", "flop pins", "SRAM pins", "gate pins", "other pins",
                            "wire um", "wire pF", "pin pF", "net pF", *power_columns, "gate mW", "masters"), left=(15,))
    print("\nA level's nets are those that its cells and gates drive. The power columns of a level are its "
          "buffers and\ninverters, whose switching power is that of the nets they drive. The port's own net "
          "has no driver cell\nin the design, so its switching power is in no row. Other pins are "
          "loads that are neither register\nclock pins nor gate CLK pins (antenna diodes).")

    # Masters
    rows = []
    for tree in trees:
        by_master = collections.defaultdict(list)
        for cell in buffers:
            if cell["tree"] == tree:
                by_master[short(cell["master"])].append(cell)
        for master, cells in sorted(by_master.items(), key=lambda item: (-len(item[1]), item[0])):
            names = [cell["name"] for cell in cells]
            rows.append((tree, master, len(cells), f"{sum(cell['area'] for cell in cells):.0f}",
                         milliwatts(names), milliwatts(names, "internal"), milliwatts(names, "switching")))
    table("Clock buffers and inverters by tree and master", rows,
          ("tree", "master", "cells", "area um2", *power_columns), left=(0, 1))

    # Totals
    # The switching power of each net is split over its wire and its pins by capacitance, and the
    # pins over sink pins and the inputs of the next cells by their Liberty capacitance.
    def shares(net):
        total = nets[net]["wire_cap"] + nets[net]["pin"]
        sink_load = sum(sink["load"] for sink in sinks_on[net])
        cell_load = sum(cell["load"] for cell in loads_on[net])
        if total <= 0 or sink_load + cell_load <= 0:
            return 0.0, 0.0, 0.0
        pins = nets[net]["pin"] / total
        return (nets[net]["wire_cap"] / total, pins * sink_load / (sink_load + cell_load),
                pins * cell_load / (sink_load + cell_load))

    rows = []
    for tree in trees + ["all trees"]:
        cells = [cell for cell in buffers if tree == "all trees" or cell["tree"] == tree]
        driven = [cell["output"] for cell in cells if cell["output"] in nets]
        names = [cell["name"] for cell in cells]
        split = ["-", "-", "-"]
        if power and "switching" in parts:
            split = [f"{sum(power[cell['name']]['switching'] * shares(cell['output'])[index] for cell in cells if cell['output'] in nets):.3f}"
                     for index in range(3)]
        leakage = power_sum(names, "leakage")
        rows.append((tree, len(cells), f"{sum(cell['area'] for cell in cells):.0f}", len(driven),
                     f"{sum(nets[net]['wire'] or 0.0 for net in driven):.0f}",
                     f"{sum(nets[net]['wire_cap'] for net in driven):.3f}",
                     f"{sum(sink['load'] for net in driven for sink in sinks_on[net]):.3f}",
                     f"{sum(cell['load'] for net in driven for cell in loads_on[net]):.3f}",
                     milliwatts(names), milliwatts(names, "internal"), milliwatts(names, "switching"),
                     "-" if leakage is None else f"{1e6 * leakage:.1f}", *split))
    table("Clock buffers and inverters by tree (clock gates and registers not included)", rows,
          ("tree", "cells", "area um2", "nets", "wire um", "wire pF", "sink pin pF", "cell pin pF", "mW",
           "internal mW", "switching mW", "leakage nW", "wire mW", "sink pins mW", "cell pins mW"), left=(0,))
    print("\nThe last three columns split the switching power of the nets that the buffers and inverters drive over "
          "their\nwire, the sink pins (registers, SRAMs, gate CLK, diodes) and the inputs of the next buffers, by "
          "capacitance.\nPin capacitances here are the Liberty values of the load pins.")

    registers_by_tree = collections.defaultdict(list)
    for sink in dump["sinks"]:
        if sink["kind"] == "flop":
            registers_by_tree[net_tree(sink["net"])].append(sink["pin"].rsplit("/", 1)[0])
    for tree in trees:
        flops = registers_by_tree[tree]
        if flops:
            print(f"{tree}: {len(flops)} flops clocked, their own power {milliwatts(flops)} mW "
                  f"(clock pin and data together)")

    # Against the accounting by name
    walked = {cell["name"] for cell in buffers}
    walked_named = {name for name in walked if CLOCK_TREE_NAMES.search(name)}
    print(f"\nclock buffers and inverters reached by the walk: {len(walked)}, {milliwatts(sorted(walked))} mW; "
          f"{len(walked_named)} of them have a clock-tree name (scripts/cell_accounting.py)")
    if power:
        named = {name for name in power if CLOCK_TREE_NAMES.search(name)}
        print(f"cells with a clock-tree name in the instance list: {len(named)}, {milliwatts(sorted(named))} mW; "
              f"named but not reached {len(named - walked)}, reached but not so named {len(walked - named)}")
        for name in sorted(named - walked)[:10]:
            print(f"  named, not on a clock net: {name}")
    for name in sorted(walked - walked_named)[:10]:
        print(f"  on a clock net, not so named: {name} ({short(by_name[name]['master'])})")

    # Clock gates
    below = collections.defaultdict(list)
    for cell in by_name.values():
        ancestor = cell["driver"]
        while not ancestor.startswith("port:"):
            below[ancestor].append(cell)
            ancestor = by_name[ancestor]["driver"]
    behind = collections.Counter()
    for sink in dump["sinks"]:
        ancestor = nets[sink["net"]]["driver"]
        while not ancestor.startswith("port:"):
            if sink["kind"] in ("flop", "sram"):
                behind[ancestor] += 1
            ancestor = by_name[ancestor]["driver"]

    def own(names):
        internal, leakage = power_sum(names, "internal"), power_sum(names, "leakage")
        return "-" if internal is None or leakage is None else f"{internal + leakage:.3f}"

    rows = []
    for tree in trees:
        tree_gates = [cell for cell in gates if cell["tree"] == tree]
        if not tree_gates:
            continue
        names = [cell["name"] for cell in tree_gates]
        driven = [cell["output"] for cell in tree_gates if cell["output"] in nets]
        under = sorted({cell["name"] for gate in tree_gates for cell in below[gate["name"]] if cell["kind"] != "gate"})
        rows.append((tree, len(tree_gates), master_list(tree_gates), own(names), milliwatts(names, "switching"),
                     milliwatts(names), f"{sum(nets[net]['wire'] or 0.0 for net in driven):.0f}",
                     f"{sum(nets[net]['pin'] + nets[net]['wire_cap'] for net in driven):.3f}",
                     len(under), milliwatts(under)))
    table("Clock gates by tree", rows,
          ("tree", "gates", "masters", "own mW", "net mW", "total mW", "net wire um", "net pF",
           "cells below", "cells below mW"), left=(0, 2))
    print("\nA gate's own power is its internal and leakage power, and the power of its net is its "
          "switching power.\nThe cells below a gate are the buffers and inverters of the tree that it drives.")

    rows = []
    for gate in sorted(gates, key=lambda cell: (cell["tree"], cell["level"], cell["name"])):
        under = [cell["name"] for cell in below[gate["name"]] if cell["kind"] != "gate"]
        direct = collections.Counter(sink["kind"] for sink in sinks_on[gate["output"]])
        net = nets.get(gate["output"])
        rows.append((gate["name"], short(gate["master"]), gate["tree"], gate["level"], behind[gate["name"]],
                     direct["flop"] + direct["sram"], len(loads_on[gate["output"]]),
                     f"{net['wire']:.0f}" if net and net["wire"] is not None else "-",
                     own([gate["name"]]), milliwatts([gate["name"]], "switching"), len(under), milliwatts(under)))
    table("Clock gates", rows,
          ("gate", "master", "tree", "level", "registers behind", "registers on GCLK", "cells on GCLK",
           "GCLK wire um", "own mW", "net mW", "cells below", "cells below mW"), left=(0, 1, 2))

    # Leaf buffers
    rows = []
    for tree in trees:
        leaves = []
        for cell in buffers:
            if cell["tree"] != tree or cell["output"] not in nets:
                continue
            count = sum(sink["kind"] in ("flop", "sram", "gate") for sink in sinks_on[cell["output"]])
            if count:
                leaves.append((count, nets[cell["output"]]["wire"] or 0.0, len(loads_on[cell["output"]])))
        if not leaves:
            continue
        counts = sorted(count for count, _, _ in leaves)
        wire = sum(length for _, length, _ in leaves)
        per_net = statistics.median(length / count for count, length, _ in leaves)
        rows.append((tree, len(leaves), counts[0], f"{statistics.median(counts):g}", counts[-1],
                     f"{statistics.mean(counts):.1f}", sum(counts), f"{wire:.0f}", f"{wire / sum(counts):.1f}",
                     f"{per_net:.1f}", sum(1 for _, _, cells in leaves if cells)))
    table("Leaf buffers (buffers and inverters that drive register, SRAM or gate clock pins)", rows,
          ("tree", "leaves", "min sinks", "median", "max", "mean", "sinks", "leaf wire um", "um per sink",
           "median um per sink", "also drive cells"), left=(0,))

    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        sys.exit(1)
    print(f"\nevery one of the {len(registers)} register clock pins was reached once, and no cell or net twice")


if __name__ == "__main__":
    main()
