Espinho-AOA floorplan
=====================

Espinho-AOA is one flat block with six SRAM macros and about 36,700
synthesized cells. Four two-port macros stand in two strips along the north
and south core edges, the two single-port macros of the angle store stand as
a facing pair at the east end, south of the bus corridor, and the 257-bit
imaging bus crosses the middle of the center band in a corridor of its own. The flow in ``flow/``
builds this floorplan from the synthesized netlist, and
``scripts/check_floorplan.tcl`` holds the placed design to it. All sizes and
margins below are settings in ``flow/settings.tcl``.

Outline
-------

The outline has an aspect ratio of 1.5, long side east-west, and was sized so
that the scan-inserted cells and the six macros fill 53% of the core. It is
frozen with the RTL (commit 3149191): die 1,865.28 x 1,258.74 um
(2,347,903 um2), core 1,845.12 x 1,236.06 um. The floorplan stage takes the
core from the settings and prints beside it the core that the derivation
below would give for the netlist at hand. Every
flop becomes its scan twin (``sg13g2_dfrbp_1`` to ``sg13g2_sdfrbp_1``), so
the scan-inserted area is the synthesized cell area plus the area step of one
flop for every flop. The floorplan stage computes this on every run, checks
it against the area measured after the swap, and prints it in its log. For
the RTL at ``TAPS`` = 8 (run p08-d) it gave:

====================================================  ================================
Quantity                                              Value
====================================================  ================================
Synthesized cells, without macros                     628,962 um2
Flops                                                 5,971
Scan step per flop, 68.947 - 52.618 um2               16.330 um2
Scan-inserted cells                                   628,962 + 97,504 = 726,466 um2
Macros, 4 x 702.83 x 136.97 + 2 x 416.64 x 118.78     484,043 um2
Core area, (726,466 + 484,043) / 0.53                 2,283,980 um2
Core height, sqrt(area / 1.5) on rows of 3.78 um      1,236.06 um (327 rows)
Core width, area / height on sites of 0.48 um         1,848.00 um
Die, with margins of 10.08 um and 11.34 um            1,868.16 x 1,258.74 um
====================================================  ================================

The core starts on the site and row grid, so the die margin is 21 sites on
the west and east and 3 rows on the north and south. Tie cells, repair
buffers and the clock tree come on top of the 53%.

Macros
------

The macros are found by their master and instance names, and their places
follow from the core edges:

===============================  =========  ======  ======================================================
Instance                         Macro      Orient  Place
===============================  =========  ======  ======================================================
u_filter_bank.u_hist0.u_sram     2P 256x32  R0      north strip, flush with the west and north edges
u_band_ring.u_ring_even.u_sram   2P 256x32  R0      north strip, 10 um east of u_hist0
u_filter_bank.u_hist1.u_sram     2P 256x32  MX      south strip, under u_hist0
u_band_ring.u_ring_odd.u_sram    2P 256x32  MX      south strip, under u_ring_even
u_angle_store.u_state1.u_sram    1P 256x32  MX      south-east corner, flush with the south and east edges
u_angle_store.u_state0.u_sram    1P 256x32  R0      flush with the east edge, one halo below the corridor
===============================  =========  ======  ======================================================

Every macro has its pins on one long edge, which faces the logic: south in R0
and north in MX. No macro is rotated, because the supply pins run
north-south on Metal4 and the Metal5 straps must cross them. Each macro has a
hard halo of 10 um, and the cell rows are cut at the halo, so no cell and no
Metal1 rail of the grid reaches a macro's own Metal1. The two macros of a
strip stand 10 um apart, so their halos meet and the channel takes no
cells. ``clk_dsp`` enters the block over the channel of the north strip.

Angle store
~~~~~~~~~~~

The angle store writes one record register (``write_data``) into both of
its macros, reads each macro into its own pin register (``pin_data``) and
sends the readout east to the angle port. The two macros therefore face
each other across one channel, where that logic stands within reach of
both pin edges, and the angle port pins sit on the east edge at the mouth of
that channel. The pair is as wide as a macro, 416.64 um, and the east end
beside the strips is only 399.46 um wide with the 40 um strip channel of the
first floorplan, so the strip channel is 10 um and the ring macros end at
x = 1,425.74 um, west of the pair's halo (x = 1,428.56 um). No part of the
pair stands in front of a ring macro's pin edge.

