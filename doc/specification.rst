Espinho-AOA specification
=========================

Espinho-AOA estimates the arrival angle of every range sample of a 20-stave
phase-differencing sonar head. Pulse-compressed stave samples come in on a
valid/ready link, a polyphase DFT filter bank splits every stave into 8
sub-bands, and each of the 19 adjacent-stave baselines is turned into one
phase per band. A one-cycle fit loop unwraps the 8 band phases of a baseline,
coarse band first, and a weighted least-squares fit gives its angle, weight
and residual. The records leave in range order on the angle port, and the
sine of baseline 0 seeds the next range sample.

The block is hardened flat on IHP SG13G2. The DSP runs on ``clk_dsp`` at
137.5 MHz (7.27 ns) and the register port on ``clk_cfg`` at 50 MHz,
asynchronous to it. A 257-bit bus of the imaging block crosses the block
west to east in exactly two ``clk_dsp`` stages.

The ports, registers and interface timing are in the interface description
(`Espinho-AOA interface`). This document is the plan: units, schedule,
number formats, control rules, resets, crossings, floorplan and clocking.

Rates and schedule
------------------

One range sample is 20 stave samples, one from each stave. At the line rate
of 0.75 MS/s per stave a range sample lasts 137.5 / 0.75 = 183.3 ``clk_dsp``
cycles.

=========================================  =========================  ==============
Work                                       Cycles per range sample    Share of 183.3
=========================================  =========================  ==============
Filter bank, 8 cycles per stave            20 x 8 = 160               87%
Fit loop, 8 cycles per baseline            19 x 8 = 152               83%
=========================================  =========================  ==============

The filter bank sets the top rate of one range sample per 160 cycles, which
is reached with ``stave_valid`` held high. The fit needs 19 x 8 x 0.75 x 20 /
20 = 114 M band steps/s against 137.5 M cycles/s. Neither figure depends on
the prototype length ``TAPS``.

At the top rate the issue stage waits about 8 cycles per range sample for
stave 1 of the next sample, so the fit loop idles 8 of every 160 cycles.
Those cycles are not stalls (see `Throughput counters`_).

Number formats
--------------

All values are two's complement unless called unsigned. A shift written
``>>>`` is arithmetic and rounds toward minus infinity. Rounding everywhere is
add-half-LSB and truncate: ``round_k(v) = (v + 2^(k-1)) >>> k``.
``sat_n(v)`` clamps ``v`` to the range of an ``n``-bit signed value. The
reference model applies exactly these operations in this order, so the RTL
and the model agree bit for bit.

=====================  =======================================================
Quantity               Format
=====================  =======================================================
Stave sample           I and Q, 16 bits each, Q1.15
Coefficient ``h[j]``   16 bits, Q1.15, sum close to 1.0
Branch value ``v_p``   I and Q, 18 bits, Q3.15
Band output ``y_k``    I and Q, 16 bits, Q1.15, one ring word ``{I, Q}``
Cross product          I and Q, 33 bits
Phase                  16-bit binary angle, 2^16 units per turn
Weight ``w``           4 bits unsigned, 0 to 15
Ratio ``r``            16 bits unsigned, 2^15 = 1.0
Scaled phase           18 bits, 2^16 units per turn at the reference
                       wavelength, so the range is -2 to +2 turns
Estimate ``est``       18 bits, same units as the scaled phase
Sine of angle          16 bits, Q1.15
Record weight          8 bits unsigned, sum of accepted band weights (0 to 120)
Residual               8 bits unsigned, 1/256 turn per LSB, saturates at 255
=====================  =======================================================

Phase to sine
~~~~~~~~~~~~~

The reference wavelength is 2/3 of the stave spacing, so a scaled phase of
1.5 turns is a sine of 1. With ``est`` in units of 2^-16 turn the sine in
Q1.15 is ``est / 3``. The divider applies this factor to every record, no-echo
records included, and the seed read applies the inverse, ``3 x sine``. The
constant covers scaled phases from -1.5 to +1.5 turns, and larger estimates
saturate to a sine of -1 or +1 - 2^-15. Because ``round(3 s / 3) = s``, a seed
passes unchanged through any number of range samples without echo.

