Power breakdown of release 1.0
==============================

Release 1.0 (run r09-b) draws 95.19 mW on the workload at the typical
corner (1.20 V, 25 C), as sign-off computes it from the switching activity of
its own gate-level simulation. The workload runs for 84.48 us, which is 11,621
clk_dsp cycles and 4,224 clk_cfg cycles with reset and configuration
included. We split that figure by kind of cell, by unit, by clock gate and by
clock tree level, to see how much of it the clock network takes and where.

How the figures were taken
--------------------------

``scripts/power_breakdown.py`` reads sign-off's run folder of the release
build and the signed-off layout, and writes its tables to
``build/power/power_breakdown.rst``::

    make power-report POWER_SIGNOFF=<build of run r09-b>/signoff/aoa POWER_ODB=<build of run r09-b>/flow/final.odb

It took 3.6 s. Of that, under 1 s is an OpenROAD session with 2 threads
(``scripts/power_breakdown.tcl``), which walks the layout's clock network
from each clock port through buffers and clock gates to the register and
SRAM clock pins. Everything else comes from sign-off's files:

=========================================  =======================================================
File in sign-off's run folder              Used for
=========================================  =======================================================
``power/instances.tsv``                    internal, switching and leakage power of each instance
``power/clocks.log``                       registers, clock cells and clock ports
``power/power.tcl``                        the Liberty files of the power session
``activity/activity.tcl``                  toggle rate and duty of every pin on the workload
``timing/func/typ_1p20V_25C/sta.tsv``      clock slew at each register clock pin
``timing/func/slow_1p08V_125C/sta.tsv``    clock latency at each register clock pin
``report.json``                            power figures, register count, workload length
=========================================  =======================================================

The script stops with a message when a file is missing or cannot be read,
and also when the files disagree. The layout must hold as many instances as
``instances.tsv``, every group must add up to its figure in ``report.json``
within 0.01 mW, and the walk must reach every register and every clock cell
of sign-off's lists. ``make power-fault`` cuts the switching column out of
``instances.tsv`` and requires the script to refuse it, which it does::

    power_breakdown: FAIL, build/power/fault/instances.tsv: header ['instance', 'cell', 'internal_w', 'leakage_w', 'total_w'], expected ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']

Power by kind of cell
---------------------

The flip-flops are 5,951 ``sg13g2_sdfrbp_1`` and 20 ``sg13g2_sdfrbp_2``.
Clock tree cells are the instances that sign-off puts in its clock group.
Split buffers, delay cells and SRAM clock buffers are named by the flow and
delay buffers by the tree builder. The other tree buffers are counted by
whether they drive register clock pins.

======================================  =======  ======  ===========  =======
Kind                                      Cells      mW  Internal mW  Share %
======================================  =======  ======  ===========  =======
flip-flops                                5,971  43.261       39.225     45.4
clock tree: tree buffer to registers      1,128  18.130       13.996     19.0
clock tree: tree buffer to the tree         207   5.618        2.931      5.9
clock tree: split buffer                     56   1.465        0.375      1.5
clock tree: delay buffer, tree builder       40   1.123        0.763      1.2
clock tree: delay cell, flow balance        180   0.641        0.460      0.7
clock tree: SRAM clock buffer                 7   0.175        0.072      0.2
clock gates                                  72   0.393        0.256      0.4
SRAMs                                         6   6.868        6.848      7.2
combinational: buffers and inverters      6,731   5.996        1.427      6.3
combinational: hold delay cells             685   0.855        0.564      0.9
combinational: logic                     27,878  10.666        4.701     11.2
fill, decap, antenna, tie                88,302   0.000        0.000      0.0
total                                   131,263  95.190       71.618    100.0
======================================  =======  ======  ===========  =======

Each group matches sign-off's figure in ``report.json`` to within
0.0001 mW (sequential 43.261, clock 27.544, macro 6.868 and combinational
17.518 mW, where the combinational figure includes the fill, decap, antenna
and tie cells).

Registers by unit
-----------------

