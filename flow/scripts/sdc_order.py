#!/usr/bin/env python3
"""Constraints written by write_sdc put in one fixed order, so that one layout always gives the same file"""

import argparse
import re
import sys
from pathlib import Path

# Commands that others refer to keep write_sdc's order at the head of their section. Every other
# constraint sets a value on its own objects, which no order changes, since write_sdc adds each port
# delay with -add_delay and writes no object twice.
DEFINITIONS = ("current_design", "create_clock", "create_generated_clock")
ORDERED = re.compile(r"(set_\w+|group_path)$")


def fail(message):
    print(f"sdc_order: {message}", file=sys.stderr)
    sys.exit(1)


def statements(lines):
    """Comment lines and whole statements, a statement with its continuation lines."""
    items = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip() or line.lstrip().startswith("#"):
            items.append(("comment", [line]))
            index += 1
            continue
        statement = [line]
        while statement[-1].rstrip("\n").endswith("\\"):
            index += 1
            if index == len(lines):
                fail(f"the file ends inside a statement: {statement[0].strip()}")
            statement.append(lines[index])
        items.append(("statement", statement))
        index += 1
    return items


def order(lines, design):
    out = []
    section = []
    counts = {"definitions": 0, "constraints": 0}

    def flush():
        heads = [statement for statement in section if statement[0].split()[0] in DEFINITIONS]
        rest = [statement for statement in section if statement[0].split()[0] not in DEFINITIONS]
        # A constraint sorts by its command, then by the objects it names last, then by its whole text.
        rest.sort(key=lambda statement: (statement[0].split()[0], target(statement), "".join(statement)))
        for statement in heads + rest:
            out.extend(statement)
        counts["definitions"] += len(heads)
        counts["constraints"] += len(rest)
        section.clear()

    for kind, text in statements(lines):
        if kind == "comment":
            flush()
            out.extend(text)
            continue
        command = text[0].split()[0]
        if command not in DEFINITIONS and not ORDERED.match(command):
            fail(f"{command} is no constraint whose place this script knows: {text[0].strip()}")
        if command == "current_design" and design:
            words = text[0].split()
            if len(words) != 2 or len(text) != 1:
                fail(f"current_design line not understood: {text[0].strip()}")
            text = [f"current_design {design}\n"]
        section.append(text)
    flush()
    if design and sum(line.startswith("current_design ") for line in out) != 1:
        fail(f"no single current_design line to name {design}")
    return out, counts


def target(statement):
    """The last word of a statement, or the whole query in brackets that ends it, braces read as quotes."""
    text = "".join(statement).replace("\\\n", " ").rstrip()
    if not text.endswith("]"):
        return text.split()[-1]
    depth = 0
    index = len(text) - 1
    while index >= 0:
        character = text[index]
        if character == "}":
            index = text.rindex("{", 0, index)
        elif character == "]":
            depth += 1
        elif character == "[":
            depth -= 1
            if depth == 0:
                return text[index:]
        index -= 1
    fail(f"brackets not balanced: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=Path, help="file to rewrite in place")
    parser.add_argument("--design", help="name for the current_design line")
    args = parser.parse_args()

    lines = args.sdc.read_text().splitlines(True)
    if lines and not lines[-1].endswith("\n"):
        lines[-1] += "\n"
    out, counts = order(lines, args.design)
    partial = args.sdc.with_name(args.sdc.name + ".partial")
    partial.write_text("".join(out))
    partial.replace(args.sdc)
    print(f"sdc_order: {args.sdc.name} {counts['definitions']} definitions first, {counts['constraints']} constraints in order")


if __name__ == "__main__":
    main()
