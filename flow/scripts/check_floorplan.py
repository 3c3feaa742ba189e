#!/usr/bin/env python3
"""Floorplan and scan targets against the placed database and the flow settings."""

import glob
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACRO_MASTERS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x256"]

# targets
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
# The outline fixed at RTL freeze (die, in um); its area is the specification's die_area_um2 bound.
DIE_UM = (235.116, 167.940)
# A derivative's outline comes from its flow settings (FLOORPLAN_DIE): "WIDTH HEIGHT", or "derive" until
# its RTL freeze, when only utilization and aspect are held.
OUTLINE_SETTING = os.environ.get("FLOORPLAN_DIE", "").strip()
KEEPOUT_UM = 1.0
ORIENTATIONS = {"R0", "MY"}
PIN_SIDES = [
    (r"^s_axis_", "west"),
    (r"^clk$", "west"),
    (r"^m_axis_", "east"),
    (r"^scan_", "south"),
    (r"^rst_n$", "south"),
]
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
STRAP_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
SCAN_CHAINS = 8
SLOT_DISTANCE_UM = 1.0

# Macros snap to the M4 tracks, which may leave a macro a few nanometres lower than the tallest one.
NORTH_ROW_SLACK_UM = 0.1

USAGE = """usage: check_floorplan.py [BUILD_DIR] | --final FILE.odb | --def FILE.def | --self-test
  BUILD_DIR    2_floorplan.odb and the newer of 4_place.odb and 4_gpl.odb, with the flow settings
               (default $FLOW_BUILD, else build/tsurugi_pss)
  --final      the final database: macros, pins, grid, scan chains and sliced registers, with its
               utilization as a figure (the 54% target is the floorplan's)
  --def        a DEF on the kit's LEFs, floorplan items only
  --self-test  every bad case in tests/cases/floorplan must miss the items that it names"""


class Checker:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'MISS'}  {name}: {detail}")
        if not passed:
            self.misses += 1


def read_database(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def read_def(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACRO_MASTERS]
    for lef in lefs:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(first, second):
    """True where two boxes share area, not only an edge."""
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_physical(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "ENDCAP_PRE")


def check_outline(checker, block, label):
    core = block.getCoreArea()
    die = block.getDieArea()
    cells = sum(area(block, inst.getBBox()) for inst in block.getInsts()
                if not is_macro(inst) and not is_physical(inst))
    macros = sum(area(block, inst.getBBox()) for inst in block.getInsts() if is_macro(inst))
    utilization = (cells + macros) / area(block, core)
    checker.item(f"utilization at {label}", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.1f}% of the core (cells {cells:.0f} um2, macros {macros:.0f} um2), "
                 f"target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}")
    aspect = die.dx() / die.dy()
    checker.item("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                 f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, {aspect:.3f}:1, target {ASPECT}:1")
    size = (microns(block, die.dx()), microns(block, die.dy()))
    fixed = fixed_outline()
    if fixed is None:
        print(f"NOTE  outline: die {size[0]:.3f} x {size[1]:.3f} um, derived from the netlist, not fixed until RTL freeze")
        return
    checker.item("outline", all(abs(a - b) < 1e-3 for a, b in zip(size, fixed)),
                 f"die {size[0]:.3f} x {size[1]:.3f} um, fixed at {fixed[0]:.3f} x {fixed[1]:.3f} um")


def fixed_outline():
    """The die that the settings fix, or None while a derivative derives it."""
    if not OUTLINE_SETTING:
        return DIE_UM
    if OUTLINE_SETTING == "derive":
        return None
    fields = OUTLINE_SETTING.split()
    if len(fields) != 2:
        raise ValueError(f"FLOORPLAN_DIE is {OUTLINE_SETTING!r}: give 'WIDTH HEIGHT' in um, or derive")
    return (float(fields[0]), float(fields[1]))


