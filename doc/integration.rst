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
of ``make signoff``, which builds them before its sign-off run. The scripts
are in ``views/``, one for each view, and each view is checked as it is
built. The views that a chip team reads as text are committed in
``handoff/``, where sign-off holds each one equal to a fresh build. The
others stay out of git, and ``handoff/manifest.txt`` gives the size and
SHA-256 sum of every file with the run and commit that built them.

=========================================  ==========================================  ========================  ==========
File                                       Contents                                    Corners                   In git
=========================================  ==========================================  ========================  ==========
``aoa_top.lef``                            abstract: outline, pins with antenna        \-                        yes
                                           figures, obstructions
``aoa_top_func_<corner>.lib``              Liberty timing model, functional mode       slow and fast             yes
``aoa_top_shift_<corner>.lib``             Liberty timing model, scan shift            slow and fast             yes
``aoa_top_func_<corner>.sdc``,             the block's constraints by mode, with       slow and fast             yes
``aoa_top_shift_<corner>.sdc``             every figure resolved for the corner
``aoa_top_scan.txt``,                      scan chains: ports, clock, length, and      \-                        yes
``aoa_top_scan_order.tsv``                 the order of the flops
``aoa_top.gds``                            layout with the SRAM layouts merged         \-                        no
``aoa_top.v``, ``aoa_top.pg.v``            scan-inserted netlist, without fill cells;  \-                        no
                                           the second with supply connections (LVS)
``aoa_top_<corner>.spef``                  parasitics of every net                     slow and fast             no
=========================================  ==========================================  ========================  ==========

