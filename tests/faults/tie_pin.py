#!/usr/bin/env python3
# Ties one pin of chosen cells to a constant in a structural netlist, in place

import argparse
import re
import sys

INSTANCE = re.compile(r"^(?P<head>[ \t]*(?P<cell>[A-Za-z_]\w*)[ \t]+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\()"
                      r"(?P<pins>.*?)(?P<tail>\)\s*;)", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description="tie a pin of matching instances to a constant")
    parser.add_argument("netlist")
    parser.add_argument("--cell", required=True, help="regular expression for the cell name")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True, help="constant, such as 1'b0")
    parser.add_argument("--count", type=int, help="first COUNT matching instances only")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    cell = re.compile(arguments.cell)
    connection = re.compile(r"\.%s\s*\(\s*(\\\S+\s+|[^()\s]+)\s*\)" % re.escape(arguments.pin))
    tied = []

    def tie(match):
        if arguments.count is not None and len(tied) >= arguments.count:
            return match.group(0)
        if match.group("cell") in ("module", "input", "output", "wire", "assign") or not cell.search(match.group("cell")):
            return match.group(0)
        pins, found = connection.subn(f".{arguments.pin}({arguments.value})", match.group("pins"), count=1)
        if not found:
            return match.group(0)
        tied.append((match.group("name").strip(), connection.search(match.group("pins")).group(1).strip()))
        return match.group("head") + pins + match.group("tail")

    text = INSTANCE.sub(tie, text)
    if not tied:
        sys.exit(f"no instance of a cell matching {arguments.cell} has a connected pin {arguments.pin} in {arguments.netlist}")
    if arguments.count is not None and len(tied) < arguments.count:
        sys.exit(f"only {len(tied)} of {arguments.count} instances found in {arguments.netlist}")

    with open(arguments.netlist, "w") as handle:
        handle.write(text)
    for name, net in tied:
        print(f"{arguments.netlist}: {name} pin {arguments.pin} tied to {arguments.value}, was {net}")


main()
