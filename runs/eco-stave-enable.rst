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
e01-d   gate clocked one level above the step gates, root, four    +0.111     +0.071     0.184         0.166
        buf_4 leaves, a delay cell on each leaf
e01-e   fanout limit kept (taps, fanout buffers, new tie cells)     +0.111     +0.027     0.206         0.172
e01-f   scan predecessors on the new flop's own clock leaf          +0.111     +0.071     0.198         0.177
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
``build/flow`` linked to run r12-b's build. Its place database is
bit-identical to the script run before it. Times: synthesis of the patched
RTL 62 s, placement 50 s, routing 1,308 s (detailed route 639 s and one
antenna round), GDS 12 s.

Results of e01-f
----------------

RESULTS
