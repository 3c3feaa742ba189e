#!/usr/bin/env python3
# Functional ECO patch from a base and a revision synthesized netlist, applied to the base's final netlist

import argparse
import hashlib
import json
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "signoff" / "checks"))
import liberty  # noqa: E402
import netlist  # noqa: E402

PREFIX = "eco1"
BIASES = (0.5, 0.1, 0.9, 0.25, 0.75)
PATTERNS_PER_BIAS = 4096
SEED = 1
INDEXED = re.compile(r"^(.*)\[(\d+)\]$")
TYPE_RANGE = re.compile(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)", re.DOTALL)


class PatchError(Exception):
    pass


class MacroView:
    def __init__(self, name, path):
        with open(path) as handle:
            ranges = {match.group(1): (int(match.group(2)), int(match.group(3))) for match in TYPE_RANGE.finditer(handle.read())}
        group = liberty.read_library(path, {name}).get(name)
        if group is None:
            raise PatchError(f"{path} has no cell {name}")
        self.name = name
        self.directions = {}
        self.ranges = {}
        for pin in group.all("pin") + group.all("bus"):
            self.directions[pin.names[0]] = pin.attributes.get("direction")
            if pin.kind == "bus":
                bus_type = pin.attributes.get("bus_type")
                if bus_type not in ranges:
                    raise PatchError(f"{name} bus {pin.names[0]} has the unknown type {bus_type}")
                self.ranges[pin.names[0]] = ranges[bus_type]


