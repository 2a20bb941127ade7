.. ============================================================================
.. spare_cells.rst   Spare-cell runs of release 1.4
.. ============================================================================

====================================================================
Runs W5, SB1 to SB9, E24 to E32, X1 to X11 and R18, R19: spare cells
====================================================================

Release 1.3 closed ``che-eco`` with 187 new cells, which is a change made
before the base's masks are cut. These runs size and place spare cells in
the base for a change made after that, lay the base out again with them,
run ``che-eco`` on the new base and make a first metal-only run of the
same change on the spares. Every layout run used 8 threads, pinned, apart
from the trial (4), since a run repeats exactly only at a fixed count.

1 Trial of the patch on spare types (run W5)
============================================

The revision's patch (128 cells) was written out as a module of cell
functions by ``flow/eco_spare_patch.py``, mapped by synthesis onto the
spare types alone and read back as a patch: 140 logic cells of the types
``nand2``, ``o21ai``, ``nor2``, ``a21oi``, ``inv``, ``xor2`` and ``xnor2``,
and 5 flops. ``make eco-spare-trial`` then ran ``flow/eco.tcl`` on the
routed base of release 1.3 (``TRIAL_BASE``, the layout of run R8) with
every cell held at a size of at most 4, flops at 1, and repair allowed
the buffers ``buf_1``, ``buf_2`` and ``buf_4`` alone. Three faults of the
ECO script came to light first and were mended for both ECOs: repair
picked the kit's ``probe_p_8`` as a buffer, whose pins had no access
(two opens); a cell placed where decaps stood had base wires over its
pins, so a net left open is now routed again with every net whose wires
pass within 1.5 um of the fault; and repair flops and ``bufbuf`` cells
were allowed in the trial.

The trial routed with no violation. Its own extraction, at the slow
corner with the kit's maximum-RC rules, gave:

======================  ==========================================
Figure                  Run W5
======================  ==========================================
Cells added             214 (140 logic, 69 buffers, 5 flops)
Worst setup, hold       +0.055 ns, +0.352 ns
Slew                    patch pins up to 0.55 ns against 0.5 ns
Antenna diodes          18
Logic sizes             2 for most, 4 for 10 (none of size 1)
Buffers                 27 ``buf_1``, 23 ``buf_2``, 19 ``buf_4``
======================  ==========================================

Buffers alone in sizes up to 4 left 16 patch pins up to 0.05 ns over the
slew limit, which a metal-only change must mend with more buffers or
other layers. ``scripts/eco_sites.py`` counted the trial's cells by
site::

    site                                logic  buffer  flop
    beside P2 and branch                    0       3     0
    beside decided cells                  129      42     0
    beside pilot bit                        0       1     0
    beside threshold                        0       7     0
    beside write line                       2       0     0
    run, y 1000-1200 um                     0       1     0
    run, y 200-400 um                       2       2     1
    run, y 400-600 um                       1       7     1
    run, y 600-800 um                       3       5     1
    run, y 800-1000 um                      3       1     2
    total                                 140      69     5

2 Islands in the base (runs SB1 to SB4)
=======================================

``flow/spares.tcl`` finds its sites by query and puts every island's
cells at its centre; the legalizer then moves them alone, with every
other cell locked, to the nearest free sites. The counts follow run W5.
Within 160 um of the mean of the decided cells the islands of run SB4
hold 359 logic cells and 80 buffers, against the 129 logic cells and 42
buffers that the trial placed beside the decided cells. Of the 221 spare
buffers, the rest stand beside the other drivers and along the runs,
where the trial used 12 and 17. Six leaves of the gated clock carry three
spare flops each, against the trial's five flops.

============  ==========================================  ================  ===========================
Run           Change                                      Base cells kept   ``che-eco`` on it
============  ==========================================  ================  ===========================
SB1           islands at the end of the clock tree stage  39,029 of 43,712  not run
SB2           before detailed routing, patch islands on   43,575 of 43,712  E24: 272 cells, -0.900 ns
              a 3 by 3 grid at 45 um over the decided
              cells
