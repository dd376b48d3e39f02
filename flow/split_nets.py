# Nets of a routed aoa_top database whose wires the extractor cannot join
# into one tree, each with an order of its wire's paths that it can join.
# Run by openroad -python with ODB (the database) and OUT (the list to
# write: a net's name, then the new order of its paths as indices of the
# present order, or "none" where no order tried serves).
#
# Extraction first orders each net's wires into a tree from its driver
# (odb.orderWires). For some shapes the result depends on the order in
# which the router wrote the paths: where it leaves a second root, the pins
# on that root lie off the net's RC network in the SPEF, although the shapes
# touch and LVS and the routing check pass (run r11-b: net10202, two of its
# eight loads). Routing the net again gave the same wires, path for path.
# The same paths written in another order give one tree, and the shapes,
# hence the GDS, LVS and design rules, stay as they are.
#
# The database is changed only in memory here and is not written back; the
# ECO stage writes the new orders (flow/eco.tcl).
import os
import random
import sys

import odb
from openroad import Design, Tech

D = odb.dbWireDecoder
# The router writes each path as PATH and its points and vias. A wire with
# patches (whose offsets the Python interface does not return), junctions,
# shorts or virtual wires is not taken apart here, and gets no order.
KEPT = {D.POINT, D.POINT_EXT, D.TECH_VIA, D.VIA, D.RULE}


def roots(net):
    dec = D()
    dec.begin(net.getWire())
    count = 0
    op = dec.next()
    while op != D.END_DECODE:
        if op == D.PATH:
            count += 1
        op = dec.next()
    return count


def paths(net):
    """The wire's paths, each a list of (opcode, arguments), or None."""
    found = []
    dec = D()
    dec.begin(net.getWire())
    op = dec.next()
    while op != D.END_DECODE:
        if op == D.PATH:
            found.append([(op, (dec.getLayer(), dec.getWireType()))])
        elif op in KEPT and found:
            if op == D.POINT:
                found[-1].append((op, tuple(dec.getPoint())))
            elif op == D.POINT_EXT:
                found[-1].append((op, tuple(dec.getPoint_ext())))
            elif op == D.TECH_VIA:
                found[-1].append((op, (dec.getTechVia(),)))
            elif op == D.VIA:
                found[-1].append((op, (dec.getVia(),)))
            else:
                # a non-default rule belongs to the path that it follows
                path_op, (layer, wire_type) = found[-1][0]
                found[-1][0] = (path_op, (layer, wire_type, dec.getRule()))
        else:
            return None
        op = dec.next()
    return found


def encode(net, found, order):
    enc = odb.dbWireEncoder()
    enc.begin(net.getWire())
    for index in order:
        for op, args in found[index]:
            if op == D.PATH:
                enc.newPath(*args)
            elif op == D.POINT:
                enc.addPoint(*args)
            elif op == D.POINT_EXT:
                enc.addPoint(*args)
            elif op == D.TECH_VIA:
                enc.addTechVia(*args)
            else:
                enc.addVia(*args)
    enc.end()


def candidates(count):
    """Orders to try, fixed so that every run tries the same ones."""
    forward = list(range(count))
    yield forward[::-1]
    for shift in range(1, count):
        yield forward[shift:] + forward[:shift]
    shuffle = random.Random(count)
    for _ in range(64):
        order = forward[:]
        shuffle.shuffle(order)
        yield order


tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB"])
block = design.getBlock()
logger = design.getLogger()

# Every net's wire as written, before ordering changes them.
written = {}
for net in block.getNets():
    if net.getWire() is not None:
        written[net.getName()] = paths(net)
if not written:
    sys.exit("split_nets: no routed net in " + os.environ["ODB"])
odb.orderWires(logger, block)
split = sorted(name for name in written if roots(block.findNet(name)) != 1)

results = []
for name in split:
    net = block.findNet(name)
    found = written[name]
    chosen = None
    if found is not None:
        for order in candidates(len(found)):
            encode(net, found, order)
            net.setWireOrdered(False)
            net.setDisconnected(False)
            odb.orderWires(logger, block)
            if roots(net) == 1:
                chosen = order
                break
    results.append((name, chosen))

with open(os.environ["OUT"], "w") as out:
    for name, order in results:
        out.write(name + " " + (" ".join(map(str, order)) if order else "none") + "\n")
print("split_nets: %d routed nets, %d with more than one root after ordering%s"
      % (len(written), len(split),
         "".join("; %s: %s" % (name, "reordered" if order else "no order found")
                 for name, order in results)))
