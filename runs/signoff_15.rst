.. ============================================================================
.. signoff_15.rst   Runs R27 to R30 and H10: sign-off of release 1.5
.. ============================================================================

=====================================================
Runs R27 to R30 and H10: sign-off of release 1.5
=====================================================

1 Run R27
=========

Run R27 was ``make signoff`` with ``SIGNOFF_FLAGS="--release --record"``
from a clean clone of commit 3f9f2c6. The command refused both
configurations at once:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's own steps ran. All passed but the window density of both
configurations, which is open (``signoff/pending``), and the timing with
the fill extracted:

::

    session               setup ns   hold ns
    fast_func                3.987     0.098
    fast_shift               9.921     0.098
    slow_func               -0.014     0.492  FAIL
    slow_shift               5.740     0.505

The worst path runs from ``update.upper_direct`` to ``update.sum_re[22]``
through 40 cells, most of them of size 1. Sign-off reads +0.213 ns on the
same layout without the fill, so the fill cost it 0.23 ns, although every
net of a path under 0.7 ns of the flow's setup slack kept a free track on
each side. The revision read -0.013 ns on the same path. Commit 264ebc5
gave those nets two free tracks. On the same base the step then read
+0.028 ns at the slow corner in mode ``func``, and hold was unchanged.

2 Runs R28 to R30
=================

Run R28 is ``make signoff`` with ``SIGNOFF_FLAGS=--record`` from a clean
clone of commit 264ebc5, which wrote the figures of both configurations
to ``runs/signoff.csv``. Runs R29 and R30 are the sign-off command under
the release bars (``--release``) on the layouts of run R28, in the same
clone with that record, one configuration at a time.

==================================  ==============  ==============
Figure                              ``che``         ``che-eco``
==================================  ==============  ==============
Verdict, run R28                    SIGNOFF PASS    SIGNOFF PASS
Checks passed, run R28              29              30
Time, run R28 (12 jobs)             2,118 s         2,523 s
Verdict under the release bars      SIGNOFF PASS    SIGNOFF PASS
Setup at ss_100C_1v60               +0.213 ns       +0.182 ns
Hold, worst                         +0.102 ns       +0.102 ns
Setup with the fill extracted       +0.028 ns       +0.028 ns
Coverage, lines and branches        99.80, 99.78%   99.80, 99.78%
Mutants, all and control            100%, 100%      100%, 100%
Own equivalence                     \-              36 s and 3 s
==================================  ==============  ==============

The revision's own equivalence is its synthesis against its RTL (36 s)
and the routed revision against that synthesis (3 s), both decided
(``runs/eco_isolation.rst``). The window density of both configurations
stays under its minimum over the spine and over the SRAMs, as listed in
``signoff/pending`` with the figures of run R28. Over the spine the
lowest windows are 26.3% on diffusion, 24.8% on met3 and 23.1% on met4,
and outside the SRAM footprints 37.9%, 39.2% and 39.1%.

3 Run H10
=========

Run H10 is ``make handoff`` on the layouts of run R28, one revision at a
time, with ``make integration-figures HANDOFF_RUN=H10``. Each revision's
view check passed its 20 items, and each seeded fault of the bad-input
check failed as it must. The views' SPEF differed from sign-off's of run
R28 only in its date line, at every corner. The views' worst setup in
mode ``func`` at the slow corner was +0.212 ns for ``che`` and +0.181 ns
for ``che-eco``.

4 Not run
=========

Magic's full rules did not run on either configuration. Sign-off's
extraction with the fill was not tried again.
