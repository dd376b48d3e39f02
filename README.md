# Espinho-AOA

Espinho-AOA is the broadband interferometric angle estimator of a 20-stave
sonar SoC. It splits each stave into 8 sub-bands, turns each of the 19
adjacent-stave baselines into one phase per band, unwraps the bands coarse to
fine in a one-cycle fit loop and gives the sine of the arrival angle, a
weight and a residual for every baseline of every range sample. It is one flat
block on IHP SG13G2, clocked at 137.5 MHz, with six 256x32 SRAMs and a 257-bit
bus of the imaging block that crosses it west to east in two stages.

![Routed layout of run r09-b](runs/final.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`,
`floorplan.rst`, `design_review.rst`, `integration.rst`), the run records in
`runs/` (`runs/index.rst` lists every run).

## Release 1.1

Release 1.1 is commit aa56288. It changes only the hand-off views of
release 1.0 (commit d5e3b08): the RTL, constraints, floorplan and flow are
those of release 1.0, and so is the layout. `make signoff` in a clean clone
with `build/` empty (run r10-a, 4 threads) repeated run r09-b exactly, down
to a bit-identical final database, and gave **SIGNOFF PASS** for level `aoa`
(30 checks passed, lock not applicable in a clone) with the committed views held equal to a fresh build, and
the project's own checks passed. `signoff run signoff/aoa.toml --release` on
that build, from the project's folder, gave SIGNOFF PASS with 31 checks
passed, the locked limits, the committed views and the record included
(`runs/release-1.1.rst`). The block is signed off.

What changed from release 1.0:

* The hand-off is committed in `handoff/`: the LEF, the Liberty models of
  both modes at both corners, the SDC of each mode and corner, and the scan
  chains with their order, each listed under `[[rebuilt]]` in
  `signoff/aoa.toml`. `handoff/manifest.txt` gives the size and SHA-256 of
  every view, those kept out of git too, with the run and commit.
* The SDC views resolve every figure for their corner and source nothing.
* The LEF carries antenna figures on every connected signal pin.
* Liberty models of scan shift join the functional ones. None of them
  carries OCV, because `write_timing_model` sets the derates aside, so
  `doc/integration.rst` gives the margins that the top must keep.
* The integration notes give the block's timing under the kit's own cell
  Liberty beside the platform's, with which it was signed off.

Figures of run r09-b and of its sign-off run, which run r10-a repeated, at
the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns setup uncertainty
unless named:

| Target | Specification | Measured | State |
|---|---|---|---|
| clk_dsp 137.5 MHz (7.27 ns), setup | slack >= 0 in every mode and corner | +0.139 ns (func), +5.498 ns (shift) | met |
| Hold | slack >= 0 in every mode and corner | +0.077 ns (fast corner, both modes), +0.217 ns at the slow corner | met |
| Fit loop, one cycle, no multicycle path | slack >= 0 | +0.309 ns estimate to estimate, all 72 loop endpoints plain one-period checks, none of the 14 exceptions on the loop (`runs/fit-loop.rst`) | met |
| Band steps per range sample (workload) | 152 | 152 (8,512 steps, 56 samples) | met |
| Band steps per pending cycle (workload, the bench's issue monitor) | 1 | 1.000 (8,512 steps in 8,512 pending cycles), 0 stall cycles; `FIT_STALLS` agrees | met |
| Input rate of the workload | 0.75 MS/s per stave | 9.17 clk_dsp cycles per stave sample | met |
| Placed cells | 42,053 after placement (corrected from the estimate of 32,000, run r08-d) | 42,055 after placement, 44,166 in the final layout without fill (36,806 synthesized) | met |
| Outline | die area at most 2,347,903 um2 | die 1,865.28 x 1,258.74 um, core 1,845.12 x 1,236.06 um | met |
| Utilization | 53% at the start | 53.3% at the floorplan, 58.3% of the core in the final layout (cells and macros) | met |
| SRAM pin distance | every signal pin within 260 um of its cell | 127 to 153 um worst per macro (`make check-floorplan`) | met |
| Pin edges and layers | per interface | `make check-floorplan` passes | met |
| Signal layers | Metal1 to Metal5, nothing on TopMetal2 | routing check passes; no TopMetal2 in the GDS | met |
| Static IR drop | 3% per rail | 0.11% (1.36 mV), supplies ideal at the TopMetal1 pins | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | met |
| SRAM clock lead at the slow corner (DR-10) | about 1.0 ns | 0.93 to 1.18 ns (0.43 to 0.54 ns at the fast corner) | met |
| clk_dsp insertion delay and skew | (reported) | 1.829 to 2.269 ns, skew 0.440 ns at the slow corner; 0.225 ns at the fast one | measured |
| Scan | 8 chains, full scan | 7 x 815/816 on clk_dsp, 263 on clk_cfg; shift simulation through every chain passes | met |
| DRC, LVS, antennas | clean | pass | met |
| Equivalence with the RTL | registers pair | pass (22 flops that synthesis ties off or merges listed with their reason) | met |
| Power, sustained workload | (reported) | 95.2 mW at the typical corner | measured |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | met |
| Coverage | 90% lines and branches | 100% and 100%, one exclusion (`FIT_STALLS` increment) | met |

The RTL is frozen at commit 3149191, and the outline with it, which is now
a locked goal of the specification.

## Main after release 1.1: power recovery

Release 1.1 stays the signed-off design. Main holds the next step, a clock
tree built for power, aimed at 80 mW on the workload (16% below release
1.0's 95.2 mW) with the clock network at 13.8 mW, clk_dsp skew of 0.25 ns
and every SRAM clock lead within 1.00 +- 0.15 ns at the slow corner, both
power figures as `[[goal]]` entries of `signoff/aoa.toml`. The RTL is
unchanged. The tree stage builds buf_4 trunks with buf_2 leaves and one
buf_1 delay chain per load, and the ECO stage rebalances the routed tree on
extracted wires (`runs/power-trials.rst`, `runs/power-r09-b.rst`,
`doc/design_review.rst` R4-1 to R4-6). `make measure-layout` now fails on
skew and SRAM lead.

Run r11-b, the state of main, built the new tree from a clean build
folder through routing (r11-a) and the three-round ECO, then ran `make
signoff SIGNOFF_FLAGS=--record` (4 threads). Sign-off measured 78.70 mW
on the workload (release 1.0: 95.19 mW), 11.15 mW of it in the clock
network (27.54 mW), and both goals pass; clk_dsp skew 0.177 ns and SRAM
leads 0.976 to 1.078 ns at the slow corner (`make measure-layout` passes);
setup +0.111 ns and hold +0.071 ns in both modes at every corner; 27 checks
passed. The run is not signed off. `parasitics` fails: two pins of one net
(`net10202`) lie off its extracted RC network at every corner, an open that
is already in the route stage's own extraction while LVS and the routing
check pass; it stands in `signoff/pending` until its cause is found.
`rebuilt` failed in that run on the views of release 1.1 and passes on the
views of r11-b now in `handoff/`. No clean-clone run and no release run of
this tree has been made yet, so `runs/signoff.csv` holds r11-b's figures
and release 1.2 is not released. Power by kind of cell against release 1.0
is in `runs/power-trials.rst`. The hand-off of release 1.1 is that of
commit aa56288; `handoff/` on main holds run r11-b's views.

## Closed and open

Closed in this release: the slew misses at `u_ring_even`, whose cause was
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
* The clock tree of clk_dsp spreads 0.440 ns at the slow corner (0.233 ns
  in run r08-d); the clock checks pass, since the registers on port paths
  lie within 0.233 ns of their mean.
* The SRAM clock lead of the two angle-store macros is 1.18 ns, above the
  1.00 +- 0.15 ns that the layout measurement prints; hold and setup at
  their pins pass.
* The fit monitor of the bench rebuilds the issue rule from the ports with
  two pipeline latencies of the RTL (51 and 5 cycles) as constants, and
  places 4 of 1,064 issues of the workload only to within a cycle.
* The four-state reset simulation runs on netlists only: Icarus cannot
  elaborate the RTL's whole-array assignments.
* The Liberty models carry no OCV: `write_timing_model` sets the derates
  aside (`make -C views ocv-probe`), so the top keeps the block's margins of
  up to 0.20 ns of setup and 0.14 ns of hold at its inputs
  (`doc/integration.rst`, Timing in the top).
* Under the kit's own revision of the cell Liberty, with its pin
  capacitance ranges, the block misses setup in functional mode at the slow
  corner by 0.137 ns (TNS -0.451 ns) on the cross lane; it was signed off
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
placed database and the floorplan check. `make signoff` builds everything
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

Tools that the project needs: the `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA,
KLayout, Verilator, Icarus Verilog, SymbiYosys with ABC, Python 3 with
pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result
and is not committed.