SB3           patch islands in a ring of 8 at 60 um       43,574 of 43,712  E25: 203 cells, -1.711 ns
SB4           ring of 8 at 100 um                         43,577 of 43,712  E26: 193 cells, see below
SB5           SB4 with the and2_0 swaps of R13            43,463 of 43,712  E27: 195 cells, see below
SB6           four islands of 62, mostly size 2, in a     43,468 of 43,712  E28: 191 cells, see below
              block 100 to 165 um north of the decided
              cells
============  ==========================================  ================  ===========================

In run SB1 the islands went in after the tree and its repair, and the
global-route stage's repair then decided differently around them: 2,805
cells moved, 1,928 were resized and 210 clock-master cells changed. From
run SB2 on the islands go in ahead of detailed routing, with incremental
global routes of their ties, and the logic and the tree keep release 1.3's
layout. ``scripts/compare_places.py`` against the layout of run R8 gave
for run SB4::

    logic before        43712
    logic after         43701
    same                43577
    moved                  57
    resized                16
    removed                70
    added                  59
    clock before         1047
    clock same           1047
    clock changed           0

The moved cells are antenna diodes and the cells that the routed repair
placed again, and the removed and added ones are antenna diodes and
repair buffers of the stages after global routing, which run again on the
new routes. Every cell of the clock tree keeps its place and size.

Runs SB2 and SB3 put the patch islands where ``che-eco`` places its
cells: three quarters of that patch lie within 48 um of the mean of the
decided cells. Its legalizer then moved cells up to 86 um, and the patch
needed more buffers and missed setup. The ring of run SB4 leaves that
middle free. Run SB1's fill stage also failed its padding check: the
router's antenna repair had put a buffer (``antload75``) against a spare
tie cell, so the routed repair now places such a cell again.

The kit's cell GDS is streamed again, and 37 decaps beside the npc notch
of ``and2_0`` were taken out in run SB4. The spares of run SB4, by
``scripts/spare_figures.py`` (leakage from the kit's typical Liberty with
every input low, the flop and tie at their mean)::

    all            1329     9337.7         3.8  in 93 islands

========================  =================  ==================
Figure                    Release 1.3 (R8)   Run SB4
========================  =================  ==================
Spare cells               0                  1,329 in 93 islands
Spare area                0                  9,338 um2
Decap cells               41,360             40,391
Decap area                441,585 um2        432,158 um2
========================  =================  ==================

Sign-off on the base of run SB4 (run R13, 27 minutes) passed 29 checks
and failed ``drc`` alone::

    FAIL  drc          3 of 4 items passed, 1601 s
        fail rule/npc.2: 12 of 'npc.2 : min. npc spacing, should be manually
        merged if less than : 0.27um' at (1028.18, 1116.43) in che, ...
    SIGNOFF FAIL che (not signed off): 29 passed; failed: drc

Every one of the 12 markers lies at the notched edge of an ``and2_0``
against a logic cell (an ``o21ai``, ``buf_1`` or ``clkbuf_1``), a case that
the decap rule alone did not cover. Such an ``and2_0`` now becomes the
``and2_1`` of the same footprint and pins, whose npc has no notch, before
detailed routing and in each routed repair (run SB5). The run's other
figures: setup +0.321 ns, hold +0.088 ns, 148.15 mW, LVS and antennas
clean, and sign-off's equivalence passed with the spare flops in the
netlist.

Run SB5 made 108 such swaps before detailed routing and none in the
routed repairs. Against the layout of run R8 it keeps 43,463 of the
43,712 logic cells in place and size, with 130 resized (the swaps among
them) and every one of the 1,047 clock cells unchanged. Sign-off on run
SB5 (run R14, 29 minutes) passed every check, ``drc`` with no npc.2
marker::

    PASS  drc          3 of 3 items passed, 1714 s
    SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=148.16 ... setup_slack_ns=0.32623 hold_slack_ns=0.095484

On the same layout the project's own steps gave: scan shift through all
eight chains with the 64 spare flops skipped by the tracer, the four-state
reset simulation (5 of 5), utilization 51.47% with the spares reported
apart, and the fill check with no marker. The window density and the
fill timing were not run on it.

