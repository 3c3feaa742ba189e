"""Supply pins, voltages and footprint area for a Liberty view written by write_timing_model"""

import argparse
import gzip
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
VOLTAGE_MAP = re.compile(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-+0-9.eE]+)\s*\)\s*;")
NOM_VOLTAGE = re.compile(r"^\s*nom_voltage\s*:\s*([-+0-9.eE]+)\s*;\s*$")
AREA = re.compile(r"^(\s*)area\s*:\s*[0-9.]+\s*;?\s*$")
DIRECTION = re.compile(r"^(\s*)direction\s*:\s*\w+\s*;\s*$")
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def fail(message):
    print(f"liberty_supply: {message}", file=sys.stderr)
    sys.exit(1)


def kit_voltages(paths):
    voltages = None
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as file:
            found = {}
            for line in file:
                match = VOLTAGE_MAP.match(line)
                if match:
                    found[match.group(1)] = float(match.group(2))
                if line.lstrip().startswith("cell"):
                    break
        if not set(SUPPLIES) <= set(found):
            fail(f"{path} has no voltage_map for {' and '.join(sorted(set(SUPPLIES) - set(found)))}")
        found = {net: found[net] for net in SUPPLIES}
        if voltages is not None and found != voltages:
            fail(f"{path} maps {found}, the other cell libraries {voltages}")
        voltages = found
    if voltages is None:
        fail("no cell library given for the voltages")
    return voltages


def group_name(argument):
    return argument.strip().strip('"')


def rewrite(lines, voltages, area, cell_name):
    out = []
    stack = []
    counts = {"nom_voltage": 0, "area": 0, "pins": 0, "buses": 0}
    supplies_seen = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if "/*" in line or "*/" in line:
            fail(f"line {index + 1} holds a comment, which this reader does not expect: {line.strip()}")
        if re.search(r"\b(voltage_map|pg_pin|related_power_pin|related_ground_pin)\b", line):
            fail(f"line {index + 1} already carries supply data: {line.strip()}")
        opened = GROUP.match(line)
        if opened:
            kind, name = opened.group(1), group_name(opened.group(2))
            path = [entry[0] for entry in stack]
            if not stack and kind != "library":
                fail(f"line {index + 1} opens {kind} outside the library group")
            if path == ["library", "cell"] and kind == "pin" and name in SUPPLIES:
                body = []
                index += 1
                while index < len(lines) and not CLOSE.match(lines[index]):
                    body.append(lines[index].strip())
                    index += 1
                if index == len(lines):
                    fail(f"pin {name} is not closed")
                if sorted(body) != sorted(["direction : input;", "capacitance : 0.0000;"]):
                    fail(f"pin {name} holds more than a plain input: {body}")
                indent = line[: len(line) - len(line.lstrip())]
                out.append(f'{indent}pg_pin("{name}") {{')
                out.append(f"{indent}  voltage_name : {name};")
                out.append(f"{indent}  pg_type : {SUPPLIES[name]};")
                out.append(f"{indent}}}")
                supplies_seen.append(name)
                index += 1
                continue
            if kind == "cell" and path == ["library"] and name != cell_name:
                fail(f"line {index + 1} opens cell {name}, not {cell_name}")
            stack.append((kind, name))
            out.append(line)
            index += 1
            continue
        if CLOSE.match(line):
            if not stack:
                fail(f"line {index + 1} closes a group that was never opened")
            stack.pop()
            out.append(line)
            index += 1
            continue
        if "{" in line or "}" in line:
            fail(f"line {index + 1} is not understood: {line.strip()}")
        path = [entry[0] for entry in stack]
        nominal = NOM_VOLTAGE.match(line)
        if nominal and path == ["library"]:
            if abs(float(nominal.group(1)) - voltages["VDD"]) > 1e-9:
                fail(f"nom_voltage {nominal.group(1)} differs from the cell libraries' VDD {voltages['VDD']}")
            counts["nom_voltage"] += 1
            out.append(line)
            indent = line[: len(line) - len(line.lstrip())]
            for net in SUPPLIES:
                out.append(f"{indent}voltage_map ({net}, {voltages[net]:g});")
            index += 1
            continue
        sized = AREA.match(line)
        if sized and path == ["library", "cell"]:
            counts["area"] += 1
            out.append(f"{sized.group(1)}area : {area};")
            index += 1
            continue
        directed = DIRECTION.match(line)
        if directed and path in (["library", "cell", "pin"], ["library", "cell", "bus"], ["library", "cell", "bus", "pin"]):
            out.append(line)
            indent = directed.group(1)
            out.append(f"{indent}related_power_pin : VDD;")
            out.append(f"{indent}related_ground_pin : VSS;")
            counts["buses" if path[-1] == "bus" else "pins"] += 1
            index += 1
            continue
        out.append(line)
        index += 1

    if stack:
        fail(f"groups left open at the end: {[entry[0] for entry in stack]}")
    if sorted(supplies_seen) != sorted(SUPPLIES):
        fail(f"expected one plain pin each for {sorted(SUPPLIES)}, found {sorted(supplies_seen)}")
    if counts["nom_voltage"] != 1 or counts["area"] != 1:
        fail(f"expected one nom_voltage and one cell area, found {counts['nom_voltage']} and {counts['area']}")
    if counts["pins"] == 0:
        fail("no signal pin found")
    return out, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path, help="view to rewrite in place")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--area", required=True, help="footprint in square microns")
    parser.add_argument("--kit", required=True, nargs="+", type=Path, help="cell libraries of the view's corner")
    args = parser.parse_args()

    try:
        area = float(args.area)
    except ValueError:
        fail(f"area {args.area} is not a number")
    if area <= 0:
        fail(f"area {args.area} is not positive")
    voltages = kit_voltages(args.kit)

    lines = args.liberty.read_text().split("\n")
    out, counts = rewrite(lines, voltages, args.area, args.cell)
    temporary = args.liberty.with_name(args.liberty.name + ".new")
    temporary.write_text("\n".join(out))
    temporary.replace(args.liberty)
    print(f"liberty_supply: {args.liberty.name} VDD {voltages['VDD']:g} V, VSS {voltages['VSS']:g} V, "
          f"area {args.area}, {counts['pins']} pins and {counts['buses']} buses tied to VDD and VSS")


if __name__ == "__main__":
    main()