The power of a register's clock pin is estimated the way OpenSTA computes
the internal power of an input pin. The CLK pin's ``internal_power`` tables of
the platform's typical Liberty (``sg13g2_stdcell_typ_1p20V_25C.lib``, the
file that sign-off's power session reads) are read at the pin's rise and
fall slew from sign-off's typical timing, and the two are averaged. Each
``when`` state is weighted by its probability from the duties of the
register's own pins, taken as independent. The result is multiplied by the
CLK pin's toggle rate. Data is the rest of the register's power. It
consists of the internal power of the data, scan and reset pins and of the
output arcs, which grows with how often Q changes, the switching power of
the Q nets, and leakage (4.8 uW for all registers). Clocked is the mean
share of cycles in which the registers' clock pins had a pulse. Tree is the
clock tree and gates that serve the unit alone. The 2.805 mW remaining
serve several units.

===============  =========  =======  =======  ======  ============  =======  =========  ===========  =======
Unit             Registers  Ungated  Clocked      mW  Clock pin mW  Data mW  Q nets mW  Clock pin %  Tree mW
===============  =========  =======  =======  ======  ============  =======  =========  ===========  =======
u_cross_lane          1694       21    0.736  15.302         4.831   10.471      1.373         31.6    8.848
u_filter_bank         1299       41    0.769  10.671         3.872    6.799      0.789         36.3    6.695
u_bus_pipe             514        2    0.499   5.140         0.955    4.185      0.925         18.6    1.252
u_scaler               459        5    0.735   4.291         1.348    2.943      0.449         31.4    2.106
u_fit_loop             569       27    0.694   3.963         1.613    2.350      0.289         40.7    2.826
u_band_ring            195       90    0.864   1.679         0.719    0.961      0.139         42.8    1.162
u_divider              179        6    0.391   0.750         0.298    0.451      0.044         39.8    0.499
u_angle_store          260      101    0.428   0.618         0.486    0.132      0.013         78.6    0.628
u_stave_in              87       87    1.000   0.407         0.345    0.063      0.005         84.6    0.332
u_perf_counters         68       36    0.529   0.222         0.184    0.038      0.004         82.9    0.189
u_cfg_regs             261       45    0.173   0.107         0.097    0.010      0.000         90.5    0.116
u_band_table           382       14    0.037   0.094         0.073    0.021      0.001         77.6    0.085
u_dsp_reset              2        2    1.000   0.012         0.012    0.000      0.000         96.5    0.000
u_cfg_reset              2        2    1.000   0.004         0.004    0.000      0.000         99.9    0.000
total                 5971      479    0.632  43.261        14.836   28.425      4.031         34.3   24.738
===============  =========  =======  =======  ======  ============  =======  =========  ===========  =======

On the 155 registers whose data pins and outputs never toggled, the
internal power that sign-off computed is the clock pin's alone. There the
estimate equals sign-off's figure at every register, so the slews and the
weighting are the ones that sign-off's session used. The clock pins'
capacitance adds 2.177 mW (0.5 C V^2 per toggle) to the switching power of
the tree buffers that drive them, so it is counted in the tree and not in
the registers.

Clock gates
-----------

Sign-off's activity folder holds no VCD or SAIF file. ``activity.tcl``
gives every pin of the netlist a toggle rate (per second) and a duty (the
share of time high), counted over the whole workload by sign-off's
zero-delay simulation of the routed netlist. A gate's duty, which is the
share of clock cycles in which it passed a pulse, is therefore the toggle
rate of its GCLK pin over that of its CLK pin. The pulse count is the GCLK
rate times the workload's length over two. The time share of GATE high
agrees with the duty to within 0.0002 on every gate. Tree is the gate with
the clock tree below it. No gate sits behind another.

