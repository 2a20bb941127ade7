.. ============================================================================
.. runs.rst   Table of implementation runs
.. ============================================================================

==================
Sardine-CHE runs
==================

1 Run table
===========

Every run that decided something is listed in the following table, with
the stage it reached. Timing is at ss_100C_1v60 in mode ``func`` with 5%
derates and the 0.36 ns setup uncertainty, before the clock tree (ideal
clocks) unless the stage says otherwise. Overflow is counted in global
routing tiles, and area is the synthesized standard-cell area. A dash
marks a figure that the stage does not give.

=====  ===============  =============  ======  ======  =======  ========  =====  ========  ===========================
Run    Netlist          Stage          WNS ns  TNS ns  Hold ns  Overflow  DRC    Area um2  Record
=====  ===============  =============  ======  ======  =======  ========  =====  ========  ===========================
S1     1, 2, 3 taps     synthesis      \-      \-      \-       \-        \-     390,540   ``synthesis_taps.rst``
P1     2 taps, 17:10    placement      -1.08   -26.0   \-       \-        \-     390,540   ``floorplan_channels.rst``
P3     2 taps, 17:10    placement      -20.8   \-      \-       \-        \-     390,540   ``floorplan_channels.rst``
P4     2 taps, 17:10    placement      -0.14   -0.23   \-       \-        \-     390,540   ``floorplan_channels.rst``
P5     2 taps, 17:10    placement      -1.08   -20.7   \-       \-        \-     390,540   ``floorplan_channels.rst``
P6     2 taps, 17:10    placement      -0.50   -3.81   \-       \-        \-     390,540   ``floorplan_channels.rst``
P7     2 taps, 17:10    placement      -0.01   -0.02   \-       \-        \-     390,540   ``floorplan_channels.rst``
P9     2 taps, 17:10    placement      -0.37   \-      \-       \-        \-     390,540   ``floorplan_channels.rst``
P10    2 taps, 17:33    placement      -0.74   -7.30   +0.30    1,873     \-     391,000   ``placement_grid_test.rst``
P11    2 taps, draft    placement      -0.44   \-      +0.29    \-        \-     393,335   ``placement_grid_test.rst``
P12    2 taps, 9363657  placement      +0.07   0.00    +0.29    \-        \-     395,698   ``placement_grid_test.rst``
G1     2 taps, 9363657  global route   +0.333  0.00    +0.382   1,748     \-     395,698   ``first_pass.rst``
G4     2 taps, 9363657  global route   \-      \-      \-       2,226     \-     395,698   ``first_pass.rst``
G6     2 taps, 9363657  global route   \-      \-      \-       53        \-     395,698   ``first_pass.rst``
G8     2 taps, 9363657  global route   \-      \-      \-       12        \-     395,698   ``first_pass.rst``
F1     2 taps, 9363657  sign-off       +0.848  0.00    +0.071   27        0      395,698   ``first_pass.rst``
F2     2 taps, 79692cb  sign-off       \-      \-      \-       \-        0      393,556   ``signoff_pass.rst``
F3     2 taps, c59839c  sign-off       +0.843  0.00    +0.147   \-        0      393,556   ``signoff_pass.rst``
G10    2 taps, 8a89e3b  global route   +0.02   0.00    +0.30    209       \-     394,868   ``middle_channel.rst``
G11    2 taps, 8a89e3b  global route   +0.03   0.00    +0.29    43        0      394,868   ``middle_channel.rst``
G12    2 taps, 8a89e3b  global route   +0.07   0.00    +0.29    135       \-     394,868   ``middle_channel.rst``
G13    2 taps, 8a89e3b  global route   +0.16   0.00    +0.29    177       \-     394,868   ``middle_channel.rst``
C1     2 taps, 4bd5f59  routing        +0.595  0.00    +0.017   \-        \-     394,867   ``scan_chain_ends.rst``
D1     2 taps, 60ac756  fill           +0.843  0.00    +0.147   \-        0      394,867   ``metal_fill.rst``
S2     1, 2, 3 taps     synthesis      \-      \-      \-       \-        \-     507,842   ``interpolator_closure.rst``
G14    1 tap, 8dc4b3b   placement      \-      \-      \-       \-        \-     507,842   ``interpolator_closure.rst``
G15    1 tap, 8dc4b3b   global route   -0.36   -4.58   \-       110       \-     507,842   ``interpolator_closure.rst``
F4     1 tap, 8dc4b3b   sign-off       +0.498  0.00    +0.102   \-        0      507,842   ``interpolator_closure.rst``
F5     1 tap, 8dc4b3b   sign-off       +0.498  0.00    +0.102   \-        0      507,842   ``interpolator_closure.rst``
E1     che-eco 8a89e3b  ECO, routed    -1.346  -1.35   +0.074   \-        \-     396,335   ``eco_erasure.rst``
E2     che-eco 8a89e3b  ECO, routed    -1.023  -1.02   +0.074   \-        \-     396,335   ``eco_erasure.rst``
E3     che-eco 8a89e3b  ECO, routed    -1.537  -1.54   +0.074   \-        \-     396,335   ``eco_erasure.rst``
E4     che-eco a2e7f9b  ECO, routed    \-      \-      \-       \-        \-     510,113   ``eco_erasure.rst``
E5     che-eco a2e7f9b  ECO, routed    -0.730  \-      +0.487   \-        \-     510,113   ``eco_erasure.rst``
E6     che-eco draft    ECO, routed    +0.299  \-      +0.487   \-        \-     508,151   ``eco_erasure.rst``
E7     che-eco draft    ECO, routed    +0.298  \-      +0.464   \-        \-     508,151   ``eco_erasure.rst``
E8     che-eco e08b908  ECO, routed    \-      \-      \-       \-        0      507,094   ``eco_erasure.rst``
E9     che-eco 9670794  ECO, sign-off  +0.504  0.00    +0.101   \-        \-     507,094   ``eco_erasure.rst``
R1     both, c9d3385    sign-off       +0.498  0.00    +0.101   \-        0      507,842   ``release.rst``
E10    che-eco 99295eb  ECO, routed    +0.505  0.00    +0.101   \-        \-     507,094   ``eco_equivalence.rst``
E11    che-eco e2f8949  ECO, routed    +0.504  0.00    +0.102   \-        0      506,404   ``eco_equivalence.rst``
S3     1, 2, 3 taps     synthesis      \-      \-      \-       \-        \-     368,431   ``area_recovery.rst``
G16    1 tap, 4a3551c   global route   +0.37   0.00    \-       378       \-     368,431   ``area_recovery.rst``
F6     1 tap, 4a3551c   sign-off       +0.437  0.00    +0.080   \-        0      368,431   ``area_recovery.rst``
A1     1 tap, draft     routing        \-      \-      \-       \-        0      368,431   ``area_recovery.rst``
A2     1 tap, draft     routing        \-      \-      \-       \-        \-     368,431   ``area_recovery.rst``
G17    1 tap, fd637f4   global route   \-      \-      \-       831       \-     368,431   ``area_recovery.rst``
F7     1 tap, fd637f4   sign-off       +0.329  0.00    +0.094   \-        0      368,431   ``area_recovery.rst``
D2     1 tap, c9d3385   fill           +0.498  0.00    +0.102   \-        0      507,842   ``handoff_alone.rst``
H3     both, c9d3385    hand-off       +0.134  \-      +0.101   \-        \-     507,842   ``handoff_alone.rst``
E12    che-eco a467e75  ECO, routed    -0.383  \-      +0.366   \-        \-     366,261   ``eco_goal_die.rst``
E13    che-eco ea18cc3  ECO, routed    +0.220  \-      +0.366   \-        \-     366,261   ``eco_goal_die.rst``
H4     both, ea18cc3    hand-off       +0.147  \-      +0.083   \-        \-     368,431   ``handoff_alone.rst``
E14    che-eco 641a7ff  sign-off       +0.326  0.00    +0.094   \-        0      366,957   ``eco_goal_die.rst``
E15    che-eco 641a7ff  equivalence    \-      \-      \-       \-        \-     366,957   ``eco_goal_die.rst``
E16    che-eco 0612b10  ECO, routed    +0.050  \-      +0.356   \-        \-     366,957   ``eco_goal_die.rst``
R3     che, b1019ce     sign-off       +0.329  0.00    +0.094   \-        0      368,431   ``release.rst``
R2     both, 2648ecc    sign-off       +0.326  0.00    +0.094   \-        0      368,431   ``release.rst``
H5     both, b1019ce    hand-off       +0.050  \-      +0.083   \-        \-     368,431   ``handoff_alone.rst``
E17    che-eco drafts   synthesis      \-      \-      \-       \-        \-     366,388   ``eco_operators.rst``
E18    che-eco draft    sign-off       +0.324  0.00    +0.094   \-        \-     366,388   ``eco_operators.rst``
E19    che-eco 6e90743  sign-off       +0.323  0.00    +0.094   \-        \-     366,388   ``eco_operators.rst``
E20    che-eco e1a3f0e  sign-off       +0.323  0.00    +0.094   \-        0      366,388   ``eco_operators.rst``
H6     both, ab4198d    hand-off       +0.325  \-      +0.094   \-        \-     368,431   ``views_signoff.rst``
F-B1   che, 5e7b224     fill           \-      \-      \-       \-        \-     368,431   ``fill_bound.rst``
R4     both, 897d25b    sign-off       +0.323  0.00    +0.094   \-        0      368,431   ``release.rst``
R5     che-eco 897d25b  sign-off       +0.323  0.00    +0.094   \-        0      366,388   ``release.rst``
R6     che, 897d25b     sign-off       +0.329  0.00    +0.094   \-        0      368,431   ``release.rst``
H7     both, 897d25b    hand-off       +0.322  \-      +0.094   \-        \-     368,431   ``release.rst``
R7     che, 897d25b     sign-off       +0.329  0.00    +0.094   \-        0      368,431   ``release.rst``
F-X1   che, 897d25b     extraction     \-      \-      \-       \-        \-     368,431   ``decap_fill.rst``
F-M1   che, 897d25b     DRC            \-      \-      \-       \-        \-     368,431   ``decap_fill.rst``
F-D1   che, draft       fill           \-      \-      \-       \-        \-     368,431   ``decap_fill.rst``
F-T1   che, draft       fill           \-      \-      \-       \-        \-     368,431   ``decap_fill.rst``
F-T2   che, draft       sign-off       -0.036  -0.04   +0.098   \-        29     368,431   ``decap_fill.rst``
F-T3   che, draft       fill timing    -0.054  \-      +0.322   \-        \-     368,431   ``decap_fill.rst``
F-T4   che, draft       sign-off       +0.324  0.00    +0.093   \-        0      368,431   ``decap_fill.rst``
E21    che-eco draft    ECO, routed    \-      \-      \-       \-        \-     366,388   ``decap_fill.rst``
E22    che-eco draft    ECO, routed    \-      \-      \-       \-        \-     366,388   ``decap_fill.rst``
E23    che-eco draft    sign-off       +0.322  0.00    +0.093   \-        0      366,388   ``decap_fill.rst``
R8     both, 0a1573d    sign-off       +0.322  0.00    +0.093   \-        0      368,431   ``release.rst``
H8     both, 0a1573d    hand-off       +0.321  \-      +0.093   \-        \-     368,431   ``release.rst``
R9     che-eco 0a1573d  sign-off       +0.322  0.00    +0.093   \-        0      366,388   ``release.rst``
R10    che, 0a1573d     sign-off       +0.324  0.00    +0.093   \-        0      368,431   ``release.rst``
R11    che, 0a1573d     sign-off       +0.324  0.00    +0.093   \-        0      368,431   ``release.rst``
R12    che-eco 0a1573d  sign-off       +0.322  0.00    +0.093   \-        0      366,388   ``release.rst``
M1     1 tap, ca32e92   final views    \-      \-      \-       \-        \-     368,431   ``content_stages.rst``
M2     1 tap, ca32e92   no stage       \-      \-      \-       \-        \-     368,431   ``content_stages.rst``
M3     1 tap, ca32e92   fill           \-      \-      \-       \-        \-     368,431   ``content_stages.rst``
M4     both, ca32e92    ECO, stopped   \-      \-      \-       \-        \-     368,431   ``content_stages.rst``
M5     both, ca32e92    no stage       \-      \-      \-       \-        \-     368,431   ``content_stages.rst``
M6     che, ca32e92     hand-off       -2.785  \-      +0.098   \-        \-     368,431   ``content_stages.rst``
M7     che, ca32e92     hand-off       -2.785  \-      +0.098   \-        \-     368,431   ``content_stages.rst``
M8     che, c04d7f7     no stage       \-      \-      \-       \-        \-     368,431   ``content_stages.rst``
M9     1 tap, c04d7f7   placement      \-      \-      \-       \-        \-     368,431   ``content_stages.rst``
M10    1 tap, c04d7f7   no stage       \-      \-      \-       \-        \-     368,431   ``content_stages.rst``
M11    both, 1ca1409    ECO, routed    \-      \-      \-       \-        \-     368,431   ``content_stages.rst``
M12    both, 1ca1409    no stage       \-      \-      \-       \-        \-     368,431   ``content_stages.rst``
W5     spare patch      ECO, routed    +0.055  \-      +0.352   \-        0      368,431   ``spare_cells.rst``
SB1    che, spares      route          \-      \-      \-       \-        \-     368,431   ``spare_cells.rst``
SB4    che, spares      route          +0.206  \-      +0.062   \-        0      368,431   ``spare_cells.rst``
R13    che, SB4         sign-off       +0.321  0.00    +0.088   \-        12     368,431   ``spare_cells.rst``
SB5    che, spares      route          \-      \-      \-       \-        0      368,431   ``spare_cells.rst``
R14    che, SB5         sign-off       +0.326  0.00    +0.095   \-        0      368,431   ``spare_cells.rst``
E24    che-eco on SB2   ECO, routed    -0.900  \-      \-       \-        0      366,388   ``spare_cells.rst``
E25    che-eco on SB3   ECO, routed    -1.711  \-      +0.350   \-        0      366,388   ``spare_cells.rst``
E26    che-eco on SB4   ECO, routed    -0.047  \-      +0.343   \-        0      366,388   ``spare_cells.rst``
E27    che-eco on SB5   ECO, routed    -0.181  \-      +0.352   \-        0      366,388   ``spare_cells.rst``
X1     metal on SB3     ECO, routed    -6.108  \-      \-       \-        0      \-        ``spare_cells.rst``
X2     metal on SB4     ECO, routed    -12.33  \-      \-       \-        0      \-        ``spare_cells.rst``
SB6    che, spares      route          \-      \-      \-       \-        0      368,431   ``spare_cells.rst``
E28    che-eco on SB6   ECO, routed    -0.027  \-      +0.353   \-        0      366,388   ``spare_cells.rst``
X3     metal on SB6a    ECO, routed    \-      \-      \-       \-        \-     \-        ``spare_cells.rst``
X4     metal on SB6a    ECO, routed    -2.810  \-      \-       \-        0      \-        ``spare_cells.rst``
X5     metal on SB6     ECO, routed    -2.402  \-      \-       \-        0      \-        ``spare_cells.rst``
X6     metal on SB6     ECO, routed    -0.344  \-      +0.352   \-        0      \-        ``spare_cells.rst``
X7     metal on SB6     slack, equiv   -0.009  -0.01   +0.085   \-        \-     \-        ``spare_cells.rst``
R18    che, SB6         sign-off       +0.298  0.00    +0.094   \-        0      368,431   ``spare_cells.rst``
R19    che-eco, SB6     sign-off       +0.296  0.00    +0.094   \-        0      366,388   ``spare_cells.rst``
E29    che-eco, SB6     slack, drv     +0.296  \-      +0.094   \-        \-     366,388   ``spare_cells.rst``
SB7    che, spares      route          \-      \-      \-       \-        \-     368,431   ``spare_cells.rst``
E30    che-eco on SB7   ECO, routed    \-      \-      \-       \-        \-     366,388   ``spare_cells.rst``
X8     metal on SB7     ECO, routed    -0.098  \-      +0.344   \-        \-     \-        ``spare_cells.rst``
SB8    che, spares      route          \-      \-      \-       \-        \-     368,431   ``spare_cells.rst``
E31    che-eco on SB8   ECO, routed    -0.028  \-      +0.350   \-        \-     366,388   ``spare_cells.rst``
X9     metal on SB8     ECO, routed    -0.091  \-      +0.350   \-        \-     \-        ``spare_cells.rst``
X9s    metal on SB8     slack, equiv   +0.304  0.00    +0.084   \-        \-     \-        ``spare_cells.rst``
SB9    che, spares      route          \-      \-      \-       \-        \-     368,431   ``spare_cells.rst``
E32    che-eco on SB9   ECO, routed    -0.287  \-      +0.352   \-        \-     366,388   ``spare_cells.rst``
X10    metal on SB9     ECO, routed    +0.041  \-      +0.353   \-        \-     \-        ``spare_cells.rst``
X11    metal on SB6     equivalence    \-      \-      \-       \-        \-     \-        ``spare_cells.rst``
R20    all, 0614bb4     sign-off       -0.009  -0.01   +0.085   \-        0      368,431   ``release.rst``
R21    che, 0614bb4     sign-off       +0.298  0.00    +0.094   \-        0      368,431   ``release.rst``
R22    che-eco 0614bb4  sign-off       +0.296  0.00    +0.094   \-        0      366,388   ``release.rst``
R23    metal, 0614bb4   sign-off       -0.009  -0.01   +0.085   \-        0      366,388   ``release.rst``
R24    che, 0614bb4     sign-off       +0.298  0.00    +0.094   \-        0      368,431   ``release.rst``
R25    che-eco 0614bb4  sign-off       +0.296  0.00    +0.094   \-        0      366,388   ``release.rst``
H9     all, 0614bb4     hand-off       -0.010  \-      +0.085   \-        \-     368,431   ``release.rst``
F-M2   che, 0614bb4     DRC            \-      \-      \-       \-        0      368,431   ``release.rst``
X12    metal, 0614bb4   slack, drv     -0.009  -0.01   +0.085   \-        \-     366,388   ``release.rst``
X13    che, d40e49d     slack          -9.371  \-      +0.094   \-        \-     368,431   ``scan_enable_timing.rst``
X20    che, d40e49d     timing checks  +0.298  0.00    +0.094   \-        \-     368,431   ``scan_enable_timing.rst``
B1     RTL 41f2121      bench          \-      \-      \-       \-        \-     \-        ``pilot_standard.rst``
B2     RTL df09b6a      bench          \-      \-      \-       \-        \-     \-        ``pilot_standard.rst``
L1     che, f9932aa     route          -0.736  -7.90   \-       \-        0      377,004   ``pilot_standard.rst``
L2     che, df09b6a     route          \-      \-      \-       \-        74     376,883   ``pilot_standard.rst``
L3     che, df09b6a     route          -11.45  \-      \-       \-        \-     376,883   ``pilot_standard.rst``
L4     che, df09b6a     route          +0.23   0.00    \-       \-        0      376,883   ``pilot_standard.rst``
L4s    che, df09b6a     slack, drv     +0.561  0.00    +0.102   \-        \-     376,883   ``pilot_standard.rst``
E33    che-eco on L4    ECO, routed    +0.105  \-      +0.484   \-        \-     380,016   ``pilot_standard.rst``
R26    all, 6724102     sign-off       +0.499  0.00    +0.102   \-        0      376,883   ``pilot_standard.rst``
L5     che, eb1ebbf     route          \-      \-      \-       \-        \-     432,942   ``grid_window.rst``
L6     che, 68732da     route          \-      \-      \-       \-        0      398,961   ``grid_window.rst``
L6s    che, 68732da     slack, drv     +0.213  0.00    +0.102   \-        \-     398,961   ``grid_window.rst``
B3     RTL 68732da      bench          \-      \-      \-       \-        \-     \-        ``grid_window.rst``
E36    che-eco on L6    ECO, routed    \-      \-      \-       \-        \-     400,324   ``eco_isolation.rst``
E37    che-eco on L6    slack, drv     -0.127  -0.16   +0.102   \-        \-     400,324   ``eco_isolation.rst``
E38    che-eco on L6    slack          -0.045  -0.04   +0.102   \-        \-     400,324   ``eco_isolation.rst``
E39    che-eco on L6    ECO, routed    \-      \-      \-       \-        \-     400,324   ``eco_isolation.rst``
E40    che-eco on L6    slack          +0.065  0.00    +0.102   \-        \-     400,324   ``eco_isolation.rst``
E43    che-eco on L6    slack, drv     +0.182  0.00    +0.102   \-        \-     400,324   ``eco_isolation.rst``
E44    che-eco on L6    slack, frozen  +0.182  0.00    +0.102   \-        \-     400,324   ``eco_isolation.rst``
E45    che-eco          equivalence    \-      \-      \-       \-        \-     400,324   ``eco_isolation.rst``
E46    che-eco on L6    equivalence    \-      \-      \-       \-        \-     400,324   ``eco_isolation.rst``
R27    all, 3f9f2c6     fill timing    -0.014  \-      +0.098   \-        \-     398,961   ``signoff_15.rst``
R28    all, 264ebc5     sign-off       +0.182  0.00    +0.102   \-        0      398,961   ``signoff_15.rst``
R29    che, 264ebc5     release        +0.213  0.00    +0.102   \-        0      398,961   ``signoff_15.rst``
R30    che-eco          release        +0.182  0.00    +0.102   \-        0      400,324   ``signoff_15.rst``
H10    both, R28        view check     +0.181  \-      +0.102   \-        \-     \-        ``signoff_15.rst``
B4     RTL ec94a5c      bench          \-      \-      \-       \-        \-     \-        ``first_data_lock.rst``
L7     che, ec94a5c     fill timing    +0.249  \-      +0.118   \-        \-     398,624   ``first_data_lock.rst``
X21    fill on L7       density        \-      \-      \-       \-        \-     398,624   ``first_data_lock.rst``
X22    fill on L7       fill timing    +0.206  \-      \-       \-        \-     398,624   ``first_data_lock.rst``
X23    fill on L7       fill timing    +0.206  \-      +0.105   \-        \-     398,624   ``first_data_lock.rst``
E47    che-eco on L7    ECO, routed    \-      \-      \-       \-        \-     \-        ``first_data_lock.rst``
E48    che-eco on X23   ECO, routed    \-      \-      \-       \-        \-     \-        ``first_data_lock.rst``
L8     che, 8246a0b     fill timing    +0.035  \-      +0.096   \-        \-     398,845   ``first_data_lock.rst``
X24    fill on L8       fill timing    +0.033  \-      +0.096   \-        0      398,845   ``first_data_lock.rst``
R31    all, c04acc9     sign-off       +0.271  0.00    +0.104   \-        0      398,845   ``first_data_lock.rst``
X25    che, 30ce5ca     fill timing    +0.033  \-      +0.096   \-        \-     398,845   ``first_data_lock.rst``
E49    che-eco on X25   ECO, routed    \-      \-      \-       \-        \-     \-        ``first_data_lock.rst``
B5     RTL 8246a0b      bench          \-      \-      \-       \-        \-     \-        ``first_data_lock.rst``
F-X2   che, L8          parasitics     \-      \-      \-       \-        \-     398,845   ``signoff_16.rst``
R34    all, 505796b     sign-off       +0.271  0.00    +0.103   \-        0      398,845   ``signoff_16.rst``
H11    both, R34        view check     +0.270  \-      +0.103   \-        \-     \-        ``signoff_16.rst``
R35    che, 505796b     release        +0.271  0.00    +0.104   \-        0      398,845   ``signoff_16.rst``
R36    che-eco          release        +0.271  0.00    +0.103   \-        0      398,845   ``signoff_16.rst``
=====  ===============  =============  ======  ======  =======  ========  =====  ========  ===========================

