#!/usr/bin/env python3
"""Clock insertion delay and SRAM path tables from the reports of timing_corner.tcl, one per corner.

usage: corner_tables.py LIMITS.toml CLOCKS.rst SRAM_PATHS.rst BUILD_LABEL CORNER=REPORT...
"""

import sys
import tomllib

from layout_shapes import table, write_generated

GENERATOR = "scripts/timing_corner.tcl and scripts/corner_tables.py"
SINKS = {"registers": "registers", "srams": "SRAM clock pins"}
TYPICAL_CORNER = "tt"


def read_report(path):
    clocks, paths, ports, srams = {}, {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"corner_tables: cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if words[0] == "clock":
            clocks[(words[1], words[2])] = (int(words[3]), float(words[4]), float(words[5]))
        elif words[0] == "paths":
            paths[words[1]] = (int(words[2]), words[3])
        elif words[0] == "port":
            ports[words[1]] = words[2]
        elif words[0] == "sram":
            srams[words[1]] = int(words[2])
    if not clocks or len(paths) != 4 or not srams:
        sys.exit(f"corner_tables: {path} is incomplete "
                 f"({len(clocks)} clock rows, {len(paths)} path rows, {len(srams)} SRAM kinds)")
    return clocks, paths, ports, srams


def slack(value):
    return value if value == "none" else f"{float(value):.3f}"


def clock_table(reports, names):
    keys = sorted({key for report in reports.values() for key in report[0]}, key=lambda key: (key[0], key[1] != "registers"))
    rows = []
    for clock, group in keys:
        counts = {reports[corner][0].get((clock, group), (None,))[0] for corner in names}
        if len(counts) != 1 or None in counts:
            sys.exit(f"corner_tables: {clock} {group} has sink counts {sorted(map(str, counts))} across the corners")
        cells = []
        for corner in names:
            _, first, last = reports[corner][0][(clock, group)]
            cells.append(f"{first:.2f} to {last:.2f} ({last - first:.2f})")
        rows.append([f"``{clock}``", f"{counts.pop():,} {SINKS[group]}"] + cells)
    body = table(["clock", "sinks"] + names, rows)
    body += ("\nFigures are the arrival of the rising edge at the sinks in ns from the clock pin, earliest to latest, "
             "with the skew in parentheses. Each corner was timed in a session of its own with that corner's "
             "SPEF and without the derates of the constraints.\n")
    return body


def sram_table(reports, names, limits):
    rows = []
    for corner in names:
        paths = reports[corner][1]
        estimate = "" if corner.startswith(TYPICAL_CORNER) else " (estimate)"
        rows.append([corner + estimate,
                     paths["into_setup"][0], slack(paths["into_setup"][1]), slack(paths["into_hold"][1]),
                     paths["from_setup"][0], slack(paths["from_setup"][1]), slack(paths["from_hold"][1])])
    body = table(["corner", "into SRAMs", "setup (ns)", "hold (ns)", "out of SRAMs", "setup (ns)", "hold (ns)"], rows)
    body += ("\nPaths are counted by endpoint (into the SRAMs) and by startpoint (out of them), with the worst slack "
             "of each check under the functional constraints and their derates.")
    ports = sorted({port for report in reports.values() for port in report[2]})
    if ports:
        body += (f" Ports with a path to or from an SRAM, whose arcs in the block's Liberty model rest on the "
                 f"typical SRAM view: {', '.join(f'``{port}``' for port in ports)}.\n")
    else:
        body += (" No port has a path to or from an SRAM, so no timing arc of the block's Liberty model passes "
                 "through one.\n")

    srams = reports[names[0]][3]
    estimates = limits.get("power", {}).get("macro_mw", {})
    missing = [master for master in srams if master not in estimates]
    if missing:
        sys.exit(f"corner_tables: no power estimate for {', '.join(missing)} in the limits")
    rows = [(f"``{master}``", count, f"{estimates[master]:g}", f"{count * estimates[master]:g}")
            for master, count in sorted(srams.items())]
    total = sum(count * estimates[master] for master, count in srams.items())
    body += "\n" + table(("macro", "count", "mW each", "mW"), rows)
    body += f"\nThe macros are counted at {total:g} mW in all, a fixed estimate that no activity changes.\n"
    return body


def main(argv):
    if len(argv) < 6 or any("=" not in item for item in argv[5:]):
        sys.exit(__doc__.strip())
    limits_path, clocks_out, paths_out, build = argv[1:5]
    corners = [item.split("=", 1) for item in argv[5:]]
    try:
        limits = tomllib.load(open(limits_path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"corner_tables: {error}")
    reports = {corner: read_report(path) for corner, path in corners}
    names = [corner for corner, _ in corners]
    write_generated(clocks_out, GENERATOR, build, clock_table(reports, names))
    write_generated(paths_out, GENERATOR, build, sram_table(reports, names, limits))
    print(f"corner_tables: clocks and SRAM paths at {', '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