The pair stands south of the corridor, flush with the east edge.
``u_state1`` sits in the south-east corner, so nothing stands behind it, and
``u_state0`` sits with its back edge one halo below the corridor, so behind
it is only the corridor and the bus's stage-2 region, where no logic of the
angle store belongs. The channel between them is 201 um high (y = 140.1 to
341.3 um at the halos) and 427 um wide, about 86,000 um2. The angle store
has 261 flops and about 23,000 um2 of cells, and the channel also takes
part of the divider and the fit loop, which write and seed the store.

The pair cannot stand north of the corridor. The register port, the clocks
and the test ports must be on the north edge, and east of the north strip
that edge lies right above the pair. A pair there walls in the strip behind
its upper macro: its only ways out are the 12.8 um gap between
``u_ring_even`` and the pair and the strip channel, because Metal2 and
Metal4 cannot cross a macro. A placement of that floorplan (run p09-b)
overflowed global routing on 1,491 gcell edges, nearly all over
``u_state0`` and ``u_ring_even``, on the register port's nets.

In the first floorplan the pair stood north and south of the corridor, pins
facing it. Their pin edges then faced the corridor's 50% blockage, so the
drivers of ``u_state1``'s inputs were placed south of that macro and their
wires ran round it (runs r08-b and r08-c). A hard blockage behind both macros
moved the fault: it covered the east 200 um of both ring macros' pin edges,
and two data inputs of ``u_ring_even`` were driven from the corridor, 330 um
away, over the slew limit (run r08-d). The blockages also took 287,000 um2
(12.6% of the core) out of placement.

Pin-edge bands and pin distances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In front of every macro's halo, a band of 30 um along the whole pin edge
holds the registers, pin buffers and hold delay cells of its pins. A 2P
macro has about 90 such registers and, at a clock lead of about 1.0 ns
(DR-10), up to one delay cell for each input, so about 7,700 um2 over
703 um of edge, which is 11 um of depth when full and 18 um at 60%
density. No other macro, halo, blockage or region may reach into a band.
There is no partial blockage at a pin edge any more, since such a band
stops exactly the cells that the pins need, and legalization finds room for
the delay cells at 55 to 60% utilization.

Several registers of the RTL serve two macros: the history address and
input word (``u_filter_bank.port_address``, ``input_word``) go to both
``u_hist0`` and ``u_hist1``, the ring write data, write address and read
addresses (``u_band_ring.write_data``, ``write_slot``,
``read_address_odd``) to both ring macros, and the record register to both
state macros. The strips stand 963 um apart, so such a register stands
between them and cannot be at both pin edges. After global placement, every
SRAM signal pin (clocks and tied pins aside) whose driver, or farthest
receiver, stands more than 150 um away gets a buffer of its own right in
front of it (``sg13g2_buf_2`` for an input, ``sg13g2_buf_4`` for an output,
which then drives all the receivers). Design repair then buffers the long
nets behind those buffers for slew and load as usual.

The bound that the check holds every pin to follows from the slew limit of
the SRAM inputs, 0.595 ns at the slow corner. Design repair holds slew to
that limit less its 30% margin, 0.417 ns, which a drive-1 flop
(``sg13g2_sdfrbp_1``) reaches at 65 fF. The heaviest SRAM input is an
address pin of 14 fF, and the flow's wire estimate is 0.173 fF/um, which
sign-off's extraction reads 12% higher at the slow corner, 0.194 fF/um. So
(65 - 14) / 0.194 = 263 um of wire, and every SRAM signal pin but the
clocks must have the cell that drives it, or the farthest cell that it
drives, within 260 um (Manhattan distance from pin to pin). The bound only
says that the floorplan lets a weak cell drive the pin. Slew repair, not the
bound, holds each pin's slew. In run r08-d (placed database) the worst pins
were 412 to 718 um from their cells, and the first floorplan misses the
check on every macro.

Bus corridor
------------

The corridor is 300 um high and centred in the band between the strips. Stage
1 of ``u_bus_pipe`` (``stage_valid``, ``stage_data`` and its clock gate)
stands in a region of 150 x 300 um at the west end, and stage 2
(``bus_out_valid``, ``bus_out_data`` and its clock gate) in one at the east
end. The stage cells are found by instance name. Each stage flop is placed on the row of the bus pin that it
serves, from the outer edge inwards and behind its port buffer (and, on the
bus out side, the buffer that synthesis puts on each output name), so the
bits keep their order across the corridor and the flop-to-flop hop of about
1.8 mm is a straight wire.
Between the regions, a blockage of 50% keeps part of Metal3 and Metal5 free
for the 257 wires and their repeaters.

