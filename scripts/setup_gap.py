#!/usr/bin/env python3
"""The flow's setup slack at ss against the sign-off's, endpoint by endpoint."""
import sys

CORNER = "ss_100C_1v60"

# The flow times the functional mode only
MODES = ["func"]


def read_dump(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 5:
                sys.exit(f"setup_gap: {path}:{number} is no slack line")
            slacks[fields[1]] = float(fields[3])
    if not slacks:
        sys.exit(f"setup_gap: {path} holds no endpoint")
    return slacks


def read_signoff(timing_dir, mode):
    slacks = {}
    path = f"{timing_dir}/{mode}/{CORNER}/sta.tsv"
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
                pin = fields[5]
                slacks[pin] = min(float(fields[4]), slacks.get(pin, 1e9))
    if not slacks:
        sys.exit(f"setup_gap: {path} holds no setup slack")
    return slacks


def table(title, rows, columns):
    print(f"\n{title}")
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    print("  ".join(f"{column:>{width}s}" for column, width in zip(columns, widths)))
    for row in rows:
        print("  ".join(f"{str(cell):>{width}s}" for cell, width in zip(row, widths)))


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: setup_gap.py SIGNOFF_RUN/timing STAGE=DUMP.tsv ...")
    signoff = {mode: read_signoff(sys.argv[1], mode) for mode in MODES}
    stages = {}
    for argument in sys.argv[2:]:
        stage, path = argument.split("=", 1)
        stages[stage] = read_dump(path)

    # Gap by endpoint set, stage and mode
    worst = set()
    for mode in MODES:
        worst |= {pin for pin, _ in sorted(signoff[mode].items(), key=lambda item: item[1])[:100]}
    def gate(pin):
        return pin.endswith("/GATE")

    groups = [("100 worst at sign-off", lambda slacks: worst),
              ("clock-gate enables", lambda slacks: {pin for pin in slacks if gate(pin)}),
              ("others, flow under 1.0 ns", lambda slacks: {pin for pin, value in slacks.items() if value < 1.0 and not gate(pin)}),
              ("others, flow under 0.6 ns", lambda slacks: {pin for pin, value in slacks.items() if value < 0.6 and not gate(pin)})]
    rows = []
    for label, pins in groups:
        for stage, slacks in stages.items():
            for mode in MODES:
                found = sorted((slacks[pin] - signoff[mode][pin], pin) for pin in pins(slacks)
                               if pin in slacks and pin in signoff[mode])
                if not found:
                    continue
                values = [value for value, _ in found]
                rows.append((label, stage, mode, len(found), f"{values[-1]:+.3f}",
                             f"{values[int(0.99 * (len(values) - 1))]:+.3f}", f"{values[len(values) // 2]:+.3f}",
                             f"{values[0]:+.3f}", found[-1][1]))
    table("Flow slack less sign-off slack at ss (ns); positive where the flow reads more than sign-off", rows,
          ("endpoints", "flow", "mode", "count", "worst", "99th", "median", "least", "worst endpoint"))

    # Worst endpoints at sign-off with the flow's view of them
    rows = []
    for mode in MODES:
        for pin, value in sorted(signoff[mode].items(), key=lambda item: item[1])[:10]:
            rows.append((mode, pin, f"{value:.3f}", *[f"{slacks.get(pin, float('nan')):.3f}" for slacks in stages.values()]))
    table("Worst sign-off setup endpoints (ns)", rows, ("mode", "endpoint", "sign-off", *stages))


if __name__ == "__main__":
    main()
