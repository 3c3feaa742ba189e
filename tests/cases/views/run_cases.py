#!/usr/bin/env python3
"""Good and bad inputs of the hand-off view scripts: each good one must pass and each bad one must fail."""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASES = Path(__file__).resolve().parent
SCRIPTS = ROOT / "flow" / "scripts"

# name, script, file that the script rewrites or reads, further arguments, expected to pass, words of the refusal
CASES_RUN = [
    ("liberty good", "liberty_supply.py", "block_timing_model.lib",
     ["--cell", "block", "--area", "400.0", "--kit", "kit_ss.lib"], True, ""),
    ("liberty without VSS", "liberty_supply.py", "block_no_vss_pin.lib",
     ["--cell", "block", "--area", "400.0", "--kit", "kit_ss.lib"], False, "one plain pin each for"),
    ("liberty open group", "liberty_supply.py", "block_open_group.lib",
     ["--cell", "block", "--area", "400.0", "--kit", "kit_ss.lib"], False, "left open"),
    ("liberty VDD with arc", "liberty_supply.py", "block_vdd_with_arc.lib",
     ["--cell", "block", "--area", "400.0", "--kit", "kit_ss.lib"], False, "more than a plain input"),
    ("liberty kit without voltage map", "liberty_supply.py", "block_timing_model.lib",
     ["--cell", "block", "--area", "400.0", "--kit", "kit_without_voltage_map.lib"], False, "no voltage_map"),
    ("supply netlist good", "check_supply_netlist.py", "block_supply.v",
     ["--module", "block", "--instances", "3"], True, ""),
    ("supply netlist tap off VSS", "check_supply_netlist.py", "block_supply_tap_off_vss.v",
     ["--module", "block", "--instances", "3"], False, "TAP_0.VSS"),
    ("supply netlist without VDD port", "check_supply_netlist.py", "block_supply_no_vdd_port.v",
     ["--module", "block", "--instances", "3"], False, "VDD is not a port"),
    ("supply netlist short of instances", "check_supply_netlist.py", "block_supply.v",
     ["--module", "block", "--instances", "4"], False, "instances in the netlist"),
    ("LEF good", "lef_supply_access.py", "block_edge_straps.lef",
     ["--shapes", "block_straps_shapes.txt", "--straps", "straps.txt", "--clearance", "M9=0.04",
      "--clearance", "M4=0.024", "--clearance", "M5=0.024"], True, ""),
    ("LEF straps short of the edges", "lef_supply_access.py", "block_short_straps.lef",
     ["--shapes", "block_straps_shapes.txt", "--straps", "straps.txt", "--clearance", "M9=0.04",
      "--clearance", "M4=0.024", "--clearance", "M5=0.024"], False, "do not reach both die edges"),
    ("LEF signal on M9", "lef_supply_access.py", "block_edge_straps.lef",
     ["--shapes", "block_signal_on_m9_shapes.txt", "--straps", "straps.txt", "--clearance", "M9=0.04",
      "--clearance", "M4=0.024", "--clearance", "M5=0.024"], False, "besides the supply straps"),
    ("LEF without pin clearance", "lef_supply_access.py", "block_edge_straps.lef",
     ["--shapes", "block_straps_shapes.txt", "--straps", "straps.txt", "--clearance", "M9=0.04"], False,
     "no clearance given"),
    ("cell name LEF good", "view_cell.py", "block_edge_straps.lef", ["--cell", "block", "--name", "block_3lane"], True, ""),
    ("cell name LEF of another macro", "view_cell.py", "block_edge_straps.lef", ["--cell", "core", "--name", "block_3lane"],
     False, "0 MACRO lines of core"),
    ("cell name netlist good", "view_cell.py", "block_supply.v", ["--cell", "block", "--name", "block_3lane"], True, ""),
    ("cell name netlist of two modules", "view_cell.py", "block_two_modules.v", ["--cell", "block", "--name", "block_3lane"],
     False, "more than one module"),
    ("cell name SPEF good", "view_cell.py", "block.spef", ["--cell", "block", "--name", "block_3lane"], True, ""),
    ("cell name SPEF of another design", "view_cell.py", "block.spef", ["--cell", "core", "--name", "block_3lane"], False,
     "0 *DESIGN lines of core"),
    ("SDC order good", "sdc_order.py", "block_written.sdc", ["--design", "block_3lane"], True, ""),
    ("SDC order with a Tcl variable", "sdc_order.py", "block_variable.sdc", [], False, "no constraint whose place"),
    ("SDC order of an open statement", "sdc_order.py", "block_open_statement.sdc", [], False, "ends inside a statement"),
]

# The same constraints in two orders, as write_sdc gives them in two sessions, must come out as one file
# that names the design given.
ORDERS = ["block_written.sdc", "block_written_reordered.sdc"]


def main():
    misses = []
    for name, script, target, arguments, passes, words in CASES_RUN:
        with tempfile.TemporaryDirectory() as folder:
            work = Path(folder)
            for case in CASES.iterdir():
                if case.is_file():
                    shutil.copy(case, work / case.name)
            result = subprocess.run([sys.executable, str(SCRIPTS / script), target, *arguments], cwd=work,
                                    capture_output=True, text=True)
        said = (result.stdout + result.stderr).strip().splitlines()
        last = said[-1] if said else ""
        if passes:
            ok = result.returncode == 0
        else:
            ok = result.returncode == 1 and words in last and "Traceback" not in result.stderr
        print(f"{'ok  ' if ok else 'MISS'} {name}: exit {result.returncode}, {last}", flush=True)
        if not ok:
            misses.append(name)

    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        texts = []
        for case in ORDERS:
            shutil.copy(CASES / case, work / case)
            result = subprocess.run([sys.executable, str(SCRIPTS / "sdc_order.py"), case, "--design", "block_3lane"],
                                    cwd=work, capture_output=True, text=True)
            texts.append((work / case).read_text() if result.returncode == 0 else None)
    same = texts[0] is not None and texts[0] == texts[1] and "\ncurrent_design block_3lane\n" in texts[0]
    print(f"{'ok  ' if same else 'MISS'} SDC order of two sessions: {'one file' if same else 'differ'}", flush=True)
    if not same:
        misses.append("SDC order of two sessions")

    if misses:
        sys.exit(f"run_cases.py: {len(misses)} cases missed: {', '.join(misses)}")
    print(f"run_cases.py: {len(CASES_RUN) + 1} cases as expected")


if __name__ == "__main__":
    main()
