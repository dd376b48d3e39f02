Stave enable: functional ECO on release 1.2
===========================================

Release 1.3 adds ``STAVE_ENABLE`` (register 0x20) to the signed-off layout
of release 1.2 as a functional ECO. Release 1.2's RTL and scripts are
unchanged, so ``make`` still rebuilds its database. The RTL and test changes
are patches in ``eco/stave_enable/``, and ``make eco`` wires the change into
release 1.2's final database (run r12-b): 20 staging flops with their own
clock gate and a reload flag in ``u_cfg_regs``, 40 table enable bits on the
existing copy gates of ``u_band_table``, the accept register
``u_scaler.out_accept`` with its threshold and enable selection, and the
``STAVE_ENABLE`` read and write decode. The old accept compare of the fit
loop is left without loads and removed. Sign-off of the ECO is
``signoff/aoa_stave_enable.toml``.

How the change is found and placed
-----------------------------------

Release 1.2's netlist keeps no name for the fit loop's accept, so
``find_accept.py`` simulates the start netlist on 4,096 random register
states with the cell functions of the Liberty file and finds the net whose
function is ``in_weight >= threshold``. It found ``_22134_``, a NOR2 at the
root of a seven-buffer tree, with 81 cells in its cone, and one cell outside
the cone (``_63736_``, the AND of ``loop_weight[3]``) that reads a partial
term of the compare; that pin takes the register's inverted output, which
the script proved equal on every vector. The register now drives the
buffer tree, and 93 cells were removed: the 81 compare cells and 12 that
fed only them, 7 buffers and 5 gates that decoded the step and copy select
from the scaler's output registers (``reports/removed_cells.txt`` of the
build).

The added logic (``logic.v``) is mapped by Yosys with the flow's ABC
settings. ``place.tcl`` creates every new cell with the name that synthesis
of the patched RTL gives its register, places each new cell at the mean of
the cells on its nets, and legalizes the new cells with every start cell
locked. New flops of the table and the scaler join the nearest leaf of
their gate's tree that drives fewer than 8 flops, and sit among that leaf's
sinks. Signals that the new logic reads come from a net of their buffer
tree with room for the loads, so no net goes over sign-off's fanout limit
of 8.

Runs
----

All runs start from run r12-b's final database at 4 threads. Slack and hold
are sign-off's view of the flow (every mode at both corners, extracted),
skew is at the slow corner.

======  ==========================================================  =========  =========  ============  ============
Run     Change                                                      Setup      Hold       clk_dsp skew  clk_cfg skew
======  ==========================================================  =========  =========  ============  ============
e01-a   staging flops among their data loads, root and three        +0.111     +0.015     0.204         0.361
        buf_2 leaves
e01-b   staging flops at the step registers, leaves regrouped       +0.111     +0.071     0.184         0.302
        from the legal places
e01-c   no root buffer, four buf_4 leaves (placement only)          \-         \-         \-            \-
e01-d   gate clocked a level above the step gates, root, four       +0.111     +0.071     0.184         0.166
        buf_4 leaves, a delay cell on each leaf
e01-e   fanout limit kept (taps, fanout buffers, new tie cells)     +0.111     +0.027     0.206         0.172
e01-f   scan predecessors on the new flop's own clock leaf          +0.111     +0.071     0.198         0.177
e01-g   a buffer of its own behind every port that the logic reads  +0.111     +0.071     0.188         0.182
======  ==========================================================  =========  =========  ============  ============

e01-a put the staging register where its data pulled it: its flops spread
over 300 um and the three leaves came up to 0.36 ns late. The step
registers' area has few free sites, so in e01-b the flops still spread over
about 300 um around it, and the leaves were still 0.17 ns later than the
latest step register. Without a root buffer (e01-c) the gate drove four
leaves too slowly (1.25 to 1.29 ns at placement against 1.00 to 1.12 ns for
the start registers). From e01-d the gate takes its clock at the input of
the buffer that drives the step gates, one level higher, and each leaf
gets one buf_1 delay cell to reach the mean of the clk_cfg registers.