Overflow at global route counts the gcell edges that run into the 20%
of each layer kept for detailed routing; none ran short of real tracks.
Sign-off rows give the slow-corner setup and the worst hold of the whole
sign-off run, and its DRC count. Run P11 used an uncommitted draft of the grid test with only its
products registered, and run P12 commit 9363657. Overflow of run P10 is that of
a trial global route of the placed design.
Runs G10 to G13 give the placed timing beside the overflow of the
global route that follows the clock tree, and run G11 the DRC count of
its detailed route.

Run C1 gives the setup and hold of sign-off's ``slack`` check alone, on a
routed layout. Its synthesized netlist is the same file as that of run F3,
and its area is the one that the synthesis summary gives.
Run D1 ran only
sign-off's DRC, LVS, antenna, routing, slack and electrical checks.

Run S2 gives the area at one tap, which the block is built with. Run G14
stopped at global placement, with the die held at the goal. Runs F4 and F5
signed off the same layout, F5 after the bench gained the clamp and cut
cases.

Rows E1 to E3 give the same figures from the sign-off checks that ran on
the ECO of the revision ``che-eco``, whose area is that of its synthesis.
No DRC run ended on them, and the layout of run E2 was not equal to its
RTL. Rows E4 to E7 give the ECO stage's own figures at ss_100C_1v60 on the
flow's extraction, on the base with one ICI
tap. Sign-off's ``slack`` check passed on run E8, 45 of 45 items, but its
figures were not read into this table. Runs E6 and E7 used an
uncommitted draft of the patch.
Run E9 gives the figures of a sign-off run of the revision without DRC,
LVS, equivalence and the function checks, which recorded its figures.
Run R1 is ``make signoff`` from a clean clone; its row gives the base's
setup and the revision's hold, the worst of the two revisions.
Runs E10 and E11 ran the ECO stage again on a copy of that build. Their
rows give sign-off's ``slack`` check on the revision, and the DRC count of
run E11 is that of sign-off's ``drc`` check. Run E11's area is that of the
revision's synthesis that follows the base's.

