#!/usr/bin/env python3
"""Buffer trees of the layout's repairs, by the net each tree drives.

usage: buffer_trees.py DUMP CELL_DUMP_DIR LOG_DIR ACCOUNTING [INSTANCE_POWER.tsv] [cells=CELL_LIST.tsv]
"""
import bisect
import collections
import csv
import math
import re
import sys

from cell_accounting import KINDS, ORIGINS, STAGES, classify, load

REPAIRS = ["buffer trees", "slew and load repair"]
STEP_KINDS = {"buffer trees": ("repair_timing", "timing-driven placement"),
              "slew and load repair": ("repair_design",)}
LIMIT_WORDS = [("slew", "slew"), ("capacitance", "capacitance"), ("fanout", "fanout"), ("long wire", "wire length")]
FANOUT_BUCKETS = [("1-4", 1, 4), ("5-16", 5, 16), ("17-64", 17, 64), (">64", 65, math.inf)]
SLACK_BUCKETS = [("under 0.5 ns", -math.inf, 0.5), ("0.5-1 ns", 0.5, 1.0), ("1-2 ns", 1.0, 2.0),
                 ("over 2 ns", 2.0, math.inf)]
SLACK_NEEDED = 1.0
DIODE = re.compile(r"__diode_")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    sys.exit(f"buffer_trees: {message}")


def number(text, what):
    try:
        return float(text)
    except ValueError:
        fail(f"{what}: '{text}' is not a number")


def bare(name):
    return name.replace("\\", "")


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Liberty

class Group:
    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.attributes, self.tables, self.groups = {}, {}, []


def parse_liberty(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    top = Group("file", [])
    stack = [top]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "}":
            stack.pop()
            if not stack:
                fail(f"{path}: a '}}' closes no group")
            position += 1
        elif token == ";":
            position += 1
        elif following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = "".join(tokens[position + 2:end]).strip('"')
            position = end
        elif following == "(":
            try:
                end = tokens.index(")", position)
            except ValueError:
                fail(f"{path}: '{token}(' is never closed")
            arguments = [[]]
            for part in tokens[position + 2:end]:
                if part == ",":
                    arguments.append([])
                else:
                    arguments[-1].append(part.strip('"'))
            arguments = ["".join(argument) for argument in arguments if argument]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].tables[token] = arguments
                position = end + 1
        else:
            fail(f"{path}: cannot parse the statement that begins with '{token}'")
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} group(s) left open")
    return top


def values(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Library:
    def __init__(self, path):
        top = parse_liberty(path)
        libraries = [group for group in top.groups if group.kind == "library"]
        if len(libraries) != 1:
            fail(f"{path}: expected one library group, found {len(libraries)}")
        library = libraries[0]
        self.defaults = {name: float(value) for name, value in library.attributes.items()
                         if name.startswith("default_") and re.fullmatch(r"[-+0-9.eE]+", value)}
        self.templates = {}
        for group in library.groups:
            if group.kind == "lu_table_template":
                self.templates[group.names[0]] = group
        self.cells = {}
        for group in library.groups:
            if group.kind == "cell":
                self.cells[group.names[0]] = self.read_cell(group)

    def read_cell(self, cell):
        pins = {}
        for group in cell.groups:
            if group.kind == "bus":
                for member in group.groups:
                    if member.kind == "pin":
                        pins[group.names[0]] = self.read_pin(member, group.attributes)
            elif group.kind == "pin":
                for name in group.names:
                    pins[name] = self.read_pin(group, {})
        return pins

    def read_pin(self, group, inherited):
        attributes = dict(inherited)
        attributes.update(group.attributes)
        pin = {"direction": attributes.get("direction", ""), "arcs": []}
        for name in ("capacitance", "max_capacitance", "max_transition", "max_fanout", "fanout_load"):
            if name in attributes:
                pin[name] = float(attributes[name])
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            tables = [self.read_table(table) for table in timing.groups
                      if table.kind in ("rise_transition", "fall_transition")]
            if tables:
                related = timing.attributes.get("related_pin", "").split()
                pin["arcs"].append((related, tables))
        return pin

    def read_table(self, group):
        template = self.templates.get(group.names[0] if group.names else "")
        axes = []
        for index in (1, 2):
            variable = template.attributes.get(f"variable_{index}") if template else None
            points = group.tables.get(f"index_{index}") or (template.tables.get(f"index_{index}") if template else None)
            if variable and points:
                axes.append((variable, values(points[0])))
        rows = [values(row) for row in group.tables.get("values", [])]
        if not rows or (not axes and len(rows[0]) != 1):
            fail(f"transition table without axes or values ({group.names})")
        return axes, rows


def segment(points, value):
    if len(points) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(points, value) - 1, 0), len(points) - 2)
    return index, index + 1, (value - points[index]) / (points[index + 1] - points[index])


