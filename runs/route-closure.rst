Routed design at RTL freeze
===========================

Run r08-d is the RTL of commit 3149191 (the frozen RTL) at ``TAPS`` = 8
through the whole flow, 4 threads: synthesis, floorplan and placement with
the scripts of commit 826eacb (nothing placed behind the state SRAMs),
clock trees with those of commit dcf055e (clock wires estimated on Metal3
and Metal4, buffer chains removed after setup repair), routing with those
of commit 4ccf7c0, and the ECO stage of commit 5901b58.

Placement and clock tree
------------------------

Placement: setup WNS -0.319 ns, TNS -2.70 ns (ideal clocks, within the
-0.36 ns that this stage allows), fit loop estimate to estimate +0.343 ns,
42,053 cells, 768,576 um2, 54.9% of the core with the macros.

The first try of the tree stage left setup at -0.403 ns: setup repair had
strung 32 buffers of drive 1 in series behind a filter-bank adder
(``rebuffer11727`` to ``rebuffer11758``, 3.7 ns of the path). Removing the
groups of four or more such buffers (45 cells) and repairing again without
new buffers gave setup +0.106 ns and hold +0.044 ns at the fast corner.
The tree's estimate, now on Metal3 and Metal4 wires, put the SRAM clock
lead at 0.950 to 1.058 ns at the slow corner; after routing it read 1.006
to 1.153 ns (1.2 to 1.26 ns in runs r08-b and r08-c with the platform's
clock wire estimate).

Routing
-------

A first routing try stopped with signal 11 in ``remove_buffers`` after
global routing (the global router's net removal), so only the tree stage
removes buffer chains. Global routing took 185 s without overflow; repair
at global route (296 s) took setup from -0.654 to -0.417 ns, the fit
loop's estimate registers last. Detailed routing took 1,311 s and two
antenna rounds 566 and 590 s: no router or antenna violation, 501 diodes.
On the kit's nominal extraction: setup -0.040 ns, hold -0.026 ns at the
fast corner, two slew violations.

ECO
---

=========================================  ==================  ===================================
Figure (flow's extraction)                 Nominal, one round  Times 1.12 and 0.88, two rounds
=========================================  ==================  ===================================
Before: setup WNS / TNS, slow              -0.040 / -0.04      -0.458 / -2.64
Before: hold WNS, fast                     -0.026              -0.037
Cells changed, round 1 / 2                 187                 217 / 21
After: setup WNS / TNS, slow               +0.136 / 0          -0.171 / -0.65
After: hold WNS, fast                      +0.070              +0.080
After: slew violations                     3                   2
=========================================  ==================  ===================================

The sign-off run on the first ECO's database failed setup by 0.049 ns at
the clock gate of the filter bank's stave register
(``u_stave_in.sample_stave[0]_reg`` to ``u_filter_bank.u_cg_stave``), where
the flow had read +0.188 ns. Sign-off takes the kit's nominal wire
capacitance times 1.12 at the slow corner (its note says so), and the
loads on that path were 10% higher there. The ECO's extraction now scales
the same way, and it runs a second round on the parasitics of the first.

Sign-off
--------

``signoff run signoff/aoa.toml --record`` on the final database and GDS
(``runs/signoff.csv``): SIGNOFF FAIL. Items that failed:

* electrical: slew at ``u_band_ring.u_ring_even.u_sram/A_DIN[29]`` and
  ``A_DIN[31]``, 0.690 and 0.679 ns against 0.595 ns at the slow corner, in
  both modes. Each is driven by a ``sg13g2_buf_2`` in the bus corridor at
  y = 782 um, 330 um south of the macro's pin edge; the ECO's design repair
  found them and others (15 slew violations with its margin) but these two
  stayed over after rerouting.
* rtl: ``201 of 6199 registers' next states differ from the RTL``; the
  tool's notes: 32 registers of the RTL (products and sums of the filter
  bank) and 10 of the final netlist have no partner, and every difference
  comes through those registers. Equivalence of the final netlist with the
  synthesized one passes, and so does the bench on the final netlist.

Every other failure was a pending row with nothing under it. With the
pending list that lists only the two items above (and the project's row on
the cell limit), a second run on the same database (``--out
build/signoff/verify``) ended SIGNOFF OPEN: 28 checks passed, rtl and
electrical open, and record found the figures equal to
``runs/signoff.csv``. Passed on
their items: setup (+0.014 ns) and hold (+0.100 ns) over both modes and
all corners, clocks (port skew at most 0.120 ns against 0.5 ns, clock-pin
slew 97 ps against 150 ps at the typical corner), electrical but the two
pins, drc, lvs, antenna, routing, grid, ir (0.24% on VDD, 0.22% on VSS),
power (100.7 mW on the workload at the typical corner), crossings,
structure, equiv, gatesim, bench, coverage, mutants (26 of 30, 16 of 20),
corners, parasitics, sdc, constrained, exceptions and the throughput goals.
drc took 1,451 s, the longest check.

The flow's extraction with the same capacitance factors read the fit
loop at -0.171 ns, where sign-off has every endpoint at +0.014 ns or more:
the two timers still differ by a few tenths of a nanosecond on single
paths, in either direction (-0.049 against +0.188 ns on the first ECO).

The project's own checks on the final layout: scan shift through all 8
chains passes (``make check-scan``, 93 s), the four-state reset simulation
on sign-off's final netlist passes (``make check-reset-x``), nothing is
drawn on TopMetal2,
and ``make measure-layout`` gives utilization 59.0% of the core by cells
and macros (47.98% of the core less the macros), 45,311 cells without
fill, clk_dsp insertion delay 2.321 to 2.553 ns with 0.233 ns of skew at
the slow corner (0.964 to 1.116 ns, 0.152 ns at the fast one), clk_cfg
1.297 to 1.413 ns (0.116 ns), and SRAM clock leads of 1.001 to 1.144 ns
at the slow corner and 0.463 to 0.529 ns at the fast one.
