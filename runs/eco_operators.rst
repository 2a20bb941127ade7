.. ============================================================================
.. eco_operators.rst   Runs E17 to E19, E34 and E35
.. ============================================================================

=====================================================================
Runs E17 to E19, E34 and E35: the revision's synthesis follows the base
=====================================================================

1 Cause
=======

The revision is synthesized with the base's choice file, so that every
operator that the patch leaves alone is built as in the routed base. In
release 1.1 the revision followed the base in 141 of 155 operators
(FLOW-063), and sign-off's equivalence check left the 42 registers
``update.partial_re[2:22]`` and ``update.partial_im[2:22]`` undecided (runs
E14 and E15). Each trial of run E17 below is a synthesis alone, about
25 s, judged by
FLOW-063 and by the entries of the base's choice file that the revision's
file no longer holds.

The 13 entries that the revision rebuilt are lines 27, 28, 68, 87, 90,
92, 104 and 106 to 111 of the base's choice file (counted from 0). Every
one of them has the build kind 14 in the base's file and 10 in the
revision's, and a time on the revision's own base (12.697 ns against the
base's 12.652 ns, in the file's units), while every entry that was
followed keeps the base's line. Single changes of the base's RTL, each
synthesized with the base's file, tie the entries to the design. A change
of ``lower_sum_re`` alone drops line 28, so lines 27 and 28 are the P2
interpolator's lower product sums of the update unit, the four products
of taps 0 to 3 and their sum (77 input bits, 22 output bits), which load
``update.partial_im`` and ``update.partial_re``. A change of the
canceller's first slope product drops lines 106, 107, 110 and 111, so
lines 104 to 111 are the canceller's eight products of prediction and
neighbour slope (16 input bits each), which load ``ici.*.product``. A
change of the canceller's full reciprocal product drops lines 91 and 92,
which places lines 90 and 92 among its reciprocal products. Lines 68 and
87 (46 input bits, 42 output bits) were not tied to a line of RTL by a
probe. So two of the 13 lie in the update unit and the others in the ICI
canceller, next to the decided carrier that the erasure gate reads.

The register records of both builds are the same register for register,
apart from the revision's new flip-flops, so no register that these
operators lead to changed its enable, clock gate, kind or polarity. No
reader behind the write changes the count either. The gate was moved
from the update unit's step stage to its write strobe, to the memory's
write select alone, to the memory's bypass select alone and to both, and
each build rebuilt the same 13 entries. The erasure module's own
arithmetic decides it. The same gate fed by a flag line that holds no
sum follows the base in every entry, and so does the erasure module
with its output tied off. With the gate's two sums replaced by gates,
only lines 27, 28 and 88 were rebuilt. With the whole test in the
decision stage and only the flag registered, line 88 alone was rebuilt,
and that line follows the loads on the decided code (``ici.decided_code_re``
and ``ici.decided_code_im``, which the decision loop also reads): with the
gate's code taken from other registers, as a diagnosis, every entry was
followed. In short, the release 1.1 gate stored partial sums of the
distance (the eighths of each axis and their carry) in ten registers
beside the decision loop, and the sums around them made synthesis build
the neighbouring operators with the other kind.

2 Trials
========

The following table gives the trials of run E17. Rows marked as a
diagnosis change the revision's function and were never laid out.

==============================================================  ====================  ============================
Trial                                                           Operators followed    Base lines rebuilt
==============================================================  ====================  ============================
Patch of release 1.1                                            141 of 155            13 (27, 28, 68, 87, ...)
Gate on the write strobe, flag line to cycle 51                 141 of 155            the same 13
Gate at the memory's write select and bypass, update untouched  141 of 155            the same 13
Gate at the memory's write select alone                         141 of 155            the same 13
Gate at the memory's bypass select alone                        141 of 155            the same 13
Erasure module kept as a module of its own                      143 of 155            12 (68 to 111, 88)
Erasure flag to an output bit only, update untouched            136 of 155            18
Flag line of four flops without sums, gating the step stage     154 of 154            none
Gate's sums replaced by gates (diagnosis)                       151 of 155            27, 28, 88
Distance as one sum, registered whole, test in the next stage   143 of 156            12 (68 to 111, 88)
P2 sums as a kept module in both builds                         not run               base misses by 1.55 ns
Test in the decision stage, flag alone registered               153 of 155            88
Same, code of the decision from other registers (diagnosis)     154 of 155            none
==============================================================  ====================  ============================

