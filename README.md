# Espinho-AOA

Espinho-AOA is the broadband interferometric angle estimator of a 20-stave
sonar SoC. It splits each stave into 8 sub-bands, turns each of the 19
adjacent-stave baselines into one phase per band, unwraps the bands coarse to
fine in a one-cycle fit loop and gives the sine of the arrival angle, a
weight and a residual for every baseline of every range sample. It is one flat
block on IHP SG13G2, clocked at 137.5 MHz, with six 256x32 SRAMs and a 257-bit
bus of the imaging block that crosses it west to east in two stages.

![Routed layout, run r08-d](runs/final.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`,
`floorplan.rst`, `design_review.rst`), the run records in `runs/`
(`runs/index.rst` lists every run).

## Status

The block is **not signed off**. The whole sign-off run on the routed
design of run r08-d (`signoff run signoff/aoa.toml --record`, figures in
`runs/signoff.csv`) ended SIGNOFF FAIL: two items failed, and every other
failure was a row of `signoff/pending` that no longer had anything under
it. Those rows are gone, and the two items stand in `signoff/pending` with
their figure and cause: slew at two data inputs of one SRAM, and the
register-by-register comparison of the final netlist with the RTL, which
finds no partner for 32 RTL registers of the filter bank (the final
netlist has 10 unpaired registers of like names, such as
`u_filter_bank.product[27]_reg`). Setup and hold
in both modes at every corner, the clock trees, DRC, LVS, antennas, the
power grid, IR drop, power, crossings, equivalence with the synthesized
netlist and the bench on the final netlist pass. A second run of the same configuration with that pending list, on the same database, ended SIGNOFF OPEN: 28 checks passed,
rtl and electrical are open, and the record check found the run's figures
equal to `runs/signoff.csv`. The project's
own checks on the final layout pass (scan shift through all 8 chains, the
four-state reset simulation on the final netlist, no TopMetal2, and the
layout measurement).

**RTL freeze.** The RTL is frozen at commit 3149191; `rtl/` has not changed
since. The outline that goes with it: die 1,865.28 x 1,258.74 um
(2.348 mm2), core 1,845.12 x 1,236.06 um, from the synthesized area of that
RTL at 53% starting utilization and 1.5:1.

Figures of run r08-d (RTL of commit 3149191, flow of commit 5901b58,
4 threads) and of the sign-off run on it (`runs/signoff.csv`), slow corner
(1.08 V, 125 C) with 5% OCV and 0.22 ns setup uncertainty unless named:

| Target | Specification | Measured | State |
|---|---|---|---|
| clk_dsp 137.5 MHz (7.27 ns), setup, every mode | slack >= 0 | +0.014 ns at sign-off, no failing endpoint | met |
| Hold, slow and fast corners | slack >= 0 | +0.100 ns at sign-off | met |
| Fit loop, single cycle, no multicycle path | slack >= 0 | met at sign-off with no exception; the flow's own extraction reads -0.17 ns on `est_loop` to `est_loop`, so the margin is thin | met |
| Band steps per range sample (workload) | 152 | 152 (8512 steps, 56 samples) | met |
| Fit stall cycles (workload) | 0 | 0 | met |
| Placed cells | about 32,000 | 42,053 after placement, 45,311 in the final layout without fill (36,693 synthesized) | over plan |
| Starting utilization | 53% | 53.0% at the floorplan, 59.0% of the core in the final layout (cells and macros) | met |
| Outline | about 1.5:1, long side east-west | die 1,865.28 x 1,258.74 um, core 1,845.12 x 1,236.06 um (1.49:1) | met |
| Pin edges and layers | per interface | `make check-floorplan` passes | met |
| Signal layers | Metal1 to Metal5, nothing on TopMetal2 | routing check passes; no TopMetal2 in the GDS | met |
| Static IR drop | 3% per rail | 0.24% VDD, 0.22% VSS (supplies ideal at the TopMetal1 pins) | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 2 SRAM inputs over the slew limit (0.690 and 0.679 ns against 0.595 ns) | open |
| SRAM clock lead at the slow corner (DR-10) | about 1.0 ns | 1.001 to 1.144 ns (0.463 to 0.529 ns at the fast corner) | met |
| clk_dsp insertion delay and skew | (reported) | 2.321 to 2.553 ns, skew 0.233 ns at the slow corner; 0.152 ns at the fast one | measured |
| Scan | 8 chains, full scan | 7 x 815/816 on clk_dsp, 263 on clk_cfg; shift simulation through every chain passes | met |
| DRC, LVS, antennas | clean | pass | met |
| Equivalence with the RTL | registers pair | 201 of 6,199 next states differ in the comparison, which finds no partner for 32 RTL registers | open |
| Power, sustained workload | (reported) | 100.7 mW at the typical corner | measured |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 16 of 20 | met |
| Coverage | 90% lines and branches | 100% and 100%, one exclusion (FIT_STALLS increment) | met |

Open points:

* Slew at `u_band_ring.u_ring_even.u_sram/A_DIN[29]` and `A_DIN[31]`:
  their drivers stand in the bus corridor, 330 um from the macro's pin
  edge, and the ECO's design repair did not hold after rerouting.
* The sign-off's comparison of the final netlist with the RTL cannot pair
  32 registers of the filter bank's products and sums; the likely cause,
  not yet shown, is that synthesis names flattened array registers
  differently. Equivalence with the synthesized netlist and the bench on
  the final netlist pass. Synthesis has to keep those names, or the
  registers need another entry in the configuration.
* The flow's own extraction, with sign-off's 1.12 and 0.88 capacitance
  factors, reads the fit loop 0.17 ns short where sign-off passes it, so
  the loop has little margin either way.
* The placed cell count is above the planned 32,000 at every accepted
  `TAPS` (`runs/prototype-length.rst`), and the locked limit
  `cells = 64,000` is twice the requirements' planned size, so the size
  check is looser than the plan; it stands as a project row in
  `signoff/pending`.
* `FIT_STALLS` can't count in this design, because a ready baseline always
  issues. Synthesis keeps the counter, and one of the four surviving
  mutants of the general draw sits in it.
* The four-state reset simulation runs on netlists only: Icarus cannot
  elaborate the RTL's whole-array assignments.
* The run's figures come from one run at 4 threads; the placed figures of
  this design move by a few tenths of a nanosecond with any netlist change
  (`runs/index.rst`).

The block is flat, so flat timing across a hierarchy does not apply. The
SDC sets no slew limit on clock paths, so the clock-pin slew measurement
that such a limit would need does not apply either.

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
clock lead (`make measure-layout`). `make check-faults` shows each own check
failing on its deliberate fault. Other targets: `make model`, `make cases`
(regenerates `tests/cases/` from the model), `make formal`, `make bench`,
`make place`, `make early`, `make check-floorplan`, `make gds`,
`make checks`.

Tools that the project needs: the `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA,
KLayout, Verilator, Icarus Verilog, SymbiYosys with ABC, Python 3 with
pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result
and is not committed.