class Design:
    def __init__(self, path, label):
        self.path = path
        self.label = label
        try:
            self.top = netlist.top_module(netlist.read(path))
        except (OSError, netlist.NetlistError) as error:
            raise PatchError(f"{label} netlist {path}: {error}")
        self.aliases = netlist.Aliases(self.top)
        self.read_views()

        # Connections and drivers
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for bit in self.top.port_bits("input"):
            self.drive(self.find(bit), ("port", bit))
        self.output_ports = {bit: self.find(bit) for bit in self.top.port_bits("output")}
        for instance in self.top.instances:
            outputs = self.output_pins(instance)
            connections = []
            for pin, bits in instance.pins.items():
                for pin_bit, bit in zip(self.pin_bits(instance, pin, bits), bits):
                    root = self.find(bit)
                    connections.append((pin_bit, root))
                    if pin_bit in outputs:
                        self.drive(root, (instance, pin_bit))
                    else:
                        self.loads.setdefault(root, []).append((instance, pin_bit))
            self.pins[instance.name] = connections

        # Instance roles
        self.registers = {}
        self.gates = []
        self.macros = {}
        self.others = {}
        for instance in self.top.instances:
            view = self.views.get(instance.cell)
            if instance.cell in self.macro_views:
                self.macros[instance.name] = instance
            elif view is None:
                continue
            elif view.flops:
                names = set(view.inputs) | set(view.outputs)
                if not {"CLK", "D", "QN"} <= names or view.outputs != ["QN"]:
                    raise PatchError(f"{label} register {instance.name} is a {instance.cell}, which has no D, CLK and single QN")
                self.registers[instance.name] = instance
            elif view.sequential:
                self.others[instance.name] = instance
            elif view.outputs:
                self.gates.append(instance)
        self.gate_set = set(self.gates)

    def read_views(self):
        kit_cells = {instance.cell for instance in self.top.instances if liberty.KIT_CELL.match(instance.cell)}
        try:
            self.views = {name: liberty.CellView(group) for name, group in liberty.read_cells(kit_cells).items()}
        except liberty.LibertyError as error:
            raise PatchError(f"{self.label} netlist: {error}")
        self.macro_views = {}
        for cell in sorted({instance.cell for instance in self.top.instances} - kit_cells):
            path = os.path.join(liberty.KIT_LIBERTY, f"{cell}.lib")
            if not os.path.exists(path):
                raise PatchError(f"{self.label} netlist: no Liberty for the cell {cell} ({path})")
            self.macro_views[cell] = MacroView(cell, path)

        # Taps, fillers and decaps have no Liberty and no connections
        connected = {instance.cell for instance in self.top.instances if any(instance.pins.values())}
        self.physical = {name for name in kit_cells if name not in self.views and name not in connected}
        missing = sorted(kit_cells - set(self.views) - self.physical)
        if missing:
            raise PatchError(f"{self.label} netlist: no Liberty for {', '.join(missing)}")

    def find(self, bit):
        return self.aliases.find(bit)

    def drive(self, root, driver):
        if root in self.drivers:
            raise PatchError(f"{self.label} netlist: net {root} has two drivers")
        self.drivers[root] = driver

    def output_pins(self, instance):
        view = self.views.get(instance.cell)
        if view is not None:
            return set(view.outputs)
        macro = self.macro_views.get(instance.cell)
        if macro is None:
            return set()
        return {pin_bit for pin, direction in macro.directions.items() if direction == "output"
                for pin_bit in self.pin_bits(instance, pin, instance.pins.get(pin, []))}

    def pin_bits(self, instance, pin, bits):
        view = self.views.get(instance.cell)
        if view is not None:
            if pin not in view.inputs and pin not in view.outputs:
                raise PatchError(f"{self.label} netlist: {instance.cell} {instance.name} has no pin {pin}")
            if len(bits) > 1:
                raise PatchError(f"{self.label} netlist: {instance.name} pin {pin} has {len(bits)} bits")
            return [pin] * len(bits)
        macro = self.macro_views.get(instance.cell)
        if macro is None:
            raise PatchError(f"{self.label} netlist: {instance.cell} {instance.name} has connections but no Liberty")
        if pin not in macro.directions:
            raise PatchError(f"{self.label} netlist: {instance.cell} {instance.name} has no pin {pin}")
        if pin not in macro.ranges:
            if len(bits) > 1:
                raise PatchError(f"{self.label} netlist: {instance.name} pin {pin} has {len(bits)} bits")
            return [pin] * len(bits)
        first, last = macro.ranges[pin]
        if bits and len(bits) != abs(first - last) + 1:
            raise PatchError(f"{self.label} netlist: {instance.name} bus {pin} has {len(bits)} bits, not {abs(first - last) + 1}")
        step = -1 if first >= last else 1
        return [f"{pin}[{first + step * index}]" for index in range(len(bits))]

    def pin_net(self, instance, pin):
        for pin_bit, root in self.pins[instance.name]:
            if pin_bit == pin:
                return root
        return None

    def d_net(self, name):
        root = self.pin_net(self.registers[name], "D")
        if root is None:
            raise PatchError(f"{self.label} register {name} has no D connection")
        return root

    def gate_order(self):
        # Gates in topological order: drivers before loads
        pending = {}
        waiting = {}
        for gate in self.gates:
            sources = {self.drivers[root][0].name for pin, root in self.pins[gate.name]
                       if pin in self.views[gate.cell].inputs and root in self.drivers
                       and self.drivers[root][0] != "port" and self.drivers[root][0] in self.gate_set}
            pending[gate.name] = len(sources)
            for source in sources:
                waiting.setdefault(source, []).append(gate)
        order = [gate for gate in self.gates if pending[gate.name] == 0]
        for gate in order:
            for load in waiting.get(gate.name, []):
                pending[load.name] -= 1
                if pending[load.name] == 0:
                    order.append(load)
        if len(order) != len(self.gates):
            looped = sorted(name for name, count in pending.items() if count)
            raise PatchError(f"{self.label} netlist: combinational loop through {', '.join(looped[:5])}")
        return order


def generated(name):
    return name.startswith("_")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Random simulation
class Stimulus:
    def __init__(self, patterns, seed):
        self.patterns = patterns
        self.seed = seed
        self.words = patterns * len(BIASES) // 64
        self.zeros = np.zeros(self.words, dtype=np.uint64)
        self.ones = ~self.zeros
        self.cache = {}

    def leaf(self, key):
        # Each leaf's words come from its own key, so both netlists and every pass see the same words
        if key not in self.cache:
            digest = hashlib.sha256(f"{self.seed}/{key}".encode()).digest()
            generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
            bits = np.concatenate([generator.random(self.patterns) < bias for bias in BIASES])
            self.cache[key] = np.packbits(bits).view(np.uint64)
        return self.cache[key]


