Power recovery: the clock tree
==============================

Release 1.0 draws 95.19 mW on the workload, 27.54 mW of it in the clock
network, where 1,128 ``sg13g2_buf_16`` drive five registers each
(``runs/power-r09-b.rst``). The targets are 80 mW in all, 13.8 mW for the
clock network, clk_dsp skew of 0.25 ns and SRAM clock leads of
1.00 +- 0.15 ns at the slow corner. The RTL is unchanged: the record shows
92% of the registers behind clock gates that open at most 83% of the
cycles, so the tree was the place to start.

Tree-stage estimate
-------------------

``scripts/power_estimate.tcl`` gives the power of a stage database at the
typical corner on the workload's activity from sign-off's run of the
release. New tree cells take the activity of the clock gate that heads
their branch, since a name shared with a release cell would otherwise give
them that cell's rate. Calibrated on the release:

=============  ==========  =======================  ===================
Group (mW)     Sign-off    Final layout, own SPEF   Tree stage
=============  ==========  =======================  ===================
Total          95.19       94.77                    95.88
Clock          27.54       27.54                    28.22
Sequential     43.26       43.12                    43.73
Combinational  17.52       17.25                    17.08
Macro          6.87        6.85                     6.85
=============  ==========  =======================  ===================

Tree-stage figures below are scaled group by group by the ratio of the
first and last columns.

Tree-stage trials
-----------------

Each trial ran the tree stage alone on the release's placed database (4
threads). Figures at the slow corner after the stage's repair.

=====  ================================================  =========  =========  ====================  ======  =======
Trial  Change                                            Clock mW   Total mW   Latency mean, skew    Setup   Hold
                                                                                                              fast
=====  ================================================  =========  =========  ====================  ======  =======
t00    release settings                                  27.54      95.19      2.230, 0.518          +0.035  +0.051
t01    buf_4 and buf_8 only, clusters of 100 um, buf_4   15.72      83.19      2.912, 0.372          +0.151  +0.050
       splits
t02    buf_4 only, a first top-down balance              16.72      84.19      3.443, 0.716          +0.152  +0.050
t03    buf_4 root, no tree-builder latency balance,      14.06      81.49      3.264, 0.186          +0.093  +0.050
       fixed balance target
t04    tree-builder balance again, buf_2 root and sinks  11.57      78.82      4.262, 0.263          +0.044  +0.044
t04b   as t04 with buf_4 root and sinks                  12.65      80.06      3.250, 0.206          -0.001  +0.050
t05    t04b, register leaves swapped to buf_2, buf_1     10.82      77.96      3.395, 0.293          +0.040  +0.041
       delay cells, step counts rounded down
t06    t05 with one chain per load                       11.08      78.07      3.480, 0.186          +0.084  +0.041
=====  ================================================  =========  =========  ====================  ======  =======

t00 reproduced the release's tree stage exactly. The release's skew came
from registers hung one buffer level above their neighbours and from a
balance on each gate's mean latency, so from t02 on the registers are
balanced top down to one fixed target. t02 chased its own overshoot, t03 without the tree builder's own
balance needed 1,044 delay cells, and a buf_2 root (t04) stretched the
latency to 4.26 ns, so the root and trunk stay buf_4 and only the
register leaves become buf_2 after the tree is built. A buf_1 chain shared
by six loads ran at 0.25 ns a cell, so t06 gives each load its own chain.
t06's tree: 1,095 buf_2 leaves (5.9 mW), 220 buf_4 inner buffers (2.4 mW),
786 buf_1 delay cells (1.3 mW), 53 tree-builder delay buffers, 56 buf_4
splits, the 72 gates and 7 SRAM clock buffers.

After routing
-------------

Run r11-a took t06 through routing (branch commit 0e30c31, 4 threads,
route 30 minutes). On extracted wires the tree came out unbalanced, as the
review had expected (``doc/design_review.rst``, R4-1 and R4-2)::

    clock clk_dsp slow: 5708 registers, latency 3.053 to 3.530 ns, mean 3.198 ns, skew 0.477 ns
    sram lead slow: 0.887 to 1.272 ns, mean 1.016 ns

The registers spread evenly over 3.05 to 3.40 ns, with the angle store in
the south-east corner latest (3.42 to 3.53 ns) and the CORDIC stages
earliest. The chains that the tree stage sized on estimated wires keep
their delay while the routed wires come out faster than estimated, and
unevenly. The ECO stage therefore rebalances the routed tree on extracted
wires (``flow/eco_clock.tcl``). A trial of it on r11-a's routed database,
two rounds with the clock edited in both:

=======================  ==============  ============  ============
Figure (slow corner)     Routed          Round 1       Final
=======================  ==============  ============  ============
clk_dsp skew             0.477           0.213         0.177
clk_dsp latency          3.053 to 3.530  3.169-3.382   3.211-3.389
SRAM leads               0.887 to 1.272  1.006-1.175   0.976-1.078
Delay cells added        \-              106           145
Delay cells removed      \-              42            0
Setup, func slow         +0.026          +0.117        -0.032
=======================  ==============  ============  ============

