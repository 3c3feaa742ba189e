#!/usr/bin/env python3
"""Hold slack at FF of the flow against sign-off, on sign-off's worst endpoints."""

import argparse
import statistics
import sys
from pathlib import Path


def read_flow(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: not a 'pin<TAB>ps' line: {line!r}")
        slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"{path} lists no endpoint")
    return slacks


# sign-off's endpoint lines: slack, min, hold, ..., slack in ns, endpoint, startpoint
def read_signoff(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] != ["slack", "min", "hold"]:
            continue
        if len(fields) < 6:
            sys.exit(f"{path}: short hold line: {line!r}")
        pin = fields[5]
        value = float(fields[4]) * 1000.0
        slacks[pin] = min(value, slacks.get(pin, value))
    if not slacks:
        sys.exit(f"{path} has no hold slack line")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", type=Path, help="the flow's endpoint list (pin, ps)")
    parser.add_argument("signoff", type=Path, nargs="+", help="sign-off's sta.tsv of each mode at FF")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--window", type=float, default=100.0, help="ps of slack that the flow's list covers")
    parser.add_argument("--all", action="store_true",
                        help="compare on every endpoint of the flow's list, each of which sign-off must time")
    parser.add_argument("--limit", type=float,
                        help="fail when the flow and sign-off differ by more than this many ps on any endpoint")
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    signoff = {}
    for path in arguments.signoff:
        for pin, value in read_signoff(path).items():
            signoff[pin] = min(value, signoff.get(pin, value))

    if arguments.all:
        missing = [pin for pin in flow if pin not in signoff]
        if missing:
            sys.exit(f"{len(missing)} endpoints of the flow's list have no hold slack in sign-off, first {missing[0]}")
        worst = sorted(flow, key=signoff.get)
        arguments.count = len(worst)
    else:
        worst = sorted(signoff, key=signoff.get)[: arguments.count]
    gaps = []
    print(f"{'endpoint':70s} {'flow':>8s} {'sign-off':>8s} {'gap':>7s}")
    for pin in worst:
        if pin not in flow:
            if signoff[pin] < arguments.window:
                sys.exit(f"{pin}: sign-off {signoff[pin]:+.1f} ps, missing from the flow's list within "
                         f"{arguments.window:.0f} ps")
            continue
        gap = flow[pin] - signoff[pin]
        gaps.append(gap)
        print(f"{pin:70s} {flow[pin]:+8.1f} {signoff[pin]:+8.1f} {gap:+7.1f}")
    if len(gaps) < arguments.count:
        sys.exit(f"only {len(gaps)} of sign-off's {arguments.count} worst endpoints compared")
    which = f"the flow's {len(gaps)} listed" if arguments.all else f"sign-off's {len(gaps)} worst"
    summary = (f"Gap on {which} hold endpoints at FF (flow minus sign-off): "
               f"min {min(gaps):+.1f} mean {statistics.mean(gaps):+.1f} max {max(gaps):+.1f} ps; "
               f"sign-off worst {signoff[worst[0]]:+.1f} ps, flow worst {min(flow.values()):+.1f} ps")
    if arguments.limit is not None:
        largest = max(abs(gap) for gap in gaps)
        verdict = "PASS" if largest <= arguments.limit else "MISS"
        summary += f"; {verdict} largest {largest:.1f} ps against {arguments.limit:.1f} ps"
    print(summary)
    if arguments.limit is not None and max(abs(gap) for gap in gaps) > arguments.limit:
        sys.exit(1)


if __name__ == "__main__":
    main()