def look_up(table, slew, load):
    axes, rows = table
    given = {"input_net_transition": slew, "total_output_net_capacitance": load}
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        low, high, weight = segment(axes[0][1], given.get(axes[0][0], 0.0))
        row = rows[0]
        return row[low] + weight * (row[high] - row[low])
    low_1, high_1, weight_1 = segment(axes[0][1], given.get(axes[0][0], 0.0))
    low_2, high_2, weight_2 = segment(axes[1][1], given.get(axes[1][0], 0.0))

    def along(row):
        return rows[row][low_2] + weight_2 * (rows[row][high_2] - rows[row][low_2])
    return along(low_1) + weight_1 * (along(high_1) - along(low_1))


class Libraries:
    def __init__(self, paths):
        self.libraries = [Library(path) for path in paths]

    def pin(self, master, name):
        for library in self.libraries:
            if master in library.cells:
                pins = library.cells[master]
                found = pins.get(name) or pins.get(re.sub(r"\[\d+\]$", "", name))
                return found, library.defaults
        return None, {}


# Dump of the final database

def read_dump(path):
    dump = {"libraries": [], "limits": {}, "cells": {}, "nets": {}, "drivers": {}}
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        where = f"{path} line {line_number}"
        kind = fields[0]
        if kind == "library" and len(fields) == 2:
            dump["libraries"].append(fields[1])
        elif kind == "wire_rc" and len(fields) == 3:
            dump["wire_rc"] = (number(fields[1], where), number(fields[2], where))
        elif kind == "limit" and len(fields) == 3:
            dump["limits"][fields[1]] = None if fields[2] == "-" else number(fields[2], where)
        elif kind == "cell" and len(fields) >= 7:
            dump["cells"][fields[1]] = {"master": fields[2], "area": number(fields[3], where), "net": fields[4],
                                        "slew": number(fields[5], where), "slack": number(fields[6], where),
                                        "inputs": fields[7:]}
        elif kind == "net" and len(fields) == 9:
            dump["nets"][fields[1]] = {"driver": fields[2], "master": fields[3],
                                       "location": (number(fields[4], where), number(fields[5], where)),
                                       "length": number(fields[6], where), "load": number(fields[7], where),
                                       "wire": number(fields[8], where), "sinks": []}
        elif kind == "sink" and len(fields) == 7:
            if fields[1] not in dump["nets"]:
                fail(f"{where}: sink of a net not yet listed")
            capacitance = None if fields[4] == "-" else number(fields[4], where)
            dump["nets"][fields[1]]["sinks"].append(
                {"pin": fields[2], "master": fields[3], "capacitance": capacitance,
                 "location": (number(fields[5], where), number(fields[6], where))})
        elif kind == "driver" and len(fields) >= 6:
            slews = {}
            for pair in fields[6:]:
                name, _, slew = pair.rpartition("=")
                slews[name] = number(slew, where)
            dump["drivers"][fields[1]] = {"master": fields[2], "pin": fields[3], "slew": number(fields[4], where),
                                          "slack": number(fields[5], where), "input_slews": slews}
        else:
            fail(f"{where}: cannot parse '{line[:80]}'")
    if "wire_rc" not in dump:
        fail(f"{path} has no wire_rc line")
    if not dump["libraries"] or not dump["cells"]:
        fail(f"{path} lists no libraries or no cells")
    for name in ("max_transition", "max_capacitance", "max_fanout"):
        if name not in dump["limits"]:
            fail(f"{path} has no limit line for {name}")
    for name, cell in dump["cells"].items():
        for net in [cell["net"]] + cell["inputs"]:
            if net not in dump["nets"]:
                fail(f"{path}: net {net} of {name} is not listed")
    return dump


