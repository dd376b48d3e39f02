Kit Liberty: timing ECO on release 1.3 under revision 0.1.4
===========================================================

Releases 1.0 to 1.3 are signed off with the standard-cell Liberty of the
OpenROAD flow platform for IHP SG13G2, revision 0.1.3. The kit's own files,
revision 0.1.4, give every input pin a capacitance range, whose upper end
the timer takes for late arrivals and for power and lower end for early
ones. Release 1.4 is release 1.3's layout, signed off under 0.1.4, with a
timing ECO on it: only sizes, buffers and like-pin swaps differ, registers
keep their names (``[frozen]`` keeps logic, ports, pins, pin order and
outline). There is no RTL or test change: design, bench and synthesis are
release 1.3's patched copy. Sign-off of the ECO is
``signoff/aoa_kit_liberty.toml``, which names the kit's file of revision
0.1.4 as the ``lib`` of each of the three corners; the SRAMs keep their kit
Liberty.

Which Liberty each script reads
-------------------------------

``flow/settings.tcl`` takes the standard-cell Liberty folder from
``STDCELL_LIB_DIR`` where that is set, and from the platform's folder
otherwise. Every kit_liberty target of ``eco/kit_liberty/eco.mk`` sets it
to the kit's folder (the ECO's stages, its views and Liberty models, the
layout measurement, the scan check, the fit-loop and accept reports); the
targets of releases 1.2 and 1.3 leave it unset, so their synthesis and
layouts read the same files as before. The ECO's placement stage stops
unless the folder is the kit's (``make kit-faults`` shows it refusing the
platform's). Sign-off's own scripts of the ECO's runs name the kit's files
(``timing/MODE/CORNER/sta.tcl`` and ``power/power.tcl`` of the output
folder: ``.../libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_*.lib``).

Before: release 1.3's layout under revision 0.1.4 (run k00-s)
----------------------------------------------------------------

``make kit-before`` (here its commands run by hand, before the target
existed, with the same arguments): ``signoff run
signoff/aoa_kit_liberty.toml --only timing,electrical,power,goals`` with
the layout of release 1.3 (run e01-g's
build) in place of the ECO's, and the fit-loop and accept reports on it
with that run's SPEF. The run is meant to fail and is not part of ``make
signoff``. Sign-off read the kit's files
(``libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib`` and
the other two corners in its ``timing/*/*/sta.tcl`` and ``power/power.tcl``).
Verdict: SIGNOFF FAIL on slack (setup, func, slow) and goals (power_mw
80.037, over 80; the other goals need checks that the run left out).

======  ======  =====  ================  ==============  ===============================================
Mode    Corner  Check  Release 1.3 at    Release 1.3     Worst endpoint under 0.1.4
                       0.1.3 (ns)        at 0.1.4 (ns)
======  ======  =====  ================  ==============  ===============================================
func    slow    setup  +0.111            -0.123          ``u_cross_lane.qi_part[78]_reg/D`` (13 endpoints miss, TNS -0.753 ns)
func    slow    hold   +0.204            +0.152
func    fast    setup  +2.535            +2.499
func    fast    hold   +0.071            +0.036          ``u_angle_store.u_state1.u_sram/A_DIN[3]``
shift   slow    setup  +5.546            +5.538
shift   slow    hold   +0.204            +0.152
shift   fast    setup  +6.648            +6.644
shift   fast    hold   +0.071            +0.036
======  ======  =====  ================  ==============  ===============================================

Typical-corner setup +1.977 ns and hold +0.089 ns. Electrical (slew,
capacitance with the upper ends, fanout) passed. Power 80.037 mW (release
1.3 at 0.1.3: 78.78), of it switching 22.54 mW (21.45) and internal 57.49
(57.32); clock power 11.38 mW (11.16). Fit loop -0.054 ns (+0.111 ns at
0.1.3), 72 of 72 plain one-period checks. Accept register: +1.986 ns in,
+4.439 ns out at the slow corner; hold +0.161 ns in at the fast corner.

The work list
-------------

