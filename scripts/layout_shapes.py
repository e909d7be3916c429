"""Shapes of a routed DEF and its LEFs, and the header of a generated reStructuredText table."""

import re

METALS = ("met1", "met2", "met3", "met4", "met5")
PATH_START = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s")
POINT = re.compile(r"\( (\S+) (\S+)(?: (-?\d+))? \)")


class LayoutError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise LayoutError(f"{path}: no {name} section")
    return match.group(1)


# Technology LEF

def tech_layers(tlef_path):
    """Width, spacing, pitch and offset of each metal, in um."""
    text = read(tlef_path)
    layers = {}
    for name, body in re.findall(r"^LAYER (met\d)\n(.*?)^END \1", text, re.M | re.S):
        width = float(re.search(r"^\s*WIDTH (\S+) ;", body, re.M).group(1))
        spacing = re.search(r"SPACINGTABLE.*?WIDTH 0 (\S+)", body, re.S) or re.search(r"^\s*SPACING (\S+) ;", body, re.M)
        pitch = float(re.search(r"PITCH (\S+) ;", body).group(1))
        offset = float(re.search(r"OFFSET (\S+) ;", body).group(1))
        direction = re.search(r"DIRECTION (\S+) ;", body).group(1)
        layers[name] = dict(width=width, spacing=float(spacing.group(1).rstrip(";")), pitch=pitch, offset=offset,
                            direction=direction)
    missing = [layer for layer in METALS if layer not in layers]
    if missing:
        raise LayoutError(f"{tlef_path}: no layer {', '.join(missing)}")
    return layers


def tech_vias(tlef_path):
    """Pad of every fixed via on each metal, as offsets from its origin in um."""
    text = read(tlef_path)
    vias = {}
    for name, body in re.findall(r"^VIA (\S+) DEFAULT\n(.*?)^END \1", text, re.M | re.S):
        pads = {}
        for layer, rect in re.findall(r"LAYER (\S+) ;\s+RECT ([-\d. ]+) ;", body):
            if layer in METALS:
                pads[layer] = tuple(float(value) for value in rect.split())
        vias[name] = pads
    return vias


# Block LEF

