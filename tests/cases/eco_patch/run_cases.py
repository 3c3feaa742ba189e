#!/usr/bin/env python3
"""Cases of flow/scripts/eco_patch.py: each netlist set must give the patch named here or fail as named."""

import json
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parents[2] / "flow" / "scripts" / "eco_patch.py"

# The good set adds count_reg[1], which done_reg now reads; flag_reg's function changes; hold_reg and the
# generated-name register keep theirs in other gates. The final netlist has a hold buffer on done_reg's D
# and a buffer behind the port in_c that only flag_reg's old logic loads, which must stay.
COPIED = ["AND2x2_ASAP7_75t_L", "XNOR2xp5_ASAP7_75t_L", "TIEHIx1_ASAP7_75t_L", "AND3x1_ASAP7_75t_L",
          "INVx1_ASAP7_75t_L", "NOR2xp33_ASAP7_75t_L"]
GOOD = {
    "added": [{"name": "count_reg[1]", "master": "DFFHQNx1_ASAP7_75t_L", "d": {"new": "eco1_net_1"}, "clock_like": "count_reg[0]"}],
    "changed": [{"name": "done_reg", "d": {"new": "eco1_net_3"}, "reason": "reads an added register"},
                {"name": "flag_reg", "d": {"new": "eco1_net_5"}, "reason": "differs in simulation"}],
    "removed": [],
    "matched_by_function": [{"revision": "_205_", "base": "_101_"}],
    "masters": COPIED,
    "pins": {
        "eco1_cell_3": {"A": {"new": "eco1_net_0"}, "B": {"register": "count_reg[1]"}, "C": {"new": "eco1_net_2"}, "Y": {"new": "eco1_net_3"}},
        "eco1_cell_5": {"A": {"new": "eco1_net_4"}, "B": {"port": "in_c"}, "Y": {"new": "eco1_net_5"}},
    },
    "swept": ["_11_", "_13_", "hold1"],
}
REMOVED = dict(GOOD, removed=["hold_reg"], swept=["_11_", "_12_", "_13_", "_14_", "hold1"])

# name, base, revision, final, expected patch or the reason the script must give
CASES = [
    ("good", "base.v", "revision.v", "final.v", GOOD),
    ("removed register", "base.v", "revision_removed.v", "final.v", REMOVED),
    ("cone reaches a register the final lacks", "base.v", "revision.v", "final_lacks_register.v",
     "a cone that reaches a register that the base lacks: count_reg[0] is not a register of the final netlist (reached from count_reg[1])"),
    ("generated name matches no register", "base.v", "revision_stray_generated.v", "final.v",
     "generated-name register _205_ of the revision matches no base register"),
    ("generated name matches two registers", "base_twin_generated.v", "revision.v", "final.v",
     "generated-name register _205_ of the revision matches 2 base registers by function: _101_, _102_"),
]


def differences(patch, expected):
    found = []
    for key in ("added", "changed", "removed", "matched_by_function"):
        if patch[key] != expected[key]:
            found.append(f"{key} {patch[key]}")
    masters = [cell["master"] for cell in patch["cells"]]
    if masters != expected["masters"] or patch["nets"] != [f"eco1_net_{index}" for index in range(len(masters))]:
        found.append(f"cells {masters}, nets {patch['nets']}")
    cells = {cell["name"]: cell["pins"] for cell in patch["cells"]}
    for name, pins in expected["pins"].items():
        if cells.get(name) != pins:
            found.append(f"{name} pins {cells.get(name)}")
    swept = [cell["name"] for cell in patch["swept"]]
    if swept != expected["swept"]:
        found.append(f"swept {swept}")
    return found


def main():
    with tempfile.TemporaryDirectory() as name:
        run(Path(name))


def run(folder):
    failed = 0
    for label, base, revision, final, expected in CASES:
        out = folder / "patch.json"
        out.unlink(missing_ok=True)
        result = subprocess.run([sys.executable, str(SCRIPT), "--base", str(HERE / base), "--revision", str(HERE / revision),
                                 "--final", str(HERE / final), "--out", str(out), "--summary", str(folder / "summary.txt")],
                                capture_output=True, text=True)
        reason = (result.stderr.strip().splitlines() or [""])[-1]
        if isinstance(expected, dict):
            found = [f"exit {result.returncode}: {reason}"] if result.returncode else differences(json.loads(out.read_text()), expected)
            good = not found
            detail = "patch as expected" if good else "; ".join(found)
        else:
            good = result.returncode != 0 and expected in reason
            detail = f"exit {result.returncode}, {reason or 'no reason given'}"
        failed += not good
        print(f"{'ok  ' if good else 'MISS'} {label}: {detail}")
    if failed:
        sys.exit(f"{failed} of {len(CASES)} eco-patch cases came out wrong")
    print(f"all {len(CASES)} eco-patch cases came out as expected")


if __name__ == "__main__":
    main()
