"""Edge access to the supply straps in the abstract LEF written by write_abstract_lef"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}


def fail(message):
    print(f"lef_supply_access: {message}", file=sys.stderr)
    sys.exit(1)


def to_dbu(text, units, where):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        fail(f"{where}: {text} is not a number")
    if value != value.to_integral_value():
        fail(f"{where}: {text} is off the {units} grid")
    return int(value)


def microns(value, units):
    return format((Decimal(value) / units).normalize(), "f")


def parse_rect(line, units, where):
    fields = line.split()
    if len(fields) != 6 or fields[0] != "RECT" or fields[5] != ";":
        fail(f"{where}: expected a plain RECT, found {line.strip()}")
    x0, y0, x1, y1 = (to_dbu(field, units, where) for field in fields[1:5])
    if x0 >= x1 or y0 >= y1:
        fail(f"{where}: degenerate or reversed {line.strip()}")
    return (x0, y0, x1, y1)


def parse_lef(lines):
    units = None
    head, pins, obstructions, tail = [], [], [], []
    size = None
    macro = None
    index = 0

    def where():
        return f"line {index + 1}"

    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = Decimal(words[2])
        if words and words[0] == "MACRO":
            if macro is not None:
                fail(f"{where()}: second MACRO {words[1]}")
            macro = words[1]
            head.append(line)
            index += 1
            break
        head.append(line)
        index += 1
    if macro is None or units is None:
        fail("no MACRO or no DATABASE MICRONS found")

    while index < len(lines):
        line = lines[index]
        words = line.split()
        if not words:
            index += 1
            continue
        if words[0] == "ORIGIN" and (len(words) != 4 or Decimal(words[1]) != 0 or Decimal(words[2]) != 0):
            fail(f"{where()}: origin {line.strip()} is not at 0 0")
        if words[0] == "FOREIGN" and len(words) >= 4 and (Decimal(words[2]) != 0 or Decimal(words[3]) != 0):
            fail(f"{where()}: foreign origin {line.strip()} is not at 0 0")
        if words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                fail(f"{where()}: SIZE not understood: {line.strip()}")
            size = (to_dbu(words[1], units, where()), to_dbu(words[3], units, where()))
        if words[0] == "PIN":
            pin = {"name": words[1], "header": [line], "use": None, "shapes": [], "start": index + 1}
            index += 1
            layer = None
            in_port = False
            while True:
                if index == len(lines):
                    fail(f"pin {pin['name']} is not closed")
                line = lines[index]
                words = line.split()
                if words[:2] == ["END", pin["name"]]:
                    pin["end"] = line
                    pin["lines"] = lines[pin["start"] - 1 : index + 1]
                    break
                if not in_port:
                    if words == ["PORT"]:
                        in_port = True
                        layer = None
                    elif words and words[0] in ("DIRECTION", "USE", "SHAPE") or (words and words[0].startswith("ANTENNA")):
                        if words[0] == "USE":
                            pin["use"] = words[1]
                        pin["header"].append(line)
                    else:
                        fail(f"{where()}: pin {pin['name']} line not understood: {line.strip()}")
                elif words == ["END"]:
                    in_port = False
                elif words[:1] == ["LAYER"] and len(words) == 3 and words[2] == ";":
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer is not None:
                    pin["shapes"].append((layer, parse_rect(line, units, where())))
                else:
                    fail(f"{where()}: pin {pin['name']} port line not understood: {line.strip()}")
                index += 1
            pins.append(pin)
            index += 1
            continue
        if words == ["OBS"]:
            index += 1
            layer = None
            while True:
                if index == len(lines):
                    fail("OBS is not closed")
                line = lines[index]
                words = line.split()
                if words == ["END"]:
                    break
                if words[:1] == ["LAYER"] and len(words) == 3 and words[2] == ";":
                    layer = words[1]
                    obstructions.append((layer, []))
                elif words[:1] == ["RECT"] and layer is not None:
                    obstructions[-1][1].append(parse_rect(line, units, where()))
                else:
                    fail(f"{where()}: OBS line not understood: {line.strip()}")
                index += 1
            index += 1
            continue
        if words[:2] == ["END", macro]:
            tail = lines[index:]
            break
        if words[0] in ("ORIGIN", "FOREIGN", "SIZE", "CLASS", "SYMMETRY", "SITE"):
            head.append(line)
            index += 1
            continue
        fail(f"{where()}: line not understood: {line.strip()}")
    if size is None or not tail:
        fail("no SIZE or no end of the macro found")
    return units, macro, size, head, pins, obstructions, tail


def read_shapes(path, layer, units):
    shapes = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "units":
                if Decimal(words[1]) != units:
                    fail(f"{path} is in {words[1]} units a micron, the LEF in {units}")
                continue
            if len(words) != 7 or words[2] != layer:
                fail(f"{path} line {number} not understood: {line.strip()}")
            kind, owner = words[0], words[1]
            box = tuple(int(word) for word in words[3:7])
            shapes.append((kind, owner, box))
    return shapes


def straps_of(pins, layer, die, units):
    width, height = die
    straps = {}
    supply_nets = set()
    for pin in pins:
        on_layer = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
        if pin["use"] not in SUPPLY_USES:
            if on_layer:
                fail(f"signal pin {pin['name']} has shapes on {layer}")
            continue
        supply_nets.add(pin["name"])
        others = sorted({shape_layer for shape_layer, _ in pin["shapes"] if shape_layer != layer})
        if others:
            fail(f"supply pin {pin['name']} has shapes on {', '.join(others)}, not only on {layer}")
        for x0, y0, x1, y1 in on_layer:
            straps.setdefault((x0, x1), {"net": pin["name"], "spans": []})
            if straps[(x0, x1)]["net"] != pin["name"]:
                fail(f"{layer} strap at x {microns(x0, units)} carries both {straps[(x0, x1)]['net']} and {pin['name']}")
            straps[(x0, x1)]["spans"].append((y0, y1))
    if not straps:
        fail(f"no supply pin on {layer}")

    short = []
    for (x0, x1), strap in straps.items():
        if x1 - x0 >= height or x0 < 0 or x1 > width:
            fail(f"{layer} pin of {strap['net']} at x {microns(x0, units)} to {microns(x1, units)} is not a vertical strap inside the die")
        reach = 0
        for y0, y1 in sorted(strap["spans"]):
            if y0 > reach:
                break
            reach = max(reach, y1)
        if reach < height:
            low = min(y0 for y0, _ in strap["spans"])
            high = max(y1 for _, y1 in strap["spans"])
            short.append(f"{strap['net']} at x {microns(x0, units)} runs y {microns(low, units)} to {microns(high, units)}")
    if short:
        fail(f"{len(short)} of {len(straps)} {layer} straps do not reach both die edges 0 and {microns(height, units)}: "
             + "; ".join(short[:4]))

    edges = sorted(straps)
    for (left0, left1), (right0, right1) in zip(edges, edges[1:]):
        if right0 < left1:
            fail(f"{layer} straps at x {microns(left0, units)} and {microns(right0, units)} overlap")
    return {edge: straps[edge]["net"] for edge in edges}, supply_nets


def check_shapes(shapes, straps, supply_nets, die, units):
    height = die[1]
    foreign = [f"{kind} {owner}" for kind, owner, _ in shapes if kind not in ("strap", "pin") or owner not in supply_nets]
    if foreign:
        fail(f"{len(foreign)} shapes on the strap layer besides the supply straps: " + "; ".join(foreign[:6]))
    backed = set()
    for kind, net, (x0, y0, x1, y1) in shapes:
        home = [(left, right) for (left, right), owner in straps.items() if owner == net and left <= x0 and x1 <= right]
        if not home or y0 < 0 or y1 > height:
            fail(f"{kind} shape of {net} at " + " ".join(microns(value, units) for value in (x0, y0, x1, y1))
                 + " lies on no pin strap of its net")
        if kind == "strap" and home[0] == (x0, x1) and y0 == 0 and y1 == height:
            backed.add(home[0])
    missing = [edge for edge in straps if edge not in backed]
    if missing:
        fail(f"{len(missing)} pin straps have no wire of full height beneath them, first at x {microns(missing[0][0], units)}")


def obstruction(die, holes):
    width, height = die
    holes = [hole for hole in holes if hole[2] > 0 and hole[0] < width and hole[3] > 0 and hole[1] < height]
    cuts = sorted({0, height} | {y for hole in holes for y in (hole[1], hole[3]) if 0 < y < height})
    bands = []
    for low, high in zip(cuts, cuts[1:]):
        covered = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low and high <= hole[3])
        free = []
        start = 0
        for left, right in covered:
            if left > start:
                free.append((start, left))
            start = max(start, right)
        if start < width:
            free.append((start, width))
        if bands and bands[-1][2] == free and bands[-1][1] == low:
            bands[-1] = (bands[-1][0], high, free)
        else:
            bands.append((low, high, free))
    return [(left, low, right, high) for low, high, free in bands for left, right in free]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract to rewrite in place")
    parser.add_argument("--shapes", required=True, type=Path, help="the layout's shapes on the strap layer")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--straps", required=True, type=Path, help="strap list to write")
    parser.add_argument("--clearance", action="append", default=[], metavar="LAYER=UM",
                        help="minimum spacing kept between a pin and the obstruction of its layer")
    args = parser.parse_args()

    lines = args.lef.read_text().split("\n")
    units, macro, die, head, pins, obstructions, tail = parse_lef(lines)
    clearance = {}
    for item in args.clearance:
        layer, _, value = item.partition("=")
        if not layer or not value:
            fail(f"--clearance {item} is not LAYER=UM")
        clearance[layer] = to_dbu(value, units, f"--clearance {item}")
    straps, supply_nets = straps_of(pins, args.layer, die, units)
    check_shapes(read_shapes(args.shapes, args.layer, units), straps, supply_nets, die, units)
    if not any(layer == args.layer for layer, _ in obstructions):
        fail(f"the abstract has no {args.layer} obstruction to rewrite")

    def rect_line(indent, box):
        return indent + "RECT  " + " ".join(microns(value, units) for value in box) + " ;"

    height = die[1]
    out = list(head)
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            out.extend(pin["header"])
            out.append("    PORT")
            out.append(f"      LAYER {args.layer} ;")
            for (x0, x1), net in straps.items():
                if net == pin["name"]:
                    out.append(rect_line("        ", (x0, 0, x1, height)))
            out.append("    END")
            out.append(pin["end"])
        else:
            out.extend(pin["lines"])

    # The strap layer is open only on the pins, and the layers below are closed over the whole die but
    # for the signal pins, so that no wire of the chip can touch the block except on a pin.
    signal_holes = {}
    for pin in pins:
        if pin["use"] not in SUPPLY_USES:
            for layer, box in pin["shapes"]:
                signal_holes.setdefault(layer, []).append(box)
    strap_holes = [(x0, 0, x1, height) for (x0, x1) in straps]
    # Each opening is widened by its layer's minimum spacing, so that a chip wire that meets a pin end on
    # at the edge keeps its spacing to the obstruction beside the pin.
    out.append("  OBS")
    counts = {}
    for layer, _ in obstructions:
        holes = strap_holes if layer == args.layer else signal_holes.get(layer, [])
        if holes and layer not in clearance:
            fail(f"no clearance given for {layer}, which holds pins")
        space = clearance.get(layer, 0)
        holes = [(x0 - space, y0 - space, x1 + space, y1 + space) for x0, y0, x1, y1 in holes]
        boxes = obstruction(die, holes)
        counts[layer] = len(boxes)
        out.append(f"    LAYER {layer} ;")
        out.extend(rect_line("     ", box) for box in boxes)
    out.append("  END")
    out.extend(tail)

    temporary = args.lef.with_name(args.lef.name + ".new")
    temporary.write_text("\n".join(out))
    temporary.replace(args.lef)

    with open(args.straps, "w") as file:
        print(f"# {args.layer} supply straps of {macro}, left and right edge in microns from the block origin,", file=file)
        print(f"# each a pin from y 0 to {microns(height, units)}", file=file)
        for net in sorted(supply_nets):
            for (x0, x1), owner in straps.items():
                if owner == net:
                    print(f"{net} {microns(x0, units)} {microns(x1, units)}", file=file)

    per_net = {net: sum(1 for owner in straps.values() if owner == net) for net in sorted(supply_nets)}
    print(f"lef_supply_access: {macro} {args.layer} pins " + ", ".join(f"{net} {count}" for net, count in per_net.items())
          + f" reach y 0 and {microns(height, units)}, {counts[args.layer]} {args.layer} obstructions between them, "
          + f"{len(obstructions) - 1} lower layers closed over the die with {sum(len(holes) for holes in signal_holes.values())} signal pins open")


if __name__ == "__main__":
    main()
