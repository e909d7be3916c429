#!/usr/bin/env python3
"""Reserved met4 tracks (x = 0.46 + 4.6*m um): which run clear across the outline and what interrupts the others.

usage: track_table.py FINAL.def TECH.lef BLOCK.lef TRACKS.rst BUILD_LABEL SRAM.lef...
"""

import re
import sys
from collections import defaultdict

from layout_shapes import Layout, LayoutError, macro_sizes, read, table, write_generated

TRACK_OFFSET = 0.46
EDGE_UM = 1.0
TRACK_PITCH = 4.6


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def short_name(instance):
    return instance.replace("\\", "").replace(".u_macro", "")


def main(argv):
    if len(argv) < 7:
        sys.exit(__doc__.strip())
    def_path, tlef_path, block_lef, out_path, build = argv[1:6]
    sram_lefs = argv[6:]
    try:
        layout = Layout(def_path, tlef_path)
        sizes = macro_sizes(sram_lefs)
        macros = layout.macros(sizes)
        if not macros:
            raise LayoutError(f"{def_path}: no placed macro of {', '.join(sorted(sizes)) or 'the given LEFs'}")
        abstract = read(block_lef)
        shapes = [(kind, box) for kind, source in (("signal", layout.wire_shapes(False)), ("supply", layout.wire_shapes(True)),
                                                   ("fill", layout.fill_shapes()))
                  for _, layer, box in source if layer == "met4"]
    except LayoutError as error:
        sys.exit(f"track_table: {error}")

    # A chip wire of minimum width on the track needs the layer's spacing on either side
    met4 = layout.layers["met4"]
    reach = met4["width"] / 2 + met4["spacing"]
    x0, y0, x1, y1 = layout.die
    tracks = []
    m = 0
    while TRACK_OFFSET + m * TRACK_PITCH + met4["width"] / 2 <= x1:
        tracks.append(TRACK_OFFSET + m * TRACK_PITCH)
        m += 1

    # Block metal within reach of each track, by kind
    hits = defaultdict(lambda: defaultdict(list))
    for kind, (a, b, c, d) in shapes:
        first = int((a - reach - TRACK_OFFSET) // TRACK_PITCH)
        for index in range(max(first, 0), len(tracks)):
            track = tracks[index]
            if track - reach >= c:
                break
            if a < track + reach - 1e-6 and c > track - reach + 1e-6:
                hits[index][kind].append((b, d))

    # Tracks by the macros they cross
    groups = {}
    for index, track in enumerate(tracks):
        crossed = tuple(name for name, _, (a, b, c, d) in macros if a < track + reach and c > track - reach)
        groups.setdefault(crossed, []).append(index)

    rows = []
    for crossed, indices in groups.items():
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        if crossed:
            spans = merge([(b, d) for name, _, (a, b, c, d) in macros if name in crossed])
            where = ", ".join(f"{low:.2f} to {high:.2f}" for low, high in spans)
            names = ", ".join(short_name(name) for name in crossed)
        else:
            where, names = "none", "none"
        for first, last in runs:
            rows.append((f"{first} to {last}" if first != last else f"{first}", last - first + 1,
                         f"{tracks[first]:.2f} to {tracks[last]:.2f}" if first != last else f"{tracks[first]:.2f}",
                         names, where))
    rows.sort(key=lambda row: int(row[0].split()[0]))
    body = table(("m", "tracks", "x (um)", "macros crossed", "interrupted at y (um)"), rows)

    clear = sum(1 for crossed, indices in groups.items() if not crossed for _ in indices)
    body += (f"\nOf the {len(tracks)} reserved tracks, {clear} cross no macro and the others are interrupted "
             f"by the SRAMs over the spans given.")

    # Other block metal on the tracks, outside the macros
    outside = defaultdict(set)
    for index, kinds in hits.items():
        footprints = [(b, d) for name, _, (a, b, c, d) in macros if a < tracks[index] + reach and c > tracks[index] - reach]
        for kind, spans in kinds.items():
            for low, high in spans:
                if not any(low >= fb - 1e-6 and high <= fd + 1e-6 for fb, fd in footprints):
                    outside[kind].add(index)
    if outside:
        found = ", ".join(f"{kind} metal on {len(indices)}" for kind, indices in sorted(outside.items()))
        body += (f" Outside the macros, the block also leaves {found} of the tracks, within "
                 f"{reach:g} um of the track centre (a {met4['width']:g} um wire and its spacing).")
    else:
        body += " Outside the macros, no block metal comes within reach of a track."
    # Openings of the abstract: a track is open where no met4 obstruction comes within reach of it
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", abstract, re.M | re.S)
    if not obstruction:
        sys.exit(f"track_table: {block_lef}: no OBS section")
    obstructed = []
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "met4":
            obstructed.append([float(value) for value in words[1:5]])
    if not obstructed:
        sys.exit(f"track_table: {block_lef}: no met4 obstruction")
    # An obstruction that reaches less than EDGE_UM out from a macro's edge counts apart: the block's
    # wires into the SRAM pins there use the track
    closed = set()
    beside = set()
    intrusion = 0.0
    for index, track in enumerate(tracks):
        crossed = [(b, d) for name, _, (a, b, c, d) in macros if a < track + reach and c > track - reach]
        spans = [(y0, y1)]
        for b, d in crossed:
            spans = [piece for low, high in spans for piece in ((low, min(high, b)), (max(low, d), high))
                     if piece[1] > piece[0]]
        for a, b, c, d in obstructed:
            if not (a < track + reach - 1e-6 and c > track - reach + 1e-6):
                continue
            for low, high in spans:
                top, bottom = min(d, high), max(b, low)
                if top <= bottom + 1e-6:
                    continue
                reach_out = max((min(top, edge + EDGE_UM) - edge for _, edge in crossed if bottom <= edge + 1e-6),
                                default=None)
                reach_in = max((edge - max(bottom, edge - EDGE_UM) for edge, _ in crossed if top >= edge - 1e-6),
                               default=None)
                near = [value for value in (reach_out, reach_in) if value is not None]
                if near and top - bottom <= max(near) + 1e-6:
                    beside.add(index)
                    intrusion = max(intrusion, top - bottom)
                else:
                    closed.add(index)
    if closed:
        body += (f" The abstract ``rmd.lef`` obstructs met4 within reach of {len(closed)} of the tracks outside the "
                 "macros, so a chip router that honours it cannot use them.")
    else:
        body += (f" The abstract ``rmd.lef`` leaves every track open outside the macros, {reach:g} um either side "
                 "of its centre")
        if beside:
            body += (f", but for up to {intrusion:.2f} um beside an SRAM edge on {len(beside)} tracks, where the "
                     "block's wires into the SRAM pins use the track.")
        else:
            body += "."
    body += "\n"
    write_generated(out_path, "scripts/track_table.py", build, body)
    print(f"track_table: {len(tracks)} tracks, {clear} cross no macro; outside the macros "
          + (", ".join(f"{kind} metal on {len(indices)}" for kind, indices in sorted(outside.items())) or "no block metal"))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
