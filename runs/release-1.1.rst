Release 1.1: the hand-off of release 1.0, rebuilt and committed
===============================================================

Release 1.1 keeps the layout of release 1.0 and changes its hand-off views.
Run r10-a rebuilt everything from a clean clone with ``build/`` empty, at
4 threads: ``make gds`` at commit ebf37b7, whose RTL, constraints and flow
are those of release 1.0, then ``make signoff`` after the clone was brought
to commit c166a3f, which changes the views, the sign-off configuration and
the documents but nothing that the flow reads (the stages' content hashes
did not change, so no stage ran again). The flow took 72 minutes (route 35,
ECO 26), the views 10 and the whole sign-off run 24.

The run repeated run r09-b exactly. The final database, the final netlist
and the scan chains are bit-identical to those of r09-b, and so is every
committed view. The GDS differs only in the dates of its library and
structure records, and the SPEF only in its ``*DATE`` line
(``handoff/manifest.txt``).

Sign-off
--------

``make signoff`` built the views with their checks, then ran sign-off, whose
``rebuilt`` check held the eleven committed views equal to the fresh build::

    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  slack        42 of 42 items passed, 209 s
    PASS  power        4 of 4 items passed, 406 s
    PASS  drc          3 of 3 items passed, 1321 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS aoa: 30 passed; not applicable: lock, frozen, levels, faults

Its figures are those of r09-b: setup +0.139 ns, hold +0.077 ns, 95.19 mW,
845,781 um2 of cells. The project's own checks passed after it: scan shift
through the 8 chains, the four-state reset simulation on the final netlist,
nothing on TopMetal2, and the layout measurement (clk_dsp skew 0.440 ns at
the slow corner, the angle-store SRAM leads 1.180 and 1.184 ns, which the
script of this release only marks).

The release bars were then applied to the same build from the project's
own folder, with ``build/views`` linked to the clone's views::

    signoff run signoff/aoa.toml --release -D flow=<build of run r10-a>/flow --out build/signoff/release-1.1 -j 4

Its verdict::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS aoa: 31 passed; not applicable: frozen, levels, faults

(``frozen``: the configuration freezes nothing; ``levels``: the block holds
no hardened block; ``faults``: no fault is listed.)

Views and their checks
----------------------

Every check of the views passed in run r10-a, and ``make -C views faults``
on the same build showed each of them rejecting its bad input
(``faults: every check of the views rejected its bad input``). From the reports in ``build/views``:

* LEF (``aoa_top_lef.txt``): 343 input pins with ``ANTENNAGATEAREA``, 338
  output and 104 input pins with ``ANTENNADIFFAREA``, 125 antenna diodes,
  and the nine unread ``cfg_wdata`` pins named without figures;
  ``lef: PASS``.
* Liberty (``liberty_func_check.txt``, ``liberty_shift_check.txt``): every
  compared setup, hold and clock-to-output of both modes within 1 ps of the
  block's own STA without OCV once the pin capacitance is counted, with the
  OCV figures beside them; no arc on ``scan_en`` or ``test_mode``;
  ``compare: PASS`` for each mode.
* SDC (``aoa_top_sdc_check.txt``): 112 group figures of the four views, each
  equal to the project's SDC within 0.002 ps; ``sdc: PASS``.
* OCV probe: ``the model with derates of 1.5 and 0.5 equals the built one,
  so write_timing_model leaves derates out``.

Worst slacks under the kit's own cell Liberty (``kit_liberty_timing.txt``),
beside the platform's that the block was signed off with:

======  ======  =====  ==========  =======
Mode    Corner  Check  Platform    Kit
======  ======  =====  ==========  =======
func    slow    setup  +0.139      -0.137
func    slow    hold   +0.217      +0.152
func    fast    setup  +2.587      +2.555
func    fast    hold   +0.077      +0.038
shift   slow    setup  +5.498      +5.493
shift   slow    hold   +0.217      +0.152
shift   fast    setup  +6.632      +6.629
shift   fast    hold   +0.077      +0.038
======  ======  =====  ==========  =======

Committed views
---------------

=====================================  ==========
File in ``handoff/``                   Bytes
=====================================  ==========
``aoa_top.lef``                        158,152
``aoa_top_func_slow_1p08V_125C.lib``   547,413
``aoa_top_func_fast_1p32V_m40C.lib``   547,417
``aoa_top_shift_slow_1p08V_125C.lib``  547,745
``aoa_top_shift_fast_1p32V_m40C.lib``  547,749
``aoa_top_func_slow_1p08V_125C.sdc``   5,098
``aoa_top_func_fast_1p32V_m40C.sdc``   5,086
``aoa_top_shift_slow_1p08V_125C.sdc``  3,734
``aoa_top_shift_fast_1p32V_m40C.sdc``  3,721
``aoa_top_scan.txt``                   1,456
``aoa_top_scan_order.tsv``             281,942
=====================================  ==========

Not part of this record: the models still carry no OCV, so the top keeps
the margins of ``doc/integration.rst``; the ``scan_en`` settling figures
come from the layout and not from a model; no metal fill is drawn. The
manifest names commit f3ecc5d, where it was written, which differs from
c166a3f only in the manifest's own script.
