First whole sign-off run
========================

Run r08-b is the RTL of commit 08db497 at ``TAPS`` = 8 through the whole
flow with the back-end scripts of commit ead0f20 and the changes that
commit d9306e7 then took in (supply via stacks cleared at the SRAM pin
edges before pin access, slew and load repaired with a margin at global
route, and the ECO stage taking its parasitics from a session of its
own), 4 threads. The sign-off command (``signoff`` 1.6d) then ran every
check on its final database and GDS, with 8 workers. This record keeps the
tool's lines, the causes found and the fixes that went into run r08-c.

Flow figures
------------

From the flow's own extraction with the kit's RC rules:

==========================================  ===============  ==============
Figure                                      After routing    After the ECO
==========================================  ===============  ==============
Setup WNS / TNS, slow corner                +0.207 / 0       -0.106 / -0.12
Hold WNS, slow corner                       +0.074           +0.192
Hold WNS / TNS, fast corner                 -0.029 / -0.11   +0.046 / 0
Slew violations                             3                \-
Router violations                           0                0
Antenna violations, diodes                  0, 427           0
clk_dsp skew, slow / fast                   0.312 / 0.167    0.315 / 0.168
SRAM clock lead, slow                       1.10 to 1.27 ns  1.08 to 1.26
==========================================  ===============  ==============

Global routing took 161 s, repair at global route 115 s, detailed
routing 1,138 s and one antenna round 503 s. The ECO stage found the
fast-corner hold miss and three slew violations, changed 156 cells,
removed every signal wire but the clock tree's and routed again from the
guides (1,541 s, no router or antenna violation). The session ended
during its last extraction, so the after-ECO column comes from a separate
OpenSTA session on the written database and its parasitics. The ECO's
new wires cost the fit loop's preset path 0.31 ns: a buffer of drive 1
on ``start_value[10]`` with eight loads (101 fF) now had 0.58 ns of delay.

Sign-off
--------

``signoff run signoff/aoa.toml -D flow=build/flow-back``: SIGNOFF FAIL.
Passed: lock, design, size, bench (15 of 15), coverage, constrained,
exceptions, sdc, mutants, goals. Grid, antenna, placement, macros,
corners, clocks and routing failed only on their pending rows, which
nothing under them failed any more. The rest:

* rtl, structure, crossings, equiv, power, ir, gatesim: ``ERROR: Failed to
  detect width for identifier \sg13g2_tielo_953``. Each tie cell that the
  floorplan stage added had a net of its own name, so the written netlist
  declared a wire and an instance with one name.
* parasitics: ``999 of 44262 loaded nets have no or partial parasitics``,
  all of them those tie nets, for the same reason.
* lvs: ``120032 faults at the macro's edge: a wire touches its inner
  Metal1`` on the two-port SRAMs and 32,387 on the single-port ones; drc:
  74,809 of M1.b and 10,787 of M1.e at the same places. The rows ran
  under the macros, so the grid's Metal1 rails crossed them.
* electrical: ``20 ports meet logic with no buffer or pad between``, and
  slew at eight data inputs of ``u_angle_store.u_state1.u_sram`` (worst
  ``A_DIN[7]``, 0.927 ns against 0.595 ns at the slow corner). Their
  drivers stood south of that SRAM, whose pins face north, so each wire
  ran round the macro.
* slack: setup -0.160 ns at the slow corner on
  ``u_fit_loop.start_value[10]_reg`` to ``u_fit_loop.loop_preset[11]_reg``
  (two endpoints), and removal -0.007 ns in shift mode at the fast corner
  from ``rst_cfg_n`` to ``u_cfg_reset.reset_first_reg/RESET_B`` (four
  endpoints); hold passed in both modes.
* record: no row in ``runs/signoff.csv`` yet.

The run took about 24 minutes; drc ended last, 1,408 s after the start.

The project's own measurement of the final layout
(``scripts/measure_layout.tcl``) gave clk_dsp an insertion delay of 2.253
to 2.568 ns with 0.315 ns of skew at the slow corner, clk_cfg 0.857 to
0.911 ns, and SRAM clock leads of 1.08 to 1.26 ns at the slow corner: the
two-port history SRAMs at the west end lead by 1.20 to 1.26 ns, beyond the
1.0 +- 0.15 ns that the clock tree stage holds on estimated wires.

Fixes for run r08-c
-------------------

* Rows are cut at every macro and its halo (``cut_rows``), so neither
  cells nor Metal1 rails reach an SRAM.
* Tie nets are named ``<cell>_net``.
* Every port that switches gets a ``sg13g2_buf_2`` at the floorplan; a bus
  port's buffer joins its stage region and sits at the region's outer
  edge. The buffer on ``rst_cfg_n`` also adds delay to the removal path
  in shift mode.
* Setup is repaired to 0.15 ns of margin after the clock tree, at global
  route and in the ECO, and hold to 0.08 ns after routing; slew to 30%.
  Nothing keeps the drivers of ``u_state1``'s inputs north of it yet: the
  slew margin only sizes them for the longer wire.
* The routing stage writes the stage ``route``, and the ECO always writes
  the final database, so ``make gds`` takes the ECO in.
