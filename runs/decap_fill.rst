.. ============================================================================
.. decap_fill.rst   Runs F-D1 to F-T4 and E21 to E23, decaps and track fill
.. ============================================================================

=======================================================
Runs F-D1 to F-T4 and E21 to E23: decaps and track fill
=======================================================

Release 1.2 left every 700 um window over the spine under the kit's
density minimum on diffusion and li1 to met4, and carried no decap cells.
These runs put decap cells into the free sites before detailed routing,
drew metal fill on the routing tracks of li1 to met4 in the finishing
stage, timed the filled layout with the fill extracted, and laid the
revision's ECO onto the new base. Each run restarted from the stage that
changed, on the routed database of release 1.2 (run R4), whose placement
and clock tree stay as they were.

1 Decap cells (run F-D1)
========================

``flow/pre_detail_route.tcl`` runs ahead of detailed routing and fills
every free gap of three sites or more with the kit's decap cells, largest
first, and the one or two sites that are left with plain fillers. A decap
that abuts a tie cell goes again, since the tie keeps a free site on each
side. All free sites are used because even then diffusion stays under
the kit's 33% in 51 of the 91 spine windows (section 7). The decaps
cover 441,585 um2 beside 515,959 um2 of logic cells, and decap_12, with
diffusion over 49.7% of its area, has the most of the kit's decaps.