def check_macros(checker, block):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    checker.item("macros found", len(macros) > 0, f"{len(macros)} macros")
    if not macros:
        return
    row_height = max(inst.getMaster().getHeight() for inst in macros) + round(NORTH_ROW_SLACK_UM * block.getDbUnitsPerMicron())
    grid = block.getTech().getManufacturingGrid()
    keepout = round(KEEPOUT_UM * block.getDbUnitsPerMicron())
    rows = [rect(row.getBBox()) for row in block.getRows()]
    cells = [inst for inst in block.getInsts()
             if not is_macro(inst) and inst.getPlacementStatus() not in ("NONE", "UNPLACED")]
    for inst in sorted(macros, key=lambda inst: inst.getBBox().xMin()):
        name = inst.getName().replace("\\", "")
        box = inst.getBBox()
        orient = inst.getOrient()
        checker.item(f"orientation {name}", orient in ORIENTATIONS, f"{orient}, allowed {' '.join(sorted(ORIENTATIONS))}")
        north = box.yMax() <= core.yMax() and box.yMin() >= core.yMax() - row_height
        checker.item(f"north row {name}", north,
                     f"y {microns(block, box.yMin()):.3f} to {microns(block, box.yMax()):.3f} um, row "
                     f"{microns(block, core.yMax() - row_height):.3f} to {microns(block, core.yMax()):.3f} um")
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        checker.item(f"grid {name}", on_grid, f"origin ({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f}) um")
        zone = (box.xMin() - keepout, box.yMin() - keepout, box.xMax() + keepout, box.yMax() + keepout)
        intruders = sum(1 for row in rows if overlaps(row, zone))
        intruders += sum(1 for cell in cells if overlaps(rect(cell.getBBox()), zone))
        checker.item(f"keep-out {name}", intruders == 0, f"{intruders} rows or cells within {KEEPOUT_UM} um")


def check_pins(checker, block):
    die = block.getDieArea()
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((side for pattern, side in PIN_SIDES if re.search(pattern, name)), None)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            found = "unplaced"
        elif all(box.xMin() == die.xMin() for box in boxes):
            found = "west"
        elif all(box.xMax() == die.xMax() for box in boxes):
            found = "east"
        elif all(box.yMin() == die.yMin() for box in boxes):
            found = "south"
        elif all(box.yMax() == die.yMax() for box in boxes):
            found = "north"
        else:
            found = "inside"
        layers = {box.getTechLayer().getName() for box in boxes}
        sides.setdefault((expected, found, bool(layers - SIGNAL_LAYERS)), []).append(name)
    for (expected, found, high), names in sorted(sides.items(), key=lambda entry: str(entry[0])):
        passed = expected is not None and expected == found and not high
        detail = f"{len(names)} pins on the {found} edge" + (", above M7" if high else "")
        checker.item(f"pins {names[0]}{' and others' if len(names) > 1 else ''}", passed,
                     detail + (f", expected {expected}" if expected else ", no side planned"))


def check_grid(checker, block):
    layers = {}
    for net in block.getNets():
        if not net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layers.setdefault(box.getWireShapeType(), set()).add(box.getTechLayer().getName())
    straps = layers.get("STRIPE", set())
    rails = layers.get("FOLLOWPIN", set())
    checker.item("power straps", bool(straps) and straps <= STRAP_LAYERS,
                 f"straps on {' '.join(sorted(straps)) or 'no layer'}, allowed {' '.join(sorted(STRAP_LAYERS))}")
    checker.item("power rails", bool(rails) and rails <= RAIL_LAYERS,
                 f"rails on {' '.join(sorted(rails)) or 'no layer'}, allowed {' '.join(sorted(RAIL_LAYERS))}")
    wired = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                wired.add(decoder.getLayer().getName())
    checker.item("signal wires", wired <= SIGNAL_LAYERS,
                 f"on {' '.join(sorted(wired)) or 'no layer yet'}, allowed {' '.join(sorted(SIGNAL_LAYERS))}")


