#!/usr/bin/env python3
"""Scan chains of the block with their clocks, ports and shift time, from the layout's chain report.

usage: scan_table.py SCAN_CHAINS.txt BLOCK.lef LIMITS.toml SCAN.rst BUILD_LABEL
"""

import sys
import tomllib

from layout_shapes import LayoutError, lef_pins, table, write_generated


def main(argv):
    if len(argv) != 6:
        sys.exit(__doc__.strip())
    report_path, lef_path, limits_path, out_path, build = argv[1:]
    try:
        lines = open(report_path).read().splitlines()
        limits = tomllib.load(open(limits_path, "rb"))
        _, pins = lef_pins(lef_path)
    except (OSError, tomllib.TOMLDecodeError, LayoutError) as error:
        sys.exit(f"scan_table: {error}")

    chains = []
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
            sys.exit(f"scan_table: {report_path}: cannot read '{line}'")
        chains.append((int(words[0]), words[1], int(words[2])))
    # One chain for each scan input of the abstract (nine in the 2-lane part, ten in the 720p30 part)
    count = sum(1 for pin in pins if pin["name"].startswith("scan_in["))
    if not count or sorted(chain for chain, _, _ in chains) != list(range(count)):
        sys.exit(f"scan_table: {report_path} lists chains {[chain for chain, _, _ in chains]}, "
                 f"expected 0 to {count - 1} from the scan inputs of {lef_path}")

    shift_periods = {name: clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
                     if "shift" in clock.get("modes", []) for name in clock["name"]}
    positions = {}
    for pin in pins:
        for layer, (x1, y1, x2, y2) in pin["rects"][:1]:
            positions[pin["name"]] = (x1 + x2) / 2

    rows = []
    for chain, clock, length in sorted(chains):
        if clock not in shift_periods:
            sys.exit(f"scan_table: chain {chain} runs on {clock}, which has no shift-mode clock in {limits_path}")
        ports = (f"scan_in[{chain}]", f"scan_out[{chain}]")
        missing = [port for port in ports if port not in positions]
        if missing:
            sys.exit(f"scan_table: {lef_path} has no pin {', '.join(missing)}")
        rows.append((chain, f"``{clock}``", f"{length:,}", f"``{ports[0]}`` ({positions[ports[0]]:.2f})",
                     f"``{ports[1]}`` ({positions[ports[1]]:.2f})"))
    body = table(("chain", "clock", "flops", "input (x um)", "output (x um)"), rows)

    lengths = [length for _, _, length in chains]
    period = max(shift_periods[clock] for _, clock, _ in chains)
    longest = max(lengths)
    body += (f"\nThe chains hold {sum(lengths):,} flops, {min(lengths)} to {longest} in a chain "
             f"({100.0 * (longest - min(lengths)) / min(lengths):.1f}% apart). Shift runs at {1000.0 / period:g} MHz "
             f"({period:g} ns) on both clocks, so loading the longest chain takes {longest} cycles, "
             f"{longest * period / 1000.0:.1f} us.\n")
    write_generated(out_path, "scripts/scan_table.py", build, body)
    print(f"scan_table: {len(chains)} chains, {min(lengths)} to {longest} flops, shift at {1000.0 / period:g} MHz")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
