import hashlib
import os
import sys

import odb
from openroad import Design, Tech

DECODER = odb.dbWireDecoder
PATH_KINDS = {DECODER.PATH: "path", DECODER.SHORT: "short", DECODER.VWIRE: "vwire", DECODER.JUNCTION: "junction"}
via_has_box = {}


def name_of(item):
    return "-" if item is None else item.getName()


def sha256(lines):
    return hashlib.sha256("".join(lines).encode()).hexdigest()


# Shapes are counted as dbWireShapeItr would return them: a segment for each
# point after the first of a path, except a repeated point that only sets or
# clears an extension, and a via only when it has a box.
def decode_wire(wire):
    decoder = DECODER()
    decoder.begin(wire)
    lines = []
    shapes = 0
    points = 0
    last = None
    extended = False
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            break

        if op in PATH_KINDS:
            value = "" if op == DECODER.PATH else f" {decoder.getJunctionValue()}"
            lines.append(f"{PATH_KINDS[op]} {decoder.getLayer().getName()} {decoder.getWireType()}{value}\n")
            points = 0
            extended = False

        elif op in (DECODER.POINT, DECODER.POINT_EXT):
            if op == DECODER.POINT:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            color = decoder.getColor()
            lines.append(f"point {x} {y} {'-' if ext is None else ext} {'-' if color is None else color}\n")
            repeated = points > 0 and (x, y) == last
            if points > 0 and not (repeated and (ext is not None or extended)):
                shapes += 1
            if repeated and ext is None and extended:
                extended = False
            else:
                extended = ext is not None
            points += 1
            last = (x, y)

        elif op in (DECODER.VIA, DECODER.TECH_VIA):
            via = decoder.getVia() if op == DECODER.VIA else decoder.getTechVia()
            key = (op, via.getName())
            if key not in via_has_box:
                via_has_box[key] = via.getBBox() is not None
            lines.append(f"via {via.getName()} {decoder.getLayer().getName()}\n")
            shapes += via_has_box[key]
            extended = False

        # getRect has no Python binding; its four offsets are the data of the
        # rect opcode and the three after it.
        elif op == DECODER.RECT:
            index = decoder.getJunctionId()
            lines.append("rect {} {} {} {}\n".format(*(wire.getData(index + offset) for offset in range(4))))
            shapes += 1

        elif op == DECODER.RULE:
            rule = decoder.getRule()
            lines.append(f"rule {rule.getNonDefaultRule().getName()} {rule.getLayer().getName()}\n")

        elif op == DECODER.ITERM:
            iterm = decoder.getITerm()
            lines.append(f"iterm {iterm.getInst().getName()} {iterm.getMTerm().getName()}\n")

        elif op == DECODER.BTERM:
            lines.append(f"bterm {decoder.getBTerm().getName()}\n")

        else:
            raise RuntimeError(f"unknown wire opcode {op}")

    return sha256(lines), shapes


def decode_special(net):
    lines = []
    shapes = 0
    for swire in net.getSWires():
        lines.append(f"swire {swire.getWireType()} {name_of(swire.getShield())}\n")
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                lines.append(f"via {via.getName()} {x} {y} {box.getWireShapeType()} {box.getLayerMask()}\n")
            else:
                lines.append(f"box {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} "
                             f"{box.getWireShapeType()} {box.getLayerMask()}\n")
            shapes += 1
    return sha256(lines), shapes


# READ
database = os.environ["DB"]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    sys.exit(f"db_digest: {database} holds no block")

# INSTANCES
instance_lines = []
for inst in block.getInsts():
    x, y = inst.getLocation()
    instance_lines.append(f"instance {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} {x} {y} "
                          f"{inst.getPlacementStatus()}\n")
instance_lines.sort()

# NETS
net_lines = []
wired_nets = 0
wire_shapes = 0
special_nets = 0
special_shapes = 0
for net in block.getNets():
    # Connections
    pins = [f"iterm {iterm.getInst().getName()} {iterm.getMTerm().getName()}\n" for iterm in net.getITerms()]
    pins += [f"bterm {bterm.getName()}\n" for bterm in net.getBTerms()]
    pins_digest = sha256(sorted(pins))

    # Signal wiring
    wire = net.getWire()
    wire_digest, shapes = ("-", 0) if wire is None else decode_wire(wire)
    wired_nets += wire is not None
    wire_shapes += shapes

    # Special wiring
    special_digest, shapes = ("-", 0) if not net.getSWires() else decode_special(net)
    special_nets += special_digest != "-"
    special_shapes += shapes

    net_lines.append(f"net {net.getName()} {net.getSigType()} {name_of(net.getNonDefaultRule())} "
                     f"pins {pins_digest} wire {wire_digest} special {special_digest}\n")
net_lines.sort()

# REPORT
# The two digests are those of the instance and the net lines of LIST, so
# grep '^net ' LIST | sha256sum gives the second.
report = [
    f"instances      {sha256(instance_lines)}\n",
    f"nets           {sha256(net_lines)}\n",
    f"instance_count {len(instance_lines)}\n",
    f"net_count      {len(net_lines)}\n",
    f"wired_nets     {wired_nets}\n",
    f"wire_shapes    {wire_shapes}\n",
    f"special_nets   {special_nets}\n",
    f"special_shapes {special_shapes}\n",
]
with open(os.environ["REPORT"], "w") as out:
    out.writelines(report)
sys.stdout.writelines(report)

if os.environ.get("LIST"):
    with open(os.environ["LIST"], "w") as out:
        out.writelines(instance_lines)
        out.writelines(net_lines)