def check_settings(checker):
    platform = os.path.join(REPOSITORY, "flow", "scripts", "platform.tcl")
    floorplan = os.path.join(REPOSITORY, "flow", "scripts", "floorplan.tcl")
    pdn = os.path.join(REPOSITORY, "flow", "scripts", "pdn.tcl")
    text = open(platform).read()
    match = re.search(r"set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)", text)
    top = max(int(match.group(2)), int(match.group(4))) if match else None
    checker.item("setting routing layers", match is not None and top <= 7,
                 f"signals M{match.group(1)}-M{match.group(2)}, clock M{match.group(3)}-M{match.group(4)}"
                 if match else "no set_routing_layers line in platform.tcl")
    text = open(pdn).read()
    strap_layers = set(re.findall(r"add_pdn_stripe .*-layer (M\d)(?!.*-followpins)", text))
    rail_layers = set(re.findall(r"add_pdn_stripe .*-layer (M\d).*-followpins", text))
    checker.item("setting power layers", bool(strap_layers) and strap_layers <= STRAP_LAYERS and rail_layers <= RAIL_LAYERS,
                 f"straps on {' '.join(sorted(strap_layers)) or 'no layer'}, rails on {' '.join(sorted(rail_layers)) or 'no layer'}")
    if OUTLINE_SETTING:
        fixed = fixed_outline()
        if fixed is None:
            print("NOTE  setting outline: FLOORPLAN_DIE is derive, so the floorplan sizes the die from the netlist "
                  "until RTL freeze")
        else:
            checker.item("setting outline", True, f"FLOORPLAN_DIE fixes the die at {fixed[0]} x {fixed[1]} um")
        return
    text = open(floorplan).read()
    width = re.search(r"^set die_width ([0-9.]+)$", text, re.M)
    height = re.search(r"^set die_height ([0-9.]+)$", text, re.M)
    fixed = width is not None and height is not None and (float(width.group(1)), float(height.group(1))) == DIE_UM
    checker.item("setting outline", fixed,
                 f"die {width.group(1) if width else 'not found'} x {height.group(1) if height else 'not found'} um "
                 f"in floorplan.tcl, fixed at {DIE_UM[0]} x {DIE_UM[1]} um")


def check_scan(checker, block):
    flops = [inst for inst in block.getInsts() if re.match(r"^(DFF|SDF)", inst.getMaster().getName())]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    checker.item("scan flops", len(flops) > 0 and not plain,
                 f"{len(flops) - len(plain)} of {len(flops)} flops have scan"
                 + (f", first plain one {plain[0].getName()}" if plain else ""))
    scan_in = sorted(bterm.getName() for bterm in block.getBTerms() if re.match(r"^scan_in\[\d+\]$", bterm.getName()))
    scan_out = sorted(bterm.getName() for bterm in block.getBTerms() if re.match(r"^scan_out\[\d+\]$", bterm.getName()))
    checker.item("scan ports", len(scan_in) == SCAN_CHAINS and len(scan_out) == SCAN_CHAINS,
                 f"{len(scan_in)} scan_in and {len(scan_out)} scan_out bits, target {SCAN_CHAINS}")
    stitched = [inst for inst in flops if inst.findITerm("SI") is not None and inst.findITerm("SI").getNet() is not None]
    if not stitched:
        print(f"NOTE  scan chains: not stitched yet, {SCAN_CHAINS} are due after placement")
        return
    lengths = []
    for bit in range(SCAN_CHAINS):
        lengths.append(chain_length(block, f"scan_in[{bit}]", f"scan_out[{bit}]", len(flops)))
    complete = [length for length in lengths if length is not None]
    checker.item("scan chains", len(complete) == SCAN_CHAINS and sum(complete) == len(flops),
                 f"{len(complete)} of {SCAN_CHAINS} chains traced, lengths {' '.join(str(length) for length in lengths)}, "
                 f"{sum(complete)} of {len(flops)} flops")


def next_in_chain(net, end):
    """The scan port or the flop that a chain net reaches through buffers, inverters, hold buffers and
    lockup latches; None where it reaches neither or more than one."""
    found = set()
    nets = [net]
    seen = set()
    while nets:
        current = nets.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        if any(term.getName() == end for term in current.getBTerms()):
            found.add(end)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.add(inst.getName())
            elif master.startswith(("BUF", "INV", "HB")) or (master.startswith("DLL") and pin == "D"):
                output = next(term for term in inst.getITerms() if term.isOutputSignal()).getNet()
                if output is not None:
                    nets.append(output)
    return found.pop() if len(found) == 1 else None


def chain_length(block, start, end, limit):
    bterm = block.findBTerm(start)
    net = bterm.getNet() if bterm else None
    length = 0
    while net is not None and length <= limit:
        following = next_in_chain(net, end)
        if following == end:
            return length
        if following is None:
            return None
        length += 1
        net = block.findInst(following).findITerm("QN").getNet()
    return None


