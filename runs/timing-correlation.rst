Timing correlation with sign-off
================================

Run r08-d's final database (``build/flow/final.odb``, the same file that
sign-off exported and timed) read -0.171 ns of setup slack on the fit loop
(``u_fit_loop.est_loop[66]_reg/D``) in the ECO stage, and sign-off read
+0.014 ns on the same path. We timed that database endpoint by endpoint in
the flow's way and in sign-off's, changed one difference at a time until the
flow's lists matched, and gave the route and ECO stages a summary that times
the layout as sign-off does.

How the two timed the layout
----------------------------

Sign-off extracts the layout once, with the kit's via resistances set on
the cut layers, and writes each corner's SPEF as the nominal one with its
capacitance unit scaled (``*C_UNIT 1.12 PF`` at the slow corner, ``0.88`` at
the fast one, ``*R_UNIT 1 OHM`` at both, so resistance stays nominal). It
then times one mode at one corner per session. Each session reads the
standard cells from the platform's Liberty folder and the SRAMs from the
kit, the SPEF, the mode's SDC with its case analysis, and the SPEF again,
with clocks propagated and recovery, removal and clock gating checks
enabled.

The ECO stage timed both corners in one session, with the kit's own
standard cell Liberty, SPEF files scaled by ``adjust_rc``, and the
functional SDC read before any parasitics, with ``scan_en`` and
``test_mode`` freed and the scan data pins false for setup. The route stage
read the nominal SPEF at both corners.

A session set up as sign-off's gives sign-off's endpoint lists exactly, all
25,723 lines of each mode and corner. Starting from the ECO's session, we
then changed one thing at a time (``scripts/compare_timing.py`` makes the
tables from two endpoint lists).

Causes
------

=================================================  ======================================================
Difference                                         Effect on r08-d's final database
=================================================  ======================================================
Standard cell Liberty: the kit's revision 0.1.4    Setup -0.11 to -0.26 ns on the 20 worst endpoints
against the platform's 0.1.3                       (fit loop -0.185 ns), hold -0.012 to -0.029 ns
Route stage: nominal capacitance at both corners   Setup +0.14 to +0.35 ns on the 20 worst, hold
                                                   within 0.01 ns
SDC read before the parasitics                     Up to +0.040 ns setup on the stave inputs (slack
                                                   0.96 ns), 0.015 ns hold
``scan_en`` and ``test_mode`` free                 Removal checks at ``RESET_B`` up to 0.13 ns lower
                                                   in the functional mode, 0 on data and scan pins
Both corners in one session                        At most 0.003 ns, on port paths
=================================================  ======================================================

The two Liberty revisions have nearly the same delay tables, but 0.1.4
gives every input pin a capacitance range next to its nominal value.
OpenSTA takes the upper end for late arrivals and the lower end for early
ones, on average 11.6% above and 10% below nominal, so the flow read every
path pessimistically at both corners. The kit's files with the range lines
deleted give the platform's figures at every endpoint, so the small
changes in the tables count for nothing here.

The route stage read both errors at once. They nearly cancelled at its
worst endpoint (+0.010 ns), while single paths were up to 0.24 ns apart in
either direction. That is the kind of error that r08-d's first ECO
showed. It still read nominal parasitics and had ``u_filter_bank.u_cg_stave``
at +0.188 ns against -0.049 ns at sign-off. Its database was overwritten,
so we could not check it, but on the final one the nominal reading puts
the same clock gate 0.196 ns above sign-off.

The SDC's port budgets count from the register nearest the mean clock
arrival. When the SDC is read before the parasitics, it picks another
register than sign-off does. With both corners loaded, the register must
be near the mean at each of them, which moves a few port paths by up to
3 ps.

These made no difference. The flow's SPEF files hold the same values as
sign-off's (the via resistances that sign-off sets, 20 ohms for Via1
against the 2 ohms of the flow's database, do not change what this
release of OpenRCX writes). The false path to ``*/SCD`` removes only setup
checks with at least 1.79 ns of slack at sign-off. Every loaded net is
annotated, so ``set_wire_rc`` never applies. The clock gating checks that
sign-off enables add no endpoint on this design. Clock reconvergence
pessimism, the derates and the SRAM Liberty files (``fast_1p32V_m55C`` at
the fast corner) are the same on both sides.

Fix
---

