.. ============================================================================
.. interface.rst   Ports, register ring and resets
.. ============================================================================

=====================================
Sardine-CHE ports and register ring
=====================================

1 Ports
=======

The ports are grouped by interface in the following table. Each port name
starts with its interface's prefix. Delays are the budgets that the
neighbouring blocks leave, counted from the mean clock arrival at the
block's registers.

=================  =====  =======================================  ============  ============================
Interface          Edge   Ports                                    Clock         Budget (ns)
=================  =====  =======================================  ============  ============================
Core clock, reset  west   ``clk``, ``rst_n``
FFT input          west   ``fft_valid``, ``fft_re[9:0]``,          ``clk``       input 4.9
                          ``fft_im[9:0]``, ``fft_branch``,
                          ``fft_index[10:0]``, ``fft_sym_start``
Demapper output    east   ``dmp_valid``, ``dmp_re[11:0]``,         ``clk``       output 5.5
                          ``dmp_im[11:0]``, ``dmp_csi[7:0]``,
                          ``dmp_index[10:0]``
Pass-through in    north  ``llr_in[135:0]``                        ``clk``       input 6.1
Pass-through out   south  ``llr_out[135:0]``                       ``clk``       output 6.1
Ring clock, reset  north  ``clk_ring``, ``rst_ring_n``
Register ring      north  ``ring_sdi``, ``ring_shift``,            ``clk_ring``  16 both ways
                          ``ring_update``, ``ring_capture``,
                          ``ring_sdo``
Scan               north  ``scan_en``, ``scan_mode``,              shift         16 both ways
                          ``scan_in[7:0]``, ``scan_out[7:0]``
=================  =====  =======================================  ============  ============================

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output
carries 15 fF. The FFT input follows the rules of the specification,
section 6.1. ``llr_out`` equals ``llr_in`` two ``clk`` cycles earlier, and
the block does not look at its contents. All ports except ``rst_n`` and
``rst_ring_n`` are sampled on or launched from the rising edge.

2 Register ring
===============

2.1 Chain
---------

The ring is a 52-bit shift register on ``clk_ring``. While ``ring_shift``
is high it shifts one bit per cycle, from ``ring_sdi`` into bit 51 and
from bit 0 out on ``ring_sdo``, so the bit shifted in first ends in bit 0
after 52 shifts. ``ring_sdo`` is bit 0 of the chain at all times.

2.2 Fields
----------

The chain holds the configuration fields and the status of the following
table. Status bits are read-only: an update ignores them.

=========  ===================  =====  ==========================================================
Bits       Field                Reset  Meaning
=========  ===================  =====  ==========================================================
0          ``enable``           0      1: the block tracks; 0: disabled and idle
1          ``fft_size``         0      0: 1K, 1: 2K
4:2        ``pilot_pattern``    0      0 to 7: PP1 to PP8
16:5       ``l_data``           0      data symbols in a T2 frame, 1 to 4095
17         ``closing``          0      1: the frame ends with a frame-closing symbol
19:18      ``constellation``    0      0: QPSK, 1: 16-QAM, 2 and 3: 64-QAM
23:20      ``alpha``            0      channel gain of the update, in sixteenths
27:24      ``beta``             0      slope gain of the update
31:28      ``csi_shift``        0      right shift of the combined energy for ``dmp_csi``
35:32      ``reserved``         0      ``che``: kept, read back; ``che-eco``: erasure threshold
36         ``stream_error``     0      sticky: a stream error was seen (status)
37         ``lock_lost``        0      sticky: the lock was dropped (status)
38         ``locked``           0      the frame position is known (status)
39         ``acquired``         0      the channel has been acquired (status)
51:40      ``symbol``           0      ``l`` of the last symbol started, modulo 4096 (status)
=========  ===================  =====  ==========================================================

``l_data`` does not count the frame-closing symbol. EN 302 755's
``L_data`` (the L1 field ``NUM_DATA_SYMBOLS``) counts it as the frame's
last data symbol, so with ``closing`` set a host writes that field less 1.
``symbol`` reads 0 while the block searches, and ``N_P2`` from the lock
until the next symbol start.

``reserved`` passes through the received and active copies like every
other field and is read back by a capture, so that a later revision can
give it a meaning without changing the ring.

The revision ``che-eco`` reads it as the erasure threshold of the channel
write, in eighths of a grid unit, with 0 skipping nothing (*Sardine-CHE
channel tracker specification*, section 14). The field keeps its place in
the chain, the holding register and the capture word, so both revisions
share this field map and a host that writes 0 sees no difference.

2.3 Update
----------

A one-cycle ``ring_update`` pulse copies chain bits 35:0 into a holding
register on the ring side, which has no reset, and raises a request. The
core synchronizes the request, copies the holding register into its
received configuration, and raises an acknowledge. The ring side drops the
request on the synchronized acknowledge, and the core drops the
acknowledge when it sees the request low. The core loads only on a rising
request seen after it has seen the request low since its last reset.

The chain may shift again in the cycle after ``ring_update``, because the
core copies from the holding register. The next ``ring_update`` must wait
10 ``clk_ring`` cycles, the longest round trip of the handshake with both
clocks at their rated frequencies. An earlier one may be taken or
ignored (section 5). A ring reset
ends this wait (section 3.3).

