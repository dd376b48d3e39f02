# Espinho-AOA

Espinho-AOA is the broadband interferometric angle estimator of a 20-stave
sonar SoC. It splits each stave into 8 sub-bands, turns each of the 19
adjacent-stave baselines into one phase per band, unwraps the bands coarse to
fine in a one-cycle fit loop and gives the sine of the arrival angle, a
weight and a residual for every baseline of every range sample. It is one flat
block on IHP SG13G2, clocked at 137.5 MHz, with six 256x32 SRAMs and a 257-bit
bus of the imaging block that crosses it west to east in two stages.

![Routed layout of release 1.3, run e01-g, with the cells of the stave-enable ECO ringed](runs/eco-stave-enable.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`,
`floorplan.rst`, `design_review.rst`, `integration.rst`), the run records in
`runs/` (`runs/index.rst` lists every run).

## Release 1.4 (kit Liberty)

Release 1.4 is signed off on a clean-checkout build: in run r15-a, a
clean clone with `build/` empty, `make signoff SIGNOFF_FLAGS=--record`
rebuilt release 1.2 and release 1.3 bit for bit and release 1.4 equal to
run k01-f, with **SIGNOFF PASS** for `aoa`, `aoa_stave_enable` and
`aoa_kit_liberty` and the own checks passing on all three layouts, and
`signoff run signoff/aoa_kit_liberty.toml --release` on that build gave
**SIGNOFF PASS** (details below). `make signoff` did not run uninterrupted:
`make kit-eco` stopped on a prerequisite that names no file, fixed in
commit 33cf937, and the rest of the recipe ran command by command in the
same clone (open points below). The design and views of release 1.4 are
those of commit 33cf937.

Release 1.4 signs release 1.3 off under the kit's own standard-cell Liberty,
revision 0.1.4, in place of the flow platform's revision 0.1.3 that
releases 1.0 to 1.3 were signed off with. The kit's files give every input
pin a capacitance range, whose upper end the timer takes for late arrivals
and for power: on release 1.3's layout they cost 0.234 ns of setup (the
cross lane missed by 0.123 ns and the fit loop by 0.054 ns), 0.035 ns of
hold at the fast corner and 1.26 mW of power (80.04 mW, over the 80 mW
goal; run k00-s, `make kit-before`). The change is a timing ECO on release
1.3's layout (`eco/kit_liberty/`, `runs/eco-kit-liberty.rst`): no RTL,
test, register, port, pin or clock cell changes; cells are resized,
buffers and delay cells added on the data side, and the changed nets
routed again.

What changed from release 1.3:

* `flow/settings.tcl` takes the standard-cell Liberty folder from
  `STDCELL_LIB_DIR` where that is set; every kit_liberty target sets it to
  the kit's folder, and the targets of releases 1.2 and 1.3 leave it unset.
  `views/liberty.tcl` names a non-platform Liberty and its revision on the
  model's second line; the models of releases 1.2 and 1.3 are unchanged.
* `make kit-eco` on a built release 1.3: `eco/kit_liberty/place.tcl`
  (sign-off's view of the start and the work list; design, setup, power
  recovery, hold repair; start cells held in place), `route.tcl` with
  `round.tcl` and `finish.tcl` (incremental routing, up to three rounds of
  extraction, sign-off's timing and repair, each in a session of its own,
  the split-net check, the final database, and a stop on any miss).
* Sign-off: `signoff/aoa_kit_liberty.toml`, with the same limits, the three
  corners named as the kit's files with the kit's revision 0.1.4 as their
  `lib`, `[frozen]` keeping logic, ports, pins, pin order and outline, the
  goals power_mw at most 80 and clock_power_mw at most 13.8, and its
  hand-off views in `handoff_kit_liberty/`.
* `make signoff` builds and signs off releases 1.2, 1.3 and 1.4 in turn,
  each level's views, sign-off and own checks beside the next ECO's flow.
  `make kit-before` runs the before sign-off, which is meant to fail and is
  no part of `make signoff`.

Run k01-f ran the ECO's stage scripts of commit ba80725 by hand, with
`make kit-eco`'s environment, on release 1.3's build of run e01-g, and its
views came from `make kit-eco-views` (committed in f23ce03).
`signoff run signoff/aoa_kit_liberty.toml --record` on that build gave
**SIGNOFF PASS** (31 checks passed, among them lock, rebuilt 11 of 11,
frozen, equiv, slack, electrical, power and the goals; its record written
to `runs/signoff.csv`),
and `signoff run signoff/aoa_kit_liberty.toml --release` on the same
build, from the project's folder at commit 138c23a, gave **SIGNOFF PASS**
with 32 checks (lock, rebuilt 11 of 11 and record 22 of 22 included;
levels and faults not applicable). The released bench passed on the final
netlist (design, bench, gatesim 22 of 22), and the project's own checks
passed on the new layout under 0.1.4: scan shift through all eight chains,
nothing on TopMetal2, `make measure-layout`, the four-state reset
simulation on sign-off's final netlist and `make kit-faults`
(`runs/eco-kit-liberty.rst`).

Run r15-a, a clean clone of commit f9726f2 with `build/` empty, ran `make
signoff SIGNOFF_FLAGS=--record` at 4 threads: release 1.2's flow (118
minutes) wrote a final database equal to runs r13-a and r14-a, with
SIGNOFF PASS for `aoa` (29 checks) and the own checks passing; release
1.3's ECO (38 minutes) one equal to run e01-g, with SIGNOFF PASS for
`aoa_stave_enable` (30 checks), its released bench and the own checks
passing; `make kit-eco`'s placement (6 minutes) and routing stage (88
minutes) and GDS ran, and then make stopped: the picture's rule named
`eco/kit_liberty/image.py` as a prerequisite, a file that does not
exist (the script runs the stave-enable ECO's `image.py`). So
`kit-eco-views` did not run, release 1.4's sign-off started without views
(`rebuilt`: no `aoa_top.lef`), and the run was stopped by its process
group 4 hours 11 minutes after its start; `make signoff` would have exited
non-zero. Commit 33cf937 names the right file. In the same clone at that
commit, `make kit-eco kit-eco-views` drew the picture and built the views
(13 minutes), and `make signoff-release-1.4 SIGNOFF_FLAGS=--record
SIGNOFF_LEVEL_JOBS=8` (33 minutes) gave **SIGNOFF PASS** for
`aoa_kit_liberty` (30 checks; rebuilt 11 of 11 against the committed
`handoff_kit_liberty/`; lock not applicable in a clone; the record written
and equal to the committed one), the released bench passing (design,
bench, gatesim 22 of 22) and `make kit-eco-checks` passing (scan shift,
reset simulation, TopMetal2, `make measure-layout`, the fit-loop and accept
reports, `make kit-faults`). Every figure equals run k01-f's, and the
picture is bit-identical to `runs/eco-kit-liberty.png`. `signoff run
signoff/aoa_kit_liberty.toml --release` on that build, from the project's
folder at commit 33cf937 (run r15-a/r), gave **SIGNOFF PASS** with 32
checks (lock, rebuilt 11 of 11 and record 22 of 22 included).

Figures of release 1.4 (run k01-f, repeated by run r15-a) against its targets, at the slow corner
of revision 0.1.4 with 5% OCV unless named:

| Target | Specification | Measured | State |
|---|---|---|---|
| Logic, ports, pins, pin order, outline | release 1.3's | kept (frozen check): 197 cells added (191 hold delay cells, 6 buffers), none removed, 1,217 resized, 13 resized cells moved, 4,576 nets routed again | met |
| Power, workload, typical corner of 0.1.4 | at most 80 mW | 79.72 mW (release 1.3 under 0.1.4: 80.04) | met |
| Clock network power | at most 13.8 mW | 11.44 mW | met |
| Setup, every mode and corner | slack >= 0 | +0.041 ns func, +4.689 ns shift; +2.478 and +6.362 ns at the fast corner (before: -0.123 ns, TNS -0.753 ns) | met |
| Hold, every mode and corner | slack >= 0 | +0.081 ns at the fast corner, +0.219 ns at the slow one (before: +0.036 ns) | met |
| Fit loop, plain one-period check | slack >= 0 | +0.125 ns (before: -0.054 ns; +0.317 ns under 0.1.3 on the new layout), 72 of 72 plain one-period checks | met |
| clk_dsp skew (`make measure-layout`) | at most 0.25 ns | 0.226 ns (release 1.3: 0.188), 0.085 ns at the fast corner | met |
| SRAM clock lead | 1.00 +- 0.15 ns | 0.918 to 1.089 ns | met |
| Scan | release 1.3's chains | unchanged, 7 x 820 to 822 and 284; shift simulation passes | met |
| Slew, capacitance (upper ends), fanout, port buffers | limits | no violation | met |
| Equivalence with release 1.3's synthesis, RTL match | registers pair | pass | met |
| Bench, gate simulation, coverage, mutants | as release 1.3 | pass | met |
| DRC, LVS, antennas, IR drop | clean, 3% | pass, 0.11% | met |
| `--release` on the development build of run k01-f | pass | SIGNOFF PASS, 32 checks | met |
| Releases 1.2, 1.3 and 1.4 built and signed off from a clean checkout; `--release` on that build | pass | run r15-a: SIGNOFF PASS 29, 30 and 30 checks, own checks pass, layouts equal to r13-a, e01-g and k01-f; `--release` SIGNOFF PASS, 32 checks (r15-a/r) | met |
| One uninterrupted `make signoff` exiting 0 | pass | r15-a stopped at `make kit-eco`'s picture rule (fixed in 33cf937); the rest ran command by command | open |

The verdicts: release 1.2 (`aoa`, runs r12-b, r13-a and r15-a) and
release 1.3 (`aoa_stave_enable`, runs e01-g, r13-a and r15-a) stay signed
off; release 1.4 (`aoa_kit_liberty`) is signed off, with SIGNOFF PASS on
run k01-f and on the clean-checkout build of run r15-a, the release run on
each included. The hand-off views of release 1.4 are in `handoff_kit_liberty/`,
timed and modelled with the kit's revision 0.1.4; `doc/integration.rst`
(Release 1.4) says what changes for the top.

![Routed layout of release 1.4, run k01-f, with the cells that the kit-Liberty ECO added, resized or moved ringed](runs/eco-kit-liberty.png)

## Release 1.3 (stave enable)

Release 1.3 is commit 12b1204. It adds `STAVE_ENABLE`
(register 0x20, bits 19:0), which leaves the staves that software disables
out of the fit: baseline b is used only when staves b and b + 1 are both
enabled, and a step of a baseline that is not used is not accepted
(`doc/interface.rst`, Registers). At its reset value 0xFFFFF the block
behaves exactly as release 1.2. The change is a functional ECO on release
1.2's signed-off layout: release 1.2's RTL and flow scripts are unchanged
and `make` still rebuilds its database, the RTL and test changes are patches in
`eco/stave_enable/`, and `make eco` wires the change into release 1.2's
final database with no start cell moved (`runs/eco-stave-enable.rst`).

What changed from release 1.2:

* RTL (`eco/stave_enable/rtl.patch`): a 20-bit staging register behind its
  own clock gate with a reload flag in `u_cfg_regs`, 20 enable bits in each
  table copy of `u_band_table`, and the step's accept computed in the
  scaler's output stage from the threshold and the baseline's two enable
  bits of its copy and registered (`u_scaler.out_accept`), so the fit
  loop's estimate and preset paths gain nothing.
* Tests: the model gains the enable, one new case file, and one more bench
  run (`+test=stave_enable`) with the cases listed in the record; the
  released bench runs unchanged on the patched RTL and final netlist.
* Layout: 294 cells added before routing (62 flops, a clock gate, 188
  logic cells mapped by Yosys, 9 port buffers for the newly read pins, 18
  fanout buffers, a root and four leaf clock buffers, 3 clock delay cells
  and 8 tie cells), 93 removed (the old accept compare and the cells that
  fed only it), none moved or resized, and the changed nets routed again.
* Views: the LEF view's check (`views/lef.tcl`) takes its list of unread
  inputs from the configuration it is given, so that it serves the ECO,
  which reads every `cfg_wdata` bit; release 1.2's views built with it are
  unchanged (its `rebuilt` check passed in run r13-a). This is the one
  script shared with release 1.2 that changed.
* Sign-off: `signoff/aoa_stave_enable.toml`, with the same limits, a
  `[frozen]` table (start at release 1.2's final database; ports, pins, pin
  order and outline kept), the goals cells_moved at most 0, power_mw at
  most 80 and clock_power_mw at most 13.8, and its own hand-off views in
  `handoff_stave_enable/`.

`signoff run signoff/aoa_stave_enable.toml --record` on the ECO's layout
of run e01-g (commit f2f8795, `make eco` and `make eco-views` on release
1.2's build of run r12-b) gave **SIGNOFF PASS** for level `aoa_stave_enable`
(31 checks passed, among them lock, frozen, equiv, rebuilt and the goals)
and wrote its record to `runs/signoff.csv`. The released bench passed on the
patched RTL and on both netlists, and the project's own checks passed on the
ECO's layout. In a clean clone with `build/` empty (run r13-a), `make
signoff SIGNOFF_FLAGS=--record` rebuilt release 1.2 bit for bit and gave
SIGNOFF PASS for `aoa` (29 checks, figures unchanged), and then built the
ECO bit-identical to run e01-g and gave SIGNOFF PASS for `aoa_stave_enable`
(30 checks; lock not applicable in a clone, the record written and equal to
the committed one), with the released bench and the own checks passing on
both layouts. `signoff run signoff/aoa_stave_enable.toml --release` on the
build of r13-a, from the project's folder at commit 12b1204, gave **SIGNOFF
PASS** with 32 checks, lock, rebuilt and record included
(`runs/eco-stave-enable.rst`). Release 1.3 is signed off; `make signoff`
of r13-a was not one uninterrupted run (see the open points).

Figures of release 1.3 (run e01-g) against its targets, at the slow corner
with 5% OCV unless named:

| Target | Specification | Measured | State |
|---|---|---|---|
| No start cell moved (`cells_moved`) | 0 | 0 (294 cells added, 93 removed, 0 resized, 1,224 nets routed again) | met |
| Ports, pins, pin order, outline | release 1.2's | kept (frozen check) | met |
| Power, workload, typical corner | at most 80 mW | 78.78 mW (release 1.2: 78.70) | met |
| Clock network power | at most 13.8 mW | 11.16 mW (11.15) | met |
| Setup, every mode and corner | slack >= 0 | +0.111 ns func, +5.546 ns shift; +2.535 and +6.648 ns at the fast corner | met |
| Hold, every mode and corner | slack >= 0 | +0.071 ns at the fast corner, +0.204 ns at the slow one | met |
| Accept register (the step-0 preset path) | no longer than release 1.2 | +2.165 ns into it, +4.527 ns out of it to the preset; fit loop +0.111 ns, 72 of 72 plain one-period checks | met |
| clk_dsp skew (`make measure-layout`) | at most 0.25 ns | 0.188 ns (release 1.2: 0.177), 0.084 ns at the fast corner | met |
| SRAM clock lead | 1.00 +- 0.15 ns | 0.977 to 1.078 ns | met |
| Scan | every new flop in a chain of its clock | 7 clk_dsp chains of 820 to 822, clk_cfg 284; shift simulation passes | met |
| Slew, capacitance, fanout, port buffers | limits | no violation | met |
| Equivalence with the patched RTL's synthesis | registers pair | pass | met |
| Bench, coverage, mutants (patched copy) | 12 runs; 90%; 26 of 30, 14 of 20 | pass; 100% lines and branches; 27 of 30, 19 of 20 | met |
| Released bench on the patched RTL and final netlist | 11 runs pass | pass | met |
| DRC, LVS, antennas, IR drop | clean, 3% | pass, 0.10% | met |

Release 1.2 stays the design in `handoff/`; release 1.3's views are in
`handoff_stave_enable/`, and `doc/integration.rst` (Release 1.3) says what
changes for the top.

## Release 1.2

Release 1.2 is commit 7ba61da. It recovers power on the layout of release 1.0
(commit d5e3b08; release 1.1, commit aa56288, changed only its hand-off
views): the RTL, constraints, outline, floorplan, clocks, uncertainty, OCV
and port budgets are unchanged, and the clock network is new. Sign-off
computes **78.70 mW** on the workload at the typical corner against
95.19 mW for release 1.0 (17.3% less), **11.15 mW** of it in the clock
network against 27.54 mW; both targets stand as `[[goal]]` entries of
`signoff/aoa.toml` (power_mw at most 80, clock_power_mw at most 13.8) and
pass.

`make signoff SIGNOFF_FLAGS=--record` in a clean clone with `build/` empty
(run r12-b, 4 threads, commit 90d2cb7, whose flow is that of this release)
gave **SIGNOFF PASS** for level `aoa` (29 checks passed; lock not
applicable in a clone, the record written) with the eleven committed views
held equal to a fresh build, and the project's own checks passed. An
earlier clean clone, resumed after routing at a commit whose ECO stage is
this release's (run r12-a), gave the same verdict on a bit-identical final
database. `signoff run signoff/aoa.toml --release` on the build of r12-b,
from the project's folder, gave SIGNOFF PASS with 31 checks passed, the
locked limits, the committed views and the record included
(`runs/release-1.2.rst`). The block is signed off.

What changed from release 1.1:

* The tree stage (`flow/cts.tcl`) builds buf_4 roots, trunks and sink
  buffers on clusters of 100 um, swaps the register leaves to buf_2 and
  balances the tree top-down with one buf_1 delay chain for each load,
  instead of the tree builder's buf_16 tree (`runs/power-trials.rst`, trials
  t00 to t06; `doc/design_review.rst`, R4-1 to R4-6).
* The ECO stage rebalances the routed tree on extracted wires in its first
  two rounds (`flow/eco_clock.tcl`): late branches lose delay cells, early
  ones gain a chain, and each SRAM's branch is set to a lead of 1.00 ns.
* The ECO stage finds nets whose wires the extractor splits into two trees
  and writes their paths again in an order that it joins, with the same
  shapes (`runs/split-wire.rst`); one net needed it.
* `make measure-layout` fails on a clk_dsp skew above 0.25 ns or an SRAM
  clock lead outside 1.00 +- 0.15 ns at the slow corner; `make check-faults`
  shows both.
* `make power-report` splits sign-off's power by kind of cell, unit, clock
  gate and tree level (`runs/power-r09-b.rst` for release 1.0,
  `runs/power-r12.rst` for release 1.2).

Figures of release 1.2 and of its sign-off run, at the slow corner (1.08 V,
125 C) with 5% OCV and 0.22 ns setup uncertainty unless named:

| Target | Specification | Measured | State |
|---|---|---|---|
| Power, workload, typical corner | at most 80 mW (16% below release 1.0's 95.2 mW) | 78.70 mW | met |
| Clock network power (`clock_power_mw`) | at most 13.8 mW (half of release 1.0's 27.5 mW) | 11.15 mW | met |
| clk_dsp skew at the slow corner (`make measure-layout`) | at most 0.25 ns | 0.177 ns (0.076 ns at the fast corner) | met |
| SRAM clock lead at the slow corner (DR-10) | 1.00 +- 0.15 ns, every SRAM | 0.976 to 1.078 ns (0.360 to 0.411 ns at the fast corner) | met |
| clk_dsp 137.5 MHz (7.27 ns), setup | slack >= 0 in every mode and corner | +0.111 ns (func), +5.552 ns (shift); +2.537 and +6.650 ns at the fast corner | met |
| Hold | slack >= 0 in every mode and corner | +0.071 ns (fast corner, both modes), +0.209 ns at the slow corner | met |
| Fit loop, one cycle, no multicycle path | slack >= 0 | +0.111 ns estimate to estimate (now the block's worst path), all 72 loop endpoints plain one-period checks, none of the 14 exceptions on the loop (`make fit-loop-report`) | met |
| Band steps per range sample (workload) | 152 | 152 (8,512 steps, 56 samples) | met |
| Band steps per pending cycle (workload, the bench's issue monitor) | 1 | 1.000 (8,512 steps in 8,512 pending cycles), 0 stall cycles; `FIT_STALLS` agrees | met |
| Input rate of the workload | 0.75 MS/s per stave | 9.17 clk_dsp cycles per stave sample | met |
| Placed cells | 42,053 after placement (corrected from the estimate of 32,000, run r08-d) | 45,175 in the final layout without fill (44,166 in release 1.0; 36,806 synthesized) | met |
| Outline | die area at most 2,347,903 um2 | die 1,865.28 x 1,258.74 um, core 1,845.12 x 1,236.06 um | met |
| Utilization | 53% at the start | 56.6% of the core in the final layout (cells and macros) | met |
| SRAM pin distance | every signal pin within 260 um of its cell | 127 to 153 um worst per macro (`make check-floorplan`; floorplan unchanged since release 1.0) | met |
| Pin edges and layers | per interface | `make check-floorplan` passes | met |
| Signal layers | Metal1 to Metal5, nothing on TopMetal2 | routing check passes; no TopMetal2 in the GDS | met |
| Static IR drop | 3% per rail | 0.10% (1.26 mV), supplies ideal at the TopMetal1 pins | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | met |
| clk_dsp insertion delay | (reported) | 3.211 to 3.389 ns, mean 3.294 ns, with sign-off's driver at the slow corner (release 1.0: 1.829 to 2.269 ns); 1.254 to 1.330 ns at the fast one | measured |
| Scan | 8 chains, full scan | 7 x 815/816 on clk_dsp, 263 on clk_cfg; shift simulation through every chain passes | met |
| DRC, LVS, antennas, parasitics | clean | pass | met |
| Equivalence with the RTL | registers pair | pass (22 flops that synthesis ties off or merges listed with their reason) | met |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | met |
| Coverage | 90% lines and branches | 100% and 100%, one exclusion (`FIT_STALLS` increment) | met |

Power by kind of cell, sign-off's per-instance power on the workload
(`make power-report`):

| Kind | Release 1.0 cells | mW | Release 1.2 cells | mW |
|---|---:|---:|---:|---:|
| flip-flops | 5,971 | 43.26 | 5,971 | 42.92 |
| clock tree: buffers driving registers | 1,128 | 18.13 | 1,111 | 5.72 |
| clock tree: buffers driving the tree | 207 | 5.62 | 464 | 2.68 |
| clock tree: delay cells of the flow's balance | 180 | 0.64 | 745 | 1.28 |
| clock tree: delay buffers of the tree builder | 40 | 1.12 | 52 | 0.58 |
| clock tree: split buffers | 56 | 1.47 | 56 | 0.46 |
| clock tree: SRAM clock buffers | 7 | 0.18 | 7 | 0.15 |
| clock gates | 72 | 0.39 | 72 | 0.29 |
| SRAMs | 6 | 6.87 | 6 | 6.87 |
| combinational: buffers and inverters | 6,731 | 6.00 | 6,749 | 6.05 |
| combinational: hold delay cells | 685 | 0.86 | 919 | 1.09 |
| combinational: logic | 27,878 | 10.67 | 27,878 | 10.63 |
| total (fill and tie cells included) | 131,263 | 95.19 | 136,113 | 78.70 |

The RTL is frozen at commit 3149191, and the outline with it, which is a
locked goal of the specification. No RTL change was made for release 1.2:
the register leaves, not the registers, held the power that the layout
could recover, and the flip-flops' own 42.9 mW are now 54.5% of the total.

## Closed and open

Closed in release 1.4 (runs k01-f and r15-a): sign-off under the kit's
own standard-cell Liberty, revision 0.1.4, with every locked limit and the
power goals met by a timing ECO on release 1.3's layout, built by `make
kit-eco` from a clean checkout and signed off there, the release run
included.

Open points and known weaknesses of release 1.4:

* `make signoff` has not run uninterrupted to an exit of 0 from a clean
  checkout. Run r15-a stopped at `make kit-eco`'s picture rule, whose
  prerequisite named a file that does not exist (fixed in commit 33cf937),
  and was stopped by its process group; the rest of the recipe
  (`make kit-eco kit-eco-views`, `make signoff-release-1.4`) ran command by
  command in the same clone and passed. CI does not build the ECOs, so it
  could not find that rule. The whole run takes about five hours on this
  machine at 4 threads: release 1.2's flow 118 minutes, release 1.3's ECO
  38, release 1.4's ECO 95, its views 13 and its sign-off and checks 33.
  Release 1.3's open point on run r13-a stays open for the same reason.
* The power recovery sized down 1,221 cells, mostly buffers, so 3,967 nets
  were routed again, and the routed wires then broke setup on two fanout
  trees (-0.132 ns) until the rounds repaired them. Two endpoints end under
  the flow's 0.05 ns margin (+0.041 and +0.045 ns).
* 13 resized cells moved, two flops of the cross lane by 63 and 68 um; the
  placement stage does not refuse a larger size that does not fit at the
  cell's origin.
* clk_dsp skew grew from 0.188 to 0.226 ns (limit 0.25 ns) on registers
  whose clock cells did not change; the cause was not traced.
* A design repair in a session that has already edited the routed
  database stopped on the global route of one untouched net (RSZ-0074), so
  each routing round runs in a session of its own; the cause in the tool
  was not traced.

Closed in release 1.3: the stave enable, signed off as a functional ECO on
release 1.2's layout with no start cell moved, and release 1.2 rebuilt and
signed off unchanged in the same run.

Open points and known weaknesses of release 1.3, besides those of release
1.2 below:

* The ECO finds release 1.2's accept net by random simulation of the start
  netlist (4,096 vectors); the equivalence check of the final netlist
  against the patched RTL's synthesis is what proves the rewiring.
* The staging register found free sites only over about 300 um around the
  step registers; its leaves were balanced with delay cells, and clk_cfg
  skew grew from 0.147 to 0.182 ns at the slow corner (no target applies
  to clk_cfg). clk_dsp skew grew from 0.177 to 0.188 ns.
* 31 of the 62 new flops follow a flop on their own clock leaf in the scan
  chains; the others follow a flop of another branch, the worst with
  0.086 ns of hold at the fast corner.
* The new bench run checks the seed-valid flag only through records (with
  stave 0 disabled from reset the seed is 0 either way); the model's tests
  check the flag itself. Its reads in the reload cycle run on a quiet link.
* The clean-clone run r13-a was stopped once after its release sign-off by
  a process match of the project's own, and the rest of `make signoff`'s
  recipe was run command by command in the same clone
  (`runs/eco-stave-enable.rst`).
* The ECO's own flow runs only in `make signoff`; CI can't build its start.
  CI judges the ECO configurations' constraints early on the synthesized
  netlist only, without taps or stitched chains.

Closed in release 1.2: the power and clock-network targets; the clk_dsp
skew (0.440 ns in release 1.0, 0.177 ns now) and the angle-store SRAM
leads (1.18 ns, now 0.976 to 1.078 ns for all six SRAMs), both now failing
`make measure-layout` when missed; and the open of `net10202` that sign-off
found in the first layout of the new tree (run r11-b), an extractor effect
that the ECO stage now works around (`runs/split-wire.rst`).

Closed in release 1.0: the slew misses at `u_ring_even`, whose cause was
the blockages behind the angle-store SRAMs (the pair now faces itself in
the south-east, `runs/floorplan-east.rst`); the register comparison with
the RTL (synthesis keeps the RTL's array register names); the disagreement
between the flow's timer and sign-off (the flow reads sign-off's Liberty and
parasitics and times each mode and corner as sign-off does, equal at every
endpoint, `runs/timing-correlation.rst`); and the planned size, corrected to
the measured figures.

Open points and known weaknesses:

* Three of 30 general mutants and one of 20 control mutants survive. No
  input can reach them, for these reasons:
  * 12 (divider): the bit matters only for a negative numerator, whose
    magnitude is divided by twice the divisor, which is always even, so
    clearing bit 0 of an odd magnitude never crosses a multiple of it.
  * 15 (band table capture ignores `commit_ack`): the capture repeats while
    the request is still seen, into a staging table that is locked for that
    whole time, so both copies hold the same table and no output changes.
  * 19 (first stage of the commit request synchronizer without reset): after
    a clk_dsp reset with a commit waiting, the request is seen one cycle
    early; the history clear hides it at the stave port, and the
    specification fixes neither that synchronizer's reset nor that latency.
  * 106 (`dropping` stuck at 0): staves after a framing error leave the
    buffer only when the zero fill ends; the records and `STAVE_ERROR` are
    the same, and only `stave_ready` stays low longer, which the
    specification allows.
  * The `FIT_STALLS` increment can't run, because a ready baseline always
    issues; it is excluded from coverage, and the bench's own monitor
    measures stalls instead.
* The low-power tree is 1.3 ns longer than release 1.0's at the slow
  corner (mean 3.29 ns with sign-off's driver), so a top built for release
  1.0 must move its clock balance (`doc/integration.rst`, Figures), and the
  scan enable's hold after a clk_dsp edge grows to 1.04 ns at the slow
  corner. The tree's 745 buf_1 delay cells draw 1.28 mW, and the later
  clock brought 234 more hold delay cells (0.23 mW).
* The fit loop is now the block's worst setup path, at +0.111 ns.
* The extractor orders a wire's paths into a tree in a way that depends on
  the order the router wrote them; the ECO stage reorders the paths of any
  net it finds split and stops if that fails, but the tool's behaviour is
  not changed (`runs/split-wire.rst`).
* The fit monitor of the bench rebuilds the issue rule from the ports with
  two pipeline latencies of the RTL (51 and 5 cycles) as constants, and
  places 4 of 1,064 issues of the workload only to within a cycle.
* The four-state reset simulation runs on netlists only: Icarus cannot
  elaborate the RTL's whole-array assignments.
* The Liberty models carry no OCV: `write_timing_model` sets the derates
  aside (`make -C views ocv-probe`), so the top keeps the block's margins of
  up to 0.28 ns of setup and 0.23 ns of hold at its inputs
  (`doc/integration.rst`, Timing in the top).
* Under the kit's own revision of the cell Liberty, with its pin
  capacitance ranges, the block misses setup in functional mode at the slow
  corner by 0.119 ns (TNS -0.660 ns) on the cross lane; it was signed off
  and modelled with the flow platform's revision, where it passes.
* The LEF gives the gate and diffusion areas behind each pin, but no metal
  areas of the block's own wires, and a diode joined above the pin's layer
  counts for the whole net.
* No metal fill is drawn; the top adds it.
* The figures come from runs at 4 threads.

The block is flat, so flat timing across a hierarchy does not apply. The
SDC sets no slew limit on clock paths, so the clock-pin slew measurement
that such a limit would need does not apply either.

## Hand-off views

`make views` builds every view of the final layout into `build/views`, and
`make signoff` runs it ahead of the whole sign-off run: the GDS with the
SRAM layouts merged, the LEF abstract with antenna figures on its pins,
the scan-inserted netlists and the description and order of the 8 scan
chains, Liberty models of the functional mode and of scan shift at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners, SPEF at both corners from
sign-off's extraction, and one SDC for each mode and corner with every
figure resolved. Each view is checked as it is built, and `make -C views
faults` shows each of those checks rejecting a bad input. The views that a
chip team reads as text are committed in `handoff/`, where sign-off's
`rebuilt` check holds them equal to each fresh build. The GDS, netlists and
SPEF stay out of git: `make signoff` at the release commit rebuilds them,
and `handoff/manifest.txt` gives the size and SHA-256 sum of each, with what
differs from run to run (the dates in the GDS and SPEF headers). `make
handoff RUN=NAME` copies a build's committed set into `handoff/` and writes
the manifest. `doc/integration.rst` tells the chip team how to place,
connect, time and test the block.

## Building and testing

Everything builds from this checkout and the installed tools. The test
command, which CI runs, is

    make ci

It runs the model's self-checks, the loop proof, `signoff` on the function
checks with mutants, the flow through placement, `signoff run --early` on the
placed database and the floorplan check, and for the stave-enable ECO the
patched model's self-checks, `signoff` on the ECO configuration's lock,
design, bench, coverage and mutants on the patched copy, and the released
bench on the patched RTL, `signoff run --early` of the release 1.3 and
release 1.4 configurations on the patched RTL's synthesized netlist
(`make eco-early`, `make kit-early`: lock, sdc, constrained and exceptions
in every mode and corner, no taps), and for the kit-Liberty ECO
`make kit-lock` and `make kit-faults`. CI can't build the ECO's start
database (release 1.2's final layout takes about 90 minutes), so the ECO's
own flow runs only in `make signoff`. `make signoff` builds everything
from a clean checkout to GDS (synthesis, floorplan, power grid, placement,
scan stitching, clock trees, routing, the ECO stage, GDS), runs the whole
sign-off and then the project's own checks on the final layout: scan shift
through every chain (`make check-scan`), the four-state reset simulation
on the final netlist (`make check-reset-x`), nothing drawn on TopMetal2
(`make check-topmetal2`) and utilization, insertion delay, skew and SRAM
clock lead (`make measure-layout`). `make signoff SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`. `make views` builds the hand-off views from the
final layout with their checks, the timing under the kit's cell Liberty
(`kit-timing`), the settling of `scan_en` and `test_mode` (`scan-settle`)
and the OCV probe of the models, and `make fit-loop-report` the fit loop's
worst path as sign-off times it. `make power-report` splits sign-off's
power of the final layout by kind of cell, unit, clock gate and tree level. `make check-faults` shows each own check failing on its
deliberate fault. Other targets: `make model`, `make cases` (regenerates
`tests/cases/` from the model), `make formal`, `make bench`, `make place`,
`make early`, `make check-floorplan`, `make gds`, `make checks`.

The kit-Liberty timing ECO (release 1.4) has no source change: design,
bench and synthesis are release 1.3's patched copy. `make kit-eco` runs it
on a built release 1.3 (`build/eco/stave_enable/flow`) with
`STDCELL_LIB_DIR` set to the kit's standard-cell Liberty folder: the
placement stage (`eco/kit_liberty/place.tcl`), the routing stage
(`route.tcl`, `round.tcl`, `finish.tcl`), the GDS, release 1.3's scan
chains and a picture with the changed cells marked. `make kit-eco-views`
builds its views into `build/eco/kit_liberty/views`, `make kit-eco-handoff
RUN=NAME` copies the committed set into `handoff_kit_liberty/`, `make
kit-eco-reports` times the fit loop and the accept register as sign-off
does, `make kit-eco-checks` runs the own checks on its layout, and `make
kit-before` signs release 1.3's layout off under the kit's Liberty with
timing, electrical, power and goals only (meant to fail; not part of `make
signoff`). `make kit-faults` shows the ECO's own checks rejecting a bad
input, and `make kit-lock` runs `--only lock,design` on its configuration (both in
CI).

The stave-enable ECO (release 1.3) keeps release 1.2's RTL and scripts as
they are: its RTL and test changes are patches in `eco/stave_enable/`, which
`make eco-src` applies to a copy in `build/eco/stave_enable/src`. `make eco`
runs the ECO on a built release 1.2 (`build/flow`): synthesis of the patched
RTL (the reference of the equivalence check), the added logic mapped to kit
cells (`logic.v`, `logic.tcl`), the old accept net found in release 1.2's
netlist (`find_accept.py`), the change wired in and placed in free sites
with every start cell locked (`place.tcl`), incremental routing and the
final database (`route.tcl`), the GDS and a picture with the new cells
marked. `make eco-views` builds its hand-off views into
`build/eco/stave_enable/views`, `make eco-handoff RUN=NAME` copies the
committed set into `handoff_stave_enable/`, and `make eco-accept-report`
times the new registers and the fit loop as sign-off does. `make signoff`
runs all of this after release 1.2's flow and signs the ECO off with
`signoff/aoa_stave_enable.toml`; it then runs the kit-Liberty ECO on
release 1.3's layout and signs it off with `signoff/aoa_kit_liberty.toml`.
Each level's views, sign-off and own checks run beside the next ECO's flow
(two sign-off runs never overlap), each at the pinned thread count.

Tools that the project needs: the `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA,
KLayout, Verilator, Icarus Verilog, SymbiYosys with ABC, Python 3 with
pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result
and is not committed.
