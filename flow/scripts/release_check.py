#!/usr/bin/env python3
"""Hand-off views read as an integrator reads them, before make release packs them."""

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
SLACK_TOLERANCE_PS = 1.0
SCRIPTS = Path(__file__).resolve().parent
MARK = "release: "

sys.path.insert(0, str(SCRIPTS))
import view_cell  # noqa: E402


def liberty_views(name):
    return [f"{name}_ss.lib", f"{name}_ff.lib", f"{name}_shift_ss.lib", f"{name}_shift_ff.lib"]


class Failed(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def session(command, env, log, timeout):
    """Runs one tool session and gives its marked lines; any other line that allowed() refuses fails."""
    try:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failed(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        Path(log).write_text(expired.stdout or "")
        raise Failed(f"{command[0]} ran past {timeout} s, log {log}")
    Path(log).write_text(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        raise Failed(f"{command[0]} exited with {result.returncode}, log {log}")
    if f"{MARK}done" not in lines:
        raise Failed(f"{command[0]} stopped before the end of its script, log {log}")
    return lines


def marked(lines, allowed, log):
    found = []
    for line in lines:
        if line.startswith(MARK):
            found.append(line[len(MARK):].split())
        elif line.strip() and not allowed(line):
            raise Failed(f"{line.strip()!r} (log {log})")
    return found


# Liberty views
def check_liberty(path, name, logs):
    log = logs / f"liberty_{path.name}.log"
    lines = session(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "release_liberty.tcl")],
                    {"CHECK_LIBERTY": str(path)}, log, 120)
    # OpenSTA reads a pin without a direction silently, so the directions are read back as well.
    found = marked(lines, lambda line: False, log)
    libraries = [words[1] for words in found if words[0] == "library"]
    cells = [words[1] for words in found if words[0] == "cell"]
    pins = {words[1]: words[2] for words in found if words[0] == "pin"}
    if len(libraries) != 1 or cells != [name]:
        raise Failed(f"{path.name} holds libraries {libraries} and cells {cells}, not one library with {name}")
    odd = sorted(f"{pin} ({direction})" for pin, direction in pins.items()
                 if direction not in {"input", "output", "bidirect", "power", "ground"})
    if odd:
        raise Failed(f"{path.name} has pins without a usable direction: {', '.join(odd)}")
    return {"file": path.name, "library": libraries[0], "pins": pins}


# LEF and supply netlist
def check_layout(lef, supply, name, logs, threads):
    log = logs / "layout.log"
    lines = session(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads),
                     str(SCRIPTS / "release_layout.tcl")],
                    {"CHECK_LEF": str(lef), "CHECK_SUPPLY": str(supply), "CHECK_DESIGN": name}, log, 900)

    # The session reads LEF alone, so OpenROAD notes each master without a Liberty cell.
    def allowed(line):
        return line.startswith("[INFO ") or re.fullmatch(r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell\.", line)

    found = marked(lines, allowed, log)
    ports = {words[1]: words[2] for words in found if words[0] == "port"}
    pins = {words[1]: (words[2], words[3]) for words in found if words[0] == "pin"}
    macro = [words[1:] for words in found if words[0] == "macro"]
    unsupplied = [int(words[1]) for words in found if words[0] == "unsupplied"]
    instances = [int(words[1]) for words in found if words[0] == "instances"]
    if macro != [[name, "BLOCK"]]:
        raise Failed(f"{lef.name} gives macro {macro}, not one BLOCK {name}")
    if len(unsupplied) != 1 or len(instances) != 1:
        raise Failed(f"no supply count or instance count in {log}")
    for name in ["VDD", "VSS"]:
        if name not in ports:
            raise Failed(f"{supply.name} has no {name} port")
    differing = sorted(name for name in set(pins) | set(ports) if pins.get(name, ("",))[0] != ports.get(name))
    if differing:
        raise Failed(f"{lef.name} pins and {supply.name} ports differ at {', '.join(differing[:8])}")
    if unsupplied[0]:
        raise Failed(f"{unsupplied[0]} supply pins of {supply.name} are not on VDD or VSS")
    return {"lef_pins": len(pins), "supply_ports": len(ports), "instances": instances[0], "pins": pins}


# plain SDC
SDC_COMMAND = re.compile(r"(set|current_design|create_clock|create_generated_clock|group_path|set_\w+)$")
SDC_QUERY = re.compile(r"(get_\w+|all_\w+|expr)$")


def check_constraints(path, name):
    """A file that an integrator's tool can read alone: SDC commands only, no file named, no other design."""
    text = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not SDC_COMMAND.match(words[0]):
            raise Failed(f"{Path(path).name} line {number} runs {words[0]}, which is no SDC command")
        if words[0] == "current_design" and words[1:] != [name]:
            raise Failed(f"{Path(path).name} line {number} sets current_design {' '.join(words[1:])}, not {name}")
        for query in re.findall(r"\[\s*([^\s\]]+)", re.sub(r"\{[^{}]*\}", "{}", line)):
            if not SDC_QUERY.match(query):
                raise Failed(f"{Path(path).name} line {number} runs {query}, which is no SDC query")
        for word in words:
            if re.match(r"[{\"]?(/|\./|\.\./|~)", word) or "env(" in word:
                raise Failed(f"{Path(path).name} line {number} names a path or variable outside the file: {word}")
    return {"file": Path(path).name}


# timing
def signoff_figures(report, layout):
    try:
        data = json.loads(Path(report).read_text())
    except (OSError, ValueError) as error:
        raise Failed(f"sign-off report {report} cannot be read: {error}")
    if data.get("verdict") != "PASS":
        raise Failed(f"sign-off report {report} has verdict {data.get('verdict')}")
    layouts = [sha for name, sha in data.get("inputs", {}).items() if name.endswith("/7_eco.gds")]
    if layouts != [digest(layout)]:
        raise Failed(f"sign-off report {report} is of another layout than {layout}")
    return data.get("figures", {})


# layout copy
def check_gds(gds, layout, name):
    """The view is the layout's stream byte for byte but for the name of its top cell, which is the design's."""
    missing = [str(path) for path in (gds, layout) if not path.is_file()]
    if missing:
        raise Failed("missing " + ", ".join(missing))
    data = layout.read_bytes()
    try:
        tops = view_cell.gds_tops(data)
        if len(tops) != 1:
            raise Failed(f"{layout} has the top cells {tops}, not one")
        expected = view_cell.rename_gds(data, tops[0], name)
    except view_cell.Refused as refusal:
        raise Failed(f"{layout}: {refusal}")
    if hashlib.sha256(expected).hexdigest() != digest(gds):
        raise Failed(f"{gds.name} is not the stream of {layout} with its top cell {tops[0]} named {name}")
    return {"file": gds.name, "top": name}


def check_timing(mode, corner, netlist, spef, sdc, name, figures, logs, threads):
    log = logs / f"timing_{mode}_{corner}.log"
    lines = session(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPTS / "release_timing.tcl")],
                    {"CHECK_CORNER": corner, "CHECK_NETLIST": str(netlist), "CHECK_SPEF": str(spef), "CHECK_SDC": str(sdc),
                     "CHECK_DESIGN": name}, log, 1800)
    found = marked(lines, lambda line: False, log)
    unconstrained = [" ".join(words[1:]) for words in found if words[0] == "unconstrained"]
    bounded = [words[2] for words in found if words[0] == "bounded"]
    listed = {words[1] for words in found if words[0] == "listed"}
    if len(listed) != 7:
        raise Failed(f"coverage report incomplete in {log}")
    if unconstrained:
        raise Failed(f"{sdc.name} at {corner}: {len(unconstrained)} unconstrained, {', '.join(unconstrained[:6])}")
    row = {"mode": mode, "corner": corner, "bounded": bounded}
    for side in ["setup", "hold"]:
        values = [words[1] for words in found if words[0] == f"{side}_slack_ps"]
        key = f"{side}_slack_{mode}_{corner}_ns"
        if len(values) != 1 or not re.fullmatch(r"-?\d+(\.\d+)?", values[0]):
            raise Failed(f"no {side} slack in {log}")
        if not isinstance(figures.get(key), (int, float)) or not math.isfinite(figures[key]):
            raise Failed(f"sign-off report has no figure {key}")
        row[f"{side}_archive_ps"] = float(values[0])
        row[f"{side}_signoff_ps"] = figures[key] * 1000
        row[f"{side}_difference_ps"] = row[f"{side}_archive_ps"] - row[f"{side}_signoff_ps"]
    misses = [side for side in ["setup", "hold"] if abs(row[f"{side}_difference_ps"]) > SLACK_TOLERANCE_PS]
    if misses:
        raise Failed(f"{mode} {corner}: " + ", ".join(
            f"{side} {row[f'{side}_archive_ps']:.3f} ps against sign-off's {row[f'{side}_signoff_ps']:.3f} ps" for side in misses))
    return row


