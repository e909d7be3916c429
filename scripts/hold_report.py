#!/usr/bin/env python3
"""Hold buffers by endpoint and stage, and the flow's hold slack against the sign-off's."""
import collections
import csv
import re
import sys

STAGES = ["3_4_place_resized", "4_1_cts", "5_1_grt", "5_2_route", "6_final"]
CORNER = "ff_n40C_1v95"
MODES = ["func", "shift"]


def read_dump(path):
    slacks, buffers = {}, {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                slacks[fields[1]] = (float(fields[3]), fields[4], fields[2])
            elif fields[0] == "buffer":
                buffers[fields[1]] = (fields[2], float(fields[3]), [pin.replace("\\", "") for pin in fields[4:]])
    return slacks, buffers


def read_signoff(timing_dir, mode):
    slacks = {}
    with open(f"{timing_dir}/{mode}/{CORNER}/sta.tsv") as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                pin = fields[5]
                slacks[pin] = min(float(fields[4]), slacks.get(pin, 1e9))
    return slacks


def pin_kind(pin):
    if pin.startswith("port:") or "/" not in pin:
        return "output port"
    instance, name = pin.rsplit("/", 1)
    if "u_macro" in instance:
        return "SRAM pin"
    return {"SCD": "scan input", "SCE": "scan enable", "D": "data D", "DE": "data DE",
            "RESET_B": "reset"}.get(name, "logic")


def first_stage(dump_dir):
    born = {}
    for stage in STAGES:
        try:
            with open(f"{dump_dir}/{stage}.cells") as stream:
                for line in stream:
                    name = line.split()[0]
                    if re.match(r"hold\d+$", name):
                        born.setdefault(name, stage)
        except FileNotFoundError:
            sys.exit(f"hold_report: {dump_dir}/{stage}.cells is missing, so the stage of each buffer is unknown")
    return born


def ends_of(name, buffers, seen=None):
    seen = set() if seen is None else seen
    ends = set()
    for pin in buffers[name][2]:
        load = pin.rsplit("/", 1)[0] if not pin.startswith("port:") else None
        if load in buffers:
            if load not in seen:
                seen.add(load)
                ends |= ends_of(load, buffers, seen)
        elif not pin.endswith("/DIODE"):
            ends.add(pin)
    return ends


def table(title, rows, columns):
    print(f"\n{title}")
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    print("  ".join(f"{column:>{width}s}" for column, width in zip(columns, widths)))
    for row in rows:
        print("  ".join(f"{str(cell):>{width}s}" for cell, width in zip(row, widths)))


def main():
    final_slacks, buffers = read_dump(sys.argv[1])
    born = first_stage(sys.argv[2])
    signoff = {mode: read_signoff(sys.argv[3], mode) for mode in MODES}
    power = {}
    stages = {}
    for argument in sys.argv[4:]:
        if "=" in argument:
            stage, path = argument.split("=", 1)
            stages[stage] = read_dump(path)[0]
        else:
            with open(argument) as stream:
                for row in csv.DictReader(stream, delimiter="\t"):
                    power[row["instance"]] = 1000.0 * float(row["total_w"])
    stages["final"] = final_slacks

    def microwatts(milliwatts):
        return f"{milliwatts * 1000:.2f}" if power else "-"

    # Classes of the hold buffers
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_stage = collections.defaultdict(lambda: [0, 0.0, 0.0])
    served = set()
    for name, (master, area, _) in buffers.items():
        ends = ends_of(name, buffers)
        served |= ends
        kinds = sorted({pin_kind(pin) for pin in ends})
        clocks = sorted({final_slacks.get(pin, (0, "-"))[1] for pin in ends})
        shift_only = all(kind in ("scan input", "scan enable") for kind in kinds)
        any_shift = any(kind in ("scan input", "scan enable") for kind in kinds)
        mode = "shift" if shift_only else "both" if any_shift else "func"
        key = (" + ".join(kinds), " + ".join(clocks), mode, born.get(name, "?"))
        for entry in (classes[key], by_stage[born.get(name, "?")]):
            entry[0] += 1
            entry[1] += area
            entry[2] += power.get(name, 0.0)
    total = [sum(entry[index] for entry in classes.values()) for index in range(3)]
    rows = [(kind, clock, mode, stage, count, f"{area:.0f}", microwatts(milliwatts))
            for (kind, clock, mode, stage), (count, area, milliwatts) in sorted(classes.items(), key=lambda item: -item[1][0])]
    rows.append(("all", "", "", "", total[0], f"{total[1]:.0f}", microwatts(total[2])))
    table("Hold buffers by the endpoints they serve and the stage that added them", rows,
          ("endpoint pins", "capture clock", "mode", "stage", "buffers", "area um2", "power uW"))
    by_mode = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for key, entry in classes.items():
        for index in range(3):
            by_mode[key[2]][index] += entry[index]
    rows = [(mode, count, f"{area:.0f}", microwatts(milliwatts)) for mode, (count, area, milliwatts) in sorted(by_mode.items())]
    table("Hold buffers by mode", rows, ("mode", "buffers", "area um2", "power uW"))
    rows = [(stage, count, f"{area:.0f}", microwatts(milliwatts))
            for stage, (count, area, milliwatts) in sorted(by_stage.items())]
    table("Hold buffers by the stage that added them", rows, ("stage", "buffers", "area um2", "power uW"))

    # Flow against sign-off
    def gaps(pins, stage, mode):
        found = []
        for pin in pins:
            if pin in stages[stage] and pin in signoff[mode]:
                found.append((stages[stage][pin][0] - signoff[mode][pin], pin))
        return sorted(found, reverse=True)

    worst = set()
    for mode in MODES:
        worst |= {pin for pin, _ in sorted(signoff[mode].items(), key=lambda item: item[1])[:100]}
    # The SRAM input pins stand apart: flow and sign-off read the same typical-only SRAM view, and the
    # flow may repair them to a margin of their own
    def sram(pin):
        return pin_kind(pin) == "SRAM pin"

    groups = [("repaired endpoints", lambda stage: served), ("100 worst at sign-off", lambda stage: worst),
              ("flow slack under 0.3 ns", lambda stage: {pin for pin, value in stages[stage].items()
                                                         if value[0] < 0.3 and not sram(pin)}),
              ("SRAM input pins", lambda stage: {pin for pin in stages[stage] if sram(pin)})]
    rows = []
    for label, pins in groups:
        for stage in [stage for stage in ("cts", "grt", "final") if stage in stages]:
            for mode in MODES:
                found = gaps(pins(stage), stage, mode)
                if not found:
                    continue
                values = sorted(value for value, _ in found)
                rows.append((label, stage, mode, len(found), f"{values[-1]:+.3f}",
                             f"{values[int(0.99 * (len(values) - 1))]:+.3f}", f"{values[len(values) // 2]:+.3f}",
                             f"{values[0]:+.3f}", found[0][1]))
    table("Flow slack less sign-off slack at ff (ns)", rows,
          ("endpoints", "flow", "mode", "count", "worst", "99th", "median", "least", "worst endpoint"))

    # Worst endpoints at sign-off with the flow's view of them
    rows = []
    for mode in MODES:
        for pin, value in sorted(signoff[mode].items(), key=lambda item: item[1])[:8]:
            flows = [stages[stage].get(pin, (float("nan"),))[0] for stage in ("cts", "grt", "final") if stage in stages]
            rows.append((mode, pin, f"{value:.3f}", *[f"{flow:.3f}" for flow in flows]))
    table("Worst sign-off hold endpoints (ns)", rows,
          ("mode", "endpoint", "sign-off", *[stage for stage in ("cts", "grt", "final") if stage in stages]))

    # SRAM input pins, an estimate on the typical view
    rows = []
    for mode in MODES:
        pins = sorted((value, pin) for pin, value in signoff[mode].items() if sram(pin))
        if not pins:
            sys.exit(f"hold_report: the sign-off's {mode} mode times no SRAM input pin")
        for value, pin in pins[:5]:
            flows = [stages[stage].get(pin, (float("nan"),))[0] for stage in ("cts", "grt", "final") if stage in stages]
            rows.append((mode, pin, f"{value:.3f}", *[f"{flow:.3f}" for flow in flows]))
        rows.append((mode, f"{len(pins)} SRAM input pins", "", *["" for stage in ("cts", "grt", "final") if stage in stages]))
    table("Worst SRAM input pins at sign-off, an estimate on the typical SRAM view (ns)", rows,
          ("mode", "endpoint", "sign-off", *[stage for stage in ("cts", "grt", "final") if stage in stages]))


if __name__ == "__main__":
    main()
