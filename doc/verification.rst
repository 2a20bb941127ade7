.. ============================================================================
.. verification.rst   Bench, reference model and runs
.. ============================================================================

==================================
Sardine-CHE verification
==================================

1 Approach
==========

The block is checked bit for bit against a reference model written from
the specification alone. A generator sends DVB-T2-like frames through a
two-branch fading channel, feeds them to the model and writes the
stimulus and the expected output of every bench run. The bench plays
these vectors through the RTL and compares every cell, every register
ring read and the pass-through bus. Separate model tests judge the
algorithm's quality on the same channel, independently of the RTL.

=========================  ==================================================
File                       Content
=========================  ==================================================
``model/che_model.py``     Reference model, standard library only
``model/channel.py``       Frames, channel, noise and quantization
``model/gen_cases.py``     Writes and checks the vectors of every run
``model/grid_rates.py``    Margins of the grid test, run outside CI
``tests/cases/<run>/``     ``stim.txt`` and ``cells.txt`` of one run
``tb/che_tb.sv``           Self-checking top-level bench ``che_tb``
``tests/test_model.py``    Model quality and vector checks
=========================  ==================================================

2 Bench
=======

2.1 Structure
-------------

``che_tb`` instantiates ``che`` as ``dut`` with its default parameters and
touches only its ports. ``clk`` takes its period from ``+period_ns``
(12.152 ns by default) and ``clk_ring`` runs at 40 ns with an unrelated
phase. Both resets are low at the start of every run, and the first
capture comes in the first ring cycle after the ring reset ends.
``scan_en`` stays low, and ``scan_mode`` is high only around the ring
reset of the ``Z`` command. The run
name comes
from ``+test=<run>``, and the bench reads ``tests/cases/<run>/stim.txt``
and ``cells.txt`` from the project root.

One process plays the stimulus file. FFT samples change one nanosecond
after the falling edge of ``clk`` and ring inputs on the falling edge of
``clk_ring``, so every sample meets a rising edge with half a period of
margin. Ring operations inside a burst run in forked processes, so the
stream keeps its cadence while the ring shifts, updates, captures or
resets.

Outputs are sampled on the falling edge of ``clk``. The following checks
run in every cycle of every run.

=========================  ==================================================
Check                      Rule
=========================  ==================================================
Cells                      Each ``dmp_valid`` cycle is compared with the
                           next line of ``cells.txt``, index, both parts and
                           CSI. A cell left over at the end is a miss.
Idle outputs               ``dmp_re``, ``dmp_im``, ``dmp_csi`` and
                           ``dmp_index`` are 0 while ``dmp_valid`` is low.
Latency                    Every cell leaves exactly 13 + 2 * ``ICI_TAPS``
                           cycles after its branch 0 sample, with the taps of
                           the stimulus header.
Pass-through               ``llr_out`` equals the random ``llr_in`` of two
                           cycles earlier, through both resets.
Ring reads                 Each read of the 52-bit chain is compared with
                           the model's status and configuration under a
                           mask.
Watchdog                   A run that outlasts its cycle budget stops with
                           ``$fatal``.
=========================  ==================================================

A miss prints ``BENCH FAIL`` and raises ``$error``, which stops the run at
the first miss unless the simulator's error limit is raised. A run that
ends without a miss prints a summary, ``FIGURE latency_cycles N`` and, in
the workload run, ``FIGURE cycles_per_pair N``, and its last line is
``BENCH PASS``. The throughput figure divides the cycles between the first
and last cell of each symbol by the carriers between them.

2.2 Building and running
------------------------

