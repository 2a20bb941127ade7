.. ============================================================================
.. release.rst   Clean builds and release bars, releases 1.0 to 1.4
.. ============================================================================

===================================================
Releases 1.0 to 1.4: ``make signoff`` from clean
===================================================

0 Release 1.4
=============

``make signoff`` ran once on a fresh clone of commit 0614bb4 (run R20),
with an empty build folder. It started at 18:50 and ended at 19:56, 66
minutes on 15 cores, with every step run to its end and each sign-off run
given 12 jobs. A first start of the same run on commit 4830c31 was stopped
in the base's sign-off, once the metal-only revision's own proof had been
mended (run X11), so that the clean run would carry the mend. The build
of every layout used 8 threads.

0.1 Steps
---------

The following table gives each step of ``scripts/signoff.sh`` with its
time and outcome.

==================  =======  ===============================================
Step                Time s   Outcome
==================  =======  ===============================================
base-layout         117      synthesis, layout with spares, decaps and
                             track fill, picture
base-signoff        854      SIGNOFF PASS: 30 checks passed
base-figures        9        utilization 51.47%, spares apart (9,643 um2)
base-scan           5        8 of 8 chains
base-reset          1        5 of 5 checks on the RTL and the routed netlist
base-density        50       fails: diffusion, met3 and met4 under their
                             minimum over the spine, and every layer but
                             met5 over the SRAMs (open rows)
