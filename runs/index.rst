Espinho-AOA runs
================

One row per run of the flow that reached a stage. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.22 ns setup uncertainty, clocks ideal before
the clock tree. Hold is the worst hold slack at the fast corner. Area is the
placed standard-cell area without macros. The DRC column of a routed run is
the router's own count, and its slack comes from the flow's extraction. A dash means the stage that gives
the figure was not reached. Runs up to p08-c use 6 threads, p08-d and later
4, the project's setting since. p08-c and p08-d are the RTL of commit 3d46821,
p08-e that of commit 08db497, which only gives ``angle_last`` a reset. That
one flop moved the worst slack by 0.18 ns and the fit loop's by 0.69 ns, so
placed figures of this design carry a few tenths of a nanosecond of placement
noise. From r08-b on, the cell count and area leave out fill cells and
include clock tree, repair buffers and antenna diodes. The ECO rows of
r08-d read the wire capacitance times 1.12 (slow) and 0.88 (fast), as
sign-off does; the row r08-d/s is the sign-off run itself, whose DRC column
counts sign-off's DRC markers.

=========  =====  ==========  ===========  =========  =========  ========  =========  ========  ==========  ======================================
Run        TAPS   Stage       WNS (ns)     TNS (ns)   Hold (ns)  Overflow  DRC        Cells     Area (um2)  Record
=========  =====  ==========  ===========  =========  =========  ========  =========  ========  ==========  ======================================
p16-a      16     placement   -14.33       -4048      -0.195     \-        \-         \-        \-          `place-corridor`_
p16-b      16     placement   -1.45        -63.8      -0.223     \-        \-         43,648    767,589     `place-corridor`_
p16-c      16     placement   -1.94        -94.0      -0.181     \-        \-         44,295    773,136     `prototype-length`_
p08-a      8      placement   -1.40        -69.3      -0.176     \-        \-         40,819    725,281     `prototype-length`_
p08-b      8      placement   -1.17        -46.1      -0.172     \-        \-         40,257    725,237     `multiplier-depth`_
p08-t      8      placement   -1.60        -32.8      -0.253     \-        \-         40,862    732,212     `multiplier-depth`_
p08-c      8      placement   +0.02        0          -0.248     \-        \-         42,322    770,884     `multiplier-depth`_
p08-d      8      placement   +0.08        0          -0.147     \-        \-         41,280    762,090     `synthesis-order`_
p08-e      8      placement   -0.10        -0.56      -0.180     \-        \-         41,471    763,293     \-
r08-a      8      route       +0.26        0          -0.049     0         0          43,397    \-          `route-first`_
r08-b      8      ECO         -0.106       -0.12      +0.046     0         0          44,058    845,478     `signoff-first`_
r08-c      8      route       -0.065       -0.07      +0.001     0         0          \-        \-          `eco-reroute`_
r08-c/e    8      ECO         -0.007       -0.01      +0.054     0         0          \-        \-          `eco-reroute`_
r08-d      8      placement   -0.319       -2.70      -0.164     \-        \-         42,053    768,576     `route-closure`_
r08-d      8      route       -0.040       -0.04      -0.026     0         0          \-        \-          `route-closure`_
r08-d/e    8      ECO         -0.171       -0.65      +0.080     0         0          45,311    861,996     `route-closure`_
r08-d/s    8      sign-off    +0.014       0          +0.100     0         0          45,311    861,996     `route-closure`_
p09-a      8      placement   -1.084       -10.47     -0.197     \-        \-         43,892    795,237     `floorplan-east`_
p09-b      8      placement   -0.203       -0.39      -0.215     1,491     \-         43,936    794,941     `floorplan-east`_
p09-c      8      placement   -0.742       -5.87      -0.197     \-        \-         42,197    770,839     `floorplan-east`_
r09-a      8      placement   -0.742       -5.87      -0.197     \-        \-         42,197    770,839     `closure-r09`_
r09-a      8      route       +0.198       0          +0.021     0         0          \-        \-          `closure-r09`_
r09-a/s    8      sign-off    +0.151       0          +0.038     0         0          44,389    849,239     `closure-r09`_
r09-b      8      placement   -0.192       -0.23      -0.197     \-        \-         42,055    769,701     `closure-r09`_
r09-b      8      route       +0.139       0          -0.027     0         0          \-        \-          `closure-r09`_
r09-b/e    8      ECO         +0.139       0          +0.077     0         0          44,166    845,781     `closure-r09`_
r09-b/s    8      sign-off    +0.139       0          +0.077     0         0          44,166    845,781     `closure-r09`_
r09-b/r    8      release     +0.139       0          +0.077     0         0          44,166    845,781     `release-1.0`_
r10-a/s    8      sign-off    +0.139       0          +0.077     0         0          44,166    845,781     `release-1.1`_
r10-a/r    8      release     +0.139       0          +0.077     0         0          44,166    845,781     `release-1.1`_
r11-a      8      route       +0.026       0          -0.052     0         0          \-        \-          `power-trials`_
r11-b/e    8      ECO         +0.111       0          +0.071     0         0          \-        \-          `power-trials`_
r11-b/s    8      sign-off    +0.111       0          +0.071     0         0          \-        806,270     `power-trials`_
r12-a/e    8      ECO         +0.111       0          +0.071     0         0          45,175    806,267     `release-1.2`_
r12-a/s    8      sign-off    +0.111       0          +0.071     0         0          45,175    806,267     `release-1.2`_
r12-b/e    8      ECO         +0.111       0          +0.071     0         0          45,175    806,267     `release-1.2`_
r12-b/s    8      sign-off    +0.111       0          +0.071     0         0          45,175    806,267     `release-1.2`_
r12-b/r    8      release     +0.111       0          +0.071     0         0          45,175    806,267     `release-1.2`_
e01-a      8      ECO         +0.111       0          +0.015     0         0          \-        \-          `eco-stave-enable`_
e01-b      8      ECO         +0.111       0          +0.071     0         0          \-        \-          `eco-stave-enable`_
e01-c      8      placement   \-           \-         \-         \-        \-         \-        \-          `eco-stave-enable`_
e01-d      8      ECO         +0.111       0          +0.071     0         0          \-        812,330     `eco-stave-enable`_
e01-d/s    8      sign-off    +0.111       0          +0.071     0         0          \-        812,330     `eco-stave-enable`_
e01-e      8      ECO         +0.111       0          +0.027     0         0          45,376    \-          `eco-stave-enable`_
e01-f      8      ECO         +0.111       0          +0.071     0         0          \-        \-          `eco-stave-enable`_
e01-g      8      ECO         +0.111       0          +0.071     0         0          45,385    812,539     `eco-stave-enable`_
e01-g/s    8      sign-off    +0.111       0          +0.071     0         0          45,385    812,539     `eco-stave-enable`_
r13-a/e    8      ECO         +0.111       0          +0.071     0         0          45,175    806,267     `eco-stave-enable`_
r13-a/s    8      sign-off    +0.111       0          +0.071     0         0          45,175    806,267     `eco-stave-enable`_
r13-a/x    8      ECO         +0.111       0          +0.071     0         0          45,385    812,539     `eco-stave-enable`_
r13-a/xs   8      sign-off    +0.111       0          +0.071     0         0          45,385    812,539     `eco-stave-enable`_
r13-a/xr   8      release     +0.111       0          +0.071     0         0          45,385    812,539     `eco-stave-enable`_
k00-s      8      sign-off    -0.123       -0.753     +0.036     \-        \-         45,385    812,539     `eco-kit-liberty`_
k01-a      8      placement   +0.074       0          +0.080     \-        \-         \-        \-          `eco-kit-liberty`_
k01-a/r    8      ECO         +0.056       0          +0.080     \-        0          \-        \-          `eco-kit-liberty`_
k01-b      8      placement   +0.037       0          +0.080     \-        \-         \-        \-          `eco-kit-liberty`_
k01-c      8      placement   \-           \-         \-         \-        \-         \-        \-          `eco-kit-liberty`_
k01-d      8      placement   \-           \-         \-         \-        \-         \-        \-          `eco-kit-liberty`_
k01-e      8      placement   \-           \-         \-         \-        \-         \-        \-          `eco-kit-liberty`_
k01-f      8      ECO         +0.041       0          +0.081     \-        0          45,668    811,904     `eco-kit-liberty`_
k01-f/s    8      sign-off    +0.041       0          +0.081     \-        0          45,668    811,904     `eco-kit-liberty`_
k01-f/r    8      release     +0.041       0          +0.081     \-        0          45,668    811,904     `eco-kit-liberty`_
r14-a/e    8      ECO         +0.111       0          +0.071     0         0          45,175    806,267     `eco-kit-liberty`_
r14-a/s    8      sign-off    +0.111       0          +0.071     0         0          45,175    806,267     `eco-kit-liberty`_
r14-a/x    8      ECO         +0.111       0          +0.071     0         0          45,385    812,539     `eco-kit-liberty`_
r14-a/xs   8      sign-off    +0.111       0          +0.071     0         0          45,385    812,539     `eco-kit-liberty`_
r14-a/k    8      placement   +0.037       0          +0.080     \-        \-         \-        \-          `eco-kit-liberty`_
r15-a/e    8      ECO         +0.111       0          +0.071     0         0          45,175    806,267     `eco-kit-liberty`_
r15-a/s    8      sign-off    +0.111       0          +0.071     0         0          45,175    806,267     `eco-kit-liberty`_
r15-a/x    8      ECO         +0.111       0          +0.071     0         0          45,385    812,539     `eco-kit-liberty`_
r15-a/xs   8      sign-off    +0.111       0          +0.071     0         0          45,385    812,539     `eco-kit-liberty`_
r15-a/k    8      ECO         +0.041       0          +0.081     \-        0          45,668    811,904     `eco-kit-liberty`_
r15-a/ks   8      sign-off    +0.041       0          +0.081     \-        0          45,668    811,904     `eco-kit-liberty`_
r15-a/r    8      release     +0.041       0          +0.081     \-        0          45,668    811,904     `eco-kit-liberty`_
=========  =====  ==========  ===========  =========  =========  ========  =========  ========  ==========  ======================================

