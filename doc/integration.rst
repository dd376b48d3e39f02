Espinho-AOA integration
=======================

Espinho-AOA (``aoa_top``) goes into the sonar SoC as one hard macro of
1,865.28 x 1,258.74 um. Its logic and six SRAMs use Metal1 to Metal5, its
supply grid ends in TopMetal1 straps, and TopMetal2 is left to the top, which
brings VDD and VSS in on it and may route anything else over the block. The
imaging bus enters on the west edge and leaves on the east edge two
``clk_dsp`` cycles later, the stave link sits north of it on the west edge,
the angle port south of it on the east edge, and
the clocks, resets, register port and test ports are on the north edge.

Port behaviour and budgets are in the interface description (`Espinho-AOA
interface`), and the floorplan is derived in `Espinho-AOA floorplan`. Figures
that change with the layout are collected at the end, with the run they come
from.

Views
-----

``make views`` writes every view into ``build/views`` from the final layout
of ``make signoff``. The scripts are in ``views/``, one for each view.

=======================================  ==========================================  ===================================
File                                     Contents                                    Corners
=======================================  ==========================================  ===================================
``aoa_top.gds``                          layout with the SRAM layouts merged         \-
``aoa_top.lef``                          abstract: outline, pins, obstructions       \-
``aoa_top.v``, ``aoa_top.pg.v``          scan-inserted netlist, without fill cells;  \-
                                         the second with supply connections (LVS)
``aoa_top_scan.txt``,                    scan chains: ports, clock, length, and      \-
``aoa_top_scan_order.tsv``               the order of the flops
``aoa_top_slow_1p08V_125C.lib``,         Liberty timing model, functional mode       slow: 1.08 V, 125 C;
``aoa_top_fast_1p32V_m40C.lib``                                                      fast: 1.32 V, -40 C
``aoa_top_slow_1p08V_125C.spef``,        parasitics of every net                     slow and fast
``aoa_top_fast_1p32V_m40C.spef``
``aoa_top_func.sdc``,                    the block's constraints in functional       \-
``aoa_top_shift.sdc``                    mode and scan shift
``liberty_check.txt``                    the Liberty models against the block's      slow and fast
                                         own STA
=======================================  ==========================================  ===================================

The SRAM libraries at the fast corner are characterized at -55 C, the
standard cells at -40 C. The GDS is the flow's own stream, checked against
the DEF (outline, one layout for every placed cell, both SRAM layouts,
nothing on TopMetal2). The SPEF comes from the same extraction as sign-off
(the kit's OpenRCX rules, sign-off's resistance per via cut) and is equal to
sign-off's own. The nominal capacitances are scaled by the SPEF's unit line,
``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF`` at the fast one, which
the reader must honour. GDS, netlists and SPEF are not committed.

Each Liberty model is written by ``write_timing_model`` in a timer session
with one corner, from the functional constraints without their
``set_driving_cell`` and ``set_load`` lines. A driver on the clock port would
be counted into every arc (0.1 to 0.3 ns at the slow corner in run r08-d),
and a load read before the model is made stays in its clock-to-output. The
supply ports are written as ``pg_pin`` groups and the area is the outline's.

Placing the block
-----------------

The block is placed in R0, so that the imaging bus runs west to east. The
abstract obstructs Metal1 to TopMetal1 over the whole outline, and the top
routes over the block on TopMetal2 alone. Signal pins are 0.2 um wide and
reach 0.8 um into the block, spread evenly over their segments in bit order:

==================  =====  ===============  ===========================================
Interface           Edge   Layers           Segment
==================  =====  ===============  ===========================================
Stave link          west   Metal3           y = 791.6 to 908.6 um
Bus in              west   Metal3, Metal5   y = 485.4 to 774.6 um, layers alternating
Angle port          east   Metal3           y = 152.5 to 328.9 um
Bus out             east   Metal3, Metal5   y = 485.4 to 774.6 um, layers alternating
``clk_dsp``         north  Metal4           x = 718.1 um
Register port,      north  Metal2, Metal4   x = 1,447.7 to 1,843.2 um
``clk_cfg``,
resets, test ports
==================  =====  ===============  ===========================================

Bus in and bus out face each other across the block, so the imaging block's
bus continues straight on the east side.

Power
-----