The P2 sums as a module of their own, built once for both builds with
their borders held, was synthesized for the base only: synthesis then
estimated the base 1.55 ns short of the clock, the product sums being
built for a guessed share of their path, so the base would have had to be
laid out and signed off anew on slower logic. It was dropped before any
layout.

3 Fix
=====

The erasure gate now computes the distance and the threshold test in the
decision stage, from the registered decided carrier, and registers only
the one-bit flag. The flag line to the gain stage is five flip-flops, as
the requirements plan, against the fourteen of release 1.1, and the
sums that made synthesis rebuild the base's operators are gone. The
revision's synthesis follows the base in 153 of its 155 operators: the
new entry is the gate's own sum, and the other is line 88, the decision
loop's operator that reads the decided code.

4 Results
=========

Run E18 ran the ECO stage on the patch (183 cells) and sign-off's
``equiv``, ``frozen``, ``slack`` and ``electrical`` checks on it::

    FAIL  equiv        6 of 7 items passed, 139 s
            fail pending/registers: nothing fails under the pending row che-eco:equiv:registers: remove the row
    FAIL  electrical   17 of 19 items passed, 235 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst eco_cell_90/A1 0.5048 ns (at most 0.5), ...

Every item of the equivalence check was proved, registers included, in
139 s against the 2,078 s of run E14, so its pending row was removed. Two
patch pins read 1% over the slew limit on sign-off's extraction, which
the routed repair with no margin had left. Run E19 repairs the routed
patch with a 2% slew margin, which adds three buffers, and the frozen
check's list of new registers was cut to the flag line::

    PASS  equiv        6 of 6 items passed, 148 s
    PASS  frozen       5 of 5 items passed, 232 s
    PASS  electrical   19 of 19 items passed, 252 s
    PASS  slack        45 of 45 items passed, 253 s
    figures: period_ns=12.152 setup_slack_ns=0.32304 hold_slack_ns=0.0938

The project's own proof of the revision (``make eco-equivalence``) then
passed both jobs, the revision's synthesis against its RTL and the routed
revision against its RTL, the second in 33 s where run E15 had ended
undecided at its 1,800 s budget. Its pending row was removed too.

The following table compares the revision before and after.

==========================  ===================  ===================
Figure                      Run E16 (rel. 1.1)   Run E19
==========================  ===================  ===================
Operators followed          141 of 155           153 of 155
Equivalence (sign-off)      42 undecided         every item proved
Own proof of the layout     undecided, 1,800 s   proved, 33 s
Cells added (sign-off)      195                  186
Gates, flip-flops, buffers  121, 14, 60          123, 5, 58
Antenna diodes              5                    1
Setup, slow corner          +0.326 ns            +0.323 ns
Hold, fast corner           +0.094 ns            +0.094 ns
==========================  ===================  ===================

Run E20 was the revision's whole sign-off with ``--record`` on the same
layout, in the project's checkout::

    PASS  equiv        6 of 6 items passed, 362 s
    PASS  gatesim      24 of 24 items passed, 549 s
    PASS  mutants      2 of 2 items passed, 663 s
    PASS  frozen       5 of 5 items passed, 742 s
    PASS  drc          3 of 3 items passed, 2135 s
    SIGNOFF PASS che-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its bench check ran the vectors of release 1.1. The vectors with the new
cases (``doc/verification.rst``, section 9) were written while it ran,
after that check, so its gate-level check may have read some of each. The
clean build of release 1.2 runs both checks on the new set.

5 Not run
=========

The P2 sums as a kept module were not laid out. Lines 68 and 87 were not
tied to their RTL by a probe.