The flow's timing of run r08-d against sign-off's, endpoint by endpoint, is
in `timing-correlation`_. The overflow of p09-b comes from a placement of
that floorplan in its review (`floorplan-east`_). Sign-off's power of run
r09-b, by kind of cell, unit, clock gate and tree level, is in
`power-r09-b`_. Run r10-a rebuilt release 1.0 from a clean clone and
repeated r09-b bit for bit, its views included. Runs r11-a and r11-b carry
the low-power clock tree; their tree-stage trials t00 to t06 ran the tree
stage alone and are in `power-trials`_. Runs r12-a and r12-b built release
1.2 in clean clones (r12-a resumed after routing at a commit whose flow
differs only in the ECO stage, r12-b from an empty build folder); the
split wire of r11-b, fixed in their ECO stage, is in `split-wire`_, and
sign-off's power of release 1.2 by kind of cell in `power-r12`_.

The e01 runs are the stave-enable ECO (release 1.3) on run r12-b's final
database, with the ECO's stages only; their hold is sign-off's view of the
flow and the ECO rows' DRC the router's count. Run e01-d's sign-off failed
on fanout, and e01-f's sign-off was stopped on a port-buffer miss. Run
r13-a rebuilt release 1.2 in a clean clone (bit-identical to r12-b; rows
r13-a/e and /s) and then the ECO, bit-identical to e01-g (rows r13-a/x, its
sign-off /xs and the release run /xr, `eco-stave-enable`_).