The corners are ``slow_1p08V_125C`` (1.08 V, 125 C) and ``fast_1p32V_m40C``
(1.32 V, -40 C). The SRAM libraries at the fast corner are characterized at
-55 C, the standard cells at -40 C. Beside the views, ``build/views`` holds
the reports of their checks: ``aoa_top_lef.txt`` (pins, antenna figures,
straps), ``liberty_func_check.txt`` and ``liberty_shift_check.txt`` (the
models against the block's own STA), ``aoa_top_sdc_check.txt`` (the SDC
views against the project's constraints) and ``kit_liberty_timing.txt``
(the block's timing under the kit's own cell Liberty, see below).

The GDS is the flow's own stream, checked against the DEF (outline, one
layout for every placed cell, both SRAM layouts, nothing on TopMetal2). The
SPEF comes from the same extraction as sign-off (the kit's OpenRCX rules,
sign-off's resistance per via cut) and is equal to sign-off's own. The
nominal capacitances are scaled by the SPEF's unit line, ``*C_UNIT 1.12 PF``
at the slow corner and ``0.88 PF`` at the fast one, which the reader must
honour.

Each Liberty model is written by ``write_timing_model`` in a timer session
with one corner, from the mode's constraints without their
``set_driving_cell`` and ``set_load`` lines. A driver on the clock port would
be counted into every arc (0.1 to 0.3 ns at the slow corner in run r08-d),
and a load read before the model is made stays in its clock-to-output. The
supply ports are written as ``pg_pin`` groups and the area is the outline's.

The block's own constraints measure the port budgets from the mean clock
arrival at its registers, which a tool finds only in the layout. Each SDC
view therefore writes the port delays as plain numbers for its corner: the
budget plus the late clock arrival at the reference register for ``-max``,
and the early arrival for ``-min``, both with the 5% derates, as the timer
adds them. The first lines of each file name the register and its arrivals.
Nothing is sourced and no variable is left, and the check times every view
in a bare ``sta`` session with the netlist and SPEF of its corner, which
gives the worst slack of every port group within 1 ps of the project's own
constraints on the layout.

Standard cells and their Liberty
--------------------------------

The flow and sign-off read the standard cells from the Liberty files of the
OpenROAD flow platform for IHP SG13G2, and the models and SDC views come
from the same files. The kit's own revision of these files gives every input
pin a capacitance range, whose upper end the timer takes for late arrivals
and lower end for early ones, so the block times slower with it. On the
final layout of release 1.2 (run r12-b), with sign-off's SPEF and the same constraints
(``make -C views kit-timing``):

======  ======  =====  ==============  =========  ==========================================
Mode    Corner  Check  Platform (ns)   Kit (ns)   Worst endpoint with the kit's Liberty
======  ======  =====  ==============  =========  ==========================================
func    slow    setup  +0.111          -0.119     ``u_cross_lane.qi_part[78]_reg/D``
func    slow    hold   +0.209          +0.152     ``u_band_ring.ring_busy[35]_reg/SCD``
func    fast    setup  +2.537          +2.501     ``u_bus_pipe.stage_data[31]_reg/D``
func    fast    hold   +0.071          +0.037     ``u_angle_store.u_state1.u_sram/A_DIN[3]``
shift   slow    setup  +5.552          +5.543     ``u_cfg_regs.u_sync_status.sync_first[1]_reg/D``
shift   slow    hold   +0.209          +0.152     ``u_band_ring.ring_busy[35]_reg/SCD``
shift   fast    setup  +6.650          +6.646     ``u_cfg_regs.u_sync_status.sync_first[1]_reg/D``
shift   fast    hold   +0.071          +0.037     ``u_angle_store.u_state1.u_sram/A_DIN[3]``
======  ======  =====  ==============  =========  ==========================================

The platform's column equals sign-off's figures. Under the kit's revision
the functional mode misses setup at the slow corner by 0.119 ns (TNS
-0.660 ns) on the cross lane's product path, and every other check holds. A
top that times release 1.2 or 1.3 flat with the kit's files sees those
misses, so it should read the platform's files for those releases, as their
models do. Release 1.4 is signed off and modelled with the kit's revision
(Release 1.4 below).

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

Antennas
--------

Every signal pin that reaches a cell inside the block carries the kit's
antenna figures of what it reaches, on the pin's layer, taken from the cell
LEF figures that the layout holds. An input pin has ``ANTENNAGATEAREA``, the
sum of the gate areas on its net (the port buffer, a hold delay cell, or for
``clk_dsp`` the tree's first buffers), and ``ANTENNADIFFAREA`` where the
flow put antenna diodes on the net (58 inputs, 75 diodes). An output pin
has the ``ANTENNADIFFAREA`` of its driver. In release 1.2 (run r12-b) the
gate areas range from 0.1092 um2 (``angle_ready`` and 316 other pins) to
1.0868 um2 (``clk_dsp``), and the diffusion areas from 0.7068 um2 to
8.0616 um2 (``clk_dsp``).

The nine write-data inputs that no register reads (``cfg_wdata[3]`` to
``[7]`` and ``[12]`` to ``[15]``, see the register map in `Espinho-AOA
interface`) connect to nothing inside the block and carry no figures. The
LEF check names them and fails on any other pin without its figures. From
release 1.3 they reach the stave enable register and carry figures (see
Release 1.3 below).

The abstract gives no metal areas of the block's own wires from a pin to its
gates, so the top's check counts only the top's metal against them. A diode
that the block joins above the pin's layer protects the net only once that
layer is drawn, so the top's check of a diffusion area is optimistic on the
lower layers. OpenROAD's checker takes each pin's largest figure whatever
its layer, and other tools may apply a figure to its named layer only.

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
own clock plan. The trees are built for power: buf_4 trunks, buf_2 leaves
at the registers and short buf_1 chains that balance each branch, so the
insertion delay of ``clk_dsp`` is about 3.1 ns at the slow corner, 1.3 ns
longer than in release 1.0, with a skew of 0.18 ns among its registers
(figures table). In the Liberty models, ``max_clock_tree_path`` is the latest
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
table of clock-to-output against the load outside the block. The functional
models time the stave link, bus, angle port and register port; the shift
models time the scan ports and the resets, which ``test_mode`` routes past
their synchronizers in shift, with recovery and removal arcs. With no
uncertainty and no derates, ``views/compare.py`` finds every compared
figure equal to the block's own STA on its extracted layout within 1 ps
(``liberty_func_check.txt``, ``liberty_shift_check.txt``), and ``make
views`` fails beyond 10 ps. Three things are not in the models:

* On-chip variation. The block is signed off with 5% derates on cells and
  wires, but ``write_timing_model`` sets the constraints' derates aside
  while it times the block, so the models hold the figures without them
  (``make -C views ocv-probe`` writes a model with derates of 1.5 and 0.5
  and finds it equal to the built one). The top must therefore derate the
  models' clock-to-output with its own 5% cell derate, which reproduces the
  block's figure with OCV, and keep the setup and hold margins of the
  figures table at the block's inputs, since a derate on the instance does
  not reach them. The margins differ from port to port, up to 0.28 ns of
  setup and 0.23 ns of hold at the slow corner in functional mode, and 0.30
  and 0.21 ns at the resets in shift. The check reports give the block's own
  figure with OCV beside the model's for every group.
* The earliest clock-to-output. The models give one clock-to-output for
  each output, the latest. In run r12-b no output's earliest path was
  shorter than that (``liberty_func_check.txt``), so hold behind the
  outputs reads the same from the models as flat.
* The port wire inside the block. The clock-to-output table is indexed by
  the load outside, while the output buffer also drives its own wire to the
  pin (up to 22 fF, the pin's capacitance in the model). The top must
  therefore read the table at its load plus the pin's capacitance. At its
  load alone the value reads low, by up to 0.05 ns on the angle port at the
  slow corner in run r12-b.

The top keeps those margins at the block's ports, or times the block flat:
its netlist with the SPEF of the corner, read with ``read_spef -path`` on the
block's instance, and the SDC view of the mode and corner for the block's
own paths.

Neither mode's model has an arc for ``scan_en`` or ``test_mode``, because
both modes hold them constant. Their pins load the top with 95.3 fF
(``scan_en``) and 4.0 fF (``test_mode``) at the slow corner. The shift
constraints with that case analysis lifted (``make -C views scan-settle``,
``scan_settle.txt``, run r12-b) give what the top must keep: ``scan_en``
stable at the pin from
4.09 ns before a ``clk_dsp`` edge and 4.28 ns before a ``clk_cfg`` edge
until 1.04 ns after a ``clk_dsp`` edge (all at the slow corner with OCV,
since the long clock tree now makes the slow corner the binding one for
hold too; 0.54 ns at the fast corner). A change in the middle of a 40 ns
shift cycle therefore has room to spare, while a change between capture
cycles at 7.27 ns leaves about 2.1 ns of the period and must be timed
flat. ``test_mode`` reaches the reset pins of every flop through the
bypass, so it is static: set while the clocks are stopped or the resets
asserted, and held for the whole test, and 0 in functional mode.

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
The shift models time the scan ports and the resets at 40 ns, and
``scan_en`` and ``test_mode`` are held as in Timing in the top.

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
* Antenna protection of the top's long nets into the block's inputs, against
  the gate and diffusion areas in the abstract (Antennas, above).
* Metal fill. The block's layout, SRAMs included, holds none.
* Power planning with the block's own figure. The models carry no power.

Release 1.3 (stave enable)
--------------------------

Release 1.3 adds the register ``STAVE_ENABLE`` (address 0x20), which leaves
the staves that software disables out of the fit (`Espinho-AOA interface`,
Registers). It is built as a functional ECO on the signed-off layout of
release 1.2. The new cells are placed in free sites, no cell of release 1.2
moves, and the changed nets are routed incrementally. For the top this
means the following:

* No port changes. The outline and the pins are those of release 1.2.
* After a ``clk_cfg`` reset, software must write ``STAVE_ENABLE`` again
  before its next COMMIT, because the register reloads 0xFFFFF (every stave
  enabled) after that reset while the STEP registers keep their values. At
  0xFFFFF the block behaves as release 1.2, so software that never writes
  the register sees no change.
* The nine ``cfg_wdata`` pins that release 1.2 leaves unread now reach the
  enable register. They carry antenna figures in the ECO's LEF, like every
  other input, and the functional models of release 1.3 have setup and hold
  arcs for them.
* The hand-off views of release 1.3 stand in ``handoff_stave_enable/``, in
  the same form as release 1.2's. ``handoff/`` stays release 1.2's, and the
  figures at the end of this document are release 1.2's.

The antenna figures of the nine pins are those of the ECO's LEF
(``handoff_stave_enable/aoa_top.lef``, run e01-g). Each pin drives the
input of one ``sg13g2_buf_2`` of its own, and the router joined an antenna
diode to two of them:

==================  ==========================  ==========================
Pin                 ANTENNAGATEAREA (um2)       ANTENNADIFFAREA (um2)
==================  ==========================  ==========================
``cfg_wdata[3]``    0.2132 (Metal2)             none
``cfg_wdata[4]``    0.2132 (Metal4)             none
``cfg_wdata[5]``    0.2132 (Metal2)             none
``cfg_wdata[6]``    0.2132 (Metal4)             none
``cfg_wdata[7]``    0.2132 (Metal2)             none
``cfg_wdata[12]``   0.2132 (Metal4)             2.0154 (Metal4)
``cfg_wdata[13]``   0.2132 (Metal2)             none
``cfg_wdata[14]``   0.2132 (Metal4)             2.0154 (Metal4)
``cfg_wdata[15]``   0.2132 (Metal2)             none
==================  ==========================  ==========================

Release 1.4 (kit Liberty)
-------------------------

Release 1.4 is release 1.3 signed off under the kit's own standard-cell
Liberty, revision 0.1.4, as a timing ECO on release 1.3's layout: cells are
resized, buffers and delay cells added, and the changed nets routed again;
no register, port, pin or clock cell changes. For the top this means the
following:

* No port changes. The outline and the pins are those of releases 1.2 and
  1.3.
* The Liberty models and SDC views of ``handoff_kit_liberty/`` are timed
  with the kit's standard cells of revision 0.1.4; each model's second line
  names the file and revision. A top that times the block with the kit's
  current files reads these views, and one that still reads the platform's
  revision 0.1.3 reads release 1.3's.
* ``handoff/`` stays release 1.2's and ``handoff_stave_enable/`` release
  1.3's.

On the final layout of release 1.4 (run k01-f), with sign-off's SPEF and
the same constraints (``make kit-eco-views``, ``kit-timing``), the kit's
column is sign-off's figure and the platform's shows what a top that
still reads revision 0.1.3 would see:

======  ======  =====  ==============  =========  ==========================================
Mode    Corner  Check  Platform (ns)   Kit (ns)   Worst endpoint with the kit's Liberty
======  ======  =====  ==============  =========  ==========================================
func    slow    setup  +0.173          +0.041     ``u_filter_bank.u_dft.band_sum[5][20]_reg/D``
func    slow    hold   +0.269          +0.219     ``u_fit_loop.out_valid_reg/D``
func    fast    setup  +2.510          +2.478     ``u_bus_pipe.u_cg_first.u_cell/GATE``
func    fast    hold   +0.098          +0.081     ``u_cross_lane.sum_tag[5]_reg/SCD``
shift   slow    setup  +4.706          +4.689     ``u_cfg_regs.u_sync_status.sync_first[0]_reg/D``
shift   slow    hold   +0.269          +0.219     ``u_fit_loop.out_valid_reg/D``
shift   fast    setup  +6.369          +6.362     ``u_cfg_regs.u_sync_status.sync_first[0]_reg/D``
shift   fast    hold   +0.098          +0.081     ``u_cross_lane.sum_tag[5]_reg/SCD``
======  ======  =====  ==============  =========  ==========================================

Release 1.4 passes under both revisions. Power on the workload is 79.72 mW
at the typical corner of 0.1.4, 11.44 mW of it in the clock network; the
clk_dsp tree reaches the registers at 3.228 to 3.454 ns at the slow corner
(mean 3.315 ns, skew 0.226 ns; release 1.3 timed with revision 0.1.3:
3.210 to 3.398 ns, mean 3.298 ns). The figures at the
end of this document stay release 1.2's.

Figures
-------

Figures of release 1.2 (run r12-b) and of the sign-off run on it. Timing is from the
Liberty models and from the block's own STA with its 5% OCV, in ns from the
edge at the block's clock pin, at the port that needs most in each group, with
15 fF on outputs and no uncertainty. ``build/views/liberty_func_check.txt``
and ``liberty_shift_check.txt`` hold the full comparison. Release 1.0's
tree reached the registers 1.3 ns earlier at the slow corner (mean 1.790 ns
from an ideal edge); a top built for it must move its clock balance by the
difference.

==================================================  =======================  =======================
Figure                                              Slow (1.08 V, 125 C)     Fast (1.32 V, -40 C)
==================================================  =======================  =======================
``clk_dsp`` insertion delay, registers              2.977 to 3.155 ns,       1.189 to 1.265 ns,
                                                    mean 3.059 ns            mean 1.230 ns
``clk_dsp`` insertion delay, SRAM clock pins        2.001 to 2.093 ns        0.836 to 0.876 ns
``clk_cfg`` insertion delay, registers              0.785 to 0.934 ns,       0.320 to 0.383 ns,
                                                    mean 0.860 ns            mean 0.355 ns
``clk_dsp`` arrival with sign-off's driver          3.211 to 3.389 ns,       1.254 to 1.330 ns,
                                                    mean 3.294 ns            mean 1.295 ns
``clk_dsp`` skew among its registers                0.177 ns                 0.076 ns
SRAM clock lead on their registers                  0.976 to 1.078 ns        0.360 to 0.411 ns
Clock pin capacitance, ``clk_dsp`` / ``clk_cfg``    0.143 / 0.046 pF         0.118 / 0.039 pF
Stave link setup (``stave_valid``)                  -0.218, with OCV 0.064   -0.082, with OCV 0.032
Bus input setup (``bus_in_valid``)                  -1.125, with OCV -0.978  -0.456, with OCV -0.397
Bus input hold (``bus_in_data[4]``)                 2.115, with OCV 2.306    0.831, with OCV 0.908
Register port setup (``cfg_addr[6]``)               2.695, with OCV 2.891    1.000, with OCV 1.075
Angle port clock-to-output (``angle_residual[3]``)  3.772, block 3.776       1.493, block 1.494
Bus output clock-to-output (``bus_out_data[3]``)    4.254, block 4.263       1.662, block 1.666
Setup margin for OCV, largest at a data input       0.28 ns                  0.11 ns
Hold margin for OCV, largest at a data input        0.23 ns                  0.09 ns
Shift: scan input setup (``scan_in[7]``)            0.266, with OCV 0.352    0.102, with OCV 0.137
Shift: scan input hold (``scan_in[4]``)             2.220, with OCV 2.395    0.931, with OCV 1.000
Shift: clock-to-output (``scan_out[5]``)            5.155, block 5.161       1.973, block 1.976
Shift: reset recovery (``rst_cfg_n``)               1.245, with OCV 1.376    0.444, with OCV 0.495
Shift: reset removal (``rst_dsp_n``)                1.791, with OCV 1.999    0.725, with OCV 0.808
==================================================  =======================  =======================

The setup figures at the bus and stave inputs are negative because the
block's registers see the clock about 3 ns after its pin: data may reach
the pin after the edge there, and must be held correspondingly longer. The
budgets of the interface description count from the mean register arrival,
where they are unchanged.

==================================================  ===========================================================
Figure                                              Value
==================================================  ===========================================================
Scan chains                                         7 of 815 or 816 flops on ``clk_dsp``, 1 of 263 on ``clk_cfg``
Static IR drop at the workload's power              0.10% (1.26 mV), worst rail, of 3% each
Power on the workload (typical, 1.2 V, 25 C)        78.7 mW, 11.1 mW of it in the clock network (release 1.0: 95.2 and 27.5 mW)
==================================================  ===========================================================
