Espinho-AOA interface
=====================

This page gives everything that is seen at the ports and registers of the
block ``aoa_top``. The behaviour behind it is in the specification
(`Espinho-AOA specification`).

Ports
-----

Every input is driven by a ``sg13g2_buf_4`` and every output loaded with
15 fF. Delays count from the mean clock arrival at the port registers, and
the minimum input and output delay is 0.

============================  =====  ====  =========  =======  ==========================================
Port                          Dir    Bits  Clock      Edge     Budget outside the block
============================  =====  ====  =========  =======  ==========================================
clk_dsp                       in     1                north    137.5 MHz
clk_cfg                       in     1                north    50 MHz, asynchronous to clk_dsp
rst_dsp_n                     in     1     async      north    active low, at least 60 ns
rst_cfg_n                     in     1     async      north    active low, at least 60 ns
stave_valid                   in     1     clk_dsp    west     2.9 ns
stave_ready                   out    1     clk_dsp    west     2.9 ns
stave_index                   in     5     clk_dsp    west     2.9 ns
stave_i, stave_q              in     16    clk_dsp    west     2.9 ns, Q1.15
bus_in_valid                  in     1     clk_dsp    west     3.6 ns
bus_in_data                   in     256   clk_dsp    west     3.6 ns
angle_valid                   out    1     clk_dsp    east     3.3 ns
angle_ready                   in     1     clk_dsp    east     3.3 ns
angle_sin                     out    16    clk_dsp    east     3.3 ns, Q1.15
angle_weight                  out    8     clk_dsp    east     3.3 ns
angle_residual                out    8     clk_dsp    east     3.3 ns
angle_baseline                out    5     clk_dsp    east     3.3 ns
angle_last                    out    1     clk_dsp    east     3.3 ns
bus_out_valid                 out    1     clk_dsp    east     3.6 ns
bus_out_data                  out    256   clk_dsp    east     3.6 ns
cfg_req, cfg_write            in     1     clk_cfg    north    11 ns of 20
cfg_addr                      in     8     clk_cfg    north    11 ns of 20
cfg_wdata                     in     32    clk_cfg    north    11 ns of 20
cfg_ack                       out    1     clk_cfg    north    11 ns of 20
cfg_rdata                     out    32    clk_cfg    north    11 ns of 20
scan_en, test_mode            in     1     both       north    40% of the period
scan_in                       in     8     both       north    40% of the period
scan_out                      out    8     both       north    40% of the period
============================  =====  ====  =========  =======  ==========================================

Stave link
~~~~~~~~~~

A stave sample transfers at a rising edge of ``clk_dsp`` where
``stave_valid`` and ``stave_ready`` are both high. ``stave_index``,
``stave_i`` and ``stave_q`` must be stable while ``stave_valid`` is high,
and ``stave_valid`` must not drop before the transfer. A source may drop
``stave_valid`` while ``rst_dsp_n`` is low. ``stave_ready`` does
not depend on ``stave_valid`` in the same cycle. It is low only while
``clk_dsp`` logic is in reset, while the history is cleared after it, while
the active table is invalid, and while the input buffer is full. After the
release of ``rst_dsp_n`` it rises at rising edge ``5 x TAPS + 4`` of
``clk_dsp`` at the earliest (the 44th at ``TAPS`` = 8), which it reaches when
a commit requested during the reset has already made the table valid. At the
line rate a stave sample comes every 9.17 cycles on average. With ``stave_valid``
held high the block takes one every 8 cycles.

Angle port
~~~~~~~~~~

A record transfers at a rising edge of ``clk_dsp`` where ``angle_valid`` and
``angle_ready`` are both high. Records leave in range order, baseline 0 to 18
of each range sample, and ``angle_last`` marks baseline 18. While
``angle_valid`` is high the record does not change, and ``angle_valid``
stays high until the record transfers (a ``clk_dsp`` reset alone drops it).
``angle_valid`` is low while ``clk_dsp`` logic is in reset. Records leave at
most one every 5 cycles. ``angle_ready`` may stay low for any
time. The store then fills with 26 range samples, the issue of baselines
stops, the ring fills and ``stave_ready`` drops. No record is lost.

