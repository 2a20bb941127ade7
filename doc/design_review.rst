.. ============================================================================
.. design_review.rst   Faults found in the plan and their fixes
.. ============================================================================

=====================================
Sardine-CHE design review of the plan
=====================================

1 Method
========

The plan was read against the requirements by reviewers with no part in
it, each working concrete cases through it step by step: area and pin
counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Only
faults that could be shown with a failing case were kept. The plan was
fixed before the RTL was written, and a second reading of the plan added
the cases of section 3. No requirement was eased.

2 First review
==============

The faults of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The macros' met4 supply stripes turn parallel to met5 once rotated. With a 27.2 um met5 pitch the two stripes of one net lie 24.70 and 24.95 pitches apart, so no offset lands on both and each SRAM keeps an unconnected supply.
     - high
     - Four dedicated met5 straps per macro row, centred on the stripes, with the regular pattern 1.6 um clear
     - Floorplan check (macro supply vias); sign-off ``macros`` and ``grid``
   * - R2
     - The stream gives no frame position. In 2K with PP1, a counter started at an arbitrary symbol marks the wrong scattered-pilot phase, and it slips by 67 mod 4 = 3 at the next frame.
     - high
     - The block searches for the frame by the P2 pilot grid, counts ``l`` from the frame structure on the ring, acquires on the P2 pilots, sends nothing until locked and drops the lock on a missing P2 symbol
     - Bench runs ``lock`` (enable mid-frame, missing P2 symbol) and ``size_change``
   * - R3
     - About one asynchronous update in six lands inside a 2K burst, so the rest of the symbol is classified by another pilot pattern or sliced with another constellation.
     - high
     - A received configuration takes effect at the next symbol start that finds the pipeline empty
     - Bench run ``config_update`` (update in mid-burst, compared bit for bit)
   * - R4
     - A toggle request reloads the configuration after a lone core reset when an odd number of updates has been made.
     - high
     - Four-phase handshake acting only on a rising request seen after the request was low, each side's reset idling its own half
     - Bench run ``resets``
   * - R5
     - The tentative decision of ``k+N`` is first usable in the loop's own cycle, and a pilot neighbour is not a QAM multiple.
     - medium
     - The loop adds the ``k-1`` and ``k+N`` terms, runs in cycles ``10+2N`` and ``11+2N``, and a pilot neighbour contributes its pilot value
     - Bench at 1, 2 and 3 taps (``make bench-taps``); placed timing of the loop at the slow corner
   * - R6
     - After a change from 1K to 2K, carriers 1024 to 1704 are read from banks never written.
     - medium
     - Enable and every change of FFT size restart the search and acquisition
     - Bench run ``size_change``
   * - R7
     - A reserved ring field kept only in the chain is removed by synthesis, so the ECO would need 13 flip-flops in two domains.
     - medium
     - The field runs through the received and active copies and is read back by a capture
     - Synthesized netlist keeps the field's registers (CI check)

3 Second review
===============

The cases of the second reading are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With PP1 and a frame-closing symbol, enabled in the data symbols, the closing symbol (grid on every third carrier) is taken as ``l = 0`` and the count never recovers.
     - high
     - A run of two or more grid symbols followed by a symbol without the grid locks at that symbol with ``l = N_P2``, and a grid on the first data symbol in three frames running, or on four data symbols running, drops the lock (section 5.6)
     - Bench run ``lock``; model tests of the lock position, the lock check and slips of one symbol
   * - S2
     - Acquisition has no rule for the two thirds of carriers that are not P2 pilots. With a path delayed by a quarter of the useful symbol time, holding or linear interpolation is 90 degrees wrong.
     - high
     - A four-tap complex interpolator centred on a delay of one eighth of the useful symbol time, replaced by the eight-pilot interpolator of section 4
     - Model tests of the acquisition error under a long echo (-34.1 dB in 1K, -34.2 dB in 2K, against -20 dB) and bench run ``long_echo``
   * - S3
     - A data carrier that slips by 90 degrees in a fade never recovers, because a turned estimate times a turned decision gives no error.
     - medium
     - Every frame's P2 symbols update every carrier from the P2 pilots
     - Model test of slip recovery
   * - S4
     - A core reset while an update's request is high loads the configuration when the reset ends.
     - high
     - After core reset the core acknowledges a request found high without loading, and loads only after seeing the request low
     - Bench run ``resets``
   * - S5
     - A ring reset just after ``ring_update`` clears the chain while the core copies it.
     - high
     - The core copies from a ring-side holding register without reset, loaded by ``ring_update``
     - Bench run ``resets``
   * - S6
     - L1 cells of P2 symbols are sliced with the data constellation and corrupt the channel.
     - medium
     - In P2 symbols every carrier is updated from the P2 pilots only, and non-pilot neighbours give no ICI term
     - Bench run ``patterns`` (L1 cells in another modulation); model test

