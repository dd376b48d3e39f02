ECO: full reroute against touched nets
======================================

Run r08-c is the RTL of commit 08db497 with the flow of commit d9306e7
(rows cut at the macros, port buffers, tie nets named apart, margins of
0.15 ns for setup and 0.08 ns for hold after routing), 4 threads.

Routing
-------

Global routing took 132 s and ended without overflow; repair at global
route (107 s) took setup from -0.576 to -0.049 ns. Detailed routing took
985 s, and two antenna rounds 397 and 391 s; no router or antenna
violation, 433 diodes. On the flow's extraction: setup -0.065 ns at the
slow corner, hold +0.001 ns at the fast one, four slew violations.

Sign-off on the routed database before the ECO
----------------------------------------------

``signoff run signoff/aoa.toml -D flow=build/flow-rc`` (the stage
``route`` written as the final database, with its own GDS): the netlist
was readable, and power, ir, gatesim, lvs, placement, macros, grid,
routing, antenna, parasitics, equiv, corners and clocks failed only on
their pending rows. The new failures:

* rtl: ``these cells are in no Liberty file and no [[macro]]: $mem_v2``.
  The fit loop's four estimate copies, the angle store's pin words and
  the CORDIC's tag and vector stages were unpacked arrays whose elements
  have clock gates of their own; a reader that infers memories made them
  memories with several write clocks, which no memory mapping takes.
  Fixed in the RTL by packed arrays (commit 3149191).
* crossings: ``368 crossings with no [[crossing]] entry`` from
  ``u_cfg_regs.g_step[*].value`` into the band table: the entry named
  ``u_cfg_regs.staging*``, a port name, not the registers. The FIT_STALLS
  snapshot that the same entry named does not exist after synthesis.
* structure: nine ``cfg_wdata`` bits that no register reads, now listed
  with their reason.
* electrical: slew at seven data inputs of ``u_angle_store.u_state1.u_sram``
  (worst ``A_DIN[3]``, 0.774 ns against 0.595 ns); the drivers again stood
  south of the macro.
* slack: setup -0.212 ns from ``u_scaler.out_step[2]_reg`` to
  ``u_fit_loop.loop_preset[6]_reg``, four endpoints.

Two ECOs on the same routed database
------------------------------------

==========================================  ==============  ==============
Figure (flow's extraction)                  Full reroute    Touched nets
==========================================  ==============  ==============
Cells added, removed, resized or moved      530             192
Run time                                    1,523 s         1,034 s
Router and antenna violations               0, 1            0, 0
Setup WNS / TNS, slow corner                -0.615 / -5.55  -0.007 / -0.01
Hold WNS, fast corner                       +0.052          +0.054
Slew violations                             6               6
==========================================  ==============  ==============

The first form of the ECO removed every signal wire but the clock tree's
and routed again from the guides; the new routing cost 0.55 ns of setup.
The second locks every cell that keeps its master during legalization and
removes only the wires of nets on changed or removed cells (380 nets);
the router took 1,353 violations in its first pass down to none, and an
antenna round followed. That form is the flow's ECO from commit 826eacb.
Neither could mend the slew at ``u_state1``, whose cause is placement:
from run r08-d no cell stands behind the state macros.
