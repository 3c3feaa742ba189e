#!/usr/bin/env python3
"""Run-time copy of a kit sequential Liberty file whose clock gates pass the clock with the test enable held."""

import argparse
import gzip
import sys
from pathlib import Path

# The kit conditions each clock gate's CLK to GCLK arcs on this expression. With scan_en held at 1 by
# case analysis, OpenSTA then stops the clock at every gate, which leaves the registers behind the root
# gates unclocked in shift mode and moves the mean clock arrival that the port budgets count from. The
# arcs hold whatever the enables do, so the condition is dropped.
CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit", type=Path)
    parser.add_argument("copy", type=Path)
    args = parser.parse_args()

    opener = gzip.open if args.kit.suffix == ".gz" else open
    with opener(args.kit, "rt") as file:
        lines = file.read().split("\n")
    kept = [line for line in lines if line.strip() != CONDITION]
    removed = len(lines) - len(kept)
    if not removed:
        sys.exit(f"clock_gate_liberty.py: {args.kit} has no clock gate arc under {CONDITION}")

    args.copy.parent.mkdir(parents=True, exist_ok=True)
    partial = args.copy.with_name(args.copy.name + ".partial")
    partial.write_text("\n".join([f"/* Run-time copy of {args.kit} by flow/scripts/clock_gate_liberty.py, "
                                  f"{removed} clock gate arc conditions removed */", *kept]))
    partial.replace(args.copy)
    print(f"clock_gate_liberty.py: {args.copy.name}, {removed} clock gate arc conditions removed")


if __name__ == "__main__":
    main()