================  ========================================================
Field             Meaning
================  ========================================================
angle_sin         sine of the arrival angle, Q1.15, saturated
angle_weight      sum of the accepted band weights, 0 to 120, 0 = no echo
angle_residual    weighted mean distance of the candidates from the running
                  estimate, 1/256 turn per LSB, saturated at 255
angle_baseline    baseline number, 0 to 18
angle_last        1 for baseline 18
================  ========================================================

Pass-through bus
~~~~~~~~~~~~~~~~

``bus_out_valid`` and ``bus_out_data`` are ``bus_in_valid`` and
``bus_in_data`` two ``clk_dsp`` cycles later. There is no ready. A word with
``bus_in_valid`` low is not passed on, and ``bus_out_data`` then holds the
last valid word. ``rst_dsp_n`` does not touch the bus. The outputs are
defined two cycles after ``bus_in_valid`` is defined.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request/acknowledge on ``clk_cfg``. The
host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
and keeps them stable until ``cfg_ack`` rises. The block performs one access
at the ``clk_cfg`` edge that first samples ``cfg_req`` high and raises
``cfg_ack`` at that edge, so the host sees it in the cycle after it raised the
request, with ``cfg_rdata`` valid for a read while ``cfg_ack`` is high. The
host then drops ``cfg_req``, and the block drops ``cfg_ack``, with
``cfg_rdata`` going to zero, at the edge that first samples ``cfg_req`` low.
``cfg_rdata`` is zero while ``cfg_ack`` is low. ``cfg_ack``
is low while ``clk_cfg`` logic is in reset, and a request still high when
the reset ends is served then.

Registers
---------

``cfg_addr`` is a word address. Addresses not listed read as zero and ignore
writes. Bits not listed read as zero.

=======  ============  ======  ====================================================
Address  Name          Access  Fields
=======  ============  ======  ====================================================
0x00     CONTROL       W       bit 0 COMMIT, bit 1 SNAPSHOT (write 1 to start)
0x01     STATUS        R       bit 0 COMMIT_BUSY, bit 1 SNAPSHOT_BUSY,
                               bit 2 TABLE_VALID, bit 3 STAVE_ERROR,
                               bit 4 DSP_ACTIVE
0x02     BAND_STEPS    R       band steps issued, at the last snapshot
0x03     FIT_STALLS    R       fit stall cycles, at the last snapshot
0x08+i   STEP i        RW      bits 2:0 BAND, bits 11:8 THRESHOLD,
         (i = 0..7)            bits 31:16 RATIO, of fit step i (step 0 coarsest)
0x20     STAVE_ENABLE  RW      bits 19:0 ENABLE, bit s enables stave s
                               (release 1.3 on, 0xFFFFF after a ``clk_cfg`` reset)
=======  ============  ======  ====================================================

CONTROL reads as zero. Writing 1 to COMMIT starts a commit of the staging
table unless one is busy, and writing 1 to SNAPSHOT starts a counter
snapshot unless one is busy. Both can start with one write. COMMIT_BUSY and
SNAPSHOT_BUSY stay set until their transfer has ended, and also for a few
cycles after a ``clk_cfg`` reset. TABLE_VALID, STAVE_ERROR and DSP_ACTIVE
follow the ``clk_dsp`` side through synchronizers, about three ``clk_cfg``
cycles late. After a ``clk_cfg`` reset they read 0 while COMMIT_BUSY is
still 1. DSP_ACTIVE is 0 while ``clk_dsp`` logic is in reset or clears
the history. BAND_STEPS and FIT_STALLS are undefined until the first snapshot
after power-up.