# whole set of views
def check_views(args):
    views, resolved, logs, name = args.views, args.constraints, args.logs, args.name
    logs.mkdir(parents=True, exist_ok=True)
    netlist, spef, gds = views / f"{name}.v", views / f"{name}_slow.spef", views / f"{name}.gds"
    sdc_files = {(mode, corner): resolved / f"{name}.{mode}.{corner.lower()}.sdc" for mode in MODES for corner in CORNERS}
    checked = [views / view for view in liberty_views(name)] + [views / f"{name}.lef", views / f"{name}_supply.v",
                                                                 netlist, spef, gds] + list(sdc_files.values()) + args.plain_sdc
    missing = [str(path) for path in checked + [args.layout] if not path.is_file()]
    if missing:
        raise Failed("missing " + ", ".join(missing))
    for path in list(sdc_files.values()) + args.plain_sdc:
        check_constraints(path, name)
    figures = signoff_figures(args.signoff, args.layout)
    check_gds(gds, args.layout, name)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        liberty = [pool.submit(check_liberty, views / view, name, logs) for view in liberty_views(name)]
        layout = pool.submit(check_layout, views / f"{name}.lef", views / f"{name}_supply.v", name, logs, args.threads)
        timing = [pool.submit(check_timing, mode, corner, netlist, spef, sdc_files[mode, corner], name, figures, logs,
                              args.threads) for mode, corner in sdc_files]
        problems = []
        for future in liberty + [layout] + timing:
            try:
                future.result()
            except Failed as failure:
                problems.append(str(failure))
        if problems:
            raise Failed("\n  ".join(problems))
    liberty = [future.result() for future in liberty]
    layout = layout.result()

    # The four Liberty views and the LEF describe one set of signal pins.
    first = liberty[0]
    for other in liberty[1:]:
        if other["pins"] != first["pins"]:
            raise Failed(f"{other['file']} and {first['file']} differ in their pins")
    lef_signals = {name: io.lower().replace("inout", "bidirect") for name, (io, use) in layout["pins"].items() if use == "SIGNAL"}
    liberty_signals = {name: direction for name, direction in first["pins"].items() if name in lef_signals or
                       name not in layout["pins"]}
    if lef_signals != liberty_signals:
        differing = sorted(set(lef_signals.items()) ^ set(liberty_signals.items()))
        raise Failed(f"LEF and Liberty signal pins differ: {differing[:6]}")

    return {
        "files": {str(path): digest(path) for path in checked},
        "liberty": [{"file": view["file"], "library": view["library"], "pins": len(view["pins"])} for view in liberty],
        "layout": {key: layout[key] for key in ["lef_pins", "supply_ports", "instances"]},
        "timing": [future.result() for future in timing],
        "signoff": str(args.signoff),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views", help="every check, with a result file for release.py")
    views.add_argument("--name", required=True, help="design name, which every view's cell carries")
    views.add_argument("--views", required=True, type=Path)
    views.add_argument("--layout", required=True, type=Path, help="GDS of the final layout that sign-off judged")
    views.add_argument("--constraints", required=True, type=Path, help="folder of the resolved mode constraints")
    views.add_argument("--plain-sdc", nargs="*", default=[], type=Path, help="further SDC files of the archive")
    views.add_argument("--signoff", required=True, type=Path, help="report.json of sign-off on the same layout")
    views.add_argument("--logs", required=True, type=Path)
    views.add_argument("--result", required=True, type=Path)
    views.add_argument("--threads", type=int, default=3)
    views.add_argument("--jobs", type=int, default=2, help="tool sessions at once")
    liberty = commands.add_parser("liberty", help="Liberty files alone")
    liberty.add_argument("files", nargs="+", type=Path)
    liberty.add_argument("--name", required=True)
    liberty.add_argument("--logs", required=True, type=Path)
    constraints = commands.add_parser("constraints", help="SDC files alone, read for sources and paths")
    constraints.add_argument("files", nargs="+", type=Path)
    constraints.add_argument("--name", required=True)
    gds = commands.add_parser("gds", help="the GDS view against the layout's stream")
    gds.add_argument("--name", required=True)
    gds.add_argument("--gds", required=True, type=Path)
    gds.add_argument("--layout", required=True, type=Path)
    timing = commands.add_parser("timing", help="one mode and corner against sign-off")
    timing.add_argument("--name", required=True)
    timing.add_argument("--mode", required=True, choices=MODES)
    timing.add_argument("--corner", required=True, choices=CORNERS)
    timing.add_argument("--views", required=True, type=Path)
    timing.add_argument("--layout", required=True, type=Path)
    timing.add_argument("--sdc", required=True, type=Path)
    timing.add_argument("--signoff", required=True, type=Path)
    timing.add_argument("--logs", required=True, type=Path)
    timing.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    try:
        if args.command == "views":
            result = check_views(args)
            args.result.parent.mkdir(parents=True, exist_ok=True)
            args.result.write_text(json.dumps(result, indent=1) + "\n")
            for row in result["timing"]:
                print(f"{row['mode']:5} {row['corner']}  setup {row['setup_archive_ps']:9.3f} ps "
                      f"(sign-off {row['setup_signoff_ps']:9.3f})  hold {row['hold_archive_ps']:8.3f} ps "
                      f"(sign-off {row['hold_signoff_ps']:8.3f})")
        elif args.command == "liberty":
            args.logs.mkdir(parents=True, exist_ok=True)
            for path in args.files:
                check_liberty(path, args.name, args.logs)
        elif args.command == "constraints":
            for path in args.files:
                check_constraints(path, args.name)
        elif args.command == "gds":
            check_gds(args.gds, args.layout, args.name)
        elif args.command == "timing":
            args.logs.mkdir(parents=True, exist_ok=True)
            figures = signoff_figures(args.signoff, args.layout)
            row = check_timing(args.mode, args.corner, args.views / f"{args.name}.v", args.views / f"{args.name}_slow.spef",
                               args.sdc, args.name, figures, args.logs, args.threads)
            print(json.dumps(row))
    except Failed as failure:
        sys.exit(f"release_check.py {args.command}: FAIL\n  {failure}")
    print(f"release_check.py {args.command}: pass")


if __name__ == "__main__":
    main()
