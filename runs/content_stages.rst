.. ============================================================================
.. content_stages.rst   Runs M1 to M12, build stages judged by content
.. ============================================================================

==============================================
Runs M1 to M12: build stages judged by content
==============================================

The layout of ``che`` is built by make from the RTL through synthesis,
the floorplan plan, the stock flow's stages from floorplan to the
finishing stage, and the final views that sign-off reads. The revision
``che-eco`` is then patched into the routed base, and the hand-off views
of both revisions are written from their final layouts. Runs M1 to M12
checked that each of these stages now runs again only when the content
of what it reads changes. Every run was pinned to cores 8 to 11 with
``THREADS=4 CPU_SET=8-11`` (``taskset -c 8-11`` around the whole make).

1 Cause
=======

Each stage named the committed sources and the earlier products as plain
prerequisites, so make compared their time stamps. A fresh checkout beside
a kept build folder is newer than every product, and make then laid the
whole base out again. The stock flow's own make compares time stamps as
well. It lists the power grid script and the padding hook among the inputs of
its floorplan and global-route steps, so any later stage called on a
fresh checkout would go back to the floorplan inside the stock flow. The
inner makes of the revision met the same problem with their changed
variables, which the revision's reset and figure targets had avoided by
``-o``.

2 Fix
=====

Every stage now depends on a record in a folder ``inputs/`` beside its
result (``flow/content.mk``, ``scripts/stage_inputs.py``). The record
holds the SHA-256 of each input file and product, paths inside the
checkout being kept relative, and the values of the settings and recipe
macros that shape the result. The recipe macros are recorded unexpanded,
so the thread count and core set never enter a record. The record's own
rule depends on a phony target and runs on every make, after the products
that it hashes are current, and it rewrites the record only when its
content changes. Make then skips a stage whose record kept its old time
stamp. A changed record prints the inputs that changed.

The following table gives the settings and macros that enter the records
beside the files.

=====================================  ==============================================================
Stage                                  Settings and recipe macros
=====================================  ==============================================================
Synthesis, taps runs                   ``ICI_TAPS``, the synthesis command, ``synthesize``
Equivalence of synthesis, layout       ``ICI_TAPS``, the equivalence command, ``prove``
Scan and reset simulations             ``SIM_SEED``, the simulator command, closing lines, ``run_sim``
Floorplan plan                         ``CELL_AREA``, ``MIDDLE_CHANNEL``
SDC import                             ``FLOW_SDC``
Stock flow stages                      ``OPENROAD_EXE``, ``STOCK_FLOW``
Finishing stage                        the same and ``FINISH_OPTIONS``
Patch of the revision                  ``ECO_CELL_CAP``
ECO layout                             ``ECO_STATIC_REGISTERS``, ``OPENROAD_EXE``, ``ECO_ENV``
Hand-off views                         ``VIEWS_EXE``, ``EXTRACT_EXE``, ``RC_corner``
=====================================  ==============================================================

Each stock-flow stage hashes the flow settings, the floorplan's settings,
the run-time SRAM views, its own hooks and the odb and SDC that it starts
from. The stock flow is called with ``-o`` on those results, so that it
runs the one stage, and a stage removes only its own results. A stage
whose inputs come out the same after an earlier stage has rerun is
therefore kept.

The revision's synthesis always asks its inner make, which decides by its
own record. The equivalence run of the revision names the guide that
synthesis followed, so that its inner make finds the same record. The
revision's reset run passes its RTL as ``RESET_RTL``, which leaves the
inputs of the base's synthesis alone, and its figures use the base's
recipes as macros on the revision's layout. The two ``-o`` options of
those targets are gone. ``-o`` on ``1_2_yosys.v`` and ``1_2_yosys.sdc``
stays, since it keeps the stock flow from running its own synthesis.

3 Runs
======

Each run was one make from the project's root, with one of the following
commands.