# Stage of first appearance, as cell_accounting.py counts it

def first_stages(dump_dir):
    born, previous, stages = {}, None, []
    for stage, label in STAGES:
        try:
            cells = load(dump_dir, stage)
        except OSError:
            fail(f"{dump_dir}/{stage}.cells is missing")
        except ValueError:
            fail(f"{dump_dir}/{stage}.cells has a line that is not 'instance master'")
        if previous is not None:
            for name in cells:
                if name not in previous:
                    born.setdefault(name, stage)
        stages.append((stage, cells))
        previous = cells
    synth, final = stages[0][1], stages[-1][1]
    kept = {name: classify(ORIGINS, name) for name in final if name not in synth}
    return born, {name: origin for name, origin in kept.items() if origin in REPAIRS}, final


def accounting_totals(path):
    totals, section = {}, False
    for line in read_lines(path):
        if line.startswith("Added cells kept to the end, by "):
            section = line.endswith("by origin")
            continue
        match = re.match(r"(\S.*?)\s+(\d+)\s", line)
        if section and match and match.group(1) in REPAIRS:
            totals[match.group(1)] = int(match.group(2))
    for origin in REPAIRS:
        if origin not in totals:
            fail(f"{path} gives no total for {origin}")
    return totals


# Repair steps in the stage logs

def read_steps(log_dir, stage):
    steps, current = [], None
    for line in read_lines(f"{log_dir}/{stage}.log"):
        text = re.sub(r"^\[\w+ [A-Z]+-\d+\]\s*", "", line).strip()
        area = re.match(r"Timing-driven: repair_design delta area: ([-\d.]+) um\^2", text)
        if area:
            placement = next((step for step in steps if step["kind"] == "timing-driven placement"), None)
            if placement is None:
                placement = {"kind": "timing-driven placement", "command": "global_placement -timing_driven",
                             "found": [], "inserted": None, "nets": None, "removed": None, "area": 0.0, "calls": 0}
                steps.append(placement)
            placement["area"] += float(area.group(1))
            placement["calls"] += 1
            continue
        if re.match(r"repair_(design|timing)\b", text) or (
                text.startswith("Iteration |") and "Nets repaired" in text
                and not (current and current["kind"] == "repair_design" and current["inserted"] is None)):
            kind = "repair_timing" if text.startswith("repair_timing") else "repair_design"
            command = text if text.startswith("repair_") else "repair_design (command not echoed)"
            current = {"kind": kind, "command": command, "found": [], "inserted": None, "nets": None,
                       "removed": None, "hold": None}
            steps.append(current)
            continue
        if current is None:
            continue
        found = re.match(r"Found (\d+) (.+?)\.?$", text)
        inserted = re.match(r"Inserted (\d+) buffers(?: in (\d+) nets)?\.$", text)
        removed = re.match(r"Removed (\d+) buffers\.$", text)
        hold = re.match(r"Inserted (\d+) hold buffers\.$", text)
        if found:
            current["found"].append((int(found.group(1)), found.group(2)))
        elif inserted:
            current["inserted"] = int(inserted.group(1))
            current["nets"] = int(inserted.group(2)) if inserted.group(2) else None
        elif removed:
            current["removed"] = int(removed.group(1))
        elif hold:
            current["hold"] = int(hold.group(1))
    return steps


def step_check(step_list):
    if not step_list:
        return "no inserting step in the log"
    kinds = {step["kind"] for step in step_list}
    if kinds == {"repair_timing"}:
        return "setup timing"
    if kinds == {"timing-driven placement"}:
        return "timing-driven placement (timing or limits, not logged per cell)"
    if kinds == {"repair_design"}:
        limits = []
        for step in step_list:
            for count, what in step["found"]:
                for word, limit in LIMIT_WORDS:
                    if word in what and count > 0 and limit not in limits:
                        limits.append(limit)
        if len(limits) == 1 and len(step_list) == 1:
            return limits[0]
        passes = f", {len(step_list)} passes" if len(step_list) > 1 else ""
        return f"{' or '.join(limits) or 'limit'} (not logged per cell{passes})"
    return " or ".join(sorted(kinds)) + " (not logged per cell)"