def evaluate(node, values, stimulus):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return stimulus.ones if node[1] else stimulus.zeros
    if kind == "not":
        return ~evaluate(node[1], values, stimulus)
    left = evaluate(node[1], values, stimulus)
    right = evaluate(node[2], values, stimulus)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def simulate(design, order, register_key, stimulus):
    values = {}
    for root, driver in design.drivers.items():
        source, pin = driver
        if source == "port":
            values[root] = stimulus.leaf(("port", pin))
        elif source.name in design.registers:
            values[root] = stimulus.leaf(register_key(source.name))
        elif source.name in design.macros:
            values[root] = stimulus.leaf(("macro", source.name, pin))
        elif source.name in design.others:
            values[root] = stimulus.leaf(("sequential", source.name, pin))

    for gate in order:
        view = design.views[gate.cell]
        inputs = {}
        for pin, root in design.pins[gate.name]:
            if pin in view.inputs:
                inputs[pin] = net_words(design, values, root, stimulus, gate.name)
        for pin, root in design.pins[gate.name]:
            if pin in view.outputs:
                function = view.functions.get(pin)
                if function is None:
                    raise PatchError(f"{design.label} netlist: {gate.cell} output {pin} has no function")
                try:
                    values[root] = evaluate(function, inputs, stimulus)
                except KeyError as error:
                    raise PatchError(f"{design.label} netlist: {gate.name} leaves the input {error} unconnected")
    return values


def net_words(design, values, root, stimulus, reader):
    if root in ("1'b0", "1'b1"):
        return stimulus.ones if root == "1'b1" else stimulus.zeros
    if root not in values:
        raise PatchError(f"{design.label} netlist: {reader} reads the undriven net {root}")
    return values[root]


def match_generated(base, revision, base_order, revision_order, stimulus):
    base_pending = sorted(name for name in base.registers if generated(name))
    revision_pending = sorted(name for name in revision.registers if generated(name))
    pairs = {}

    # Registers not matched yet get words of their own on each side
    def base_key(name):
        if generated(name) and name not in pairs.values():
            return ("base", name)
        return ("register", name)

    def revision_key(name):
        if name in pairs:
            return ("register", pairs[name])
        if not generated(name) and name in base.registers:
            return ("register", name)
        return ("revision", name)

    while True:
        base_values = simulate(base, base_order, base_key, stimulus)
        revision_values = simulate(revision, revision_order, revision_key, stimulus)
        signatures = {}
        for name in base_pending:
            signatures.setdefault(net_words(base, base_values, base.d_net(name), stimulus, name).tobytes(), []).append(name)
        found = {}
        for name in revision_pending:
            candidates = signatures.get(net_words(revision, revision_values, revision.d_net(name), stimulus, name).tobytes(), [])
            if len(candidates) > 1:
                raise PatchError(f"generated-name register {name} of the revision matches {len(candidates)} base registers by function: {', '.join(candidates)}")
            if candidates:
                found[name] = candidates[0]
        claimed = [base_name for base_name, count in Counter(found.values()).items() if count > 1]
        if claimed:
            twins = sorted(name for name, base_name in found.items() if base_name == claimed[0])
            raise PatchError(f"generated-name register {claimed[0]} of the base matches {len(twins)} revision registers by function: {', '.join(twins)}")
        if not found:
            break
        pairs.update(found)
        base_pending = [name for name in base_pending if name not in found.values()]
        revision_pending = [name for name in revision_pending if name not in found]

    if revision_pending:
        raise PatchError(f"generated-name register {revision_pending[0]} of the revision matches no base register by function"
                         f" (base registers left: {', '.join(base_pending) or 'none'})")
    if base_pending:
        raise PatchError(f"generated-name register {base_pending[0]} of the base matches no revision register by function")
    return pairs, base_values, revision_values


# Cones
def reaches(design, order, sources):
    # Nets whose logic reads any of the named registers
    reached = {root for root, driver in design.drivers.items() if driver[0] != "port" and driver[0].name in sources}
    for gate in order:
        view = design.views[gate.cell]
        if any(pin in view.inputs and root in reached for pin, root in design.pins[gate.name]):
            reached.update(root for pin, root in design.pins[gate.name] if pin in view.outputs)
    return reached