Every endpoint under the flow's own margins (0.05 ns setup, 0.08 ns hold)
in sign-off's view of release 1.3 under 0.1.4, at both corners in both
modes (``reports/work_list_start.tsv`` of the ECO's build): 21 setup
endpoints at the slow corner in functional mode (13 of them negative) and
177 hold endpoints at the fast corner, the same in both modes. None at the
slow corner's hold or the fast corner's setup, none in shift mode's setup.

By cause:

* Setup, cross lane (10 endpoints, 8 negative, worst -0.123 ns): the CORDIC product
  ``u_cross_lane.operand_c[17]`` and ``operand_c[25]`` to ``qi_part[34:38]``
  and ``qi_part[74:78]``. Drivers whose load grew: in the worst path
  ``operand_c[17]`` drives 98.6 fF at fanout 8 (0.774 ns from the clock
  pin) and two buf_1 fanout buffers of fanout 7 follow it (0.490 and 0.394
  ns), ahead of the adder's cells.
* Setup, fit loop (8 endpoints, 3 negative, worst -0.054 ns): ``u_fit_loop.est_loop[6]``
  to ``est_loop[14..71]``. The loop copy of the estimate launches and
  captures on its own registers, so only data-side sizes and buffers can
  help it.
* Setup, scaler (2 endpoints, both negative, worst -0.102 ns):
  ``u_scaler.candidate_value[2][3]`` to ``out_mid_high[16:17]``.
* Setup, angle store (1 endpoint, +0.016 ns): ``u_band_ring.slot`` to
  ``u_angle_store.store_room``.
* Hold at the fast corner (177 endpoints, worst +0.036 ns at
  ``u_angle_store.u_state1.u_sram/A_DIN[3]``): 85 scan data pins
  (``SCD``), 67 ``D`` pins (16 in ``u_cfg_regs``, 12 in ``u_fit_loop``, 11
  each in the band ring, cross lane and filter bank), and 25 SRAM data and
  address pins. The lower capacitance ends make early arrivals earlier.

No endpoint was put down to a clock leaf: sign-off's clk_dsp skew under
0.1.4 is 0.188 ns, as under 0.1.3, and the misses sit on the data side of
paths whose clocks are unchanged.

The ECO
-------

``make kit-eco`` runs on a built release 1.3 (``build/eco/stave_enable/flow``),
at 4 threads:

* ``eco/kit_liberty/place.tcl``: copies release 1.3's final database,
  extracts it as sign-off does and times it in sign-off's view (every mode
  at both corners) for the work list; then, in one repair session with the
  kit's Liberty, both corners, OCV and the locked uncertainties, on the
  extracted wires (the nets that the repair changes estimated from
  placement): design repair (slew and load, 5% margin); setup repair on the
  data side to 0.05 ns (sizes, load splits, buffers, like-pin swaps; no
  gate cloning); power recovery (cells with setup slack sized down; it
  left the worst endpoint at +0.037 ns, under the margin, for the routing
  rounds); each cell that the recovery sized down and that then broke
  a slew or load limit gets its size back; hold repair to 0.08 ns with
  delay cells on the data side; the release flow's shift-mode hold delays.
  Every start cell that kept its master goes back to its place and is
  locked; legalization moves only new and resized cells. The wires of
  every touched net are removed.
* ``eco/kit_liberty/route.tcl``: global route of every net and detailed
  route of the nets without wires, around release 1.3's wires, with
  antenna repair; then up to three rounds (``round.tcl``, each in an
  OpenROAD session of its own, since rounds in one session stopped twice
  on a global route of an untouched net, RSZ-0074): extract and time as
  sign-off does, and where an endpoint lies under the margins less 5 ps or
  a slew or load limit is broken, repair (design, setup, hold), size up
  each cell that still breaks a limit (a cell that the placement stage
  sized down gets its start size back), legalize the changed cells and
  route their nets again. Then ``finish.tcl``: the split-net check, the
  final database, DEF and netlist, sign-off's view of them, and an error
  if any setup or hold slack is negative or a slew or load limit is
  broken.
* The GDS with the release flow's ``gds.tcl``, release 1.3's scan chains
  (no flop is added or restitched), and the picture with the changed cells
  marked (``eco/kit_liberty/image.tcl``).

No clock cell is added, removed or resized, and no delay cell goes on a
clock leaf: the fit loop launches and captures on its own registers, and
the other misses had data-side fixes.

Development runs
----------------

All start from release 1.3's final database (run e01-g's build) at 4
threads; k01-a/r, k01-b, k01-g and k01-h ran in build folders of their own. Figures are the placement stage's own (extracted wires on untouched
nets, placement estimates on the changed ones) and sign-off's view of the
flow after routing.

