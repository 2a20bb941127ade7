.. ============================================================================
.. integration.rst   Notes for chip integration
.. ============================================================================

=================================
Sardine-CHE integration notes
=================================

1 Block
=======

The channel tracker is one flat hard block, ``che``, of 2276.64 by
1517.76 um in sky130hd, with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros inside. It sits between the FFT engine on its west side and the
demapper on its east side. The LLR bus from the bit deinterleaver to the
LDPC decoder enters at the north edge and leaves at the south edge through
two register stages on ``clk``. Signals use met1 to met4, and met5 holds
the block's supply straps.

The block ships in two revisions, the base design ``che`` and ``che-eco``.
The revision is a functional ECO on the routed base, so it keeps the
outline, pins, supply straps and constraints, and differs only inside
(section 9).

2 Views
=======

The hand-off views of a revision are written from its routed layout by
``make handoff``, which builds both revisions, or by ``make handoff-views
REVISION=che`` (or ``che-eco``) for one. They go to
``build/handoff/REVISION`` and are not kept in the repository. A revision
whose routed layout is missing fails the target. The following table lists
the views.

========================  ==================================================
File                      Content
========================  ==================================================
``che.gds``               routed layout with the SRAMs merged, each pin shape
                          also drawn on its metal layer, the same file that
                          the block's DRC and LVS read
``che.lef``               abstract: outline, pins, and every layer up to
                          met5 obstructed over the whole die
``che_CORNER.lib``        timing model of mode ``func`` at ss_100C_1v60,
                          tt_025C_1v80 and ff_n40C_1v95
``che_CORNER.spef``       parasitics at the same corners, with the kit's
                          maximum, nominal and minimum RC rules, extracted
                          as sign-off extracts them
``che.v``                 netlist without supply pins, taps and fillers
``che_pg.v``              netlist with supply pins and well taps
``sdc/``                  SDC of modes ``func`` and ``shift``, each complete
                          in one file
``che.pins``              edge, order, layer and position of every pin,
                          read back from the routed DEF
``views.txt``             result of the view check
========================  ==================================================

The sign-off corners are ss_100C_1v60 for setup and hold and ff_n40C_1v95
for hold. Each timing model is written in a session that loads only its
own corner, because with several corners loaded the fast model took the
slow clock-to-output delays and hid hold misses at the top. The models are
written from the mode's SDC without its ``set_driving_cell`` line, so that
the top's own drivers are not counted twice.

The GDS is the flow's final GDS, copied byte for byte. The flow draws the
pin shapes on their metal layers before the block's DRC and LVS, so the
file that ships is the file that was checked.

Each mode's SDC holds all of its constraints and sources no other file.
Its port budgets are plain values, counted from a register clock pin whose
arrival lies at the mean clock arrival of the registers (section 6). The
SDC states that mean and the pin's own arrival at each corner.

The view check reads every view back. It fails on a pin that is missing
from the abstract, a timing model, a netlist, the pin table or the DEF, on
a pin off the edge that the pin order and the specification, section 11,
give it, on a pin out of order, and on an abstract whose size differs from
the die. It then reads the netlist, each corner's SPEF and each mode's SDC
in a fresh timing session with only the kit's cell and SRAM views, and
fails when the SDC sources a file outside ``sdc/``, when reading it gives
a warning, or when the session does not time the block. It is seen to fail
on an abstract with ``scan_en`` moved to the south edge, on a timing model
without ``ring_sdo`` and on an SDC that sources a missing file.

3 Pins
======

The block has 377 signal pins and the two supply pins ``VPWR`` and
``VGND``. Each signal pin is a shape 2.0 um long from the edge, 0.3 um
wide on met3 and 0.28 um on met2. The following table
gives each edge's pins in order, from north to south on the west and east
edges and from west to east on the north and south edges.

=====  =====  =====  =========  =====================================================
Edge   Pins   Layer  Pitch um   Order
=====  =====  =====  =========  =====================================================
west   36     met3   2.72       ``clk``, ``rst_n``, ``fft_valid``, ``fft_sym_start``,
                                ``fft_branch``, ``fft_index[10:0]``, ``fft_re[9:0]``,
                                ``fft_im[9:0]``
east   44     met3   2.04       ``dmp_valid``, ``dmp_index[10:0]``, ``dmp_re[11:0]``,
                                ``dmp_im[11:0]``, ``dmp_csi[7:0]``