Run S3 gives the area of the shared update unit at every tap count. Run
F6 failed only the antenna check, and runs A1 and A2 were trials of
antenna repair by diodes on uncommitted drafts: A1 left 8 nets that
sign-off's check flags, and A2 left 93 nets that no diode could reach.
Run G17 is the global route of the layout that run F7 signed off.
Runs E12 and E13 give the ECO stage's own figures on the flow's
extraction, on the goal-die base; their area is that of the revision's
synthesis. Run H4 gives the worst setup and hold of the hand-off view
check over both revisions of commit ea18cc3.
Run E14 is the revision's whole sign-off run on the goal-die base; its
equivalence check stayed undecided. Run E15 gathers the synthesis trials
and proofs that located the cause, and gives no timing. Run E16 gives the
ECO stage's own figures on its maximum-RC extraction; sign-off's
``slack`` check gave +0.326 ns setup on it.
Run R3 is the base's sign-off under the release bars (``--release``) in
the project's checkout. Run R2 is ``make signoff`` from a clean clone of
release 1.1; like run R1, its row gives the worst setup and hold of the
two revisions. Run H5 gives the worst setup and hold of the hand-off view
check over both revisions of release 1.1.
Run E17 gathers the synthesis trials that located why the revision's
synthesis rebuilt 13 of the base's operators, and gives no timing. Runs
E18 and E19 give sign-off's ``equiv``, ``frozen``, ``slack`` and
``electrical`` checks alone on the ECO stage's layout of the new gate,
before and after the routed repair's slew margin. Run E20 is the
revision's whole sign-off run with ``--record`` on the layout of run E19,
in the project's checkout. Run H6 is the hand-off view check after the
views took sign-off's extraction, on the layouts that run R2 signed off.
Run R4 is ``make signoff`` from a clean clone of release 1.2; like runs
R1 and R2, its row gives the worst setup and hold of the two revisions.
Runs R5 and R6 are the revision's and the base's sign-off under the
release bars in the project's checkout, on the layouts of run R4, and run
H7 the hand-off view check over both revisions of the same layouts. Run
R7 recorded the base's figures again on the layout of run R4.
Runs F-X1 to F-T4 and E21 to E23 took decap cells and track fill into the
flow on the routed base of release 1.2. Run F-X1 extracted that layout
with and without its fill and gives no timing, and run F-M1 is sign-off's
drc check with Magic's full rules on it, which did not finish. Runs F-D1
and F-T1 give densities only. Runs F-T2 and F-T4 give sign-off's layout,
timing and deck checks alone, and run F-T3 the worst setup and hold at the
slow corner with the fill extracted as grounded metal. Runs E21 and E22
are the ECO's trials on the filled base, which went over the cell budget
or slow, and run E23 gives sign-off's logic, timing and deck checks on the
ECO that was kept. Run R8 is ``make signoff`` from a clean clone of
release 1.3's layout scripts; like run R4, its row gives the worst setup
and hold of the two revisions. Run H8 is the hand-off view check of both
revisions on the layouts of run R8, and runs R9 and R10 the revision's
and the base's sign-off under the release bars in the project's checkout,
on the same layouts. Runs R11 and R12 recorded the base's and the
revision's figures with ``--record`` on those layouts.
Run F-B1 computed the most fill that the kit's rules allow over the
spine and drew a trial fill on a copy of the routed base, which was not
timed and not taken into the flow.
Run D2 redid the fill of the base on the routed layout of release 1.0 and
gives sign-off's ``slack`` and ``drc`` checks alone. Run H3 gives the
worst setup and hold of the hand-off view check, on the views' own
extraction, over both revisions, both modes and three corners.
Runs W5, E24 to E28 and X1 to X6 give the slack of the ECO's own extraction
at the slow corner, and the routed bases of runs SB4 and SB5 that of the
routed repair's. SB6a is the first form of the base of run SB6, with 12
buffers an island. Run X7 gives sign-off's ``slack`` check alone on the
layout of run X6, rebuilt on a new machine. Run R13's DRC count is sign-off's 12 npc.2 markers.
Run E29 gives sign-off's ``slack``, ``electrical`` and ``frozen`` checks
alone on ``che-eco`` after the routed repair went to rounds. Runs SB7 to
SB9 are trial bases with larger islands, laid out in a worktree of their
own, and runs E30 to E32 and X8 to X10 give the ECO stage's own figures on
them at the slow corner; the log of run E30 was overwritten, and its row
keeps only its cell count in the record. Run X9s gives sign-off's
``equiv``, ``slack``, ``electrical`` and ``frozen`` checks alone on the
layout of run X9. Run X11 proved the routed metal-only netlist of run X6
equal to the revision's RTL.
Run R20 is ``make signoff`` from a clean clone of release 1.4; like runs
R1, R2 and R4, its row gives the worst setup and hold of its
configurations, here those of ``che-eco-metal``, which has not closed
(``che`` +0.298 ns and ``che-eco`` +0.296 ns). Runs R21 to R23 recorded
the figures of the three configurations with ``--record``, and runs R24
and R25 are the base's and the revision's sign-off under the release
bars, all in a clone of the same commit on the layouts of run R20. Run H9
gives the worst setup and hold of the hand-off view check over the three
configurations, and run F-M2 Magic's full rules on the base. Run X12
gives sign-off's ``slack``, ``electrical``, ``frozen`` and ``record``
checks alone on ``che-eco-metal`` with the rows keyed by check.
Runs M1 to M12 checked that the build stages are judged by the content of
their inputs. Runs M2, M5, M8, M10 and M12 ran no stage after every tracked
file was touched. Run M4 was stopped in the ECO layout, and run M7 shows the
fault that commit c04d7f7 fixed. Runs M6 and M7 give the worst setup and
hold of the hand-off view check on the base alone, built before the routed
repair stopped moving cells among the decaps, whose route stage ended at
-2.883 ns. Run M11 rebuilt both revisions after the merge, to the byte of
the DEFs of runs R8 and E23.
Runs X13 to X20 are sign-off's timing checks alone on the layout of
commit d40e49d while ``scan_en`` was timed in mode ``shift``. Runs B1 and
B2 are the bench on the RTL before and after release 1.5's pilot changes.
Runs L1 to L4 are trial layouts of release 1.5, and run L4s gives
sign-off's ``slack``, ``electrical`` and ``clocks`` checks alone on L4.
Run R26 is ``make signoff`` from a clean clone of commit 6724102; its row
gives the worst setup and hold of both configurations (``che`` +0.561 ns).
Run L5 is the trial layout of the gap test that summed every filter
output, stopped in the routed repair, and its area that of its synthesis.
Run L6 is the base of commit 68732da, and run L6s gives sign-off's
``slack``, ``electrical`` and ``clocks`` checks alone on it. Rows E36 to
E46 are the revision on the base of run L6. Its rows give sign-off's
checks alone, as the stage column names them, and the area of the
revision's synthesis. Runs E41 and E42 ran no sign-off check and are left
out of the table (``eco_isolation.rst``).
Run R27 is ``make signoff`` from a clean clone of commit 3f9f2c6, in which
the command refused ``--release`` and ``--record`` together; its row gives
the base's timing with the fill extracted, the only own step that failed
beside the window density. Run R28 is ``make signoff`` with ``--record``
from a clean clone of commit 264ebc5; its row gives the worst setup and
hold of both configurations (``che`` +0.213 ns). Runs R29 and R30 are the
sign-off command under the release bars on the layouts of run R28, and
run H10 the hand-off views of those layouts, whose row gives the worst of
both revisions.

Runs L7 and L8 give the worst setup and hold of the timing with the fill
extracted, and runs X21 to X25 change the fill or the gap cells of such a
layout and give the same figures. Run R31 is ``make signoff`` with
``--record`` from a clean clone of commit c04acc9, stopped after the base
failed the design check. Run R34 is ``make signoff`` with ``--record``
from a clean clone of commit 505796b; its row gives the worst setup and
hold of both configurations (``che`` +0.271 ns, ``che-eco`` +0.271 ns).
Runs R35 and R36 are the sign-off command under the release bars on the
layouts of run R34. Run F-X2 compares sign-off's extraction with and without fill, and run
H11 gives the hand-off views of the layouts of run R34.