============================================  =======  =========  ======  ======  ============  =======
Gate                                          Clock    Registers    Duty  Pulses  Registers mW  Tree mW
============================================  =======  =========  ======  ======  ============  =======
u_cross_lane.u_cg_product                     clk_dsp        329  0.7325   8,512         2.980    1.322
u_bus_pipe.u_cg_first                         clk_dsp        256  0.4971   5,777         3.452    0.608
u_filter_bank.u_dft.u_cg_sum                  clk_dsp        352  0.7711   8,960         2.533    1.429
u_filter_bank.u_dft.u_cg_bank                 clk_dsp        256  0.8303   9,649         1.799    1.120
u_scaler.u_cg_out                             clk_dsp        181  0.7325   8,512         1.643    0.884
u_fit_loop.u_cg_loop                          clk_dsp        199  0.7325   8,512         1.647    0.845
u_bus_pipe.u_cg_second                        clk_dsp        256  0.4970   5,775         1.653    0.617
u_filter_bank.u_cg_partial                    clk_dsp        149  0.7711   8,960         1.412    0.830
u_cross_lane.u_cg_full                        clk_dsp        137  0.7325   8,512         1.226    0.779
u_filter_bank.u_dft.u_cg_part                 clk_dsp        124  0.7711   8,960         1.156    0.787
u_filter_bank.u_dft.u_cg_rho                  clk_dsp         87  0.7711   8,960         1.017    0.427
u_scaler.u_cg_product                         clk_dsp        105  0.7325   8,512         0.966    0.418
u_cross_lane.u_cg_operand                     clk_dsp         73  0.7325   8,512         0.906    0.375
u_filter_bank.u_dft.u_cg_turn                 clk_dsp         76  0.7711   8,960         0.796    0.393
u_band_ring.u_cg_pin                          clk_dsp         64  0.7325   8,512         0.627    0.513
u_scaler.u_cg_candidate                       clk_dsp         76  0.7325   8,512         0.760    0.368
u_cross_lane.u_cordic.g_stage[11].u_cg_stage  clk_dsp         72  0.7325   8,512         0.661    0.373
u_filter_bank.u_cg_read                       clk_dsp         77  0.7711   8,960         0.529    0.499
u_cross_lane.u_cordic.g_stage[10].u_cg_stage  clk_dsp         72  0.7325   8,512         0.648    0.375
u_cross_lane.u_cordic.g_stage[7].u_cg_stage   clk_dsp         72  0.7325   8,512         0.649    0.373
u_cross_lane.u_cordic.g_stage[9].u_cg_stage   clk_dsp         72  0.7325   8,512         0.641    0.379
u_cross_lane.u_cordic.g_stage[6].u_cg_stage   clk_dsp         72  0.7325   8,512         0.647    0.371
u_cross_lane.u_cordic.g_stage[8].u_cg_stage   clk_dsp         72  0.7325   8,512         0.639    0.372
u_cross_lane.u_cordic.g_stage[3].u_cg_stage   clk_dsp         70  0.7325   8,512         0.636    0.370
u_cross_lane.u_cordic.g_stage[5].u_cg_stage   clk_dsp         72  0.7325   8,512         0.632    0.373
u_cross_lane.u_cordic.g_stage[4].u_cg_stage   clk_dsp         72  0.7325   8,512         0.632    0.371
u_cross_lane.u_cordic.g_stage[12].u_cg_stage  clk_dsp         72  0.7325   8,512         0.627    0.370
u_cross_lane.u_cg_sum                         clk_dsp         75  0.7325   8,512         0.606    0.380
u_cross_lane.u_cordic.g_stage[2].u_cg_stage   clk_dsp         64  0.7325   8,512         0.591    0.369
u_divider.u_cg_divide                         clk_dsp         69  0.7904   9,185         0.501    0.393
u_cross_lane.u_cordic.g_stage[1].u_cg_stage   clk_dsp         57  0.7325   8,512         0.525    0.362
u_fit_loop.u_cg_error                         clk_dsp         84  0.7325   8,512         0.465    0.376
u_cross_lane.u_cordic.g_stage[13].u_cg_stage  clk_dsp         58  0.7325   8,512         0.483    0.357
u_fit_loop.u_cg_sum                           clk_dsp         57  0.7325   8,512         0.422    0.357
u_fit_loop.u_cg_out                           clk_dsp         63  0.7325   8,512         0.389    0.357
u_cross_lane.u_cordic.u_cg_first              clk_dsp         51  0.7325   8,512         0.496    0.199
u_band_ring.u_cg_write                        clk_dsp         41  0.7711   8,960         0.462    0.199
u_scaler.u_cg_rounded                         clk_dsp         47  0.7325   8,512         0.460    0.200
u_filter_bank.u_cg_value                      clk_dsp         39  0.7711   8,960         0.451    0.198
u_cross_lane.u_cg_norm                        clk_dsp         49  0.7325   8,512         0.446    0.197
u_fit_loop.u_cg_term                          clk_dsp         49  0.7325   8,512         0.435    0.194
u_scaler.u_cg_ratio                           clk_dsp         45  0.7325   8,512         0.424    0.199
u_filter_bank.u_cg_product                    clk_dsp         39  0.7711   8,960         0.387    0.206
u_cross_lane.u_cordic.g_stage[14].u_cg_stage  clk_dsp         33  0.7325   8,512         0.255    0.182
u_cross_lane.u_cordic.u_cg_last               clk_dsp         29  0.7325   8,512         0.234    0.183
u_filter_bank.u_cg_port                       clk_dsp         15  0.7761   9,019         0.112    0.107
u_fit_loop.g_estimate_gate[0].u_cg_estimate   clk_dsp         18  0.4118   4,785         0.104    0.065
u_fit_loop.g_estimate_gate[1].u_cg_estimate   clk_dsp         18  0.4118   4,785         0.095    0.066
u_fit_loop.g_estimate_gate[2].u_cg_estimate   clk_dsp         18  0.4118   4,785         0.096    0.063
u_divider.u_cg_setup                          clk_dsp         67  0.0916   1,064         0.104    0.048
u_fit_loop.g_estimate_gate[3].u_cg_estimate   clk_dsp         18  0.4118   4,785         0.085    0.060
u_fit_loop.g_estimate_gate[4].u_cg_estimate   clk_dsp         18  0.4118   4,785         0.080    0.061
u_filter_bank.u_cg_memory                     clk_dsp          4  0.7711   8,960         0.064    0.062
u_divider.u_cg_out                            clk_dsp         37  0.0916   1,064         0.079    0.026
u_filter_bank.u_cg_stave                      clk_dsp         40  0.0964   1,120         0.073    0.028
u_angle_store.u_cg_write                      clk_dsp         41  0.0916   1,064         0.041    0.026
u_angle_store.u_cg_port                       clk_dsp         38  0.0916   1,064         0.037    0.026
u_angle_store.g_pin[0].u_cg_pin               clk_dsp         32  0.0482     560         0.020    0.015
u_angle_store.g_pin[1].u_cg_pin               clk_dsp         32  0.0482     560         0.017    0.015
u_band_table.g_copy[0].u_cg_copy              clk_dsp        184  0.0001       1         0.008    0.002
u_perf_counters.u_cg_snapshot                 clk_dsp         32  0.0002       2         0.008    0.002
u_angle_store.u_cg_seed                       clk_dsp         16  0.0048      56         0.002    0.003
u_band_table.g_copy[1].u_cg_copy              clk_dsp        184  0.0001       1         0.003    0.002
u_cfg_regs.g_step[0 to 7].u_cg_step, each     clk_cfg         23  0.0005       2         0.001    0.001
u_cfg_regs.u_cg_snapshot                      clk_cfg         32  0.0005       2         0.000    0.001
============================================  =======  =========  ======  ======  ============  =======

