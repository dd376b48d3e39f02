Release 1.2: power recovery
===========================

Release 1.2 keeps the RTL, constraints, floorplan and outline of release 1.0
and changes the clock network for power: buf_4 trunks with buf_2 register
leaves and one buf_1 delay chain per load in the tree stage, a rebalance of
the routed tree on extracted wires in the first two ECO rounds, and the fix
of a wire that extraction split (`split-wire`_). Sign-off computes 78.70 mW
on the workload against 95.19 mW for release 1.0 (17.3% less), 11.15 mW of
it in the clock network against 27.54 mW. The trials that led there are in
`power-trials`_, the record of release 1.0's power in `power-r09-b`_.

Runs
----

Two builds at 4 threads, both in a clean clone with ``build/`` empty:

* r12-a: ``make -C flow route`` in a clone of commit 066a11c, then
  ``make signoff SIGNOFF_FLAGS=--record`` after the clone was brought to
  commit fb3efe8, which adds the split-wire step to the ECO stage and
  empties ``signoff/pending``. The stages up to routing read the same
  content at both commits, so none ran again; their route database is
  bit-identical to that of run r11-a. Flow 87 minutes (route 33, ECO 48),
  views 10, sign-off 28.
* r12-b: ``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit
  90d2cb7, every stage from an empty build folder. Flow 90 minutes
  (route 33, ECO 51), views 10, sign-off 26.

Run r12-b repeated run r12-a exactly: the final database, DEF and netlist,
the scan chains, the eleven committed views, the netlists of the views and
the reports of the Liberty, SDC and kit-timing checks are bit-identical.
The GDS and SPEF differ in their dates, as in release 1.1. Release 1.2 is
the layout of both.