def leaf_of(design, root, owner, base_name):
    # NETREF of a cone leaf, or None for a net that a gate drives
    if root.startswith("1'b"):
        raise PatchError(f"the cone of {owner} reads the constant {root}, which a patch cannot carry: constants come from tie cells")
    driver = design.drivers.get(root)
    if driver is None:
        raise PatchError(f"the cone of {owner} reads the undriven net {root}")
    source, pin = driver
    if source == "port":
        return {"port": pin}
    if source.name in design.registers:
        return {"register": base_name(source.name)}
    if source.name in design.macros:
        return {"macro": source.name, "pin": pin}
    if source.name in design.others:
        raise PatchError(f"the cone of {owner} reaches {source.cell} {source.name}, which is neither a gate nor a register")
    return None


def copy_cones(revision, names, base_name):
    # Each revision gate once, numbered in the order a depth-first walk from the sorted registers finishes it
    cells = {}
    nets = {}
    cone_of = {}
    for name in names:
        cone = set()
        stack = [(revision.d_net(name), False)]
        while stack:
            root, done = stack.pop()
            if leaf_of(revision, root, name, base_name) is not None:
                continue
            gate = revision.drivers[root][0]
            if done:
                if gate.name not in cells:
                    cells[gate.name] = len(cells)
                    for pin, output in sorted(revision.pins[gate.name]):
                        if pin in revision.views[gate.cell].outputs:
                            nets[output] = len(nets)
                continue
            if gate.name in cone:
                continue
            cone.add(gate.name)
            stack.append((root, True))
            view = revision.views[gate.cell]
            inputs = sorted(((pin, net) for pin, net in revision.pins[gate.name] if pin in view.inputs), reverse=True)
            connected = {pin for pin, net in inputs}
            if set(view.inputs) - connected:
                raise PatchError(f"revision gate {gate.name} in the cone of {name} leaves {', '.join(sorted(set(view.inputs) - connected))} unconnected")
            stack.extend((net, False) for pin, net in inputs)
        cone_of[name] = cone
    return cells, nets, cone_of


def net_ref(revision, root, nets, owner, base_name):
    if root in nets:
        return {"new": f"{PREFIX}_net_{nets[root]}"}
    return leaf_of(revision, root, owner, base_name)


# Final netlist
def check_leaf(final, ref, owner):
    if "register" in ref:
        if ref["register"] not in final.registers:
            raise PatchError(f"a cone that reaches a register that the base lacks: {ref['register']} is not a register of the final netlist"
                             f" (reached from {owner})")
        return final.pin_net(final.registers[ref["register"]], "QN")
    if "port" in ref:
        match = INDEXED.match(ref["port"])
        port = match.group(1) if match and match.group(1) in final.top.ranges else ref["port"]
        if final.top.directions.get(port) != "input" or ref["port"] not in final.top.bits_of(port):
            raise PatchError(f"a cone that reaches a port that the base lacks: {ref['port']} is not an input of the final netlist (reached from {owner})")
        root = final.find(ref["port"])

        # The layout stage reads a port behind its one buffer, as the base's logic does, so keep that buffer
        loads = final.loads.get(root, [])
        buffer = loads[0][0] if len(loads) == 1 else None
        if buffer in final.gate_set and final.views[buffer.cell].single_input_polarity() == 0:
            return final.pin_net(buffer, final.views[buffer.cell].outputs[0])
        return root
    macro = final.macros.get(ref["macro"])
    if macro is None:
        raise PatchError(f"a cone that reaches a macro that the base lacks: {ref['macro']} is not a macro of the final netlist (reached from {owner})")
    root = final.pin_net(macro, ref["pin"])
    if root is None:
        raise PatchError(f"a cone that reaches a macro pin that the base lacks: {ref['macro']} pin {ref['pin']} (reached from {owner})")
    return root