Units
-----

Stave input (aoa_stave_in)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A two-entry input buffer takes one stave sample per transfer. The framer
behind it checks the stave index and hands one sample every 8 cycles to the
filter bank.

Stave 0 always opens a new range sample, and the indices of an open sample
must follow 0, 1, ..., 19. Framing works on the sample at the head of the
buffer:

* Index 0 with no sample open opens one.
* The expected index is passed on.
* Index 0 while a sample is open closes the open sample, then opens a new one
  with this stave 0. This counts as an error.
* Any other index (out of order, repeated, or 20 and above) closes the open
  sample and drops every stave up to the next index 0. This counts as an
  error.
* Any index other than 0 with no sample open is dropped. It counts as an error
  unless the framer is already dropping after an error.

Closing a sample feeds zero samples (I = Q = 0) for its missing staves into
the filter bank, so every sample that was opened gives exactly 19 records and
nothing waits on a stave that will not come. An error sets the sticky status
bit ``STAVE_ERROR``, which only ``rst_dsp_n`` clears.

Filter bank (aoa_filter_bank)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank is a polyphase DFT filter bank with 8 undecimated bands. For the
range sample ``n`` and stave ``s``, branch ``p`` (cycle ``p`` of the stave's
8-cycle slot) forms for I and Q separately::

    v_p = sat_18(round_15(sum over m = 0 .. TAPS/8-1 of h[p + 8m] * x[n - p - 8m]))

``x[n - d]`` is zero for samples from before the last ``clk_dsp`` reset.
The 8 bands follow from an 8-point DFT::

    y_k = sat_16(sum over p = 0 .. 7 of rot(v_p, k p mod 8)),   k = 0 .. 7

``rot(v, q)`` turns ``v`` by ``q x 45`` degrees. For even ``q`` it is exact:
``rot(v, 2) = (-vQ, vI)``, ``rot(v, 4) = (-vI, -vQ)`` and
``rot(v, 6) = (vQ, -vI)``. For odd ``q`` it is ``rot(rho(v), q - 1)`` with::

    rho(v) = (round_15((vI - vQ) * 23170), round_15((vI + vQ) * 23170))

where 23170 is 2^15 / sqrt(2) rounded. Band ``k`` is centred on ``+k/8`` of
the stave sample rate. The sums are exact, so ``Y_k`` needs 22 bits ahead of
the saturation.

Each branch needs ``TAPS/8`` complex-by-real products in one cycle (two
16 x 16 multipliers at ``TAPS`` = 8, four at 16). The newest sample goes to
branch 0 straight from the input register.

``TAPS`` is the sizing parameter. The plan had 16, and any of 8, 16 and 24 is
accepted. The trial placements gave 44,300 cells at 16 taps and 40,800 at 8,
both above the planned 32,000, so the block is built with ``TAPS`` = 8, the
length nearest that size (see the run record on the prototype length). The
shorter prototype has a shallower stop band, so neighbouring bands overlap
more. Throughput does not change.

The 32,000 cells of the plan were an estimate. At ``TAPS`` = 8 and the RTL
frozen at commit 3149191, run r08-d measured 36,693 synthesized and 42,053
placed cells, and these measured figures replace the estimate as the
planned size. Nothing is padded or cut to meet the estimate. The cell limit
of sign-off (64,000) is a ceiling of twice the estimate, because synthesis
settings alone move the count by about half.

The coefficients are a windowed-sinc low-pass prototype with its cutoff at
1/16 of the stave sample rate::

    h[j] = sinc((j - (TAPS - 1) / 2) / 8) * blackman(j + 1),   j = 0 .. TAPS-1

