#!/usr/bin/env python3
# Bad layouts for the own checks, written over the database that they read

import argparse
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEPT_LVT = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")


def swap_to_slvt(database, block, share_pct):
    # LVT logic cells become their SLVT twins, in database order, until SLVT holds share_pct of the
    # logic cells; flops, latches and clock gates stay LVT.
    logic = [inst for inst in block.getInsts()
             if KIT_CELL.search(inst.getMaster().getName()) and not PHYSICAL.match(inst.getMaster().getName())]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    wanted = math.ceil(share_pct / 100 * len(logic))
    swapped = 0
    for inst in logic:
        if slvt >= wanted:
            break
        name = inst.getMaster().getName()
        if not name.endswith("_L") or KEPT_LVT.match(name):
            continue
        twin = database.findMaster(name[:-1] + "SL")
        if twin is None:
            continue
        if not inst.swapMaster(twin):
            sys.exit(f"{inst.getName()} could not take {twin.getName()}")
        slvt += 1
        swapped += 1
    if slvt < wanted:
        sys.exit(f"only {slvt} of the wanted {wanted} logic cells can be SLVT")
    print(f"{swapped} LVT logic cells swapped to SLVT: {slvt} of {len(logic)} logic cells are SLVT, {100 * slvt / len(logic):.1f}%")


def delay_clock(database, block, register, count, master_name):
    # A chain of buffers between the register's clock pin and its clock net, placed on the register
    inst = block.findInst(register)
    if inst is None:
        sys.exit(f"no instance {register}")
    clock_pin = inst.findITerm("CLK")
    net = clock_pin.getNet() if clock_pin else None
    if net is None:
        sys.exit(f"{register} has no clock net")
    master = database.findMaster(master_name)
    if master is None:
        sys.exit(f"no master {master_name}")
    x, y = inst.getLocation()
    source = net
    for index in range(count):
        buffer = odb.dbInst.create(block, master, f"fault_clock_delay_{index}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        output = odb.dbNet.create(block, f"fault_clock_delay_{index}_net")
        output.setSigType("CLOCK")
        buffer.findITerm("A").connect(source)
        buffer.findITerm("Y").connect(output)
        source = output
    clock_pin.disconnect()
    clock_pin.connect(source)
    print(f"{register}: clock from {net.getName()} through {count} {master_name}")


def move_from_slot(block, distance_um):
    # The first sliced register in database order moves toward the core's centre
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    for inst in block.getInsts():
        if odb.dbIntProperty.find(inst, "slice_slot_x") is None:
            continue
        x, y = inst.getLocation()
        step = round(distance_um * dbu)
        x += step if x < (core.xMin() + core.xMax()) // 2 else -step
        # A FIRM instance can't be moved, so it is released for the move and fixed again.
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y)
        inst.setPlacementStatus(status)
        print(f"{inst.getName()} moved {distance_um} um along x, to ({x / dbu:.3f}, {y / dbu:.3f}) um")
        return
    sys.exit("no instance has a slice slot")


def main():
    parser = argparse.ArgumentParser(description="plant a bad layout in a database")
    parser.add_argument("database")
    faults = parser.add_subparsers(dest="fault", required=True)
    slvt = faults.add_parser("slvt", help="swap LVT logic cells to SLVT")
    slvt.add_argument("--share", type=float, required=True, help="SLVT share of logic cells to reach, in percent")
    clock = faults.add_parser("clock", help="delay one register's clock")
    clock.add_argument("--register", required=True)
    clock.add_argument("--buffers", type=int, required=True)
    clock.add_argument("--master", default="BUFx2_ASAP7_75t_L")
    slot = faults.add_parser("slot", help="move one sliced register from its slot")
    slot.add_argument("--distance", type=float, required=True, help="um")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        sys.exit(f"{arguments.database} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()

    if arguments.fault == "slvt":
        swap_to_slvt(database, block, arguments.share)
    elif arguments.fault == "clock":
        delay_clock(database, block, arguments.register, arguments.buffers, arguments.master)
    else:
        move_from_slot(block, arguments.distance)

    odb.write_db(database, arguments.database)


if __name__ == "__main__":
    main()