def sweep(final, changed, removed, kept):
    # Dead gates of the final netlist once the changed registers' D pins are free and the removed registers gone
    loads = Counter()
    for instance in final.top.instances:
        if instance.name in removed:
            continue
        outputs = final.output_pins(instance)
        for pin, root in final.pins[instance.name]:
            if pin not in outputs and not (pin == "D" and instance.name in changed):
                loads[root] += 1
    for root in list(final.output_ports.values()) + list(kept):
        loads[root] += 1

    def unloaded(gate):
        return all(loads[root] == 0 for pin, root in final.pins[gate.name] if pin in final.views[gate.cell].outputs)

    dead = set()
    queue = [gate for gate in final.gates if unloaded(gate)]
    while queue:
        gate = queue.pop()
        if gate.name in dead:
            continue
        dead.add(gate.name)
        view = final.views[gate.cell]
        for pin, root in final.pins[gate.name]:
            if pin in view.outputs:
                continue
            loads[root] -= 1
            driver = final.drivers.get(root)
            if loads[root] == 0 and driver and driver[0] != "port" and driver[0] in final.gate_set and unloaded(driver[0]):
                queue.append(driver[0])
    return dead


def old_cone(final, root, dead):
    cone = set()
    stack = [root]
    while stack:
        driver = final.drivers.get(stack.pop())
        if not driver or driver[0] == "port" or driver[0].name not in dead or driver[0].name in cone:
            continue
        gate = driver[0]
        cone.add(gate.name)
        stack.extend(net for pin, net in final.pins[gate.name] if pin in final.views[gate.cell].inputs)
    return cone


# Registers
def clock_like(revision, name, candidates):
    clock = revision.pin_net(revision.registers[name], "CLK")
    peers = sorted(other for other in candidates if revision.pin_net(revision.registers[other], "CLK") == clock)
    if not peers:
        raise PatchError(f"added register {name} shares its clock net {clock} with no matched register")
    match = INDEXED.match(name)
    if match:
        same_stem = [(abs(int(found.group(2)) - int(match.group(2))), int(found.group(2)), other) for other in peers
                     for found in [INDEXED.match(other)] if found and found.group(1) == match.group(1)]
        if same_stem:
            return min(same_stem)[2]
    return peers[0]


def unit_of(name, top):
    return name.rsplit(".", 1)[0] if "." in name else top