3 ``che-eco`` on the new base (runs E24 to E27)
================================================

The revision's ECO is unchanged but for the mended faults of section 1
and the swap of notched ``and2_0`` cells before it routes. The following
table gives its runs on the new bases, with the setup of its own
extraction at the slow corner, which read +0.055 ns on release 1.3 where
sign-off read +0.322 ns (run R8).

=====  ====  =====================  ======================  ==============
Run    Base  Cells added, at most   Own setup at the slow   Antenna diodes
             200                    corner
=====  ====  =====================  ======================  ==============
E24    SB2   272                    -0.900 ns               \-
E25    SB3   203                    -1.711 ns               58
E26    SB4   193                    -0.047 ns               51
E27    SB5   195, and 1 resized     -0.181 ns               22
E28    SB6   191, and 1 resized     -0.027 ns               28
=====  ====  =====================  ======================  ==============

Sign-off of run E27 (run R15, 35 minutes) passed every check but
``record``, whose figures were those of release 1.3::

    FAIL  record       17 of 18 items passed, 0 s
        fail eco_cells: 195, recorded as 187 (within 3.74)
    figures: ... power_mw=148.42 ... setup_slack_ns=0.32519 hold_slack_ns=0.096135
    SIGNOFF FAIL che-eco (not signed off): 30 passed; failed: record

The patch paths, which the ECO's own extraction reads at -0.181 ns with
the flow's constraints, meet at sign-off with more than +0.325 ns, the
worst slack of the whole revision. Release 1.4's figures are written with
``--record`` on the final base (section 6).

4 Metal-only runs (runs X1 and X2)
==================================

``flow/eco_metal.tcl`` ran on the routed base of run SB3. It places the
patch as ``che-eco`` would, assigns each cell of the synthesized spare
patch to the nearest free spare of its function and wanted size, rewires
the spares, joins the five flag-line flops to leaves of the gated clock
and to the nearest chains, and routes the changed nets. It assigned all
145 cells (mean distance from the wanted place 50 um, largest 126 um) and
routed with no violation, but its own extraction read -6.108 ns before
repair, with 95 slew violations. Repair with spare buffers wanted 111
buffers and stopped (FLW-0954), since no free ``buf_4`` stood near one of
them. Its logic had been held at size 1 unless a load was far, and the
router's own antenna repair added a diode. Both were changed for the next
run: cells are wanted at size 2 at least, as ``che-eco`` sizes them, and
the router mends antennas with metal bridges alone.

Run X2, on the base of run SB4 with those changes, assigned every cell
(mean distance 78 um, largest 161 um, since the patch ring now stands
100 um out), routed with metal bridges alone (57 jumpers, no diode) and
no violation, and read -12.327 ns and 114 slew violations before repair.
Repair wanted 164 buffers and stopped again where no free ``buf_4`` stood
near one. The islands hold mostly size 1, while the trial used size 2
for most of its logic, and the ring that leaves ``che-eco`` its room puts
the spares twice as far from the patch's places as the grid of run SB2
did. The island mix, and islands that serve both revisions, are the next
change to the base.

Runs X3 and X4 ran on a first form of the patch block with 12 buffers an
island, and runs X5 and X6 on the base of run SB6, with 24. Each run
changed one thing. The slack is the ECO's own, at the slow corner with the flow's
constraints.

=====  ==============================================  =============  ==========  =====================
Run    Change                                          Before repair  End         Result
=====  ==============================================  =============  ==========  =====================
X3     patch block; cells drawn to the spares of       -6.591 ns      \-          stopped (FLW-0954)
       what they connect to, eight rounds
X4     the shortest of twelve rounds kept; a repair    -5.377 ns      -2.810 ns   78 buffers without a
       buffer only within 80 um of a spare                                        spare in reach
X5     24 buffers an island (SB6); size 4 for loads    -6.263 ns      -2.402 ns   ends, 263 spares
       over 60 um                                                                 used
X6     a spare below the wanted size costs 80 um a     -1.657 ns      -0.344 ns   ends, 249 spares
       step                                                                       used, 45 slew misses