VDD and VSS are pins on the TopMetal1 straps of the block's grid. The straps
are 2.2 um wide, run north-south over the core from about y = 11 um to
1,248 um, and alternate VDD and VSS every 37.8 um, so each net repeats at
75.6 um:

======  ======  ==================================================
Net     Straps  Left edges
======  ======  ==================================================
VSS     25      22.58 um, then every 75.6 um to 1,836.98 um
VDD     24      60.38 um, then every 75.6 um to 1,799.18 um
======  ======  ==================================================

The top connects them with east-west TopMetal2 straps and TopVia2. One via
column fits a 2.2 um strap (0.9 um vias, enclosed by 0.5 um of TopMetal1).
Where the top's TopMetal2 lines over the block are wider than 5 um and run
side by side for more than 50 um, the kit's TM2.bR spacing of 5 um applies
between them. Nothing of the block is drawn on TopMetal2.

The block's share of the static drop is 3% on each rail. Sign-off measures
it with ideal supplies at the TopMetal1 pins, and the block uses less than a
tenth of it (figures table). The drop in the top's grid, down to those pins,
is outside this share.

Clocks
------

``clk_dsp`` (137.5 MHz) and ``clk_cfg`` (50 MHz) are asynchronous to each
other. Each has its own tree inside the block, which starts at the pin. The
insertion delay is the time from an edge at the block's pin to the register
clock pins, with an ideal edge at the pin. The SRAM clock pins are reached
about 1 ns (slow corner) earlier than the registers, which is the block's
own clock plan. In the Liberty models, ``max_clock_tree_path`` is the latest
register and ``min_clock_tree_path`` the earliest SRAM clock pin.

The interface budgets count from the mean clock arrival at the block's
registers, which is the edge at the pin plus the mean insertion delay. A top
that balances the flops it talks to against that mean keeps the budgets that
sign-off has met inside the block. Sign-off drives each clock port with a
``sg13g2_buf_4``, whose delay into the pin's load (0.15 pF for ``clk_dsp``)
puts its mean arrival later than the ideal edge, so the top balances with its
own driver in place.

Timing in the top
-----------------

The Liberty models carry setup and hold at every input and one
clock-to-output at every output, all from the edge at the clock pin, and a
table of clock-to-output against the load outside the block. With no
uncertainty and no derates, ``views/compare.py`` finds them equal to the
block's own STA on its extracted layout within 1 ps (``liberty_check.txt``),
and ``make views`` fails beyond 10 ps. Three things are not in the models:

* On-chip variation. The block is signed off with 5% derates on cells and
  wires. The top's cell derate scales the models' clock-to-output, but not
  their setup and hold, which the derates raise by the margins in the
  figures table.
* The earliest clock-to-output. The models give one clock-to-output for
  each output, the latest. In run r09-b no output's earliest path was
  shorter than that (``liberty_check.txt``), so hold behind the outputs
  reads the same from the models as flat.
