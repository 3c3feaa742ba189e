#!/usr/bin/env python3
# Cell and macro models of a netlist for the stand-in; prints the files to build

import argparse
import glob
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DESIGN = os.path.join(ROOT, "designs", "tsurugi_pss_eco1.json")
MACRO_MODELS = os.path.join(ROOT, "rtl", "macros", "*.v")

sys.path.insert(0, os.path.join(ROOT, "signoff", "checks"))

import liberty
import netlist


def sources(path, folder):
    with open(DESIGN) as handle:
        top_name = json.load(handle)["top"]
    modules = netlist.read(path)
    top = netlist.top_module(modules, top_name)

    # Every cell is a kit cell, a macro with a model or a module of the netlist
    macro_models = {os.path.splitext(os.path.basename(model))[0]: model for model in sorted(glob.glob(MACRO_MODELS))}
    cells = {instance.cell for instance in top.instances}
    kit = {name for name in cells if liberty.KIT_CELL.match(name)}
    unknown = sorted(cells - kit - set(macro_models) - set(modules))
    if unknown:
        raise netlist.NetlistError(f"no model for {', '.join(unknown)}")

    models = os.path.join(folder, "cells.v")
    liberty.write_netlist_models(top, models)
    return [path, models] + [macro_models[name] for name in sorted(cells & set(macro_models))]


def main():
    parser = argparse.ArgumentParser(description="cell and macro models of a netlist for tests/eco1/tb_eco1.sv")
    parser.add_argument("netlist", help="synthesized or final netlist of tsurugi_pss_eco1")
    parser.add_argument("folder", help="folder for the cell models")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.netlist):
        sys.exit(f"netlist {arguments.netlist} does not exist")
    os.makedirs(arguments.folder, exist_ok=True)
    try:
        files = sources(os.path.abspath(arguments.netlist), os.path.abspath(arguments.folder))
    except (OSError, netlist.NetlistError, liberty.LibertyError) as error:
        sys.exit(str(error))
    print(" ".join(files))


main()