# Trees

def instance_of(pin):
    return None if pin.startswith("port:") or pin == "-" else pin.rsplit("/", 1)[0]


def build_trees(dump):
    cells, nets = dump["cells"], dump["nets"]
    roots = {}

    def root_of(name):
        trail = []
        current = name
        while current not in roots:
            if current in trail:
                fail(f"the repair cells {' '.join(trail)} form a loop")
            trail.append(current)
            inputs = cells[current]["inputs"]
            if len(inputs) != 1:
                # A gate clone has several inputs, so it starts a tree of its own
                roots[current] = cells[current]["net"]
                break
            driver = instance_of(nets[inputs[0]]["driver"])
            if driver not in cells:
                roots[current] = inputs[0]
                break
            current = driver
        for member in trail:
            roots[member] = roots[current]
        return roots[name]

    trees = collections.defaultdict(list)
    for name in cells:
        trees[root_of(name)].append(name)
    return roots, trees


def tree_figures(root, members, dump):
    cells, nets = dump["cells"], dump["nets"]
    inside = set(members)
    tree_nets = [root] + sorted({cells[name]["net"] for name in members} - {root})
    ends = []
    for net in tree_nets:
        for sink in nets[net]["sinks"]:
            if instance_of(sink["pin"]) not in inside:
                ends.append(sink)
    for sink in ends:
        if sink["capacitance"] is None:
            fail(f"no Liberty capacitance for {sink['pin']} ({sink['master']})")
    logic = [sink for sink in ends if not DIODE.search(sink["master"])]
    points = [sink["location"] for sink in ends] + [nets[root]["location"]]
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    slacks = [cells[name]["slack"] for name in members if math.isfinite(cells[name]["slack"])]
    return {"ends": ends, "fanout": len(logic), "pins": sum(sink["capacitance"] for sink in ends),
            "span": (max(xs) - min(xs)) + (max(ys) - min(ys)),
            "routed": sum(nets[net]["length"] for net in tree_nets),
            "slack": min(slacks) if slacks else math.inf, "driver": nets[root]["driver"],
            "driver_master": nets[root]["master"]}


def limit_estimate(tree, dump, libraries, wire_length):
    """Limits that the root driver would break if it drove every end pin itself."""
    driver = dump["drivers"].get(tree["driver"])
    if driver is None or driver["master"] == "port":
        return None, "no driving cell"
    pin, defaults = libraries.pin(driver["master"], driver["pin"])
    if pin is None:
        return None, f"{driver['master']}/{driver['pin']} not in the Liberty"
    resistance, capacitance = dump["wire_rc"]
    wire = wire_length * capacitance
    load = tree["pins"] + wire
    limits = dump["limits"]
    binding = []

    cap_limits = [value for value in (pin.get("max_capacitance", defaults.get("default_max_capacitance")),
                                      limits["max_capacitance"]) if value is not None]
    if cap_limits and load > min(cap_limits):
        binding.append("cap")

    slew_limits = [value for value in (limits["max_transition"],
                                       pin.get("max_transition", defaults.get("default_max_transition")))
                   if value is not None]
    fanout_load = 0.0
    for sink in tree["ends"]:
        if sink["master"] == "port":
            fanout_load += 1.0
            continue
        sink_pin, sink_defaults = libraries.pin(sink["master"], sink["pin"].rsplit("/", 1)[1])
        sink_pin = sink_pin or {}
        limit = sink_pin.get("max_transition", sink_defaults.get("default_max_transition"))
        if limit is not None:
            slew_limits.append(limit)
        if not DIODE.search(sink["master"]):
            fanout_load += sink_pin.get("fanout_load", sink_defaults.get("default_fanout_load", 1.0))
    drive, beyond = 0.0, False
    for related, tables in pin["arcs"]:
        given = [driver["input_slews"][name] for name in related if name in driver["input_slews"]]
        slew_in = max(given or list(driver["input_slews"].values()) or [0.0])
        for table in tables:
            drive = max(drive, look_up(table, slew_in, load))
            beyond |= any(name == "total_output_net_capacitance" and load > points[-1] for name, points in table[0])
    # ohm * pF is ps, so the Elmore term is scaled to ns
    elmore = tree["span"] * resistance * (wire + tree["pins"]) / 2 / 1000
    slew = math.hypot(drive, math.log(9) * elmore)
    if pin["arcs"] and slew_limits and slew > min(slew_limits):
        binding.append("slew")

    fanout_limits = [value for value in (limits["max_fanout"],
                                         pin.get("max_fanout", defaults.get("default_max_fanout")))
                     if value is not None]
    if fanout_limits and fanout_load > min(fanout_limits):
        binding.append("fanout")
    return {"load": load, "cap_limit": min(cap_limits) if cap_limits else None, "slew": slew, "beyond": beyond,
            "slew_limit": min(slew_limits) if slew_limits else None, "binding": binding}, ""