north  161    met2   1.84       ``scan_en``, ``scan_mode``, ``scan_in[i]`` and
                                ``scan_out[i]`` for i = 0 to 6, ``llr_in[135:0]``,
                                ``clk_ring``, ``rst_ring_n``, ``ring_sdi``,
                                ``ring_shift``, ``ring_update``, ``ring_capture``,
                                ``ring_sdo``, ``scan_in[7]``, ``scan_out[7]``
south  136    met2   1.84       ``llr_out[135:0]``
=====  =====  =====  =========  =====================================================

The west and east pins sit in the middle channel, around y = 760 um, and
the north and south pins over the logic spine, from x = 990 to 1285 um.
``llr_out[i]`` lies straight under ``llr_in[i]``, so the LLR bus keeps its
bit order and pitch through the block. ``che.pins`` gives every pin's
exact position.

4 Supply
========

The supply pins are the block's 113 met5 straps (55 ``VPWR`` and 58
``VGND``), 1.6 um wide, running east to west across the whole die and
exposed at both the west and east edges. They alternate ``VPWR`` and
``VGND`` every 13.6 um, and each macro row has four dedicated straps over
the SRAMs' supply stripes (specification, section 12). The SRAMs'
``vccd1`` and ``vssd1`` are tied to ``VPWR`` and ``VGND`` inside the block.

The chip's met5 straps land on the block's straps, either by running on
over them with the same net, width and height or by ending on them at the
west and east edges. The chip's met4 straps stop at the block's outline,
since the abstract obstructs met1 to met5 over the whole die.

The block's static IR limit is 3% per rail, counted from its met5 straps
with every strap fed along its whole length, each SRAM drawing 5 mW. Run
R34 read 0.015%. The chip must keep its own drop within the rest of its
budget, because the drops of the levels add. Power on the workload is
151.3 mW, 76.5 mW of it in the SRAMs (run R34), which rests on the SRAMs'
typical-only view and is an estimate.

5 Clocks, resets and crossings
==============================

The block has two clocks, asynchronous to each other in every mode. The
following table gives their ports and periods.

============  =====  ==========  ==========
Port          Edge   ``func``    ``shift``
============  =====  ==========  ==========
``clk``       west   12.152 ns   40 ns
``clk_ring``  north  40 ns       40 ns
============  =====  ==========  ==========

.. include:: integration_clocks.inc

The top declares ``clk`` and ``clk_ring`` asynchronous. The only signals
that cross between them are inside the block, through two-stage
synchronizers, and the models carry no arc between the clocks.

``rst_n`` and ``rst_ring_n`` are asserted asynchronously, at any time, and
released inside the block through a two-stage synchronizer on ``clk`` and
``clk_ring`` respectively. Each is bounded to one core period (12.152 ns)
from the port and has no hold check. In mode ``shift`` and in capture with
``scan_mode`` high, the reset ports act directly on the registers.

6 Port budgets
==============

The budgets that the neighbours keep to are those of *Sardine-CHE ports
and register ring*, section 1, counted from the mean clock arrival at the
block's registers. The top therefore balances its clock tree to the block's
insertion delay (section 5). In the block's own sign-off every input is
driven by ``sky130_fd_sc_hd__buf_4``, every output carries 15 fF and the
minimum delays are 0.

.. include:: integration_ports.inc

The models keep the shift-path arcs to ``scan_out``, because the model
writer leaves out exceptions given with ``-to``, and the top treats those
arcs as false in mode ``func``.

7 Scan
======

Every register is a scan flip-flop. The following table gives the eight
chains, with the lengths that the chain tracer of the scan-shift bench
(*Sardine-CHE verification*, section 8.1) read from the routed netlist of
the base (run R34). All 7,237 flip-flops are on a chain. The revision adds
5 flip-flops to the clock chains, inserted inside them, so its chain ends
do not change.

=======  ============  ===============  ================  ==========
Chain    Clock         In               Out               Flip-flops
=======  ============  ===============  ================  ==========
0        ``clk``       ``scan_in[0]``   ``scan_out[0]``   1,021
1 to 6   ``clk``       ``scan_in[i]``   ``scan_out[i]``   1,020
7        ``clk_ring``  ``scan_in[7]``   ``scan_out[7]``   96
=======  ============  ===============  ================  ==========

The modes are set by two ports, as the following table gives.

==========  ===========  =============  ======================================
Mode        ``scan_en``  ``scan_mode``  Use
==========  ===========  =============  ======================================
``func``    0            0              normal operation
``shift``   1            1              chains shift at 25 MHz on both clocks
capture     0            1              functional capture, resets direct
==========  ===========  =============  ======================================

