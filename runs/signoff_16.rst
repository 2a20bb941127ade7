.. ============================================================================
.. signoff_16.rst   Runs R34 to R36, H11 and F-X2: sign-off of release 1.6
.. ============================================================================

======================================================
Runs R34 to R36, H11 and F-X2: sign-off of release 1.6
======================================================

1 Run R34
=========

Run R34 is ``make signoff`` with ``SIGNOFF_FLAGS=--record`` from a clean
clone of commit 505796b, which wrote the figures of both configurations
to ``runs/signoff.csv``. Runs R35 and R36 are the sign-off command under
the release bars (``--release``) on the layouts of run R34, in the same
clone with that record, one configuration at a time. The base's layout
equals that of run X25 in every density and fill-timing figure.

==================================  ==============  ==============
Figure                              ``che``         ``che-eco``
==================================  ==============  ==============
Verdict, run R34                    SIGNOFF PASS    SIGNOFF PASS
Checks passed, run R34              29              30
Time, run R34 (12 jobs)             2,128 s         2,048 s
Verdict under the release bars      SIGNOFF PASS    SIGNOFF PASS
Setup at ss_100C_1v60               +0.271 ns       +0.271 ns
Hold, worst                         +0.104 ns       +0.103 ns
Setup with the fill extracted       +0.033 ns       +0.041 ns
Cells added by the ECO              \-              167, 2 diodes
Coverage, lines and branches        99.80, 99.78%   99.80, 99.79%
Mutants, all and control            100%, 90%       100%, 100%
Own equivalence                     \-              32 s and 2 s
==================================  ==============  ==============

The base's mutant check left two control mutants alive, 18 of 20 caught
against the 14 required. They are the known survivors of verification
section 7, ``sym_open`` and ``active_cycles`` without reset (mutants 94
and 101 of this draw), and one more control mutant was proved
equivalent. The revision's draw caught all 20.

Every own step passed in both configurations but the window density
(``make final-density``, ``make eco-density``), which stays under its
minimum over the spine and over the SRAMs as listed in
``signoff/pending``, at or above the figures of run R26 on every layer
(``runs/first_data_lock.rst``, section 4). The scan-shift simulation
shifted all eight chains of the routed base (1,021, six of 1,020 and 96
flip-flops, 7,237 in all) and of the revision, and the reset simulation
passed its five checks on both routed netlists.

2 Runs R35 and R36
==================

Run R35 ran the sign-off command with ``--release`` on the base of run R34
and run R36 on its revision, each in the clone of run R34 with its record.
Both gave SIGNOFF PASS, with every figure of the record within 2% (the
``record`` check passed 17 and 18 items), the base with 30 checks passed
and the revision with 31. Their figures equal those of run R34. Excerpts
of all three runs are in ``runs/signoff_report.txt``.

3 Run H11
=========

Run H11 is ``make handoff`` on the layouts of run R34, with ``make
integration-figures HANDOFF_RUN=H11``. Each revision's view check passed
its 20 items, and each seeded fault of the bad-input check failed as it
must. The views' SPEF differed from sign-off's of run R34 only in its date
line, at every corner and in both revisions. The views' worst setup in
mode ``func`` at the slow corner was +0.270 ns for both revisions,
against sign-off's +0.271 ns. The mean clock arrival at the registers of
``clk`` is 2.517 ns at the slow corner and 0.953 ns at the fast one in
the base (integration notes, section 6).

4 Run F-X2
==========

The sign-off command's row 'fill-extraction' in ``signoff/pending`` was
tried again. Run F-X2 took the final DEF of run L8 with its 545,685 fill
shapes and a copy with its FILLS section removed, and ran sign-off's
parasitics check on each (sign-off 1.6d, ``--only parasitics``). The two
SPEF files were the same at the slow and the fast corner but for their
date lines, so the command still extracts without the fill, and ``make
final-fill-timing`` stays in its place.
