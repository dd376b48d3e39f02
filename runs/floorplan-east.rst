Runs p09-a and p09-b: the angle store pair and the SRAM pin edges
=================================================================

Both runs are trial placements of the frozen RTL (commit 3149191) at
``TAPS`` = 8, 4 threads, with the synthesis that keeps the RTL's array
register names. They judge the new east end of the center band before any
clock tree is built.

Cause
-----

In run r08-d the two angle-store SRAMs stood north and south of the bus
corridor with their pins facing it, and hard blockages filled the space
behind them up to the core edges. Those blockages covered the east 200 um of
both ring macros' pin edges, so two data inputs of ``u_ring_even`` were driven
from the corridor, 330 um away, and missed the slew limit at sign-off. The
new pin-distance part of ``scripts/check_floorplan.tcl`` fails that
placement with 18 misses, among them::

    MISS: a blockage (1258.56, 918.84) to (1695.20, 1247.40) stands in the pin-edge band of u_band_ring.u_ring_even.u_sram
    MISS: a blockage (752.91, 1075.43) to (1455.74, 1100.43) stands in the pin-edge band of u_band_ring.u_ring_even.u_sram
    MISS: u_band_ring.u_ring_odd.u_sram: 718.4 um from A_DIN[7] and place10793, over the bound of 300.0 um

The second line is the partial blockage that the first floorplan kept at
every pin edge for hold delay cells. It is gone as well.

Several registers of the RTL serve both macros of a pair (the ring write
data and addresses, the history address and input word, the record
register of the angle store), so the register sits between the two macros
and its nets reach them through buffers. Design repair now buffers every
wire from 270 um on, and the check holds every SRAM signal pin within
300 um of its cell (derived in the floorplan document).

p09-a: the pair in the south-east corner
----------------------------------------

The pair stood flush with the east edge, ``u_state1`` in the south-east
corner and ``u_state0`` above it, pin edges facing. The strip channel went
from 40 to 10 um so that the pair clears the ring macros' pin edges. The
first placement stopped in legalization::

    [WARNING DPL-0008] Region placement check failed (569).
    [ERROR DPL-0033] detailed placement checks failed.

The 569 cells were the bus stage cells in the upper rows of both stage
regions, all inside their regions. With the south rows cut at the macros
from edge to edge, the detailed placer's region check misreads the rows;
one added row moved the first failing row up by two. With the regions turned
into hard blockages the same check read the fixed cells as off the rows
(``DPL-0004``, 1,286 cells). The floorplan now places and fixes the stage
cells, keeps a hard blockage over each stage area for global placement only,
and keeps no region.

The placement then passed, but setup read -1.084 ns: every path from the
issue logic to the store's occupancy counter (18 endpoints, worst
``u_band_ring.slot_reg`` to ``u_angle_store.store_room_reg``) ran from
(863, 862) um across the corridor to the store logic at (1637, 302) um,
through four repair buffers.

p09-b: the pair north of the corridor
-------------------------------------

The pair moved north of the corridor, ``u_state1`` with its back one halo
above it and ``u_state0`` facing it across a channel of 100 um, with a
strip of 90 um behind ``u_state0`` for the register file. The angle store
logic now sits at (1656, 961) um, beside the scaler, fit loop and divider.
Only three endpoints fail, all filter bank sums as in run r08-d.

=====================================  ==========  ==========  ==========
Figure (placement, slow corner)        r08-d       p09-a       p09-b
=====================================  ==========  ==========  ==========
Setup WNS                              -0.319 ns   -1.084 ns   -0.203 ns
Setup TNS                              -2.70 ns    -10.47 ns   -0.39 ns
Failing endpoints                      \-          38          3
Fit loop, estimate to estimate         +0.343 ns   +0.998 ns   +1.042 ns
Hold at the fast corner                -0.164 ns   -0.197 ns   -0.215 ns
Cells                                  42,053      43,892      43,936
Utilization with macros                54.9%       56.1%       56.1%
Longest SRAM pin distance              718 um      299 um      303 um
Pin-edge band misses                   10          0           0
=====================================  ==========  ==========  ==========

In p09-b one pin of ``u_hist0`` was 302.7 um from its repair buffer,
because repair buffered at 300 um, the same figure as the bound. Repair now
buffers from 270 um on. The full run that follows starts from that
setting, so its placed figures are the ones that count. Not judged here:
the congestion map, which comes with global routing.
