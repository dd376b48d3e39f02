Runs r09-a and r09-b: closure on the revised floorplan
======================================================

Both runs are ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
the repository, with ``build/`` empty at the start, 4 threads, the frozen
RTL at ``TAPS`` = 8 and the floorplan of run p09-c (the angle store pair in
the south-east, pin buffers at the SRAMs). They differ in the standard cell
Liberty that the flow reads.

* r09-a, commit 27431a0: the kit's Liberty (revision 0.1.4) in every stage,
  and the route and ECO stages with sign-off's view of the timing.
* r09-b, commit 84b2d3a: sign-off's Liberty (the platform's revision 0.1.3) in
  every stage, and the ECO repairing setup to 0.05 ns.

r09-a
-----

The tree stage's repair took placement's -0.742 ns on the issue-to-store
path to +0.130 ns (setup) and +0.048 ns (hold at the fast corner). Global
routing had no overflow (25.7% of the tracks), detailed routing ended with
0 violations and 191 antenna diodes. Sign-off's view of the routed design
had nothing to repair, so the ECO stage wrote it unchanged::

    sign-off setup func slow: WNS 0.151 ns, TNS 0.000 ns
    sign-off hold shift fast: WNS 0.038 ns, TNS 0.000 ns
    no violation

The whole sign-off run ended ``SIGNOFF PASS aoa: 28 passed``, and the
project's own checks passed (scan shift through all 8 chains, the
four-state reset simulation, no TopMetal2, the layout measurement). The
flow's repair read every path through the kit's Liberty, about 0.25 ns
pessimistic, so the design carries area that sign-off does not ask for.

r09-b
-----

With sign-off's Liberty in every stage, placement read -0.192 ns (TNS
-0.229 ns) where r09-a read -0.742 ns on the same floorplan: the kit's pin
capacitance ranges had cost the issue-to-store path about half a
nanosecond. After the tree and its repair, setup was +0.035 ns and hold at
the fast corner +0.051 ns. Global routing had no overflow (25.7% of the
tracks). Repair at global route left -0.091 ns setup and -0.076 ns hold on
one endpoint each, on the global router's estimate; detailed routing
ended with 0 violations after two antenna rounds and 205 diodes. The
route stage's summary then read, in its own view and in sign-off's::

    setup slow: WNS 0.139 ns, TNS 0.000 ns
    hold fast: WNS -0.027 ns, TNS -0.046 ns
    sign-off setup func slow: WNS 0.139 ns, TNS 0.000 ns
    sign-off hold func fast: WNS -0.027 ns, TNS -0.046 ns
    sign-off hold shift fast: WNS -0.027 ns, TNS -0.098 ns

The two views agree exactly, so the ECO's repair and sign-off see the same
misses. The first ECO round mended the functional hold misses but left
``u_dsp_reset.reset_first_reg/RESET_B`` and ``reset_second_reg/RESET_B`` at
-0.029 ns in shift mode, where ``test_mode`` bypasses the synchronizer and
the reset is timed like any input. The repair session holds the functional
constraints, in which the reset ports have no hold check, so it never sees
that removal check. The ECO now puts a delay cell in front of every
endpoint that has a hold or removal check under the margin in sign-off's
shift-mode view and none in the functional one. A first form of that rule
took every shift-mode endpoint under the margin, 160 of them scan data and
data pins that the functional repair already covers; it was stopped before
routing, and the rule now picks exactly the four reset synchronizer pins
(two cells). One round with that and the functional repair (132 cells)
left::

    sign-off setup func slow: WNS 0.139 ns, TNS 0.000 ns
    sign-off hold func fast: WNS 0.077 ns, TNS 0.000 ns
    sign-off hold shift fast: WNS 0.077 ns, TNS 0.000 ns
    no violation

The ECO stage wrote that database as final, the GDS followed, and the whole
sign-off run with ``--record`` ended::

    SIGNOFF PASS aoa: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

(``lock`` is not applicable in a clone outside the project's own folder,
where the locked limits are not beside it; the release run in the project's
folder compared them and passed.) The project's own checks passed: scan
shift through all 8 chains (97 s), the four-state reset simulation on the
final netlist, nothing on TopMetal2, and the layout measurement.
``runs/r09-b-reports.txt`` holds excerpts of sign-off's own timing reports
and the fit loop's path.

Figures
-------

=============================================  ==========  ==========  ==========
Figure (sign-off unless named)                 r08-d       r09-a       r09-b
=============================================  ==========  ==========  ==========
Setup, func, slow corner                       +0.014 ns   +0.151 ns   +0.139 ns
Setup, shift, slow corner                      \-          +5.518 ns   +5.498 ns
Hold, worst of both modes and corners          +0.100 ns   +0.038 ns   +0.077 ns
Fit loop, worst estimate to estimate           +0.220 ns   \-          +0.309 ns
Flow's own setup after the ECO                 -0.171 ns   -0.083 ns   +0.139 ns
Failing items                                  2           0           0
Placed cells, fill aside                       45,311      44,389      44,166
Cell area                                      861,996     849,239     845,781
Utilization, cells and macros                  59.0%       58.5%       58.3%
Longest SRAM pin distance (placement)          718 um      150 um      153 um
clk_dsp skew, slow corner (measure-layout)     0.233 ns    0.308 ns    0.440 ns
SRAM clock lead, slow corner                   1.00-1.14   1.05-1.29   0.93-1.18
Static IR drop                                 0.24%       0.11%       0.11%
Power, workload, typical corner                100.7 mW    95.1 mW     95.2 mW
=============================================  ==========  ==========  ==========

The flow's own setup after the ECO is the repair session's figure: in
r08-d and r09-a it read the kit's Liberty and lay 0.19 and 0.23 ns below
sign-off, in r09-b it equals sign-off's. The fit loop's figure of r08-d
comes from the same report on that run's final database. In both new runs
the tightest setup paths are in the cross lane's products
(``u_cross_lane.operand_c`` to ``qi_part`` and ``qq_part``), not in the fit
loop, whose estimate-to-estimate path has +0.309 ns in r09-b.

Open and unchecked
------------------

* The clock tree of ``clk_dsp`` spreads 0.440 ns at the slow corner in
  r09-b (0.233 ns in r08-d). Sign-off's clock checks pass (the registers on
  port paths lie within 0.233 ns of their mean), and every path meets
  timing, but the tree is looser than before.
* The SRAM clock lead of the two angle-store macros is 1.18 ns at the slow
  corner, above the 1.00 +- 0.15 ns of DR-10, which the layout measurement
  prints and does not fail on. Hold and setup at their pins pass.
* r09-a and r09-b differ in one setting, so their figures show the effect
  of the Liberty; they are single runs at 4 threads.