Most datapath gates open once per band step (8,512 pulses, the bench's
band step count), once per band written (8,960, which is 1,120 staves of 8
bands) or once per bus word (5,777 and 5,775 for the 5,775 words). The
gates of the band tables, the snapshots, the angle seed and the
configuration steps opened at most 56 times. 5,492 of the 5,971 registers
(92.0%) sit behind a gate, and none behind a gate open in more than 83% of
the cycles. The gates and the tree below them draw 21.531 mW, the tree
ahead of the gates 2.410 mW, and the tree that serves only ungated registers
and SRAMs 3.603 mW.

The other 479 registers load every cycle of their clock. Most of them hold
their value for long stretches:

===============  =======  =========  ========  =====  ===========  =====  ============  ======================
Unit             Clock    Registers  Under 1%  1-10%  10% or more     mW  Clock pin mW  Clock pin mW, under 1%
===============  =======  =========  ========  =====  ===========  =====  ============  ======================
u_angle_store    clk_dsp        101        76     25            0  0.501         0.443                   0.330
u_band_ring      clk_dsp         90        61     18           11  0.590         0.423                   0.310
u_band_table     clk_dsp         14         8      6            0  0.084         0.073                   0.045
u_bus_pipe       clk_dsp          2         0      0            2  0.036         0.007                   0.000
u_cfg_regs       clk_cfg         45        44      1            0  0.098         0.097                   0.094
u_cfg_reset      clk_cfg          2         2      0            0  0.004         0.004                   0.004
u_cross_lane     clk_dsp         21         0     21            0  0.144         0.088                   0.000
u_divider        clk_dsp          6         0      4            2  0.065         0.026                   0.000
u_dsp_reset      clk_dsp          2         2      0            0  0.012         0.012                   0.012
u_filter_bank    clk_dsp         41        16     19            6  0.340         0.189                   0.081
u_fit_loop       clk_dsp         27        20      5            2  0.143         0.110                   0.080
u_perf_counters  clk_dsp         36        29      5            2  0.213         0.184                   0.157
u_scaler         clk_dsp          5         0      5            0  0.038         0.021                   0.000
u_stave_in       clk_dsp         87        16     71            0  0.407         0.345                   0.078
total                           479       274    180           25  2.676         2.022                   1.192
===============  =======  =========  ========  =====  ===========  =====  ============  ======================