Sign-off of e01-d failed only on fanout (24 pins over 8: input buffers of
``cfg_wdata`` that had 8 loads, a reset buffer, ABC's select nets) besides
the views and record, which did not exist yet. e01-e kept the limit but
its scan stitching put two table enable flops after flops of other tree
branches (``u_perf_counters.band_steps[2]``, a CORDIC stage), with 0.027 ns
of hold on their scan inputs at the fast corner. e01-f stitches each new
flop after a flop on its own clock leaf where a chain within one flop of
the shortest has one (31 of 62 do); its worst hold is release 1.2's.

e01-f is ``make eco`` and ``make eco-views`` in the project folder, with
``build/flow`` linked to run r12-b's build; its place database is
bit-identical to the script run before it. Sign-off of e01-f failed on one
item: six ports (``cfg_addr[2]``, ``cfg_wdata[8]``, ``[9]``, ``[10]``,
``[11]``, ``[16]``) met logic with no buffer between, because the nets
behind their port buffers had no room and the new logic joined the ports'
own nets. From e01-g such a signal takes a buffer of its own on the port's
net. That sign-off run was stopped once the miss was known, and a pattern
match that stopped it also ended the recipe shell of the clean-clone run
r13-a (below) after its release sign-off; the rest of that recipe was then
run command by command in the same clone.

e01-g (commit f2f8795) is the layout of release 1.3: ``make eco`` (62 s
synthesis of the patched RTL, 46 s placement, 1,593 s routing, 11 s GDS)
and ``make eco-views`` on run r12-b's build, then sign-off with
``--record``.

Run r13-a is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with
``build/`` empty, started at commit 170615f and brought to commit 4ae9431
before its ECO steps (the commits between change only the ECO's scripts,
views and documents, none of release 1.2's stages). Its release 1.2 build is
bit-identical to run r12-b (final database, DEF and netlist), sign-off gave
SIGNOFF PASS for ``aoa`` (29 passed, figures equal to the record), and the
own checks passed. Its ECO build (synthesis, placement database, final
database and DEF) is bit-identical to e01-g.

Results
-------

Sign-off of e01-g (``signoff run signoff/aoa_stave_enable.toml --record``)::

    PASS  lock         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS aoa_stave_enable: 31 passed; not applicable: levels, faults, record

Sign-off's frozen figures: 294 cells added, 93 removed, 0 resized, 0 moved,
1,224 nets routed again (504 nets whose pins changed, and neighbours that
the detailed router moved to clear its own markers). Ports, pins, pin order
and outline are those of release 1.2.

Timing, sign-off's view of the flow on extracted wires (worst slack, ns):

==============================  ============  ============
Check                           Release 1.2   Release 1.3
==============================  ============  ============
setup, func, slow               +0.111        +0.111
setup, func, fast               +2.537        +2.535
setup, shift, slow              +5.552        +5.546
setup, shift, fast              +6.650        +6.648
hold, func, slow                +0.209        +0.204
hold, func, fast                +0.071        +0.071
hold, shift, slow               +0.209        +0.204
hold, shift, fast               +0.071        +0.071
==============================  ============  ============

The new registers' worst paths as sign-off times them (``make
eco-accept-report``; slow corner setup, fast corner hold, func mode)::

    into the accept register         worst slack   2.165 ns, u_scaler.candidate_step[2]_reg/Q to u_scaler.out_accept_reg/D
    out of the accept register       worst slack   4.527 ns, u_scaler.out_accept_reg/Q to u_fit_loop.loop_preset[7]_reg/D
    into the staging register        worst slack   6.912 ns, cfg_wdata[19] to u_cfg_regs.stave_enable[19]_reg/D
    out of the table's enable bits   worst slack   3.192 ns, u_band_table.g_copy[0].enable[18]_reg/Q to u_scaler.out_accept_reg/D
    into the accept register         worst slack   0.187 ns (hold), u_scaler.candidate_weight[3]_reg/Q to u_scaler.out_accept_reg/D
    into the table's enable bits     worst slack   0.086 ns (hold), u_cross_lane.u_cordic.vector[687]_reg/Q to u_band_table.g_copy[0].enable[10]_reg/SCD

The report stops with an error on a layout without the new registers (seen
on release 1.2's final database). The step-0 preset now starts from a register: its worst path begins at
``u_scaler.out_accept_reg`` with 4.527 ns to spare, where release 1.2's
compare fed it in the same cycle. The fit loop is unchanged at +0.111 ns
estimate to estimate, 72 of 72 loop endpoints plain one-period checks. At
placement, on wire estimates with OCV, the accept register had 2.545 ns in
and 4.487 ns out.

================================  ===================  ===================
Figure                            Release 1.2 (r12-b)  Release 1.3 (e01-g)
================================  ===================  ===================
power, workload, typical          78.70 mW             78.78 mW
clock network power               11.15 mW             11.16 mW
clk_dsp insertion, slow           3.211 to 3.389 ns    3.210 to 3.398 ns
clk_dsp skew, slow / fast         0.177 / 0.076 ns     0.188 / 0.084 ns
clk_cfg insertion, slow           0.897 to 1.044 ns    0.905 to 1.087 ns
clk_cfg skew, slow / fast         0.147 / 0.062 ns     0.182 / 0.074 ns
SRAM clock lead, slow             0.976 to 1.078 ns    0.977 to 1.078 ns
SRAM clock lead, fast             0.360 to 0.411 ns    0.360 to 0.411 ns
registers clk_dsp / clk_cfg       5,708 / 263          5,749 / 284
scan chains                       7 x 815/816, 263     820, 822, 822, 821,
                                                       822, 822, 820; 284
cells without fill                45,175               45,385
cell area                         806,267 um2          812,539 um2
utilization                       56.6%                56.9%
static IR drop                    0.10% (1.26 mV)      0.10% (1.26 mV)
================================  ===================  ===================

Own checks on the layout of e01-g: scan shift through the 8 chains (6,033
flops, longest 822), the four-state reset simulation on sign-off's final
netlist, nothing on TopMetal2, and ``make measure-layout`` (skew and SRAM
leads within their bars) passed. The released bench (11 runs) passed on the
patched RTL, on the synthesized netlist and on the final netlist
(``--only design,bench,gatesim`` with ``design_released_bench.json``).

Function checks of the patched copy: bench 12 runs, coverage 100% of lines
(922) and branches (333), mutants 27 of 30 and 19 of 20; the survivors
(divider bit 12, band table capture without ``commit_ack``, the commit
request synchronizer's first stage without reset, ``u_stave_in.dropping``
stuck at 0) are those of release 1.2 or of the same kind, and the draw put
three mutants on the new logic, which the new run caught. The new run also
failed on the RTL before the reload-cycle read was fixed, and on the
released RTL (189 errors).

Clean clone and release run
---------------------------

In run r13-a the ECO's steps ran in the clean clone after release 1.2's
sign-off: ``make eco eco-views`` (synthesis 56 s, placement 64 s, routing
1,633 s, views 11 minutes), then sign-off with ``--record``, which gave
SIGNOFF PASS for ``aoa_stave_enable`` with 30 checks (lock not applicable
in a clone; the record it wrote equals the committed one), then the
released bench on the patched RTL and netlists (design 14, bench 15,
gatesim 22 of 22) and the own checks on the ECO's layout, all passing. Its
synthesis, placement database, final database and DEF and its eleven
committed views are bit-identical to run e01-g's. Release 1.2's part of
r13-a took 2 hours 11 minutes (flow 95 minutes, views 11, sign-off 26),
the ECO's part about 80 minutes.

The release bars were then applied to that build from the project's own
folder at commit 12b1204::

    signoff run signoff/aoa_stave_enable.toml --release -D flow=<build of run r13-a>/eco/stave_enable/flow -D start=<build of run r13-a>/flow --out build/signoff/release-1.3 -j 4

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  slack        42 of 42 items passed, 663 s
    PASS  gatesim      24 of 24 items passed, 854 s
    PASS  mutants      2 of 2 items passed, 961 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS aoa_stave_enable: 32 passed; not applicable: levels, faults

CI (``.ci/run`` in a clean clone with an empty home folder) passed on
commit 12b1204.

Not checked or open
-------------------

* Run r13-a's ``make signoff`` was not one uninterrupted run: its recipe
  shell was ended after release 1.2's sign-off by a process match aimed at
  the superseded sign-off of e01-f, and the clone was brought from commit
  170615f to 4ae9431 (the ECO's scripts, views and documents) before its
  ECO steps, which were then run by the recipe's own commands.

* The accept net of release 1.2 is found by random simulation (4,096
  vectors); equivalence of the final netlist with the patched RTL's
  synthesis, which passed, is what proves the rewiring.
* The ECO's placement leaves the staging register spread over about 300 um
  around the step registers, where free sites are few; its clock leaves
  were balanced with one delay cell each, and clk_cfg skew grew from 0.147
  to 0.182 ns.
* 31 of the 62 new flops have a scan predecessor on their own clock leaf;
  the others follow a flop of another branch, the worst with 0.086 ns of
  hold at the fast corner, above sign-off's 0 and the flow's 0.08 ns margin.
* The ECO's flow runs only in ``make signoff``; CI can't build its start.