The tester has 16 ns of the 40 ns shift period on each scan port.
``scan_en`` and ``scan_mode`` must be held low in normal operation. The
timing models are of mode ``func`` only, and mode ``shift`` is timed at the
block level by ``sdc/che_shift.sdc``.

8 Register ring
===============

The ring is a 52-bit chain on ``clk_ring``, shifted in from ``ring_sdi``
into bit 51 and out of bit 0 on ``ring_sdo``. Its protocol is given in
*Sardine-CHE ports and register ring*, section 2. The following table
gives its fields in both revisions, of which only bits 35:32 differ.

=========  ===================  ==================================  ==================================
Bits       Field                ``che``                             ``che-eco``
=========  ===================  ==================================  ==================================
0          ``enable``           configuration                       configuration
1          ``fft_size``         configuration                       configuration
4:2        ``pilot_pattern``    configuration                       configuration
16:5       ``l_data``           configuration                       configuration
17         ``closing``          configuration                       configuration
19:18      ``constellation``    configuration                       configuration
23:20      ``alpha``            configuration                       configuration
27:24      ``beta``             configuration                       configuration
31:28      ``csi_shift``        configuration                       configuration
35:32      ``reserved``         kept and read back, no function     erasure threshold, 0 skips no
                                                                    channel write
36         ``stream_error``     status                              status
37         ``lock_lost``        status                              status
38         ``locked``           status                              status
39         ``acquired``         status                              status
51:40      ``symbol``           status                              status
=========  ===================  ==================================  ==================================

Every field resets to 0. Software that leaves bits 35:32 at 0 sees the
same behaviour from both revisions.

9 Revisions
===========

``che-eco`` is a functional ECO on the final routed layout of ``che``. It
gates the channel write of a data carrier whose final soft decision lies
further than the threshold of bits 35:32 (L1 distance) from its slicer
point, so that an unreliable decision does not update the channel. The
change adds about 100 gates and five flip-flops on the update's
write-enable path, with at most 200 cells added or moved (specification,
section 13). The threshold runs through the existing ring, configurations
and capture register, so the revision has no new port or crossing.

A revision is chosen by taking all of its views together, from
``build/handoff/che`` or ``build/handoff/che-eco``. Both fit the same slot
and pin plan, so the chip floorplan does not change between them, but the GDS,
netlists, SPEF and timing models of one revision must not be mixed with
those of another.

The base of run R34 carries 1,300 spare cells in 82 islands, 9,454 um2 in
all, each island tied low through its own ``conb_1`` (specification,
section 15).
The following table gives where they stand. Their flip-flops are on no
scan chain and no clock tree.

==========  =======  ==================================================
Islands     Count    Place
==========  =======  ==================================================
background  46       over the spine on a pitch of about 126 by 138 um,
                     and along the middle channel every 220 um
patch       5        four in a block 100 to 165 um north of the decided
                     cells of the canceller, one at the write line
driver      14       beside every base driver of the erasure patch,
                     shared within 25 um
repeater    11       every 120 um along the patch's runs from the
                     threshold bits to the decided cells and on to the
                     write line
flop        6        beside registers of six leaves of the decision
                     path's gated clock, three flip-flops each
==========  =======  ==================================================

Both revisions are made before the base's masks are cut. The spares
serve a later change in the metal layers alone. The metal-only revision
``che-eco-metal`` ran on the base of commit d40e49d and has not closed
there (its slack and slew), and it is not built on the present base, so
it has no views.

10 Fill and density
===================

The block carries the kit's decap cells in every free gap of three sites
or more (37,644 cells, 1.36 nF between ``VPWR`` and ``VGND``), well taps
in the narrower gaps, and floating metal fill on the kit's fill layers
(datatype 28). On li1 and met1 to met4 the fill is bars along each
layer's routing tracks, at the kit's spacing from the block's wires and
one track further from the nets of the slowest paths. li1 fill lies only
outside the cell rows, 0.5 um from every cell, in bars three tracks wide.
met5 keeps bars between the supply straps, 1.6 um from them. The block
meets the kit's whole-die density limits on every metal layer.

The following table gives the lowest density of the kit's 700 um windows,
stepped by 70 um, over the spine and over the SRAMs, in run R34. The
windows over the spine are those centred between x = 884.82 um and
x = 1391.50 um. The others take in an SRAM column for most of their area.

=========  ========  ============  ============
Layer      Minimum   Spine         SRAMs
=========  ========  ============  ============
diff       33%       27.0%         11.9%
li1        35%       41.7%         24.9%
met1       35%       38.8%         26.4%
met2       35%       38.3%         26.8%
met3       35%       32.9%         9.1%
met4       35%       23.6%         5.9%
met5       45%       58.0%         56.9%
=========  ========  ============  ============

