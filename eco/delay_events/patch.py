#!/usr/bin/env python3
# ============================================================================
# patch.py
# Functional patch from the base and new synthesis
# ============================================================================

import argparse
import json
import re
import sys

BOX = re.compile(r"^(sg13g2_(s?df|dl[hl]|slgcp|lgcp|sighold)|RM_|\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH|DLATCHSR|SR)_)")
TRANSPARENT = re.compile(r"^(sg13g2_(buf|dlygate)|\$_BUF_$)")
GENERIC_FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH|DLATCHSR|SR)_")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def fail(message):
    print(f"patch: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Netlists
# ============================================================================
class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            fail(f"{path} has no module {top}")
        module = modules[top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + offset}]"
                    self.names.setdefault(bit, []).append(label)
        self.leaf = {}
        self.aliases = {}
        for name, cell in self.cells.items():
            self.leaf[name] = name
            if GENERIC_FLOP.match(cell["type"]):
                labels = self.names.get(cell["connections"]["Q"][0], [])
                if not labels:
                    fail(f"{path}: flip-flop {name} drives no named net")
                self.leaf[name] = max(labels, key=lambda label: (label.count("."), label))
                self.aliases[self.leaf[name]] = labels
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                for bit in cell["connections"][pin]:
                    if bit in self.driver:
                        fail(f"{path}: bit {bit} has two drivers")
                    self.driver[bit] = ("cell", name, pin)

    def is_box(self, name):
        return BOX.match(self.cells[name]["type"]) is not None

    def inputs(self, name):
        cell = self.cells[name]
        return sorted(pin for pin, direction in cell["port_directions"].items() if direction == "input")

    def leaves(self, bit, skip=()):
        """Registers, macros and ports in the fan-in cone of a bit."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            top = stack.pop()
            if top in seen or top in ("0", "1", "x", "z"):
                continue
            seen.add(top)
            driver = self.driver.get(top)
            if driver is None:
                continue
            if driver[0] == "port":
                found.add(("port", driver[1]))
                continue
            name = driver[1]
            if self.is_box(name):
                if name not in skip:
                    found.add(("cell", name))
                continue
            for pin in self.inputs(name):
                stack.extend(self.cells[name]["connections"][pin])
        return found

    def endpoints(self):
        for name, cell in self.cells.items():
            if self.is_box(name):
                for pin in self.inputs(name):
                    for index, bit in enumerate(cell["connections"][pin]):
                        yield (self.leaf[name], pin, index), bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    yield ("port", name, index), bit


# ============================================================================
# Structural signatures
# ============================================================================
# One table serves both netlists, so equal numbers mean equal structure
# over the same leaves: ports, register and macro outputs, constants.
class Signatures:
    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist, cache, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in cache:
                stack.pop()
                continue
            if top in ("0", "1", "x", "z"):
                cache[top] = self.number(("const", top))
                stack.pop()
                continue
            driver = netlist.driver.get(top)
            if driver is None:
                cache[top] = self.number(("undriven", id(netlist), top))
                stack.pop()
                continue
            if driver[0] == "port":
                cache[top] = self.number(driver)
                stack.pop()
                continue
            _, name, pin = driver
            cell = netlist.cells[name]
            if netlist.is_box(name):
                cache[top] = self.number(("box", netlist.leaf[name], pin))
                stack.pop()
                continue
            pins = netlist.inputs(name)
            bits = [cell["connections"][p][0] for p in pins]
            missing = [b for b in bits if b not in cache]
            if missing:
                stack.extend(missing)
                continue
            if TRANSPARENT.match(cell["type"]):
                cache[top] = cache[bits[0]]
            else:
                cache[top] = self.number(("gate", cell["type"], tuple(cache[b] for b in bits)))
            stack.pop()
        return cache[bit]


# ============================================================================
# Patch
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-generic", required=True, help="base RTL as generic gates, Yosys JSON")
    parser.add_argument("--new-generic", required=True, help="new RTL as generic gates, Yosys JSON")
    parser.add_argument("--base", required=True, help="base synthesis, Yosys JSON")
    parser.add_argument("--new", required=True, help="new synthesis, Yosys JSON")
    parser.add_argument("--layout", required=True, help="base layout netlist, Verilog")
    parser.add_argument("--top", default="mersing_exc")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    # ========================================================================
    # Changed endpoints
    # ========================================================================
    # ABC maps the flat design as one network, so a small change reshapes
    # logic far from it. The comparison is therefore made on the generic
    # gates ahead of mapping, where unchanged logic keeps its structure.
    signatures = Signatures()
    generic_base = Netlist(args.base_generic, args.top)
    generic_new = Netlist(args.new_generic, args.top)
    generic_base_cache = {}
    generic_new_cache = {}
    generic_base_ends = dict(generic_base.endpoints())
    generic_changed = set()
    for end, bit in generic_new.endpoints():
        number = signatures.of(generic_new, generic_new_cache, bit)
        if end in generic_base_ends:
            if signatures.of(generic_base, generic_base_cache, generic_base_ends[end]) == number:
                continue
        generic_changed.add(end)
    generic_lost = sorted({end[0] for end in generic_base_ends} - {end[0] for end, _ in generic_new.endpoints()})
    if generic_lost:
        fail("registers or cells of the base missing from the new RTL: " + ", ".join(generic_lost[:10]))

    base = Netlist(args.base, args.top)
    new = Netlist(args.new, args.top)
    with open(args.layout) as handle:
        placed = {name.lstrip("\\"): master for master, name in INSTANCE.findall(handle.read())}
    if not placed:
        fail(f"no instances read from {args.layout}")

    # Generic registers carry their net's name, mapped ones that name with
    # the flip-flop type after a dollar sign.
    mapped_flops = {}
    for name in new.cells:
        if new.is_box(name) and "$" in name:
            mapped_flops.setdefault(name.split("$")[0], []).append(name)

    # Synthesis merges registers that it proves equal, and which one of them
    # survives can differ between the two syntheses. A register that the
    # RTL keeps unchanged and that only one mapped netlist holds is such a
    # survivor, and the layout keeps the base's.
    generic_base_leaves = {end[0] for end in generic_base_ends}
    changed_leaves = {end[0] for end in generic_changed}
    generic_leaf = {}
    for leaf, labels in generic_new.aliases.items():
        for label in labels:
            generic_leaf[label] = leaf

    def unchanged_register(name):
        leaf = generic_leaf.get(name.split("$")[0])
        return leaf is not None and leaf in generic_base_leaves and leaf not in changed_leaves

    added_boxes = sorted(name for name in new.cells if new.is_box(name) and name not in base.cells)
    lost_boxes = sorted(name for name in base.cells if base.is_box(name) and name not in new.cells)
    remerged = sorted(name for name in added_boxes + lost_boxes if unchanged_register(name))
    new_boxes = [name for name in added_boxes if name not in remerged]
    lost_boxes = [name for name in lost_boxes if name not in remerged]
    if lost_boxes:
        fail("registers of the base missing from the new synthesis: " + ", ".join(lost_boxes[:10]))

    new_ends = dict(new.endpoints())
    changed = []
    unmapped = []
    for leaf, pin, index in sorted(generic_changed):
        if leaf == "port":
            changed.append((("port", pin, index), new_ends[("port", pin, index)]))
            continue
        cells = sorted({cell for alias in generic_new.aliases.get(leaf, [leaf]) for cell in mapped_flops.get(alias, [])})
        if not cells and leaf in new.cells:
            cells = [leaf]
        if not cells:
            if leaf in generic_base_leaves:
                fail(f"the changed base register {leaf} has no flip-flop in the new synthesis")
            unmapped.append(f"{leaf}/{pin}")
            continue
        for cell in cells:
            if cell in new_boxes:
                continue
            if cell == leaf:
                changed.append(((cell, pin, index), new_ends[(cell, pin, index)]))
            elif pin in ("D", "E"):
                changed.append(((cell, "D", 0), new_ends[(cell, "D", 0)]))
            else:
                fail(f"pin {pin} of the base register {leaf} changed; the patch rewires data inputs only")
    for cell in new_boxes:
        for pin in new.inputs(cell):
            for index, bit in enumerate(new.cells[cell]["connections"][pin]):
                changed.append(((cell, pin, index), bit))
    changed = sorted(set(changed), key=lambda item: (item[0][0], item[0][1], item[0][2]))

    # ========================================================================
    # Layout signals
    # ========================================================================
    # Base signals that the layout still carries, by signature. Ports and
    # register outputs come first, then gates that kept their names.
    base_cache = {}
    new_cache = {}
    source = {}
    for bit, driver in base.driver.items():
        number = signatures.of(base, base_cache, bit)
        if driver[0] == "port":
            source.setdefault(number, ("port", driver[1], driver[2]))
    for bit, driver in base.driver.items():
        if driver[0] != "cell" or driver[1] not in placed:
            continue
        if base.is_box(driver[1]):
            source.setdefault(base_cache[bit], ("pin", driver[1], driver[2]))
    for bit, driver in base.driver.items():
        if driver[0] != "cell" or driver[1] not in placed or base.is_box(driver[1]):
            continue
        if TRANSPARENT.match(base.cells[driver[1]]["type"]):
            continue
        source.setdefault(base_cache[bit], ("pin", driver[1], driver[2]))

    # Cells of the new synthesis copied into the layout, named after the
    # patch, and the layout signal for every input they read.
    copies = {}
    order = []

    def signal(bit):
        number = signatures.of(new, new_cache, bit)
        if bit in ("0", "1"):
            return ("const", bit)
        if number in source:
            return source[number]
        driver = new.driver.get(bit)
        if driver is None:
            fail(f"new synthesis: bit {bit} has no driver")
        if driver[0] == "port":
            return ("port", driver[1], driver[2])
        _, name, pin = driver
        if new.is_box(name):
            if name in remerged:
                fail(f"register {name} survives a merge in the new synthesis only, and a changed cone reads it")
            if name not in new_boxes:
                fail(f"register {name} is in both syntheses but not in the layout")
            return ("pin", name, pin)
        cell = new.cells[name]
        if TRANSPARENT.match(cell["type"]):
            return signal(cell["connections"][new.inputs(name)[0]][0])
        if name not in copies:
            copies[name] = None
            inputs = {p: signal(cell["connections"][p][0]) for p in new.inputs(name)}
            copies[name] = (f"eco_{len(order)}", cell["type"], pin, inputs)
            order.append(name)
        return ("pin", copies[name][0], copies[name][2])

    rewired = []
    for end, bit in changed:
        name, pin, index = end
        if name == "port":
            fail(f"output port {pin}[{index}] changed; the patch keeps every port")
        if len(new.cells[name]["connections"][pin]) != 1:
            pin = f"{pin}[{index}]"
        rewired.append((name, pin, signal(bit)))

    # ========================================================================
    # Placement peers
    # ========================================================================
    # A new register is placed among the base registers of its own unit that
    # read the most of the same signals, so that it sits where the flow put
    # the logic most like it.
    def unit(name):
        return name.rsplit(".", 1)[0] if "." in name else ""

    peers = {}
    for name in new_boxes:
        wanted = new.leaves(new.cells[name]["connections"]["D"][0], skip=set(new_boxes))
        best = 0
        chosen = []
        for other in base.cells:
            if not base.is_box(other) or unit(other) != unit(name) or other not in placed:
                continue
            if "D" not in base.cells[other]["connections"]:
                continue
            shared = len(wanted & base.leaves(base.cells[other]["connections"]["D"][0]))
            if shared > best:
                best = shared
                chosen = [other]
            elif shared == best and shared > 0:
                chosen.append(other)
        if chosen:
            peers[name] = sorted(chosen)

    # ========================================================================
    # Tcl for the database
    # ========================================================================
    def text(ref):
        return "{" + " ".join(str(item) for item in ref) + "}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/delay_events/patch.py from the base and new synthesis.\n")
        for name in new_boxes:
            cell = new.cells[name]
            out.write(f"patch_register {{{name}}} {cell['type']}\n")
        for name in new_boxes:
            if name in peers:
                out.write(f"patch_near {{{name}}} {' '.join('{' + peer + '}' for peer in peers[name])}\n")
        for name in order:
            copy, master, pin, inputs = copies[name]
            out.write(f"patch_cell {copy} {master} {pin}\n")
        for name in order:
            copy, master, pin, inputs = copies[name]
            for input_pin, ref in inputs.items():
                out.write(f"patch_connect {copy} {input_pin} {text(ref)}\n")
        for name, pin, ref in rewired:
            out.write(f"patch_connect {{{name}}} {pin} {text(ref)}\n")

    with open(args.report, "w") as out:
        out.write(f"base cells            {len(base.cells)}\n")
        out.write(f"new cells             {len(new.cells)}\n")
        out.write(f"base signals matched  {len(source)}\n")
        out.write(f"generic ends changed  {len(generic_changed)}\n")
        out.write(f"endpoints changed     {len(changed)}\n")
        out.write(f"registers added       {len(new_boxes)}\n")
        out.write(f"gates copied          {len(order)}\n")
        out.write("\ngeneric registers without a mapped one\n")
        for item in unmapped:
            out.write(f"  {item}\n")
        out.write("\nunchanged registers merged otherwise by the new synthesis\n")
        for name in remerged:
            out.write(f"  {name} {'base' if name in base.cells else 'new'}\n")
        out.write("\nregisters added\n")
        for name in new_boxes:
            out.write(f"  {name} {new.cells[name]['type']}\n")
        out.write("\nplacement peers\n")
        for name in new_boxes:
            out.write(f"  {name}: {', '.join(peers.get(name, ['none']))}\n")
        out.write("\nendpoints rewired\n")
        for name, pin, ref in rewired:
            out.write(f"  {name}/{pin} <- {' '.join(str(item) for item in ref)}\n")
        out.write("\ngates copied\n")
        for name in order:
            copy, master, pin, inputs = copies[name]
            out.write(f"  {copy} {master} from {name}\n")


if __name__ == "__main__":
    main()
