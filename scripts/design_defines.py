#!/usr/bin/env python3
"""Print the defines of a design file as simulator options (-DNAME=VALUE) on one line.

usage: design_defines.py DESIGN_JSON

The harnesses compile the RTL and the bench in one call, so the two sets of defines must agree.
"""
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[2])
    with open(sys.argv[1]) as stream:
        design = json.load(stream)
    defines = dict(design.get("defines") or {})
    for name, value in ((design.get("bench") or {}).get("defines") or {}).items():
        if defines.setdefault(name, value) != value:
            sys.exit(f"{sys.argv[1]}: {name} is {defines[name]} for the RTL and {value} for the bench")
    print(*[f"-D{name}={value}" for name, value in defines.items()])


if __name__ == "__main__":
    main()