base-fill-check     37       no marker on li1 to met4
base-fill-timing    173      +0.163 ns setup, +0.093 ns hold, both modes
eco-layout          103      193 cells added, none moved, 28 antenna diodes
eco-signoff         904      SIGNOFF FAIL on ``record`` alone (193 cells
                             against release 1.3's 187); 30 checks passed
eco-equivalence     49       the revision's synthesis and its routed
                             netlist each proved equal to its RTL (16 s
                             and 18 s)
eco-figures         10       utilization 51.63%
eco-density         43       fails as the base's does
eco-fill            225      no fill marker; +0.161 ns setup, +0.093 ns
                             hold with the fill extracted
eco-cells           5        193 cells added and moved of at most 200
eco-scan            13       8 of 8 chains
eco-reset           12       5 of 5 checks
metal-layout        102      145 patch cells and 104 repair buffers on
                             249 spares, no cell added, moved, removed or
                             resized
metal-signoff       895      SIGNOFF FAIL: frozen (li1), slack, electrical
                             and record failed, 27 checks passed
metal-equivalence   44       the routed netlist proved equal to the RTL
metal-cells         6        0 cells added, moved, removed or resized
metal-layers        18       li1 and met5 unchanged, mcon changed over
                             53.6 um2
metal-figures       9        utilization 51.47%
metal-density       33       fails as the base's does
metal-fill          211      no fill marker; -0.243 ns setup at the slow
                             corner in mode func with the fill extracted
metal-scan          15       8 of 8 chains
metal-reset         13       5 of 5 checks
==================  =======  ===============================================

The figures of each configuration's sign-off in run R20::

    che:           power_mw=148.16 setup_slack_ns=0.29767 hold_slack_ns=0.094006
    che-eco:       power_mw=148.43 setup_slack_ns=0.29554 hold_slack_ns=0.094191 eco_cells=193
    che-eco-metal: power_mw=148.56 setup_slack_ns=-0.008512 hold_slack_ns=0.084611 eco_cells=0

The metal-only revision's failures in run R20 are those of run X7, with
the frozen check added, which no earlier run of it had reached::

    FAIL  electrical   9 of 19 items passed, 86 s
        fail slew/func/ss_100C_1v60: 45 pins over; worst spare_48_buf_1_2/A 3.482 ns (at most 0.5), spare_14_a21oi_1_0/Y 3.481 ns (at most 0.5)
    FAIL  slack        44 of 45 items passed, 88 s
        fail setup/func/ss_100C_1v60: -0.008512 ns (at least 0), ici.decided_code_re[1]$_DFF_P_/Q to update.remodulated_rr[18]$_DFF_P_/D; 1 of 15266 endpoints miss, by 0.008512 ns in all
    FAIL  frozen       8 of 9 items passed, 198 s
        fail layer/li1: 766 changes: _00567_ (L1M1_PR new at 1125.85 517.31), ...
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for che-eco-metal: run once with --record, and commit it

Its ``drc``, ``lvs``, ``antenna``, ``routing``, ``equiv``, ``gatesim`` and
``rtl`` checks pass. Every failure but ``record`` is a row of
``signoff/pending``.

0.2 Records, release bars and views
-----------------------------------

The sign-off command then ran in a clone of the same commit on the
layouts of run R20, one whole run at a time with 12 jobs. With
``--record`` it wrote each configuration's figures into
``runs/signoff.csv``, and under the release bars it judged the two
configurations that have no open row of the command. The following table
gives the runs.

=====  =================  =============  ======  =============================================
Run    Configuration      Options        Time s  Verdict
=====  =================  =============  ======  =============================================
R21    ``che``            ``--record``   825     SIGNOFF PASS, 29 checks, 15 figures written
R22    ``che-eco``        ``--record``   903     SIGNOFF PASS, 30 checks, 16 figures written,
                                                 ``eco_cells`` 187 to 193
R23    ``che-eco-metal``  ``--record``   927     SIGNOFF FAIL on frozen, slack and electrical,
                                                 27 checks passed, 16 figures written
R24    ``che``            ``--release``  869     SIGNOFF PASS, 30 checks
R25    ``che-eco``        ``--release``  901     SIGNOFF PASS, 31 checks
=====  =================  =============  ======  =============================================

Run R23 read the rows of ``signoff/pending`` of commit 0614bb4, which
held the metal-only revision under a row of the project's own, so its
verdict is FAIL. The rows keyed by check that followed
(``che-eco-metal:slack``, ``:electrical`` and ``:frozen:layer/li1``) list
the same three failures. With them and the recorded figures, sign-off's
``slack``, ``electrical``, ``frozen`` and ``record`` checks alone on the
same layout (run X12) gave OPEN on the first three, each under its row,
and PASS on ``record``. The figures of ``che-eco-metal`` in the record are
those of a configuration that has not closed.

``make handoff`` in the same clone wrote and checked the views of all
three configurations in 6 minutes (run H9): 20 of 20 view checks passed
on each. Its SPEF differs from sign-off's extraction of run R20 only in
the date line, at each corner, and it timed the worst setup in mode
``func`` at the slow corner at +0.297 ns, +0.295 ns and -0.010 ns for
``che``, ``che-eco`` and ``che-eco-metal``. The layout picture and the
island pictures of run R20 are the same files, byte for byte, as those
committed from run SB6.

The test command of continuous integration (``.ci/run``) passed on a
clone of commit 50c0195 with an empty ``HOME``, 22 steps in 12 minutes
while sign-off runs shared the machine.

Magic's full rules ran once on the base of run R20 (run F-M2), alongside
the runs above, through sign-off's ``drc`` check with ``[decks] magic``
set in a configuration outside the repository and patience 3, which
allows Magic 180 minutes. Magic took from 18:56 to 20:52 to read the
flattened 646 MB GDS, and the whole check took 10,290 s (171 minutes)::

    PASS  drc          3 of 3 items passed, 10290 s
    deck | ran 236 KLayout rules, Magic's full rules, density

Magic's log ends with "No errors found." Its rules stay off in the
configurations, since they would add nearly three hours to every
sign-off run, and ``che-eco`` and ``che-eco-metal`` were not checked by
them.

1 Release 1.3
=============

``make signoff`` ran once on a fresh clone of commit 0a1573d (run R8),
with an empty build folder and an empty ``HOME``. It started at 00:09 and
ended at 01:33, 84 minutes on 15 cores, with every step run to its end.
Commit 1ca1409 then took in the build stages judged by content, and a
clean build of it gave both revisions' DEFs byte for byte (run M11). The
sign-off command then ran under the release bars and with ``--record``
on both revisions in the project's own checkout, on the layouts of run
R8.

1.1 Steps
---------

The following table gives each step of ``scripts/signoff.sh`` with its
time and outcome.

=================  =======  ===============================================
Step               Time s   Outcome
=================  =======  ===============================================
base-layout        276      synthesis, layout with decaps and track fill,
                            picture
base-signoff       1929     SIGNOFF PASS: 29 checks passed
base-figures       8        utilization 51.47%, clock 2.62 to 2.88 ns (slow)
base-scan          4        8 of 8 chains
base-reset         2        5 of 5 checks on the RTL and the routed netlist
base-density       71       fails: diffusion, met3 and met4 under their
                            minimum over the spine, and every layer but
                            met5 over the SRAMs (open rows)
base-fill-check    70       no marker on li1 to met4
base-fill-timing   373      +0.161 ns setup, +0.093 ns hold, both modes
eco-layout         198      187 cells added, none moved, 13 antenna diodes
eco-signoff        1932     SIGNOFF PASS: 30 checks passed
eco-equivalence    75       the revision's synthesis and its routed netlist
                            each proved equal to its RTL (32 s and 41 s)
eco-figures        8        utilization 51.63%, clock figures
eco-fill           79       stopped at the revision's density, which
                            fails as the base's does (see below)
eco-cells          1        187 cells added and moved of at most 200
eco-scan           6        8 of 8 chains
eco-reset          2        5 of 5 checks on the RTL and the routed netlist
=================  =======  ===============================================

At commit 0a1573d the step ``eco-fill`` ran the revision's density before
its fill check and fill timing, and the density's expected failure
stopped it. Commit 1ca1409 splits it into ``eco-density`` and
``eco-fill``, and ``make eco-density eco-fill`` on the build of run M11,
whose revision is the same DEF, gave no marker in the fill check and
+0.162 ns of setup and +0.093 ns of hold with the fill extracted, in 10
minutes::

    session               setup ns   hold ns
    fast_func                4.269     0.093
    fast_shift               9.184     0.093
    slow_func                0.162     0.323
    slow_shift               3.430     0.323
    PASS fill timing

1.2 Verdicts
------------

The verdict lines were::

    base-signoff: SIGNOFF PASS che: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    base-density: FAILED
    eco-signoff: SIGNOFF PASS che-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    eco-fill: FAILED
    2 steps failed

The base's layout came out the same as that of run F-T4 and the
revision's as that of run E23, each to the byte of its DEF. The revision's
sign-off passed its goals (187 cells against at most 200) and its record
(18 of 18 figures within 2% of run E20). The base's figures also lay
within 2% of its record (17 of 17). The worst setup path in mode
``func`` is ``update.upper_row[1]`` to ``update.sum_re[22]`` on both
revisions, as in release 1.2.

1.3 Release bars and records
----------------------------

``signoff run --release`` ran on both revisions in the project's own
checkout, on the layouts of run R8, one after the other, and then
``--record`` on each, since the release bars and ``--record`` cannot
share a run. On ``che-eco`` (run R9, 31 minutes) the release bars gave
SIGNOFF PASS with 31 checks passed, the lock (2 of 2) and the record (18
of 18 figures within 2% of run E20) among them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS che-eco: 31 passed; not applicable: rebuilt, levels, faults

On ``che`` (run R10, 24 minutes) they gave SIGNOFF PASS with 30 checks
passed, the lock (3 of 3) and the record (17 of 17) among them::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults

``--record`` then ran on the base (run R11, 27 minutes, SIGNOFF PASS with
29 checks) and on the revision (run R12, 27 minutes, SIGNOFF PASS with 30
checks), on the same layouts. They wrote release 1.3's figures into
``runs/signoff.csv``: for ``che`` setup +0.324 ns, hold +0.093 ns,
148.14 mW and 515,959 um2 of cells, and for ``che-eco`` setup +0.322 ns,
hold +0.093 ns, 148.39 mW, 517,595 um2 and 187 ECO cells.

1.4 Hand-off views
------------------

``make handoff`` built the views of both revisions from the layouts of
run R8 (run H8, 7 minutes on 4 threads). Each passed the view check, 20
of 20 items, with the worst setup in mode ``func`` at the slow corner at
+0.323 ns for ``che`` and +0.321 ns for ``che-eco``, within 2 ps of
sign-off, and each planted fault of the views failed as planned. The
views time the layout without its fill, as sign-off does.

2 Release 1.2
=============

``make signoff`` ran once on a fresh clone of commit 897d25b (run R4),
with an empty build folder and an empty ``HOME``. It started at 19:10 and
ended at 20:37, 87 minutes on 15 cores, with every step run to its end.
The sign-off command then ran under the release bars on both revisions
in the project's own checkout, on the layouts of run R4, and the hand-off
views were built from the same layouts (run H7).

2.1 Steps
---------

The following table gives each step of ``scripts/signoff.sh`` with its
time and outcome.

=================  =======  ===============================================
Step               Time s   Outcome
=================  =======  ===============================================
base-layout        283      synthesis, layout and picture
base-signoff       2121     SIGNOFF PASS: 29 checks passed
base-figures       12       utilization 51.66%, clock 2.41 to 2.77 ns (slow)
base-scan          6        8 of 8 chains, 6,668 flops
base-reset         2        5 of 5 checks on the RTL and the routed netlist
base-density       82       fails: diffusion, li1 and met1 to met4 under
                            their minimum in every window ('tool:' row)
eco-layout         202      186 cells added, none moved, 1 antenna diode
eco-signoff        2173     SIGNOFF PASS: 30 checks passed
eco-equivalence    51       the revision's synthesis and its routed netlist
                            each proved equal to its RTL (22 s and 27 s)
eco-figures        10       utilization 51.82%, clock figures
eco-cells          0        186 cells added and moved of at most 200
eco-scan           5        8 of 8 chains, 6,673 flops
eco-reset          3        5 of 5 checks on the RTL and the routed netlist
=================  =======  ===============================================

2.2 Verdicts
------------

The verdict lines were::

    base-signoff: SIGNOFF PASS che: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    base-density: FAILED
    eco-signoff: SIGNOFF PASS che-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    1 steps failed

The failed step is the project's own window density, which stands in
for a check that the sign-off command's deck lacks and stays open under
its 'tool:' row with the bound of run F-B1. The base's layout came out
the same as that of run F7, and the revision's as that of run E19, each
to the byte of its DEF. The revision's figures lie within 2% of its
record from run E20 on that layout. The worst paths of each mode are in
``signoff_report.txt``: setup in mode ``func`` from
``update.upper_row[1]`` to ``update.sum_re[22]`` (+0.329 ns on the base,
+0.323 ns on the revision), hold from ``sample1_im_at3[7]`` to
``memory0.bypass_word[22]`` (+0.094 ns at ff_n40C_1v95, in both modes
and both revisions), and in mode ``shift`` the reset port's delay limit
to ``output_stage.dmp_im[10]`` (+4.438 ns).

The revision's clock figures (``eco-figures``) read about 0.1 ns later
than the base's, as in release 1.1, because they time the ECO's own
maximum-RC extraction. Sign-off times both layouts on its own extraction.

2.3 Release bars
----------------

``signoff run --release`` ran on both revisions in the project's own
checkout, on the layouts of run R4, one after the other. On ``che-eco``
(run R5, 36 minutes) it gave SIGNOFF PASS with 31 checks passed, the lock
(2 of 2) and the record (18 of 18 figures within 2% of run E20) among
them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS che-eco: 31 passed; not applicable: rebuilt, levels, faults

On ``che`` (run R6, 37 minutes) it gave SIGNOFF PASS with 30 checks
passed, the lock (3 of 3) and the record (17 of 17) among them::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars and ``--record`` cannot share a run. The revision's
record was written by run E20 on the layout that run R4 rebuilt to the
byte. The base was recorded again after the release bars (run R7,
``signoff run signoff/che.toml --record``, SIGNOFF PASS with 29 checks
on the layout of run R4), which wrote the same figures as its record
from run F7, so the record file did not change.

2.4 Hand-off views
------------------

``make handoff`` built the views of both revisions from the layouts of
run R4 (run H7, 10 minutes on 4 threads). Each passed the view check,
20 of 20 items, with the worst setup in mode ``func`` at the slow corner
at +0.328 ns for ``che`` and +0.322 ns for ``che-eco``, within 1 ps of
sign-off, and the SDC that sources a missing file failed as planned.

3 Release 1.1
=============

``make signoff`` ran once on a fresh clone of commit 2648ecc (run R2),
with an empty build folder and an empty ``HOME``, as for release 1.0. It
started at 14:20 and was stopped at 16:18, 118 minutes in, during its
last step. The hand-off views of run H5 were built from the same layouts
in the project's own checkout. An earlier clean run of commit 641a7ff was
stopped after the base's steps, once runs E15 and E16 had changed the ECO
stage; its base verdict was the same.

3.1 Steps
---------

The following table gives each step of ``scripts/signoff.sh`` with its
time and outcome.

=================  =======  ===============================================
Step               Time s   Outcome
=================  =======  ===============================================
base-layout        365      synthesis, layout and picture
base-signoff       2067     SIGNOFF PASS: 29 checks passed
base-figures       11       utilization 51.66%, clock 2.41 to 2.77 ns (slow)
base-scan          5        8 of 8 chains, 6,668 flops
base-reset         2        5 of 5 checks on the RTL and the routed netlist
base-density       77       fails: diffusion, li1 and met1 to met4 under
                            their minimum in every window ('tool:' row)
eco-layout         186      195 cells added, none moved, 5 antenna diodes
eco-signoff        2184     SIGNOFF OPEN: 29 checks passed, equivalence
                            undecided (open row)
eco-equivalence    1836     fails: the project's proof of the routed
                            revision ended undecided, 138 points open
eco-figures        9        utilization 51.84%, clock figures
eco-cells          1        195 cells added and moved of at most 200
eco-scan           4        8 of 8 chains, 6,682 flops
eco-reset          299      stopped: rebuilt the base from the revision's RTL
                            (a fault of the step), run again on the same
                            netlist after the fix: 5 of 5 checks pass
=================  =======  ===============================================

3.2 Verdicts
------------

The verdict lines were::

    base-signoff: SIGNOFF PASS che: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    base-density: FAILED
    eco-signoff: SIGNOFF OPEN che-eco (not signed off): 29 passed; open: equiv; not applicable: lock, rebuilt, levels, faults
    eco-equivalence: FAILED
    eco-reset: FAILED
    3 steps failed

The step ``eco-reset`` called the reset simulation with the revision's
RTL list, which made the base's synthesis look older than its sources in
the inner make. It resynthesized the base from the revision's RTL and had
laid it out again before it was stopped. Both sign-off runs and every
other step had ended by then, on the base as built from clean. The step
now takes the routed revision as it stands (commit 51f5c2f), and ran
again in the project's checkout on the revision's routed netlist, which
equals the one of run R2 to the byte of its DEF: the four-state reset
simulation passed on the RTL and the netlist in 2 s. The clean build was
not repeated after the fix.

The revision's clock figures (``eco-figures``) read about 0.1 ns later
than the base's at the slow corner, the ring's clock too, because they
time the ECO's own parasitics, which run E16 extracts with the kit's
maximum-RC rules, where the base's come from the flow's extraction.
Sign-off times both layouts on its own extraction.

The lock check has nothing to compare in a clone that stands alone, and
is judged in the project's own checkout (run R3). The base's layout came
out the same as that of run F7, to the byte of its DEF, and the
revision's as that of run E16. The revision's open check reads::

    OPEN  equiv        5 of 6 items passed, 2168 s
            error registers: 42 of 6682 registers' next states are undecided: update.partial_im[10], ...

Its record check passed (18 of 18 figures within 2% of the record of run
E16), as did its frozen check and the cell goal (195 of at most 200). The
worst paths of each mode are in ``signoff_report.txt``: setup in mode
``func`` from ``update.upper_row[1]`` to ``update.sum_re[22]`` (+0.329 ns
on the base, +0.326 ns on the revision), hold from ``sample1_im_at3[7]``
to ``memory0.bypass_word[22]`` (+0.094 ns at ff_n40C_1v95, in both modes),
and in mode ``shift`` the reset port's delay limit to
``output_stage.dmp_im[10]`` (+4.438 ns).

3.3 Release bars
----------------

``signoff run signoff/che.toml --release`` ran on the base in the
project's own checkout on the same layout (run R3, 38 minutes) and gave
SIGNOFF PASS with 30 checks passed, the lock and the record among them.
It was not run on ``che-eco``, whose equivalence row stands open in
``signoff/pending``. Release 1.1 is therefore the base ``che`` signed off
and the revision ``che-eco`` laid out within its budget but not signed
off.


4 Release 1.0
=============

``make signoff`` ran once on a fresh clone of commit c9d3385, with an
empty build folder and an empty ``HOME``. It rebuilt the base from its
RTL to GDS, ran the whole sign-off command on it and the project's own
figures, then made the revision ``che-eco`` by its ECO stage on the
base's routed database and did the same for it. It started at 01:22 and
ended at 03:51, 149.5 minutes in all on 15 cores.

4.1 Steps
---------

The following table gives each step of ``scripts/signoff.sh`` with its
time and outcome.

=================  =======  ===============================================
Step               Time s   Outcome
=================  =======  ===============================================
base-layout        205      synthesis, layout and picture
base-signoff       2078     SIGNOFF OPEN: 28 checks passed, the die goal open
base-figures       7        utilization 52.6%, clock 2.46 to 2.67 ns (slow)
base-scan          6        8 of 8 chains, 9,199 flops
base-reset         1        5 of 5 checks on the RTL and the routed netlist
base-density       50       fails: li1 to met4 under 35% in every window
eco-layout         140      184 cells added, none moved
eco-signoff        4650     SIGNOFF FAIL: 27 checks passed, equivalence and
                            record failed, the die goal open
eco-equivalence    1818     fails: the project's equivalence job ended
                            undecided (exit 2, "no relation between the
                            registers")
eco-figures        9        utilization and clock figures
eco-scan           7        8 of 8 chains, 9,212 flops
eco-reset          2        5 of 5 checks on the RTL and the routed netlist
=================  =======  ===============================================

4.2 Verdicts
------------

The verdict lines were::

    base-signoff: SIGNOFF OPEN che (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    base-density: FAILED
    eco-signoff: FAILED
    eco-signoff: SIGNOFF FAIL che-eco (not signed off): 27 passed; failed: equiv, record; open: goals; not applicable: lock, rebuilt, levels, faults
    eco-equivalence: FAILED
    3 steps failed

The base's layout came out the same as that of runs F4 and F5 (the same
clock figures to the picosecond, 28 checks passing and the record within
2%), and the revision's as that of run E9 (184 cells). Neither revision
is signed off. Both stand open on the die area goal, and the density over
windows stays open with a 'tool:' reason, since the command's deck does
not check it. The revision failed two checks of its own::

    FAIL  equiv        5 of 6 items passed, 4631 s
            fail registers: 1 of 9212 registers' next states differ from the synthesised netlist: erasure.skip_line[2]
    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_cells

The bench passed on the revision's routed netlist from all four starts
(``gatesim``), and the RTL comparison passed, so no run shows the
difference that the equivalence check reports. The ECO stage reuses six
base nets for the patch, which is the likely cause, and a patch without
reused nets was not tried. The missing figure ``eco_cells`` was recorded
after this run by a run of the ``frozen`` and ``goals`` checks on the same
layout (184 cells), so the record check has it for the next run.

4.3 Release bars
----------------

``signoff run --release`` was not run on either configuration, because
both have rows in ``signoff/pending``: the die area goal under every
revision (``che*:goals:die_area_um2``) and the density over windows.