where ``blackman`` is a Blackman window of ``TAPS + 2`` points, so that its
two zero end points fall outside the filter and no branch is dead at
``TAPS`` = 8. The taps are scaled to a sum of 1.0 and rounded to Q1.15 (the
sum is 32770 at ``TAPS`` = 16). The reference model generates them for
``TAPS`` = 8, 16 and 24 into an RTL package.

**History word map.** The history of each stave is a circular buffer of
``TAPS`` complex words ``{I, Q}`` in the two-port macros ``u_hist0`` and
``u_hist1``. The sample ``x[n - d]`` lies at position ``q = (n - d) mod TAPS``,
which we split into its class ``r = q mod 8`` and row ``k = q div 8``. The
word goes to::

    macro(q) = 1 if 2k + 1 - (r mod 2) >= TAPS/8, else 0
    address  = s * TAPS/2 + (number of positions q' < q with macro(q') = macro(q))

Every branch reads one class, all of whose rows it needs, and the new sample
overwrites the one position of that class that branch 0 does not read. A cycle
therefore makes ``TAPS/8`` accesses on one class. The map puts at most two of
them on each macro and exactly ``TAPS/2`` words of each stave in each macro:

======  =====================  =====================  =================
TAPS    rows of a class        accesses per macro     words per macro
======  =====================  =====================  =================
8       1 (even r: hist1)      at most 1              80
16      2 (one per macro)      at most 1              160
24      3 (split 1-2 and 2-1)  at most 2              240
======  =====================  =====================  =================

Both ports of both macros can read or write, so four accesses a cycle are
available. The model checks this map at all three lengths.

After every ``clk_dsp`` reset the bank writes zero to every history word,
four words per cycle, which takes ``20 x TAPS / 4`` cycles (80 at
``TAPS`` = 16). ``stave_ready`` stays low meanwhile.

Band ring (aoa_band_ring)
~~~~~~~~~~~~~~~~~~~~~~~~~

Two two-port macros hold the band outputs: ``u_ring_even`` takes the even
staves and ``u_ring_odd`` the odd ones. The address is
``{slot, stave / 2, band}`` with ``slot`` the parity of the range sample, so
the current and previous samples are both held (160 of 256 words each).
Port A writes band outputs, one per cycle. Port B reads one word from each
macro per cycle, which is the stave pair of one baseline in one band.

A valid bit for each stave and slot is set once all 8 bands of that stave are
written. The bit of stave ``b`` is cleared when baseline ``b`` has read its
last band, and stave 19 when baseline 18 has. The filter bank starts a stave
only when its bit in the target slot is clear. This is the only reason for the
filter bank to stall, and it shows at the port as ``stave_ready`` low.

**Issue rule.** Baselines issue in order 0 to 18 within a range sample, and
samples in order. Baseline ``b`` issues when the valid bits of staves ``b``
and ``b + 1`` in its slot are set, the angle store has room for its record,
and the active table is valid. Once issued its 8 band steps go out in 8
consecutive cycles, step 0 (the coarse band) first. The lane from the ring
read to the angle-store write has a fixed latency and no stall.

A band step reads the band index of its step from the active table at issue,
and each baseline carries a one-bit table select from its issue. The ratio is
read with that select at the scaler. The threshold is read at the fit loop in
release 1.2, and from release 1.3 in the scaler's output stage together with
the stave enables.

Cross lane (aoa_cross_lane, aoa_cordic)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``a`` the band output of stave ``b`` and ``c`` that of stave ``b + 1``,
the lane forms the conjugate product ``z = a * conj(c)``::

    zI = aI cI + aQ cQ
    zQ = aQ cI - aI cQ

so the phase is the phase of stave ``b`` less that of stave ``b + 1``.
``zI`` and ``zQ`` are exact 33-bit values.

**Normalization and weight.** Let
``u = (zI xor sign(zI)) or (zQ xor sign(zQ))``, where ``sign`` fills all bits
with the sign bit, and let ``e`` be the index of the leading one of ``u``
(``e`` = -1 when ``u`` = 0, and ``e`` is at most 31). The shift is
``sh = max(e - 16, 0)``, and the CORDIC inputs are ``x0 = zI >>> sh`` and
``y0 = zQ >>> sh``, which fit in 18 bits. The weight is ``w = sh``, so each
weight step is 6 dB of product magnitude and full scale gives 15.

