"""Every instance of a supply netlist on the block's VDD and VSS ports"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1"}
SUPPLIES = ("VDD", "VSS")


def fail(message):
    print(f"check_supply_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def name(token):
    return token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token == "endmodule" and not statement:
            yield [token]
            continue
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        fail(f"netlist ends inside a statement: {' '.join(statement[:8])}")


def connections(tokens, instance):
    if len(tokens) < 2 or tokens[0] != "(" or tokens[-1] != ")":
        fail(f"instance {instance} has no connection list")
    pins = {}
    body = tokens[1:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
            fail(f"instance {instance} connects by position or in a form this check does not read")
        pin = name(body[index + 1])
        depth = 0
        net = []
        index += 2
        while True:
            if index == len(body):
                fail(f"instance {instance} pin {pin} is not closed")
            token = body[index]
            if token == "(":
                depth += 1
                if depth > 1:
                    net.append(token)
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
                net.append(token)
            else:
                net.append(token)
            index += 1
        pins[pin] = [name(token) for token in net]
        index += 1
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instances", required=True, type=int, help="instances the layout puts in this netlist")
    args = parser.parse_args()

    ports = []
    directions = {}
    modules = 0
    instances = 0
    unconnected = []
    for statement in statements(args.netlist.read_text()):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            modules += 1
            if modules > 1 or name(statement[1]) != args.module:
                fail(f"expected the one module {args.module}, found module {name(statement[1])}")
            ports = [name(token) for token in statement[3:-1] if token != ","]
        elif head == "endmodule":
            continue
        elif head in DECLARATIONS:
            if head in ("input", "output", "inout"):
                for token in statement[1:]:
                    if name(token) in SUPPLIES:
                        directions[name(token)] = head
            elif head == "assign" and any(name(token) in SUPPLIES for token in statement):
                fail(f"a supply net is assigned: {' '.join(statement)}")
        else:
            if modules != 1 or len(statement) < 3:
                fail(f"statement not understood: {' '.join(statement[:8])}")
            instance = name(statement[1])
            pins = connections(statement[2:], instance)
            instances += 1
            for supply in SUPPLIES:
                if pins.get(supply) != [supply]:
                    unconnected.append(f"{instance}.{supply} on {' '.join(pins.get(supply, ['nothing']))}")

    if modules != 1:
        fail(f"no module {args.module} found")
    for supply in SUPPLIES:
        if supply not in ports or directions.get(supply) not in ("inout", "input"):
            fail(f"{supply} is not a port of {args.module}")
    if unconnected:
        fail(f"{len(unconnected)} supply pins not on their port: " + "; ".join(unconnected[:5]))
    if instances != args.instances:
        fail(f"{instances} instances in the netlist, {args.instances} in the layout")
    print(f"check_supply_netlist: {instances} instances, each with VDD on port VDD and VSS on port VSS")


if __name__ == "__main__":
    main()
