Espinho-AOA design review
=========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete
failing case and fixed in the plan, and each names the test or run that
covers it. A second reading of the plan added the cases R2-1 to R2-3. Runs of
the testbench are named by their plusargs (``test=workload`` and so on).

========  ===========================================  ========  ==========================================  ==========================================
Id        Failing case                                 Severity  Fix                                         Covered by
========  ===========================================  ========  ==========================================  ==========================================
DR-1      The record of baseline 18 of sample N-1 and  high      Seed read first, a one-record write buffer  ``test=workload`` and ``test=top_rate``
          the seed read for sample N land on one                 holds the write, readout takes free         compare every record with the model
          angle-store macro in the same cycle, and a             cycles
          record or the seed is lost
DR-2      A stall counter at the loop counts the 8     high      FIT_STALLS counts at the issue stage only   ``test=workload`` prints
          idle cycles per sample at the top rate                                                             fit_stall_cycles 0 and band_steps
                                                                                                             152 per sample
DR-3      At TAPS = 24 one read port per macro needs   medium    Both ports of both macros read or write,    ``model/check_word_map.py`` at TAPS 8, 16
          240 cycles per sample, and an even split               at most two accesses per macro, 12 words    and 24, and RTL simulation at TAPS 8 and
          puts 320 words in one macro                            of each stave per macro                     24 (lands with the first full pass)
DR-4      A commit switches the table inside the       medium    Double-buffered table, a select carried     ``test=commit_phase``
          lane, so baseline 18 is read in the old                with each baseline, switch at the first
          band order and scaled with the new ratios              baseline-0 issue
DR-5      Unwritten history and seed after reset, and  high      History cleared after reset with            ``test=echo_free``, the first sample
          0/0 for a baseline with no echo                        stave_ready low, seed-valid flag, a         after each reset in ``test=reset_dsp``,
                                                                 zero-weight record carries its start        and gate-level runs from random starts
                                                                 estimate                                    (first full pass)
DR-6      A lost stave 19 leaves baseline 18 waiting   high      The framer closes the sample with zero      ``test=stave_errors``
          and the filter bank blocked for good                   samples and drops to the next stave 0
DR-7      A reset of one side mid-handshake commits a  high      Held data without reset, requester's        ``test=reset_min``, ``test=reset_dsp``
          mix of old and reset bits, or a stale                  acknowledge synchronizer resets to busy,    and ``test=reset_cfg``
          acknowledge completes a new request                    60 ns minimum reset length
DR-8      A reset of this block drops imaging bus      high      The bus stages take no reset                ``test=bus_reset``, and the four-state
          words in flight                                                                                    simulation (first full pass)
DR-9      The fit loop as drawn misses 7.27 ns by      high      Equal form with the scaler's precomputed    Formal proof ``formal/fit_update.sby``;
          0.27 ns, and by 1.1 ns with saturation                 parts, three candidates in parallel, no     placed slack of the loop at the slow
                                                                 saturation                                  corner (``runs/``)
DR-10     SRAM inputs miss hold by 0.15 to 0.45 ns     medium    SRAM clocks lead their registers by about   Hold slack on every SRAM pin after the
          at the slow corner                                     1.0 ns, delay cells at the pin edges        clock tree (first full pass)
DR-11     The bus stages do not fit 120 um pin         medium    300 um corridor, 150 x 300 um stage         Placement density and congestion at both
          windows at the corridor ends                           regions, pins over the corridor height      corridor ends, bus port timing
                                                                                                             (``runs/``)
R2-1      A seed of 1.2 turns saturates to 0.5 turn    high      One phase-to-sine factor (2/3, so 1.5       ``test=extremes`` (a baseline-0 target at
          in the 16-bit record, or is shifted and                turns is a sine of 1) for every record,     1.2 turns), ``model/test_model.py``
          reports a wrong sine                                   and the seed read applies 3 x sine          (seed round trip)
R2-2      A second commit fills the copy that          high      A capture waits until no issued baseline    ``test=commit_phase`` (second commit
          baselines of the previous sample still                 of that copy still has to read it, and      with two samples in the ring)
          read for ratio and threshold                           never falls in a switch cycle
