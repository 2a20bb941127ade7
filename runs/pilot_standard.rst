.. ============================================================================
.. pilot_standard.rst   Runs B1, B2, L1 to L4, E33, R26 to R29
.. ============================================================================

==================================================================
Runs B1, B2, L1 to L4, E33 and R26 to R29: release 1.5
==================================================================

Release 1.4 had three faults in the pilot sequencer, which followed its
specification, and one constraint weaker than the interface. The frame
search tested the P2 grid by the correlation of pilots 3 carriers apart
alone, which two paths of equal power ``Tu/6`` apart cancel, so such a
channel never locked. The continual pilots were one table for both FFT
sizes and every pattern, the frame-closing symbol carried them and lacked
its pilot at ``Kmax - 1``, and the frame sequence came from a 9-bit
register. None of these was EN 302 755's. Mode ``shift`` held ``scan_en``
by case analysis, so the scan enable tree was timed in no mode (runs X13
to X20, ``runs/scan_enable_timing.rst``).

The specification now takes the larger of the correlations 3 and 6
carriers apart, leaves the continual pilots of the configured size and
pattern out of the sums, and gives the standard's continual pilots by
size and pattern, the frame-closing pilots and the 2624-chip frame
sequence (sections 5.2, 5.3 and 5.5). The model, the RTL and the vectors
of every run follow it, and the base was laid out again.

1 Bench (runs B1 and B2)
========================

Four runs were added, one for each fault and a second for the pilot map
of 2K: ``echo_tu6`` (two equal paths ``Tu/6`` apart, 1K PP4 and 2K PP7),
``pilot_map_1k`` and ``pilot_map_2k`` (every data and frame-closing
symbol of every allowed pattern, whose cells the generator holds to
``C_DATA`` and ``N_FC``), and ``frame_sequence`` (pilots turned by the
standard's sequence over a frame of 2,700 data symbols, 16-QAM and 64-QAM,
with several ``alpha`` and ``beta``). Run B1 is the bench built from the
RTL of release 1.4 (commit 41f2121) on the new vectors: every one of the
16 runs failed. The first misses were::

    echo_tu6:       ring read 2 after burst 51 (l 16): read 000006140002d, expected 010c06140002d
    pilot_map_1k:   burst 4 (l 1) carrier 1: expected re 89 im 7, seen re -89 im -7
    pilot_map_2k:   burst 4 (l 1) carrier 1: expected re -84 im -4, seen re 84 im 4
    frame_sequence: burst 4 (l 1) carrier 1: expected re 413 im -1, seen re -413 im 1

``echo_tu6`` never locked and sent no cell. The others failed first on the
frame sequence, whose chip 0 the old register gave as 1. Run B2 is the
same bench on the RTL of commit df09b6a: all 16 runs pass, at 1, 2 and 3
ICI taps. The sign-off command allows twelve runs at most, and its first
run of this release (R26) failed ``design`` on sixteen, so the bench was
then merged into twelve runs with every case kept: ``pilot_map`` holds
both sizes, ``patterns`` both pattern sets, ``resets`` the core and ring
resets, and ``stream_errors`` the lost starts.

2 False grids and the continual pilots
======================================

With the standard's continual pilots many of them stand 3 or 6 carriers
from a scattered pilot, and those pairs gave every data symbol a fixed
share of ``C``. In 1K PP2 on the model tests' three-path channel at
30 dB, 12 of 3,000 data symbols showed a false grid in a first scratch
measurement, each of which drops a held lock, and the first seed of
``pilot_map_1k`` lost its lock that way. The sums now count the continual
pilots as 0. ``model/grid_rates.py`` gives, over 15,000 1K and 9,000 2K
data symbols:

=======================================  ==========  ==========
Rule                                     1K          2K
=======================================  ==========  ==========
Larger of A and C, continual pilots out  3           0
Larger of A and C, continual pilots in   7           0
A alone, continual pilots out            3           0
A alone, continual pilots in             1           0
=======================================  ==========  ==========