The bench is built once from ``tb/che_tb.sv``, ``tb/models/*.v``,
``rtl/*.sv`` and the kit's ``primitives.v`` and ``sky130_fd_sc_hd.v``,
which supply ``sky130_fd_sc_hd__sdlclkp``. The kit's cell library needs
``FUNCTIONAL`` defined and ``UNIT_DELAY`` defined empty. Each run then
starts from the project root with ``+test=<run>`` and the clock period.

The simulator prints its own report after the last line of the bench. The
bench therefore ends by stopping its clocks rather than through
``$finish``, and ``+verilator+quiet`` in each run's plusargs drops the
report, so that ``BENCH PASS`` is the last line.

2.3 Vector files
----------------

Every vector file starts with a line naming ``model/gen_cases.py``, and
``python3 model/gen_cases.py --check`` compares the stored files with a
fresh generation. The stimulus file has one command per line.

=======================  ====================================================
Command                  Action
=======================  ====================================================
``V taps latency max``   Header with the taps, latency and cycle budget
``M burst l kind``       Marks a burst for the messages
``S n first``            Plays the next ``n`` pair lines from ``first`` on
``C v b index s re im``  Plays one raw cycle, for malformed streams
``I n``                  Idles the stream for ``n`` cycles
``U word``               Shifts a configuration in, pulses ``ring_update``
``L word``               Shifts a configuration in only
``P``, ``B``             Pulses ``ring_update``, or it and ``ring_capture``
``N bit``                Shifts one bit
``W n``, ``T ns``        Waits ring cycles or nanoseconds
``K first second mask``  Captures, waits 10 ring cycles, reads and compares
``k first second mask``  As ``K``, timed so that the stream error of the
                         next sample meets the capture's load
``X first second mask``  Reads the chain as it stands, shifting a word in
``R n``                  Core reset, timed so the next sample meets the
                         third rising edge after release
``r n ns``               Core reset in a forked process
``p ns what``            Update, capture or both in a forked process
``Q n``, ``q n word``    Ring reset, then the first ring cycle after it
``Y ns n``               Update pulse with a ring reset ``ns`` after it
``Z ns width``           As ``Y`` with ``scan_mode`` high and a reset of
                         ``width`` ns, then an update pulse on the first
                         rising edge after release
``E``                    End of the run
=======================  ====================================================

A ring read passes when it matches either expected word under the mask.
The two words differ only where the interface leaves the outcome open,
and the bench then reports which outcome it saw.

3 Runs
======

All runs use 1K mode with short frames where the case allows, and the
bursts are separated by 64 idle cycles, longer than the 56-cycle rule of
specification section 6.5. The closer bursts of ``config_update``,
``stream_errors`` and ``long_echo``, the 40 idle cycles of ``echo_paths``
and the symbols that the next symbol start cuts in ``config_update`` and
``pilot_map`` are the exception.
While the block searches, a run may jump the stream, for example to the
last P2 symbols of a frame, which the searching block cannot tell from a
complete stream.

``patterns``, ``resets``, ``config_update`` and ``stream_errors`` each
hold two parts with streams of their own, and ``lock`` holds three. Each
part after the first begins with a core reset of 8 ``clk`` cycles, then a
ring reset of 2 ring cycles, and a ring read of the reset values.
``pilot_map`` changes from 1K to 2K on a stream of its own without a
reset, as ``size_change`` changes size.

The following table lists the runs. Lengths are the simulated ``clk``
cycles and the processor time of a full run.

================  ============================================================  ========  ========  ========  =======
Run               Covers                                                        Bursts    Cells     Cycles    Time
================  ============================================================  ========  ========  ========  =======
workload          2K, PP7, 64-QAM, three frames sustained, reset values,        36        30,208    127,043   1.0 s
                  lock and acquisition status, throughput figure
patterns          PP1 to PP4, QPSK, 16-QAM and 64-QAM, closing symbol with      221       106,373   400,411   4.3 s
                  PP2 and PP4, restart on each pattern change. Then PP5 to
                  PP8, P2 symbols whose L1 cells are 64-QAM, 16-QAM and
                  QPSK under another data constellation (case d), a
                  clipped data symbol, a last P2 symbol with full-scale
                  turning pilots, data pilots whose gradient lies just
                  below the clamp
resets            Core reset in mid-burst with the handshake idle, with an      95        34,728    178,676   1.7 s
                  update and a capture pending (case b), and after an update
                  was acknowledged, symbol start in the first cycle after
                  release, update just after release, relock. Then ring
                  reset in mid-burst with reload from its first cycle, ring
                  reset 15 ns (case c) and 70 ns after an update, ring
                  reset after the ring side saw an update's acknowledge with
                  the next update in the first ring cycle after release,
                  relock, and the same with ``scan_mode`` high and a 30 ns
                  reset between two ring edges
lock              Enable during the data symbols with PP1 and a closing         153       50,220    294,346   \-
                  symbol (case a), missing P2 symbol, drop, sticky
                  ``lock_lost`` read and cleared, relock. Then 1K, PP1,
                  QPSK, a closing symbol that shows the grid, enabled at
                  the last P2 symbols. The last P2 symbol of frame 0
                  carries a data symbol's samples, so the block locks one
                  symbol early and acquires on the closing symbol. The
                  stream's last P2 symbol then falls at ``l = N_P2``, shows
                  the grid there in frames 1 and 2 and drops the lock in
                  frame 3 with ``lock_lost``, and the block locks again at
                  ``l = 16`` in frame 4. Then 2K, PP2, a stream frame of 9
                  symbols with ``L_DATA`` 1 and the block set to ``L_DATA``
                  10, which locks at the true position, and the fourth of
                  the next stream frame's P2 symbols, data symbols to the
                  block, drops the lock with ``lock_lost``
size_change       1K to 2K and back to 1K with search and acquisition restart   60        31,828    133,534   1.3 s
config_update     Update received in mid-burst, two updates before a symbol     108       125,896   404,275   \-
                  start, update during a running handshake, update and
                  capture in one cycle, disable and enable again, an
                  update waiting through starts 42 and 55 cycles after the
                  last pair and applied at 56. Then 1K, PP1, 64-QAM, one
                  still path without noise, a frame of 2,700 data symbols
                  and a closing symbol: lock, the symbols up to
                  acquisition cut after eight pairs, a frame after
                  acquisition whose P2 symbols and first 16 data symbols are
                  whole and whose other data symbols are cut on a pilot by
                  the next start, with ``alpha`` 2 to 8 and ``beta`` 0 to 4 in
                  13 settings, then the next P2 symbol: every chip of the
                  frame sequence and 93 symbols beyond it
stream_errors     Every error of specification section 6.1 while searching,     268       73,258    482,405   3.6 s
                  an error in the last P2 symbol, errors after acquisition
                  with the rest of the symbol dropped, sticky
                  ``stream_error`` read and cleared, two acquisition
                  symbols cut, 1K P2 symbols cut after acquisition by
                  errors and by correct starts. Then a short-delay channel,
                  so the grid sum A is nearly real: a start whose branch 1
                  sample is wrong ending a grid run; after acquisition a
                  start right after a branch 0 sample and a start with a
                  wrong branch 1 sample, ``l`` slipping by two until the
                  block's last P2 symbols, data symbols of the stream,
                  drop the lock; ``stream_error`` set in
                  the cycle of a capture's load. Close bursts: the last
                  data symbol followed at once by a P2 symbol, the last P2
                  symbol followed after 0, 3 and 4 idle cycles while
                  searching, a dropped start after 2 and 3, an acquisition
                  symbol followed after 1
grid_test         Grid test on made-up pilot-only symbols: the grid sum A on    23        1,136     44,189    0.8 s
                  branch 0 alone with branch 1 as strong without it, whose C
                  cancels that of branch 0, and a symbol with carriers 0
                  and 300 alone after a strong last pilot, each deciding
                  the lock while the gap test misses it. Then three P2
                  symbols of three equal paths with ``32*E`` just below
                  ``B``, equal to it and just above, which A and C miss,
                  each deciding a search after a restart
long_echo         2K, PP1, QPSK, two equal paths at 0 and a quarter of the      81        64,144    287,086   2.1 s
                  useful symbol time: lock, acquisition, and the P2 symbols
                  of that frame and the next. Then 2K with a closing symbol
                  on the three-path channel: P2 symbols cut after
                  acquisition by errors and by correct starts, an
                  acquisition symbol cut, the last P2 symbol cut after 100
                  pairs, data symbols starting 49, 50 and 51 cycles after
                  a cut one
echo_paths        QPSK, one data symbol a frame, ``alpha`` 4 and ``beta`` 1,    156       78,996    366,484   4.2 s
                  40 idle cycles between bursts, paths of random phase
                  without noise or Doppler. Two paths of amplitude 0.5 at 0
                  and a sixth of the useful symbol time in 1K with PP4 and
                  2K with PP7, where the grid sum A vanishes and C finds the
                  frame. Then three paths of amplitude 0.4 at 0, ``Tu/9``
                  and ``2Tu/9`` in 1K with PP2 and 2K with PP5, where A and
                  C vanish and the gap test finds the frame. Each: three
                  frames from the first P2 symbol, lock at the first data
                  symbol, acquisition at the next ``l = 0``, a cell for
                  every non-pilot carrier after it
pilot_map         PP1 to PP5 in 1K with four data symbols and a closing         216       156,520   554,137   3.8 s
                  symbol, QPSK, 16-QAM and 64-QAM in turn: for each pattern
                  lock, the symbols up to acquisition cut after eight pairs,
                  and a frame after acquisition with the continual pilots of
                  its size and pattern, every phase of ``l mod Dy`` and the
                  frame-closing pilots, ``Kmax - 1`` with PP4 and PP5. Then
                  the same in 2K with PP1 to PP5 and PP7, the frame-closing
                  pilot at ``Kmax - 1`` with PP7
chance_grid       1K, PP2, QPSK, ``alpha`` 4 and ``beta`` 1, the three-path     60        20,680    107,975   \-
                  channel at 30 dB. Searching, a lone data symbol whose random
                  data and noise show the grid by A, then two data symbols of
                  clipped samples whose ``E`` reaches ``2**25``, neither
                  locking. After lock and acquisition, a chance grid on the
                  second data symbol of a frame, the lock kept and every cell
                  of the next 18 symbols sent
================  ============================================================  ========  ========  ========  =======

The runs are started with ``+test=<run> +verilator+quiet`` followed by
the clock period. The cycles are those of each run's bench summary, which
follow from the stimulus alone, and the cells those that the generator
writes. The times are the user and system time of each run on commit
76dc430, built at one tap as ``make bench-taps`` builds it and started by
hand one after another under a load average of about 6, 25.0 s for the
twelve runs of that commit. ``echo_paths`` was timed on the RTL of commit
5d11352, whose verdict has no gap test and so misses its three-path part,
with the simulator's error limit raised so that the whole stimulus
played.
``grid_test`` was timed on the RTL of commit 68732da under a load average
of about 14. The times were taken on the vectors of those commits. The
lock rule of specification section 5.6 added symbols to several runs,
which have since grown by up to 14% in cycles (``grid_test``).
``chance_grid``, and ``lock`` and ``config_update`` in their present
form, have not been timed on that build. On the RTL of commit 8246a0b,
built the same way and started one after another on one processor under
a load average of about 3, the twelve runs took 34.2 s of user and system
time, of which ``pilot_map`` took 6.0 s and ``config_update`` 3.9 s.

Built the same way on copies of the RTL with the lock rule at 2 and 3
taps, with vectors written for those taps, the bench passed all twelve
runs at both, with a latency of 17 and 19 cycles and 2.000 cycles per pair
in ``workload``.

The errors after acquisition cut data symbols. Each cut falls just after
a pilot, so every cell before it has both neighbours (specification
section 4.5).

``stream_errors`` also cuts 1K P2 symbols after acquisition, so that the
carriers whose window holds a pilot that never arrived are not written
(specification section 4.8). Errors stop them after 100, 600 and 850
carriers, and correct starts after whole pairs stop them after 20, 30,
427 and 845 carriers. After a start, the next P2 symbol's pilots fill the
newest entries of the pilot history, so the check rests on the mark of
each entry. The start after 20 carriers comes 40 cycles after the cut
symbol's start, so the next symbol reads the earlier word of the pilots
that the cut symbol wrote. Two acquisition symbols are cut, one by an
error after 400 carriers and one by a start after 500 in the next frame.
After each the block stays locked and unacquired and sends nothing, and
the l = 0 symbol of the frame after the second cut acquires it
(specification section 6.3).

The 2K cuts close ``long_echo``. After the long-echo frames the run
switches to 2K with a closing symbol and a stream of its own through the
three-path channel of the other runs. Under the long echo the cell of
carrier 13 after the start at ``D`` = 50 below is the same from either
word, and the generator's check would fail. Errors stop P2 symbols after
1,000 and 1,201 carriers, and correct starts after 25 and 1,699
carriers. The start after 25 carriers comes 50 cycles after the cut
symbol's start, where the memory forwards the written word
(specification section 8). After a restart the acquisition symbol is cut
after 100 pairs by a correct start, and the block stays locked,
unacquired and silent until the next frame's ``l = 0`` symbol acquires
it. In that frame the last P2 symbol is cut after 100 pairs by a correct
start. Carriers 91 to 98 lack pilot 102 of their window and keep the
words of the symbol before, which the next data symbol reads and sends.
Three data symbols then start 49, 50 and 51 cycles after a cut data
symbol, so that every read of a carrier that the cut symbol wrote comes
one cycle before, in the cycle of, or one cycle after the write
(specification section 8). The first cut symbol takes 16 pairs and is
followed after 17 idle cycles. The other two take 25 pairs and are
followed at once or after one idle cycle. Every cut ends on a scattered
pilot.

The generator keeps these cases only where a variant of the model that
breaks the rule changes every cell that reads the words concerned, and
stops with an error otherwise. For the cut P2 symbol the variant writes
the kept carriers with the missing pilots as 0, and all 6 cells of
carriers 91 to 98 in the next symbol change. For the close starts the
variant returns the other word wherever a read meets a write of its
carrier within one cycle, and all 10, 21 and 21 cells that read the cut
symbol's words change.

The last frame of ``config_update`` receives an update in the middle of
its last P2 symbol, with ``csi_shift`` 7, ``alpha`` 10 and ``beta`` 12,
and then idles for 40, 53 and 54 cycles between bursts. The next three
symbols therefore start 42, 55 and 56 cycles after the branch 0 sample of
the last pair, and the update waits through the first two starts and
applies at the third (specification section 6.5). The generator moves
each of these starts across the rule by one cycle on copies of the model,
and stops with an error unless cells change. They change in 2,242, 1,359
and 780 cells.

Each of the following edits of a copy of the RTL was built at one tap
and run by hand, and made the run named fail. The two edits of
``che_input`` were made on commit 8a25564. The other two were made again
on commit 5922ca2, which has the shared update unit and the vectors of
this section. The bench stops at its first miss. With the simulator's error limit
raised, the last column counts the misses of the new case. Without the
forwarding ``stream_errors`` passes, since none of its starts comes 50
cycles after a cut symbol.

================================  ==============  ========================  ==================
Edit                              Run             First miss                New case
================================  ==============  ========================  ==================
No forwarding of the written      long_echo       burst 31, 2K P2 symbol    burst 68, 50
word (``che_chan_mem``)                           50 cycles after a cut     cycles, 22 cells
                                                  one
Pipeline empty from cycle 55      config_update   burst 60, start at 55     the same
(``che_input``)
Pipeline empty from cycle 57      config_update   burst 61, start at 56     the same
P2 write enable without the       stream_errors   burst 134, after a 1K P2  ``long_echo`` burst
window check (``che_update``)                     symbol cut after 100      58, 9 cells
                                                  pairs
================================  ==============  ========================  ==================

The following table gives sign-off's function checks. Runs ``bench-2``,
``mutants-2`` and ``eco-bench-1`` are on commit 5922ca2, the last on the
revision che-eco. Run ``gatesim-1`` is on commit 8a25564 and took the
synthesized and routed netlists of the clean build of release 1.0. It was
not repeated on commit 5922ca2.

=====================  ============  ===================================  ===========
Check                  Run           Result                               Time
=====================  ============  ===================================  ===========
Lock and design        bench-2       pass                                 4 s
Bench, twelve runs     bench-2       16 of 16 items pass                  30 s
Bench of che-eco       eco-bench-1   16 of 16 items pass                  67 s
Gate simulation        gatesim-1     24 of 24 items pass, four starts     979 s
                                     on each netlist
Mutants                mutants-2     30 of 30, and 18 of 20 in control,   890 s
                                     none stopped
=====================  ============  ===================================  ===========

The mutant check stops each run of a mutant after 10 s of processor time
and counts a stopped run as caught. On commit 8a25564 ``stream_errors``
took about 5.6 s on the check's own build without a mutant and 9.8 to
10.3 s with one switched on, and six control verdicts of run
``mutants-1`` were such stops, so its 2K cases were moved to
``long_echo``. The following table gives the processor time of the four
longest runs on the RTL of commit 8246a0b, built as in section 3, under a
load average of about 3. None was timed on the mutant check's own build.
``pilot_map`` comes closest to the 10 s stop, and ``config_update``, the
fifth, took 3.9 s.

===============  ===============
Run              Processor time
===============  ===============
pilot_map        6.0 s
stream_errors    4.5 s
patterns         4.2 s
echo_paths       4.0 s
===============  ===============

Run ``mutants-2`` stopped no run, and every mutant that it counts as
caught fails a run with a miss. The mutants that ``mutants-1`` stopped
in ``stream_errors`` now fail its second part (the operand stage left out
of ``verdict_pending``, and the pending term of the stream error check
stuck at 0) or ``grid_test`` (``grid_pilot`` stuck at 0 and at 1), or are
the known survivor ``active_cycles`` without reset, or were proved
equivalent (the bypass word loaded in every cycle). The two survivors of
``mutants-2`` are the known ones of section 7, ``sym_open`` and
``active_cycles`` without reset (mutants 95 and 99 of its draw), and two
more control mutants were proved equivalent and replaced.

The last frames of ``patterns`` drive the update into its clamps. A
data symbol with every sample clipped on both axes, as by an impulse,
gives gradients beyond the 16 bits of specification section 4.7 in both
branches. The last P2 symbol of the next frame has its pilots at full
scale on both axes, turning by a quarter turn from pilot to pilot in
branch 0 and by a half turn in branch 1, like a strong path whose corners
the converter clips. The carriers between them interpolate beyond 511 and
below -512 in both parts, and the slope update of specification section
4.8 saturates both ways. In the first data symbol after it, each pilot
that the next symbol sends as data takes samples chosen on the model's
stored words. The branch 0 gradient's imaginary part then rounds to
32,640 to 32,725, where the channel step is one below its value at the
clamp, and the next symbol's CSI stays below saturation and shows that
step.

The timed capture waits for a ring edge at least 1 ns clear of the next
``clk`` edge and plays the next sample at that ``clk`` edge. Its stream
error then sets the sticky bit in the cycle in which the capture loads, so
the capture reads the bit as it was and the next capture reads it set.

``echo_paths`` first sends each branch through two paths of amplitude
0.5 (64 sample LSB) at delay 0 and a sixth of the useful symbol time, 171
samples in 1K and 341 in 2K, with random phases. Its P2 symbols then give
``4 * (|Ar| + |Ai|)`` of at most 0.011 ``B`` and ``4 * (|Cr| + |Ci|)`` of at
least 3.72 ``B`` (specification section 5.5), so only ``C`` finds the
frame among the correlations. The second part takes a stream of its own
through three paths of amplitude 0.4 (51 sample LSB) at 0, ``Tu/9`` and
``2Tu/9``, 0, 114 and 228 samples in 1K and 0, 228 and 455 in 2K. Its P2
symbols give ``4 * max(|Ar| + |Ai|, |Cr| + |Ci|)`` of 0.085 ``B`` in 1K and
0.039 ``B`` in 2K, and ``32*E`` of 0.020 and 0.018 ``B``, so only the gap
test finds the frame. The size change between the parts restarts the
search. The generator stops with an error unless A and C alone miss the
grid in every P2 symbol of the second part, and unless, in every part,
the block locks at the first data symbol of the first frame, acquires at
the first P2 symbol of the second, sends a cell for every non-pilot
carrier of every later symbol and decides every cell of the data symbols
right. On the RTL of commit 5d11352, whose verdict has no gap test, the
run fails at its fourth ring read, after burst 129, which reads the block
unlocked (``0000061400025`` against ``010c061400025``). With the
simulator's error limit raised it also fails the fifth ring read, after
burst 156, and misses the first cell expected, that of carrier 1 in burst
97. The other eleven runs pass on that RTL with the vectors of that
commit.

Each crafted symbol of ``grid_test`` is meant to give a set result in
each of the two grid tests, and the generator stops with an error unless
it does. The pilots of the two symbols that carry the grid on branch 0
alone are moved by 90 on both axes in random directions, which gives
``32*E`` of 1.09 ``B`` while ``4 * (|Ar| + |Ai|)`` stays at 1.44 ``B``.
The quiet symbol holds a second lone pilot at carrier 300, which gives
``32*E`` of 1.55 ``B``. The strong symbol shows the grid in both tests.

The last part of ``grid_test`` holds the gap test at its threshold. The
generator takes a P2 symbol of the three equal paths of ``echo_paths``,
moves its pilots by 37 on both axes in random directions, and then moves
single pilots by one step until ``32*E - B`` lies in -32 to -1, then at 0
and then in 1 to 31. The three symbols have ``E`` of 204,612 and ``B`` of
about 6.5 million, and ``4 * max(|Ar| + |Ai|, |Cr| + |Ci|)`` of 0.15
``B``. After a restart and one P2 symbol, the one below the threshold is
sent ahead of the quiet symbol and the other two after the strong one,
and a ring read after each pair shows whether the block locked. An ``E``
one too high turns the verdict of the first, and an ``E`` one too low or
a grid at ``32*E = B`` turns that of the second or third.

Each of the following edits of a copy of the pilot sequencer of commit
68732da was built at one tap and run by hand on all twelve runs, and made
the runs named fail. The first seven pass ``grid_test`` with its earlier
vectors, those of commit 7f3e0d7, which end before the threshold symbols,
and fail it at a ring read that finds the block searching where the
model has locked.

==========================================  =====================  ==================================
Edit of ``che_pilot_seq``                   Runs that fail         First miss
==========================================  =====================  ==================================
Compare ``32*E <= B``                       grid_test              ring read 6, after burst 17
Rounding offset 63 in place of 64           grid_test              ring read 6, after burst 17
Rounding offset 65                          grid_test              ring read 6, after burst 17
No rounding offset, a plain shift           grid_test              ring read 6, after burst 17
Outputs at ``m = 8k + 6`` from 14           grid_test              ring read 6, after burst 17
Continual pilots as 0 in ``E``              grid_test              ring read 5, after burst 14
Output at ``m = 7`` summed                  grid_test, echo_paths  ring read 5, after burst 14, and
                                                                   ring read 4, after burst 129
``E`` of ``2**25`` or more compared         patterns               ring read 35, after burst 213
==========================================  =====================  ==================================

The edit that sums the output at ``m = 7`` takes the comb's delays as the
previous symbol left them, so it differs from the partial output that the
model test's fault sums. The last edit compares the low 25 bits of ``E``
alone, and the data symbol of clipped samples in ``patterns`` then shows
a false grid.

``pilot_map`` takes every pattern that the standard allows in 1K and then
every one in 2K. For each pattern the generator counts the cells of every
symbol of the frame after acquisition, and stops with an error unless
every data symbol gives ``C_DATA`` and the frame-closing symbol ``N_FC``
of specification section 5.3, as ``DATA_CELLS`` in ``model/gen_cases.py``
types them, and every P2 symbol 568 in 1K and 1,136 in 2K. A pilot in
another place changes the number of cells of its symbol, and the bench
then finds a cell that it does not expect or misses one.

One data symbol of 1K PP2 in ``pilot_map`` shows the grid only with its
continual pilots in the sums (specification section 5.5), and the lock
check does not take it. With the continual pilots kept in ``A``, ``C``
and ``B``, a copy of the model changes the verdicts of that symbol, of
the data symbol with the chance grid while searching in ``chance_grid``,
and of the two symbols of ``grid_test`` at and above the gap test's
threshold, whose larger ``B`` then shows the grid. Of all runs only
``grid_test`` changes its vectors.

The second part of ``config_update`` tracks a frame of 2,717 symbols,
longer than the 2,624 chips of the frame sequence (specification section
5.2). From ``l = 32`` on its data symbols come in bursts of up to 300,
each cut by the next symbol's start after its first pilot from carrier 26
on, at 28 to 37 pairs, and the last of each burst whole. The edge and
scattered pilots of each cut symbol take the sign of its ``pn_l``, and the
next symbol sends the carriers of those scattered pilots as data, so a
wrong chip changes cells. On copies of the model one chip inverted at
``l`` = 0, 1, 17, 20, 31, 32, 40, 331, 332, 500, 1,000, 1,501, 2,000,
2,623, 2,624 or 2,716 changes 568 to 94,811 cells, that of the
frame-closing symbol through the P2 symbol after it. The generator stops
with an error unless every decision of the data and frame-closing symbols
is right. In this part and in ``pilot_map`` the symbols between the lock
and the acquisition symbol carry nothing, since nothing is written or sent
before acquisition, and are cut after eight pairs.

``chance_grid`` holds data symbols that show the grid by chance
(specification section 5.6). Its stream passes the model tests' three-path
channel at 30 dB SNR, and the generator draws the data and noise of a data
symbol again until ``A`` or ``C`` shows the grid. While the block
searches, a lone data symbol reaches 1.031 ``B`` by ``A`` at draw 10,635,
and the block must not lock at the data symbol after it. Two data symbols
of clipped samples follow, whose ``E`` exceeds ``2**25`` and whose
``32 * (E mod 2**25)`` is 0.626 and 0.746 ``B``, so a gap test on the low
25 bits of ``E`` would lock after them. After lock and acquisition the
second data symbol of a frame reaches 1.041 ``B`` by ``C`` at draw 17,150,
and the generator stops with an error unless the lock holds and each of
the 18 symbols after it sends a cell for every non-pilot carrier. The
decisions are not checked, because 34 of the 768 cells of the next
frame's first data symbol lie in a fade and are decided wrong at
``alpha`` 4 and ``beta`` 1.

The second and third parts of ``lock`` check the early lock and a host
frame longer than the stream's. The second part enables the block at P2
symbol 13 of a 1K PP1 stream with two data symbols and a frame-closing symbol
that shows the grid. The last P2 symbol of this frame, frame 0, carries
the samples of a data symbol, which show the grid in neither test. The
search run of P2 symbols 13 and 14 ends there, so the block locks one
symbol early, acquires on the closing symbol as ``l = 0`` and passes every
P2 check. The stream's last P2 symbol then falls at ``l = N_P2`` in every
frame and shows the grid there in frames 1 and 2. In frame 3 the third
such first data symbol running drops the lock with ``lock_lost`` set
(specification section 5.6), and the block locks again at ``l = 16``, the
first data symbol of frame 4. The third part takes a 2K PP2 stream with
``L_DATA`` of 1 and no frame-closing symbol, a frame of 9 symbols, and
sets the block to ``L_DATA`` of 10, a frame of 18. The block locks at the
true position, at the first data symbol, and the P2 symbols of the next
stream frame fall on the block's data symbols. The fourth of them drops
the lock by the run of data symbols, with ``lock_lost`` set. The
generator stops with an error unless the events of each of the two parts
come in this order, and a ring read follows each.

On the RTL of commit 8156eaf, whose search locks after one grid symbol and
whose lock check drops the lock at every data symbol with the grid,
``chance_grid`` fails at ring read 2 after burst 2, which reads the block
locked (``0104061400065`` against ``0000061400065``). With the
simulator's error limit raised it also fails ring read 6 after burst 42,
which reads the lock lost, and misses the cells of burst 43 on.
``lock`` fails at ring read 13 after burst 84, the first grid at
``l = N_P2`` in its second part, which reads the block searching with
``lock_lost`` set (``000206fc20041`` against ``010c06fc20041``), and
``stream_errors`` at ring read 31 after burst 191, where that RTL dropped
the lock at the stream's next P2 symbol and locked again. The other nine
runs pass on that RTL with the vectors of this section.

On the RTL of commit ec94a5c, whose lock check drops the lock at a grid on
the first data symbol in two checked frames running, ``lock`` fails at
ring read 14 after burst 103, the second grid at ``l = N_P2`` in its
second part, which reads the block searching with ``lock_lost`` set
(``000206fc20041`` against ``010c06fc20041``). The other eleven runs pass
on that RTL, and all twelve pass on the RTL of commit 8246a0b, which has
the rule of specification section 5.6.

4 Reference model
=================

``che_model.py`` follows the specification section by section, with the
arithmetic of section 4, the pilots, search and lock of section 5, the
stream checks and configuration of section 6 and the ring fields of the
interface. It takes the stream cycle by cycle, updates at symbol starts,
core resets at a given cycle, uncertain updates and captures, and returns
the cells of every symbol and the expected ring words. ``run_events``
takes the same as an event list. A received update waits at a symbol
start less than 56 cycles after the branch 0 sample of the last accepted
pair, and applies at the first start at 56 or later.

The model raises an error instead of guessing where the specification
leaves an output open. This covers a carrier read before it was written,
a P2 carrier interpolated from a pilot that never arrived in a symbol
that still writes it, an update that might or might not load and differs
in more than the ``reserved`` field, and a capture while the verdict of a
complete symbol may still be taken by the next burst. The generator never
produces these cases.

Each write is held back until cycle 51 of its carrier, and a read in
cycle 1 of a carrier takes the last write requested before it or in the
same cycle, so a symbol that follows a cut one closely reads the word of
specification section 8.

Ring reads are masked where the documents leave a bit open. The
``symbol`` field is not compared while the block is searching or after it
lost its lock, and ``lock_lost`` is not compared after a restart that
came while the block was locked.

5 Model tests
=============

``tests/test_model.py`` runs with pytest in about three minutes. Its
quality figures come from the channel of ``channel.py`` with three paths
around an eighth of the useful symbol time and a Doppler shift of one
hundredth of the carrier spacing. The long-echo tests use two equal paths
at 0 and a quarter of the useful symbol time, without Doppler, at 40 dB
SNR. The grid tests take the P2 symbols of three streams of each FFT size
over paths of fixed power and random phase, without noise or Doppler.

=====================================  =======================================  ===========
Test                                   Figure                                   Result
=====================================  =======================================  ===========
Tables against their definitions       every rounded constant of the tables     pass
Cells per symbol                       ``C_DATA`` and ``N_FC`` for every        pass
                                       allowed size and pattern and every
                                       ``l mod Dy`` (specification section
                                       5.3); the allowed ones are those with
                                       continual pilots
Continual pilots of 1K, PP1            the 20 carriers of specification         pass
                                       section 5.3
Frame sequence                         2,624 chips from 4D C2 AF 7B D8 C3 C9    pass
                                       A1, linear complexity 224 over the
                                       first 448 (11 for ``w_k``), 0 beyond
Event list, status and sticky error    reset word, update, error read once      pass
Lock position with a closing symbol    locks at l = 16, l right for a frame     pass
Verdict of a symbol followed closely   for gaps of 0 to 39 idle cycles, locks   pass
                                       from 4 on, and from 3 on when the next
                                       start's pair is dropped
Search needs two grid symbols          no lock after one grid symbol or after   pass
                                       two cut by a symbol without a verdict,
                                       a lock at ``l = 16`` after two or three
Lock check of the first data symbol    grids at ``l = 16`` in two frames        pass
                                       running kept, also with a grid on the
                                       last data symbol before the second, a
                                       third running dropped with
                                       ``lock_lost``. A first data symbol
                                       without a verdict leaves the count,
                                       and the lock clears it
Run of data symbols with the grid      ``L_DATA`` 8 and a closing symbol.       pass
                                       Three data symbols with the grid
                                       running kept, a fourth dropped with
                                       ``lock_lost``. A data symbol without
                                       the grid and the lock clear the run,
                                       and the closing and P2 symbols and
                                       data symbols without a verdict leave
                                       it
Slips of one symbol                    ``L_DATA`` 2 and a closing symbol that   pass
                                       shows the grid. A start that cuts an
                                       open symbol and restarts its burst, one
                                       symbol ahead, dropped at the third
                                       first data symbol with the grid, two
                                       frames later where the last P2 symbol
                                       misses the grid again. A lost start,
                                       one symbol behind, dropped at the
                                       stream's first data symbol of the next
                                       frame, a frame later where that symbol
                                       shows the grid or has no verdict
Chance grids on data symbols           1K PP2 data symbols with a P2 symbol's   pass
                                       samples on every third carrier. While
                                       searching one does not lock and two
                                       do. Once locked grids on the second
                                       data symbol and at ``l = 16`` in frames
                                       apart keep the lock and every cell, and
                                       three frames running drop it
Grid of two paths, 1K and 2K           a grid in every P2 symbol with equal     pass
                                       paths Tu/6, 0.16 Tu, 0.18 Tu and 19/128
                                       Tu apart, and Tu/6 apart with 0.9 dB
                                       between them
Grid of three equal paths, 1K and 2K   a grid in every P2 symbol with paths at  pass
                                       0, Tu/9 and 2Tu/9, where A and C miss
                                       it
Gap energy against a convolution       ``E`` of random and full-scale samples   pass
                                       equal to a numpy convolution of its
                                       definition, 1K and 2K, and eight faults
                                       of the convolution seen
Gap faults at the threshold            each fault of the convolution and        pass
                                       ``32*E <= B`` turn a verdict of the
                                       threshold symbols of ``grid_test``
Symbol error rate, QPSK at 12 dB       0.0015 over 6,144 cells, bound 0.01      pass
Symbol error rate, 16-QAM at 20 dB     0.0042 over 6,144 cells, bound 0.02      pass
Symbol error rate, 64-QAM at 26 dB     0.0137 over 6,144 cells, bound 0.04      pass
Quarter turn pulled back by P2         196 wrong decisions before, 0 after,     pass
                                       -30.8 dB channel error after
P2 update ignores L1 cells             -35.9 dB from pilots with 64-QAM L1      pass
                                       cells, -8.4 dB if updated from
                                       decisions
P2 weights against their fit           committed table equal to a fresh fit,    pass
                                       r = 2 sets mirrored, a changed weight
                                       rejected
Cut acquisition symbol                 acquires only with a verdict             pass
Turning P2 pilots                      interpolated sums beyond 511 and below   pass
                                       -512 before the clamp
Late write order                       a read before the write's cycle gets     pass
                                       the earlier word, in it and after it
                                       the written one
Close start shows the word read        all 22 cells of carriers 0 to 24 change  pass
                                       with the other word, none with the
                                       model itself
Update waits for an empty pipeline     held at starts 42 and 55 cycles after    pass
                                       the last pair, applied at 56
Long echo acquisition, 1K              -34.1 dB, bound -20 dB                   pass
Long echo acquisition, 2K              -34.2 dB, bound -20 dB                   pass
Long echo band edges, 1K               -40.1 dB lowest, -39.3 dB highest,       pass
                                       bound -20 dB
Long echo band edges, 2K               -39.2 dB lowest, -39.5 dB highest,       pass
                                       bound -20 dB
Erasure distance of che-eco            rounding, and threshold 2 at 23 and 24   pass
Deep fade, che against che-eco         0.913 and 0.015 wrong after the fade,    pass
                                       bounds above 0.5 and below 0.05
Vector check on a flipped bit          rejected                                 pass
Stored vectors against the model       identical for all twelve runs            pass
=====================================  =======================================  ===========

The long-echo figures are the error of the channel stored by the
acquisition symbol against the true channel, over both branches. Over all
carriers the interpolated ones reach -33.8 dB at 1K and -33.9 dB at 2K,
and the pilots -34.7 dB at both. The band-edge tests take the 14
interpolated carriers of the first and of the last window, which use the
shifted weight sets, and keep about 19 dB of margin at both sizes.

The grid tests run with PP1, whose continual pilots count as 0 in the
sums. Two equal paths Tu/6 apart then leave ``4 * (|Ar| + |Ai|)`` at
0.02 ``B`` or less and ``4 * (|Cr| + |Ci|)`` at 3.72 to 3.84 ``B``
(specification section 5.5). At 0.16, 0.18 and 19/128 Tu and with 0.9 dB
between the paths A alone stays below ``B``, at 0.25, 0.52, 0.75 and 0.40
``B`` in 1K, and C gives the grid. Three equal paths leave both at
0.07 ``B`` or less, and the gap test gives the grid. The convolution test
builds ``E`` with numpy from the definition of specification section 5.5,
on random samples and on full-scale pilots that turn against ``v_m``, whose
outputs need all 20 bits. It fails with the rounding offset 63 or 65 in
place of 64, with the quarter turns of ``-pi*m/4`` counted modulo 2, with
``5 * (1 + j)`` for ``5 * (1 - j)``, with the last output left out, with
the outputs at ``m = 8k + 6`` or ``8k + 8``, or with the partial output at
``m = 7`` summed. Each of these faults, and the compare ``32*E <= B``,
also turns the verdict of one of the three symbols of ``grid_test`` at the
gap test's threshold (section 3).

``model/grid_rates.py`` has four parts. The first measures the
false-grid rate of the model's grid verdict on data symbols and the
smallest grid figure on P2 symbols (specification section 5.5). It uses
the three-path channel of the model tests (paths at 0.10, 0.125 and 0.16
Tu with 0, -3 and -8 dB, a Doppler shift of 0.01 of the carrier spacing,
30 dB SNR) with QPSK data cells, in frames of 100 data symbols without a
closing symbol, from a fixed seed for each size and pattern. It counts
3,000 data symbols of each allowed pattern in 1K and 1,500 in 2K. A figure
above 1 is a grid. That of the verdict is the larger of
``4 * max(|Ar| + |Ai|, |Cr| + |Ci|) / B`` and ``B / (32*E)``. Besides the
verdict it counts each of its two tests alone, the correlation test with
the continual pilots kept in the sums, and the test on A alone,
``4 * (|Ar| + |Ai|) > B``, with the continual pilots left out and kept. It
also gives the smallest ``32*E/B`` of the data symbols. The following table
gives its output.

=========  =======  ========  ==================================  =========  ====================
FFT size   Pattern  Data      False grids: verdict, A or C, gap,  Least      Smallest P2 figure:
                    symbols   CP kept, A alone, A alone CP kept   ``32E/B``  verdict, A or C, gap
=========  =======  ========  ==================================  =========  ====================
1K         PP1      3,000     2, 2, 0, 3, 2, 1                    1.771      77.4, 4.668, 77.4
1K         PP2      3,000     1, 1, 0, 3, 1, 0                    2.371      67.0, 4.658, 67.0
1K         PP3      3,000     0, 0, 0, 1, 0, 0                    2.722      87.4, 4.890, 87.4
1K         PP4      3,000     0, 0, 0, 0, 0, 0                    2.140      59.8, 4.623, 59.8
1K         PP5      3,000     0, 0, 0, 0, 0, 0                    2.180      49.0, 4.757, 49.0
1K         all      15,000    3, 3, 0, 7, 3, 1                    1.771      49.0, 4.623, 49.0
2K         PP1      1,500     0, 0, 0, 0, 0, 0                    2.649      76.1, 4.825, 76.1
2K         PP2      1,500     0, 0, 0, 0, 0, 0                    4.303      129.7, 4.981, 129.7
2K         PP3      1,500     0, 0, 0, 0, 0, 0                    3.179      116.2, 4.965, 116.2
2K         PP4      1,500     0, 0, 0, 0, 0, 0                    2.965      92.5, 4.968, 92.5
2K         PP5      1,500     0, 0, 0, 0, 0, 0                    2.667      62.7, 4.737, 62.7
2K         PP7      1,500     0, 0, 0, 0, 0, 0                    3.122      91.0, 5.045, 91.0
2K         all      9,000     0, 0, 0, 0, 0, 0                    2.649      62.7, 4.737, 62.7
=========  =======  ========  ==================================  =========  ====================

Every P2 symbol of this part is a grid symbol under each test, 2,400 in
1K and 720 in 2K. The gap test adds no false grid, and every false grid of
the verdict is one of ``A`` or ``C``. With the continual pilots kept the
correlation test gives 7 false grids in 1K. A carrier left out takes two
products from each of A and C but one square from B, so leaving them out
lowers the smallest correlation figure on P2 symbols by 5 to 8%. The
counts of false grids are small, and they give only the order of the
rate.

The second part takes P2 symbols without noise, of amplitude 0.5 (64
sample LSB) over channels whose paths all lie between 0 and ``Tu/4``,
each branch with its own random phases and the delays rounded to whole
samples as ``model/channel.py`` does. It builds the pilot samples of many
channels at once and computes ``A``, ``C``, ``B`` and ``E`` with numpy, and
it stops with an error unless these equal the model's own sums for the
first 50 channels of every set and pattern. The following table gives the
largest ``32*E/B`` over every allowed pattern of the size, the pattern and
the delays where it falls, and the smallest figures of the correlation
test and of the verdict.

=========  ==============================  ========  =======  =========  =========  =======  ===================
FFT size   Channels                        Number    Pattern  ``32E/B``  ``B/32E``  A or C   Verdict, worst
                                                                                             delays (Tu)
=========  ==============================  ========  =======  =========  =========  =======  ===================
1K         one path, every sample from 0   257       PP3      0.1384     8.6 dB     3.731    7.23, 0.019
           to ``Tu/4``
1K         three equal at 0, Tu/9, 2Tu/9   3,000     PP3      0.0428     13.7 dB    0.050    23.4, 0.004 0.107
           moved by up to 0.005 Tu, two                                                      0.227
           up to 0.5 dB down
1K         2 to 6 paths, delays uniform    3,000     PP3      0.1332     8.8 dB     0.218    7.51, 0.017 0.058
           in 0 to Tu/4, 0 to -15 dB
2K         one path                        513       PP5      0.1412     8.5 dB     3.809    7.08, 0.232
2K         three equal, moved              3,000     PP2      0.0412     13.8 dB    0.018    24.3, 0.004 0.107
                                                                                             0.227
2K         2 to 6 paths                    3,000     PP2      0.1388     8.6 dB     1.048    7.21, 0.017 0.017
=========  ==============================  ========  =======  =========  =========  =======  ===================

The third part takes the three equal paths of ``echo_paths`` (amplitude
0.4 at 0, ``Tu/9`` and ``2Tu/9``, random phases) with white noise, 1,000
P2 symbols at each ``S/N0`` from 2 to 10 dB in steps of 0.5 dB, and
counts the symbols in which the gap test alone shows the grid. The
following table gives the share at some of the steps.

=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
FFT size   4.0 dB  4.5 dB  5.0 dB  5.5 dB  6.0 dB  6.5 dB  7.0 dB  7.5 dB  10 dB
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
1K         0.082   0.216   0.465   0.707   0.902   0.977   0.999   1.000   1.000
2K         0.014   0.086   0.344   0.702   0.947   0.999   1.000   1.000   1.000
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======

The fourth part gives the chance grids on which the lock check of
specification section 5.6 rests. It takes QPSK data symbols of each size,
100,000 first data symbols (``l = N_P2``) and 100,000 data symbols spread
over ``l = N_P2`` to ``N_P2 + 99``, an equal share for each allowed
pattern, and 300,000 more first data symbols of PP1 in 1K on three paths.
Each symbol passes its own draw of the channel, and numpy builds the
samples of its P2 positions as ``model/channel.py`` builds a symbol. The
script stops with an error unless four symbols without noise give exactly
the samples of ``model/channel.py`` and the first 50 of each chunk of up
to 20,000 symbols give the model's sums. The channels are the three-path
channel of the first part and one path at the same level and Doppler shift
without fading, both at 30 dB SNR. ``p1`` is the share of first data
symbols with the grid and ``p`` that of all data symbols, or the one-sided
95% bound of 3 in the number of symbols where none showed it. A held lock
drops by the first data symbols with ``p1**3`` in a frame of
``N_P2 + L_DATA`` symbols, and an hour holds 25.7 million 1K symbols or
12.9 million 2K symbols at a guard interval of ``Tu/4``. The following
table gives the output for all patterns of each size and channel and for
PP1 in 1K on three paths, the worst pattern. The largest figures are those
of ``4 * max(|Ar| + |Ai|, |Cr| + |Ci|) / B`` on the first data symbols and
on all data symbols.

=====  ===========  =======  ================  ============  ==========  ==========  ====================
Size   Channel      Pattern  Symbols, first    Largest       ``p1``      ``p``       Drops an hour,
                             and all data      figures                               ``L_DATA`` 1, 100
=====  ===========  =======  ================  ============  ==========  ==========  ====================
1K     three paths  PP1      320,000, 20,000   1.209, 1.108  3.2e-4      3.5e-4      5.0e-5, 7.4e-6
1K     three paths  all      400,000, 100,000  1.209, 1.160  3.0e-4      2.0e-4      4.0e-5, 5.8e-6
1K     one path     all      100,000, 100,000  1.073, 1.180  6.0e-5      3.0e-5      3.3e-7, 4.8e-8
2K     three paths  all      100,002, 100,002  0.877, 0.840  < 3.0e-5    < 3.0e-5    < 3.9e-8, < 3.2e-9
2K     one path     all      100,002, 100,002  0.944, 0.773  < 3.0e-5    < 3.0e-5    < 3.9e-8, < 3.2e-9
=====  ===========  =======  ================  ============  ==========  ==========  ====================

The least ``32*E/B`` was 1.209, so the gap test showed no grid. No 2K
symbol showed the grid, and the bound of 1.8e-4 for a pattern alone, of
16,667 symbols, gives below 8.3e-6 drops an hour at ``L_DATA`` of 1. The
run of four data symbols drops a held lock with ``p1**4`` a frame at
``L_DATA`` of 1 and with ``100 * p**4`` at ``L_DATA`` of 100, at most
3.3e-7 times an hour, with PP1 in 1K on three paths at ``L_DATA`` of 100.

These rates assume that each symbol passes its own draw of the channel, so
that the grids of successive frames are independent, that the frames hold
no frame-closing symbol and that the lock is held throughout. On a channel
that holds still over the frames the rate is the mean of ``p1(h)**3`` over
the channel ``h``. The script therefore takes 480 draws of the three-path
channel with PP1 in 1K, in 10 chunks of 48, each held still without
Doppler shift over 5,000 first data symbols whose data and noise are drawn
anew, and it stops with an error unless a held draw without noise gives
the samples that the channel of the other symbols gives. Over them ``p1``
was 2.67e-4, and 2.20e-3 in the worst draw. The mean of ``p1(h)**2``,
which sets the rate of two frames running, was 1.93 times ``p1**2``, and
the mean of ``p1(h)**3``, which sets that of three, was 5.31 times
``p1**3``. Their standard errors, from the spread of the chunks, are 0.25
and 2.81. The worst rate of 5.0e-5 drops an hour thus becomes about 2.7e-4
on such a channel.

The first three tables are the output of the script on commit 5adee4a,
which took 155 s with ``--jobs 6``. The fourth is taken from the output of
``--parts chance --jobs 3 --held 48``, which took about 14 minutes. The
script runs outside CI.

6 Not covered
=============

The following are not exercised by the bench or the model tests.

* ``ICI_TAPS`` other than 1 in sign-off, since the bench may not override
  parameters. ``make bench-taps`` runs the same bench on copies of the RTL
  at 2 and 3 taps.
* Operation with ``scan_mode`` high other than the update after a ring
  reset in ``resets``, and so a capture on the first ring edge after
  a scan-mode ring reset. Scan shift is simulated on the placed netlist
  only (section 8).
* A cut data symbol whose last received carrier is a data carrier, whose
  cell then takes no term from carrier ``k + 1`` (specification section
  4.5). Every data symbol that the bench cuts after acquisition ends on a
  pilot. Among the
  P2 symbols, those cut after 30 and 600 pairs in ``stream_errors`` send
  a cell (carriers 29 and 599) whose pilot neighbour never arrived.
* The order of specification section 8 for ``D`` below 40.
* The pair of pilots 6 carriers apart that ends at ``Kmax``, which ``C``
  leaves out (specification section 5.5). No symbol of any run changes its
  verdict when the pair is taken in.
* The continual pilots left out of the grid sums in any size and pattern
  but 1K PP2 (specification section 5.5). With them kept in the sums only
  ``grid_test`` changes, through ``B`` of its symbols at the gap test's
  threshold, so a sequencer that leaves out wrong carriers elsewhere
  passes every run. The RTL takes these carriers from the same table as
  the pilot map, which the ``pilot_map`` checks in every allowed size and
  pattern.
* The 20-bit width of the gap test's integrators (specification section
  5.5). On a copy of the model whose integrators wrap at 19 bits no run
  changes, so an RTL with 19-bit integrators passes every run. The model
  test's full-scale symbol fails at 19 bits. Every other detail of ``E``
  tried on copies of the model (the faults of the convolution test of
  section 5, the compare ``32*E <= B``, a plain shift for ``rnd`` and the
  continual pilots as 0 in ``E``) changes ``grid_test``, and the quarter
  turns modulo 2 and ``5 * (1 + j)`` change ``echo_paths`` as well. The gap test alone
  decides 73 verdicts, the 72 P2 symbols of the three-path part of
  ``echo_paths`` and the symbol below the threshold in ``grid_test``. The
  correlation test alone decides 15 (5 in ``patterns``, 2 in ``resets``,
  2 in ``grid_test``, 4 in ``pilot_map`` and the 2 chance grids of
  ``chance_grid``). Every other verdict is the same under either test.
* A search whose first data symbol shows the grid by chance, which then
  locks one symbol late (specification section 5.5), and a lock one
  symbol early where the symbol before the P2 symbols does not show the
  grid.
* A lead of one symbol in the bench from a symbol start that cuts an open
  symbol and restarts its burst (specification section 5.6). Only the
  model test of slips of one symbol plays it, with verdicts given symbol
  by symbol. The lead in ``lock`` comes from an early lock.
* Complete symbols followed after 5 to 39 idle cycles in the bench.
  ``stream_errors`` runs gaps of 0 to 4 cycles, around the edge of
  specification section 6.2, and only the model test sweeps 0 to 39.
* A scan-mode ring reset that falls late in a ring cycle, so that the
  first ring edge after release still samples the acknowledge of the cut
  handshake, which then ends the next request one ring cycle early. An
  update still loads, as a run of ``resets`` with ``Z 94 25`` in place
  of ``Z 85 30`` showed. A capture in that position loads the chain about
  3.5 ns after the core loads the capture register at the rated clocks, a
  margin that no timing check covers.
* P2 windows beyond the reach of the pilot history. The RTL keeps the
  last 15 P2 pilot estimates of each branch and reads a window 40 cycles
  after its carrier. A carrier whose window top is followed by more than
  seven P2 pilots by then, or a P2 pilot followed by more than 14, is not
  written, although the model writes it. Pilots of one symbol are six
  cycles apart, so this takes at least three symbol starts within the 38
  cycles after the window top, with the symbols between them a few pairs
  long.
* Corners other than the functional model of the SRAM and the clock gate.
* Gradients just below the clamp in parts other than the imaginary part of
  branch 0. The pilots of ``patterns`` that reach it are chosen on the
  model's stored words, so a change of the model or of the channel before
  them can move them out of that range, and only the mutant check would
  show it.

7 Mutants that no test can catch
================================

Sign-off's mutant check, run ``function2`` on commit 240fd71, caught
30 of 30 mutants of the whole design, against the 26 that it
requires, and 17 of 20 control mutants, against 14. It proved
two more control mutants equivalent and replaced them. Run
``function_base``, on commit 7ff780e before the new cases of section 3,
caught 25 of 30 and the same 17 of 20 in control.

The following five survivors of ``function_base`` change an output only
under the new cases, and ``function2`` catches each of them.

========  ==================================================  ==================
Mutant    Change                                              Caught in
========  ==================================================  ==================
0         upper clamp of the interpolated ``Hi`` (imaginary   ``patterns``
          part, branch 1) at 383 instead of 511
16        mark of the newest pilot history entry written to   ``stream_errors``
          entry 1 (branch 0)
22        P2 write enable without the window check (branch    ``stream_errors``
          0)
24        lower clamp of the P2 slope update (imaginary,      ``patterns``
          branch 0) removed
25        upper clamp of the decision-directed gradient       ``patterns``
          (imaginary, branch 0) at 32639 instead of 32767
========  ==================================================  ==================

Each change was also made by hand in a copy of the RTL, where it reaches
both branches, and for mutant 0 both parts. The bench built on each copy
fails the run named in the table, and on the unchanged copy it passes.

Two survivors are the known ones of the control logic, which change no
output under any input or only in cases that the interface leaves open.
They were the only survivors of the base's draw in the clean build of
release 1.6 (mutants 94 and 101 of run R34), which caught 18 of 20 control
mutants, and the revision's draw there caught all 20:

``active_cycles`` without reset (mutant 99)
  The counter then keeps its value through a core reset, and the gates
  stay open for up to 52 cycles after it. Every flag of the gated logic is
  reset and stays at rest while no pair is accepted. The extra edges load
  only data registers that the next pair overwrites first, and the
  pilot sequencer's frame lengths, which the restart that enables the block
  loads again in any case. The bench passes with the gates held open
  throughout.

``sym_open`` without reset (mutant 96)
  ``sym_open`` is read only at a symbol start, where it clears the search
  run. After a core reset the first accepted pair is always a symbol start,
  since the input stage takes no other pair before one. The run is still 0
  from the reset then, and the start sets ``sym_open``, so the value kept
  through the reset is never read.

The same check catches the acknowledge synchronizer's second stage
without reset (mutant 13) in ``resets``, whose scan-mode ring reset leaves the
stale acknowledge standing on the first ring edge after release, so the
mutant ignores the update there. It catches the operand stage left out of
``verdict_pending`` (mutant 23) in ``stream_errors``, where the mutant keeps the search
run through the last P2 symbol's lost verdict and locks a frame early.

The last survivor is equivalent to the design:

``low_rank`` of branch 1 loaded between carriers (mutant 111)
  The register counts the pilots of a symbol up to 3 and is read only
  through the carrier's window position. Loaded in the idle cycle after
  each carrier instead of with it, it counts the next pilot one cycle
  early, so it is one ahead only while a P2 pilot passes the window stage,
  whose position is not used. At the next carrier both versions hold the
  same count, and a symbol's first carrier sets the position to 0 in
  either. The interpolated words, and so every output, are the same.

The clock-gate window
  The enable drops in cycle 56 of the last accepted pair's carrier. The
  last register that loads for that pair is the write request, which is
  cleared at the end of cycle 51 at every number of taps, and the grid
  verdict comes in cycle 7. After that every flag of the gated logic is at
  rest. With the window shortened so that the enable drops in cycle 48,
  the bench still passes: the last carriers then stay frozen in the late
  stages until the next burst opens the gates, and are written then, long
  before the next symbol reads them. The bench fails in ``config_update``
  when the enable drops in cycle 44. A mutant of that constant that drops
  the enable in cycle 48 or later would survive.

8 Test structures
=================

Both simulations run in four states with the kit's functional cell models
and the SRAM model of ``tb/models``, and no register or memory is given a
start value. Their targets are in ``tools/dft.mk``, run from the project
root as ``make -f tools/dft.mk TARGET``, and their results go to
``build/dft``.

8.1 Scan shift
--------------

``tests/scan/che_scan_tb.sv`` runs on the placed netlist with its stitched
chains, ``build/che/flow/results/sky130hd/che/base/che_placed.v``
(``SCAN_NETLIST`` names another, such as the routed one). It holds
``scan_en``, ``scan_mode`` and both resets high, and clocks ``clk`` and
``clk_ring`` in phase at 40 ns. ``tests/scan/scan_chains.py`` first traces
each chain from ``scan_in[i]`` through the flops' ``SCD`` pins and any
buffers and inverters to ``scan_out[i]``, finds each flop's clock port
through buffers and clock gates, and writes the index, clock and length of
every chain for the bench. Repair splits a flop's fan-out with inverter
pairs, so a link can pass two inverters. The tracer fails on a link through
an odd number of them, a break, a fork, a chain with two clocks, a plain
flop or a flop on no chain.

Spare flops are the one exception. After the clock tree the layout places
islands of spare cells, and every input of each island's cells is held by
the island's tie cell ``spare_<k>_tie`` on net ``spare_<k>_lo``. A flop
whose name begins with ``spare_`` and whose ``CLK`` and ``SCE`` are both on
a net driven by a tie cell, or on a constant, never shifts. The tracer
leaves it out of the flop count and reports the number left out in the
line ``spare flops skipped: N``. A spare flop with either pin on any other
net counts as a design flop, so it fails when it is on no chain.

Every chain takes the same sequence:

* zeros, more than the longest chain holds, then a single one, whose
  return at ``scan_out`` gives the measured length;
* a pseudo-random pattern as long as the chain, from a seed of its own;
* a second pattern from another seed, which flushes the first out, and
  zeros that flush the second.

After the first length - 1 samples, which show the start state, every
sample of ``scan_out`` must equal the bit that entered the chain length - 1
edges earlier. An X or Z is a miss.

=====  ============  =======  ========  ======
Chain  Clock         Netlist  Measured  Result
=====  ============  =======  ========  ======
0      ``clk``       1,008    1,008     pass
1      ``clk``       1,008    1,008     pass
2      ``clk``       1,008    1,008     pass
3      ``clk``       1,007    1,007     pass
4      ``clk``       1,007    1,007     pass
5      ``clk``       1,007    1,007     pass
6      ``clk``       1,007    1,007     pass
7      ``clk_ring``  96       96        pass
=====  ============  =======  ========  ======

All 7,148 flops of the netlist are on a chain. A run shifts 5,072 cycles
in under 2 s, and pattern seeds 1, 2 and 3 pass.

Each chain ends on a flop that is known after reset (specification,
section 10), and ``make placed-check`` fails a placed layout in which a
chain ends on a flop without a reset or on a synchronizer's first stage.
The routed netlist of run D1 has the same chain lengths, and all eight
chains shift.

The cells run at zero delay. A flop behind a clock gate still takes its
neighbour's value from before the edge: a two-flop case across the kit's
gate showed this in the simulator, and a run with a 1 ns clock-to-output
delay in the cells gave the same results.

``make -f tools/dft.mk scan-sim-bad`` runs the bench, with the chain file
of the whole netlist, on a copy that ``tests/scan/cut_chain.py`` breaks:
the scan input of chain 3's 504th flop is left open, and chain 7 skips its
49th flop. Chain 3 then shows X from cycle 1,006 on and no marker, chain 7
measures 95 flops with 94 bits wrong, and the run ends in an error with 6
chains passed and 2 failed. The trace rejects the copy as well. The target
passes only when both failures appear.

``make -f tools/dft.mk scan-sim-spares`` adds 12 islands of 31 spare cells,
with two spare flops each, to a copy of the netlist with
``tests/scan/add_spares.py``. The tracer must skip 24 spare flops on this
copy, and the bench must pass on it. Two further copies must fail the
trace, each with exactly its own failure lines:

* island 0's first spare flop clocked from a design clock net and its
  second with ``SCE`` on a design scan-enable net, which leaves both on no
  chain while the other 22 are skipped;
* chain 7's 49th flop taken off its chain by ``tests/scan/cut_chain.py
  --unchain``, which feeds the next flop from its scan input and leaves its
  own open, so the chain stays whole at 95 flops and that flop is on no
  chain.

The following table gives the results on the routed netlist of release
1.3 (run R8), ``build/che/final/che.v``.

======================  ===============  ===================  ==========  =========================
Netlist                 Flops on chains  Spare flops skipped  Trace       Bench
======================  ===============  ===================  ==========  =========================
As routed               6,668            0                    pass        8 chains passed, 0 failed
12 tied islands         6,668            24                   pass        8 chains passed, 0 failed
Two spare flops untied  6,668            22                   2 failures  not run
One flop off chain 7    6,667            24                   1 failure   not run
======================  ===============  ===================  ==========  =========================

8.2 Reset from X
----------------

``tests/reset/che_reset_tb.sv`` runs on the RTL and on the synthesized
netlist ``build/che/synth/che.v`` (``RESET_NETLIST``), with ``scan_en`` and
``scan_mode`` at 0, ``clk`` at 12.152 ns and ``clk_ring`` at 40 ns. Both
resets fall together between clock edges. The core reset rises 20 ring
cycles later and the ring reset three ring cycles after it. After 300 idle
``clk`` cycles the ring shifts a pattern in while reading the reset chain,
shifts a configuration in while reading the pattern back, runs an update
and a capture and reads it, and runs an update and a capture in one cycle
and reads again. The control outputs are ``dmp_valid``, ``dmp_re``,
``dmp_im``, ``dmp_csi``, ``dmp_index``, ``ring_sdo`` and ``scan_out``, and
they are sampled on the falling edge of both clocks from the assertion on.
``llr_out`` has no reset and is not checked.

======  ==================================================================
Check   Rule
======  ==================================================================
start   Some control output is X before the resets, so the run starts
        from X.
assert  No control output is X or Z 1 ns after the resets fall, before
        any clock edge.
known   No control output is X or Z at any later sample.
idle    ``dmp_re``, ``dmp_im``, ``dmp_csi`` and ``dmp_index`` are 0 while
        ``dmp_valid`` is low.
ring    The four reads return zeros, the pattern, and the reset status
        and configuration twice.
======  ==================================================================

Both the RTL and the netlist pass all five checks, over 1,811 samples
each, in 0.1 s and 0.8 s.

In the synthesized netlist ``scan_out`` is tied low, while in the routed
netlist ``build/che/final/che.v`` the last flop of each chain drives it.
The routed netlist of run D1 passes all five checks, with no unknown
output at any of the 1,811 samples. The routed netlist of run F3, whose
chains ended on the pass-through and the ring's holding register, failed
the assert and known checks, with ``scan_out`` unknown at 948 samples.

Spare islands in the routed netlist leave the result unchanged. A spare
flop stays X throughout, because its clock is tied low, but no spare cell
drives anything and the checks sample only the block's outputs. The routed
netlist of run R8 passes all five checks both as routed and with the 12
islands of ``scan-sim-spares``.

``make -f tools/dft.mk reset-sim-bad`` runs the RTL with ``che_output.sv``
edited by ``tests/cases/reset_output_unreset.sed``, which takes the
output register's reset away. The demapper outputs are then X 1 ns after
the resets fall and at all 1,811 samples after, because that register is
clocked behind the decision clock gate, which stays closed while the block
idles. The run ends in an error with 3 checks passed and 2 failed.

9 Revision che-eco
==================

The revision's bench is the same ``che_tb`` on a patched copy of the RTL
and on vectors from a patched copy of the generator, both built under
``build/che-eco`` by ``make eco-rtl eco-vectors``. The generator's model
is ``CheModel`` with ``erasure=True``. Every run keeps its name and
place, and the revision's cases sit inside them.

=====================================  ================================================
Case                                   Run and stimulus
=====================================  ================================================
Threshold 0                            ``workload`` and the other runs that write 0
Distance equal to the threshold        ``size_change``, 16-QAM: threshold 2, carrier 151
                                       at 23 cell units is written
One step above the threshold           ``size_change``: carrier 19 at 24 cell units is
                                       skipped
Pilots and P2 carriers above it        ``resets``, core reset part (16-QAM,
                                       threshold 9) and ring reset part (64-QAM,
                                       threshold 3), over whole frames
Field change in mid-burst              ``size_change``: threshold lowered to 1 at
                                       carrier 100, carrier 851 still written
Cell beyond the outermost level        ``size_change``, 64-QAM: carrier 13 scaled to
                                       (607, -446) and carrier 40 to (292, 613),
                                       both skipped at threshold 15
Skipped write met by a read            ``long_echo``, 2K QPSK, threshold 8: data symbol
                                       8 cut after 25 pairs, carrier 1 faded to a
                                       quarter and skipped; symbol 9 starts 50 cycles
                                       after symbol 8 and reads carrier 1 in cycle 51
                                       of that carrier, the cycle of the skipped write
Core reset alone                       ``resets``, 16-QAM, threshold 2: reset at
                                       carrier 400 of data symbol 17, the capture after
                                       it reads 0; enabled again at 0, carrier 29 at
                                       3/8 of a grid unit is written
Ring reset alone                       ``resets``, 64-QAM, threshold 3: reset at
                                       carrier 300 of data symbol 16, carrier 321 at
                                       5/8 still skipped
Skipped carrier at the end of a burst  ``stream_errors``, 1K QPSK, threshold 8: data
                                       symbol 16 ends on a stream error after carrier
                                       500, faded to a quarter and skipped
=====================================  ================================================

The generator picks the boundary threshold from the distances of the
symbol it is about to send, scales the samples of the outer carriers, and
checks on copies of the model that each
chosen carrier's cell in the next symbol changes when the threshold moves
by one step. It stops with an error when no such carriers exist, so a
case cannot silently lose its meaning. The model raises an error where
an uncertain update changes which writes are skipped, and none of the
runs does so.

The last four rows of the case table are checked on copies of the model
in the same way. A memory whose bypass forwards the word of a skipped
write changes 2 cells of symbol 9 of ``long_echo``. Threshold 2 in place of 0 after the core
reset changes 115 cells of the next symbol, threshold 0 in place of 3
after the ring reset 197 cells beyond carrier 316, and a write of the last
carrier of the cut symbol of ``stream_errors`` 3 cells. The ring reset
comes with a reload of the same word, which applies only at the next
symbol start, and the carriers checked begin 16 pairs after it, past the
end of the reset. A core reset leaves the block disabled (interface,
section 3.1), so the return of the threshold to 0 is seen only by the
capture: the update that enables the block again sets the threshold
itself, and the written carrier after it shows only that update's 0.

Each of the following edits of the patched RTL was built at one tap and
run by hand through all twelve runs on the revision's vectors, and each
made at least one run fail.

===========================================  ===========================================
Edit of ``che_erasure`` or ``che``           Runs that fail
===========================================  ===========================================
Skip at a distance equal to the threshold    ``resets``, ``size_change``
Pilots not excluded                          ``resets``, ``size_change``
P2 carriers not excluded                     ``resets``, ``config_update``
Threshold 0 not excluded                     nine runs
Flag line one stage short, or one long       ``resets``, ``size_change``,
                                             ``config_update``
Threshold from the received configuration    ``size_change``
Lowest bit of the in-cell distance dropped   ``resets``, ``size_change``
Real part above the top level not clamped    ``size_change``
Imaginary part above the top level not       ``size_change``
clamped
===========================================  ===========================================

The last two edits are the one mutant of ``che_erasure`` that sign-off's
mutant check drew in its first run on the revision, made in each copy of
the distance function. It survived that run, and the scaled carrier of
``size_change`` was added for it, since no random cell lay two to three
grid units beyond the top level with its other axis near a point. On the eight-pilot base the check drew the same change again, and
it survived once more. The scaled carrier reached only the real part, and
the distance function has one copy for each part. A second carrier, beyond
the top level in its imaginary part, was added, and the change in either
copy now fails ``size_change``.

The following edits were built the same way and run through all twelve
runs on the vectors that hold the last four cases. Each run that failed
was repeated with the bench's error limit raised, to list every burst
that fails.

===========================================  ===========================================
Edit of the patched RTL                      Runs that fail
===========================================  ===========================================
Bypass taking the word of a skipped write    ``long_echo``
Flag line on a clock gated by ``fft_valid``  ``resets``, ``size_change``,
                                             ``stream_errors``
Threshold kept through a core reset          ``resets``
Threshold cleared by a ring reset            ``resets``
===========================================  ===========================================

The bypass edit fails only the burst of the cut symbol in ``long_echo``
and the burst after it. The flag edit fails the bursts at threshold 2
before the new core reset of ``resets`` and the symbol after the cut of
``stream_errors``, and also bursts of the ring reset part of ``resets``
and of ``size_change`` from before the new cases, since whole bursts end
on data carriers next to pilot ``Kmax``. The two threshold edits fail the
new cases and also earlier captures of ``resets`` at threshold 9 and
earlier bursts at threshold 3.

The following table gives sign-off's function checks on the revision at
one tap, run ``eco-function``, beside the base's bench in run
``base-bench``.

=========================  ==============================  ==================
Check                      ``che-eco``, ``eco-function``   ``che``,
                                                           ``base-bench``
=========================  ==============================  ==================
Lock and design            pass                            pass
Bench, twelve runs         16 of 16 items pass             16 of 16 pass
Coverage                   99.8% lines, 99.4% branches     not run
Mutants, all               25 of 30, 83.3%, fails (85%)    not run
Mutants, control           17 of 20, 85%, 2 equivalent     not run
=========================  ==============================  ==================

The five survivors of all logic are the same changes of ``che_update`` as
the five of section 7 that need a better test, numbered 0, 17, 23, 25 and
26 in this run. The check drew one mutant of ``che_erasure``, the change
above, and ``size_change`` caught it. It drew none of the new gate in
``che_update``.

The patched RTL is synthesized at one tap with the base's synthesis
choices, so that the operators that the patch leaves alone are built as in
the routed base (``runs/eco_operators.rst``). The following table gives
both netlists of release 1.2 (run R4).

================  ===========  ===========  ====================
Synthesis         Instances    Registers    Standard cell area
================  ===========  ===========  ====================
``che``           35,454       6,668        368,431 um2
``che-eco``       34,977       6,673        366,388 um2
================  ===========  ===========  ====================

The register list of ``che-eco`` names the five flip-flops of the flag
line as its only new registers. The revision's synthesis follows the
base in 153 of its 155 operators, and the rest of the difference in
instances comes from the gates between them, which synthesis builds
anew. A synthesis therefore does not measure the ECO's cells in the
frozen layout, which the ECO stage counts on its own (186 cells in run
R4).

The bench cannot see the skip itself, since it touches only the ports. A
skipped write shows in the carrier's cell of the next symbol. The pilot
and P2 cases rest on the constellations' geometry rather than on a
computed distance, because the model does not cancel pilot cells.