=====  ==============================================  =============  ==========  =====================

In run X3 the assignment swung between rounds (50 cells changed spare in
the eighth), and the second repair round handed buffers to spares far
from their places, which took the slack to -62 ns before a buffer found
no spare. Run X5 showed the patch's worst path running through size-1
spares of background islands, such as an ``a21oi_1`` 1.64 ns slow, which
the penalty of run X6 keeps out. Run X6 changed no cell of the base,
used 249 spares (145 patch cells and 104 repair buffers) and routed with
metal bridges alone, with no antenna violation left.

5 Rebuilt on a new machine (runs X7 and R18)
=============================================

The machine was replaced, so the build of commit f024ec6 started from an
empty folder at 8 threads: the base in 2 minutes 39 s, the islands as in
run SB6 (1,337 spare cells in 89 islands, farthest 55.21 um from its
centre), then ``che-eco`` (191 cells added, 1 resized, 28 diodes, own
setup -0.027 ns, as in run E28) and ``che-eco-metal`` (249 spares used,
own setup -0.344 ns, as in run X6) in 4 minutes 15 s.

The last report of run X6's own timing lists 45 pins over the slew limit
at the slow corner, which the table of section 4 had missed. Sign-off's
``slack``, ``electrical``, ``equiv`` and ``gatesim`` checks then ran on
``che-eco-metal`` alone (run X7)::

    FAIL  electrical   9 of 19 items passed
        fail slew/func/ss_100C_1v60: 45 pins over; worst spare_48_buf_1_2/A 3.482 ns (at most 0.5), spare_14_a21oi_1_0/Y 3.481 ns (at most 0.5)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_14_a21oi_1_0/Y 108.6 fF (at most 44.87)
    FAIL  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.008512 ns (at least 0), ici.decided_code_re[1]$_DFF_P_/Q to update.remodulated_rr[18]$_DFF_P_/D; 1 of 15266 endpoints miss
    PASS  equiv        6 of 6 items passed, 34 s

The slew misses have two causes. An ``a21oi_1`` of a background island,
assigned to a patch cell that the penalty of run X6 could not place on a
larger spare, drives 108.6 fF into another island; and four decided
cells' flops (``ici.decided_cell_re[9]``, ``[6]``, ``ici.decided_code_re[1]``
and ``[2]``) drive the patch's long runs and their base loads at 0.66 to
1.57 ns. Repair took back 17 buffers that found no spare within 80 um of
their place. The one setup miss is a base path from
``ici.decided_code_re[1]``, slowed by the load that the patch puts on it.
By the rule of the revision, both go into the island plan: more
``buf_4`` and size-2 logic within 80 um of the decided cells, and a base
laid out again. That relayout was not run in this session.

Sign-off's equivalence check proves the routed metal-only netlist equal
to the revision's synthesis. The project's own proof of that netlist
against the revision's RTL (``make eco-metal-equivalence``) ended
undecided at its budget of 1,800 s (exit 2): 70 compare points of
``ici.tap_pair[0].term_im`` and ``update.partial_re`` were open, and 40
register bits of the RTL (``combine.lower_re``, ``combine.lower_im``,
``ici.tap_pair[0].lower_re``, ``ici.tap_pair[0].lower_im``,
``update.sum_re``, ``update.sum_im``) found no partner, where the same
proof of ``che-eco`` passes in under a minute.

