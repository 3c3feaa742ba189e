#!/usr/bin/env python3
"""Bad inputs for the release view check, each of which it must refuse."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = ["python3", "flow/scripts/release_check.py"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="design name, which every view's cell carries")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--layout", required=True, type=Path, help="GDS of the final layout that sign-off judged")
    parser.add_argument("--sdc", required=True, type=Path, help="resolved functional constraints at SS")
    parser.add_argument("--signoff", required=True, type=Path, help="report.json of sign-off on the same layout")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # s_axis_tvalid without its input delay
    sdc = args.out / args.sdc.name
    kept = [line for line in args.sdc.read_text().splitlines(True)
            if not re.match(r"set_input_delay .*\[get_ports \{s_axis_tvalid\}\]", line)]
    sdc.write_text("".join(kept))

    # resolved constraints of another design
    other = args.out / f"other_design.{args.sdc.name}"
    other.write_text(re.sub(r"^current_design \S+", "current_design tsurugi_pss_other", args.sdc.read_text(), flags=re.M))

    # sign-off's functional setup slack at SS 5 ps off
    report = json.loads(args.signoff.read_text())
    report["figures"]["setup_slack_func_SS_ns"] += 0.005
    (args.out / "report.json").write_text(json.dumps(report))

    timing = ["timing", "--name", args.name, "--mode", "func", "--corner", "SS", "--views", str(args.views), "--layout",
              str(args.layout), "--logs", str(args.out), "--threads", str(args.threads)]
    # case: command, words of the refusal
    cases = {
        "Liberty pin without a direction": (["liberty", "--name", "tsurugi_pss", "--logs", str(args.out),
                                             str(HERE / "pin_without_direction.lib")], "without a usable direction"),
        "mode constraints that source a file": (["constraints", "--name", args.name, "constraints/tsurugi_pss.func.sdc"],
                                                "which is no SDC command"),
        "resolved constraints of another design": (["constraints", "--name", args.name, str(other)],
                                                   "sets current_design tsurugi_pss_other"),
        "GDS view of another cell name": (["gds", "--name", f"{args.name}_other", "--gds", str(args.views / f"{args.name}.gds"),
                                           "--layout", str(args.layout)], "is not the stream of"),
        "resolved constraints without one set_input_delay": (timing + ["--sdc", str(sdc), "--signoff", str(args.signoff)],
                                                             "unconstrained"),
        "sign-off report 5 ps off": (timing + ["--sdc", str(args.sdc), "--signoff", str(args.out / "report.json")],
                                     "against sign-off's"),
    }
    missed = []
    for name, (command, words) in cases.items():
        result = subprocess.run(CHECK + command, capture_output=True, text=True)
        refused = (result.returncode == 1 and ": FAIL\n" in result.stderr and words in result.stderr
                   and "Traceback" not in result.stderr)
        print(f"{name}: {'refused' if refused else 'NOT REFUSED'}")
        print("  " + "\n  ".join((result.stderr or result.stdout).strip().splitlines()))
        if not refused:
            missed.append(name)
    if len(kept) == len(args.sdc.read_text().splitlines(True)):
        missed.append("no set_input_delay of s_axis_tvalid to remove")
    if missed:
        sys.exit("bad inputs not refused: " + ", ".join(missed))


if __name__ == "__main__":
    main()