=======  =========================================================================
Command  Make goals, each with ``THREADS=4 CPU_SET=8-11``
=======  =========================================================================
A        ``synth layout-final``
B        ``layout-picture final-utilization final-clocks eco-rtl eco-vectors
         eco-synth eco-patch eco-layout eco-equivalence eco-figures eco-cells
         eco-scan-sim eco-reset-sim handoff``
C        ``layout-picture eco-rtl eco-vectors eco-synth eco-patch``
D        ``handoff-views handoff-check-bad REVISION=che``
E        ``bash scripts/ci.sh`` with ``SIGNOFF=false`` in the environment
F        ``synth eq-synth layout-place placed-check scan-sim scan-sim-bad
         reset-sim reset-sim-bad eq-layout LAYOUT_NETLIST=...che_placed.v``
=======  =========================================================================

A touch below means ``git ls-files -z | xargs -0 touch`` just before the
make. The edit of M3 set ``::track_fill_clock_tracks`` in
``flow/track_fill.tcl`` from 1 to 2, and was reverted after M3 and never
committed. The following table gives what ran in each run and the time
of the make.

=====  =======  ===========================  ================================================  ========
Run    Command  Before the make              Stages that ran                                   Time s
=====  =======  ===========================  ================================================  ========
M1     A        empty build folder           every stage, SRAM view to final views             403
M2     A        touch                        none                                              11
M3     A        clock keep-out of the fill   finishing stage (``6_final``), final views        90
M4     B        edit of M3 reverted          finishing stage, final views, picture, the        2904
                                             revision's RTL, vectors, synthesis and patch,
                                             ECO layout stopped
M5     C        touch                        none                                              16
M6     D        none                         every hand-off view of ``che``                    270
M7     D        touch                        extraction and timing models at three corners,    218
                                             view check (fault, fixed in c04d7f7)
M8     D        touch                        none                                              24
M9     E        empty build folder           every step but two, see section 3.3               355
M10    F        touch                        none                                              10
=====  =======  ===========================  ================================================  ========

Targets that are only reports or checks, such as the figures, the
floorplan checks and ``handoff-check-bad``, run on every call as before
and are not counted as stages.

3.1 Base layout
---------------

The following table gives the time of each stage in run M1, from the
first line of its record to that of the next stage.

==========================================  ========
Stage                                       Time s
==========================================  ========
SRAM view and synthesis with its summary    26
Floorplan plan, run-time views, import      4
``2_floorplan``                             21
``3_place``                                 66
``4_cts``                                   47
``5_1_grt``                                 29
``5_2_route``                               41
``5_route``                                 83
Fill views and ``6_final`` (``finish``)     80
Final views                                 6
==========================================  ========

The whole output of run M2 is the synthesis summary, which ``make synth``
prints on every call::

    cat build/che/synth/summary.txt
    run    instances  macros  standard_cells  logic_cells  registers  clock_gates  standard_area_um2  estimate_slack_ns
    synth  35454      8       35446           35436        6668       5            368431             0.154

Its 11 s are those of the 18 records, which hash some 0.73 GB of products
and kit files. Run M3 printed these record lines, and the stock flow ran
only the fill and report steps and the GDS merge::

    build/che/flow/results/sky130hd/che/base/inputs/6_final: flow/track_fill.tcl changed
    Running density_fill.tcl, stage 6_1_fill
    Running final_report.tcl, stage 6_report
    build/che/final/inputs/che: build/che/flow/results/sky130hd/che/base/6_final.gds,
      build/che/flow/results/sky130hd/che/base/6_final.def,
      build/che/flow/results/sky130hd/che/base/6_final.odb changed

The times of every odb from ``1_synth`` to ``5_route`` and of the
synthesized netlist were the same before and after M3.

3.2 Revision and hand-off views
-------------------------------