def check_slices(checker, block):
    dbu = block.getDbUnitsPerMicron()
    worst = 0.0
    count = 0
    for inst in block.getInsts():
        slot_x = odb.dbIntProperty.find(inst, "slice_slot_x")
        slot_y = odb.dbIntProperty.find(inst, "slice_slot_y")
        if slot_x is None or slot_y is None:
            continue
        x, y = inst.getLocation()
        worst = max(worst, math.hypot(x - slot_x.getValue(), y - slot_y.getValue()) / dbu)
        count += 1
    checker.item("sliced registers", count > 0 and worst <= SLOT_DISTANCE_UM,
                 f"{count} registers, worst {worst:.3f} um from its slot, limit {SLOT_DISTANCE_UM} um")


def check_build(checker, build):
    floorplan = read_database(os.path.join(build, "2_floorplan.odb"))
    check_outline(checker, floorplan, "the floorplan")
    candidates = [os.path.join(build, name) for name in ("4_place.odb", "4_gpl.odb")]
    placed = [path for path in candidates if os.path.isfile(path)]
    if not placed:
        raise FileNotFoundError(f"no placement checkpoint in {build}")
    path = max(placed, key=os.path.getmtime)
    print(f"NOTE  placed database {path}")
    block = read_database(path)
    check_macros(checker, block)
    check_pins(checker, block)
    check_grid(checker, block)
    check_scan(checker, block)
    check_slices(checker, block)


def check_final(checker, path):
    block = read_database(path)
    core = block.getCoreArea()
    cells = sum(area(block, inst.getBBox()) for inst in block.getInsts()
                if not is_macro(inst) and not is_physical(inst))
    macros = sum(area(block, inst.getBBox()) for inst in block.getInsts() if is_macro(inst))
    print(f"NOTE  final utilization: {100 * (cells + macros) / area(block, core):.1f}% of the core "
          f"(cells {cells:.0f} um2, macros {macros:.0f} um2), fillers and taps left out")
    check_macros(checker, block)
    check_pins(checker, block)
    check_grid(checker, block)
    check_scan(checker, block)
    check_slices(checker, block)


def check_def(checker, path):
    block = read_def(path)
    check_outline(checker, block, "the floorplan")
    check_macros(checker, block)
    check_pins(checker, block)


def self_test():
    cases = sorted(glob.glob(os.path.join(REPOSITORY, "tests", "cases", "floorplan", "*.def")))
    if not cases:
        print("MISS  self-test: no bad cases in tests/cases/floorplan")
        return 1
    failures = 0
    for case in cases:
        expected = re.findall(r"^# expect (.+)$", open(case).read(), re.M)
        print(f"== {os.path.relpath(case, REPOSITORY)}")
        checker = Checker()
        printed = []
        original = checker.item

        def record(name, passed, detail):
            printed.append((name, passed))
            original(name, passed, detail)

        checker.item = record
        check_def(checker, case)
        missed = {name for name, passed in printed if not passed}
        shown = expected and all(any(name.startswith(item) for name in missed) for item in expected)
        print(f"{'PASS' if shown else 'MISS'}  self-test {os.path.basename(case)}: "
              f"expected misses {', '.join(expected) or 'none listed'}, {checker.misses} found")
        failures += 0 if shown else 1
    return 1 if failures else 0


def main(arguments):
    checker = Checker()
    try:
        if arguments[:1] == ["--self-test"]:
            return self_test()
        if arguments[:1] == ["--final"] and len(arguments) == 2:
            check_final(checker, arguments[1])
        elif arguments[:1] == ["--def"] and len(arguments) == 2:
            check_def(checker, arguments[1])
        elif len(arguments) <= 1 and arguments[:1] not in (["--def"], ["--final"]):
            check_settings(checker)
            check_build(checker, arguments[0] if arguments else os.environ.get("FLOW_BUILD", "build/tsurugi_pss"))
        else:
            print(USAGE)
            return 2
    except Exception as error:
        print(f"MISS  check could not run: {error!r}")
        return 1
    print(f"{'FLOORPLAN PASS' if checker.misses == 0 else f'FLOORPLAN FAIL, {checker.misses} misses'}")
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
