.. ============================================================================
.. scan_enable_timing.rst   Runs X13 to X20: scan enable in shift mode
.. ============================================================================

==========================================
Runs X13 to X20: scan enable in shift mode
==========================================

The interface gives ``scan_en`` a budget of 16 ns in mode ``shift``, but
both sign-off modes held it by case analysis, at 0 in ``func`` and at 1 in
``shift``. The input delay on it therefore timed no path, and the scan
enable tree to the 6,673 scan flip-flops and clock gates had no setup or
hold check at any corner. The flow's own SDC leaves ``scan_en`` free, so
repair had sized and hold-fixed the tree, but nothing judged it.

These runs are sign-off's timing checks alone (``--only``, 8 jobs) on the
routed base of commit d40e49d, rebuilt on a new machine, while the
constraints were changed. Each row changes only the constraints.

=====  ====================================================  ========================================================
Run    Constraint                                            Result
=====  ====================================================  ========================================================
X13    ``shift`` with case analysis on ``scan_mode`` alone   slack fails, -9.371 ns on 96 endpoints of ``clk_ring``
X14    plus ``scan_en`` on ``clk_ring`` at its budget, and   slack passes; crossings fails on 261 functional inputs,
       false paths ``-through`` the port for the other       which ``scan_en`` free lets reach the port registers
       clock's copy                                          (stopped after these two checks)
X15    the shift false paths on the functional ports taken   crossings and slack pass; sdc fails, as those ports
       out, so they are timed at their budgets               have no budget in ``shift``; constrained fails, as the
                                                             false paths leave the copies without a bound;
                                                             exceptions finds no path for the false paths
X16    ports false again, a ``[[crossing]]`` entry for them  crossings passes; the timer crashed on a
       in ``shift``, copies bounded through the net          ``-through [get_nets scan_en]`` bound
X17    the copies bounded ``-through`` the port              slack, sdc, constrained pass; exceptions fails, as its
                                                             path search finds no path ``-from`` a clock
                                                             ``-through`` the start point
X18    ``-through`` found by ``get_nets -of_objects``        stopped: the timer takes no port there
X19    ``-through`` the port net's load pins                 the same as X17
X20    one shift period bounds every path ``-from``          slack, sdc, constrained and exceptions pass, and
       ``scan_en``                                           crossings passed in run X16 with the same entries
=====  ====================================================  ========================================================

The first run shows the fault. ``scan_en`` reaches chain 7 and the ring's
clock gate on ``clk_ring``, and with only a ``clk`` reference those paths
fell under the crossing bound of one core period, 12.152 ns, which is
shorter than the 16 ns budget itself::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: ring.chain[22]$_DFFE_PP0P_
        -9.3707   slack (VIOLATED)

In the kept form (run X20) ``scan_en`` has an input delay of 16 ns on each
clock, at the scan ports' share of the period, so that every register's
hold is checked against its own clock. A copy on the other clock is no
crossing but would fall under the crossing bound, so one shift period,
40 ns without clock latency, bounds every path from the port. That bound
is tighter than the clocked check it replaces for a register's own clock
(39.51 ns required against about 40.9 ns with the capture latency and the
1.2 ns uncertainty), so no target is eased. The functional ports stay
false in ``shift``, as before, with a ``[[crossing]]`` entry of scheme
``other`` that gives the reason, in the base's and the revision's
configurations.

On that layout ``scan_en`` then met setup by 18.461 ns and hold by
0.657 ns over 6,673 endpoints, the flops and clock gates of all eight
chains. The 64 spare flip-flops, whose scan enable is tied low, have no
path from it. The figures of the new base come from the clean build of
its release (``runs/pilot_standard.rst``).