The columns count the registers whose output changed in less than 1%, 1 to
10%, and 10% or more of the cycles. The last column is the clock pin power
of those under 1%.

Clock tree
----------

Both clocks have trees of ``sg13g2_buf_16`` cells. The flow's own cells are
the ``sg13g2_buf_8`` split buffers, which divide the gated nets' roots into
groups of 8 loads, the ``sg13g2_buf_2`` delay cells that balance the gated
groups and set the SRAM clock lead, and the SRAM clock branch.

==========================  =======  =====  ======  =======  ===========  =============  ======
Role                        Cell     Count      mW  uW each  Mean fanout  Register pins  Levels
==========================  =======  =====  ======  =======  ===========  =============  ======
tree buffer to registers    buf_16    1128  18.130    16.07          5.3           5971    6-16
tree buffer to the tree     buf_16     207   5.618    27.14          4.1              0    1-15
split buffer                buf_8       56   1.465    26.15          8.0              0   11-12
delay buffer, tree builder  buf_16      40   1.123    28.09          1.6              0     2-9
delay cell, flow balance    buf_2      180   0.641     3.56          1.0              0    1-12
clock gate                  slgcp_1     72   0.393     5.45          1.0              0    4-13
SRAM clock buffer           buf_8        7   0.175    24.99          2.3              0     1-3
==========================  =======  =====  ======  =======  ===========  =============  ======

By level from the clock port, where level 1 is driven by the port and
Registers counts the register clock pins driven from that level:

=======  =====  ========================================  =====  ======  =========
Clock    Level  Cells                                     Count      mW  Registers
=======  =====  ========================================  =====  ======  =========
clk_cfg      1  1 buf_16, 1 buf_2                             2   0.012          0
clk_cfg      2  3 buf_16                                      3   0.028          0
clk_cfg      3  1 buf_16, 9 buf_2                            10   0.022          0
clk_cfg      4  1 buf_16, 9 slgcp_1                          10   0.016          0
clk_cfg      5  10 buf_16                                    10   0.009          0
clk_cfg      6  41 buf_16                                    41   0.020        216
clk_cfg      7  8 buf_16                                      8   0.075         47
clk_dsp      1  1 buf_16, 1 buf_2, 1 buf_8                    3   0.137          0
clk_dsp      2  2 buf_16, 3 buf_2, 4 buf_8                    9   0.119          0
clk_dsp      3  3 buf_16, 1 buf_2, 2 buf_8                    6   0.140          0
clk_dsp      4  6 buf_16, 1 buf_2                             7   0.253          0
clk_dsp      5  11 buf_16, 4 buf_2                           15   0.380          0
clk_dsp      6  15 buf_16, 12 buf_2                          27   0.497          0
clk_dsp      7  14 buf_16, 30 buf_2                          44   0.509          0
clk_dsp      8  6 buf_16, 51 buf_2, 3 slgcp_1                60   0.364          0
clk_dsp      9  6 buf_16, 35 buf_2, 23 slgcp_1               64   0.434          0
clk_dsp     10  38 buf_16, 23 buf_2, 14 slgcp_1              75   1.000          0
clk_dsp     11  84 buf_16, 8 buf_2, 42 buf_8, 15 slgcp_1    149   3.192        260
clk_dsp     12  564 buf_16, 1 buf_2, 14 buf_8, 7 slgcp_1    586  10.407       2524
clk_dsp     13  424 buf_16, 1 slgcp_1                       425   6.543       2316
clk_dsp     14  47 buf_16                                    47   0.759        158
clk_dsp     15  20 buf_16                                    20   0.841         27
clk_dsp     16  69 buf_16                                    69   1.787        423
=======  =====  ========================================  =====  ======  =========