Its power estimate on the final layout was 77.93 mW (clock 11.15 mW).
The second round's clock edits were never extracted by a later round, and
left one path of the cross lane 0.032 ns short. The stage now runs three
rounds and edits the clock in the first two only (run r11-b).

The trial's ECO edit of ``flow/eco.tcl`` was made while r11-a's own ECO
stage was still running that file, which then failed at its end, so r11-a
has no final database of its own.

Run r11-b
---------

Run r11-b is r11-a's routed database through the ECO stage of three
rounds, the clock edited in the first two (branch commits 6eaa1f5 and
earlier; the earlier stages' inputs were unchanged, so no earlier stage ran
again). Its third round stopped once at GRT-0116, the incremental global
router's congestion verdict over the whole block, on a change of 22
cells; that router now leaves congestion to the detailed router, whose
count stops the stage (0 violations in every round). The stage took
2,860 s (rounds of 1,044, 933 and 437 s, and the extraction and
sign-off views between them). The ECO's own view of sign-off
timing on the final layout:

=============================  ================  ================
Figure (ns)                    Before the ECO    Final
=============================  ================  ================
clk_dsp skew, slow             0.477             0.177
clk_dsp latency, mean, slow    3.198             3.294
SRAM leads, slow               0.887 to 1.272    0.976 to 1.078
Setup, func slow / shift slow  +0.026 / +5.564   +0.111 / +5.552
Hold, func fast / shift fast   +0.002 / -0.052   +0.071 / +0.071
Setup, func fast               +2.551            +2.537
=============================  ================  ================

No slew or capacitance violation. clk_dsp skew at the fast corner is
0.076 ns, clk_cfg's 0.147 ns at the slow corner.

Sign-off of run r11-b
---------------------

``make signoff SIGNOFF_FLAGS=--record`` on r11-b (views 10 minutes, sign-off
26 minutes) ended::

    FAIL  rebuilt      2 of 11 items passed, 1 s
    FAIL  parasitics   0 of 3 items passed, 338 s
    PASS  slack        42 of 42 items passed, 338 s
    PASS  power        4 of 4 items passed, 882 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL aoa (not signed off): 27 passed; failed: parasitics, rebuilt; not applicable: lock, frozen, levels, faults, record

``rebuilt`` compared the new layout's views with release 1.1's; with r11-b's
views committed, ``signoff run --only rebuilt`` passes 11 of 11.
``parasitics`` finds two of the eight loads of ``net10202`` (driven by
``place10202``, a ``sg13g2_buf_1``) off the net's extracted RC network at
every corner. The flow's own extraction of the route stage shows the same
two pins unreached, so the open comes from detailed routing, not from the
ECO; the net's cells did not move in the ECO. LVS and the routing check
pass. Its cause is not found yet, and the item stands in
``signoff/pending``. The project's own checks passed: scan shift through
the 8 chains, the four-state reset simulation, nothing on TopMetal2, and
``make measure-layout`` (skew 0.177 ns, leads 0.976 to 1.078 ns).

Figures against release 1.0 (sign-off, slow corner unless named):

====================================  =============  =============
Figure                                r09-b          r11-b
====================================  =============  =============
Power, workload, typical              95.19 mW       78.70 mW
Clock network (``clock_power_mw``)    27.54 mW       11.15 mW
Setup / hold (fast)                   +0.139/+0.077  +0.111/+0.071
clk_dsp insertion delay, mean         2.036 ns       3.294 ns
clk_dsp skew                          0.440 ns       0.177 ns
SRAM clock leads                      0.93-1.18 ns   0.98-1.08 ns
Cell area                             845,781 um2    806,270 um2
====================================  =============  =============

Power by kind of cell (``make power-report``, sign-off's per-instance
power):

======================================  =======  ======  =======  ======
Kind                                      r09-b   r09-b    r11-b   r11-b
                                          cells      mW    cells      mW
======================================  =======  ======  =======  ======
flip-flops                                5,971  43.261    5,971  42.920
clock tree: tree buffer to registers      1,128  18.130    1,111   5.715
clock tree: tree buffer to the tree         207   5.618      464   2.681
clock tree: delay cell, flow balance        180   0.641      745   1.277
clock tree: delay buffer, tree builder       40   1.123       52   0.575
clock tree: split buffer                     56   1.465       56   0.464
clock tree: SRAM clock buffer                 7   0.175        7   0.147
clock gates                                  72   0.393       72   0.290
SRAMs                                         6   6.868        6   6.868
combinational: buffers and inverters      6,731   5.996    6,749   6.050
combinational: hold delay cells             685   0.855      919   1.086
combinational: logic                     27,878  10.666   27,878  10.628
total                                   131,263  95.190  136,113  78.701
======================================  =======  ======  =======  ======

The clock network fell from 27.54 to 11.15 mW with gates included, mostly in
the register leaves (buf_2 for buf_16). The longer tree raised the hold
delay cells from 685 to 919. The flip-flops' own power barely moved, since
their clock pins take the same edges; it is now the largest share (55%).