The floorplan stage places the stage cells itself and fixes them, and then
turns each region into a hard blockage over its cells, so no other cell
enters it in global placement. The global placer in this OpenROAD version
mishandles a fence among macros. The south halos of ``u_hist1``,
``u_ring_odd`` and ``u_state1`` meet, so 35 row levels at the south edge
exist nowhere across the core, and the detailed placer's region check turns
a height into a row index by division and back through the rows that exist.
Its test box then lies 132 um (35 rows) too high, and every region cell
above y = 644 um fails (569 cells in run p09-a). It also takes fixed cells
under a blockage for cells off the rows, so neither a region nor the
blockage is kept after global placement. The detailed placer takes a partial blockage for a full
one, so the partial blockage of the corridor, which only steers the global
placer, is removed before legalization as well. Repair and clock buffers
that later stages add may then stand among the stage cells.

Pins
----

Signal pins are on Metal2 to Metal5, never on Metal1 or above Metal5. Each
interface has its own edge segment, and its pins are spread evenly over it
in the order of their bits:

=============================================  =====  ==============  ==============================================
Interface                                      Edge   Layers          Segment
=============================================  =====  ==============  ==============================================
Stave link                                     west   Metal3          10 to 130 um north of the corridor
Bus in                                         west   Metal3, Metal5  the corridor's height, layers alternating by bit
Angle port                                     east   Metal3          the channel of the angle store, 10 um inside its halos
Bus out                                        east   Metal3, Metal5  the corridor's height, layers alternating by bit
clk_dsp                                        north  Metal4          over the channel of the north strip
Register port, clk_cfg, resets and test ports  north  Metal2, Metal4  20 um east of the north strip to the core's end
=============================================  =====  ==============  ==============================================

Power grid
----------

Metal1 rails under the cell rows connect straight to TopMetal1 straps
(2.2 um wide, 75.6 um pitch) that run north-south over the whole core,
macros included, and form the block's supply pins. Metal5 runs parallel to
the rails, so its straps would block the via stacks of the rails beneath.
Metal5 straps (2.2 um wide, 25.2 um pitch) therefore stand over the macros
only, in a macro grid that crosses every Metal4 supply pin of the macro
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) and joins them to the TopMetal1 straps
above. ``VDD!`` and ``VDDARRAY!`` connect to ``VDD`` and ``VSS!`` to ``VSS``.
Nothing is drawn on TopMetal2.

Netlist changes in the floorplan
--------------------------------

Until the scan chains are stitched, every scan enable is connected to
``scan_en`` and every scan input to a tie-low net, so no flop input floats and
``scan_en`` gets its buffer tree in design repair like any other net. Every
flop has a reset pin in this library, so flops without reset and the tied
SRAM inputs load the tie cells heavily. Every eight loads of one tie net,
taken in the order of their names, share a tie cell, which the placer puts
beside them. Each tie net is named after its cell with ``_net`` added, since a
net and an instance of one name make the written netlist unreadable.

Every port that switches meets one ``sg13g2_buf_2``, so its load and drive do
not depend on the logic behind it. The clock ports get their buffers from
the clock tree, and the scan ports from scan stitching. An input that the
logic does not read (for instance the unused bits of ``cfg_wdata``) gets none.

Checks
------

``scripts/check_floorplan.tcl`` runs after placement (``make -C flow
check-floorplan``) and fails on any of:

* a utilization at the start (scan-inserted cells and macros over the core,
  without tie cells) outside 53% +- 2 points, or an aspect ratio off 1.5 by
  more than 0.05,
* a macro that is missing, not in its orientation, or not flush with its core
  edge,
* a cell in a macro's halo,
* another macro, halo, blockage or region in a macro's pin-edge band (the
  blockages as the floorplan drew them, before placement drops the partial
  ones),
* an SRAM signal pin, clocks aside, farther than 260 um from the cell that
  drives it or from the farthest cell that it drives (the figure is printed
  for each macro),
* a bus stage cell outside its stage area, or a stage area without its hard
  blockage,
* a pin off its interface's edge or layers,
* a signal layer above Metal5 in the settings or on a pin, and any shape on
  TopMetal2.

The place stage itself fails on an unconstrained endpoint (``check_setup``), a
name in the constraints that matches nothing, an illegal or overlapping macro
or cell, and an unconnected supply pin or supply net (``check_power_grid``).