=======  ==========================================================  ==========  ==========  ==========================================
Run      Change                                                      Setup (ns)  Hold (ns)   Outcome
=======  ==========================================================  ==========  ==========  ==========================================
k01-a    design, setup and hold repair; changed cells legalized      +0.074      +0.080      7 cells resized, 157 hold cells; the
                                                                                             repair had shifted 179 start cells by up
                                                                                             to 6 um, which legalization kept;
                                                                                             estimated power +0.12 mW over the start
k01-a/r  routing stage on k01-a's placement (development copy)       +0.056      +0.080      1,441 nets routed, 0 router and antenna
                                                                                             violations; rounds: 28 hold cells, then
                                                                                             1; fit loop +0.214 ns; stopped in round
                                                                                             3 on RSZ-0074 in design repair
k01-b    k01-a, then power recovery before hold repair               +0.037      +0.080      1,228 cells sized down, -0.20 mW in the
                                                                                             estimate; 13 load violations (0.30 pF)
k01-c    power recovery first                                        \-          \-          TNS from -0.75 to -4.05 ns before the
                                                                                             setup repair; design repair then stopped
                                                                                             (RSZ-0074)
k01-d    recovery after setup repair, design repair after it         \-          \-          stopped again (RSZ-0074)
k01-e    sizes given back where a limit broke, then setup repair     \-          \-          setup repair crashed in buffer removal
                                                                                             (signal 11)
k01-f    as k01-e without the second setup repair; start cells       +0.037      +0.080      the release 1.4 layout: 1,221 cells
         put back before legalization                                                        smaller, 147 hold cells, 5 resized cells
                                                                                             moved; estimated power -0.20 mW; its
                                                                                             first routing stopped in round 3 on
                                                                                             RSZ-0074, so rounds got sessions of
                                                                                             their own
k01-g    k01-f with the recovery's setup margin at 0.3 ns            +0.037      +0.080      identical to k01-f: the margin does not
                                                                                             bound the recovery
k01-h    k01-f with every cell under 0.3 ns of slack held out of     +0.037      +0.080      1,207 cells sized down, same worst
         the recovery (1,496 cells)                                                          slack; not taken further
=======  ==========================================================  ==========  ==========  ==========================================

Routing of k01-f
----------------

``route.tcl`` with ``round.tcl`` and ``finish.tcl`` on k01-f's placement
(run k01-f, 67 minutes at 4 threads). k01-f's stage scripts are those of
commit ba80725, run by hand with ``make kit-eco``'s environment; the GDS,
scan chains and picture followed with the target's commands, and the views
came from ``make kit-eco-views`` and ``make kit-eco-handoff RUN=k01-f``. Sign-off's view of the flow (every
mode at both corners, extracted), the repair session's slew and load
counts, and what each round changed:

===========  ===========  ===========  ==========  ==========  ===========================================
Stage        Setup (ns)   TNS (ns)     Hold (ns)   Limits      Changes
===========  ===========  ===========  ==========  ==========  ===========================================
route        -0.132       -0.970       +0.058      2 loads     3,967 nets routed (26 min, two antenna
                                                               rounds), 0 router and antenna violations
round 1      +0.033       0            +0.075      0           19 cells sized up and 3 pin swaps for
                                                               setup, 6 buffers and 2 sizes for load, 43
                                                               hold cells; 616 nets routed
round 2      +0.033       0            +0.081      0           2 sizes, 2 pin swaps, 1 hold cell; 19 nets
round 3      +0.041       0            +0.081      0           2 pin swaps; 8 nets
===========  ===========  ===========  ==========  ==========  ===========================================

The power recovery had sized down buffers on the fanout trees of
``u_filter_bank.read_parity`` and ``u_filter_bank.u_dft.rho_odd[5]``, whose
routed wires loaded them more than the placement estimate: after routing
those paths missed by up to 0.132 ns and two buf_1 drove 0.30 pF against
their limit of 0.30 pF. Round 1 sized those two back to buf_2 (their start
size) and repaired the setup paths. Two endpoints on the
``rho_odd[5]`` tree end between 0.040 and 0.045 ns, under the 0.05 ns
margin, where the repair found no further move; the other work-list
endpoints ended above the margins.

Sign-off of release 1.4 (run k01-f/s)
--------------------------------------

