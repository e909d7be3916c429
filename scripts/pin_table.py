#!/usr/bin/env python3
"""Pin table and edge keep-out of the block, from its abstract and its final DEF.

usage: pin_table.py BLOCK.lef FINAL.def TECH.lef PINS.rst KEEPOUT.rst BUILD_LABEL
"""

import re
import sys
from collections import defaultdict

from layout_shapes import METALS, Layout, LayoutError, lef_pins, section, table, tech_layers, write_generated

SIDES = {"N": "north", "S": "south", "E": "east", "W": "west"}
BITS_PER_ROW = 8


def pin_side(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    for side, touches in (("W", x1 <= 0), ("E", x2 >= width), ("S", y1 <= 0), ("N", y2 >= height)):
        if touches:
            return side
    return None


def signal_pins(lef_path, tlef_path):
    size, pins = lef_pins(lef_path)
    layers = tech_layers(tlef_path)
    found = []
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["rects"]) != 1:
            raise LayoutError(f"{lef_path}: pin {pin['name']} has {len(pin['rects'])} shapes, expected one")
        layer, box = pin["rects"][0]
        side = pin_side(box, size)
        if side is None:
            raise LayoutError(f"{lef_path}: pin {pin['name']} does not reach the outline")
        x1, y1, x2, y2 = box
        position = (x1 + x2) / 2 if side in "NS" else (y1 + y2) / 2
        track = layers[layer]
        on_grid = abs((position - track["offset"]) / track["pitch"] - round((position - track["offset"]) / track["pitch"])) < 1e-3
        match = re.fullmatch(r"(\S+)\[(\d+)\]", pin["name"])
        found.append(dict(name=pin["name"], port=match.group(1) if match else pin["name"],
                          bit=int(match.group(2)) if match else None, direction=pin["direction"].lower(),
                          side=side, layer=layer, position=round(position, 3), on_grid=on_grid,
                          size=(round(x2 - x1, 3), round(y2 - y1, 3))))
    return size, pins, found


def pin_tables(found):
    ports = defaultdict(list)
    for pin in found:
        ports[pin["port"]].append(pin)

    rows = []
    order = sorted(ports.values(), key=lambda group: ("WNES".index(group[0]["side"]), min(p["position"] for p in group)))
    for group in order:
        first = group[0]
        sides = {pin["side"] for pin in group}
        layers = {pin["layer"] for pin in group}
        positions = [pin["position"] for pin in group]
        width = len(group)
        name = f"``{first['port']}[{width - 1}:0]``" if first["bit"] is not None else f"``{first['port']}``"
        place = f"{positions[0]:.2f}" if width == 1 else f"{min(positions):.2f} to {max(positions):.2f}"
        shape = "x".join(f"{value:g}" for value in first["size"])
        rows.append((name, first["direction"], "/".join(SIDES[side] for side in sorted(sides)),
                     "/".join(sorted(layers)), shape, place))
    body = table(("port", "dir", "side", "layer", "pin (um)", "position (um)"), rows)

    for group in order:
        if group[0]["bit"] is None or len(group) < 2:
            continue
        by_bit = {pin["bit"]: pin["position"] for pin in group}
        axis = "x" if group[0]["side"] in "NS" else "y"
        body += f"\n``{group[0]['port']}`` by bit, {axis} in um:\n\n"
        headers = ["bits"] + [f"+{column}" for column in range(BITS_PER_ROW)]
        bit_rows = []
        for start in range(0, len(by_bit), BITS_PER_ROW):
            bits = range(start, min(start + BITS_PER_ROW, len(by_bit)))
            cells = [f"{by_bit[bit]:.2f}" for bit in bits]
            bit_rows.append([f"{bits[0]}-{bits[-1]}" if len(bits) > 1 else f"{bits[0]}"] + cells + [".."] * (BITS_PER_ROW - len(cells)))
        body += table(headers, bit_rows)

    off_grid = [pin["name"] for pin in found if not pin["on_grid"]]
    body += (f"\n{len(found)} signal pins, ")
    body += ("every one centred on a routing track of its layer.\n" if not off_grid else
             f"{len(off_grid)} of them off their layer's track grid: {', '.join(off_grid)}.\n")
    return body, off_grid