**CORDIC.** The CORDIC runs 16 vectoring iterations on 20-bit ``x`` and ``y``
and a 20-bit angle ``z`` in units of 2^-20 turn, which wraps. Ahead of them a
vector with ``x0 < 0`` is negated and starts at ``z = 2^19`` (half a turn);
any other starts at ``z = 0``. Iteration ``i`` (0 to 15) does::

    if y >= 0:  x' = x + (y >>> i),  y' = y - (x >>> i),  z' = z + A_i
    else:       x' = x - (y >>> i),  y' = y + (x >>> i),  z' = z - A_i

with ``A_i = round(2^20 atan(2^-i) / (2 pi))``. The phase is
``round_4(z)`` taken as a 16-bit value, which wraps. The magnitude is not
used. The lane gives one phase and weight per cycle.

Scaler (aoa_scaler)
~~~~~~~~~~~~~~~~~~~

The scaler maps a band phase ``ph`` to the reference wavelength with the
step's ratio ``r`` and forms the three ambiguity candidates, ``t`` = -1, 0
and +1 turns::

    c_t = sat_18(round_15((ph + t * 2^16) * r))

It computes ``ph * r`` once and adds ``t * r * 2^16``. It also precomputes all
that the loop needs and that does not depend on the estimate:

* the midpoints ``m_lo = (c_-1 + c_0) >>> 1`` and ``m_hi = (c_0 + c_+1) >>> 1``,
* the loop shift ``s = (15 - w) >> 1``, from 0 to 7,
* for each candidate ``c'_t = c_t + 2^(s-1)`` (``c_t`` when ``s`` = 0) in
  19 bits, its high part ``c'_t >>> s`` and its low part ``c'_t mod 2^s``,
* from release 1.3, the step's accept (see the fit loop below), registered
  in ``u_scaler.out_accept``.

Fit loop (aoa_fit_loop)
~~~~~~~~~~~~~~~~~~~~~~~

The loop takes one band step per cycle. Let ``est_in`` be the estimate that
enters a step: ``est`` itself, except for step 0 of baseline 0, where it is
the start value ``3 x seed`` when the seed-valid flag is set and 0 otherwise.
A step is accepted when ``w >= threshold`` of its step and, from release
1.3, baseline ``b`` is used, which needs staves ``b`` and ``b + 1`` both
enabled. An accepted step picks the candidate nearest ``est_in``::

    t = -1 if est_in < m_lo,  +1 if est_in > m_hi,  else 0