The k runs are the kit-Liberty timing ECO (release 1.4) on release 1.3's
final database (run e01-g's build), timed with the kit's standard-cell
Liberty of revision 0.1.4. k00-s is sign-off of release 1.3's layout under
0.1.4 with timing, electrical, power and goals only (meant to fail: setup
and the power goal). k01-a to k01-f are placement-stage trials; k01-a/r
routed k01-a's placement in a development copy of the routing stage, which
stopped in its third round; k01-c to k01-e stopped in the placement stage
(`eco-kit-liberty`_). k01-f's rows are its routed stage, its sign-off and the release run on its build. Run r14-a, a clean clone at commit ba80725, rebuilt release 1.2 (rows r14-a/e and /s, bit-identical to r13-a) and release 1.3 (r14-a/x and its sign-off /xs, bit-identical to e01-g), and release 1.4's placement stage (r14-a/k, bit-identical to k01-f), and was stopped in release 1.4's routing stage. Run r15-a, a clean clone at commit f9726f2, rebuilt release 1.2 (r15-a/e, /s) and release 1.3 (r15-a/x, /xs) bit for bit and release 1.4 (r15-a/k) equal to k01-f; make stopped at the ECO's picture rule, and after its fix (commit 33cf937) the rest ran in the same clone: release 1.4's views and sign-off (r15-a/ks) and the release run on that build (r15-a/r).

.. _eco-kit-liberty: eco-kit-liberty.rst

.. _eco-stave-enable: eco-stave-enable.rst
.. _place-corridor: place-corridor.rst
.. _prototype-length: prototype-length.rst
.. _multiplier-depth: multiplier-depth.rst
.. _synthesis-order: synthesis-order.rst
.. _route-first: route-first.rst
.. _signoff-first: signoff-first.rst
.. _eco-reroute: eco-reroute.rst
.. _route-closure: route-closure.rst
.. _floorplan-east: floorplan-east.rst
.. _timing-correlation: timing-correlation.rst
.. _closure-r09: closure-r09.rst
.. _release-1.0: release-1.0.rst
.. _release-1.1: release-1.1.rst
.. _power-r09-b: power-r09-b.rst
.. _power-trials: power-trials.rst
.. _split-wire: split-wire.rst
.. _release-1.2: release-1.2.rst
.. _power-r12: power-r12.rst