``signoff run signoff/aoa_kit_liberty.toml --record`` on k01-f's build
(final database, GDS, the views of ``make kit-eco-views``) at commit
f23ce03, -j 8: **SIGNOFF PASS**, 31 checks passed (lock, rebuilt 11 of 11, frozen, equiv, rtl, gatesim 24 of 24, mutants, coverage, slack 42 of 42, electrical, power, goals 6 of 6, drc, lvs among them), levels and faults not applicable, and the record written to ``runs/signoff.csv`` (20 figures; a first sign-off of a level compares none). A run before it without
``--record`` gave the same figures and failed only on ``record`` (no row
for the level yet). ``signoff run signoff/aoa_kit_liberty.toml --release``
on the same build from the project's folder at commit 138c23a (run
k01-f/r, -j 4): **SIGNOFF PASS**, 32 checks, lock, rebuilt 11 of 11 and
record 22 of 22 included, levels and faults not applicable.

======  ======  =====  ================  ==============  ==============
Mode    Corner  Check  Release 1.3 at    Release 1.3 at  Release 1.4 at
                       0.1.3 (ns)        0.1.4 (ns)      0.1.4 (ns)
======  ======  =====  ================  ==============  ==============
func    slow    setup  +0.111            -0.123          +0.041
func    slow    hold   +0.204            +0.152          +0.219
func    fast    setup  +2.535            +2.499          +2.478
func    fast    hold   +0.071            +0.036          +0.081
shift   slow    setup  +5.546            +5.538          +4.689
shift   slow    hold   +0.204            +0.152          +0.219
shift   fast    setup  +6.648            +6.644          +6.362
shift   fast    hold   +0.071            +0.036          +0.081
======  ======  =====  ================  ==============  ==============

TNS is 0 at every mode and corner (before: -0.753 ns over 13 endpoints at
the slow corner in functional mode). Typical corner: setup +1.925 ns, hold
+0.136 ns. Slew, capacitance with the upper ends and fanout: no violation.
Shift-mode setup at the slow corner fell from +5.54 to +4.69 ns, on the
clk_cfg status synchronizer's first stage, with 34 ns of the shift period
to spare.

Frozen figures (sign-off's ``frozen`` check, logic, ports, pins, pin order
and outline kept): 197 cells added (191 hold delay cells,
``sg13g2_dlygate4sd3_1``, and 6 buffers ``sg13g2_buf_1`` for load),
none removed, 1,217 resized, 13 moved, 4,576 nets routed again. The 13
moved cells are all resized cells, shifted by the repair itself or by
legalization where the new size did not fit at the origin; no cell that
kept its size moved, and none was moved to make room:

==================================  =================  =================  ==========  ==========
Cell                                Old master         New master         Moved (um)  Stage
==================================  =================  =================  ==========  ==========
``load_slew12291``                  sg13g2_buf_2       sg13g2_buf_1       15.12       placement
``place9424``                       sg13g2_buf_1       sg13g2_buf_2       0.48        placement
``sram_pin_buffer_44``              sg13g2_buf_4       sg13g2_buf_1       0.48        placement
``u_cross_lane.operand_c[17]_reg``  sg13g2_sdfrbp_1    sg13g2_sdfrbp_2    63.30       placement
``u_fit_loop.est_loop[6]_reg``      sg13g2_sdfrbp_1    sg13g2_sdfrbp_2    3.78        placement
``_37535_``                         sg13g2_a21oi_1     sg13g2_a21oi_2     1.44        round 1
``_53633_``                         sg13g2_nand2b_1    sg13g2_nand2b_2    4.74        round 1
``fanout10373``                     sg13g2_buf_1       sg13g2_buf_2       1.44        round 1
``place8288``                       sg13g2_buf_1       sg13g2_buf_2       0.48        round 1
``place8907``                       sg13g2_buf_1       sg13g2_buf_2       0.48        round 1
``place9476``                       sg13g2_buf_1       sg13g2_buf_2       4.74        round 1
``u_cross_lane.operand_a[6]_reg``   sg13g2_sdfrbp_1    sg13g2_sdfrbp_2    68.10       round 1
``place8616``                       sg13g2_buf_1       sg13g2_buf_2       4.26        round 2
==================================  =================  =================  ==========  ==========

Power on the workload at the typical corner of 0.1.4: **79.72 mW** (goal at
most 80; release 1.3 under 0.1.4: 80.04, under 0.1.3: 78.78), of it
switching 22.45 mW and internal 57.26 mW; clock network **11.44 mW** (goal
at most 13.8; 11.38 under 0.1.4 before the ECO). IR drop 0.11% (1.31 mV).
Cells 45,668 without fill, cell area 811,904 um2, utilization 56.8%.