def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", read(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def lef_pins(lef_path):
    """Name, direction, use and rectangles by layer of every pin of the first macro, in um."""
    text = read(lef_path)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise LayoutError(f"{lef_path}: no macro size")
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        rects = []
        for port in re.findall(r"PORT\n(.*?)END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    rects.append((layer, tuple(float(value) for value in words[1:5])))
        pins.append(dict(name=name, direction=direction.group(1) if direction else "",
                         use=use.group(1) if use else "SIGNAL", rects=rects))
    if not pins:
        raise LayoutError(f"{lef_path}: no pins")
    return (float(size.group(1)), float(size.group(2))), pins


# DEF

class Layout:
    def __init__(self, def_path, tlef_path):
        self.path = def_path
        self.text = read(def_path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", self.text, re.M)
        if not units or not die:
            raise LayoutError(f"{def_path}: no UNITS or DIEAREA")
        self.dbu = float(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.layers = tech_layers(tlef_path)
        self.vias = tech_vias(tlef_path)
        self.vias.update(self.generated_vias())

    def um(self, value):
        return int(value) / self.dbu

    def core(self):
        """Extent of the standard-cell rows, in um."""
        boxes = []
        for x, y, orient, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+)",
                                                    self.text, re.M):
            boxes.append((self.um(x), self.um(y), self.um(int(x) + int(count) * int(step))))
        if not boxes:
            raise LayoutError(f"{self.path}: no rows")
        height = min(y2 - y1 for (_, y1, _), (_, y2, _) in zip(sorted(boxes, key=lambda b: b[1]),
                                                                sorted(boxes, key=lambda b: b[1])[1:]) if y2 > y1)
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                max(b[1] for b in boxes) + height)

    def generated_vias(self):
        vias = {}
        match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", self.text, re.M | re.S)
        for line in (match.group(1).split(";") if match else []):
            rule = re.search(r"- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+) +\+ LAYERS (\S+) \S+ (\S+) +"
                             r"\+ CUTSPACING (\d+) (\d+) +\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?: +\+ ROWCOL (\d+) (\d+))?",
                             line)
            if not rule:
                continue
            name, cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
            rows, columns = int(rows or 1), int(columns or 1)
            half_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) / 2
            half_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / 2
            vias[name] = {
                bottom: tuple(self.um(v) for v in (-half_x - int(bx), -half_y - int(by), half_x + int(bx), half_y + int(by))),
                top: tuple(self.um(v) for v in (-half_x - int(tx), -half_y - int(ty), half_x + int(tx), half_y + int(ty))),
            }
        return vias

    def macros(self, sizes):
        """Footprints of the placed macros whose masters are in sizes, as (name, master, box)."""
        found = []
        for name, master, x, y, orient in re.findall(
                r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section(self.text, "COMPONENTS", self.path), re.M):
            if master in sizes:
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = self.um(x), self.um(y)
                found.append((name, master, (x0, y0, x0 + width, y0 + height)))
        return found

    def wire_shapes(self, special):
        """Metal rectangles of routed wires and vias, as (net, layer, box) in um."""
        name = "SPECIALNETS" if special else "NETS"
        for block in section(self.text, name, self.path).split("\n    - "):
            block = block.lstrip(" -")
            if not block:
                continue
            net = block.split(None, 1)[0]
            for segment in PATH_START.split(block)[1:]:
                yield from self.segment_shapes(net, segment, special)

    def segment_shapes(self, net, segment, special):
        tokens = segment.split()
        layer = tokens[0]
        # Special wires end flush with their end points, routed wires half a width beyond them
        if special:
            width = self.um(tokens[1])
            default_ext = 0.0
        else:
            width = self.layers[layer]["width"] if layer in self.layers else 0.0
            default_ext = width / 2
        points = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                x, y = tokens[position + 1], tokens[position + 2]
                close = tokens.index(")", position)
                ext = self.um(tokens[position + 3]) if close == position + 4 else default_ext
                x = points[-1][0] if x == "*" else self.um(x)
                y = points[-1][1] if y == "*" else self.um(y)
                points.append((x, y, ext))
                position = close + 1
                continue
            if token == "RECT" and points:
                x, y, _ = points[-1]
                dx1, dy1, dx2, dy2 = (self.um(tokens[position + n]) for n in (2, 3, 4, 5))
                yield net, layer, (x + dx1, y + dy1, x + dx2, y + dy2)
                position += 7
                continue
            if token in self.vias and points:
                x, y, _ = points[-1]
                for pad_layer, (x1, y1, x2, y2) in self.vias[token].items():
                    yield net, pad_layer, (x + x1, y + y1, x + x2, y + y2)
            position += 1
        if layer not in self.layers:
            return
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if y1 == y2:
                left, right = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                yield net, layer, (left, y1 - width / 2, right, y1 + width / 2)
            else:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                yield net, layer, (x1 - width / 2, low, x1 + width / 2, high)

    def fill_shapes(self):
        match = re.search(r"^FILLS \d+ ;\n(.*?)^END FILLS", self.text, re.M | re.S)
        for layer, x1, y1, x2, y2 in re.findall(r"- LAYER (\S+)(?: \+ \S+)* RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                                                match.group(1) if match else ""):
            yield "fill", layer, (self.um(x1), self.um(y1), self.um(x2), self.um(y2))


# Generated tables

def table(headers, rows):
    """A simple reStructuredText table."""
    columns = list(zip(headers, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_generated(path, generator, build, body):
    generators = " and ".join(f"``{name}``" for name in generator.split(" and "))
    with open(path, "w") as out:
        out.write(f".. Generated by {generator} from the {build}.\n")
        out.write("   Rerun ``make integration-tables`` rather than editing this file.\n\n")
        out.write(body)
        out.write(f"\nGenerated by {generators} from the {build}.\n")