The rule costs the P2 symbols 5% to 8% of their grid ratio, whose
smallest value was 4.62 in 1K and 4.74 in 2K. The counts are small, so
they give only the order of the rate. The false grids that remain come
from the data cells' own tail on a fading channel, which the first
estimate of the specification had put far lower.

3 Layout (runs L1 to L4)
========================

The new RTL synthesizes to 36,786 cells against 35,454 (the two tables
about 430 cells each, ``C`` about 270). Runs L1 to L4 are trial layouts in
a worktree of their own, with 8 threads.

=====  ==========  ===============================================  ==============
Run    RTL         Routed repair                                    Flow setup ns
=====  ==========  ===============================================  ==============
L1     f9932aa     first round, then one after the antenna rounds   -0.736
L2     df09b6a     rounds after the antenna rounds, each run        stopped: RCX
L3     df09b6a     the same, timing repair judged on extraction     -11.45
L4     df09b6a     a round only while an extraction shows a miss    +0.23
=====  ==========  ===============================================  ==============

In run L1 the round after the antenna repair, which release 1.4's flow
always ran, inserted ten buffers on extracted wires that had +0.111 ns,
and the reroute that followed left -0.703 ns on a path of the update
unit that it had not touched. Rounds that repeat until an extraction is
clean (run L2) met a worse case on the new netlist: the first extraction
after the antenna rounds showed +0.399 ns and no pin over a limit, yet
``repair_design`` with its 20% margins buffered 322 nets, the incremental
global route ripped up 16,463 nets around the old overflow, setup fell to
-11.57 ns, and its later rounds ended in 74 shorts that the extractor
refused.
Judging the timing repair on the extraction alone (run L3) did not help,
since the buffering itself caused the reroute. Run L4 runs a round only
while the extraction shows a setup, hold, slew or capacitance miss. On
its layout the extraction after the first repair was clean, no further
round ran, and the flow ended at +0.23 ns with no violation before fill.
Sign-off's ``slack``, ``electrical`` and ``clocks`` checks alone on it
gave +0.561 ns setup and +0.102 ns hold, with no pin over a limit.

4 The revision (run E33)
========================

``che-eco`` on the layout of run L4, with the same ECO scripts as release
1.4, added 157 cells, moved none, resized one and needed no antenna diode,
at +0.105 ns of setup in its own extraction.

5 Clean build (run R26)
=======================

``make signoff`` ran on a fresh clone of commit 6724102 from 08:42 to
11:20, with 12 jobs for each sign-off run and 8 threads for each layout.

==================  =======  ===============================================
Step                Time s   Outcome
==================  =======  ===============================================
base-layout         265      36,778 cells, 1,323 spares in 87 islands
base-signoff        1722     FAIL on ``design`` (16 bench runs, at most 12)
                             and ``record``; 28 checks passed, +0.561 ns
                             setup, +0.102 ns hold, 147.2 mW
base-figures        18       utilization 51.93%, spares apart (9,570 um2)
base-scan, reset    9        8 of 8 chains, 5 of 5 checks
base-density        88       fails on the spine and SRAM windows (open rows)
base-fill-check     79       no marker
base-fill-timing    369      +0.243 ns setup, +0.110 ns hold
eco-layout          245      157 cells added, none moved, one resized
eco-signoff         2169     FAIL on ``design``, ``record`` and ``equiv``
                             (69 registers undecided); +0.499 ns setup
eco-equivalence     1870     the routed revision against its RTL undecided
                             at the 1,800 s budget
eco-density         102      fails as the base's does
eco-fill            476      +0.247 ns setup with the fill extracted
eco-cells           21       157 of at most 200
eco-scan, reset     90       8 of 8 chains, 5 of 5 checks
==================  =======  ===============================================

The undecided registers are ``update.partial_re`` and
``update.partial_im``. The revision's synthesis followed the base in 147 of
154 operators, and the two it rebuilt (lines 28 and 29 of the base's
choice file) feed those registers, as in release 1.1 (runs E14 and E15,
``runs/eco_operators.rst``). The bench was merged into twelve runs after
this run. No sign-off run was made on the merged bench, and none with
``--record`` or ``--release``.