The cells that drive register clock pins, by the number of pins they drive:

======  =============  =====  =====  =======
Cell    Register pins  Cells     mW  uW each
======  =============  =====  =====  =======
buf_16              1     12  0.537    44.78
buf_16              2     16  0.339    21.16
buf_16              3     36  0.635    17.65
buf_16              4    343  5.127    14.95
buf_16              5    301  4.626    15.37
buf_16              6    194  2.331    12.02
buf_16              7     30  0.626    20.86
buf_16              8    196  3.909    19.94
======  =============  =====  =====  =======

Insertion delay and skew at the slow corner (1.08 V, 125 C) in the
functional mode come from the sink lines of sign-off's timing. Each line is
the mean of the early and late arrival at a register clock pin, in ns. Skew
is the largest less the smallest, and Slew the largest slew at these pins in
ps. SRAM clock pins are left out, as sign-off leaves them out. The skew of
clk_dsp, 0.440 ns, is the ``clock_skew_ns`` figure of ``report.json``.

=======  =======  ====  =====  =====  =====  =====  ====  ======================================  ======================================
Clock    Group    Pins    Min   Mean    Max   Skew  Slew  Earliest                                Latest
=======  =======  ====  =====  =====  =====  =====  ====  ======================================  ======================================
clk_cfg  all       263  0.935  0.956  0.979  0.044    46  u_cfg_regs.g_step[0].value[18]_reg/CLK  u_cfg_regs.band_steps[25]_reg/CLK
clk_cfg  gated     216  0.935  0.958  0.979  0.044    46  u_cfg_regs.g_step[0].value[18]_reg/CLK  u_cfg_regs.band_steps[25]_reg/CLK
clk_cfg  ungated    47  0.942  0.946  0.950  0.008    40  u_cfg_regs.cfg_rdata[1]_reg/CLK         u_cfg_regs.cfg_rdata[31]_reg/CLK
clk_dsp  all      5708  1.829  2.036  2.269  0.440   168  u_cross_lane.qi_part[41]_reg/CLK        u_angle_store.read_baseline[4]_reg/CLK
clk_dsp  gated    5276  1.829  2.027  2.128  0.299    85  u_cross_lane.qi_part[41]_reg/CLK        u_angle_store.write_address[1]_reg/CLK
clk_dsp  ungated   432  1.987  2.154  2.269  0.282   168  u_bus_pipe.stage_valid_reg/CLK          u_angle_store.read_baseline[4]_reg/CLK
=======  =======  ====  =====  =====  =====  =====  ====  ======================================  ======================================

Where the clock power goes
--------------------------

The clock network takes 42.4 mW of the 95.19 mW. That is 27.15 mW of tree
buffers, 0.39 mW of clock gates and 14.84 mW of internal power at the
registers' clock pins. The largest single item is the 1,128 ``buf_16``
cells that drive the register clock pins, at 18.13 mW. They drive 5.3 pins
each on average, where the tree builder's clusters allow 8. Each draws
16 uW, more than the clock pins of the five registers it drives (2.5 uW
each on average). The 40 delay buffers of the tree builder are ``buf_16`` cells too, at 28 uW
each against 3.6 uW for the flow's ``buf_2`` delay cells. The ungated
clk_dsp registers see their clock 0.127 ns later on average than the gated
ones (2.154 against 2.027 ns). The earliest clk_dsp pin is gated and the
latest ungated, while each group alone spans about 0.3 ns.

What was not measured
---------------------

- Glitch power. Sign-off's activity comes from a simulation without cell
  delays.
- The split between clock pin and data is OpenSTA's model. It takes Q and
  Q_N as independent pins when it weighs the ``when`` states, and the
  Liberty's characterization decides how the energy of a clock edge that
  changes Q is shared between the CLK pin and the output arcs.
- Enable duty is a total over the workload, reset and configuration
  included. Without a cycle-by-cycle trace, the lengths of the enabled and
  disabled stretches are unknown. The raw toggle counts that the bench
  writes are not kept in sign-off's run folder, so pulse counts are
  recovered from rates printed to six digits, which is exact at these
  counts.
- Power at the slow and fast corners, and on workloads other than the
  bench's workload test.
- Early and late clock arrivals apart. Sign-off's sink lines give their
  mean, and the SRAM clock pins have no sink line.
