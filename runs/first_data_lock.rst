.. ============================================================================
.. first_data_lock.rst   Runs B4, B5, L7, L8, X21 to X25, E47 to E49, R31
.. ============================================================================

=================================================================
Runs B4, B5, L7, L8, X21 to X25, E47 to E49 and R31: lock check
=================================================================

1 Fault
=======

The lock check of release 1.5 dropped a held lock at every data symbol
whose verdict showed the P2 grid. A data symbol shows it by chance when
its pilot correlations line up, about twice in 10,000 1K data symbols on
the model tests' three-path channel at 30 dB, which at about 7,000 1K
symbols a second dropped the lock about once a second. Each drop lost the
cells of the rest of the frame and of the next one. The search took the
same verdict and locked after a single grid symbol, so a chance grid while
searching locked the block at a wrong position until the next P2 symbols.

2 Mend
======

A lost symbol start makes ``l`` lag the stream, so the symbols that the
block takes as its last P2 symbols are data symbols, and the P2 check
finds the slip there. Checking every data symbol adds only the cases
where the block leads the stream. With a frame-closing symbol that shows
the grid, a lead of one symbol passes every P2 check, and the stream's
last P2 symbol falls at ``l = N_P2`` in every frame. A host frame length
that is a multiple of the stream's puts whole runs of P2 symbols on the
block's data symbols.

The first mend (commit ec94a5c) read only the first data symbol and
dropped the lock at its second grid running. Section 8 of the design
review shows that it still dropped by chance 0.15 to 0.34 times an hour
in 1K PP1 at the shortest frame, and missed the multiple frame length.
The second (commit 8246a0b) drops at the third grid running on the first
data symbol, or at the fourth on data symbols running, and the search
needs two grid symbols (specification sections 5.5 and 5.6). It adds
six flip-flops to release 1.5. Over 320,000 first data symbols of 1K PP1
on three paths the largest correlation figure was 1.209 ``B`` and the
chance of a grid 3.2e-4, which gives 5.0e-5 chance drops an hour at the
shortest frame (``model/grid_rates.py --parts chance``).

3 Bench, runs B4 and B5
=======================

Run B4 ran the bench of commit 28ad534 in the simulator at 1, 2 and 3
taps on the RTL of commit ec94a5c, and run B5 the bench of commit
505796b on the RTL of commit 8246a0b. Each passed every run at each tap
count and on the revision's RTL with its vectors. The following table
gives the first miss of each run that fails on an earlier lock check in
run B5.

==================  ===========  ============================================
Run                 Lock check   First miss
==================  ===========  ============================================
``chance_grid``     8156eaf      ring read 2 after burst 2 reads the block
                                 locked after the lone chance grid while
                                 searching
``stream_errors``   8156eaf      ring read 31 after burst 191 (the slip
                                 drops the lock four symbols later)
``lock``            8156eaf      ring read 13 after burst 84
``lock``            ec94a5c      ring read 14 after burst 103, the second
                                 grid at ``l = N_P2`` of the early lock
==================  ===========  ============================================

The two new runs first stood as ``chance_grid`` and ``early_lock`` beside
the twelve runs. Sign-off's design check allows twelve runs (run R31),
so ``early_lock`` now follows ``lock`` and the frame sequence follows
``config_update``, each after a core and a ring reset, with every other
run's vectors unchanged byte for byte.

4 Layout and fill, runs L7, L8 and X21 to X25
=============================================

Run L7 laid out the RTL of commit ec94a5c with the flow of release 1.5.
Its placement differs from that of run R28, and the flow's worst setup
slack at the fill stage was +0.338 ns against +0.049 ns, so 1,224 nets of
90 endpoints kept free tracks from the fill against 3,174 nets of 297.
The window density was still worse than that of run R26 on several
layers. Runs X21 to X23 changed only the track fill on the same routed
database, one cause at a time.

* X21: nets of slow paths keep one free track instead of two. It gained
  two or three windows on met1 to met3.
* X22: clock wires keep no free track either. The clock tree's wires run
  through every part of the spine on met1 to met4, and this gained the
  most, 7 to 10 windows on met1 and met2 over the SRAMs and 5 on met3
  over the spine.
* X23: li1 bars span three tracks. li1 fill can lie only in the macro
  halos, the channels and the margins, because it stays 0.5 um clear of
  the cells, so wider bars there raise the li1 of the windows over the
  SRAMs.