2.4 Capture
-----------

A one-cycle ``ring_capture`` pulse raises a second request. On its
synchronized rising edge the core copies the status and the active
configuration into a capture register, clears the sticky status bits that
it copied (a bit set again in the same cycle stays set), and raises the
capture acknowledge. The ring side loads the whole chain from the capture
register on the synchronized acknowledge and drops the request. The chain
must not shift for 10 ``clk_ring`` cycles after ``ring_capture``, and the
next capture must wait as long.

``ring_update`` and ``ring_capture`` in the same cycle run both
handshakes. The update takes the chain as it was before the capture loads
it.

2.5 Taking effect
-----------------

A received configuration becomes active at the next accepted
``fft_sym_start`` that finds the pipeline empty (specification, section
6.5). A capture reads the active configuration, so a host that reads back
after the next symbol start sees what was applied.

3 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. Each side's handshake logic returns to idle
in its own reset, and no reset alone produces a load or a capture.

3.1 Core reset alone
--------------------

``rst_n`` low returns the received and active configurations, the capture
register, the status, the frame search and the whole datapath to their
reset values, so the block is disabled. FFT samples are dropped while it
lasts and until an update enables the block again. ``llr_out`` keeps
following ``llr_in`` two cycles later, since the pass-through has no reset.
The ring chain and the ring side's handshake are left alone.

An update whose request is high when the core leaves reset is acknowledged
without a load, so it is discarded, and the host must repeat it. A capture
in the same position is acknowledged from the capture register's reset
values, so the host reads the reset status and configuration. A capture whose
chain load meets the start of a core reset can return a mix of captured
and reset bits, and the host repeats it.

3.2 Ring reset alone
--------------------

``rst_ring_n`` low clears the chain and both ring-side requests, and
ignores ``ring_shift``, ``ring_update`` and ``ring_capture`` while it lasts.
The core keeps running on its active configuration. An update already
requested may complete or be lost, and when it completes it loads the
holding register, that is what was shifted in before ``ring_update``,
never a cleared chain. A capture cut by a ring reset is lost.

3.3 First cycle after reset
---------------------------

The first ``fft_sym_start`` that the block can accept comes in the cycle
after the core reset synchronizer releases, which is the third rising edge
of ``clk`` after ``rst_n`` rises, provided an update has enabled the block.
A ``ring_shift``, ``ring_update`` or ``ring_capture`` is taken from the
third rising edge of ``clk_ring`` after ``rst_ring_n`` rises, or from the
first with ``scan_mode`` high, where the reset port acts directly. The
chain reads as zeros until it is shifted or loaded.

A ring reset ends both handshakes on the ring side, and the wait of
sections 2.3 and 2.4 does not run on across it. The first ``ring_update``
or ``ring_capture`` after a ring reset may come on the first edge that
takes ring inputs, and it is taken and completes like any other, even when
the reset cut a handshake. With ``scan_mode`` high, ``rst_ring_n`` must
then stay low for at least two ``clk`` periods, so that the core sees the
cut request fall. Both cases assume the clocks at their rated frequencies.

4 Scan
======

Every register is a scan flip-flop. There are eight chains, seven on
``clk`` of balanced length and one on ``clk_ring``. ``scan_en`` high shifts
the chains from ``scan_in`` to ``scan_out``. ``scan_mode`` high lets the
reset ports act directly, bypassing the reset synchronizers, and holds the
clock gates open with ``scan_en``. In functional use both are 0.

5 Where requests meet
=====================

The following cases have a defined outcome.

=======================================  =============================================================
Case                                     Outcome
=======================================  =============================================================
Read and write of one memory address     A carrier's write request trails its read request by 50
                                         cycles.
A symbol's write and the next symbol's   The next symbol reads the new word if it starts 50 or more
read of the same word                    cycles after the first (at exactly 50 the written word is
                                         forwarded), and the earlier word if 49 or less
                                         (specification, section 8).
Read and write of different words in     Both proceed. Carrier ``k`` is read while carrier ``k - 25``
one bank in one cycle                    is written, all through a burst.
A symbol's write and the next symbol's   The next symbol's write comes later, at least two cycles
write of the same word                   apart, and its word stays.
A skipped write (``che-eco``) and the    No write is requested, so nothing is forwarded at 50 cycles,
next symbol's read of the same word      and the next symbol reads the word kept from before
                                         (specification, section 14.1).
Writes of two symbols to one bank        Never in one cycle: every write comes in cycle 51 of its
                                         carrier.
Update while a handshake runs            Ignored.
Update and capture in the same cycle     Both run; the update takes the chain before the capture.
Update received in mid-burst             Held until the next symbol start with an empty pipeline,
                                         from cycle 56 after the last accepted pair (specification,
                                         section 6.5).
Two updates before a symbol start        The later one is applied.
Capture during an update                 Reads the active configuration, not the received one.
Sticky status set during a capture       Stays set, and is read by the next capture.
Core reset during an update              Discarded; the core stays disabled.
Ring reset during an update              Completes with the holding register, or is lost.
Update or capture after a ring reset     Taken on the first edge that takes ring inputs
                                         (section 3.3).
=======================================  =============================================================