Run X11 found the cause. The proof takes as its guide the register record
of the revision's synthesis, which names each register by its instance in
that netlist. The metal-only ECO put ``erasure.skip_line[1]`` to ``[5]``
on the spare flops ``spare_21``, ``spare_23``, ``spare_24``, ``spare_88``
and ``spare_25`` (``sdfxtp_1_0``), whose outputs carry the registers'
names but whose instances keep their own. With five instances of the
record missing from the netlist, the checker gave up the record as a
whole (27,639 compare points undecided on it) and went on from the
netlists alone, which could not relate the base's products to the RTL
within the budget. The base's record fared the same, and neither the spare
cells nor the rest of the base netlist were at fault: the ECO changed no
base cell but 24 input and scan connections, and with the same five
instances renamed, or with the five rows of the record pointed at the
spare flops, the proof passed in 16 s. The equivalence rule now points
each such row of the job's copy of the record at the flop that drives the
register's net. ``make eco-metal-equivalence`` proved the routed
metal-only netlist equal to the revision's RTL in 18 s (and the revision's
synthesis in 19 s), with the job, constants and budget as before, and
``make eco-equivalence`` still proves ``che-eco`` in 19 s with no row
moved. Two copies of the metal-only netlist with one patch connection
changed still fail the same rule. With the data pin of
``update.write_line[19]`` taken from the patch's last inverter to its
input, the proof found a difference in 77 s (exit 1), with a trace of
3,246 cycles to an SRAM select, and named that flop and the ``nand2``
before the inverter. With the inputs ``A1`` and ``B1`` of the patch's
``a21oi`` on ``spare_50`` swapped, it ended undecided after 452 s (exit
2), which the rule counts as a failure as well.
The fill timing of ``che-eco-metal`` (``make eco-metal-fill``) read
-0.243 ns of setup at the slow corner in the functional mode with the fill
extracted, and +0.318 ns of hold.

Sign-off of the base of run SB6 with ``--record`` (run R18, 15 minutes
with 12 jobs) passed every check and wrote ``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed, 96 s
    PASS  lvs          10 of 10 items passed, 650 s
    PASS  drc          3 of 3 items passed, 867 s
    figures: ... power_mw=148.16 ... setup_slack_ns=0.29767 hold_slack_ns=0.094006
    SIGNOFF PASS che: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own steps on the same build: utilization 51.47% with the
spares apart (9,643 um2 in 89 islands), scan shift through all eight
chains, the reset simulation, the fill check with no marker, and the fill
timing at +0.163 ns of setup and +0.093 ns of hold pass; the window
density fails as on release 1.3. On ``che-eco`` the own equivalence, cell
count, scan and reset simulations and fill steps pass, and on
``che-eco-metal`` the cell count (0 changed), the scan and reset
simulations and the figures pass.

Sign-off of ``che-eco`` on the same base (run R19, 15 minutes with 12
jobs) failed one check by 4 ps::

    FAIL  electrical   17 of 19 items passed, 117 s
        fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew84824/A 0.5042 ns (at most 0.5), eco_cell_119/Y 0.5042 ns (at most 0.5)
    PASS  slack        45 of 45 items passed, 119 s
    figures: ... power_mw=148.43 ... setup_slack_ns=0.29554 hold_slack_ns=0.094191 ... eco_cells=191
    SIGNOFF FAIL che-eco (not signed off): 29 passed; failed: electrical

The ECO's routed repair stops at the slew limit with no margin, so one
patch cell and the repair buffer it drives end 4 ps over it on sign-off's
extraction. The run's figures went into ``runs/signoff.csv`` with
``--record`` and were taken out again, since they come from a failing
run; the record keeps release 1.3's figures of ``che-eco``. The miss is
row ``che-eco:electrical`` of ``signoff/pending``.

6 Routed repair in rounds (run E29)
===================================

