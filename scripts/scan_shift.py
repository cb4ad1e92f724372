#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain tracing and simulation netlist preparation
# ============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict

CHAINS = 8
TOP = "mersing_exc"

BUFFERS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOPS = re.compile(r"sg13g2_s?df\w+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


# ============================================================================
# Kit cell pins
# ============================================================================
def read_kit(path):
    outputs = {}
    ports = {}
    module = None
    with open(path) as kit:
        for line in kit:
            found = re.match(r"\s*module\s+(\w+)\s*\(([^)]*)\)", line)
            if found:
                module = found.group(1)
                ports[module] = [port.strip() for port in found.group(2).split(",")]
                outputs[module] = set()
                continue
            found = re.match(r"\s*output\s+([\w\s,]+);", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
    if not outputs:
        raise NetlistError(f"no cell models read from {path}")
    return ports, outputs


# ============================================================================
# Netlist reader
# ============================================================================
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
        kind = found.lastgroup
        value = found.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value
        position = found.end()


def statements(text):
    current = []
    for token in tokens(text):
        if token == ("punct", ";"):
            yield current
            current = []
        elif token == ("name", "endmodule"):
            if current:
                raise NetlistError("statement without ';' before endmodule")
            yield [token]
        else:
            current.append(token)
    if current:
        raise NetlistError("netlist ends inside a statement")


def net_reference(items):
    """One bit of a net from a token list, or None for a constant or a bus."""
    if not items:
        return None
    kind, value = items[0]
    if kind == "number":
        return None
    if kind not in ("name", "escaped"):
        return None
    if len(items) == 1:
        return value
    if len(items) == 4 and items[1][1] == "[" and items[2][0] == "number" and items[3][1] == "]":
        return f"{value}[{items[2][1]}]"
    return None


class Netlist:
    def __init__(self, path, kit_outputs):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        modules = []
        with open(path) as source:
            text = source.read()
        for statement in statements(text):
            head = statement[0][1] if statement else ""
            if head == "module":
                modules.append(statement[1][1])
            elif head in ("input", "output", "inout"):
                self.declare(statement)
            elif head in ("wire", "endmodule", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                self.connect_assign(statement)
            elif statement:
                self.add_instance(statement, kit_outputs)
        if modules != [TOP]:
            raise NetlistError(f"expected one module {TOP}, found {modules or 'none'}")
        self.merge_aliases()

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def declare(self, statement):
        direction = statement[0][1]
        rest = statement[1:]
        bits = None
        if rest and rest[0][1] == "[":
            high, low = int(rest[1][1]), int(rest[3][1])
            bits = range(min(high, low), max(high, low) + 1)
            rest = rest[5:]
        for kind, value in rest:
            if kind not in ("name", "escaped"):
                continue
            names = [f"{value}[{bit}]" for bit in bits] if bits is not None else [value]
            (self.inputs if direction == "input" else self.outputs).update(names)

    def connect_assign(self, statement):
        split = [index for index, token in enumerate(statement) if token[1] == "="]
        if len(split) != 1:
            raise NetlistError("unreadable assign")
        left = net_reference(statement[1:split[0]])
        right = net_reference(statement[split[0] + 1:])
        if left is None:
            raise NetlistError("assign to a bus or constant is not handled")
        if right is None:
            return
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def add_instance(self, statement, kit_outputs):
        if len(statement) < 4 or statement[2][1] != "(" or statement[-1][1] != ")":
            raise NetlistError(f"unreadable statement starting {statement[:3]}")
        cell, name = statement[0][1], statement[1][1]
        if name in self.cells:
            raise NetlistError(f"instance {name} appears twice")
        self.cells[name] = cell
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index][1] == ",":
                index += 1
                continue
            if body[index][1] != "." or body[index + 2][1] != "(":
                raise NetlistError(f"instance {name}: positional or unreadable connection")
            pin = body[index + 1][1]
            depth = 0
            end = index + 2
            while True:
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            net = net_reference(body[index + 3:end])
            index = end + 1
            if net is None or not cell.startswith("sg13g2_"):
                continue
            if cell not in kit_outputs:
                raise NetlistError(f"cell {cell} of {name} has no kit model")
            self.pins[name][pin] = net
            if pin in kit_outputs[cell]:
                self.drivers[net].append(name)
            else:
                self.loads[net].append((name, pin))

    def merge_aliases(self):
        loads = defaultdict(list)
        drivers = defaultdict(list)
        for net, pins in self.loads.items():
            loads[self.find(net)].extend(pins)
        for net, names in self.drivers.items():
            drivers[self.find(net)].extend(names)
        self.loads, self.drivers = loads, drivers
        self.input_of = {self.find(net): net for net in self.inputs}
        self.inputs = set(self.input_of)
        self.output_of = defaultdict(list)
        for net in sorted(self.outputs):
            self.output_of[self.find(net)].append(net)


# ============================================================================
# Chain tracing
# ============================================================================
def follow(netlist, net, parity):
    """Scan data inputs and scan outputs reached from a net through buffers."""
    reached = []
    pending = [(netlist.find(net), parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(netlist.drivers.get(net, [])) > 1:
            reached.append(("short", net, parity))
        for port in netlist.output_of.get(net, []):
            if port.startswith("scan_out["):
                reached.append(("port", port, parity))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if BUFFERS.match(cell) and pin == "A":
                pending.append((netlist.find(netlist.pins[name].get("X", "")), parity))
            elif INVERTERS.match(cell) and pin == "A":
                pending.append((netlist.find(netlist.pins[name].get("Y", "")), parity ^ 1))
            elif SCAN_FLOPS.match(cell) and pin == "SCD":
                reached.append(("flop", name, parity))
    return reached


# The kit's flip-flops all take data on the rising clock edge, so an odd
# number of inverters on the clock path makes a falling-edge flip-flop.
def clock_source(netlist, name):
    """Clock port and active edge of a flip-flop, '?' where unknown."""
    net = netlist.find(netlist.pins[name].get("CLK", ""))
    inverted = 0
    for _ in range(64):
        if net in netlist.inputs and not netlist.drivers[net]:
            return netlist.input_of[net], "falling" if inverted else "rising"
        if len(netlist.drivers[net]) != 1:
            return "?", "?"
        driver = netlist.drivers[net][0]
        cell = netlist.cells[driver]
        if BUFFERS.match(cell):
            net = netlist.find(netlist.pins[driver].get("A", ""))
        elif INVERTERS.match(cell):
            net = netlist.find(netlist.pins[driver].get("A", ""))
            inverted ^= 1
        elif CLOCK_GATES.match(cell):
            net = netlist.find(netlist.pins[driver].get("CLK", ""))
        else:
            return "?", "?"
    return "?", "?"


def trace(netlist, chain):
    start = f"scan_in[{chain}]"
    if netlist.find(start) not in netlist.inputs:
        return None, f"no port {start}"
    flops = []
    parities = []
    on_chain = set()
    shorts = []
    net, parity, after = start, 0, start
    while True:
        reached = follow(netlist, net, parity)
        for _kind, short, _parity in [item for item in reached if item[0] == "short"]:
            shorts.append(f"{' and '.join(netlist.output_of.get(short, [short]))} has {len(netlist.drivers[short])} "
                          f"drivers ({', '.join(netlist.drivers[short])})")
        reached = [item for item in reached if item[0] != "short"]
        flops_reached = [item for item in reached if item[0] == "flop"]
        ports_reached = [item for item in reached if item[0] == "port"]
        if len(reached) != 1:
            names = ", ".join(item[1] for item in reached) or "no SCD pin and no scan_out"
            return None, f"{after} reaches {names} after {len(flops)} flip-flops"
        if ports_reached:
            result = {"flops": flops, "parities": parities, "end": ports_reached[0][1],
                      "parity": ports_reached[0][2]}
            return result, "; ".join(shorts) or None
        _kind, name, parity = flops_reached[0]
        if name in on_chain:
            return None, f"loop at {name} after {len(flops)} flip-flops"
        on_chain.add(name)
        flops.append(name)
        parities.append(parity)
        pins = netlist.pins[name]
        if "Q" in pins:
            net = pins["Q"]
        elif "Q_N" in pins:
            net, parity = pins["Q_N"], parity ^ 1
        else:
            return None, f"{name} drives nothing after {len(flops)} flip-flops"
        after = name


# ============================================================================
# Chain table
# ============================================================================
# The views write one row per flip-flop in shift order, position 1 next to
# scan_in. Every row repeats its chain's ports, clock, edge and length.
COLUMNS = ["chain", "scan_in", "scan_out", "clock", "edge", "length", "position", "instance"]
CHAIN_FIELDS = ["scan_in", "scan_out", "clock", "edge", "length"]


class TableError(Exception):
    pass


def read_table(path):
    chains = {}
    lines = {}
    with open(path, newline="") as source:
        rows = csv.reader(source, strict=True)
        header = next(rows, None)
        if header != COLUMNS:
            raise TableError(f"the first line is {','.join(header or [])!r}, not {','.join(COLUMNS)!r}")
        for row in rows:
            line = rows.line_num
            if len(row) != len(COLUMNS):
                raise TableError(f"line {line} has {len(row)} fields, not {len(COLUMNS)}")
            fields = dict(zip(COLUMNS, row))
            if not all(re.fullmatch(r"\d+", fields[key]) for key in ("chain", "length", "position")):
                raise TableError(f"line {line}: chain, length and position must be whole numbers")
            chain = int(fields["chain"])
            fields["length"] = int(fields["length"])
            entry = chains.setdefault(chain, {key: fields[key] for key in CHAIN_FIELDS} | {"flops": []})
            changed = [key for key in CHAIN_FIELDS if fields[key] != entry[key]]
            if changed:
                raise TableError(f"line {line}: {changed[0]} of chain {chain} differs from its first row")
            if int(fields["position"]) != len(entry["flops"]) + 1:
                raise TableError(f"line {line}: position {fields['position']} of chain {chain} "
                                 f"follows position {len(entry['flops'])}")
            name = fields["instance"]
            if name in lines:
                raise TableError(f"line {line}: {name} is on line {lines[name]} as well")
            lines[name] = line
            entry["flops"].append(name)
    if sorted(chains) != list(range(CHAINS)):
        raise TableError(f"it holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, entry in sorted(chains.items()):
        if len(entry["flops"]) != entry["length"]:
            raise TableError(f"chain {chain} has {len(entry['flops'])} rows and length {entry['length']}")
    return chains


def difference(netlist, chain, entry, result, problem):
    """First difference between a chain of the table and the netlist's."""
    start = f"scan_in[{chain}]"
    if entry["scan_in"] != start:
        return f"scan_in is {entry['scan_in']} in the table and {start} in the netlist"
    if result is None or problem:
        return f"the netlist's chain fails the trace ({problem}), the table lists {entry['length']} flip-flops"
    if entry["scan_out"] != result["end"]:
        return f"scan_out is {entry['scan_out']} in the table and {result['end']} in the netlist"
    rows = zip(entry["flops"], result["flops"], result["parities"])
    for position, (listed, name, parity) in enumerate(rows, 1):
        if listed != name:
            return f"position {position} is {listed} in the table and {name} in the netlist"
        if parity:
            return f"the netlist inverts the scan data ahead of position {position} ({name}), the table has no inversion"
        clock, edge = clock_source(netlist, name)
        if (clock, edge) != (entry["clock"], entry["edge"]):
            return (f"{name} at position {position} shifts on the {edge} edge of {clock} in the netlist, "
                    f"the table's chain on the {entry['edge']} edge of {entry['clock']}")
    if entry["length"] != len(result["flops"]):
        return f"length is {entry['length']} in the table and {len(result['flops'])} in the netlist"
    if result["parity"]:
        return f"the netlist inverts the scan data ahead of {result['end']}, the table has no inversion"
    return None


# ============================================================================
# Simulation netlist
# ============================================================================
# The kit's flip-flop models change Q in the same time step as their clock.
# Every flip-flop is renamed to a wrapper that delays Q by 100 ps, so a bit
# never runs through two flip-flops on clock branches of different depth.
def write_wrappers(path, flop_cells, kit_ports, kit_outputs):
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_shift.py from the kit's cell ports.\n")
        out.write("`timescale 1ns/10ps\n")
        for cell in sorted(flop_cells):
            ports = kit_ports[cell]
            outs = [port for port in ports if port in kit_outputs[cell]]
            ins = [port for port in ports if port not in kit_outputs[cell]]
            out.write(f"\nmodule scan_shift_{cell} ({', '.join(ports)});\n")
            for port in ins:
                out.write(f"  input {port};\n")
            for port in outs:
                out.write(f"  output {port};\n")
                out.write(f"  wire {port}_cell;\n")
                out.write(f"  assign #0.1 {port} = {port}_cell;\n")
            connections = ", ".join(
                f".{port}({port}_cell)" if port in outs else f".{port}({port})" for port in ports)
            out.write(f"  {cell} model ({connections});\n")
            out.write("endmodule\n")


def write_netlist(source, target, flop_cells):
    if not flop_cells:
        raise NetlistError("no flip-flops in the netlist")
    pattern = re.compile(r"^(\s*)(" + "|".join(sorted(flop_cells)) + r")(\s)", re.M)
    with open(source) as text:
        renamed, count = pattern.subn(r"\1scan_shift_\2\3", text.read())
    with open(target, "w") as out:
        out.write(renamed)
    return count


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Checks the scan chains of a netlist against the views' table")
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    kit_ports, kit_outputs = read_kit(args.kit)
    netlist = Netlist(args.netlist, kit_outputs)
    try:
        table = read_table(args.table)
    except (TableError, OSError, UnicodeDecodeError, csv.Error) as error:
        print(f"SCAN FAIL  table {args.table}: {error}")
        return 3

    differences = []
    on_chains = set()
    for chain in range(CHAINS):
        result, problem = trace(netlist, chain)
        if result is None or not result["flops"]:
            problem = problem or "no flip-flop between the ports"
            result = None
            print(f"trace chain {chain}  FAIL  {problem}")
        else:
            flops = result["flops"]
            clocks = sorted({" ".join(clock_source(netlist, name)) for name in flops})
            on_chains.update(flops)
            print(f"trace chain {chain}  length {len(flops):4d}  clock {', '.join(clocks):15s}  "
                  f"inverting {'yes' if result['parity'] else 'no '}  {flops[0]} to {flops[-1]}")
            if problem:
                print(f"trace chain {chain}  FAIL  {problem}")
        found = difference(netlist, chain, table[chain], result, problem)
        if found:
            differences.append(f"chain {chain}: {found}")

    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOPS.match(cell)]
    missing = [name for name in scan_flops if name not in on_chains]
    print(f"trace scan flip-flops {len(scan_flops)}, on traced chains {len(on_chains)}")
    if missing and not differences:
        differences.append(f"{len(missing)} scan flip-flops of the netlist lie on no chain, first {missing[0]}")
    if differences:
        print(f"SCAN FAIL  table {args.table} and netlist differ, {differences[0]}")
        return 3
    print(f"table {args.table} matches the netlist's chains")

    # The bench drives each chain on its own clock and samples on the
    # falling edge, so it needs rising-edge chains on clk or clk_axi.
    plusargs = []
    for chain, entry in sorted(table.items()):
        if entry["clock"] not in ("clk", "clk_axi") or entry["edge"] != "rising":
            print(f"SCAN FAIL  chain {chain} shifts on the {entry['edge']} edge of {entry['clock']}, "
                  f"which the bench does not drive")
            return 3
        scan_in = re.fullmatch(r"scan_in\[([0-7])\]", entry["scan_in"])
        scan_out = re.fullmatch(r"scan_out\[([0-7])\]", entry["scan_out"])
        if not scan_in or not scan_out:
            print(f"SCAN FAIL  chain {chain} runs from {entry['scan_in']} to {entry['scan_out']}, "
                  f"which the bench does not connect")
            return 3
        plusargs.append(f"+length{chain}={entry['length']} +axi{chain}={int(entry['clock'] == 'clk_axi')} "
                        f"+in{chain}={scan_in[1]} +out{chain}={scan_out[1]}")

    flop_cells = {cell for cell in netlist.cells.values() if FLOPS.match(cell)}
    write_wrappers(f"{args.work}/flops.v", flop_cells, kit_ports, kit_outputs)
    renamed = write_netlist(args.netlist, f"{args.work}/netlist.v", flop_cells)
    flop_count = sum(1 for cell in netlist.cells.values() if FLOPS.match(cell))
    if renamed != flop_count:
        raise NetlistError(f"renamed {renamed} flip-flops of {flop_count}")
    with open(f"{args.work}/chains.args", "w") as out:
        out.write(" ".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, IndexError, KeyError, ValueError) as error:
        print(f"trace ERROR  {error!r}")
        sys.exit(2)