R2-3      A clk_dsp reset alone leaves the fits on an  high      A clk_dsp reset invalidates the active      ``test=reset_dsp``
          unloaded copy, or loses an acknowledged                table, stave_ready stays low until a new
          commit without a sign                                  commit, TABLE_VALID in STATUS
========  ===========================================  ========  ==========================================  ==========================================

Results of the first full pass
------------------------------

The rows whose test waited for the first full pass, on run r08-d (the RTL
of commit 3149191) and its whole sign-off run (``runs/route-closure.rst``):

* DR-3: the runs ``workload``, ``top_rate``, ``echo_free`` and
  ``reset_dsp`` of the frozen RTL at ``TAPS`` = 16 and 24 match the model
  (``make check-taps``); the other runs are not part of that check.
* DR-5: sign-off's gate-level runs of the bench on the final netlist, from
  random start states, pass (gatesim).
* DR-8: the four-state reset simulation on the final netlist passes
  (``make check-reset-x``), with ``bus_in_valid`` driven low for two
  cycles before ``bus_out_valid`` is read.
* DR-9: the fit loop meets 7.27 ns at sign-off with no exception; every
  setup endpoint has +0.014 ns or more. The flow's own extraction reads the
  loop 0.17 ns short, so the margin is small.
* DR-10: hold passes at every SRAM pin in both modes and at all corners
  (worst hold slack of the design +0.100 ns); the SRAM clocks lead their
  registers by 1.001 to 1.144 ns at the slow corner.
* DR-11: the bus ports meet their budgets, and the port registers of
  clk_dsp lie within 0.120 ns of their mean clock arrival (sign-off
  clocks).

Review of the east-end floorplan
--------------------------------

The move of the angle store pair (``doc/floorplan.rst``, Angle store) was
read against the requirements by a reviewer with no part in it, on two
placements of their own, before the full run. The faults that they showed:

========  ===========================================  ========  ==========================================  ==========================================
Id        Failing case                                 Severity  Fix                                         Covered by
========  ===========================================  ========  ==========================================  ==========================================
R3-1      The pair north of the corridor walls in the  high      The pair stands south of the corridor,      Global route of run r09-a
          strip behind ``u_state0`` under the north-             ``u_state1`` in the south-east corner
          edge pins: 1,491 global-route overflows,
          nearly all over ``u_state0`` and
          ``u_ring_even``, on register-port nets
R3-2      With the pair in the south-east corner, 35   high      No region after global placement; the       Placements p09-c and r09-a pass
          row levels at the south edge exist nowhere,            stage cells are placed and fixed by the     ``check_placement``
          and the detailed placer's region check                 floorplan stage, under a hard blockage
          fails 569 stage cells above y = 644 um                 for global placement only
R3-3      Repair at 300 um, the check's own bound,     medium    No global wire limit; a buffer in front     ``make check-floorplan`` on p09-c
          leaves ``u_hist0`` pins 302.7 to 305.6 um              of every SRAM pin whose cell is over        (128 to 150 um) and on run r09-a
          from their buffers                                     150 um away; bound 260 um
R3-4      The issue logic to the store's occupancy     medium    None in the floorplan: the pair cannot      Setup after the tree and at sign-off,
          counter crosses the corridor: -0.135 ns                stand north (R3-1); repair in the tree      run r09-a
          in the review's placement, -0.742 ns in                stage
          p09-c
R3-5      ``max_wire_length`` of 300 um on every net   medium    Removed; pin buffers only at SRAM pins      Placement p09-c: 373 pin buffers,
          adds 2,051 buffers on 1,090 nets and 0.70                                                          42,197 cells
          ns of repeaters on one path
R3-6      The angle store is about 23,000 um2 (261     medium    Figure corrected                            \-
          flops), not the 6,000 um2 stated
R3-7      The bound assumed a 5 fF pin; address pins   low       Bound from the 14 fF pin, 260 um; slew      ``make check-floorplan``; electrical
          are 11 to 14 fF, so 263 um, and a                      repair, not the bound, holds each pin's     check at sign-off, run r09-a
          ``sg13g2_nor2b_1`` reaches the slew target             slew
          at 32 fF