Run L8 laid out the RTL of commit 8246a0b with the fill of run X23. Its
lowest spine window on diffusion fell to 26.7%, under run R26's 26.9%.
In that window (560, 0) the rows cover only the spine, the SRAMs cover
29.9% and the halos, the middle channel and the margin 18.2% without a
cell, and the one- and two-site gaps between cells held plain fillers
without diffusion on 1.7% of it. Run X24 put well taps in those gaps
(commit c04acc9), which carry tap diffusion and li1. Run R31 showed that
the first form of that change also took 19 of the 13,400 taps of the tap
rows as gap taps. Run X25 (commit 30ce5ca) tells them apart by name and
keeps all 13,400.

The following table gives the windows under the minimum and the lowest
window of each layer that failed in run R26, R28 or L7.

=============  ============  ============  ============  ============  ============
Layer          Run R26       Run R28       Run L7        Run X23       Run X25
=============  ============  ============  ============  ============  ============
Spine diff     71, 26.9%     82, 26.3%     64, 27.0%     64, 27.0%     50, 27.0%
Spine met3     15, 30.9%     70, 24.8%     17, 31.2%     11, 32.0%     7, 32.9%
Spine met4     91, 23.5%     73, 23.1%     91, 23.3%     89, 23.7%     79, 23.6%
SRAM li1       130, 24.2%    133, 24.2%    135, 24.2%    125, 24.9%    121, 24.9%
SRAM met1      171, 26.4%    178, 26.4%    175, 26.5%    166, 26.5%    166, 26.4%
SRAM met2      158, 26.6%    172, 26.8%    163, 26.8%    153, 26.8%    152, 26.8%
SRAM met3      221, 9.0%     221, 8.8%     221, 8.9%     221, 9.0%     221, 9.1%
SRAM met4      221, 5.6%     221, 6.0%     221, 5.8%     221, 5.9%     221, 5.9%
=============  ============  ============  ============  ============  ============

li1, met1, met2 and met5 meet their limits in every spine window in each
run, and diffusion stays under its minimum in all 221 windows over the
SRAMs at 11.9%. Run X25 gives the layout of the release. The margins
over run R26 are small on spine diffusion (0.1 point) and on met1 and
met3 over the SRAMs (none and 0.1 point), so a change of the placement
can undo them.

The following table gives the timing with the fill extracted.

==========  ===============  ===============  ===============  ===============
Session     Run L7           Run X23          Run L8           Run X25
==========  ===============  ===============  ===============  ===============
slow_func   +0.249, 0.427    +0.206, 0.358    +0.035, 0.401    +0.033, 0.401
slow_shift  +7.018, 0.489    +6.995, 0.459    +5.976, 0.419    +5.979, 0.420
fast_func   +4.259, 0.118    +4.274, 0.105    +4.240, 0.096    +4.240, 0.096
fast_shift  +10.356, 0.118   +10.350, 0.112   +10.034, 0.096   +10.035, 0.096
==========  ===============  ===============  ===============  ===============

Each cell gives setup and hold in ns. The setup of layouts L8 and X25 is
thin because their base is: the flow's own report on the routed base
without fill reads +0.02 ns in run X25, against +0.22 ns in run X23, and
2,169 nets of 205 endpoints keep a free track. The fill check passed on
li1 to met4 in runs X23 and X25.

5 Revision, runs E47 to E49
===========================

``make eco-layout`` added 183 cells and moved none on run L7 (run E47)
and on run X23 (run E48), and 167 cells with 2 antenna diodes on run X25
(run E49), within the 200 of the budget. On run E49 the revision keeps
all 13,400 tap-row taps, and its windows are within one window and 0.1
point of the base's on every layer.

6 Run R31
=========

Run R31 was ``make signoff`` with ``--record`` from a clean clone of
commit c04acc9. Its base layout equalled run X24 in every density figure.
Sign-off failed the base on one item, and the run was stopped before the
revision:

::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/runs: 14 runs (at most 12)
    SIGNOFF FAIL che (not signed off): 28 passed; failed: design

Every other check passed, with +0.271 ns of setup and +0.104 ns of hold.
Its layout also showed the 19 missing tap-row taps of section 4, which
sign-off's placement check did not flag, since gap taps stood near each
place.
