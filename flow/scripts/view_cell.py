#!/usr/bin/env python3
"""Top cell of a hand-off view under the design's own name, for LEF, Verilog, SPEF, SDC and GDS"""

import argparse
import re
import struct
import sys
from pathlib import Path

# GDS record types
STRNAME = 0x06
SNAME = 0x12
ENDLIB = 0x04


class Refused(Exception):
    pass


def fail(message):
    print(f"view_cell: {message}", file=sys.stderr)
    sys.exit(1)


def one(pattern, text, what, cell):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise Refused(f"{len(found)} {what} of {cell} found, and one is needed")


# text views
def rename_lef(text, cell, name):
    one(rf"^MACRO {re.escape(cell)}\s*$", text, "MACRO lines", cell)
    one(rf"^END {re.escape(cell)}\s*$", text, "END lines", cell)
    if re.search(rf"^MACRO (?!{re.escape(cell)}\s*$)", text, re.M):
        raise Refused(f"the LEF holds a macro besides {cell}")
    text = re.sub(rf"^MACRO {re.escape(cell)}(\s*)$", rf"MACRO {name}\1", text, flags=re.M)
    text = re.sub(rf"^(\s*FOREIGN) {re.escape(cell)} ", rf"\1 {name} ", text, flags=re.M)
    return re.sub(rf"^END {re.escape(cell)}(\s*)$", rf"END {name}\1", text, flags=re.M)


def rename_verilog(text, cell, name):
    one(rf"^module {re.escape(cell)} \(", text, "module headers", cell)
    if len(re.findall(r"^module ", text, re.M)) != 1:
        raise Refused("the netlist holds more than one module")
    return re.sub(rf"^module {re.escape(cell)} \(", f"module {name} (", text, flags=re.M)


def rename_sdc(text, cell, name):
    one(rf"^current_design {re.escape(cell)}\s*$", text, "current_design lines", cell)
    return re.sub(rf"^current_design {re.escape(cell)}(\s*)$", rf"current_design {name}\1", text, flags=re.M)


# A SPEF's header carries the time of extraction, which would make two builds of one layout differ, so its
# date is written empty.
def rename_spef(path, cell, name):
    partial = path.with_name(path.name + ".partial")
    with open(path, "rb") as source, open(partial, "wb") as target:
        header = []
        for line in source:
            header.append(line)
            if line.startswith(b"*NAME_MAP") or line.startswith(b"*PORTS") or line.startswith(b"*D_NET") or len(header) > 40:
                break
        text = b"".join(header).decode()
        one(rf'^\*DESIGN "{re.escape(cell)}"\s*$', text, "*DESIGN lines", cell)
        one(r'^\*DATE ".*"\s*$', text, "*DATE lines", cell)
        text = re.sub(rf'^\*DESIGN "{re.escape(cell)}"', f'*DESIGN "{name}"', text, flags=re.M)
        text = re.sub(r'^\*DATE ".*"', '*DATE ""', text, flags=re.M)
        target.write(text.encode())
        while block := source.read(1 << 24):
            target.write(block)
    partial.replace(path)


# GDS
def gds_string(body):
    return body.rstrip(b"\0").decode("ascii")


def gds_record(kind, text):
    body = text.encode("ascii")
    if len(body) % 2:
        body += b"\0"
    return struct.pack(">HBB", len(body) + 4, kind, 0x06) + body


def records(data):
    """Offset, length and type of each record up to the end of the library."""
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise Refused(f"the stream ends inside a record header at byte {index}")
        length, kind = struct.unpack_from(">HB", data, index)
        if length < 4 or index + length > len(data):
            raise Refused(f"record of {length} bytes at byte {index} does not fit the stream")
        yield index, length, kind
        if kind == ENDLIB:
            return
        index += length
    raise Refused("the stream has no end of library")


def gds_tops(data):
    """Structures that no other structure references."""
    structures = []
    referenced = set()
    for index, length, kind in records(data):
        if kind == STRNAME:
            structures.append(gds_string(data[index + 4:index + length]))
        elif kind == SNAME:
            referenced.add(gds_string(data[index + 4:index + length]))
    return [structure for structure in structures if structure not in referenced]


def rename_gds(data, cell, name):
    """The stream with structure cell, and every reference to it, renamed, every other byte as it was."""
    pieces = []
    start = 0
    structures = []
    referenced = set()
    for index, length, kind in records(data):
        if kind not in (STRNAME, SNAME):
            continue
        found = gds_string(data[index + 4:index + length])
        if kind == STRNAME:
            structures.append(found)
        else:
            referenced.add(found)
        if found == cell:
            pieces += [data[start:index], gds_record(kind, name)]
            start = index + length
    pieces.append(data[start:])
    if structures.count(cell) != 1:
        raise Refused(f"{structures.count(cell)} structures named {cell} found, and one is needed")
    if name != cell and name in structures:
        raise Refused(f"the stream already holds a structure named {name}")
    tops = [structure for structure in structures if structure not in referenced]
    if tops != [cell]:
        raise Refused(f"the stream's top structures are {tops}, not {cell} alone")
    return b"".join(pieces)


def rename(path, cell, name):
    suffix = Path(path.name.removesuffix(".new")).suffix
    if suffix == ".gds":
        data = rename_gds(path.read_bytes(), cell, name)
        partial = path.with_name(path.name + ".partial")
        partial.write_bytes(data)
        partial.replace(path)
    elif suffix == ".spef":
        rename_spef(path, cell, name)
    elif suffix in (".lef", ".v", ".sdc"):
        rewrite = {".lef": rename_lef, ".v": rename_verilog, ".sdc": rename_sdc}[suffix]
        text = rewrite(path.read_text(), cell, name)
        partial = path.with_name(path.name + ".partial")
        partial.write_text(text)
        partial.replace(path)
    else:
        raise Refused(f"{path.name} is no LEF, Verilog, SPEF, SDC or GDS file")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", type=Path, help="view to rewrite in place")
    parser.add_argument("--cell", required=True, help="top cell as the layout names it")
    parser.add_argument("--name", required=True, help="name of the design that the view is handed off as")
    args = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z_]\w*", args.name):
        fail(f"{args.name} is no plain cell name")
    try:
        rename(args.view, args.cell, args.name)
    except Refused as refusal:
        fail(f"{args.view.name}: {refusal}")
    print(f"view_cell: {args.view.name} top cell {args.cell} written as {args.name}")


if __name__ == "__main__":
    main()