========  ===========================================  ========  ==========================================  ==========================================

Cases that passed in the review: no macro, halo, blockage or region in any
pin-edge band; the 10 um strip channel leaves about 20 free Metal4 tracks
for ``clk_dsp``; the south-east channel routed without overflow (47.8% of
Metal2, 48.7% of Metal3) with 45.9% of it filled; hold at the SRAM inputs
before the tree needs at most 0.448 ns at the slow corner, inside the
1.0 ns clock lead; the seed path and the fit loop gained slack (+2.335 and
+0.936 ns at placement, against +1.583 and +0.343 ns in run r08-d). Not
checked in the review: the clock tree, hold after it, detailed routing, IR
drop, scan and sign-off.

Results of closure
------------------

On run r09-b (the frozen RTL, the revised floorplan, commit 84b2d3a) and
its whole sign-off run, which passed (``runs/closure-r09.rst``):

* R3-1: global routing without overflow (25.7% of the tracks), detailed
  routing with 0 violations.
* R3-2: every placement and legalization of the run passed
  ``check_placement``.
* R3-3: the SRAM pins lie 127 to 153 um from their cells at placement,
  against the bound of 260 um.
* R3-4: the issue-to-store path read -0.192 ns worst at placement with
  sign-off's Liberty, +0.035 ns after the tree; setup at sign-off is
  +0.139 ns, on the cross lane, not on that path.
* R3-7: sign-off's electrical check passes with no slew, capacitance or
  fanout miss.
* DR-9: the fit loop's worst estimate-to-estimate path has +0.309 ns at
  sign-off, with every loop endpoint a plain one-period check
  (``runs/fit-loop.rst``).
* DR-10: hold passes at every SRAM pin in both modes at all corners (worst
  hold slack of the design +0.077 ns); the SRAM clocks lead their
  registers by 0.93 to 1.18 ns at the slow corner.


Review of the low-power clock tree
----------------------------------

The tree of tree-stage trial t06 (``runs/power-trials.rst``) was read by a
reviewer with no part in it, on the trial's own tree-stage database and the
release's databases, before any full run. Routing was modelled by scaling
the clock wires until the release's tree-stage latencies matched its final
ones. The findings, with what answered each:

========  ===========================================  ========  ==========================================  ==========================================
Id        Failing case                                 Severity  Fix                                         Covered by
========  ===========================================  ========  ==========================================  ==========================================
R4-1      About 1.2 ns of every register's latency     high      Clock rebalance in the ECO stage on         Route of r11-a: skew 0.477 ns;
          is buf_1 chains, whose delay does not                  extracted wires: late branches lose delay   ECO trial of r11-a: 0.177 ns;
          shrink with the wires they make up for, so             cells, early ones get one-load chains       ``make measure-layout`` on run r11-b
          clk_dsp skew grows after routing, to 0.25
          to 0.30 ns in the model
R4-2      The SRAM branches carry 12 to 13 buf_1 and   high      The same ECO step sets each SRAM's branch   Route of r11-a: 0.887 to 1.272 ns;
          little wire, so their leads shrink after               to a lead of 1.00 ns; ``measure-layout``    ECO trial: 0.976 to 1.078 ns;
          routing, to 0.83 ns on ``u_ring_even`` and             now fails outside 1.00 +- 0.15 ns           run r11-b
          ``u_hist0`` in the model
R4-3      ``sram_clock_root`` (buf_8, six long wires)  low       None                                        Sign-off's electrical check, run r11-b
          has a 0.530 ns slew; SRAM clock pins 0.046
          ns against their 0.595 ns limit; no
          fanout or load miss on a clock net
R4-4      Insertion delay 3.48 ns for 2.23 ns: more    medium    Hold margins unchanged; repair in the       Route and ECO summaries, sign-off hold in
          of each path's clock is derated, 25 hold               route and ECO stages                        both modes at both corners, run r11-b
          endpoints under 0.05 ns at the fast
          corner, SRAM input hold +0.057 ns
R4-5      The balance target is the single latest      medium    None at the tree stage; the ECO step        Tree-stage log of t06 (no register past
          register, which raises every clock by                  removes delay from late branches            the target); run r11-b
          1.25 ns with 765 buf_1; the step is
          measured on top-level chains only