``scripts/decap_figures.py`` gives the count, the area, the gate
capacitance between VPWR and VGND (the kit's CDL widths and lengths with
its models' oxide thickness of 4.148 and 4.23 nm) and the kit's typical
Liberty leakage. On the base of run F-T4 it printed::

    master         cells    area um2       nF  leakage nW
    decap_3         6071     22788.1    0.042        19.7
    decap_4         4781     23927.9    0.059        15.5
    decap_6         4142     31094.8    0.095        13.4
    decap_8         6413     64191.6    0.216        20.8
    decap_12       19953    299582.3    1.102        64.6
    all            41360    441584.8    1.515       134.0

Each decap joins VPWR to VGND, so both rails gain the same 1.515 nF.
Sign-off's power check leaves physical cells out of its netlist, so its
leakage of 0.1422 mW (0.1420 mW in release 1.2) does not include the
decaps' 134 nW.

2 Fill on the tracks (runs F-T1 and F-T2)
=========================================

``flow/track_fill.tcl`` finds, by query of the database, every shape on
li1 and met1 to met4: signal and clock wires with their via enclosures,
supply wires and vias, cell pins and obstructions, block pins and
existing fill. Each shape shuts the tracks that a bar would reach within
the kit's spacing of it (the wide spacing beside metal over 3 um), and
what stays open on a track becomes a bar of the pitch less the spacing,
if it is long enough for the least area. The rules are those that run
F-B1 names. On met3 and met4 a bar spans up to four and three tracks
where they are open together, which stays under 3 um across. li1 fill
keeps 0.5 um from every cell, as run F-B1 chose, so it lies only outside
the rows. met5 keeps the stage's own fill. The hook writes the database
again, because the stage writes it before its post hook runs. The first
attempt (run F-T1) drew the bars after that write, so the GDS held none.

With one bar per track (run F-T1) met3 and met4 reached 23.3% and 23.4%
at worst over the spine. Bars across open tracks (run F-T2) added 114,000
and 66,000 um2 and raised them to 26.2% and 24.4%. The rest of the gap to
the 41.2% and 36.2% that run F-B1 bounded is fill off the track grid,
between wires closer than two pitches, which bars on tracks do not take.
In run F-T1 the spine's met4 was about 35% routing already, and fill
added only 1% to 14% of each 70 um tile there.

The stage draws 503,000 bars in 10 s and finishes in about two minutes
at 8 threads.

3 Routed repair among decaps (runs F-T2 and F-T3)
=================================================

Sign-off's slack, electrical, drc and lvs checks on run F-T2 failed::

    fail setup/func/ss_100C_1v60: -0.03643 ns (at least 0), update.tap_row[2]$_DFFE_PP_/Q to update.partial_re[20]$_DFF_P_/D
    fail slew/func/ss_100C_1v60: 63 pins over; worst output852/A 1.799 ns (at most 0.5)
    fail rule/npc.2: 29 of 'npc.2 : min. npc spacing ...'

The routed repair ahead of the fillers had left its 56 buffers and 32
resized cells to the legalizer, which found no free site among the
decaps and moved cells up to 1,152 um (output buffer output852 went
484 um). Now each new or resized cell goes to the nearest stretch of a
row that holds only decaps or fillers, within 30 rows, inside its
placement region or outside all others, the decaps there go, and every
other cell stays locked. Run F-T3 moved no cell of the base, and only
the antenna diodes differ in place from release 1.2.

The npc.2 markers all lay beside an and2_0. The run had streamed the kit's
cell GDS, whose and2_0 leaves a 0.16 um notch in its npc layer at the cell
edge. The platform's copy fills it, so the cells stream from that copy
again.

4 Fill and timing (runs F-X1, F-T3 and F-T4)
============================================

Sign-off's extraction does not see fill. Run F-X1 extracted the layout
of release 1.2 with sign-off's rules and cut resistances twice, with its
1,673,516 fill shapes and with the FILLS section taken out of the DEF,
and the two SPEF files were the same byte for byte. That stays open as a
'tool:' row, and ``make final-fill-timing`` stands in: it extracts with
the same extractor, rules and cut resistances after turning each fill
shape into a shape of VGND, so that coupling to fill counts as
capacitance to ground, and times both modes at the slow corner with
maximum RC and the fast one with minimum RC. Real fill floats, so this
reads the fill's cost from above. On release 1.2 it read +0.266 ns
against sign-off's +0.329 ns, the 0.06 ns that run H6 found with the
router's own extraction.

With fill at the spacing from every wire, run F-T3 read -0.054 ns there,
against +0.325 ns without fill. Fill now keeps one free track from the
nets of every path with less than 0.7 ns of setup slack on the finishing
stage's own extraction, as it does from clock wires. That kept 1,873 nets
of 172 endpoints clear in run F-T4, changed the fill area of each layer
by under 1.5%, and left:

=============  ============  =============  ============  =============
Corner, mode   Setup ns      Setup ns       Hold ns       Hold ns
               sign-off      with fill      sign-off      with fill
=============  ============  =============  ============  =============
slow, func     +0.324        +0.161         +0.337        +0.323
slow, shift    +4.439        +3.424         +0.337        +0.323
fast, func     +4.365        +4.268         +0.093        +0.093
=============  ============  =============  ============  =============

Sign-off on run F-T4 (slack, electrical, clocks, placement, routing,
antenna, power, drop, drc and lvs) passed every item.

5 Checks of the fill
====================

Sign-off's ``drc`` runs the kit's KLayout deck, which does not read fill,
and its ``lvs`` found no short to the fill of run F-T4. Magic's full
rules (``[decks] magic``), which do check fill, were tried on the
release 1.2 layout in run F-M1. Magic was still reading the flattened
687 MB GDS when the check timed out after 180 minutes, the time-out at
patience 3::

    ERROR drc          2 of 3 items passed, 11339 s
            error run: magic had not finished after 180 minutes (patience = 3 triples every time-out)

The KLayout deck and density items of the same run passed. Magic's rules
stay off in both configurations under a 'tool:' row, and
``scripts/fill_check.py`` (``make final-fill-check``) checks the fill of
li1 to met4 for shorts, spacing to metal and wide metal, spacing between
bars, width and area. Its tests fail each bad case that they draw. On run
F-T4 it found no marker in 116 s at 4 threads.

6 The revision on the filled base (runs E21 to E23)
===================================================

The ECO first ran among the base's decaps, taking out those within 10 um
and then 40 um of the patch (run E21). Repair legalizes its buffers as
it goes and found no free site along the patch's long nets, so it added
80 and then 94 cells, against 38 on release 1.2, and the revision came
to 258 cells over the budget of 200. Decaps carry no logic, and sign-off
counts no physical cell, so the ECO now takes them all out while the
patch is placed and repaired and puts decaps into the gaps again after
routing. Decaps in place while the patch was routed doubled the routed
repair's slew fixes (38 against 20), so they go in after it.

The patch's nets were first routed with the fill taken out only within
5 um of each of them (run E22). One route came out 3.8 ns slow, and fill
put back outside those boxes shorted to nets that the router and the
antenna repair had rewired beside the patch. The ECO now sets all fill
aside, routes and repairs, puts met5 fill back as it was, and draws the
track fill of li1 to met4 again over the whole die with the same script
and keep-outs. Run E23 added 187 cells (128 of the patch, 38 and 21 of
repair), moved none and kept the clock tree, and sign-off's equiv,
frozen, slack, electrical, routing, drc and lvs checks passed on it (setup
+0.322 ns, hold +0.093 ns). With its fill extracted as grounded metal it
read +0.162 ns of setup at the slow corner, its fill passed
``scripts/fill_check.py``, and its windows came within 0.4 points of the
base's on every layer.

7 Figures before and after
==========================

The following table gives the base of release 1.2 (run R4) and of run
F-T4, the lowest and highest of the 91 windows centred over the spine and
of the 221 over the SRAMs (``make final-density``), and sign-off's
figures.

==================  ====================  ====================
Figure              Release 1.2 (R4)      Run F-T4
==================  ====================  ====================
diff, spine         20.4 to 23.7%         26.9 to 35.0%
li1, spine          25.5 to 31.0%         41.3 to 49.6%
met1, spine         26.0 to 31.3%         38.7 to 43.4%
met2, spine         17.2 to 25.2%         37.0 to 43.3%
met3, spine         18.1 to 25.0%         26.0 to 38.5%
met4, spine         20.8 to 29.3%         24.3 to 33.3%
met5, spine         58.0 to 59.4%         58.0 to 59.4%
diff, SRAMs         8.8 to 20.5%          11.9 to 30.1%
li1, SRAMs          15.2 to 29.3%         24.2 to 45.6%
met1, SRAMs         22.9 to 31.4%         26.5 to 41.2%
met2, SRAMs         21.4 to 32.6%         26.7 to 42.5%
met3, SRAMs         6.5 to 18.6%          8.8 to 27.4%
met4, SRAMs         4.4 to 22.8%          6.0 to 26.8%
setup, func, ss     +0.329 ns             +0.324 ns
hold, func, ff      +0.094 ns             +0.093 ns
setup, shift, ss    +4.438 ns             +4.439 ns
power, workload     148.21 mW             148.14 mW
leakage             0.1420 mW             0.1422 mW
drop per rail       0.013%                0.013%
router violations   0                     0
DRC markers         0                     0
placed cells        44,495                43,704
cell area           517,981 um2           515,959 um2
==================  ====================  ====================

Sign-off counts neither decaps nor fillers among its cells, and the first
routed repair inserted 56 buffers on this base against 59 on release 1.2.
Global routing is that of release 1.2, so its overflow did not change.

8 Not run
=========

Magic's full rules did not finish, and no DRC deck checked met5 fill
against the rules beyond the KLayout deck's whole-die density. The fill
timing extracts fill as grounded metal only, not floating. met3, met4
and diffusion stay under their minimum in 65, 91 and 51 spine windows,
and every SRAM window stays under it on diffusion, met3 and met4.