6 Runs E34 and E35: release 1.5
===============================

In the clean build R26 the revision followed the base in 147 of its 154
operators, and sign-off's equivalence check left the 69 registers
``update.partial_re`` and ``update.partial_im`` undecided::

    Note: [FLOW-063] 147 of 154 operators are built as the file of -like tells

Run E34 repeated both syntheses from this checkout at 4 threads. The base's
netlist and choice file are the same as those of run R26 byte for byte,
and the revision again rebuilt lines 28, 29 and 138 to 141 of the base's
choice file (counted from 0). Lines 28 and 29 read the 44 operand bits of
taps 0 to 3 and load the partial sums, so they are the P2 interpolator's
lower product sums. Lines 140 and 141 read 23 bits of partial sum and 44
operand bits, so they are the final sums of the upper taps. Lines 138 and
139 were not tied to a line of RTL.

Every one of the six has the build kind 15 in the base's file and 11 in
the revision's. Their revision lines carry a price of time of 51.12 in
the file's units against the base's 50.84, and some of their weight
inputs arrive 30 to 40 ps later. The synthesis manual gives the base's
kind a lead of 4% where the two are held against each other. It names no
option that makes the file binding or fixes the kind of an operator.

The diagnoses tie the rebuild to logic that reads the decided cell. A flag
from the decided pilot alone or from the decided codes alone follows the
base in every operator. A single bit of the decided cell already rebuilds
ten operators of the ICI canceller. The erasure distance rebuilds the same
six in every form that was tried, whatever its clock gate, its place in
the top and whether its sums are operators or gates. Taking the cell from
the output stage's registers in place of the decided cell does not help
either.

The following table gives the trials. Each is the revision's synthesis
alone with the base's choice file, about 35 s. Rows marked as a diagnosis
change the revision's function and were never laid out.

==============================================================  ====================  ============================
Trial                                                           Operators followed    Base lines rebuilt
==============================================================  ====================  ============================
Patch of release 1.5 (run E34)                                  147 of 154            28, 29, 138 to 141
Erasure instance placed after the update unit                   147 of 154            the same 6
Flag line on the update unit's clock gate                       147 of 154            the same 6
Distance sum and threshold test written as gates                147 of 153            the same 6
Same, axis levels also written as gates                         147 of 153            the same 6
Sum and test as gates, flag line on the update clock gate       147 of 153            the same 6
Pilot test after the sum, axis parts not masked                 147 of 154            the same 6
Threshold test as one compare of the whole distance             147 of 154            the same 6
Erasure module kept as a module of its own                      138 of 154            16 (28, 29, 69, 88 to 111, ...)
Erasure module under dont_touch                                 147 of 155            the same 6
Flag tied off at the update unit (diagnosis)                    153 of 153            none
Flag from the decided pilot alone (diagnosis)                   153 of 153            none
Flag from a compare of the decided codes (diagnosis)            153 of 153            none
Flag from one bit of the decided cell (diagnosis)               144 of 153            10 (69, 88 to 111)
Flag from the top bits of both decided cells (diagnosis)        138 of 153            16 (28, 29, 69, 88 to 111, ...)
Distance from the output stage's registers (diagnosis)          147 of 154            28, 29, 138 to 141
==============================================================  ====================  ============================

Run E35 is the nine rows from the erasure instance placed after the
update unit to the module under dont_touch, which keep the revision's
function. None of them follows the base, so the patch was left as it is. The
synthesis step now prints FLOW-063, so every build of the revision shows
the count.

7 Not run in runs E34 and E35
=============================

No fix was found, so no equivalence proof was run for runs E34 and E35.
Synthesizing the revision with a given period (``-period``) was not tried,
because it drops the constraints' exceptions and rebuilds the whole
design. Port borders were not tried, because they need kept modules and
so a change of the base's synthesis. The new base's pilot sequencer was
not synthesized. The functional forms of run E35 were not proved equal
to the release 1.5 gate, since none of them was kept.