def compare_endpoints(base, revision, base_name, base_values, revision_values, stimulus, reached):
    # Pins that no register's D covers: output ports and the inputs of macros, clock gates and registers but D
    differing = []
    keys = []
    for bit, root in revision.output_ports.items():
        keys.append((f"output port {bit}", root, base.output_ports.get(bit)))
    for name in sorted(set(revision.macros) | set(revision.others) | set(revision.registers)):
        instance = revision.registers.get(name) or revision.macros.get(name) or revision.others.get(name)
        if name in revision.registers:
            if base_name(name) not in base.registers:
                continue
            counterpart = base.registers[base_name(name)]
        else:
            counterpart = base.macros.get(name) or base.others.get(name)
        outputs = revision.output_pins(instance)
        for pin, root in revision.pins[name]:
            if pin in outputs or (pin == "D" and name in revision.registers):
                continue
            keys.append((f"{instance.cell} {name} pin {pin}", root,
                         base.pin_net(counterpart, pin) if counterpart is not None and counterpart.cell == instance.cell else None))
    for name in sorted((set(base.macros) | set(base.others)) - set(revision.macros) - set(revision.others)):
        keys.append((f"{name}, which the revision lacks", None, None))
    for label, root, base_root in keys:
        if base_root is None or root in reached:
            differing.append(label)
            continue
        words = net_words(revision, revision_values, root, stimulus, label)
        if not np.array_equal(words, net_words(base, base_values, base_root, stimulus, label)):
            differing.append(label)
    if differing:
        raise PatchError(f"the revision changes {len(differing)} endpoints that are not register inputs, which a patch cannot carry: "
                         + ", ".join(differing[:5]))
    return len(keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base design's synthesized netlist")
    parser.add_argument("--revision", required=True, help="revision's synthesized netlist")
    parser.add_argument("--final", required=True, help="base design's final netlist")
    parser.add_argument("--out", required=True, help="patch JSON")
    parser.add_argument("--summary", required=True, help="patch summary text")
    parser.add_argument("--patterns", type=int, default=PATTERNS_PER_BIAS, help="random patterns per bias, a multiple of 64")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()
    if arguments.patterns <= 0 or arguments.patterns % 64:
        parser.error("--patterns must be a positive multiple of 64")
    try:
        run(arguments)
    except (PatchError, OSError) as error:
        sys.exit(f"eco_patch: {error}")


def run(arguments):
    start = time.time()
    base = Design(arguments.base, "base")
    revision = Design(arguments.revision, "revision")
    final = Design(arguments.final, "final")
    print(f"eco_patch: read three netlists in {time.time() - start:.1f} s", flush=True)

    taken = [name for name in final.pins if name.startswith(f"{PREFIX}_")]
    taken += [root for connections in final.pins.values() for pin, root in connections if root.startswith(f"{PREFIX}_")]
    if taken:
        raise PatchError(f"the final netlist already has {taken[0]}, a name that the patch gives its own cells and nets")

    # Register matching
    stimulus = Stimulus(arguments.patterns, arguments.seed)
    revision_order = revision.gate_order()
    pairs, base_values, revision_values = match_generated(base, revision, base.gate_order(), revision_order, stimulus)
    matched = {name: name for name in revision.registers if not generated(name) and name in base.registers}
    matched.update(pairs)
    added = sorted(name for name in revision.registers if name not in matched)
    removed = sorted(set(base.registers) - set(matched.values()))

    def base_name(name):
        return matched.get(name, name)

    # Classification
    reached = reaches(revision, revision_order, set(added))
    reasons = {}
    for name in sorted(matched):
        if revision.d_net(name) in reached:
            reasons[name] = "reads an added register"
    compared = 0
    steady = []
    for name in sorted(matched):
        if name in reasons:
            continue
        compared += 1
        revision_words = net_words(revision, revision_values, revision.d_net(name), stimulus, name)
        base_words = net_words(base, base_values, base.d_net(matched[name]), stimulus, matched[name])
        if not np.array_equal(revision_words, base_words):
            reasons[name] = "differs in simulation"
        elif not revision_words.any() or not (~revision_words).any():
            steady.append(name)
    endpoints = compare_endpoints(base, revision, base_name, base_values, revision_values, stimulus, reached)
    biases = ", ".join(f"{bias:g}" for bias in BIASES)
    print(f"eco_patch: compared {compared} registers' D inputs in {stimulus.words * 64} random patterns"
          f" ({arguments.patterns} at each P(1) of {biases}), and {endpoints} other endpoints", flush=True)

    # Cone copies
    patch_registers = sorted(added + list(reasons))
    cells, nets, cone_of = copy_cones(revision, patch_registers, base_name)
    gate_of = {gate.name: gate for gate in revision.gates}
    cell_entries = []
    for name in sorted(cells, key=cells.get):
        gate = gate_of[name]
        pins = {pin: net_ref(revision, root, nets, name, base_name) for pin, root in revision.pins[name]}
        cell_entries.append({"name": f"{PREFIX}_cell_{cells[name]}", "master": gate.cell, "pins": pins})
    d_refs = {name: net_ref(revision, revision.d_net(name), nets, name, base_name) for name in patch_registers}

    # Leaves in the final netlist
    kept = set()
    for name in patch_registers:
        refs = [d_refs[name]] + [ref for gate in sorted(cone_of[name]) for ref in
                                 (net_ref(revision, root, nets, name, base_name) for pin, root in revision.pins[gate])]
        for ref in refs:
            if "new" in ref or ref.get("register") in added:
                continue
            root = check_leaf(final, ref, name)
            if root is not None:
                kept.add(root)
    for name in sorted(reasons) + removed:
        register = base_name(name)
        if register not in final.registers:
            raise PatchError(f"register {register} of the base is not a register of the final netlist")

    # Sweep
    changed_final = {base_name(name) for name in reasons}
    before = sweep(final, set(), set(), kept)
    dead = sweep(final, changed_final, set(removed), kept)
    swept = sorted(dead - before)
    final_cells = {instance.name: instance.cell for instance in final.top.instances}

    # Patch
    clock_peers = sorted(matched)
    patch = {
        "format": 1,
        "inputs": {"base": arguments.base, "revision": arguments.revision, "final": arguments.final,
                   "base_sha256": sha256_of(arguments.base),
                   "revision_sha256": sha256_of(arguments.revision), "final_sha256": sha256_of(arguments.final)},
        "added": [{"name": name, "master": revision.registers[name].cell, "d": d_refs[name],
                   "clock_like": base_name(clock_like(revision, name, clock_peers))} for name in added],
        "changed": [{"name": base_name(name), "d": d_refs[name], "reason": reasons[name]} for name in sorted(reasons)],
        "removed": removed,
        "matched_by_function": [{"revision": name, "base": pairs[name]} for name in sorted(pairs)],
        "cells": cell_entries,
        "nets": [f"{PREFIX}_net_{index}" for index in range(len(nets))],
        "swept": [{"name": name, "master": final_cells[name]} for name in swept],
    }
    for entry in patch["added"]:
        if entry["clock_like"] not in final.registers:
            raise PatchError(f"register {entry['clock_like']}, the clock model of {entry['name']}, is not a register of the final netlist")
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")

    # Summary
    users = Counter(gate for name in patch_registers for gate in cone_of[name])
    lines = [f"ECO patch of {revision.top.name} on the final netlist of {base.top.name}", ""]
    for label, path in (("base", arguments.base), ("revision", arguments.revision), ("final", arguments.final)):
        lines.append(f"{label:9} {path}  sha256 {patch['inputs'][label + '_sha256']}")
    reason_counts = Counter(reasons.values())
    lines += ["",
              f"registers: base {len(base.registers)}, revision {len(revision.registers)}, matched by name {len(matched) - len(pairs)},"
              f" by function {len(pairs)}, added {len(added)}, changed {len(reasons)}, removed {len(removed)}",
              f"changed: {reason_counts['reads an added register']} read an added register, {reason_counts['differs in simulation']} differ in simulation"]
    for name in sorted(pairs):
        lines.append(f"matched by function: {name} (revision) = {pairs[name]} (base)")
    for name in removed:
        lines.append(f"removed: {name}")
    lines += ["",
              f"classifier: random simulation of D inputs, {compared} registers compared that read no added register;",
              f"  {stimulus.words * 64} patterns, {arguments.patterns} at each P(1) of {biases}, seed {arguments.seed};",
              f"  {len(steady)} of them hold one D value in every pattern on both sides, which the classifier cannot tell apart"
              + (f": {', '.join(base_name(name) for name in steady[:10])}{', ...' if len(steady) > 10 else ''};" if steady else ";"),
              f"  {endpoints} other endpoints (output ports, macro, clock-gate and register inputs but D) equal.",
              "  This is a classifier, not a proof: sign-off's equivalence check proves the patched netlist.",
              "", "patch by module",
              "  cells: gates of the register's copied cone; shared: of these, in another register's cone too;",
              "  swept: gates of its old cone that go, some in another register's old cone too"]
    swept_set = set(swept)
    for unit in sorted({unit_of(base_name(name), base.top.name) for name in patch_registers}):
        lines.append(f"  {unit}")
        for name in patch_registers:
            if unit_of(base_name(name), base.top.name) != unit:
                continue
            shared = sum(1 for gate in cone_of[name] if users[gate] > 1)
            if name in added:
                status, swept_count = "added", 0
            else:
                status = "changed, " + reasons[name]
                swept_count = len(old_cone(final, final.d_net(base_name(name)), swept_set))
            lines.append(f"    {base_name(name):48} {status:35} cells {len(cone_of[name]):4} shared {shared:4} swept {swept_count:4}")
    masters = Counter(final_cells[name] for name in swept)
    lines += ["",
              f"cells copied: {len(cells)} ({sum(1 for count in users.values() if count > 1)} in more than one cone), nets {len(nets)}",
              f"cells swept: {len(swept)} ({len(before)} gates of the final netlist had no load before the patch and stay)",
              "  " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))]
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")

    print(f"eco_patch: added {len(added)}, changed {len(reasons)}, removed {len(removed)}, matched by function {len(pairs)},"
          f" cells {len(cells)}, swept {len(swept)} in {time.time() - start:.1f} s", flush=True)


if __name__ == "__main__":
    main()
