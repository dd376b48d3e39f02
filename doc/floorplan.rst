Espinho-AOA floorplan
=====================

Espinho-AOA is one flat block with six SRAM macros and about 36,900
synthesized cells. Four two-port macros stand in two strips along the north
and south core edges, the two single-port macros of the angle store stand in
the east part of the center band, and the 257-bit imaging bus crosses the
middle of the center band in a corridor of its own. The flow in ``flow/``
builds this floorplan from the synthesized netlist, and
``scripts/check_floorplan.tcl`` holds the placed design to it. All sizes and
margins below are settings in ``flow/settings.tcl``.

Outline
-------

The outline has an aspect ratio of 1.5, long side east-west, and is sized so
that the scan-inserted cells and the six macros fill 53% of the core. Every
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

===============================  =========  ======  ===============================================
Instance                         Macro      Orient  Place
===============================  =========  ======  ===============================================
u_filter_bank.u_hist0.u_sram     2P 256x32  R0      north strip, flush with the west and north edges
u_band_ring.u_ring_even.u_sram   2P 256x32  R0      north strip, 40 um east of u_hist0
u_filter_bank.u_hist1.u_sram     2P 256x32  MX      south strip, under u_hist0
u_band_ring.u_ring_odd.u_sram    2P 256x32  MX      south strip, under u_ring_even
u_angle_store.u_state0.u_sram    1P 256x32  R0      40 um north of the bus corridor
u_angle_store.u_state1.u_sram    1P 256x32  MX      40 um south of the bus corridor
===============================  =========  ======  ===============================================

Every macro has its pins on one long edge, which faces the logic: south in R0
and north in MX. The angle-store macros end 40 um west of the stage-2 region
of the bus. No macro is rotated, because the supply pins run north-south on
Metal4 and the Metal5 straps must cross them.

Each macro has a hard halo of 10 um, and the cell rows are cut at the halo,
so no cell and no Metal1 rail of the grid reaches a macro's own Metal1.
Beyond the halo at the pin edge, a band
of 25 um at a placement density of at most 50% keeps room for the hold delay
cells of the SRAM inputs, which the clock tree stage adds. The 40 um channel
between the two macros of a strip is blocked for cells, so the placer does
not crowd its mouth, and ``clk_dsp`` enters the block over the channel of the
north strip.

Bus corridor
------------

The corridor is 300 um high and centred in the band between the strips. Stage
1 of ``u_bus_pipe`` (``stage_valid``, ``stage_data`` and its clock gate)
stands in a region of 150 x 300 um at the west end, and stage 2
(``bus_out_valid``, ``bus_out_data`` and its clock gate) in one at the east
end. The regions are exclusive placement regions whose groups are found by
instance name. Each stage flop is placed on the row of the bus pin that it
serves, from the outer edge inwards and behind its port buffer (and, on the
bus out side, the buffer that synthesis puts on each output name), so the
bits keep their order across the corridor and the flop-to-flop hop of about
1.8 mm is a straight wire.
Between the regions, a blockage of 50% keeps part of Metal3 and Metal5 free
for the 257 wires and their repeaters.

The global placer in this OpenROAD version mishandles a fence among macros,
so the place stage swaps the two regions for hard blockages while it runs;
their cells are already fixed. The detailed placer takes a partial blockage
for a full one, so the partial blockages, which only steer the global placer,
are removed before legalization.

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
Angle port                                     east   Metal3          10 to 130 um north of the corridor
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
* a bus stage cell outside its region, or a missing region,
* a pin off its interface's edge or layers,
* a signal layer above Metal5 in the settings or on a pin, and any shape on
  TopMetal2.

The place stage itself fails on an unconstrained endpoint (``check_setup``), a
name in the constraints that matches nothing, an illegal or overlapping macro
or cell, and an unconnected supply pin or supply net (``check_power_grid``).
