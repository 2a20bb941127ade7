.. ============================================================================
.. eco_isolation.rst   Runs E36 to E46: the revision on the base of run L6
.. ============================================================================

=====================================================
Runs E36 to E46: the revision on the base of run L6
=====================================================

1 Layout
========

The revision ``che-eco`` was laid again on the routed base of run L6
(commit 68732da, with the decimated gap test). The patch itself came out
as in release 1.5's first layout: 109 logic cells and 5 flip-flops, one
changed endpoint (``update.write_line[19]``) and one reused base net.

Run E36 stopped in the extraction (RCX-0577) because ``eco_net_52`` had
no wires. The routed repair of round 2 was taken back (RSZ-9930), but it
had already removed the net's detailed wires (GRT-1347), and the round saw
no changed cell, so nothing routed the net again. Every signal net of two
or more pins without wires is now routed again after each round.

Run E37 routed, and sign-off's ``slack`` check failed:

::

    fail setup/func/ss_100C_1v60: -0.12744 ns (at least 0),
      ici.decided_code_re[2]$_DFF_P_/Q to update.remodulated_ir[14]$_DFF_P_/D;
      3 of 16879 endpoints miss, by 0.1591 ns in all

The path is the base's own. The patch's xnor gate ``eco_cell_40`` reads
``ici.decided_code_re[2]`` 87 um from its flip-flop (sdfxtp_1), whose Q
had driven only the adjacent ``load_slew65922``. Q now drove 24.0 fF at a
0.365 ns slew, and its delay rose to 0.94 ns. The repair holds every base
cell, so it could size only the patch, and each round was taken back.

Run E38 let the routed rounds buffer the touched nets. The repair put an
inverter pair on the flip-flop's output, which won 0.08 ns, and sign-off
read -0.045 ns on the same path. Run E39 added a wider area-for-slack
ratio to the repair and gained nothing (the ECO's own worst slack went
from -0.334 to -0.366 ns on its extraction), so the ratio was dropped.

Run E40 gave each base net on a path with less than 0.6 ns of setup slack
on estimated wires a buffer of its own on its driver for the patch's
loads. Two nets were taken (``ici.decided_code_re[2]`` and
``ici.decided_code_im[2]``), and sign-off read +0.065 ns, with the worst
path from ``ici.decided_code_im[1]``, whose estimated slack was over 1 ns.
A limit of 1 ns on the estimate took the same two nets (run E41). The
estimate reads these paths well over 0.5 ns better than the routed wires,
so the routed rounds now choose too, at 0.1 ns on the ECO's own
extraction. In run E42 the same net was buffered again in every round,
since the new buffer counted as a patch load. Run E43, with that mended,
and run E44, without the area ratio of run E39, both gave the figures in
the last column.

==================================  ========  ========  ========  ========
Figure                              E37       E38       E40       E44
==================================  ========  ========  ========  ========
Cells added (at most 200)           163       176       176       179
Decided-code nets with a buffer     0         0         2         5
Sign-off setup at ss_100C_1v60      -0.127    -0.045    +0.065    +0.182
Sign-off hold, worst                +0.102    +0.102    +0.102    +0.102
==================================  ========  ========  ========  ========

Sign-off's ``slack``, ``electrical`` and ``frozen`` checks passed on
run E44. The figures are those of sign-off's checks alone, each run with
its own output folder. No sign-off check ran on runs E39, E41 and E42.

2 Equivalence
=============

On the layout of run R26, sign-off's ``equiv`` check had left 69
registers of ``update.partial_re`` and ``update.partial_im`` undecided,
because the revision's synthesis built two of the base's operators in the
other kind. On the RTL of commit 68732da, the revision's synthesis follows
162 of the base's 163 operators (FLOW-063), and sign-off's ``equiv``
check passed on run E44 in 48 s, with the revision's synthesis as
``files.synth``. It also passed in 46 s with the base's synthesis with the
patch laid in (``make eco-netlist``) in its place.

The project's own proof did not decide in run E45, with a budget of
5,400 s for each job:

==============================================  ============  =========
Proof                                           Hints         Open
==============================================  ============  =========
Patched base synthesis against the RTL          base          70 points
Patched base synthesis against the RTL          both          81 points
Routed revision (run E38) against the RTL       both          188 points
==============================================  ============  =========

"Both" means the synthesis stages of the base and of the revision. The
open points lie in ``ici.tap_pair[0].term_im``, ``update.sum_im`` and
``combine.upper_im``, away from the patch.

Run E46 proved, register by register with ``scan_en`` held low and no
hints, the patched base synthesis equal to the revision's synthesis (under
a minute), and the routed revision of run E44 equal to the revision's
synthesis in 3 s, with the revision's synthesis equal to its RTL in 26 s.
``make eco-equivalence`` now runs the last two proofs. A copy of the
routed netlist with one ``o21ai_1`` replaced by an ``a21oi_1`` gave
NOT-EQUIVALENT (exit 1) in 3 s.