* The port wire inside the block. The clock-to-output table is indexed by
  the load outside, while the output buffer also drives its own wire to the
  pin (up to 22 fF, the pin's capacitance in the model). The top must
  therefore read the table at its load plus the pin's capacitance. At its
  load alone the value reads low, by up to 0.04 ns on the angle port at the
  slow corner in run r09-b.

The top keeps those margins at the block's ports, or times the block flat:
its netlist with the SPEF of the corner, read with ``read_spef -path`` on the
block's instance, and its SDC for the block's own paths. The models cover
functional mode only, so scan shift is timed with the shift constraints on
the netlist and SPEF.

Bus stages
----------

The 257-bit bus (``bus_in_valid`` and ``bus_in_data``) passes through exactly
two ``clk_dsp`` register stages, which the chip's latency plan counts:
stage 1 at the west end and stage 2 at the east end of the corridor. Each
stage loads its data only under its valid, ``bus_out_data`` holds the last
valid word, and ``rst_dsp_n`` does not reset the stages. The bus outputs are
defined two cycles after ``bus_in_valid`` is (`Espinho-AOA specification`,
Bus stages).

Resets
------

``rst_dsp_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and
released through a two-flop synchronizer in each domain inside the block.
Each must stay low for at least 60 ns (`Espinho-AOA specification`, Clocks,
resets and crossings). The constraints bound each reset port to one
``clk_dsp`` period and check no hold on it. In test, ``test_mode`` bypasses
both synchronizers.

Test
----

Every flip-flop is a scan flop in one of 8 chains. Chains 0 to 6 are on
``clk_dsp`` and chain 7 on ``clk_cfg``. No chain crosses a clock or ends on
the first stage of a synchronizer, so no lockup latch is needed. Data shift
in at ``scan_in[n]`` and out at ``scan_out[n]`` without inversion, on the
rising edge.

===================================  ============================================
Signal                               Shift
===================================  ============================================
``scan_en``                          1
``test_mode``                        1
``rst_dsp_n``, ``rst_cfg_n``         held high
``clk_dsp``, ``clk_cfg``             40 ns (25 MHz)
``scan_in``, ``scan_out``            budgets of 40% of the period
===================================  ============================================

The chains are traced in the final layout when the views are built, and
``aoa_top_scan_order.tsv`` gives the order of the flops from ``scan_in``.

What the top provides
---------------------

* VDD and VSS on TopMetal2 over the TopMetal1 straps, within the top's own
  drop budget.
* Clock drivers for ``clk_dsp`` and ``clk_cfg``, balanced against the
  block's insertion delay.
* Both resets, asserted asynchronously and held low for at least 60 ns.
* Scan control (``scan_en``, ``test_mode``, the resets in shift) and the
  patterns. The SRAMs are no part of the chains.
* Memory test, if wanted. The SRAM BIST inputs are tied inactive inside the
  block, ``A_DLY`` and ``B_DLY`` tied to 1, and no BIST port is brought out.
* Antenna protection of the top's long nets into the block's inputs. The
  abstract carries no antenna areas, so the top's antenna check does not see
  the gates behind the block's pins.
* Metal fill. The block's layout, SRAMs included, holds none.
* Power planning with the block's own figure. The models carry no power.

Figures
-------

Figures of run r09-b and of the sign-off run on it. Timing is from the
Liberty models and from the block's own STA with its 5% OCV, in ns from the
edge at the block's clock pin, at the port that needs most in each group, with
15 fF on outputs and no uncertainty. ``build/views/liberty_check.txt`` holds
the full comparison.

==================================================  =======================  =======================
Figure                                              Slow (1.08 V, 125 C)     Fast (1.32 V, -40 C)
==================================================  =======================  =======================
``clk_dsp`` insertion delay, registers              1.584 to 2.007 ns,       0.712 to 0.935 ns,
                                                    mean 1.790 ns            mean 0.804 ns
``clk_dsp`` insertion delay, SRAM clock pins        0.694 to 0.837 ns        0.301 to 0.365 ns
``clk_cfg`` insertion delay, registers              0.807 to 0.851 ns,       0.359 to 0.379 ns,
                                                    mean 0.827 ns            mean 0.367 ns
``clk_dsp`` mean arrival with sign-off's driver     2.036 ns                 0.871 ns
Clock pin capacitance, ``clk_dsp`` / ``clk_cfg``    0.152 / 0.059 pF         0.130 / 0.053 pF
Stave link setup (``stave_valid``)                  0.378, with OCV 0.565    0.060, with OCV 0.140
Bus input setup (``bus_in_valid``)                  0.044, with OCV 0.135    -0.041, with OCV -0.001
Bus input hold (``bus_in_data[7]``)                 0.773, with OCV 0.895    0.365, with OCV 0.419
Register port setup (``cfg_addr[6]``)               2.749, with OCV 2.950    0.986, with OCV 1.065
Angle port clock-to-output (``angle_valid``)        3.042, block 3.064       1.339, block 1.346
Bus output clock-to-output (``bus_out_data[3]``,    2.918, block 2.928       1.277, block 1.278
fast: ``bus_out_valid``)
Setup margin for OCV, largest at a data input       0.20 ns                  0.08 ns
Hold margin for OCV, largest at a data input        0.14 ns                  0.06 ns
==================================================  =======================  =======================

==================================================  ===========================================================
Figure                                              Value
==================================================  ===========================================================
Scan chains                                         7 of 815 or 816 flops on ``clk_dsp``, 1 of 263 on ``clk_cfg``
Static IR drop at the workload's power              0.11% (1.36 mV), worst rail, of 3% each
Power on the workload (typical, 1.2 V, 25 C)        95.2 mW
==================================================  ===========================================================
