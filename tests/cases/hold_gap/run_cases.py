#!/usr/bin/env python3
"""Cases of flow/scripts/hold_gap.py's limit: each file pair must pass or fail as named here."""

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[3] / "flow" / "scripts" / "hold_gap.py"


# Six endpoints that sign-off times at +4 to +14 ps. The flow's lists: each 1.5 ps above sign-off; one
# endpoint 4 ps above and the rest 1 ps; and the first with a pin that sign-off does not time.
def write_cases(folder):
    signoff, within, apart = [], [], []
    for index in range(6):
        pin = f"u_peak.result_reg[{index}]/D"
        ns = 0.004 + 0.002 * index
        signoff.append(f"slack\tmin\thold\t0\t{ns:.6f}\t{pin}\tu_peak.value_reg[{index}]/QN")
        within.append(f"{pin}\t{ns * 1000 + 1.5:.2f}")
        apart.append(f"{pin}\t{ns * 1000 + (4.0 if index == 3 else 1.0):.2f}")
    files = {"signoff_ff.tsv": signoff, "flow_within.tsv": within, "flow_apart.tsv": apart,
             "flow_unknown_pin.tsv": within + ["u_peak.other_reg/D\t9.00"]}
    for name, lines in files.items():
        (folder / name).write_text("\n".join(lines) + "\n")

# flow list, options, expected exit status: 0 passes, anything else fails
CASES = [
    ("flow_within.tsv", ["--count", "6", "--limit", "3"], 0),
    ("flow_within.tsv", ["--all", "--limit", "3"], 0),
    ("flow_apart.tsv", ["--count", "6", "--limit", "3"], 1),
    ("flow_apart.tsv", ["--all", "--limit", "3"], 1),
    ("flow_unknown_pin.tsv", ["--all", "--limit", "3"], 1),
]


def main():
    with tempfile.TemporaryDirectory() as name:
        run(Path(name))


def run(folder):
    write_cases(folder)
    failed = 0
    for flow, options, expected in CASES:
        result = subprocess.run([sys.executable, str(SCRIPT), str(folder / flow), str(folder / "signoff_ff.tsv"), *options],
                                capture_output=True, text=True)
        passed = result.returncode == 0
        good = passed == (expected == 0)
        failed += not good
        last = (result.stdout.strip().splitlines() or result.stderr.strip().splitlines() or [""])[-1]
        print(f"{'ok  ' if good else 'MISS'} {flow} {' '.join(options)}: exit {result.returncode}, {last}")
    if failed:
        sys.exit(f"{failed} of {len(CASES)} hold-gap cases came out wrong")
    print(f"all {len(CASES)} hold-gap cases came out as expected")


if __name__ == "__main__":
    main()
