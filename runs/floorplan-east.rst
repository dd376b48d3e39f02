Runs p09-a to p09-c: the angle store pair and the SRAM pin edges
================================================================

The three runs are trial placements of the frozen RTL (commit 3149191) at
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
new pin-edge and pin-distance parts of ``scripts/check_floorplan.tcl`` fail
that placement with 18 misses, among them::

    MISS: a blockage (1258.56, 918.84) to (1695.20, 1247.40) stands in the pin-edge band of u_band_ring.u_ring_even.u_sram
    MISS: a blockage (752.91, 1075.43) to (1455.74, 1100.43) stands in the pin-edge band of u_band_ring.u_ring_even.u_sram
    MISS: u_band_ring.u_ring_odd.u_sram: 718.4 um from A_DIN[7] and place10793, over the bound of 260.0 um
    check_floorplan: 18 misses

The second line is the partial blockage that the first floorplan kept at
every pin edge for hold delay cells. It is gone as well.

Several registers of the RTL serve both macros of a pair (the ring write
data and addresses, the history address and input word, the record
register of the angle store), so the register stands between the two macros
and its nets reach them through buffers.

p09-a: the pair in the south-east corner
----------------------------------------

The pair stood flush with the east edge, ``u_state1`` in the south-east
corner and ``u_state0`` above it with its back one halo below the corridor,
pin edges facing. The strip channel went from 40 to 10 um so that the pair
clears the ring macros' pin edges, and design repair buffered every wire
over 300 um. The first placement stopped in legalization::

    [WARNING DPL-0008] Region placement check failed (569).
    [ERROR DPL-0033] detailed placement checks failed.

The 569 cells were the bus stage cells above y = 644 um in both stage
regions, all inside their regions. The halos of the south strip and
``u_state1`` meet, so 35 row levels at the south edge exist nowhere, and
the detailed placer's region check maps heights to rows through the rows
that exist, 132 um too high. With the regions turned into hard blockages,
the same check read the fixed cells as off the rows (``DPL-0004``, 1,286
cells). The floorplan now places and fixes the stage cells, keeps a hard
blockage over each stage area for global placement only, and keeps no
region.

The placement then passed, but setup read -1.084 ns: every path from the
issue logic to the store's occupancy counter (18 endpoints, worst
``u_band_ring.slot_reg`` to ``u_angle_store.store_room_reg``) ran from
(863, 862) um across the corridor to the store logic at (1637, 302) um,
through four repeaters of the wire-length repair.

p09-b: the pair north of the corridor
-------------------------------------

The pair moved north of the corridor, ``u_state1`` with its back one halo
above it and ``u_state0`` facing it across a channel of 100 um, with a strip
of 90 um behind ``u_state0``. Setup read -0.203 ns with only three failing
endpoints. The review of this floorplan then routed such a placement
globally: 1,491 overflows, nearly all over ``u_state0`` and ``u_ring_even``
on the register port's nets. The north-edge pins stand right above the
pair, and the strip behind ``u_state0`` reaches the rest of the block only
through a 12.8 um gap, because Metal2 and Metal4 cannot cross a macro
(``doc/design_review.rst``, R3-1). A full run of this floorplan was stopped
in its tree stage.

p09-c: south-east again, with pin buffers
-----------------------------------------

The pair is back in the south-east. The global wire-length limit, which had
put about 2,000 repeaters on long paths, is gone. Instead every SRAM signal
pin whose driver, or farthest receiver, stood more than 150 um away after
global placement got a buffer right in front of it (373 buffers). The
issue-to-store path still crosses the corridor and reads -0.742 ns, through
three weak gates that drive long wires (0.52, 0.60 and 0.61 ns). It is left
to the tree stage's repair, which sizes such gates.

=====================================  ==========  ==========  ==========  ==========
Figure (placement, slow corner)        r08-d       p09-a       p09-b       p09-c
=====================================  ==========  ==========  ==========  ==========
Setup WNS                              -0.319 ns   -1.084 ns   -0.203 ns   -0.742 ns
Setup TNS                              -2.70 ns    -10.47 ns   -0.39 ns    -5.87 ns
Failing endpoints                      \-          38          3           30
Fit loop, estimate to estimate         +0.343 ns   +0.998 ns   +1.042 ns   +1.130 ns
Hold at the fast corner                -0.164 ns   -0.197 ns   -0.215 ns   -0.197 ns
Cells                                  42,053      43,892      43,936      42,197
Utilization with macros                54.9%       56.1%       56.1%       55.0%
Longest SRAM pin distance              718 um      299 um      303 um      150 um
Pin-edge band misses                   10          0           0           0
Global route overflow                  0           \-          1,491       \-
=====================================  ==========  ==========  ==========  ==========

The overflow of p09-b is from the review's own placement of that
floorplan, with 2 threads. The full run r09-a starts from p09-c.