Run M4 first ran the finishing stage again, since the reverted script
differed from the record of M3. It then built the revision's RTL, design
description, vectors, synthesis and patch. The ECO layout was still in
detailed routing after 44 minutes, in the routing that follows its first
antenna repair with some 170 violations left, and it was stopped there.
So neither the revision's layout, GDS and final views nor its
equivalence, scan, reset and figure targets ran, and the hand-off of
``che-eco`` was not reached.

Run M5 printed only the inner make of the revision's synthesis, which is
asked on every make and found its record unchanged::

    make[1]: Entering directory '/work/wt-content'
    make[1]: Leaving directory '/work/wt-content'
    cat /work/wt-content/build/che-eco/synth/summary.txt

Run M6 wrote every hand-off view of ``che`` and passed the view check,
20 passed and 0 failed. Run M7 showed a fault: the extraction and the
timing models ran again at every corner after a touch, with no record
changed. Make took the corner records, which it found only through a
pattern, for intermediate files, and it remade the second target of the
grouped SPEF and arrival rule when it reached that target through the
SDC. The records of the hand-off, the bench taps and the taps runs are
now named in full in static rules, and run M8 ran only the checks that
must fail on broken views.

3.3 Continuous integration
--------------------------

Run M9 ran the continuous-integration script from an empty build folder,
the build of runs M1 to M8 having been moved aside. The sign-off command
was replaced by ``false`` (``SIGNOFF=false``), since it was not to be run
here, so the steps ``function`` and ``early``, which call it, failed at
once. The other 15 steps passed, synthesis with its
equivalence, the flow through placement with the three floorplan checks,
the scan and reset simulations and the equivalence of the placed netlist
among them::

    === placement
        passed in 69 s
        utilization          35.59 % in the core
    ...
    failed steps: function early
    15 passed, 2 failed

Run M10 touched every tracked file and asked for the same products again.
No stage ran. The floorplan check, which is a report, ran, and the four
simulation targets printed the closing lines of M9::

    scan-sim passed on build/che/flow/results/sky130hd/che/base/che_placed.v
    scan-sim-bad: both broken chains found
    reset-sim passed on the RTL and build/che/synth/che.v
    reset-sim-bad: the unreset output register was found

3.4 Revision after the merge
----------------------------

Runs M11 and M12 ran on commit 1ca1409, where the records meet the decap
and fill flow, in a fresh clone with an empty build folder, at
``THREADS=8 CPU_SET=8-14``. Run M11 made ``synth layout-final eco-rtl
eco-vectors eco-synth eco-patch eco-layout eco-cells`` in 501 s. Its
base DEF is byte for byte that of the clean build of run R8 and of run
F-T4, and its revision's DEF that of run E23, with 187 cells added and
moved. Run M12 touched every tracked file and made the same goals again:
no stage ran, only the two synthesis summaries and the cell count were
printed, and it took 18 s.

4 Notes
=======

Runs M2 and M3 ran on commit ca32e92, and runs M4 to M7 on the same code.
Run M1 ran on the same tree before the records of the stock stages up to
routing were given one shared rule. The records kept the same content,
which run M2 shows, since no stage ran there. Runs M8 to M10 ran on
commit c04d7f7.

The layout's timing was not the aim of these runs. The route stage's
repair hook (``flow/route_eco.tcl``, commit c8fa2c7) ended at -2.883 ns
worst setup slack in its log, against +0.054 ns before its last repair,
and the hand-off views of run M6 timed -2.785 ns at ss_100C_1v60 in mode
``func``. The stage ran as committed, and these runs did not change it.

Tools are recorded by their path, not their content, so a new version
installed in the same place does not start a stage. Kit and platform
files are hashed where a rule names them. The stock flow's own scripts
are not. The SDC import holds the absolute path of the flow SDC, so a
checkout moved to another folder runs the layout again from the
floorplan. A stage that runs again normally writes products that differ
byte for byte (the GDS carries the time it was written), so the stages
after it run too. ``make -n`` updates the records and lists the stages
whose own inputs changed, but cannot judge the stages after them.
