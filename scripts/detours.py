# ============================================================================
# detours.py
# Routed detours of nets across the middle gain row
# ============================================================================
# openroad -python -exit scripts/detours.py, with DETOURS_ODB set to a routed
# database. A net counts as detoured when its routed length exceeds twice its
# half-perimeter plus 200 um.

import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DETOURS_ODB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Middle row and its passage
middle = {}
for inst in block.getInsts():
    name = inst.getName()
    if name in ("gain_ram2.u_macro", "gain_ram3.u_macro"):
        middle[name] = inst.getBBox()
if len(middle) != 2:
    print("DETOURS FAIL middle row macros not found")
    sys.exit(1)
row_low = middle["gain_ram2.u_macro"].yMin() / dbu
row_high = middle["gain_ram2.u_macro"].yMax() / dbu
passage_low = middle["gain_ram2.u_macro"].xMax() / dbu
passage_high = middle["gain_ram3.u_macro"].xMin() / dbu
row_west = middle["gain_ram2.u_macro"].xMin() / dbu
row_east = middle["gain_ram3.u_macro"].xMax() / dbu
row_middle = (row_low + row_high) / 2

passage_cells = 0
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER":
        continue
    x, y = [value / dbu for value in inst.getLocation()]
    if passage_low <= x < passage_high and row_low <= y < row_high:
        passage_cells += 1


def passage_of(x):
    if x < row_west:
        return "west end"
    if passage_low <= x <= passage_high:
        return "between the tables"
    if x > row_east:
        return "east end"
    return "over a table"


# Routed length, and the passages where the wire crosses the row's middle
def routed_length(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    length = 0
    passages = set()
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return length / dbu, passages
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                low, high = sorted((previous[1] / dbu, point[1] / dbu))
                if point[0] == previous[0] and low <= row_middle <= high:
                    passages.add(passage_of(point[0] / dbu))
            previous = point


# Nets by routed length against half-perimeter
crossing = 0
use = {name: 0 for name in ("west end", "between the tables", "east end", "over a table")}
detoured = []
unrouted = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() != "SIGNAL":
        continue
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x / dbu, y / dbu))
    if len(points) < 2:
        continue
    wire = net.getWire()
    if wire is None:
        unrouted += 1
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
    length, passages = routed_length(wire)
    if min(ys) < row_low and max(ys) > row_high:
        crossing += 1
        for name in passages:
            use[name] += 1
    if length > 2 * half_perimeter + 200:
        detoured.append((length, half_perimeter, net.getName()))

if unrouted:
    print(f"DETOURS FAIL {unrouted} nets with pins have no wires")
    sys.exit(1)

detoured.sort(reverse=True)
print(f"cells in the passage ({passage_low:.2f} to {passage_high:.2f} um): {passage_cells}")
print(f"nets with pins on both sides of the middle row: {crossing}")
for name, count in use.items():
    print(f"  crossing nets routed {name}: {count}")
print(f"detoured nets: {len(detoured)}, {sum(d[0] - d[1] for d in detoured) / 1000:.1f} mm beyond half-perimeter")
for length, half_perimeter, name in detoured[:10]:
    print(f"  {length:8.1f} um routed, {half_perimeter:7.1f} um half-perimeter  {name}")
