#!/usr/bin/env python3
"""Met5 supply straps and their feed points at the west and east edges, from the final DEF.

usage: supply_table.py FINAL.def SUPPLY.rst BUILD_LABEL
"""

import re
import sys

from layout_shapes import LayoutError, read, section, table, write_generated

EDGE_TOLERANCE_UM = 1.0


def straps(def_path):
    """Horizontal met5 stripes of each supply net, as (net, x1, x2, y, width) in um."""
    text = read(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise LayoutError(f"{def_path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in die.groups()]
    found = []
    for block in re.split(r"^\s*- ", section(text, "SPECIALNETS", def_path), flags=re.M)[1:]:
        net = block.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                r"met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            if y2 not in ("*", y1) or x2 == "*":
                continue
            left, right = sorted((int(x1), int(x2)))
            found.append((net, left / dbu, right / dbu, int(y1) / dbu, int(width) / dbu))
    if not found:
        raise LayoutError(f"{def_path}: no horizontal met5 stripes")
    return die, found


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__.strip())
    def_path, out_path, build = argv[1:]
    try:
        die, found = straps(def_path)
    except LayoutError as error:
        sys.exit(f"supply_table: {error}")

    west_end = min(strap[1] for strap in found)
    east_end = max(strap[2] for strap in found)
    full = [strap for strap in found if strap[1] <= west_end + EDGE_TOLERANCE_UM and strap[2] >= east_end - EDGE_TOLERANCE_UM]
    partial = [strap for strap in found if strap not in full]
    nets = sorted({strap[0] for strap in full})
    if nets != ["VDD", "VSS"]:
        sys.exit(f"supply_table: {def_path}: straps across the core found for {nets}, expected VDD and VSS")

    rows = []
    for net in nets:
        centres = sorted(strap[3] for strap in full if strap[0] == net)
        widths = {strap[4] for strap in full if strap[0] == net}
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        if len(pitches) != 1 or len(widths) != 1:
            sys.exit(f"supply_table: {net} straps are not evenly spaced (pitches {pitches}, widths {sorted(widths)})")
        rows.append((net, len(centres), f"{widths.pop():g}", f"{centres[0]:.2f}", f"{centres[-1]:.2f}",
                     f"{pitches[0]:g}", 2 * len(centres)))
    body = table(("net", "straps", "width (um)", "first y (um)", "last y (um)", "pitch (um)", "feed points"), rows)

    spacing = sorted(strap[3] for strap in full)
    body += (f"\nEvery strap runs from x = {west_end:g} um to x = {east_end:g} um, "
             f"{west_end - die[0]:g} um inside the west edge and {die[2] - east_end:g} um inside the east edge "
             f"of the {die[2] - die[0]:g} um wide outline. VDD and VSS alternate every {spacing[1] - spacing[0]:g} um. "
             f"Each strap is fed at both ends, {2 * len(full)} feed points in all.")
    if partial:
        pieces = ", ".join(f"{net} y = {y:g} um from x = {left:g} to {right:g} um" for net, left, right, y, _ in partial)
        body += f" The supplies also have {len(partial)} shorter met5 stripes that reach neither edge ({pieces}).\n"
    else:
        body += "\n"
    write_generated(out_path, "scripts/supply_table.py", build, body)
    print(f"supply_table: {len(full)} straps across the core, {len(partial)} shorter stripes")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