and updates::

    est = est_in + floor((c'_t - est_in) / 2^s)

A step that is not accepted leaves ``est = est_in``. Step 0 of baseline ``b``
above 0 starts from the estimate that baseline ``b - 1`` ended with, which is
the value held in ``est``.

A baseline that is not used is treated exactly like one whose steps all fall
below their thresholds. Its record has weight 0, residual 0 and the sine of
its start estimate, baseline ``b + 1`` starts from that same estimate, and a
record of baseline 0 with weight 0 does not set the seed-valid flag. The
number, order and timing of the records do not change.

In release 1.2 the loop reads the threshold and compares the weight itself.
From release 1.3 the scaler's output stage forms the accept from the
threshold and enable bits of the step's table copy, and the loop takes it
from that register. The enable therefore adds nothing to the loop's
estimate-to-estimate path or to its step-0 preset path.

The RTL computes the update in the equal form::

    est_in - (est_in >>> s) + (c'_t >>> s) - [ (c'_t mod 2^s) < (est_in mod 2^s) ]

for all three candidates at once (one 3:2 row and one 18-bit adder each),
while ``est`` is compared with the two midpoints, and a final select takes
one of the three results, the held estimate or the precomputed step 0 of
baseline 0. The new estimate lies between ``est_in`` and ``c_t``, so the loop
needs no saturation. The estimate register is duplicated so that the loop
copy drives only the loop. No multicycle path is allowed on the loop, and a
formal proof shows that the equal form matches the plain update.

**Accumulators.** For every accepted step of a baseline::

    S0 += w
    S1 += w * c_t
    S2 += w * |c_t - est_in|

The baseline also keeps ``est_start``, the ``est_in`` of its step 0. After
step 7 the four values go to the divider.

Divider (aoa_divider)
~~~~~~~~~~~~~~~~~~~~~

The divider turns each baseline's sums into its record, with a fixed latency
and one baseline per 8 cycles. It never holds up the loop::

    (N, D)   = (S1, 3 S0) if S0 > 0, else (est_start, 3)
    sine     = sat_16(floor((2N + D) / (2D)))
    weight   = S0
    residual = min(255, floor((S2 + 128 S0) / (256 S0))) if S0 > 0, else 0

A baseline with no accepted weight therefore gives a record of weight 0 whose
sine is its start estimate over 3. The seed-valid flag is set by the first
record of baseline 0 with nonzero weight, and a ``clk_dsp`` reset clears it.

Step 0 takes the candidate nearest ``est_in``, and its candidates lie ``r``
turns apart (``r`` its ratio), so it picks the right one only while
``est_in`` lies within ``r/2`` turns of the true scaled phase, ``r/3`` in
sine. From a cold start (seed-valid clear, ``est_in`` = 0) the fit therefore
finds only angles whose sine is below about ``r/3`` in magnitude (0.67 at the
largest ratio), and between range samples the sine of baseline 0 may move by
less than about ``r/3``; beyond that every later record stays on a wrong
candidate. The seed carries across range samples without echo and across
pings until a ``clk_dsp`` reset, which also invalidates the table.

Angle store (aoa_angle_store)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two single-port macros, ``u_state0`` and ``u_state1``, hold records as a
queue of 26 range samples, 13 in each. Sample slot ``j`` (0 to 25) lies in
macro ``j mod 2`` at addresses ``(j div 2) x 19 + b`` (247 of 256 words). A
record is ``{sine[15:0], weight[7:0], residual[7:0]}``.

The store serves three requests:

#. the seed read, the record of baseline 0 of the previous range sample, at
   the issue of baseline 0,
#. record writes from the divider, at most one per 8 cycles,
#. range-ordered readout to the angle port.

The last write of one sample and the seed read of the next can meet on one
macro, because their gap follows the stave link. The seed read therefore has
priority, a write that meets it waits in a one-record buffer and goes out in
the next cycle, and readout takes any cycle left free. The store has room for
a baseline while fewer than 494 records are written, in flight or unread.
A record counts as read once it has left the store for the angle port's
registers, so with ``angle_ready`` held low 495 baselines issue.

Band table, commits and counters
--------------------------------

The band table has 8 fit steps, coarse first. Each step holds a band index
(3 bits), a ratio (16 bits unsigned, 2^15 = 1.0) and a weight threshold
(4 bits). The register port writes a staging copy in the ``clk_cfg`` domain
(``aoa_cfg_regs``). A commit copies it into the active table in the
``clk_dsp`` domain (``aoa_band_table``).

From release 1.3 the table also holds a stave enable of 20 bits, one per
stave (``STAVE_ENABLE``), so that a stave whose hydrophone fails can be left
out of the fit. It is staged in ``u_cfg_regs.stave_enable`` and copied with
the steps into ``u_band_table.g_copy[c].enable``. Only the fit uses it. A
disabled stave is still taken at the stave port, framed, filtered and
written to the ring, and its framing errors still set ``STAVE_ERROR``. With
every stave enabled, which is the value after a ``clk_cfg`` reset, the block
behaves exactly as release 1.2. Release 1.3 is built as a functional ECO on
the signed-off layout of release 1.2.

The active table is double-buffered. A commit fills the idle copy and sets a
pending flag, and the first baseline-0 issue after it switches to that copy.
Every baseline uses one copy throughout: its band index at the ring read, its
ratio at the scaler and its threshold at the loop (release 1.2), or its
threshold and enables at the scaler's output stage (release 1.3). A range
sample thus sees one set of enables from its first baseline to its last.

A capture into the idle copy waits while any baseline issued with that copy
can still read it. The table unit counts, for each copy, the baselines issued
with it whose step 7 has not yet retired at the fit loop's input, and
captures only into a copy whose count is zero. In release 1.2 the retire is
the cycle of the last threshold read. In release 1.3 the last table read, in
the scaler, comes one cycle ahead of the retire, so the count still covers
it. A capture never happens in a cycle with a baseline-0 issue. A commit
that arrives while an earlier one is pending replaces it in the idle copy.

After a ``clk_dsp`` reset the active table is invalid. ``TABLE_VALID`` reads
0, no baseline issues and ``stave_ready`` stays low until a commit has filled
a copy, which the first baseline 0 then uses. A commit acknowledged before
the reset is lost with it, so software checks ``TABLE_VALID`` after a
``clk_dsp`` reset and commits again.

Throughput counters
~~~~~~~~~~~~~~~~~~~

``BAND_STEPS`` counts band steps issued. ``FIT_STALLS`` counts, at the issue
stage, the cycles in which a baseline is ready to issue under the issue rule,
or is part way through its 8 steps, and no step is issued. The lane never
stalls, so this equals the steps that the loop misses, and the idle cycles
between range samples at the top rate do not count. Both counters are 32 bits,
wrap, and are cleared by ``rst_dsp_n``. A snapshot copies both into the
``clk_cfg`` domain, where the register port reads them.

Clocks, resets and crossings
----------------------------

=========  =============  ============  ==========================================
Clock      Port           Period        Mode
=========  =============  ============  ==========================================
clk_dsp    ``clk_dsp``    7.27 ns       func
clk_cfg    ``clk_cfg``    20 ns         func, asynchronous to clk_dsp
both       same ports     40 ns         shift (scan shift at 25 MHz)
=========  =============  ============  ==========================================

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns in both modes.

**Resets.** ``rst_dsp_n`` and ``rst_cfg_n`` are active low. Each is asserted
asynchronously and released through a two-flop reset synchronizer in its own
domain (``aoa_reset_sync``). ``test_mode`` bypasses both synchronizers.

A ``clk_dsp`` reset alone:

* drops ``stave_ready`` and ``angle_valid`` at once and keeps them low,
* loses every stave sample, band step and record in the block,
* clears the framer, the ring valid bits, the seed-valid flag, both counters
  and the table-valid flag, and then clears the history,
* leaves the two bus stages running, because they belong to the imaging
  block's pipeline,
* leaves the ``clk_cfg`` side running; its status shows ``DSP_ACTIVE`` = 0 and
  a commit or snapshot request waits until the reset has ended.

A ``clk_cfg`` reset alone:

* drops ``cfg_ack`` at once and keeps it low,
* clears the request and status logic, and leaves the staging table and the
  counter snapshot as they were (these held registers take no reset),
* leaves the DSP running on its active table. A commit in progress is either
  captured with the unchanged staging table or not at all, so software
  repeats it,
* from release 1.3, loads 0xFFFFF into the staging stave enable in the first
  ``clk_cfg`` cycle after the reset ends, while the steps keep their values.
  Software therefore writes ``STAVE_ENABLE`` again before its next commit.

**Minimum reset length.** Both resets must stay low for at least 60 ns. A
``clk_dsp`` reset must be seen by the ``clk_cfg`` side, whose two-flop
synchronizer and one register need three ``clk_cfg`` cycles (60 ns). A
``clk_cfg`` reset must be seen by the ``clk_dsp`` side, whose two-flop
synchronizer and pipeline need at least eight ``clk_dsp`` cycles (58.2 ns),
and 60 ns covers both.

**Crossings.** The commit (``clk_cfg`` to ``clk_dsp``) and the counter
snapshot (``clk_dsp`` to ``clk_cfg``) use a four-phase request/acknowledge
with two-flop synchronizers. ``clk_cfg`` is the requester in both.

#. ``clk_cfg`` raises the request. The data (staging table) is already
   stable, and it stays so while the request is high.
#. ``clk_dsp`` sees the synchronized request, captures (the staging table
   into the idle copy, or the two counters into its snapshot registers) and
   raises the acknowledge.