4 Review of the P2 interpolator
===============================

The eight-pilot interpolator and the write in cycle 51 changed the
architecture, so the changed sections of the specification (4.8, 6.5,
7.1, 8 and 10, and the interface's table of meeting requests) were read
in the same way against the requirements alone, with the figures
recomputed from the weight table. The faults are listed in the following
table, and the specification was fixed before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Flat channel without noise: carrier 1 is interpolated as (143, 16) for (128, 0), -15.3 dB, because an unconstrained fit errs most at the ends of the delay range. Each frame's P2 symbols pull the edge carriers back to it, and 24 of 64 points of 64-QAM are then decided wrongly on carrier 1.
     - high
     - The fit is held exact at delays 0 and ``Tu/4``. The worst single-path error is -17.2 dB at the edge positions and -28.0 dB in mid-band
     - Model test of a flat channel at both band edges, 1K and 2K (-39.1 dB against -35 dB)
   * - T2
     - A P2 symbol cut after 100 pairs leaves carriers 91 to 98 without pilot 102 of their window, and the specification wrote them with no defined value.
     - high
     - A carrier whose window holds a pilot that its own symbol did not bring is not written
     - Model test of the windows of cut symbols. Bench run ``stream_errors`` cuts P2 symbols after acquisition in 1K, and ``long_echo`` in 2K, among them the last P2 symbol of a 2K frame after 100 pairs, whose kept carriers 91 to 98 show in the next data symbol's cells
   * - T3
     - An acquisition symbol cut after 100 pairs leaves carriers 100 to 852 unknown from reset, while the block counts as acquired and sends cells.
     - high
     - Only a complete acquisition symbol acquires; after a cut one the next frame's ``l = 0`` symbol acquires
     - Model test of a cut acquisition symbol. Bench run ``stream_errors`` cuts 1K acquisition symbols after 400 pairs by an error and after 500 pairs by a correct start, and ``long_echo`` a 2K one after 100 pairs by a correct start. After each the block reads back as locked and unacquired and sends no cell until the next ``l = 0``
   * - T4
     - A symbol of 25 pairs followed by a start 50 cycles after its carrier 0 makes each read of carrier ``k`` meet the write of ``k`` in the same cycle, where the macro's word is undefined.
     - high
     - The memory logic forwards the word being written to a read of the same address in the same cycle, so ``D`` of 50 reads the new word
     - Model test of the write order at ``D`` of 49, 50 and 51. Bench run ``long_echo`` starts data symbols at ``D`` of 49, 50 and 51 after a cut data symbol, where every cell that reads the cut symbol's words differs between the earlier and the written word, and a P2 symbol at ``D`` of 50. Bench run ``stream_errors`` starts a P2 symbol at ``D`` of 40
   * - T5
     - Two equal paths at 0 and ``Tu/4`` at the worst phase gave -12.5 dB at ``j = 0`` with no stated limit.
     - medium
     - The worst single-path error of each weight set is tabled, with up to 3 dB more for two equal paths
     - Model tests of echoes at ``Tu/16``, ``Tu/8``, ``3Tu/16`` and ``7Tu/32`` (-33.8 to -34.5 dB) and at ``Tu/4``
   * - T6
     - A path at ``-Tu/128``, ahead of the FFT window, gives -18.3 dB in mid-band and -7.4 dB at ``j = 0``, and the placement of paths was not stated.
     - medium
     - The specification states that the FFT window must place every path between 0 and ``Tu/4``, with the figures for a path ahead of it
     - Not tested; a condition on the FFT engine
   * - T7
     - The minimum gap of 40 cycles is shorter than the 56 cycles after which the pipeline counts as empty, so a stream at the minimum gap never applies an update.
     - medium
     - The deferral is stated as a rule in section 6.5
     - Bench run ``config_update``, where an update received in mid-burst waits through starts 42 and 55 cycles after the last pair and applies at 56. Model test of the same rule
   * - T8
     - The write in cycle 51, "50 cycles later" and "56 cycles after the last pair" were counted from different points, so the boundary of the empty pipeline could not be tested.
     - medium
     - Every figure is counted from the branch 0 sample of the carrier as cycle 0: write in cycle 51, empty and gate enable low from cycle 56
     - Model constants ``WRITE_CYCLE`` and ``EMPTY_CYCLES``; the bench checks every cell and capture against them
   * - T9
     - The erasure decision is known near cycle ``12 + 2N`` and the write comes in cycle 51, so a gate formed at the write needs about 17 delay registers, against the five flip-flops planned for the ECO.
     - medium
     - Each carrier's write enable travels with its word from the update to the write, so the ECO gates that bit
     - The ECO's cell count (revision ``che-eco``)
   * - T10
     - The worst error of -15.5 dB was given for ``j = 0`` only, which holds for ``r = 1``. For ``r = 2`` the worst is at ``j = 6``.
     - low
     - A table of the worst error for each ``r`` and ``j``
     - ``model/p2_weights.py --report``
   * - T11
     - "The three highest values of ``m``" could be read as ``M - 2`` to ``M``, but ``m = M`` is the pilot ``Kmax`` and the shifted windows are at ``M - 3`` to ``M - 1``.
     - low
     - Written as ``m`` up to 2 and from ``M - 3`` on
     - Model test of the window positions
   * - T12
     - 18,576 cycles is a 2K symbol with guard interval 1/128, which 2K does not allow.
     - low
     - 19,008 cycles (guard interval 1/32)
     - Not tested; the figure explains the clock gates only
   * - T13
     - The claim that a quarter-turn slip is pulled back within a frame fails for ``alpha`` of 0 or 1 (56 degrees remain at 1).
     - low
     - The claim is limited to ``alpha`` of 2 or more
     - Model test of slip recovery (``alpha`` of 12)
   * - T14
     - The read of carrier ``k`` and the write of carrier ``k - 25`` meet in one bank in the same cycle all through a burst, and the interface did not list it.
     - low
     - A row in the interface's table: both proceed
     - Every bench run with bursts longer than 25 pairs

5 Review of the shared update unit
==================================

The update unit that serves both branches on alternate cycles changed the
architecture again, so the changed sections of the specification (4.8, 6
to 8 and 10, and the interface's table of meeting requests) were read
with the requirements by a reviewer with no part in the change, before
the RTL was written. The reviewer's cycle model of the branch table found
no two carriers in one stage of the unit in one cycle, over the boundary
cases and 300 random streams with cut symbols and odd gaps, and branch 1's
history offset equal to branch 0's in every case. The faults are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - A data symbol cut after 24 pairs and a next symbol at ``D`` of 49: in cycle ``2k + 50`` the last stage holds carrier ``k``'s branch 0 word with its enable set, and nothing said that branch 1's port ignores it.
     - medium
     - Section 7.1 states that each port takes only its own branch's words; the RTL enables branch 1's port only in branch 1's cycle
     - Every bench run, whose two branches have different channels; bench cases at ``D`` of 49, 50 and 51
   * - U2
     - A complete P2 symbol followed by another at no gap needs 15 history entries at carrier ``Kmax - 1``, and a chain of one-pair P2 symbols 19 more; the depth and the outcome of an overflow were not stated.
     - medium
     - Section 4.8 states the 15-entry history and that a carrier whose window has left it is not written
     - Not tested: the reference model does not model the history, so a chain of short P2 symbols is a listed weakness
   * - U3
     - A symbol 53 idle cycles after the last pair makes its read request in cycle 56, when the gate enable drops, and the specification did not say which side of the gates the read request is on.
     - medium
     - Section 10 states that the port registers, the memories with their read address and forwarding, and the gate enables run on the free clock
     - Bench runs ``config_update`` and ``stream_errors`` (symbol starts after gaps around 56 cycles)
   * - U4
     - The first schedule table of section 7.1 ended the update in cycle 50 for both branches, while branch 1's last stage is in cycle 51.
     - low
     - The table refers to branch 0 and to the branch table
     - Not tested; wording
   * - U5
     - Section 6.5 said that the pipeline is empty from cycle 56 because of the write in cycle 51, so a start in cycles 52 to 55 had two readings.
     - low
     - Stated as a rule: a start 56 cycles or more after the last pair applies the new copy, and the four cycles after the write match the gates
     - Model constant ``EMPTY_CYCLES``; bench run ``config_update``
   * - U6
     - The figure of 56 degrees left after one frame at ``alpha`` of 1 holds for 2K only; in 1K, with 16 P2 symbols, about 29 degrees remain.
     - low
     - Both modes given, with ``beta`` at 0
     - Not tested; the figure explains the choice of ``alpha``

6 Review of the revision che-eco
================================

Section 14 of the specification was read with the requirements by a
reviewer with no part in it, who worked thresholds 0 and 15, distances at
the threshold, pilots and P2 carriers, a ring write of the threshold in
mid-burst and a core reset alone through it. A second reading worked a
skipped write that the next symbol reads at ``D`` of 49 to 51, data
symbols cut after a skipped data carrier, each reset alone with a
threshold active and a gain step after a fade, and recomputed the figures
of section 14. Its faults are rows V9 to V12. A third reading, on the
revision of release 1.2, worked six cases through section 14 and the RTL,
namely a skipped write met at once by the next symbol's read of the same
carrier, P2 and pilot carriers, thresholds 0 and 15, a ring write of the
threshold in mid-burst, a core reset alone and a ring reset alone at a
threshold other than 0, and a data symbol cut short after a data carrier,
and found no fault beyond those of the table. The following table lists
the faults of all readings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A core reset alone after ``T`` of 8 was applied, then a carrier with ``d`` of 72: section 14 did not say whether ``T`` is 0 or 8 after the reset, nor what a ring reset alone does to it.
     - medium
     - Section 14.1 states that ``T`` is the active copy of the field, which a core reset alone returns to 0 until the next ``ring_update`` and a ring reset alone leaves as it is
     - Revision's bench run ``resets``. In its core-reset part a core reset alone at carrier 400 of data symbol 17 at ``T`` of 2 is followed by a capture that reads 0. In its ring-reset part a ring reset alone at carrier 300 of data symbol 16 at ``T`` of 3 leaves carrier 320 skipped. The core reset leaves the block disabled, and the update that enables it again writes ``T`` itself, so the return to 0 is seen only by the capture and never in a written carrier. The ring reset comes with a reload of the same word, which applies at the next symbol start, so only the carriers from 316 to the end of that symbol show that ``T`` was kept.
   * - V2
     - A ring update of ``T`` two or three core cycles before a symbol start: the symbol's threshold and a capture during the change were not defined.
     - medium
     - Section 14.1 states that ``T`` changes only at a symbol start that applies a new configuration (section 6.5), and that a capture reads it whole
     - Revision's bench run ``size_change`` (a threshold lowered by an update in mid-burst, taken at the next start and read back by a capture)
   * - V3
     - The flag of the last data carrier of a burst moves after the decision loop has emptied, on the loop's gated clock.
     - medium
     - Section 14.1 states that the gate stays open until cycle 56, past the gain stage in cycle ``16 + 2N``
     - Revision's bench run ``stream_errors``, whose data symbol 16 at ``T`` of 8 ends on a stream error after carrier 500, faded to a quarter so that its write is skipped. A write of that carrier would change 3 cells of the next symbol, and a flag line on a clock gated by ``fft_valid`` fails the run. The revision's bench is run at one tap, so the gain stage in cycles 20 and 22 at two and three taps is not tested and rests on the gate's window, which ends in cycle 56 at every number of taps.
   * - V4
     - A QPSK cell whose stored channel is 6 dB low lies at (128, 128) with ``d`` of 128 and is skipped at every ``T``, so a quick gain rise freezes the data carriers until the next P2 symbol.
     - medium
     - Section 14.1 states the case and its limit of one frame; no bound is set
     - Not tested; a property of the field trial's rule
   * - V5
     - The deep-fade bound of section 14.3 did not give the fade's position, its shape, the seeds or what counts as a wrong decision.
     - medium
     - Section 14.3 gives them
     - Model test ``test_erasure_stops_propagation_after_deep_fade``
   * - V6
     - At ``T`` of 8 distances of 65 to 71 are written though the table's column read 1 grid unit; skipping starts at ``(T + 1) / 8``.
     - low
     - The column gives the grid units at which skipping starts
     - Model test ``test_erasure_boundary_of_every_threshold``
   * - V7
     - "The cell, its CSI weight and the ICI terms do not change" holds only in the symbol whose write is skipped.
     - low
     - Limited to that symbol; the next symbol's changes are stated
     - Not tested; wording
   * - V8
     - The flip-flop count of the revision left out where ``T`` is held.
     - low
     - Section 14.1 states that the base's received and active copies hold it
     - Sign-off's ``frozen`` check of the revision, which lists every added flip-flop
   * - V9
     - A 16-QAM data symbol cut after 25 pairs with ``T`` of 2, and the next symbol at ``D`` of 50, which reads each carrier in the cycle of its write. In one such stream carriers 8 and 19 are skipped. Section 14 gave no outcome, and the interface's table of meeting requests says that the next symbol reads the new word, which a skipped carrier does not write. A memory bypass keyed on the update's enable before the gate forwards the skipped words and changes the next symbol's cells of carriers 7, 8, 19 and 20, yet the revision's bench passes with it, because its reads at ``D`` of 49 to 51 (``long_echo``) all run at ``T`` of 0.
     - medium
     - Section 14.1 states that a skipped carrier makes no write request, so nothing is forwarded at ``D`` of 50 and the next symbol reads the kept word, and that at ``D`` of 49 or less a write skipped by the next symbol leaves the first symbol's word. The interface's table of meeting requests needs the same outcome for ``che-eco``. The RTL needs no change, since ``che_chan_mem`` keys the bypass on the gated write enable
     - Revision's bench run ``long_echo``: data symbol 8 is cut with ``T`` of 8, its skipped carrier 1 is read by symbol 9 at ``D`` of 50 in the cycle of the skipped write, and a bypass that forwards the skipped word changes 2 cells. ``D`` of 49 and 51 at a threshold other than 0 are not tested
   * - V10
     - A 16-QAM data symbol cut by a correct symbol start after 358 pairs, with ``T`` of 2. Its last carrier 357 is a data carrier whose neighbour 358 never arrives. Section 4.5 gives ``V_d`` = 0 only for a neighbour dropped by a stream error, so the text defines neither the carrier's ``Xc`` nor its flag. The RTL and the model take 0 and skip the carrier, and its cell in the next data symbol follows the kept word. The gates close in cycle 56 after the last pair or later, long after the flag is used in cycle ``17 + 2N``. No run of the revision's bench ends a data symbol on a skipped carrier, since every complete data or closing burst ends on the edge pilot ``Kmax`` and the cut data symbols (``stream_errors``) run at ``T`` of 0, so the cover of V3 does not reach this case.
     - medium
     - Section 4.5 gives 0 also for a neighbour that the next symbol start cut off, so the flag of a cut symbol's last carrier follows from section 14.1 like any other. The RTL needs no change
     - Revision's bench run ``stream_errors``: data symbol 16 ends on a stream error after carrier 500, which is skipped at ``T`` of 8, and its write would change 3 cells of the next symbol. A symbol cut by a correct start on a skipped carrier is not tested
   * - V11
     - A gain step of 6 dB in 2K with ``alpha`` of 1 and ``beta`` of 0. The stored channel of a QPSK carrier is 64 against 128, and its cell at (129, 129) is skipped at every ``T``. After the 8 P2 symbols of the next frame the stored channel is 91 and the cell (91, 91), still skipped at ``T`` of 1 to 5, and the carrier is released only after 2 frames at ``T`` of 4, 3 at 2 and 4 at 1. With ``alpha`` of 2 in 2K, or 1 in 1K, it stays skipped for 2 frames at ``T`` of 1 and 2. Section 14.1 says that a gain rise holds the channel for up to one frame.
     - low
     - The claim is limited to ``alpha`` of 3 or more in 2K and 2 or more in 1K, with ``beta`` at 0, and the figures for smaller ``alpha`` are given
     - Not tested by a committed test; the figures come from the reading's own runs of the model
   * - V12
     - A core reset alone with ``T`` of 8, then an update with ``T`` of 8 that the core loads, then a capture before the next symbol start. The capture reads ``T`` as 0 from the active copy, while section 14.1 said that ``T`` stays 0 only until the next ``ring_update``. An update whose request is high when the core leaves reset is discarded, and ``T`` stays 0 after it as well.
     - low
     - Section 14.1 states that ``T`` stays 0 until a later update is applied at a symbol start (section 6.5)
     - Revision's bench run ``resets``, whose capture after the update that follows the last release, taken before a symbol start applies it, reads ``T`` as 0

7 Review of the gap test
========================

The grid verdict of section 5.5 gained a gap test, so that no channel
with all its paths within ``Tu/4`` cancels it, and the lock check of
section 5.6 uses the same verdict. Sections 5.5 and 5.6 were read with
the requirements by a reviewer with no part in the change, who recomputed
its widths (``u`` reaches 278,256 at a full-scale input, so it needs 20
bits, and ``E`` stays under ``2**31``), the identity of the integrators
and combs with the taps ``t_i``, the outputs at ``m = 8k + 7`` up to 279
and 567, and the margins without noise, and found them as stated. The
faults are listed in the following table. F1, F3 and F4 come from the way
the verdict is used, which the gap test did not change. F1 is mended by
the lock rule of section 5.6, and no change was made to the design for F3
and F4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A data symbol that shows the grid drops a held lock. In 1K on the model tests' three-path channel at 30 dB, 3 of 15,000 data symbols show the grid by ``A`` or ``C``, and a flat Rayleigh channel gave 2 of 12,000 with PP1. The gap test showed no false grid on these symbols.
     - high
     - A grid drops the lock only on the first data symbol in three frames running or on four data symbols running, and the search locks only after a run of two or more grid symbols (sections 5.5 and 5.6, and section 8 of this review)
     - Bench runs ``chance_grid`` and ``lock``; model tests of the search, the lock check and the run of data symbols; ``model/grid_rates.py`` gives the rates
   * - F2
     - Three equal paths at 0, ``Tu/9`` and ``2Tu/9`` with PP1 in 1K at 7.0 dB: 236 of 100,000 P2 symbols miss the grid, so 3.7% of frames drop a held lock. Section 5.5 gave only the noise at which half the symbols keep the grid.
     - medium
     - Section 5.5 gives the rates of single misses (none in 100,000 from 8.0 dB in 1K, none in 50,000 at 7.5 dB in 2K)
     - Not tested by a committed test; the rates come from the review's own runs of the model's channel generator
   * - F3
     - The last P2 symbol misses the grid after a run of earlier ones. The run ends there and the block locks one symbol early, taking the last data symbol, or a frame-closing symbol with ``Dx`` of 3 or 6, as the acquisition symbol.
     - medium
     - None in this release. With a frame-closing symbol that shows the grid, the early lock drops at the third first data symbol with the grid (section 5.6). A lock after a run of at least ``N_P2`` grid symbols is the proposed change
     - Bench run ``lock``, with a frame-closing symbol that shows the grid; model test of slips of one symbol
   * - F4
     - A symbol that is zero but for one sample of (1, 0) at carrier 300: ``B`` is 1 and ``E`` 0, so it shows the grid, and integer noise of 0.15 to 0.2 LSB a part shows it in over half the symbols. ``A`` and ``C`` have the same weakness.
     - low
     - None in this release. A floor on ``B`` for any grid is the proposed change
     - Not tested
   * - F5
     - A lone sample of (0, 24) at carrier 48 gives ``E`` of 100 and (0, -24) gives 121, because ``rnd`` takes half-values up, while section 5.5 said that ``pn_l`` cancels in ``E``.
     - low
     - Section 5.5 states that ``pn_l`` cancels in ``|u_m|`` and that ``E`` is taken from ``z_m`` as defined
     - Model test of ``E`` against the definition; wording

8 Review of the lock check
==========================

The lock check of section 5.6 dropped the lock at a grid on the first data
symbol in two frames running. Sections 5.5 and 5.6 as changed were read
with the requirements by a reviewer with no part in the change, who worked
cases at symbol level with the model's rule. The faults are listed in the
following table. The lock check now drops the lock at a grid on the first
data symbol in three frames running or on four data symbols running.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The rates of a chance drop were given from the chance ``p`` of a data symbol at any ``l``, but the lock check takes the first data symbol alone, whose chance ``p1`` section 5.6 did not give. With PP1 in 1K ``p1`` is about 3.1e-4 on the model tests' three-path channel at 30 dB, against ``p`` of 2.0e-4 over all patterns.
     - medium
     - Section 5.6 gives ``p1`` for each size and pattern and the rates of both rules that follow
     - Specification text; ``model/grid_rates.py``
   * - L2
     - With PP1 in 1K and ``L_DATA`` of 1, two first data symbols with the grid running drop a held lock 0.15 to 0.34 times an hour. The first data symbol shows the grid with a chance of about 3.1e-4 with PP1, 2.2e-4 with PP2, 0.8e-4 with PP3, 1.5e-4 with PP4 and 1.1e-4 with PP5 (600,000 symbols of each pattern), and 6.5e-4 on two paths at 0 and 0.02 ``Tu``. A channel that holds still over two frames gives about 1.9 times the squared chance.
     - medium
     - The first data symbol drops the lock only at the third grid running, which gives 5.0e-5 drops an hour in that case, and about 2.7e-4 on a channel that holds still over the frames (section 5.6)
     - Model tests of the lock check; bench run ``lock``; ``model/grid_rates.py`` gives the rates
   * - L3
     - Section 5.5 said that a single chance grid cannot lock the block at a wrong position, but one on the first data symbol lengthens the run of the P2 symbols and the block locks one symbol late. The lock then drops at the next frame's first data symbol, which the block takes as its last P2 symbol.
     - low
     - Section 5.5 states the late lock and its drop
     - Specification text
   * - L4
     - A symbol start that cuts an open symbol and restarts its burst puts ``l`` one symbol ahead of the stream, as an early lock does. With a frame-closing symbol that shows the grid the two-frame rule found it a frame later than a check of every data symbol, and section 5.6 named only the early lock.
     - low
     - Section 5.6 states the lead of one symbol from either cause and when it is found
     - Model test of slips of one symbol; bench run ``lock``
   * - L5
     - The detection times of section 5.6 hold only while no chance grid or missing verdict on the symbol that shows the slip, and no repeated miss of the last P2 symbol, comes in between.
     - low
     - Section 5.6 states each detection time with the cases that delay it
     - Model test of slips of one symbol
   * - L6
     - A host frame length that is an exact multiple of the stream's (2K PP2, stream ``L_DATA`` of 10 without a frame-closing symbol, host ``L_DATA`` of 28) was never found, because the P2 symbols of every other stream frame fall on data symbols that were not checked.
     - low
     - A data symbol with the grid drops the lock when the previous three data symbols with a verdict showed it too (section 5.6)
     - Bench run ``lock`` (host ``L_DATA`` of 10 on a 2K stream frame of 9 symbols); model test of the run of data symbols
   * - L7
     - "The first data symbol checked before it" could be read as the first data symbol of the previous frame whether or not it had a verdict.
     - low
     - The rule names the previous first data symbols with a verdict
     - Specification text; model test of the lock check