The ECO stage took three rounds (276, 224 and 22 changed cells, 0 router
and antenna violations in each; the clock rebalance added 106 delay cells
and removed 42 delay buffers in the first, and added 145 in the second),
and then found ``net10202`` split in the
extractor's ordering and wrote its 20 paths again in reverse order. The
final DEF differs from run r11-b's only in the order of that net's paths.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` built the views with their checks,
then ran sign-off, which renewed ``runs/signoff.csv`` (the figures equal
r11-b's, so the file did not change)::

    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  routing      6 of 6 items passed, 254 s
    PASS  lvs          11 of 11 items passed, 433 s
    PASS  parasitics   3 of 3 items passed, 468 s
    PASS  slack        42 of 42 items passed, 469 s
    PASS  power        4 of 4 items passed, 490 s
    PASS  clocks       16 of 16 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 1405 s
    PASS  drc          3 of 3 items passed, 1673 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS aoa: 29 passed; not applicable: lock, frozen, levels, faults, record

The excerpt is run r12-a's; run r12-b ended with the same verdict, 29
passed, ``rebuilt`` 11 of 11 and every figure the same. In both runs the
project's own checks passed after it: scan
shift through the 8 chains (5,971 flops, longest 816), the four-state reset
simulation on the final netlist, nothing on TopMetal2, and ``make
measure-layout``, which now fails on clk_dsp skew above 0.25 ns or an SRAM
clock lead outside 1.00 +- 0.15 ns at the slow corner.

The release bars were then applied to the build of run r12-b from the
project's own folder, with ``build/views`` linked to that clone's views
and the committed manifest of r12-b in ``handoff/``::

    signoff run signoff/aoa.toml --release -D flow=<build of run r12-b>/flow --out build/signoff/release-1.2 -j 4

Its verdict::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  slack        42 of 42 items passed, 241 s
    PASS  clocks       16 of 16 items passed, 451 s
    PASS  drc          3 of 3 items passed, 595 s
    PASS  rtl          7 of 7 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 786 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS aoa: 31 passed; not applicable: frozen, levels, faults

(``frozen``: the configuration freezes nothing; ``levels``: the block holds
no hardened block; ``faults``: no fault is listed.) The same release run on
the build of r12-a, before r12-b was done, gave the same verdict.

Figures
-------

Sign-off's figures, slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns
setup uncertainty unless named, against release 1.0:

==========================================  ====================  ====================
Figure                                      Release 1.0 (r09-b)   Release 1.2
==========================================  ====================  ====================
Power, workload, typical (1.20 V, 25 C)     95.19 mW              78.70 mW
Clock network (``clock_power_mw``)          27.54 mW              11.15 mW
Setup, func slow / fast                     +0.139 / +2.587 ns    +0.111 / +2.537 ns
Setup, shift slow / fast                    +5.498 / +6.632 ns    +5.552 / +6.650 ns
Hold, slow (both modes)                     +0.217 ns             +0.209 ns
Hold, fast (both modes)                     +0.077 ns             +0.071 ns
Fit loop, estimate to estimate              +0.309 ns             +0.111 ns
clk_dsp insertion delay, sign-off's driver  1.829 to 2.269 ns     3.211 to 3.389 ns,
                                                                  mean 3.294 ns
clk_dsp skew, slow / fast                   0.440 / 0.225 ns      0.177 / 0.076 ns
SRAM clock leads, slow                      0.93 to 1.18 ns       0.976 to 1.078 ns
SRAM clock leads, fast                      0.43 to 0.54 ns       0.360 to 0.411 ns
Cells without fill                          44,166                45,175
Cell area                                   845,781 um2           806,267 um2
Utilization (cells and macros)              58.3%                 56.6%
Static IR drop, worst rail                  0.11% (1.36 mV)       0.10% (1.26 mV)
==========================================  ====================  ====================

``make fit-loop-report`` on the final database and sign-off's SPEF gives
the fit loop's worst path at +0.111 ns, which is now the block's worst
setup path, with all 72 loop endpoints plain one-period checks and no
exception on the loop (``fit_loop_report: PASS``). The mutant and coverage
bars hold: 27 of 30 and 19 of 20 mutants caught, 100% of lines and
branches.

Power by kind of cell
---------------------

``make power-report`` on each sign-off run (sign-off's per-instance power
on the workload at the typical corner):

======================================  =======  ======  =======  ======
Kind                                      r09-b   r09-b   rel 1.2  rel 1.2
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
total, fill and tie cells included      131,263  95.190  136,113  78.701
======================================  =======  ======  =======  ======

The register leaves, buf_2 in place of buf_16, give most of the saving
(12.4 mW); the inner tree, splits and tree-builder delay buffers another
4.5 mW. The delay chains that balance the tree cost 0.64 mW more than
release 1.0's delay cells, and the later clock raised the hold delay cells
from 685 to 919 (0.23 mW). The flip-flops' own power barely moved, since
their clock pins take the same edges, and they are now 54.5% of the total.
The whole table, with registers by unit and clock gates, is in
`power-r12`_.

Views
-----

Every check of the views passed, and each of the eleven committed views is
byte-identical to the view of run r11-b that ``handoff/`` already held, so
only the manifest was written again. From the reports in ``build/views``:

* Liberty (``liberty_func_check.txt``, ``liberty_shift_check.txt``): every
  compared figure of both modes within 0.001 ns of the block's own STA
  once the pin capacitance is counted; ``compare: PASS`` for each mode.
  The models carry no OCV; at the slow corner it raises setup by up to
  0.282 ns (``stave_valid``) and hold by up to 0.226 ns (``bus_in_data``)
  in functional mode, and setup by 0.295 ns and hold by 0.208 ns at the
  resets in shift.
* OCV probe: the model with derates of 1.5 and 0.5 equals the built one.
* Timing under the kit's own cell Liberty (``kit_liberty_timing.txt``):

  ======  ======  =====  ==========  =======
  Mode    Corner  Check  Platform    Kit
  ======  ======  =====  ==========  =======
  func    slow    setup  +0.111      -0.119
  func    slow    hold   +0.209      +0.152
  func    fast    setup  +2.537      +2.501
  func    fast    hold   +0.071      +0.037
  shift   slow    setup  +5.552      +5.543
  shift   slow    hold   +0.209      +0.152
  shift   fast    setup  +6.650      +6.646
  shift   fast    hold   +0.071      +0.037
  ======  ======  =====  ==========  =======

  The functional slow-corner setup under the kit's revision misses by
  0.119 ns (TNS -0.660 ns) on the cross lane, as in release 1.0.
* ``scan_settle.txt``: ``scan_en`` must be stable from 4.09 ns before a
  clk_dsp edge and 4.28 ns before a clk_cfg edge (slow corner, with OCV)
  until 1.04 ns after a clk_dsp edge (slow corner, with OCV; 0.54 ns at the
  fast corner).

Not part of this record: the models still carry no OCV; no metal fill is
drawn; the extractor's dependence on the order of a wire's paths is worked
around in the ECO stage, not removed (`split-wire`_).

.. _split-wire: split-wire.rst
.. _power-trials: power-trials.rst
.. _power-r09-b: power-r09-b.rst
.. _power-r12: power-r12.rst
