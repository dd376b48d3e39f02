The fit loop in run r09-b: one cycle, no exception
==================================================

The fit loop updates its estimate once per band step, so every path from the
estimate register back to itself must fit one clk_dsp period of 7.27 ns.
The estimate register is held once per consumer group: the loop copies
(``est_loop``, four 18-bit registers on their own clock gates, one for each
candidate's update and one for the midpoint compares) drive only the loop,
and ``est_copy`` (18 flops) drives the accumulators and the start of the
next baseline. The figures below are of
run r09-b (commit 84b2d3a), slow corner (1.08 V, 125 C), functional mode.

Sign-off's figure
-----------------

Sign-off's report files list the five worst paths of each path group, and
none of them is in the loop. Its endpoint list (``sta.tsv`` of the
functional mode at the slow corner) gives the loop's worst setup endpoint::

    144 setup endpoints of u_fit_loop.est_loop, worst 0.3093 ns at u_fit_loop.est_loop[70]_reg/D from u_fit_loop.est_loop[8]_reg/Q

(144 endpoints are the D and scan data pins of the 72 flops.)

The path
--------

``make fit-loop-report`` times the final database as sign-off does, with
sign-off's Liberty, the functional SDC and sign-off's own slow-corner SPEF of
the run (the flow's timing of this kind equals sign-off's at every endpoint,
``runs/timing-correlation.rst``), and finds the same worst path, +0.309 ns.
Its full report is in ``runs/r09-b-reports.txt``. The data path, from the
clock pin of ``est_loop[8]`` to the D pin of ``est_loop[70]``, takes
6.125 ns: 0.698 ns of clock to output, 26 cells, and 0.376 ns of setup
against a required time with 0.220 ns of uncertainty and 0.042 ns of clock
reconvergence credit. Launch and capture are on different clock gates of the
estimate (``g_estimate_gate[0]`` and ``[3]``), 2.226 and 1.944 ns after the
edge at the pin.

Synthesis flattens the loop into unnamed gates, so the report does not name
the five steps of the update (subtract, candidate compare, select, weight
shift, add back). The RTL computes them in the equal form
``est - (est >> s) + (c' >> s) - [c' mod 2^s < est mod 2^s]`` for the three
candidates in parallel, each one 3:2 row and one 18-bit adder, with the
shifted candidate terms precomputed by the scaler, while the estimate is
compared with the two midpoints; the final select takes one of the three
results, the held value or the seed. The report shows that structure: the
estimate's inverter and a few gates into the 3:2 row, an 18-bit carry chain
of xor and and-or cells, and the final select (``nand4``), whose output
fans out through one buffer to five loads.

What the estimate reaches
-------------------------

Traced through the final netlist (scan data and enable pins, clock pins and
clock gates aside), in one cycle:

=====================  =======================================================
Copy                   Registers reached
=====================  =======================================================
``est_loop`` (72)      ``est_loop`` (72), ``est_copy`` (18)
``est_copy`` (18)      ``error_candidate`` (18) and ``error_est`` (18) of the
                       residual accumulators, ``start_hold`` (18), which
                       starts the next baseline and is written to the angle
                       store with the record
=====================  =======================================================

Exceptions
----------

Sign-off counts 14 exceptions in the two modes' constraints:

===========================  ==========================================================  ==========  =========
Mode and line                Exception                                                   Endpoints   Loop
===========================  ==========================================================  ==========  =========
func, 23 and 25              ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``    \-          no
func, 86 and 87              ``set_max_delay 7.27 -ignore_clock_latency`` and            6           no
                             ``set_false_path -hold`` from ``rst_dsp_n``,
                             ``rst_cfg_n``
func, 93 and 94              the same pair from clk_cfg to clk_dsp                       370         no
func, 98 and 99              the same pair from clk_dsp to clk_cfg                       37          no
shift, 23 and 26             ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``    \-          no
shift, 67 and 68             the pair from clk_cfg to clk_dsp                            370         no
shift, 69 and 70             the pair from clk_dsp to clk_cfg                            37          no
===========================  ==========================================================  ==========  =========

The path exceptions start at the reset ports or cross between the two
clocks, and the loop lies inside clk_dsp with no port on it. The case
analysis holds the scan controls, so in the functional mode every loop flop
takes its D input, the loop's own path. ``make fit-loop-report`` checks that
each of the 72 loop endpoints has a plain setup check on clk_dsp, captured
one period after launch, neither unconstrained nor under a path delay: 72 of
72. With a deliberate ``set_multicycle_path 2`` on the loop it fails on all
72 (``make check-faults``). The loop's update form is proved equal to the
plain form in CI (``make formal``).