No window passes its maximum. Over the SRAMs the macro itself is at about
18%, 21%, 21%, 5% and 2% on li1 to met4 and takes no fill under its
obstruction, so those windows need density from the macro's own
allowance or from chip-level handling of the macro area. The chip level
must not fill over the block again. Windows that straddle the block's
outline need the chip's fill around it.

The spine is 506.68 um wide, so every window centred over it also takes
in 193 to 325 um of SRAM columns across its width, and the SRAM
footprints cover 23.3% to 45.1% of the window's area. The macro is nearly
empty on met3 and met4 and sparse on diffusion, and that part of the
window keeps those three layers under their minimum in 50, 7 and 79 of
the 91 windows. Over the rest of each window every layer meets its
minimum, and met3 and met4 keep at least 18.5 and 4.5 points of margin.
The following table gives the lowest and highest density of the 91 spine
windows, over the whole window and over the part outside the SRAM
footprints. The figures were measured by ``scripts/density.py``, with the
arguments of ``make final-density``, on the final GDS of run R34, built
from commit 505796b.

=========  =========  ================  =================
Layer      Minimum    Whole window      Outside the SRAMs
=========  =========  ================  =================
diff       33%        27.0% to 34.5%    39.2% to 42.4%
poly       none       24.6% to 30.0%    31.3% to 36.8%
li1        35%        41.7% to 48.9%    57.1% to 60.3%
met1       35%        38.8% to 43.6%    50.5% to 51.3%
met2       35%        38.3% to 44.6%    50.1% to 53.1%
met3       35%        32.9% to 45.6%    53.5% to 58.2%
met4       35%        23.6% to 35.9%    39.5% to 47.1%
met5       45%        58.0% to 59.4%    58.2% to 59.7%
=========  =========  ================  =================

The revision ``che-eco`` of run R34 gives the same figures within 0.6
points, with diffusion, met3 and met4 at least 39.3%, 53.4% and 39.2%
outside the SRAMs. The spine windows therefore need density in the SRAM
area inside them, from the same chip-level handling of the macro areas
as the windows over the SRAMs.
Note that li1 outside the SRAMs passes 60% in 6 spine windows, so li1
added over the macros of those windows must stay well below the maximum.

Sign-off's extraction leaves fill out, as does the views' SPEF, which is
sign-off's. With the fill extracted as grounded metal the worst setup of
the base at the slow corner is +0.033 ns against sign-off's +0.271 ns
(run R34), and the worst hold at the fast corner +0.096 ns against
sign-off's +0.104 ns. Floating fill costs less than that. The views'
timing models therefore do not include the fill.

11 Estimates and open points
============================

The following points rest on estimates or were not checked.

* The SRAMs have typical-corner Liberty only, which every timing model
  uses at every corner with 10% derates. Every SRAM timing figure in the
  models is therefore an estimate, as is the power figure.
* The timing models are of mode ``func`` only. The model writer left out
  the exceptions given with ``-to`` (the false paths to ``scan_out``), so
  those arcs are tighter than the block's own constraints.
* The view check covers pins, edges, order and outline, and times each
  mode on the views' SPEF. In run H11 that SPEF differed from the one that
  sign-off extracted in run R34 only in its date line, at every corner and
  for both configurations. The check gave the worst setup in mode
  ``func`` at the slow corner as +0.270 ns for ``che`` and +0.270 ns for
  ``che-eco``, against sign-off's +0.271 ns and +0.271 ns. The rest
  comes from the timer of the views' sessions. Before run H6 the views'
  own extraction read 11% more capacitance and was pessimistic by up to
  0.28 ns (run H5).
* The GDS of each configuration is the one that sign-off's DRC and LVS
  read in the clean build of release 1.6 (run R34).
* The abstract's antenna figures are the writer's and were not checked
  against a top.
* The chip's drop on its own grid up to the block's straps was not
  analysed.
* The hand-off SDC names one reference pin for each clock at every
  corner, where sign-off takes the register nearest the mean at each
  corner on its own. In run H6 the pin of ``clk`` lay 1 to 2 ps before
  the mean at the slow and fast corners and 3 to 4 ps after it at the
  typical corner, and the pin of ``clk_ring`` within 1 ps. Port paths can
  differ from sign-off's by that much, and were not compared path by path.
* The timing figures of sections 5 and 6 were read from the views of run
  H11 (the layouts of run R34) by ``make integration-figures``. The
  metal-only revision is not built on this base and has no views.