#. ``clk_cfg`` sees the synchronized acknowledge, captures the snapshot
   registers (snapshot only) and drops the request.
#. ``clk_dsp`` sees the request low and drops the acknowledge. The transfer
   ends when ``clk_cfg`` sees it low.

The held data registers (staging table, both snapshot copies) take no reset,
so a reset of the other side cannot change them under a capture. The
requester's acknowledge synchronizer resets to busy, so the first request
after a ``clk_cfg`` reset waits for a real low acknowledge. Both transfers
are idempotent. The status bits ``TABLE_VALID``, ``STAVE_ERROR`` and
``DSP_ACTIVE`` cross through two-flop synchronizers as levels. Every crossing
is bounded in the constraints by one ``clk_dsp`` period.

From release 1.3 the held data also include the staging stave enable
(``u_cfg_regs.stave_enable``) and the enable bits of both table copies, and
none of them takes a reset. The staging enable gets its value of 0xFFFFF
after a ``clk_cfg`` reset from a flag flop (``u_cfg_regs.enable_loaded``)
that the reset clears, and which loads the register in the first ``clk_cfg``
cycle after the reset ends. By then the commit request has been low for the
whole reset, at least 60 ns and so more than eight ``clk_dsp`` cycles, and
no capture is under way.

**Clock gates.** Clock gates are ``aoa_clock_gate``, a wrapper of
``sg13g2_slgcp_1`` with its test enable on ``scan_en``. They gate the bus
stages on valid, each data-path unit on its pipeline valid, and the register
file on writes. From release 1.3 the staging stave enable has a gate of its
own (``u_cfg_regs.u_cg_enable``), opened by a write and by the reload after
a ``clk_cfg`` reset, and the enable bits of each table copy sit behind that
copy's gate.