Fit loop (``make kit-eco-reports``, sign-off's SPEF): worst estimate-to-estimate setup slack **+0.125 ns** under 0.1.4 (before: -0.054 ns), 72 of 72 loop endpoints with a plain one-period check on clk_dsp. Under
0.1.3 on the same layout: +0.317 ns (``make fit-loop-report`` with the platform's files and the same SPEF); release 1.3 under 0.1.3: +0.111 ns.

Accept register: +1.618 ns into ``u_scaler.out_accept`` (before: +1.986 ns) and +4.222 ns out of it to ``loop_preset[7]`` at the slow corner; hold +0.176 ns in and +0.194 ns out at the fast corner (``make kit-eco-reports``).

Skew and SRAM leads (``make measure-layout`` under 0.1.4, PASS): clk_dsp
0.226 ns at the slow corner (limit 0.25; release 1.3: 0.188) and 0.085 ns
at the fast one; clk_cfg 0.172 and 0.071 ns. SRAM leads 0.918 to 1.089 ns
at the slow corner (1.00 +- 0.15), 0.354 to 0.413 ns at the fast one. The
latest clk_dsp registers are ``u_cross_lane.sum_tag`` and ``z_q`` behind
the ``gclk_sum`` gate (3.454 ns, release 1.3: at most 3.398 ns); no cell of
that branch changed and its leaf has the same five sinks, so the growth
comes from the kit's pin capacitances and the rerouted neighbourhood; the
cause was not traced further.

Scan chains: release 1.3's, unchanged (no flop added or restitched):
clk_dsp 820, 822, 822, 821, 822, 822, 820 and clk_cfg 284. ``make
check-scan`` shifts a pattern through all eight on the final netlist:
PASS. ``make check-topmetal2``: PASS. ``make check-reset-x`` on sign-off's
final netlist: PASS. ``make kit-faults``: PASS.

Comparison of both revisions on release 1.4's layout (``make
kit-eco-views``, ``kit-timing``, sign-off's SPEF and constraints):

=====  ======  =====  ==========  ==========  ================================================
Mode   Corner  Check  0.1.3 (ns)  0.1.4 (ns)  Worst endpoint under 0.1.4
=====  ======  =====  ==========  ==========  ================================================
func   slow    setup  +0.173      +0.041      ``u_filter_bank.u_dft.band_sum[5][20]_reg/D``
func   slow    hold   +0.269      +0.219      ``u_fit_loop.out_valid_reg/D``
func   fast    setup  +2.510      +2.478      ``u_bus_pipe.u_cg_first.u_cell/GATE``
func   fast    hold   +0.098      +0.081      ``u_cross_lane.sum_tag[5]_reg/SCD``
shift  slow    setup  +4.706      +4.689      ``u_cfg_regs.u_sync_status.sync_first[0]_reg/D``
shift  slow    hold   +0.269      +0.219      ``u_fit_loop.out_valid_reg/D``
shift  fast    setup  +6.369      +6.362      ``u_cfg_regs.u_sync_status.sync_first[0]_reg/D``
shift  fast    hold   +0.098      +0.081      ``u_cross_lane.sum_tag[5]_reg/SCD``
=====  ======  =====  ==========  ==========  ================================================

The picture marks every cell that the ECO added, resized or moved
(``runs/eco-kit-liberty.png``, run k01-f):

.. image:: eco-kit-liberty.png

Clean-clone run r14-a
---------------------

A clone of commit ba80725 (before release 1.4's hand-off views were
committed, so its last sign-off could not have passed ``rebuilt``), ``make
signoff SIGNOFF_FLAGS=--record``, stopped by its process ids in release
1.4's routing stage. Release 1.2's flow took 96 minutes and its final
database equals r13-a's (and so r12-b's); its sign-off gave SIGNOFF PASS
for ``aoa`` (29 checks; setup +0.111 ns, hold +0.071 ns, 78.70 mW, 11.15
mW) with the own checks passing. Release 1.3's ECO took 30 minutes and its
final database and synthesis equal run e01-g's; its sign-off gave SIGNOFF
PASS for ``aoa_stave_enable`` (30 checks; its released bench and own
checks had not ended when the run was stopped). ``make kit-eco``'s
placement stage wrote a database equal to k01-f's (4 minutes), and its
routing stage's first routing (``route.odb``) one equal to k01-f's.

Clean-clone run r15-a
---------------------

A clone of commit f9726f2 with ``build/`` empty, ``make signoff
SIGNOFF_FLAGS=--record`` at 4 threads (``SIGNOFF_JOBS`` 8 for the last
sign-off):

* Release 1.2 (r15-a/e, /s): flow 118 minutes (synthesis 58 s, placement
  192 s, clock tree 154 s, routing 2,535 s, the flow's ECO stage 4,123 s),
  final database equal to r13-a's and r14-a's (MD5 b794e682...). Sign-off:
  SIGNOFF PASS for ``aoa``, 29 checks (setup +0.111 ns, hold +0.071 ns,
  78.70 mW); scan shift, reset simulation, TopMetal2 and ``make
  measure-layout`` PASS.
* Release 1.3 (r15-a/x, /xs): ECO 38 minutes (routing 2,115 s), final
  database equal to e01-g's (MD5 46a8c52e...). SIGNOFF PASS for
  ``aoa_stave_enable``, 30 checks (setup +0.111 ns, hold +0.071 ns, 78.78
  mW); released bench (design, bench, gatesim 22 of 22) and own checks PASS.
* Release 1.4 (r15-a/k): placement stage 351 s and routing stage 5,268 s;
  ``place.odb`` and ``route.odb`` equal to k01-f's. Then make stopped: the
  picture's rule named ``eco/kit_liberty/image.py`` as a prerequisite, and
  that file does not exist (``image.tcl`` runs the stave-enable ECO's
  ``image.py``). ``kit-eco-views`` did not run, release 1.4's sign-off
  started without views (``rebuilt``: no ``aoa_top.lef``), and the run was
  stopped by its process group 4 hours 11 minutes after its start. ``make
  signoff`` would have exited non-zero.
* Commit 33cf937 names the right prerequisite. In the same clone at that
  commit: ``make kit-eco kit-eco-views`` (picture 7 s, views 13 minutes),
  then ``make signoff-release-1.4 SIGNOFF_FLAGS=--record
  SIGNOFF_LEVEL_JOBS=8`` (r15-a/ks, 33 minutes): SIGNOFF PASS for
  ``aoa_kit_liberty``, 30 checks (rebuilt 11 of 11 against the committed
  ``handoff_kit_liberty/``, lock not applicable in a clone, the record
  written and equal to the committed one; setup +0.041 ns, hold +0.081 ns,
  79.72 mW), the released bench PASS (gatesim 22 of 22) and ``make
  kit-eco-checks`` PASS (scan shift through all eight chains, reset
  simulation, TopMetal2, ``make measure-layout`` with clk_dsp skew 0.226
  ns and SRAM leads 0.918 to 1.089 ns, fit loop +0.125 ns with 72 of 72
  plain checks, accept register +1.618 / +4.222 ns, ``make kit-faults``).
  45,668 cells, 811,904 um2; the picture is bit-identical to
  ``runs/eco-kit-liberty.png``.
* ``signoff run signoff/aoa_kit_liberty.toml --release`` on that build from
  the project's folder at commit 33cf937 (r15-a/r, -j 8): SIGNOFF PASS,
  32 checks, lock, rebuilt 11 of 11 and record 22 of 22 included (11
  minutes).

``runs/r15-a-signoff.txt`` holds the stage times, every sign-off verdict
line and the own checks' result lines of these runs, copied from their logs.

Open points
-----------

* ``make signoff`` has not run uninterrupted to an exit of 0 from a clean
  checkout: r15-a stopped at the picture's rule and its rest ran command
  by command (above). The whole run takes about five hours at 4 threads.
* Two setup endpoints end under the flow's 0.05 ns margin (+0.041 and
  +0.045 ns on the ``rho_odd[5]`` tree), with positive slack.
* 13 resized cells moved, two flops by 63 and 68 um
  (``u_cross_lane.operand_c[17]`` and ``operand_a[6]``, sized up to
  ``sg13g2_sdfrbp_2`` for setup): the placement stage does not reject a
  resize that does not fit at the cell's origin.
* clk_dsp skew grew from 0.188 to 0.226 ns, within the 0.25 ns limit; the
  cause is not traced.
* The power recovery sized down 1,221 cells, which is why 3,967 nets were
  routed again; a narrower recovery would touch fewer nets.