R4-6      The per-branch activity of the power         low       None                                        Sign-off's power of run r11-b
          estimate is right on 8 pins checked; the
          calibration may read the new tree's clock
          power 0.3 mW high
========  ===========================================  ========  ==========================================  ==========================================

Cases that passed in the review: no misclassified net in the leaf swap or
the balance (only buf_1 to buf_8, clock gates, flops and SRAM clock pins
load the clock nets), no fanout over 8, and no loop in the balance.


Review of the stave-enable ECO
------------------------------

The plan of release 1.3, which adds ``STAVE_ENABLE`` as a functional ECO on
the signed-off layout of release 1.2 (`Espinho-AOA specification`, Band
table, commits and counters), was reviewed before any change to that
layout. Each finding below was shown with a concrete failing case and fixed
in the plan or given the reason why no fix is needed, and each names the
test or run that covers it. The ECO's sign-off configuration is
``signoff/aoa_stave_enable.toml``.

========  ===========================================  ========  ==========================================  ==========================================
Id        Failing case                                 Severity  Fix                                         Covered by
========  ===========================================  ========  ==========================================  ==========================================
E-1       Legalizing the new cells pushes start cells  high      New cells only in free sites, with every    The frozen check and the ``cells_moved``
          aside, or the cells that the patch leaves              start cell held in place while they are     goal (no cell moved) of the ECO's
          without loads (the fit loop's threshold                placed; cells left without loads are        sign-off run
          select and compare) disappear unlisted, and            removed and listed in the ECO's record
          the frozen check fails on a moved or
          removed start cell
E-2       The enable folded into the accept inside     high      The accept is computed in the scaler's      Placed timing report of the paths into
          the fit loop lengthens the step-0 preset               output stage from the step's threshold      and out of ``u_scaler.out_accept``;
          path, which failed by -0.212 ns in run                 and enable bits and registered              setup at sign-off at both corners
          r08-c (``u_scaler.out_step[2]_reg`` to                 (``u_scaler.out_accept``); the loop takes
          ``u_fit_loop.loop_preset[6]_reg``)                     it as a register
E-3       One hand-off folder cannot pass both         high      The ECO's views stand in a folder of their  Both configurations' rebuilt checks pass
          sign-offs: release 1.2's ``[[rebuilt]]``               own, ``handoff_stave_enable/``;             in one ``make signoff``
          holds ``handoff/`` equal to release 1.2's              ``handoff/`` stays release 1.2's
          views, the ECO's to its own
E-4       The ECO's configuration includes             low       None: not a fault, the included limits are  ``--only lock`` on the ECO's
          ``signoff/aoa.limits.toml``, whose name is             the locked file itself, unchanged           configuration in CI
          not that of the configuration, and the
          lock could reject it
E-5       After a ``clk_cfg`` reset alone the staging  medium    Software writes ``STAVE_ENABLE`` after a    The ECO's bench case of a ``clk_cfg``
          enable reloads 0xFFFFF while the steps keep            ``clk_cfg`` reset and before its next       reset alone followed by a repeated
          their values, so a repeated COMMIT installs            COMMIT (`Espinho-AOA interface`,            COMMIT
          every stave and a failed stave is back in              Registers)
          the fit
========  ===========================================  ========  ==========================================  ==========================================

Outcome in run e01-g, the layout of release 1.3: the frozen check and the
``cells_moved`` goal passed with no start cell moved (E-1); the accept
register has 2.165 ns of setup slack in and 4.527 ns out to the preset, and
setup passed at both corners (E-2); in the clean-clone run r13-a both
configurations passed their ``rebuilt`` checks from the one build folder,
``handoff/`` against release 1.2 and ``handoff_stave_enable/`` against the
ECO (E-3); ``--only lock`` passes on the ECO's configuration (E-4); and the
ECO's bench run covers the repeated COMMIT after a ``clk_cfg`` reset (E-5).


Review of the kit-Liberty timing ECO
------------------------------------