**Scan.** Full scan: every flip-flop is a scan flop in 8 chains, 0 to 6 on
``clk_dsp`` and 7 on ``clk_cfg``, stitched by placement. No chain crosses a
clock or ends on the first stage of a synchronizer. The scan ports stand in
the RTL with ``scan_out`` tied low until scan insertion.

Bus stages (aoa_bus_pipe)
-------------------------

The 257-bit bus (``bus_in_valid`` and 256 data bits) passes through two
register stages and nothing else. The valid bit of each stage is clocked
every cycle. The data of a stage loads only when the valid at its input is
high, so ``bus_out_data`` holds the last valid word. ``rst_dsp_n`` does not
reset the stages, so a reset of this block never cuts words in flight, and
the stages are defined two cycles after ``bus_in_valid`` is.

Memories
--------

=======================  ===============================  ==========================================
Instance                 Macro                            Use
=======================  ===============================  ==========================================
u_hist0, u_hist1         RM_IHPSG13_2P_256x32_c2_bm_bist  filter history, 20 x TAPS words
u_ring_even, u_ring_odd  RM_IHPSG13_2P_256x32_c2_bm_bist  band ring, A writes, B reads
u_state0, u_state1       RM_IHPSG13_1P_256x32_c2_bm_bist  angle store, one access per cycle
=======================  ===============================  ==========================================

Every macro sits behind a wrapper (``aoa_sram_2p``, ``aoa_sram_1p``). The
BIST inputs are tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1 and the
bit masks to all ones. The slow-corner clock-to-output is about 5.3 ns of the
7.27 ns period, so read data goes straight into a register at the macro's
pin edge, and the address, data and enables come straight from registers.
