Release 1.0: the release run on run r09-b
=========================================

Release 1.0 is the layout of run r09-b: the frozen RTL (commit 3149191)
through the flow of commit 84b2d3a, built by ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone with ``build/`` empty, 4 threads
(``runs/closure-r09.rst``). That run ended SIGNOFF PASS and renewed
``runs/signoff.csv``. The release bars were then applied to the same build
from the project's own folder, so that the locked limits are compared too::

    signoff run signoff/aoa.toml --release -D flow=<build of run r09-b>/flow --out build/signoff/release -j 4

Its verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 383 s
    PASS  drc          3 of 3 items passed, 891 s
    PASS  rtl          7 of 7 items passed, 1008 s
    PASS  mutants      2 of 2 items passed, 1054 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS aoa: 30 passed; not applicable: frozen, rebuilt, levels, faults

(``frozen``: the configuration freezes nothing; ``rebuilt``: no view is
committed; ``levels``: the block holds no hardened block; ``faults``: no
fault is listed.) The record check found every main figure within its
tolerance of ``runs/signoff.csv``: setup +0.139 ns, hold +0.077 ns,
95.2 mW, 845,781 um2 of cells.

After the run, ``make views`` in the same clone built every hand-off view
(GDS, LEF, netlists and scan chains, Liberty and SPEF at both corners, SDC
by mode), and each view's own check passed, among them the Liberty models
against the block's STA within 1 ps (``doc/integration.rst``).
``make fit-loop-report`` on the final database and sign-off's SPEF gave the
loop's worst path, +0.309 ns, with all 72 loop endpoints plain one-period
checks (``runs/fit-loop.rst``).

Not part of the release run: the CI command (``make ci``) ran in a clean
clone of commit 55288bb, which differs from 84b2d3a only in the ECO stage,
which CI does not reach.
