The split wire of net10202 (run r11-b)
======================================

Sign-off's ``parasitics`` check failed on run r11-b: two of the eight loads
of ``net10202`` (``place10202``, a ``sg13g2_buf_1``, driving the ``A``
inputs of eight ``sg13g2_and2_1`` ahead of the filter bank's input word)
were not on the net's RC network in the SPEF of any corner. The routing and
LVS checks passed, and the flow's own extraction of the route stage
(``route_slow.spef``) had the same open, so it came from detailed routing
and not from the ECO. This record gives the cause, what was tried and the
fix in the ECO stage.

Cause
-----

The router writes a net's wire as a list of separate paths, each a segment
or a via, in no particular order. Before it extracts, OpenROAD's extractor
orders each wire into a tree that starts at the driver
(``odb.orderWires``), and a net whose ordered wire has a second root is
extracted as two networks. ``net10202``'s wire, as written in the route
stage, has 20 paths: 11 segments on Metal2 and 9 vias to Metal1. Its
shapes form one tree: the branch to ``_61017_/A`` and ``_61021_/A`` leaves
the trunk at (111.36, 872.34) um, runs east 0.96 um, south 0.84 um, east
1.44 um and north 0.84 um to the two pins. Ordered, the wire has a second
root at ``_61021_/A``, whose path ends on the trunk's point without joining
it; the SPEF then has the two pins and two inner nodes on a network of
their own, with no resistor to the driver.

The ordering depends on the order of the paths, not only on their shapes.
The same 20 paths written again in reverse order, or with the vias first,
order into one tree; written in breadth-first order from the driver, they
give two roots again. A probe on the route database of r11-a (openroad
-python, ``odb.orderWires`` on the block) found this net alone: 45,210
routed nets ordered into one tree each, ``net10202`` into two. On the final
database of run r10-a (release 1.1's layout) no net has two roots.

What was tried
--------------

1. Routing the net again. On r11-b's final database, in a scratch session,
   the wire of ``net10202`` was removed and the detailed router took the
   net up again from its guides (``detailed_route`` as the ECO stage runs
   it, 0 violations, 6 min 22 s at 4 threads). The router wrote the same
   20 paths, point for point and in the same order, and the net was still
   split. Routing again is therefore no fix on its own.
2. Writing the paths again in another order. The wire of ``net10202`` in
   r11-b's final database was written again with its 20 paths in reverse
   order, every point and via as before, and the database written out.
   The same extraction as sign-off's (its own script, run on that
   database at 4 threads, slow corner) then gives the net one network:
   the driver reaches all eight loads, with ``_61017_/A`` and
   ``_61021_/A`` behind 2.15 ohm from the trunk. A fresh ordering of that
   database finds no split net.

Fix
---

``flow/split_nets.py`` runs in a session of its own on the database that
the ECO stage has written (openroad -python). It orders every net's wire as
extraction does, lists each net that keeps more than one root, and for each
one tries orders of its paths in a fixed sequence (reversed, each rotation,
then 64 shuffles from a fixed seed) until one orders into a single tree.
``flow/eco.tcl`` then writes those nets' paths again in that order, in the
stage's own session, and checks the written database again. A net that is
still split after two passes, or that has no order that serves, or whose
wire holds patches, junctions or virtual wires (which the script does not
take apart), stops the stage with its name. The shapes do not change, so the
GDS, LVS, the design rules and the antenna figures stay as routed.

Seen to work and to find a bad input:

* r11-a's route database: ``net10202`` found, reordered (reverse order),
  and the written database orders with no split net (a scratch session
  running the stage's two procedures on that database).
* r10-a's final database: no split net.
* Runs r12-a and r12-b (release 1.2): after the third ECO round the stage
  found ``net10202`` alone, wrote its paths in reverse order and found no
  split net on the next pass; sign-off's ``parasitics`` check passed 3 of 3
  corners, and the final DEF differs from run r11-b's only in the order of
  that net's paths (`release-1.2`_).

.. _release-1.2: release-1.2.rst

Open
----

The ordering's dependence on the paths' order is the extractor's; this
project works around it and does not change the tool. A net whose wire
holds patches (``RECT``) can't be reordered by the script and stops the
ECO stage, which has not happened in any run.