# Output

def table(title, rows, columns, left=(0,)):
    print(f"\n{title}")
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]

    def line(row):
        return "  ".join(f"{str(cell):{'<' if index in left else '>'}{width}s}"
                         for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
    print(line(columns))
    for row in rows:
        print(line(row))


def slack_text(value):
    return f"{value:.3f}" if math.isfinite(value) else "unconstrained"


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("cells=")]
    listing = next((argument[6:] for argument in sys.argv[1:] if argument.startswith("cells=")), None)
    if len(arguments) not in (4, 5):
        fail(__doc__.strip().splitlines()[-1])
    dump_path, dump_dir, log_dir, accounting_path = arguments[:4]

    dump = read_dump(dump_path)
    libraries = Libraries(dump["libraries"])
    born, kept, final = first_stages(dump_dir)
    totals = accounting_totals(accounting_path)
    missing = sorted(set(kept) - set(dump["cells"]))
    extra = sorted(set(dump["cells"]) - set(kept))
    if missing or extra:
        fail(f"the dump and the cell dumps disagree: {len(missing)} kept repair cells not in the dump "
             f"({' '.join(missing[:5])}), {len(extra)} dumped cells not kept ({' '.join(extra[:5])})")
    for name, cell in dump["cells"].items():
        if final[name] != cell["master"]:
            fail(f"{name} is {cell['master']} in the dump and {final[name]} in the final cell dump")

    power = {}
    if len(arguments) == 5:
        lines = read_lines(arguments[4])
        reader = csv.DictReader(lines, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            fail(f"{arguments[4]} has no instance and total_w columns")
        for row in reader:
            power[bare(row["instance"])] = 1000.0 * number(row["total_w"], arguments[4])
        unlisted = [name for name in kept if bare(name) not in power]
        if unlisted:
            fail(f"{len(unlisted)} repair cells are not in {arguments[4]} ({' '.join(unlisted[:5])})")

    def milliwatts(names):
        return f"{sum(power[bare(name)] for name in names):.3f}" if power else "-"

    labels = dict(STAGES)
    order = {stage: index for index, (stage, _) in enumerate(STAGES)}
    stages_used = sorted({born[name] for name in kept}, key=order.get)
    steps = {stage: read_steps(log_dir, stage) for stage in stages_used}
    checks = {}
    for stage in stages_used:
        for origin in REPAIRS:
            inserting = [step for step in steps[stage] if step["kind"] in STEP_KINDS[origin]
                         and (step["inserted"] or step.get("area"))]
            checks[stage, origin] = step_check(inserting)

    roots, trees = build_trees(dump)
    figures = {root: tree_figures(root, members, dump) for root, members in trees.items()}
    estimates, estimates_routed = {}, {}
    for root, tree in figures.items():
        estimates[root] = limit_estimate(tree, dump, libraries, tree["span"])
        estimates_routed[root] = limit_estimate(tree, dump, libraries, max(tree["span"], tree["routed"]))

    print(f"Repair cells kept in the final layout: {len(kept)} in {len(trees)} trees")
    limits = dump["limits"]
    print(f"SDC limits: max_transition {limits['max_transition'] or '-'} ns, "
          f"max_capacitance {limits['max_capacitance'] or '-'} pF, max_fanout {limits['max_fanout'] or '-'}; "
          f"signal wire {dump['wire_rc'][0]:.4g} ohm/um and {dump['wire_rc'][1]:.4g} pF/um")

    # Steps from the logs
    rows = []
    for stage in stages_used:
        for step in steps[stage]:
            if step["kind"] == "timing-driven placement":
                done = f"{step['calls']} calls, {step['area']:.0f} um2"
            else:
                done = "-" if step["inserted"] is None else f"{step['inserted']}" + (
                    f" in {step['nets']} nets" if step["nets"] is not None else "")
            if not (step["inserted"] or step.get("area")):
                continue
            found = "; ".join(f"{count} {what}" for count, what in step["found"]) or "-"
            kept_here = sum(1 for name in kept if born[name] == stage
                            and step["kind"] in STEP_KINDS[kept[name]])
            rows.append((labels[stage], step["command"][:60], done,
                         "-" if step["removed"] is None else step["removed"], kept_here, found))
    table("Repair steps that inserted buffers, from the stage logs (kept: cells of the step's origin "
          "first seen in the stage)", rows, ("stage", "step", "inserted", "removed", "kept", "found"), left=(0, 1, 5))

    # Table 1
    groups = collections.defaultdict(list)
    for name, origin in kept.items():
        groups[born[name], origin, checks[born[name], origin], classify(KINDS, final[name])].append(name)
    rows = []
    for key in sorted(groups, key=lambda key: (order[key[0]], key[1], -len(groups[key]))):
        names = groups[key]
        rows.append((labels[key[0]], key[1], key[2], key[3], len(names),
                     f"{sum(dump['cells'][name]['area'] for name in names):.0f}", milliwatts(names)))
    rows.append(("all", "", "", "", len(kept), f"{sum(cell['area'] for cell in dump['cells'].values()):.0f}",
                 milliwatts(kept)))
    table("1. Repair cells by stage, check and kind", rows,
          ("stage", "origin", "check", "kind", "cells", "area um2", "power mW"), left=(0, 1, 2, 3))

    # Table 2
    def binds(estimate):
        result, reason = estimate
        if result is None:
            return f"unknown ({reason})"
        return "+".join(result["binding"]) or "no"

    ranked = sorted(trees, key=lambda root: (-len(trees[root]), root))
    rows = []
    for root in ranked[:40]:
        tree, (estimate, _) = figures[root], estimates[root]
        members = trees[root]
        slew_cells = sum(1 for name in members if kept[name] == "slew and load repair")
        master = tree["driver_master"]
        if master == "port" and tree["driver"] in dump["drivers"]:
            master = f"port, {dump['drivers'][tree['driver']]['master']}"
        rows.append((root, tree["driver"], master.replace("sky130_fd_sc_hd__", ""),
                     tree["fanout"], f"{tree['pins']:.3f}", f"{tree['span']:.0f}", len(members), slew_cells,
                     slack_text(tree["slack"]),
                     f"{estimate['load']:.3f}" if estimate else "-",
                     f"{estimate['cap_limit']:.3f}" if estimate and estimate["cap_limit"] else "-",
                     (f"{estimate['slew']:.2f}" + ("*" if estimate["beyond"] else "")) if estimate else "-",
                     f"{estimate['slew_limit']:.2f}" if estimate and estimate["slew_limit"] else "-",
                     binds(estimates[root]), binds(estimates_routed[root])))
    table("2. Trees by root net, the 40 with the most cells (loads in pF, span and slews in ns at the slow corner)",
          rows, ("root net", "root driver", "master", "fanout", "end pins", "span um", "cells", "slew cells",
                 "worst slack", "load est", "max cap", "slew est", "slew limit", "binds", "binds, routed wire"),
          left=(0, 1, 2, 13, 14))
    print("* load beyond the driver's Liberty table, slew extrapolated")

    # Table 3
    rows = []
    for label, low, high in FANOUT_BUCKETS:
        inside = [root for root in trees if low <= figures[root]["fanout"] <= high]
        rows.append((label, len(inside), sum(len(trees[root]) for root in inside)))
    outside = [root for root in trees if figures[root]["fanout"] < 1]
    if outside:
        rows.append(("0", len(outside), sum(len(trees[root]) for root in outside)))
    table("3a. Trees by collapsed fanout", rows, ("fanout", "trees", "cells"))
    rows = []
    for label, low, high in SLACK_BUCKETS + [("unconstrained", math.inf, math.inf)]:
        row = [label]
        for origin in REPAIRS:
            slacks = [dump["cells"][name]["slack"] for name in kept if kept[name] == origin]
            if label == "unconstrained":
                row.append(sum(1 for slack in slacks if not math.isfinite(slack)))
            else:
                row.append(sum(1 for slack in slacks if math.isfinite(slack) and low <= slack < high))
        rows.append(row)
    table(f"3b. Repair cells by the worst setup slack through them (slow corner, final SDC)", rows,
          ["worst slack"] + REPAIRS)

    # Table 4
    def idle(root, estimate):
        result, _ = estimate
        return result is not None and not result["binding"] and figures[root]["slack"] >= SLACK_NEEDED

    rows = []
    for stage in stages_used:
        for origin in REPAIRS:
            names = [name for name in kept if born[name] == stage and kept[name] == origin]
            if not names:
                continue
            rows.append((labels[stage], origin, len(names),
                         sum(1 for name in names if idle(roots[name], estimates[roots[name]])),
                         sum(1 for name in names if idle(roots[name], estimates_routed[roots[name]])),
                         sum(1 for name in names if estimates[roots[name]][0] is None)))
    rows.append(("all", "", len(kept), *[sum(row[index] for row in rows) for index in (3, 4, 5)]))
    table(f"4. Cells on trees that no estimated limit binds and whose worst slack is {SLACK_NEEDED} ns or more",
          rows, ("stage", "origin", "cells", "wire from span", "wire as routed", "limits unknown"), left=(0, 1))

    # Cell list
    if listing:
        with open(listing, "w") as stream:
            writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
            writer.writerow(["cell", "origin", "master", "kind", "stage", "check", "net", "fanout", "wire_um",
                             "load_pf", "slew_ns", "slack_ns", "root_net", "root_driver", "root_master",
                             "root_fanout", "end_pins_pf", "span_um", "tree_cells", "tree_slack_ns",
                             "limit_binds", "area_um2", "power_mw"])
            for name in sorted(kept, key=lambda name: (roots[name], dump["cells"][name]["net"], name)):
                cell = dump["cells"][name]
                net = dump["nets"][cell["net"]]
                root = roots[name]
                tree = figures[root]
                fanout = sum(1 for sink in net["sinks"] if not DIODE.search(sink["master"]))
                writer.writerow([name, kept[name], cell["master"], classify(KINDS, cell["master"]),
                                 labels[born[name]], checks[born[name], kept[name]], cell["net"], fanout,
                                 f"{net['length']:.1f}", f"{net['load']:.4f}", f"{cell['slew']:.3f}",
                                 slack_text(cell["slack"]), root, tree["driver"], tree["driver_master"],
                                 tree["fanout"], f"{tree['pins']:.4f}", f"{tree['span']:.0f}", len(trees[root]),
                                 slack_text(tree["slack"]), binds(estimates[root]), f"{cell['area']:.3f}",
                                 milliwatts([name])])
        print(f"\ncell list in {listing}")

    # Totals against the accounting
    counts = collections.Counter(kept.values())
    line = ", ".join(f"{origin} {counts[origin]} (accounting {totals[origin]})" for origin in REPAIRS)
    if any(counts[origin] != totals[origin] for origin in REPAIRS):
        print(f"\nTOTALS FAIL: {line}")
        sys.exit(1)
    print(f"\nTOTALS PASS: {line}")


if __name__ == "__main__":
    main()