STAVE_ENABLE exists from release 1.3 on. In earlier releases address 0x20
reads as zero and ignores writes like any other unlisted address. Bit ``s``
enables stave ``s``, and bits 31:20 read as zero. Baseline ``b`` is used only
when staves ``b`` and ``b + 1`` are both enabled. The steps of a baseline that
is not used are not accepted, so its record reads as a baseline without echo
(weight 0, residual 0, the sine of its start estimate). The number, order and
timing of records at the angle port do not change. A disabled stave is still
taken at the stave link, framed and checked, and its framing errors still set
STAVE_ERROR. With every stave enabled the block behaves exactly as release
1.2.

STAVE_ENABLE belongs to the staging table. Its writes follow the rules of
the STEP registers, and a COMMIT copies it into the active table together
with the steps, so the enables never change within a range sample. Like the
STEP registers it takes no reset, but it loads 0xFFFFF (every stave enabled)
in the first ``clk_cfg`` cycle after a ``clk_cfg`` reset ends, and a read
served in that cycle already returns 0xFFFFF. A ``clk_dsp`` reset does not
touch it. After a ``clk_cfg`` reset, software must write
STAVE_ENABLE again before its next COMMIT, because the STEP registers keep
their values through that reset and a COMMIT repeated without the write
installs 0xFFFFF.

A typical start-up writes STEP 0 to 7 (and STAVE_ENABLE from release 1.3),
writes COMMIT, polls STATUS until COMMIT_BUSY is 0 and TABLE_VALID is 1, and
then lets stave samples flow.

Requests on one resource
------------------------

==================================================  ===================================================
Requests that meet                                  Outcome
==================================================  ===================================================
Seed read, record write and readout on one          The seed read goes first, the write waits one cycle
angle-store macro in one cycle                      in a one-record buffer, readout takes the next
                                                    free cycle. The order of records at the angle port
                                                    does not change.
Filter bank wants a ring slot that is still         The filter bank waits until baseline ``b`` (and
unread                                              ``b - 1``) have read it. ``stave_ready`` may drop.
                                                    No band output is lost or overwritten.
History reads and the new sample's write            At most two accesses per macro in one cycle, on
                                                    different words. The write takes the port and word
                                                    that branch 0 does not read.
Register access during a commit                     Reads return the staging table, so a read of
                                                    STAVE_ENABLE gives the staged enables, not those
                                                    in use. Writes to STEP registers and STAVE_ENABLE
                                                    are acknowledged and ignored while COMMIT_BUSY
                                                    is 1. A second COMMIT is ignored.
A commit while an earlier one is pending            The later table replaces the earlier one in the
                                                    idle copy, once no baseline still reads that copy.
                                                    Range samples use the old table or the later one,
                                                    never a mix within a sample. The enables go with
                                                    their table.
Register access while ``clk_dsp`` logic is in       Every register can be read and written. A COMMIT
reset                                               or SNAPSHOT request stays busy until the ``clk_dsp``
                                                    reset has ended, and is then served.
Counter read during a snapshot                      Returns the previous snapshot or the new one. Read
                                                    after SNAPSHOT_BUSY is 0 to get the new one.
``cfg_req`` and ``rst_cfg_n`` release in one cycle  The request is served in the first cycles after the
                                                    reset ends.
``clk_cfg`` reset during traffic or a commit        A commit in progress is captured with the staging
                                                    table as it stood before the reset, or not at all.
                                                    From release 1.3, STAVE_ENABLE reloads 0xFFFFF
                                                    only after the reset, when the commit request has
                                                    been low for at least 60 ns, so no capture sees
                                                    the reload. Writes to the staging table are
                                                    ignored while COMMIT_BUSY is still 1 after the
                                                    reset. Software waits for COMMIT_BUSY = 0, writes
                                                    STAVE_ENABLE and then repeats the COMMIT.
==================================================  ===================================================