The plan of release 1.4, which signs release 1.3's layout off under the
kit's own standard-cell Liberty (revision 0.1.4) as a timing ECO on that
layout, came with five findings. Each names its failing case, its fix in the
plan and the test or run that covers it. The ECO's sign-off configuration is
``signoff/aoa_kit_liberty.toml``; its scripts are in ``eco/kit_liberty/``.

========  ===========================================  ========  ==========================================  ==========================================
Id        Failing case                                 Severity  Fix                                         Covered by
========  ===========================================  ========  ==========================================  ==========================================
L-1       Every flow, view and check script reads the  high      One override of the standard-cell Liberty   The Liberty named in sign-off's own
          standard cells from the flow's settings,               folder (``STDCELL_LIB_DIR``, read by        scripts and in the ECO's stage logs;
          which name the platform's revision 0.1.3,              ``flow/settings.tcl``), set by every        releases 1.2 and 1.3 rebuilt bit for bit
          so the ECO would repair against the old                kit_liberty target and by none of releases  (their ``rebuilt`` checks, and the final
          library and pass its own timing while                  1.2 and 1.3; the ECO's placement stage      databases equal to runs r12-b and e01-g)
          sign-off fails                                         stops unless it reads the kit's folder
L-2       Judged before routing on the negative        high      The routing stage extracts and times as     The routed stage's summary under 0.1.4
          endpoints only, the fixes leave endpoints              sign-off does, repairs in rounds to the     and its stop on a miss, then sign-off
          just above zero that rerouting pushes below            flow's margins (0.05 ns setup, 0.08 ns
          it                                                     hold), and stops with an error if a miss
                                                                 remains
L-3       Clock-side fixes (delay cells on leaves)     high      Data side only: the repairs edit no clock   ``make measure-layout`` on the new
          break skew and hold, and cannot help the               net; the fit loop gets sizes and buffers    layout (skew, SRAM leads), hold at the
          fit loop, which launches and captures on               on its own paths                            fast corner, the fit-loop report before
          its own registers                                                                                  and after
L-4       Power under the upper capacitance ends:      medium    Cells with setup slack are sized down       Power in the before run and the goals of
          the timer counts them in power too, and the            before any cell is added, and the hold      the final sign-off
          goal of 80 mW has 1.22 mW of margin at                 cells' cost is judged at placement
          release 1.3
L-5       A run meant to fail inside ``make            medium    The before run is ``make kit-before``,      The before run in the run record only,
          signoff`` makes every release run exit                 outside ``make signoff``, and its figures   and ``make signoff`` exiting 0 on a pass
          non-zero and hides a real failure                      go to the run record
========  ===========================================  ========  ==========================================  ==========================================

Outcome on run k01-f, the layout of release 1.4: sign-off's own timing
and power scripts of the ECO's configuration read the kit's files of
revision 0.1.4 (``sta.tcl`` and ``power.tcl`` in its output folder), the
ECO's stage logs name the same folder, and ``make kit-faults`` shows the
placement stage refusing the platform's (L-1); in the clean-clone run
r14-a, stopped before its end, releases 1.2 and 1.3 rebuilt bit for bit
with the settings' override (final databases equal to runs r13-a and
e01-g) and release 1.2 passed sign-off again. The routed
stage found what placement could not: after routing, setup missed by
0.132 ns on two fanout trees that the power recovery had sized down, and
two load limits broke; the rounds repaired both, and the stage ends with
its own stop on a miss, which ``make kit-faults`` shows failing (L-2).
No clock cell changed; ``make measure-layout`` passes (clk_dsp skew 0.226
ns, SRAM leads 0.918 to 1.089 ns), fast-corner hold is +0.081 ns, and the
fit loop went from -0.054 ns before to +0.125 ns after (L-3). Power was
80.04 mW in the before run, over the goal, and 79.72 mW with the goals
passing in the final sign-off (L-4). The before run is run k00-s in the run
record only, outside ``make signoff`` (L-5). In the clean-clone run
r15-a the ECO built by ``make kit-eco`` equals k01-f's layout and passed
sign-off with the views rebuilt, but ``make signoff`` stopped at the
picture's rule, whose prerequisite named a file that does not exist
(fixed in commit 33cf937), and its rest ran command by command; ``make
signoff`` exiting 0 on a pass is not yet shown.