The ECO's repair on extracted wires ran once, so a net that it buffered
or resized was routed again without being measured. Run R19 ended with
one such pin 4 ps over the slew limit. ``flow/eco.tcl`` now extracts,
repairs and routes the changed nets in rounds, up to three, and stops
when a round's repair changes no cell. Run E29 rebuilt ``che-eco`` on the
base of run SB6 with it. The worst slew of each round, on the maximum-RC
extraction before its repair, read -20.0%, -13.4% and +2.3% of the limit,
and the rounds added 15, 2 and 0 cells. Sign-off's ``electrical``,
``slack`` and ``frozen`` checks then ran alone on the new layout::

    FAIL  electrical   19 of 20 items passed, 66 s
        fail pending/*: nothing fails under the pending row che-eco:electrical: remove the row
    PASS  slack        45 of 45 items passed, 67 s
    PASS  frozen       5 of 5 items passed, 76 s
    figures: period_ns=12.152 setup_slack_ns=0.29554 hold_slack_ns=0.094191

The only failure is the row that the fix made empty, which was removed.

======================  ===================  ===================
Figure                  Run R19              Run E29
======================  ===================  ===================
Cells added             191                  193
Antenna diodes          28                   28
Slew over the limit     2 pins, 0.5042 ns    none
Setup, hold             +0.296, +0.094 ns    +0.296, +0.094 ns
======================  ===================  ===================

7 Larger islands (runs SB7 to SB9)
==================================

Run X7 named two causes of the metal-only revision's misses: too few
``buf_4`` beside the decided cells, and no larger spare within the
assignment's reach of some patch cells. Three bases were laid out with
more buffers, each followed by ``che-eco`` and ``che-eco-metal``, in a
worktree of their own at 8 threads. The metal-only script now also logs
the place of each repair buffer that finds no spare within 80 um.

=====  ==================================================  =============  ==========  ============
Base   Change to the island plan of run SB6                Spares, um2    che-eco     Metal-only
                                                                          cells       own setup
=====  ==================================================  =============  ==========  ============
SB7    driver islands within 10 um (28), two ``buf_4``     1,451, 10,399  218 (E30)   -0.098 ns
       each; two ``buf_4`` in each background island                                  (X8)
SB8    driver islands within 25 um (18), three ``buf_4``   1,489, 10,784  207 (E31)   -0.091 ns
       each; size-2 logic in the repeater islands; two                                (X9)
       ``buf_4`` in each background island
SB9    as SB8 with one ``buf_4`` in each background        1,443, 10,439  203 (E32)   +0.041 ns
       island                                                                          (X10)
=====  ==================================================  =============  ==========  ============

On the base of run SB8 the repair used 31 of the 54 ``buf_4`` of the
driver islands and 7 of the 92 of the background islands, and only two
buffers found no spare in reach, at (1266, 496) and (982, 1065) um.
Sign-off's ``equiv``, ``slack``, ``electrical`` and ``frozen`` checks ran
alone on run X9 (run X9s)::

    PASS  equiv        6 of 6 items passed, 53 s
    FAIL  electrical   17 of 19 items passed, 71 s
        fail slew/func/ss_100C_1v60: 4 pins over; worst spare_47_inv_2_2/A 0.5814 ns (at most 0.5), spare_24_buf_4_0/X 0.5715 ns (at most 0.5)
    PASS  slack        45 of 45 items passed, 71 s
    FAIL  frozen       8 of 9 items passed, 83 s
        fail layer/li1: 729 changes: _04671_ (L1M1_PR new at 1207.27 619.31), ...
    figures: period_ns=12.152 setup_slack_ns=0.30417 hold_slack_ns=0.084201

The larger islands thus close the metal-only revision's setup (-0.009 ns
on run X7, +0.304 ns here) and leave four slew pins on the one net whose
repair buffer found no spare. The same islands take free sites beside the
decided cells, where ``che-eco`` places its patch, and its repair then
added more buffers: 203 to 218 cells against the bar of 200, where the
base of run SB6 gives 193. No base of the three serves both revisions, so
the base stays that of run SB6, and the trials are not merged.

Every failure of ``layer/li1`` is an mcon cut, the ``L1M1_PR`` via
between li1 and met1, which the check counts as a change of li1 although
the revision must route on mcon. ``scripts/layer_compare.py`` compares
each datatype of li1 and met5 with the base's GDS by XOR. On run X9 it
found no change on li1 (67/20 and 67/16) or met5, and 52.4 um2 of
changed mcon (67/44) in 33 tiles of 100 um. Given ``che-eco``, which adds
cells, it fails with 1,310 um2 of changed li1. The check is ``make
eco-metal-layers``, and row ``che-eco-metal:frozen:layer/li1`` of
``signoff/pending`` gives the reason.

8 Not run
=========

The island plan that would serve both revisions was not found in this
release, so the metal-only revision stays open on the base of run SB6,
and no whole sign-off run was made on the trial bases of runs SB7 to SB9.
The clean build, the release bars, the records and the hand-off views of
release 1.4 are in ``runs/release.rst``.