``flow/signoff_timing.tcl`` holds sign-off's corners and the procs that
time a written stage as sign-off does. ``flow/extract.tcl`` now extracts
with the kit's via resistances, writes the nominal SPEF and derives each
corner's file by its capacitance unit, byte for byte sign-off's but for the
date. ``write_signoff_summary`` times each mode at each corner in a session
of its own and adds one line per check to the stage summary, for example::

    sign-off setup func slow: WNS 0.014 ns, TNS 0.000 ns
    sign-off hold shift fast: WNS 0.100 ns, TNS 0.000 ns

The flow reads the standard cells from the platform's folder as well, and
the ECO stage reads its first parasitics ahead of the constraints and
decides on sign-off's lines whether a round is needed. The four sessions
take about 100 s with 3 threads, and the extraction 16 s.

Before and after
----------------

Each table lists sign-off's 20 worst endpoints of the functional mode and
the flow's slack less sign-off's, in ns. ECO and Route are the two stages
as they timed r08-d. Summary is the new sign-off view of the stages, and
Repair the ECO's own session with the platform's Liberty and the
parasitics read first. Each column is one run of
``scripts/compare_timing.py`` on the flow's list and sign-off's
``sta.tsv``.

Setup, slow corner:

==========================================  ========  ========  ========  ========  ========
Endpoint                                    Sign-off       ECO     Route   Summary    Repair
==========================================  ========  ========  ========  ========  ========
``u_fit_loop.est_loop[66]_reg/D``              0.014    -0.185    +0.010     0.000     0.000
``u_fit_loop.est_copy[12]_reg/D``              0.018    -0.185    +0.010     0.000     0.000
``u_fit_loop.est_loop[48]_reg/D``              0.049    -0.187    +0.006     0.000     0.000
``u_fit_loop.est_loop[12]_reg/D``              0.062    -0.187    +0.005     0.000     0.000
``u_fit_loop.est_loop[30]_reg/D``              0.137    -0.187    +0.006     0.000     0.000
``u_filter_bank.u_cg_stave.u_cell/GATE``       0.311    -0.155    +0.196     0.000     0.000
``u_stave_in.stave_ready_reg/D``               0.321    -0.111    +0.241     0.000     0.000
``u_fit_loop.est_loop[50]_reg/D``              0.343    -0.210    -0.048     0.000     0.000
``u_fit_loop.est_loop[68]_reg/D``              0.359    -0.208    -0.049     0.000     0.000
``u_fit_loop.est_copy[14]_reg/D``              0.363    -0.208    -0.049     0.000     0.000
``u_divider.sine_remainder[2]_reg/D``          0.376    -0.117    +0.040     0.000     0.000
``u_fit_loop.est_loop[49]_reg/D``              0.377    -0.176    -0.009     0.000     0.000
``u_fit_loop.est_loop[67]_reg/D``              0.392    -0.174    -0.009     0.000     0.000
``u_fit_loop.est_loop[16]_reg/D``              0.395    -0.196    -0.008     0.000     0.000
``u_fit_loop.est_copy[13]_reg/D``              0.398    -0.174    -0.010     0.000     0.000
``u_filter_bank.u_dft.band_sum[21]_reg/D``     0.403    -0.262    -0.122     0.000     0.000
``u_fit_loop.est_loop[14]_reg/D``              0.409    -0.210    -0.056     0.000     0.000
``u_fit_loop.est_loop[13]_reg/D``              0.409    -0.176    -0.012     0.000     0.000
``u_fit_loop.loop_preset[10]_reg/D``           0.413    -0.237    -0.035     0.000     0.000
``u_fit_loop.loop_preset[17]_reg/D``           0.424    -0.230    -0.027     0.000     0.000
==========================================  ========  ========  ========  ========  ========

Hold, fast corner:

============================================  ========  ========  ========  ========  ========
Endpoint                                      Sign-off       ECO     Route   Summary    Repair
============================================  ========  ========  ========  ========  ========
``u_cross_lane.u_cordic.tag[196]_reg/SCD``       0.104    -0.023    -0.023     0.000     0.000
``u_cross_lane.u_cordic.tag[196]_reg/D``         0.104    -0.023    -0.024     0.000     0.000
``u_cross_lane.u_cordic.tag[22]_reg/SCD``        0.105    -0.024    -0.024     0.000     0.000
``u_bus_pipe.bus_out_data[117]_reg/SCD``         0.106    -0.012    -0.013     0.000     0.000
``u_cross_lane.u_cordic.tag[201]_reg/D``         0.107    -0.022    -0.022     0.000     0.000
``u_cross_lane.u_cordic.tag[143]_reg/SCD``       0.107    -0.026    -0.028     0.000     0.000
``u_band_table.g_copy[1].ratio[7]_reg/SCD``      0.107    -0.026    -0.025     0.000     0.000
``u_fit_loop.term_step[2]_reg/D``                0.108    -0.024    -0.027     0.000     0.000
``u_band_table.g_copy[1].ratio[98]_reg/SCD``     0.108    -0.025    -0.025     0.000     0.000
``u_bus_pipe.bus_out_data[110]_reg/SCD``         0.108    -0.012    -0.013     0.000     0.000
``u_cross_lane.u_cordic.tag[22]_reg/D``          0.108    -0.024    -0.024     0.000     0.000
``u_scaler.ratio_phase[2]_reg/D``                0.108    -0.022    -0.020     0.000     0.000
``u_cross_lane.u_cordic.tag[204]_reg/D``         0.108    -0.023    -0.023     0.000     0.000
``u_cross_lane.u_cordic.tag[155]_reg/D``         0.108    -0.026    -0.026     0.000     0.000
``u_band_table.g_copy[1].band[23]_reg/SCD``      0.108    -0.025    -0.025     0.000     0.000
``u_cross_lane.u_cordic.tag[166]_reg/D``         0.108    -0.027    -0.018     0.000     0.000
``u_cross_lane.u_cordic.tag[175]_reg/D``         0.108    -0.028    -0.028     0.000     0.000
``u_cross_lane.u_cordic.tag[195]_reg/D``         0.108    -0.022    -0.022     0.000     0.000
``u_fit_loop.term_weight[2]_reg/D``              0.109    -0.024    -0.027     0.000     0.000
``u_cross_lane.u_cordic.tag[97]_reg/D``          0.109    -0.029    -0.027     0.000     0.000
============================================  ========  ========  ========  ========  ========

Over the 388 setup endpoints within 1 ns of the worst, the ECO stage read
0.245 ns less than sign-off at the median and 0.413 ns at most, always
pessimistic. The route stage was 0.088 ns off at the median and 0.263 ns
at most, in both directions. The hold difference over the 12,454 endpoints
within 1 ns was 0.024 ns at the median and 0.175 ns at most (ECO), 0.019
and 0.127 ns (route). The new summary lines are exact at every endpoint in
both modes.

Timed as sign-off, r08-d's routed database had setup WNS -0.312 ns and
hold WNS +0.003 ns, where the route stage had read -0.040 and -0.026 ns.

What remains
------------

The ECO's repair still runs in one session with both corners and
``scan_en`` and ``test_mode`` free, so that it sees the scan paths and the
functional ones together. On r08-d that view is within 0.001 ns of
sign-off for setup and within 0.003 ns for hold on every data and scan pin.
It differs only at the ``RESET_B`` removal checks. With ``test_mode`` free
the reset paths of both modes mix, so the repair reads them up to 0.116 ns
low against the functional mode and between 0.053 ns low and 0.063 ns
high against shift mode. The removal checks of the four reset synchronizer
flops from ``rst_cfg_n`` and ``rst_dsp_n`` exist only in shift mode, where
the resets are timed as inputs, and the repair never sees them. They have
0.100 and 0.145 ns of slack now and set sign-off's hold WNS.

For the margins this means the following. Setup needs none for the timer,
only for what the ECO's own rerouting moves. Hold needs 0.063 ns at the
reset pins, which the hold margin of 0.08 ns after routing covers, and the
four synchronizer checks can only be watched in the summary.

A second database, r08-c's routed layout (sign-off setup WNS -0.212 ns),
gave sign-off's lists in both modes at both corners, except one line
where two startpoints tie at 36.464 ns of slack and the timers picked
different ones.

On run r09-b
------------

Runs r09-a and r09-b went through the route and ECO stages with these
changes, r09-b with sign-off's Liberty in every stage too. The route
stage's summary crashed on no line, and on r09-b its own view and
sign-off's view read the same worst slacks (+0.139 ns setup, -0.027 ns
hold before the ECO). Sign-off's run on the final database then gave the
same endpoint lists as the ECO's last summary, at every endpoint. The
functional mode, 20 worst setup endpoints at the slow corner:

=========================================  ========  ========  ========
Endpoint                                       Flow  Sign-off      Diff
=========================================  ========  ========  ========
u_cross_lane.qi_part[78]_reg/D                0.139     0.139    +0.000
u_cross_lane.qi_part[76]_reg/D                0.152     0.152    +0.000
u_cross_lane.qi_part[77]_reg/D                0.172     0.172    +0.000
u_cross_lane.qi_part[75]_reg/D                0.208     0.208    +0.000
u_filter_bank.u_dft.part_low[0][9]_reg/D      0.230     0.230    +0.000
u_angle_store.store_room_reg/D                0.239     0.239    +0.000
u_cross_lane.qi_part[74]_reg/D                0.265     0.265    +0.000
u_stave_in.stave_ready_reg/D                  0.275     0.275    +0.000
u_fit_loop.est_loop[70]_reg/D                 0.309     0.309    +0.000
u_stave_in.sample_stave[4]_reg/D              0.314     0.314    +0.000
u_fit_loop.est_loop[68]_reg/D                 0.320     0.320    +0.000
u_filter_bank.u_dft.band_sum[6][20]_reg/D     0.326     0.326    +0.000
u_filter_bank.u_cg_stave.u_cell/GATE          0.335     0.335    +0.000
u_cross_lane.qi_part[16]_reg/D                0.338     0.338    +0.000
u_filter_bank.u_dft.band_sum[2][20]_reg/D     0.340     0.340    +0.000
u_fit_loop.est_loop[52]_reg/D                 0.341     0.341    +0.000
u_fit_loop.est_loop[53]_reg/D                 0.344     0.344    +0.000
u_fit_loop.est_loop[69]_reg/D                 0.350     0.350    +0.000
u_fit_loop.est_loop[71]_reg/D                 0.351     0.351    +0.000
u_fit_loop.est_loop[50]_reg/D                 0.352     0.352    +0.000
=========================================  ========  ========  ========

::

    worst: flow 0.139 ns, sign-off 0.139 ns
    500 endpoints within 1.0 ns of sign-off's worst: difference mean +0.000 ns, median abs(d) 0.000 ns, 95% abs(d) 0.000 ns, max abs(d) 0.000 ns, flow lower on 0
    endpoints: flow 13067, sign-off 13067, only at sign-off 0, only in the flow 0

The 20 worst hold endpoints at the fast corner:

===============================================  ========  ========  ========
Endpoint                                             Flow  Sign-off      Diff
===============================================  ========  ========  ========
u_band_table.active_sel_reg/SCD                     0.077     0.077    +0.000
u_band_table.g_copy[1].ratio[110]_reg/SCD           0.078     0.078    +0.000
u_angle_store.write_data[17]_reg/D                  0.079     0.079    +0.000
u_band_table.g_copy[1].band[15]_reg/SCD             0.080     0.080    +0.000
u_angle_store.write_data[16]_reg/D                  0.080     0.080    +0.000
u_filter_bank.product_valid_reg/SCD                 0.080     0.080    +0.000
u_divider.setup_baseline[2]_reg/D                   0.081     0.081    +0.000
u_filter_bank.u_dft.ring_write_band[0]_reg/SCD      0.081     0.081    +0.000
u_angle_store.write_data[20]_reg/D                  0.081     0.081    +0.000
u_cross_lane.operand_tag[6]_reg/SCD                 0.081     0.081    +0.000
u_filter_bank.u_dft.ring_write_stave[1]_reg/SCD     0.082     0.082    +0.000
u_filter_bank.u_dft.rho_valid_reg/SCD               0.082     0.082    +0.000
u_angle_store.write_data[27]_reg/D                  0.082     0.082    +0.000
u_band_table.g_copy[1].threshold[22]_reg/SCD        0.082     0.082    +0.000
u_angle_store.write_data[22]_reg/D                  0.082     0.082    +0.000
u_band_table.g_copy[1].threshold[15]_reg/SCD        0.083     0.083    +0.000
u_angle_store.write_data[18]_reg/D                  0.083     0.083    +0.000
u_angle_store.write_data[26]_reg/D                  0.083     0.083    +0.000
u_band_ring.read_address_odd[6]_reg/SCD             0.083     0.083    +0.000
u_cross_lane.operand_tag[5]_reg/SCD                 0.083     0.083    +0.000
===============================================  ========  ========  ========

::

    worst: flow 0.077 ns, sign-off 0.077 ns
    12437 endpoints within 1.0 ns of sign-off's worst: difference mean +0.000 ns, median abs(d) 0.000 ns, 95% abs(d) 0.000 ns, max abs(d) 0.000 ns, flow lower on 0
    endpoints: flow 12654, sign-off 12654, only at sign-off 0, only in the flow 0

The ECO's repair session still misses the shift-mode removal checks at the
reset synchronizers, which have no functional counterpart. In r09-b they
fell to -0.029 ns after the first repair round, and the ECO now puts a
delay cell in front of such endpoints from sign-off's shift-mode view
(``runs/closure-r09.rst``).

Not checked: a session that holds both modes as scenes (``define_scene
-mode``) left the functional mode without constraints at the first attempt
and was not pursued.