def edge_distances(def_path, tlef_path, port_names):
    """Nearest block metal to the outline on each layer: pins' own wires and everything else apart."""
    layout = Layout(def_path, tlef_path)
    x0, y0, x1, y1 = layout.die
    nearest = {}
    shapes = [layout.wire_shapes(False), layout.wire_shapes(True), layout.fill_shapes()]
    for source in shapes:
        for net, layer, (a, b, c, d) in source:
            if layer not in METALS:
                continue
            kind = "port" if net in port_names else "other"
            for edge, distance in (("W", a - x0), ("E", x1 - c), ("S", b - y0), ("N", y1 - d)):
                key = (layer, kind)
                if key not in nearest or distance < nearest[key][0]:
                    nearest[key] = (distance, edge, net)
    return layout, nearest


def keepout_table(layout, nearest, found):
    """Keep-out of chip metal from the outline: the layer's spacing less the gap the block leaves."""
    pin_layers = defaultdict(int)
    for pin in found:
        pin_layers[pin["layer"]] += 1
    rows = []
    for layer in METALS:
        spacing = layout.layers[layer]["spacing"]
        other = nearest.get((layer, "other"))
        port = nearest.get((layer, "port"))
        if other is None:
            raise LayoutError(f"{layout.path}: no block metal on {layer}")
        gap = 0.0 if pin_layers.get(layer) else min(other[0], port[0] if port else other[0])
        keepout = max(0.0, spacing - gap)
        rows.append((layer, f"{spacing:g}", pin_layers.get(layer, 0),
                     f"{port[0]:.2f} ({SIDES[port[1]]})" if port else "none",
                     f"{other[0]:.2f} ({SIDES[other[1]]}, {'fill' if other[2] == 'fill' else other[2]})",
                     f"{keepout:.2f}"))
    headers = ("layer", "spacing (um)", "pins", "pin wires (um)", "other block metal (um)", "chip keep-out (um)")
    body = table(headers, rows)
    widest = max(rows, key=lambda row: float(row[-1]))

    core = layout.core()
    margins = {"W": core[0] - layout.die[0], "E": layout.die[2] - core[2], "S": core[1] - layout.die[1],
               "N": layout.die[3] - core[3]}
    body += ("\nDistances are from the outline inwards. The standard-cell rows start "
             f"{margins['W']:g} um inside the west edge, {margins['E']:g} um inside the east edge, "
             f"{margins['S']:g} um inside the south edge and {margins['N']:g} um inside the north edge. "
             f"The largest keep-out is {widest[-1]} um, on {widest[0]}.\n")
    return body


def main(argv):
    if len(argv) != 7:
        sys.exit(__doc__.strip())
    lef_path, def_path, tlef_path, pins_out, keepout_out, build = argv[1:]
    try:
        size, pins, found = signal_pins(lef_path, tlef_path)
        body, off_grid = pin_tables(found)

        port_names = {pin["name"] for pin in found}
        layout, nearest = edge_distances(def_path, tlef_path, port_names)
        def_pins = set(re.findall(r"^\s+- (\S+) \+ NET", section(layout.text, "PINS", def_path), re.M))
        if def_pins != {pin["name"] for pin in pins}:
            raise LayoutError(f"{def_path} has {len(def_pins)} pins, the abstract {len(pins)}, "
                              f"{len(def_pins ^ {pin['name'] for pin in pins})} of them in one only")
        if (layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]) != size:
            raise LayoutError(f"{def_path}: die {layout.die} differs from the abstract's size {size}")
        supply_pins = [pin["name"] for pin in pins if pin["use"] in ("POWER", "GROUND")]
        keepout = keepout_table(layout, nearest, found)
        write_generated(pins_out, "scripts/pin_table.py", build, body)
        write_generated(keepout_out, "scripts/pin_table.py", build, keepout)
    except LayoutError as error:
        sys.exit(f"pin_table: {error}")
    print(f"pin_table: {len(found)} signal pins and {len(supply_pins)} supply pins, {len(off_grid)} off the track grid")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
