.. ============================================================================
.. grid_window.rst   Runs L5, L6 and B3: the gap test of the grid verdict
.. ============================================================================

====================================================
Runs L5, L6 and B3: the gap test of the grid verdict
====================================================

1 Fault
=======

The grid verdict of release 1.5 as run R26 built it used only the pilot
correlations 3 and 6 carriers apart, ``4 * max(|Ar| + |Ai|, |Cr| + |Ci|) > B``.
A path at delay ``tau`` turns its share of ``A`` by ``6*pi*tau/Tu`` and of
``C`` by twice that, so three equal paths at 0, ``Tu/9`` and ``2Tu/9``
cancel both sums whatever their phases. Such a channel never locked, and a
held lock dropped at the first P2 symbol whose delays moved into that
region.

2 Choice of the test
====================

The P2 pilots sample the channel every 3 carriers, so their impulse
response repeats every ``Tu/3``, and a channel inside ``Tu/4`` leaves the
last quarter of that period empty. Prototypes in Python on the model's P2
symbols gave these results.

* No set of correlation lags serves the whole of 0 to ``Tu/4``. Four equal
  paths at 0, ``Tu/12``, ``Tu/6`` and ``Tu/4`` cancel every lag that is
  not a multiple of 4, and lag 4 (12 carriers) pairs the scattered pilots
  of PP1 and PP2 data symbols, where it reads about 0.37 of ``B``. The
  best linear combination of lags 1 to 4 kept a worst case of about
  0.10 ``B`` on P2 symbols.
* Short FIR filters with 2 to 5 zeros in the gap left at least 0.41 of the
  mean power in their stopband.
* In one prototype, blanking the continual pilots in ``E`` raised the
  worst P2 figure to 0.093 of ``B`` (as ``4*E``), so they are kept.

The chosen test passes the impulse response through a 15-tap triangle
filter turned to the band between ``Tu/4`` and ``Tu/3`` and compares the
energy of its outputs with ``B`` (specification section 5.5).

3 Runs
======

The first RTL of the test summed every filter output. Synthesis gave
432,942 um2 of cells against 376,883 um2 before it (56,059 um2 for the
test), and the floorplan generator derived a die of 2309.28 x 1539.52 um
(3,555,184 um2) from that netlist, over the die area goal of 3,455,394
um2. The goal die holds about 405,000 um2 of cells. The trial layout of
run L5 did not converge in the routed repair. Global routing reached 150%
of the tracks at (414, 745) um, and detailed routing reported 23 places
with more nets than tracks at x = 436 um between y = 703 and 838 um. It
was stopped there.

The taps are two runs of eight ones convolved, so the outputs at every
eighth position are second differences of a double sum of ``v``. The
second RTL (commit 68732da) forms them by two 20-bit integrators and two
combs for each branch and part, and squares one output in eight, so the
test compares ``32*E`` with ``B``. Its synthesis added 22,052 um2 in 1,872
cells, 459 of them flip-flops, and matched the model bit for bit.

==============================  ==================  ==================
Figure                          Every output (L5)   Every eighth (L6)
==============================  ==================  ==================
Standard-cell area, synthesis   432,942 um2         398,961 um2
Die of the floorplan generator  3,555,184 um2       3,455,393 um2
Routed                          stopped             0 router DRC
Sign-off setup, ss_100C_1v60    \-                  +0.213 ns
Sign-off hold, worst            \-                  +0.102 ns
==============================  ==================  ==================

Run L6 is ``make synth layout-final`` on commit 68732da with 8 threads:
38,017 instances, the die at the goal, and sign-off's ``slack``,
``electrical`` and ``clocks`` checks alone passing (run L6s). Run B3 is
the bench on the RTL of that commit with the vectors of the decimated
model (commit 1043b15, merged in commit 3240a28): all twelve runs pass. On the RTL of commit 5d11352, whose verdict has no gap
test, ``echo_paths`` fails at its fourth ring read, which reads the block
unlocked (``doc/verification.rst``, section on ``echo_paths``).

4 Margins
=========

``model/grid_rates.py`` (6 processes, 155 s) gave these figures for the
decimated test.

==========================================  ==============  ==============
Figure                                      1K              2K
==========================================  ==============  ==============
Worst ``32*E / B``, P2, paths within Tu/4   0.138           0.141
Worst, three moved equal paths              0.043           0.043
False grids on data symbols                 3 of 15,000     0 of 9,000
Of them by the gap test                     0               0
Smallest ``32*E / B`` on data symbols       1.77            2.65
==========================================  ==============  ==============

The three false grids in 1K come from ``A`` or ``C``, as with the verdict
before the gap test, so the rate is unchanged.

5 Not checked
=============

A fault that narrows the integrators to 19 bits changes no bench run;
only the model test's full-scale symbol fails it. The symbols at the gap
test's threshold have not been run at 2 or 3 taps.
