#!/usr/bin/env python3
# ============================================================================
# derate_model.py
# Liberty model set to the block's derated flat timing
# ============================================================================

import argparse
import re
import sys

ASYNC_PORTS = ("rst_n", "rst_axi_n")
WORD = re.compile(r"\{([^{}]*)\}|(\S+)")


def fail(message):
    print(f"VIEW FAIL derate: {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = [braced if braced else bare for braced, bare in WORD.findall(line)]
                if not words:
                    continue
                if len(words) != 6:
                    fail(f"{path}:{number}: unreadable line {line.strip()!r}")
                port, direction, check, edge, clock, slack = words
                slacks[(port, check, edge, clock)] = float(slack)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not slacks:
        fail(f"no port slacks in {path}")
    return slacks


def read_derates(path):
    derates = {}
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay", line)
            if found:
                derates[found[1]] = float(found[2])
    if set(derates) != {"early", "late"}:
        fail(f"no early and late cell delay derates in {path}")
    return derates


# ============================================================================
# Liberty groups
# ============================================================================
# The model is written by OpenSTA with one statement or group head per line,
# so a group is the run of lines up to its closing brace.
def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"group at line {start + 1} is not closed")


def shift_values(line, delta):
    found = re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)
    if not found:
        fail(f"unreadable values line {line.strip()!r}")
    values = [float(value) + delta for value in found[2].split(",")]
    return found[1] + ",".join(f"{value:.5f}" for value in values) + found[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("flat")
    parser.add_argument("model_slacks")
    parser.add_argument("sdc")
    parser.add_argument("output")
    arguments = parser.parse_args()

    flat = read_slacks(arguments.flat)
    model = read_slacks(arguments.model_slacks)
    derates = read_derates(arguments.sdc)
    with open(arguments.raw) as file:
        lines = file.read().split("\n")

    # A check arc moves the model's slack one for one. A delay arc is
    # derated by the timer that reads the model, late for setup at the far
    # end and early for hold.
    output = []
    pin = None
    used = set()
    shifts = []
    index = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin = found[1]
        if not re.match(r"\s*timing\(\)\s*\{", line):
            output.append(line)
            index += 1
            continue

        end = group_end(lines, index)
        group = lines[index:end + 1]
        index = end + 1
        text = "\n".join(group)
        kind = re.search(r"timing_type\s*:\s*(\w+);", text)
        related = re.search(r'related_pin\s*:\s*"([^"]+)";', text)
        kind = kind[1] if kind else "combinational"
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            output.extend(group)
            continue
        if pin in ASYNC_PORTS:
            shifts.append(f"{pin} {kind} arc left out")
            continue
        if not related:
            fail(f"{pin}: {kind} arc without related_pin")
        clock = related[1]

        if kind in ("setup_rising", "hold_rising"):
            check = "setup" if kind == "setup_rising" else "hold"
            for position, body in enumerate(group):
                head = re.match(r"\s*(rise|fall)_constraint\(", body)
                if not head:
                    continue
                key = (pin, check, head[1], clock)
                if key not in flat or key not in model:
                    fail(f"{pin} {check} {head[1]} against {clock}: no path in "
                         f"{'the flat timing' if key not in flat else 'the model'}")
                delta = model[key] - flat[key]
                values = position + 1
                group[values] = shift_values(group[values], delta)
                used.add(key)
                shifts.append(f"{pin} {check} {head[1]} {clock} {delta:+.4f}")
        elif kind == "rising_edge":
            for position, body in enumerate(group):
                head = re.match(r"\s*cell_(rise|fall)\(", body)
                if not head:
                    continue
                edge = head[1]
                keys = [(pin, check, edge, clock) for check in ("setup", "hold")]
                for key in keys:
                    if key not in flat or key not in model:
                        fail(f"{pin} {key[1]} {edge} from {clock}: no path in "
                             f"{'the flat timing' if key not in flat else 'the model'}")
                    used.add(key)
                latest = (model[keys[0]] - flat[keys[0]]) / derates["late"]
                earliest = (flat[keys[1]] - model[keys[1]]) / derates["early"]
                delta = latest if latest <= earliest else (latest + earliest) / 2
                values = next(number for number in range(position + 1, len(group))
                              if re.match(r"\s*values\(", group[number]))
                group[values] = shift_values(group[values], delta)
                shifts.append(f"{pin} output {edge} {clock} {delta:+.4f}")
        else:
            fail(f"{pin}: arc type {kind} is not handled")
        output.extend(group)

    # Every timed port of the flat timing must have found its arc.
    missing = [key for key in flat if key not in used and key[0] not in ASYNC_PORTS]
    for key in missing[:10]:
        print(f"VIEW   no arc in the model for {' '.join(key)}")
    if missing:
        fail(f"{len(missing)} flat port timings have no arc in the model")

    with open(arguments.output, "w") as file:
        file.write("\n".join(output))
    largest = max((abs(float(entry.split()[-1])) for entry in shifts if entry[-1].isdigit()), default=0.0)
    print(f"VIEW set {len(shifts)} arcs of {arguments.raw.split('/')[-1]} to flat timing, "
          f"largest shift {largest:.3f} ns")
    for entry in shifts:
        if "left out" in entry:
            print(f"VIEW   {entry}")
    print("VIEW STEP DONE")


if __name__ == "__main__":
    main()
