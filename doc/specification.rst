.. ============================================================================
.. specification.rst   Channel tracker specification
.. ============================================================================

=========================================
Sardine-CHE channel tracker specification
=========================================

1 Design
========

The channel tracker (level and top module ``che``) follows the channel of
every active carrier in the 1K and 2K modes of a two-antenna DVB-T2
receiver. It serves both branches of the diversity front end. Each symbol
arrives from the FFT engine as one burst of carrier pairs, one branch sample
per cycle. For each carrier the block reads the stored channel and slope of
both branches, predicts this symbol's channel, combines both branches by
maximum-ratio combining, cancels the inter-carrier interference (ICI) of its
neighbours, slices a 6-bit decision, sends the equalized cell and its CSI
weight to the demapper, and writes the updated channel and slope back.
Larger FFT sizes bypass the block, which is then disabled and idle.

The block runs on ``clk`` at 82.29 MHz (12.152 ns, nine times the 64/7 MHz
sample rate). Its configuration is written and read over a serial register
ring on ``clk_ring`` at 25 MHz, asynchronous to ``clk``. A 136-bit bus of
the demapper and LDPC decoder crosses the block from north to south through
two register stages and has no other relation to it.

The block holds eight SRAM macros ``sky130_sram_2kbyte_1rw1r_32x512_8``,
four for each branch. It is implemented in sky130hd and timed at the corners
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

All arithmetic below is exact integer arithmetic in two's complement, and
the reference model in ``model/`` computes every output bit of the block
from the same definitions. Where a figure of the DVB-T2 standard (ETSI EN 302
755, *Frame structure channel coding and modulation for a second generation
digital terrestrial television broadcasting system*) is used, its section
is given. Section 5.8 says where the standard's figures were taken from.

2 Notation
==========

The following operators are used in the arithmetic definitions.

=====================  ==========================================================
Operator               Meaning
=====================  ==========================================================
``a >> s``             arithmetic shift right (rounds towards minus infinity)
``rnd(a, s)``          ``(a + 2**(s-1)) >> s`` for ``s > 0``, and ``a`` for ``s = 0``
``sat(a, w)``          ``a`` clamped to ``[-2**(w-1), 2**(w-1)-1]``
``usat(a, w)``         ``a`` clamped to ``[0, 2**w-1]``
``conj(a)``            complex conjugate
``a * b`` (complex)    ``(ar*br - ai*bi, ar*bi + ai*br)``, exact
``bitlen(a)``          number of bits of the unsigned integer ``a`` (``bitlen(1) = 1``)
=====================  ==========================================================

A complex value ``a`` has the parts ``ar`` and ``ai``. Every operator on a
complex value acts on both parts alike unless said otherwise.

3 Data formats
==============

The stored and streamed quantities have the following formats.

=================  =======  ====================================  ===========================
Quantity           Width    Scale                                 Where
=================  =======  ====================================  ===========================
Sample ``Y``       2 x 10   1.0 = 128                             ``fft_re``, ``fft_im``
Channel ``H``      2 x 10   1.0 = 128                             memory word [31:12]
Slope ``S``        2 x 6    one step = 2 channel LSB per symbol   memory word [11:0]
Prediction ``P``   2 x 10   1.0 = 128                             internal
Cell ``X``         2 x 12   one grid unit = 64                    ``dmp_re``, ``dmp_im``
CSI weight         8        ``E >> csi_shift``                    ``dmp_csi``
Decision ``D``     2 x 3    odd level -7 to 7, code (D + 7) / 2   internal
=================  =======  ====================================  ===========================

A grid unit is the spacing of a constellation's levels divided by two, so
the points of every constellation lie on the odd integers of the grid. The
constellation scale ``A_c`` is ``1/sqrt(2)`` for QPSK, ``1/sqrt(10)`` for
16-QAM and ``1/sqrt(42)`` for 64-QAM, and a point with levels ``(dr, di)``
has the unit-power value ``A_c * (dr + j di)``.

The memory word of carrier ``k`` is ``{Hr, Hi, Sr, Si}``, with ``Hr`` in
bits 31:22, ``Hi`` in 21:12, ``Sr`` in 11:6 and ``Si`` in 5:0.

4 Carrier processing
====================

4.1 Prediction
--------------

For each branch ``b``, the stored word of carrier ``k`` gives ``H_b`` and
``S_b``, and the prediction is::

    P_b = sat(H_b + 2*S_b, 10)

4.2 Combining and CSI
---------------------

The branch products are summed, and the combined energy gives the CSI
weight::

    Z = conj(P_0) * Y_0 + conj(P_1) * Y_1          (each part fits 22 bits)
    E = P_0r**2 + P_0i**2 + P_1r**2 + P_1i**2      (unsigned, fits 21 bits)
    csi = usat(E >> csi_shift, 8)

4.3 Reciprocal and equalization
-------------------------------

The reciprocal of ``E`` is a normalized mantissa from a table and an
exponent. For ``E > 0``::

    n   = bitlen(E) - 1
    m8  = E >> (n - 7)            if n >= 7, else E << (7 - n)      (128 to 255)
    RT  = (2**17 + m8) // (2*m8)                                    (257 to 512)
    Rc  = (RT * K_c + 8) >> 4                                       (unsigned 16 bits)
    t   = n - 9
    Zn  = sat(rnd(Z, t), 14)      if t > 0, else sat(Z << (-t), 14)
    X   = sat(rnd(Zn * Rc, 16), 12)

``RT`` is a 128-entry table indexed by ``m8 - 128``. ``K_c`` is the
constellation constant of the following table.

=============  ===========
Constellation  ``K_c``
=============  ===========
QPSK           362
16-QAM         810
64-QAM         1659
=============  ===========

For ``E = 0``, ``X``, ``RT`` and every ICI coefficient of the carrier are 0.

4.4 Slicer
----------

A cell ``X`` is sliced on each axis to the nearest odd level within the
constellation's largest level ``M`` (1 for QPSK, 3 for 16-QAM, 7 for
64-QAM)::

    D = min(max(2*(X >> 7) + 1, -M), M)

The tentative decision ``Dt`` is the slice of ``X``. The final decision
``Df`` is the slice of the cancelled cell ``Xc`` of section 4.5.

4.5 ICI cancellation
--------------------

Each carrier ``k`` is cancelled against its neighbours ``j = k + d`` for
``d`` in ``-N`` to ``-1`` and ``1`` to ``N``, with ``N = ICI_TAPS`` (1 to
3). The block is built with one tap per side. Two were planned for a
block of about 38,000 instances. With the eight-pilot P2 interpolator of
section 4.8 and the shared update unit of section 7.1 the synthesized
netlist has 35,454 instances at one tap, 42,425 at two and 49,471 at
three (run S3). One tap is nearest the planned size, and it is also the
only count whose cells (368,431 um2, against 438,078 at two taps) fit the
die area goal of section 11. The planned size is therefore about 35,500
instances. The leakage coefficient of offset ``d`` is
``L_d = -j * sign(d) * c_|d| / 256`` with the following magnitudes, which
follow ``1/(2 pi |d|)`` for a channel that changes linearly over a symbol.

======  ======
``d``   ``c``
======  ======
1       40
2       20
3       13
======  ======

For each offset, the coefficient of carrier ``k`` is::

    W_d = conj(P_0[k]) * (2*S_0[j]) + conj(P_1[k]) * (2*S_1[j])
    Q_dr = sat(rnd( sign(d) * c_|d| * RT[k] * W_di, n[k] + 7), 16)
    Q_di = sat(rnd(-sign(d) * c_|d| * RT[k] * W_dr, n[k] + 7), 16)

``RT[k]`` and ``n[k]`` are those of section 4.3 for carrier ``k``. The
neighbour's value ``V_d`` is counted in sixteenths of a grid unit:

* ``0`` where ``j < 0`` or ``j > Kmax``, or where carrier ``j`` of the
  symbol was dropped by a stream error or never arrived because the next
  symbol start cut the symbol;
* the pilot value ``(s * PG, 0)`` where ``j`` is a pilot (section 5.4);
* ``0`` where ``j`` is a non-pilot carrier of a P2 symbol;
* ``16 * Df[j]`` where ``j < k``, and ``16 * Dt[j]`` where ``j > k``, for a
  non-pilot carrier of a data or frame-closing symbol.

The cancelled cell is then::

    T_d = Q_d * V_d                                 (complex, exact)
    Xc  = sat(rnd(256*X - sum_d T_d, 8), 12)

The final decision of carrier ``k - 1`` enters the cancellation of carrier
``k``, so the final decisions form a recursion over the carriers of a
symbol. The sum is exact, so the order in which the terms are added does
not change ``Xc``.

4.6 Output
----------

Each non-pilot carrier of a sending symbol (section 6.4) gives one cell on
the demapper port, ``dmp_re = Xcr``, ``dmp_im = Xci``, ``dmp_csi = csi`` and
``dmp_index = k``, with ``dmp_valid`` high for one cycle. Pilot carriers and
symbols that are not sent leave ``dmp_valid`` low. While ``dmp_valid`` is low
``dmp_re``, ``dmp_im``, ``dmp_csi`` and ``dmp_index`` are 0.

4.7 Update in data and frame-closing symbols
--------------------------------------------

Each carrier of a data or frame-closing symbol that is written (section 6.4)
is updated per branch against a reference point ``x``, which is the pilot
value for a pilot and the final decision ``Df`` otherwise. The reference
gives the remodulation value ``XV`` and the weight ``WV`` of the following
table.

===========  =====================================  ======================================
Reference    ``XV`` (complex)                       ``WV`` (complex)
===========  =====================================  ======================================
Data point   ``(LV_c(dr), LV_c(di))``               ``conj(XV)``
Pilot        ``(s * PV, 0)``                        ``(s * PW, 0)``
===========  =====================================  ======================================

``LV_c(D)`` is ``round(128 * A_c * D)``, odd in ``D``, and ``PV`` and ``PW``
are given per pilot kind in section 5.4. The update is::

    e_b   = 128*Y_b - P_b * XV                       (complex, exact)
    g_b   = e_b * WV                                 (complex, exact)
    g16_b = sat(rnd(g_b, 8), 16)
    H'_b  = sat(P_b + rnd(alpha * g16_b, 10), 10)
    S'_b  = sat(S_b + rnd(beta * g16_b, 13), 6)

``alpha`` and ``beta`` are the 4-bit ring fields. ``H'_b`` and ``S'_b``
form the word written back to the carrier's address.

The level table ``LV_c`` is as follows.

=============  ======  ======  ======  ======
Constellation  D = 1   D = 3   D = 5   D = 7
=============  ======  ======  ======  ======
QPSK           91      (272)   (453)   (634)
16-QAM         40      121     202     (283)
64-QAM         20      59      99      138
=============  ======  ======  ======  ======

Entries in parentheses lie outside the constellation and are never used.

4.8 Update in P2 symbols
------------------------

In P2 symbols every carrier is updated from the P2 pilots, never from a
decision, because the non-pilot cells of P2 symbols carry L1 signalling in
another modulation. The pilot estimate of a P2 pilot ``k = 3m`` in branch
``b`` is::

    Hp_b[3m] = sat(rnd(Y_b[3m] * (s * PW_P2), 7), 10)

For ``r = 0`` the estimate is ``Hi_b[k] = Hp_b[k]``. A carrier
``k = 3m + r`` with ``r`` = 1 or 2 is interpolated from a window of eight
pilot estimates, which serves every path delay from 0 to a quarter of the
useful symbol time ``Tu``, the longest guard interval. With
``M = Kmax/3`` (284 in 1K and 568 in 2K) the window starts at pilot
``3p`` and the carrier has the position ``j`` in it::

    p = min(max(m - 3, 0), M - 7)
    j = m - p                                                   (0 to 6)
    Hi_b[k] = sat(rnd(sum_{i=0..7} C_r,j,i * Hp_b[3*(p+i)], 8), 10)

Away from the band edges ``j = 3``, and the window holds four pilots on
each side of the carrier. For ``m`` up to 2 and from ``M - 3`` on, the
window is shifted inwards, so it never reaches below pilot 0 or above
pilot ``Kmax``, and ``j`` selects the weight set for the carrier's place
in it. A carrier whose window holds a pilot that its own symbol did not
bring, because a stream error or the next symbol start cut the symbol
short, is not written, and its word stays as it was.

Each branch keeps the last 15 P2 pilot estimates in a history, from
which the carrier's window is read in cycle 45 (section 7.1). In a stream with the normal gaps a window needs at most
11 entries, and a P2 symbol followed by another at no gap needs 15. A
carrier whose window, or a pilot whose own estimate, has already left the
history when it is read is not written either. Only a chain of P2 symbols
cut after a few pairs each can cause that, and the reference model does
not model the history, so no test covers it.

The weights ``C`` are complex and count in 1/256. Each set for ``r = 1``
is the least-squares fit, rounded, for the carrier ``x = 3j + 1`` carriers
above the window's first pilot, over single paths with the delays
``tau_n = n/1024`` of ``Tu`` for ``n`` = 0 to 256, weighted equally and
without regularization, and held exact at both ends of that range::

    minimize over c   sum_n |exp(-j 2 pi x tau_n) - sum_i c_i exp(-j 2 pi 3 i tau_n)|**2
    subject to        the same sum exact at tau = 0 and tau = 1/4
    C_1,j,i = (round(256 * Re c_i), round(256 * Im c_i))        (halves away from zero)

An unconstrained fit has its largest error at the ends of the range, and
one end is the flat channel, where it biased the edge carriers enough to
turn 64-QAM decisions without noise.

The sets for ``r = 2`` are those for ``r = 1`` at the mirrored position,
reversed and conjugated::

    C_2,j,i = conj(C_1,6-j,7-i)

A carrier mirrored about the window's centre sees the conjugate phase
ramp, so the direct fit for ``r = 2`` gives exactly these sets.
``model/p2_weights.py`` makes the fit, checks that symmetry and writes the
following table of ``C_1,j,i``. The table, not the fit, defines the
weights.

.. generated by model/p2_weights.py, do not edit

==========  ============  ============  ============  ============  ============  ============  ============  ============
``j``       ``i = 0``     ``i = 1``     ``i = 2``     ``i = 3``     ``i = 4``     ``i = 5``     ``i = 6``     ``i = 7``
==========  ============  ============  ============  ============  ============  ============  ============  ============
0           (115, -115)   (0, 157)      (65, 65)      (73, 0)       (41, -41)     (0, -45)      (-22, -22)    (-17, 0)
1           (25, 0)       (131, -131)   (0, 131)      (45, 45)      (42, 0)       (20, -20)     (0, -18)      (-7, -7)
2           (8, 8)        (36, 0)       (140, -140)   (0, 116)      (34, 34)      (27, 0)       (11, -11)     (0, -7)
3           (0, 8)        (14, 14)      (46, 0)       (147, -147)   (0, 105)      (26, 26)      (18, 0)       (5, -5)
4           (-5, 5)       (0, 16)       (20, 20)      (56, 0)       (155, -155)   (0, 94)       (20, 20)      (10, 0)
5           (-8, 0)       (-12, 12)     (0, 27)       (30, 30)      (69, 0)       (164, -164)   (0, 83)       (13, 13)
6           (-9, -9)      (-24, 0)      (-26, 26)     (0, 49)       (46, 46)      (91, 0)       (178, -178)   (0, 67)
==========  ============  ============  ============  ============  ============  ============  ============  ============

.. end of the generated table

Every weight has the form ``a * u`` with a real ``a`` of 9 bits with sign
and ``u`` one of (1, -1), (0, 1), (1, 1) and (1, 0), chosen by
``(i - j) mod 4`` in that order, and the generator checks this. The worst
error of a single path over delays from 0 to ``Tu/4`` is given in the
following table, as a fraction of the path's power
(``model/p2_weights.py --report``). Two paths of equal power can add up
to 3 dB to it at the worst relative phase.

=======  ========  ========  ========  ========  ========  ========  ========
``r``    ``j=0``   ``j=1``   ``j=2``   ``j=3``   ``j=4``   ``j=5``   ``j=6``
=======  ========  ========  ========  ========  ========  ========  ========
1        -17.2 dB  -24.4 dB  -26.9 dB  -28.0 dB  -28.2 dB  -24.7 dB  -20.1 dB
2        -20.1 dB  -24.7 dB  -28.2 dB  -28.0 dB  -26.9 dB  -24.4 dB  -17.2 dB
=======  ========  ========  ========  ========  ========  ========  ========

The delay range assumes that the FFT window places every path between 0
and ``Tu/4`` after its start. A path ahead of the window is outside the
range, and the edge carriers suffer first (a single path at ``-Tu/128``
gives -13.1 dB at ``j = 0`` and -22.8 dB at ``j = 3``).

In the acquisition symbol (section 6.3) the word written is ``H' = Hi`` and
``S' = 0``. In every later P2 symbol the residual is used in the
alpha-beta recursion::

    g16_b = sat(64 * (Hi_b[k] - P_b), 16)
    H'_b  = sat(P_b + rnd(alpha * g16_b, 10), 10)
    S'_b  = sat(S_b + rnd(beta * g16_b, 13), 6)

Because every frame's P2 symbols correct every carrier, a carrier whose
estimate has slipped by a quarter turn in a deep fade is pulled back within
the next frame when ``alpha`` is 2 or more. With ``alpha`` at 0 the P2
symbols do not correct the channel. With ``alpha`` at 1 and ``beta`` at 0
about 56 degrees remain after the 8 P2 symbols of a 2K frame, and about 29
degrees after the 16 of a 1K frame.

5 Pilots
========

5.1 Sizes
---------

The FFT size sets the number of carriers and of P2 symbols (EN 302 755,
sections 9.5 and 9.2.5).

==========  ========  ===========  ====================
FFT size    ``Kmax``  Carriers     P2 symbols ``N_P2``
==========  ========  ===========  ====================
1K          852       853          16
2K          1704      1705         8
==========  ========  ===========  ====================

A T2 frame holds ``N_P2`` P2 symbols, ``L_DATA`` data symbols (ring field
``l_data``) and, where the ring field ``closing`` is set, one frame-closing
symbol. The symbol index ``l`` counts from 0 at the first P2 symbol.

5.2 Reference sequence
----------------------

The pilot reference of carrier ``k`` in symbol ``l`` is
``r = w_k xor pn_l``, and a pilot's sign is ``s = 1 - 2*r`` (EN 302 755,
section 9.2.2). ``w_k`` is the output of an 11-bit shift register with
taps for ``x**11 + x**2 + 1``, set to all ones at carrier 0 of each symbol
and advanced once per carrier::

    w_k = reg[10];  next reg = {reg[9:0], reg[10] xor reg[8]}

``pn_l`` is chip ``l`` of the standard's frame sequence of 2624 chips, with
chip 0 at the first P2 symbol. The following hexadecimal digits give the
chips in order, most significant bit first, so ``pn_0`` to ``pn_7`` are
0, 1, 0, 0, 1, 1, 0 and 1::

    4DC2AF7B D8C3C9A1 E76C9A09 0AF1C311 4F07FCA2 808E9462 E9AD7B71 2D6F4AC8
    A59BB069 CC50BF11 49927E6B B1C9FC8C 18BB949B 30CD09DD D749E704 F57B41DE
    C7E7B176 E12C5657 432B51B0 B812DF0E 14887E24 D80C97F0 9374AD76 270E58FE
    1774B278 1D8D3821 E393F2EA 0FFD4D24 DE20C05D 0BA1703D 10E52D61 E013D837
    AA62D007 CC2FD76D 23A3E125 BDE8A9A7 C02A98B7 0251C556 F6341EBD ECB801AA
    D5D9FB8C BEA80BB6 19096527 A8C475B3 D8DB28AF 8543A00E C3480DFF 1E2CDA9F
    985B523B 879007AA 5D0CE58D 21B18631 006617F6 F769EB94 7F924EA5 161EC2C0
    488B63ED 7993BA8E F4E552FA 32FC3F1B DB199239 02BCBBE5 DDABB824 126E0845
    9CA6CFA0 267E5294 A98C6325 69791E60 EF659AEE 9518CDF0 8D878336 90C1B791
    83ED127E 53360CD8 6514859A 28B5494F 51AA4882 419A25A2 D01A5F47 AA27301E
    79A5370C CB3E197F

The sequence covers the longest frame of the standard. The ring's fields
allow longer frames (up to ``16 + 4095 + 1`` symbols), and in those the
block takes ``pn_l`` as 0 for ``l`` of 2624 and more.

5.3 Pilot positions
-------------------

The pilot pattern ``PP1`` to ``PP8`` gives the separations ``Dx`` and
``Dy`` of the scattered pilots (EN 302 755, section 9.2.3).

=======  =====  =====  =========
Pattern  Dx     Dy     ``A_SP``
=======  =====  =====  =========
PP1      3      4      4/3
PP2      6      2      4/3
PP3      6      4      7/4
PP4      12     2      7/4
PP5      12     4      7/3
PP6      24     2      7/3
PP7      24     4      7/3
PP8      6      16     7/3
=======  =====  =====  =========

A carrier is a pilot by the first rule of its symbol's kind that applies.

=================  ===================================================  ==========
Symbol             Pilot rule, in order                                 Kind
=================  ===================================================  ==========
P2                 ``k mod 3 = 0``                                      P2
Data               ``k mod (Dx*Dy) = Dx * (l mod Dy)``                  scattered
Data               ``k = 0`` or ``k = Kmax``                            edge
Data               ``k`` in the continual-pilot table below             continual
Frame-closing      ``k mod Dx = 0``, or ``k = 0``, or ``k = Kmax``      closing
Frame-closing      ``k = Kmax - 1`` in 1K with PP4 or PP5, 2K with PP7  closing
=================  ===================================================  ==========

The frame-closing symbol has no continual pilots (EN 302 755, section
9.2.7). The continual pilots depend on the FFT size and the pattern. The
standard lists them for the largest FFT size, and in 1K and 2K each listed
position is taken modulo 1632 (EN 302 755, section 9.2.4 and annex G),
which gives the carriers of the following table. A pattern that the
standard does not allow with the FFT size (PP6 to PP8 in 1K, PP6 and PP8
in 2K) has no continual pilots, and its frame-closing symbol has no pilot
at ``Kmax - 1``.

========  =======  ======================================================================
FFT size  Pattern  Carriers
========  =======  ======================================================================
1K        PP1      30 45 87 116 255 261 285 303 363 430 518 546 549 601 646 672 690 744
                   768 810
1K        PP2      116 120 126 312 318 390 426 430 468 474 518 528 558 576 601 646 708
                   726 744 834
1K        PP3      36 116 126 132 186 240 258 318 342 354 396 426 430 438 518 582 601 624
                   646 756 768 816
1K        PP4      36 96 108 116 132 144 264 288 324 430 518 552 564 636 646 648 768 780
                   792 828
1K        PP5      12 24 36 48 72 108 116 120 168 204 228 396 430 518 576 601 646 804 816
2K        PP1      4 30 45 87 116 136 255 261 278 285 303 363 425 430 499 518 546 549 601
                   629 646 672 690 744 768 776 810 814 898 919 951 985 1002 1017 1022
                   1201 1207 1224 1277 1293 1302 1371 1495 1522 1560
2K        PP2      91 116 120 126 312 318 361 390 426 430 468 474 518 528 558 576 601 646
                   708 726 744 776 814 834 871 898 966 985 1022 1092 1122 1146 1201 1230
                   1296 1369 1416 1446 1495 1512 1522 1536
2K        PP3      4 36 116 126 132 136 186 240 258 278 318 342 354 396 425 426 430 438
                   518 582 601 624 629 646 756 768 776 814 816 919 1022 1158 1170 1188
                   1201 1207 1277 1290 1488 1495 1522 1620
2K        PP4      36 91 96 108 116 132 144 264 288 324 361 430 518 552 564 601 629 636
                   646 648 768 776 780 792 814 828 871 898 948 985 1022 1056 1092 1152
                   1164 1188 1201 1369 1392 1440 1452 1495 1522
2K        PP5      4 12 24 36 48 72 108 116 120 136 168 204 228 278 396 430 518 576 601
                   646 776 804 814 816 852 876 898 919 972 984 1022 1032 1044 1104 1201
                   1212 1248 1277 1488 1495 1522 1572
2K        PP7      4 91 116 120 196 216 240 264 312 360 391 430 454 456 480 485 518 528
                   562 601 624 646 648 672 696 720 768 776 814 871 917 985 1022 1152 1201
                   1272 1296 1344 1368 1369 1392 1399 1495 1512 1522
========  =======  ======================================================================

With these rules every data symbol has ``C_DATA`` data cells, whatever its
``l``, and the frame-closing symbol has ``N_FC``, as the following table
gives for the patterns that the standard allows.

========  =======  ==========  ========
FFT size  Pattern  ``C_DATA``  ``N_FC``
========  =======  ==========  ========
1K        PP1      764         568
1K        PP2      768         710
1K        PP3      798         710
1K        PP4      804         780
1K        PP5      818         780
2K        PP1      1522        1136
2K        PP2      1532        1420
2K        PP3      1596        1420
2K        PP4      1602        1562
2K        PP5      1632        1562
2K        PP7      1646        1632
========  =======  ==========  ========

5.4 Pilot values
----------------

Each pilot kind has an amplitude ``A`` (EN 302 755, section 9.2.4 to
9.2.7), and the block uses three integer forms of it: ``PV`` is
``round(128*A)`` for remodulation, ``PW`` is ``round(128/A)`` for the
update weight, and ``PG`` is ``round(16*A/A_c)`` for the ICI canceller.

==================================  ==========  =====  =====  ================================
Kind                                ``A``       PV     PW     PG (QPSK, 16-QAM, 64-QAM)
==================================  ==========  =====  =====  ================================
Scattered, edge, closing (PP1, 2)   4/3         171    96     30, 67, 138
Scattered, edge, closing (PP3, 4)   7/4         224    73     40, 89, 181
Scattered, edge, closing (PP5-8)    7/3         299    55     53, 118, 242
Continual                           4/3         171    96     30, 67, 138
P2                                  sqrt(31)/5  143    115    25, 56, 115
==================================  ==========  =====  =====  ================================

5.5 Frame search
----------------

The stream carries no frame position, so the block finds it. Every complete
symbol (one that ends at carrier ``Kmax`` without a stream error) is tested
for the P2 pilot grid over both branches by two tests. The first takes the
correlations ``A`` and ``C`` of pilots 3 and 6 carriers apart against the
power ``B``. The second takes the power ``E`` that the P2 positions carry
at delays between ``Tu/4`` and ``Tu/3``, sampled at every eighth filter
output. The P2 pilots sample the channel every 3 carriers, so their impulse
response repeats every ``Tu/3``. A channel whose paths all lie within
``Tu/4`` leaves the last quarter of that period empty, while the samples of
a data symbol spread evenly over it.

The samples of the carriers in the continual-pilot table of the
configured FFT size and pattern (section 5.3) count as 0 in ``A``, ``C``
and ``B``. In a data symbol many continual pilots lie 3 or 6 carriers from
a scattered one, and their pairs would add a fixed share to ``A`` and
``C`` in every data symbol. ``E`` takes every P2 position as received.
With ``M = Kmax/3``::

    A    = sum_b sum_{m=0}^{M-1} s3_m * Y_b[3m] * conj(Y_b[3m+3])
    C    = sum_b sum_{m=0}^{M-3} s6_m * Y_b[3m] * conj(Y_b[3m+6])
    B    = sum_b sum_{m=0}^{M}   (Y_b[3m]r**2 + Y_b[3m]i**2)
    z_m  = (1 - 2*w_3m) * Y_b[3m]
    v_m  = 7 * z_m * (-j)**(m/2)                   for even m
    v_m  = 5 * (1 - j) * z_m * (-j)**((m-1)/2)     for odd m
    u_m  = sum_{i=0}^{14} t_i * v_{m-i}            for m = 8k + 7, 15 <= m <= M
    E    = sum_b sum_{k=1}^{(M-7)/8} (rnd(u_mr, 7)**2 + rnd(u_mi, 7)**2)
    grid = 4 * max(|Ar| + |Ai|, |Cr| + |Ci|) > B  or  32 * E < B

where ``s3_m = (1 - 2*w_3m) * (1 - 2*w_3m+3)``,
``s6_m = (1 - 2*w_3m) * (1 - 2*w_3m+6)`` and ``t_i = min(i + 1, 15 - i)``,
so that the taps run 1, 2 to 8 and back to 1. ``z``, ``v`` and ``u`` are
taken in each branch, and ``j`` is the imaginary unit, so that ``-j``
takes ``(r, i)`` to ``(i, -r)`` and ``5 * (1 - j) * z`` is
``(5*(zr + zi), 5*(zi - zr))``. ``v_m`` is ``z_m`` turned by ``-pi*m/4``
and scaled by 7 (``5 * (1 - j)`` is 7.07 at ``-pi/4``). The triangle
filter then passes the delays between ``Tu/4`` and ``Tu/3`` and has double
zeros at both ends of that range. ``E`` takes the outputs at
``m = 8k + 7`` from ``m = 15`` to the last one at or below ``M`` (279 in 1K
and 567 in 2K), 34 or 70 per branch, with ``(M-7)/8`` rounded down. The
output at ``m = 7`` would span only eight pilots and is left out. The
frame-level bit ``pn_l`` is common to a symbol's pilots and cancels in the
products and in ``|u_m|``. It does not cancel exactly in ``E``, because
``rnd`` takes half-values up (a lone sample of (0, 24) at carrier 48 of
a 1K symbol gives ``E`` of 100, and (0, -24) gives 121), so ``E`` is taken
from ``z_m`` as defined. ``C`` leaves out the pair that ends at carrier
``Kmax``, whose product would come after the verdict. A symbol that ends
early has no verdict.

The taps ``t_i`` are two runs of eight ones convolved, so each ``u_m``
at ``m = 8k + 7`` is the second difference, over steps of eight pilots,
of ``v`` summed twice. The two sums of each branch and part may wrap at
20 bits, because the differences then still give ``u_m`` exactly. No
value overflows: ``z`` takes 11 bits, ``v`` 14, ``u`` 20,
``rnd(u, 7)`` 13 and ``E`` 31 bits, against 30 bits of ``B``.

A path at delay ``tau`` turns its share of ``A`` by ``6*pi*tau/Tu`` and its
share of ``C`` by twice that, so one correlation alone can vanish: two
paths of equal power ``Tu/6`` apart give ``A = 0`` and a full ``C``. For two
paths of powers ``p0`` and ``p1`` at any delays, the larger of ``|A|`` and
``|C|`` is at least ``sqrt(p0**2 + p1**2 - p0*p1)`` times its value for one
path of unit power, and so at least half of it for ``p0 + p1 = 1``. The
worst case is two equal paths ``Tu/9`` or ``2Tu/9`` apart. The following
margins follow, with ``S`` the mean power of a P2 pilot after the channel
and ``N0`` the noise power of a sample. They take ``|Ar| + |Ai|`` at its
lower bound ``|A|``. Leaving out the continual pilots lowers each ratio by 5%
to 8%, and the smallest ratio on the P2 symbols of the model tests'
three-path channel was 4.62 in 1K and 4.74 in 2K (``model/grid_rates.py``).

=============================  ==============================  ====================================
Symbol and channel             Margin without noise            Grid kept while
=============================  ==============================  ====================================
P2, one path                   ``4 * |A|`` about ``4 * B``     ``S/N0 > (M+1)/(3M-1)``, about -4.8 dB
P2, two paths, worst delays    ``4 * |A|`` or ``4 * |C|``      ``S/N0 > (M+1)/(M-1)``, about 0 dB
                               about ``2 * B``
P2, paths within ``Tu/4``,     ``B`` at least 7.08 * ``32*E``  ``S/N0 > 3.16 / (1 - 32*E0/B0)``,
gap test alone                 (8.5 dB)                        5.1 dB to 5.7 dB
=============================  ==============================  ====================================

Three or more paths can cancel both correlations, for example three of
equal power at 0, ``Tu/9`` and ``2Tu/9``, which leave
``4 * max(|Ar| + |Ai|, |Cr| + |Ci|)`` below 0.1 ``B``, and the gap test
finds the grid of such a channel. Its margin was measured by
``model/grid_rates.py`` on P2 symbols without noise, over each size's
patterns. A single path swept over every
sample from 0 to ``Tu/4`` gives the largest ``E``, with ``32*E`` at most
0.138 ``B`` in 1K and 0.141 ``B`` in 2K, at 0.02 and 0.23 ``Tu``. Three
equal paths at 0, ``Tu/9`` and ``2Tu/9``, each moved by up to 0.005 ``Tu``
and the second and third up to 0.5 dB down, give at most 0.043 ``B``
(3,000 channels of each size). Channels of 2 to 6 paths with delays
uniform from 0 to ``Tu/4``, powers uniform from 0 to -15 dB and random
phases give at most 0.139 ``B`` (3,000 of each size). White noise of
power ``N0`` adds about ``0.13 * N0`` to ``E`` (the squared taps sum to
344, ``|v|**2`` is 49 or 50 times ``|z|**2``, and one output in eight is
summed) and ``N0`` to ``B`` for each P2 position and branch. With ``E0``
and ``B0`` those of the symbol without noise, the gap test alone then
holds on average while ``S/N0 > 3.16 / (1 - 32*E0/B0)``, which is 5.1 dB
for three equal paths and 5.7 dB at the largest ``E0`` above. On three
equal paths at 0, ``Tu/9`` and ``2Tu/9`` it showed the grid in every one
of 1,000 P2 symbols of each size from 7.5 dB on, and in half of them at
about 5.0 dB in 1K and 5.2 dB in 2K. A held lock needs every P2 symbol,
so the rate at which a single P2 symbol misses counts (section 5.6). On
the same channel with PP1 in 1K, 236 of 100,000 P2 symbols missed at
7.0 dB, 10 at 7.5 dB and none from 8.0 dB, and in 2K 4 of 50,000 at
7.0 dB and none at 7.5 dB (design review, section 7). With one or two
paths, ``A`` or ``C`` keeps the grid at a far lower ``S/N0`` (the rows
above).

On a data symbol no two scattered pilots lie 3 or 6 carriers apart,
because ``Dx*Dy`` is 12 or more, and the continual pilots are left out, so
``A`` and ``C`` are sums of about ``2M`` products of independent cells
with zero mean, and ``4 * max(|Ar| + |Ai|, |Cr| + |Ci|)`` is about a
third of ``B``. The cells spread evenly over the impulse response, and
``32*E`` is about ``4*B``. The tails depend on the channel, and a data
symbol can show the grid by ``A`` or ``C`` by chance. The search
therefore acts on a grid only where a second grid verdict confirms it, and
the lock check only on grids repeated over three frames or four data
symbols (section 5.6), where the rates that follow are given.
A frame-closing symbol whose pilots lie every 3 or 6 carriers (``Dx`` of 3
or 6) can show the grid.

Searching, the block waits for a run of two or more grid symbols followed
by a complete symbol without the grid. P2 symbols are the last grid symbols
before the data, and a frame-closing symbol, which can show the grid,
always comes before P2 symbols, so that symbol is the first data symbol,
``l = N_P2``. The block locks at its end, and the next symbol has
``l = N_P2 + 1``. A symbol without a verdict clears the run. A single data
symbol that shows the grid by chance does not make a run, so it cannot
lock the block by itself. A first data symbol that shows it lengthens the
run of the P2 symbols before it, and the block then locks one symbol late
and drops the lock at the next frame's first data symbol, which it takes
as its last P2 symbol (section 5.6).

5.6 Lock
--------

Locked, ``l`` advances at every accepted symbol start and wraps after
``N_P2 + L_DATA + closing`` symbols. At the end of each complete symbol the
lock is checked:

* a P2 symbol (``l < N_P2``) without the grid drops the lock;
* the first data symbol (``l = N_P2``) with the grid drops the lock when
  the previous two first data symbols with a verdict showed it too;
* a data symbol with the grid drops the lock when the previous three data
  symbols with a verdict showed it too;
* the frame-closing symbol is not checked.

The lock itself counts as a first data symbol and a data symbol without
the grid, so both counts start again at the lock. A data symbol without a
verdict leaves them as they were, and P2 and frame-closing symbols do not
break a run of data symbols.

The chance of a grid on a data symbol was measured on QPSK symbols, each
through its own draw of the model tests' three-path channel or of one path
at the same level and Doppler shift, both at 30 dB SNR
(``model/grid_rates.py``). Each size took 100,000 first data symbols
(``l = N_P2``) and 100,000 data symbols at ``l = N_P2`` to ``N_P2 + 99``,
spread evenly over its patterns, and PP1 in 1K on three paths took 300,000
more first data symbols. The gap test showed no grid, and the least
``32*E`` was 1.21 ``B``. The following table gives the share ``p1`` of
first data symbols with the grid, or the one-sided 95% bound of 3 in
their number where none showed it, the largest
``4 * max(|Ar| + |Ai|, |Cr| + |Ci|)`` on them, and the drops an hour that
follow at 25.7 million 1K or 12.9 million 2K symbols an hour (guard
interval ``Tu/4``) without a frame-closing symbol.

=====  ===========  =======  ========  ========  ========  ======================
Size   Channel      Pattern  Symbols   Largest   ``p1``    Drops an hour,
                                       figure              ``L_DATA`` 1, 100
=====  ===========  =======  ========  ========  ========  ======================
1K     three paths  PP1      320,000   1.209 B   3.2e-4    5.0e-5, 7.4e-6
1K     three paths  PP2      20,000    1.079 B   2.0e-4    1.2e-5, 1.8e-6
1K     three paths  PP3      20,000    1.097 B   2.5e-4    2.4e-5, 3.5e-6
1K     three paths  PP4      20,000    1.176 B   2.5e-4    2.4e-5, 3.5e-6
1K     three paths  PP5      20,000    1.161 B   1.0e-4    1.5e-6, 2.2e-7
1K     one path     all      100,000   1.073 B   6.0e-5    3.3e-7, 4.8e-8
2K     three paths  all      100,002   0.877 B   < 3.0e-5  < 3.9e-8, < 3.2e-9
2K     one path     all      100,002   0.944 B   < 3.0e-5  < 3.9e-8, < 3.2e-9
=====  ===========  =======  ========  ========  ========  ======================

A held lock drops by the first data symbols with about ``p1**3`` a frame
of ``N_P2 + L_DATA`` symbols. The worst case is PP1 in 1K on three paths,
with 5.0e-5 drops an hour at ``L_DATA`` of 1. In 2K the bound of 1.8e-4 for each pattern alone gives
below 8.3e-6. Over all data symbols ``p`` was 2.0e-4 in 1K on three paths,
3.0e-5 on one path and below 3.0e-5 in 2K, so the run of four data symbols
drops a held lock with about ``p**4`` a data symbol, at most 3.3e-7 times
an hour at ``L_DATA`` of 100 (``p`` of 3.5e-4 with PP1 in 1K). These
rates take each symbol through its own channel draw. On a channel that
holds still over the frames the rate is the mean of ``p1(h)**3`` over the
channel ``h``. Over 480 draws of the three-path channel with PP1 in 1K,
each held still without Doppler shift over 5,000 first data symbols, the
mean of ``p1(h)**2`` was 1.9 times ``p1**2`` and the mean of ``p1(h)**3``
5.3 times ``p1**3``, the latter with a standard error of 2.8, so the worst
rate becomes about 2.7e-4 drops an hour. A search locks at a wrong
position with ``p**2`` at a data symbol, and one symbol late with ``p1``
at the first data symbol (section 5.5).

A lost symbol start (section 6.2) makes ``l`` lag the stream, so the last
symbols that the block takes as P2 symbols are data symbols, and the P2
check drops the lock at the latest in the next frame. After a lag of one
symbol the block's last P2 symbol is the stream's first data symbol, and
where that symbol shows the grid by chance or has no verdict the lock
drops a frame later.

A lead of one symbol comes from a lock one symbol early, after a search
run whose last P2 symbol missed the grid, or from a symbol start that cuts
an open symbol and restarts its burst. The block then takes the symbol
before the P2 symbols as ``l = 0``. Where that symbol is a frame-closing
symbol that shows the grid, every P2 symbol that the block expects shows
it, and the stream's last P2 symbol falls at ``l = N_P2`` in every frame.
The lock drops at the third such first data symbol, when the grid has
been shown there three times running, and a stream's last P2 symbol that
misses the grid again in between starts that count anew.

A host frame length that is a multiple of the stream's locks at the true
position, and the P2 symbols of the stream's other frames fall on the
block's data symbols. The fourth of them drops the lock by the run of data
symbols.

A drop sets the sticky ``lock_lost`` status bit and returns the block to
searching. The verdict comes after the symbol's last pair, so the symbol
that drops the lock is written and sent whole, and nothing is written or
sent from the next symbol on until the block locks again.

5.7 Restart
-----------

The search restarts, and the lock and acquisition are cleared, when the
active configuration (section 6.5) changes ``enable``, ``fft_size``,
``pilot_pattern``, ``l_data`` or ``closing``, and at a core reset. A
restart does not set ``lock_lost``.

5.8 Figures from the standard
-----------------------------

The standard itself was not available while this specification was
written. The pattern separations, the carrier and P2 counts, the
continual-pilot positions, the frame-closing pilots and the frame sequence
above are the standard's as public DVB-T2 implementations tabulate them.
The standard's counts of data cells per symbol agree with them (``C_DATA``
and ``N_FC`` in section 5.3), and the first 448 chips of the frame
sequence have a linear complexity of 224, as the standard's sequence does.
The amplitudes and the register of ``w_k`` have not been compared with the
standard.

6 Control
=========

6.1 Input stream
----------------

The FFT stream carries every symbol of every T2 frame in order. A symbol's
carriers come in increasing index from 0 to ``Kmax``. Each pair is the
branch 0 sample followed by the branch 1 sample of the same index in the
next cycle, one pair every two cycles without gaps, and
``fft_sym_start`` is high with the branch 0 sample of carrier 0 only.
Between bursts ``fft_valid`` is low for at least 40 cycles, far less
than a T2 symbol's gap. There is no backpressure.

The input stage checks each sample against these rules. A sample that
breaks one sets the sticky ``stream_error`` status bit, and that sample's
pair and every later one are dropped up to the next ``fft_sym_start``,
which is accepted when it is itself correct. The dropped samples are not
checked, except a sample with ``fft_sym_start`` high, which is checked as
a symbol start and sets ``stream_error`` when it is wrong. The symbol then
has no verdict, and its carriers that were dropped are neither sent nor
written. The errors are:

* ``fft_sym_start`` with branch 1 or an index other than 0;
* a branch 0 sample whose index is not one more than the last pair's, or
  that follows a branch 0 sample;
* a branch 1 sample without a branch 0 sample in the cycle before, or with
  another index;
* an index above ``Kmax``;
* ``fft_valid`` low in the cycle after a branch 0 sample;
* ``fft_valid`` low in the cycle after a branch 1 sample whose index is
  below ``Kmax``. That sample's pair is kept, and only the later pairs are
  dropped.

While the block is disabled, or in core reset, every sample is dropped
without a check.

6.2 Symbols and carriers
------------------------

A symbol starts with the accepted pair of its carrier 0. A symbol start
whose pair is dropped is lost with the rest of its symbol, so ``l`` slips
by one and the lock check finds the slip at the next P2 symbol. A symbol
start cuts short a symbol still open, which then has no verdict. A burst
that follows the previous one after fewer than 40 idle cycles is not
flagged. The symbol before it keeps its verdict when 4 or more cycles,
whatever they carry, separate its last sample from the next symbol start,
and has no verdict after 0 to 3 cycles. A symbol start whose pair is
dropped takes the verdict away after 0 to 2 idle cycles only, and clears
the search run like a symbol without a verdict. A sample with
``fft_sym_start`` high and branch 1 or another index is no symbol start,
and like any other error it clears the run only where it cuts an open
symbol. A sample other than a symbol start within the 4 cycles after a
complete symbol's last sample is a stream error and leaves that symbol's
verdict to the symbol-start rule above. A symbol without a verdict clears the search run and is
not checked for the lock.
The symbol's kind (P2, data
or frame-closing) follows from ``l`` when locked. While searching, nothing
is written or sent, and only the grid test runs.

6.3 Acquisition
---------------

After the block locks, the stored channel is unknown. The first P2 symbol
(``l = 0``) after the lock is the acquisition symbol: every carrier is
written from the P2 pilots with zero slope (section 4.8), and no cell is
sent. The block is acquired from the end of that symbol until the lock is
dropped or the search restarts. An acquisition symbol without a verdict
(section 6.2), because a stream error or the next symbol start cut it
short or the next burst followed too closely, leaves the block locked but
unacquired, and the first P2 symbol of the next frame is the acquisition
symbol instead. The carriers that the cut symbol wrote are written again
then.

6.4 Writing and sending
-----------------------

The following table gives what a locked block does with each symbol.

=====================================  ===============  ==============
Symbol                                 Written          Sent
=====================================  ===============  ==============
Any, while searching                   no               no
Before the acquisition symbol          no               no
Acquisition symbol                     every carrier    no
Any symbol after it                    every carrier    non-pilots
=====================================  ===============  ==============

6.5 Configuration
-----------------

The register ring writes the received copy of the configuration. A new
received copy becomes the active configuration at the next symbol-start
sample (``fft_valid`` and ``fft_sym_start`` high, branch 0, index 0, outside
core reset) that finds no carrier of an earlier symbol in the pipeline,
whether or not the block was enabled. That symbol is the first processed
with the new configuration, and it is dropped without a check when the new
configuration disables the block. Counted from the branch 0 sample of
the last accepted pair as cycle 0, the pipeline counts as empty from
cycle 56 on, so a symbol start in cycle 56 or later applies the new copy
and one in cycle 55 or earlier does not. The last write is in cycle 51
(section 7.1), and the four cycles after it match the clock gates'
window (section 10). A stream whose gaps stay shorter than that defers the update
until a longer gap comes. So a symbol is never processed with two
configurations. Fields other than those of section 5.7 take effect
without a restart.

7 Timing
========

7.1 Pipeline
------------

The pipeline has a fixed latency. Cycle 0 is the cycle in which a
carrier's branch 0 sample is at the ports, and the carrier's cell is at the
demapper port in cycle ``13 + 2*N``, that is 15, 17 and 19 cycles for
``N`` = 1, 2 and 3. The following schedule is used.

=====================  =====================================================
Cycle                  Work
=====================  =====================================================
0 to 1                 port registers, pair assembly, memory read address
2                      memory read on port 1, pilot classification
3                      prediction
4 to 7                 branch products, sums, CSI, reciprocal
8 to 9                 equalization and tentative decision
5 to 9+2N              ICI coefficients and precomputed terms
10+2N to 11+2N         decision loop: terms of ``k-1`` and ``k+N``, final decision
12+2N                  output register
13+2N to 50            update, and interpolation of P2 carriers (branch 0;
                       branch 1 one cycle later, see below)
51                     write on memory port 0 of both branches, for every
                       symbol kind
=====================  =====================================================

The tentative decision of carrier ``k + N`` is first usable in cycle
``10 + 2N`` of carrier ``k``, and the final decision of carrier ``k - 1``
in the same cycle, so the loop adds those two terms to a sum of the others
precomputed before it. The loop is two register stages long, one carrier
period.

The write waits for the P2 interpolator (section 4.8). The window of
carrier 1 ends at pilot 21, whose pair arrives 40 cycles after that of
carrier 1, and no other carrier looks further ahead. Every carrier of every
symbol is therefore written in cycle 51, whatever the symbol's kind and
``N``, so that the writes of port 0 keep the order of their carriers and
never meet. Each carrier's write enable is formed where its update is
formed and travels with its word to cycle 51, so a later gate on the write
(section 13) acts on that one bit and adds no delay registers.

Both branches share one update unit, which takes a branch on alternate
cycles. Every stage of a per-branch pipeline would be idle every second
cycle, because a branch brings one sample every two cycles, so the shared
unit needs one set of delay lines, multipliers and interpolator for both.
The following table gives the cycles of each branch in the unit, counted
from the carrier's cycle 0.

=====================  ==================  ==================
Work                   Branch 0            Branch 1
=====================  ==================  ==================
Enters the unit        4                   5
Final decision used    ``12 + 2N``         ``13 + 2N``
P2 pilot estimate      4                   5
Interpolation window   45                  46
Products of pilots 0   46                  47
to 3
Products of pilots 4   47                  48
to 7
Last stage             50                  51
Write request          51                  51
=====================  ==================  ==================

Branch 1's inputs from cycle 4 wait one cycle in a register, and the final
decision of the carrier is held one cycle for it. Each branch keeps its own
history of P2 pilot estimates, and branch 1's window takes the position and
history offset found for branch 0 one cycle before, since its pilots enter
its history exactly one cycle after branch 0's. Branch 0's word waits in the
write register of its port for cycle 51, and branch 1's word goes to its
port from the last stage in the same cycle, so both branches write in
cycle 51 and every rule of section 8 holds for both. Each port takes only
its own branch's words: branch 0's write register loads only in branch
0's cycle, and branch 1's port is enabled only in branch 1's.

7.2 Throughput
--------------

One carrier pair is taken every two cycles through a burst without a
stall, and one cell leaves for each non-pilot carrier.

8 Memories
==========

Each branch has four macros. A carrier's bank is ``k[10:9]`` and its
address ``k[8:0]``, so 1K mode uses banks 0 and 1. Reads use port 1 and
writes port 0, and the write port writes whole words. A carrier is read
once and written once per symbol. Its read request is at port 1 in cycle 1
and its write request at port 0 in cycle 51, 50 cycles later (section
7.1). A macro takes a request at the rising edge that ends its cycle, and
a read returns the word of the last write to its address whose request
came in an earlier cycle. A read that meets a write of the same address
in the same cycle returns the word being written, which the memory logic
forwards, because the macro leaves that case undefined. A read and a
write of different addresses in one bank in the same cycle both proceed,
and happen through every burst (carrier ``k`` is read while carrier
``k - 25`` is written).

Two symbols take their pairs at the same rate, so the write of carrier
``k`` by one symbol and the read of ``k`` by the next are the same number
of cycles apart for every ``k``. With ``D`` the number of cycles from the
branch 0 sample of the first symbol's carrier 0 to that of the next
symbol's carrier 0, the next symbol reads the following word of every
carrier that the first symbol writes.

=============  ================================================================
``D``          Word read by the next symbol
=============  ================================================================
50 or more     The word written by the first symbol (at 50 by forwarding)
49 or less     The word from before the first symbol's write, which the next
               symbol's own write then replaces
=============  ================================================================

A symbol that ends at carrier ``Kmax`` makes ``D`` at least 1,706,
whatever the gap after it. ``D`` can be 49 or less only where a symbol
that has accepted at most 24 pairs is cut by the next symbol start or by a
stream error, and the next symbol follows within the remaining cycles. The
writes of one carrier by two symbols always come in the order of the
symbols, at least two cycles apart. After reset the contents are unknown,
which is why nothing is written or sent before acquisition.

The macros have typical-corner Liberty only. Every SRAM timing figure of
this design is therefore an estimate.

9 Clocks, resets and modes
==========================

The block has two clocks, asynchronous to each other in every mode. The
following table gives their periods and uncertainties.

============  =============  ==============  ============================  =======
Clock         Mode ``func``  Mode ``shift``  Setup uncertainty             Hold
============  =============  ==============  ============================  =======
``clk``       12.152 ns      40 ns           0.36 ns (func), 1.2 ns        0.05 ns
``clk_ring``  40 ns          40 ns           1.2 ns                        0.05 ns
============  =============  ==============  ============================  =======

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0. Mode ``shift``
holds ``scan_mode`` at 1 and leaves ``scan_en`` free, and clocks every
register at 25 MHz, so it times the shift paths, the capture paths between
shifts and the scan enable tree to every scan flip-flop and clock gate.
The scan ports, ``scan_en`` among them, are timed against the tester's
16 ns budgets on the clock of the registers that they reach, and the other
ports against their own budgets. No shift-clock uncertainty is specified,
so the ring clock's 1.2 ns applies to every 25 MHz clock.

Timing is signed off at ss_100C_1v60 with 5% on-chip variation for setup
and hold, and hold also at ff_n40C_1v95. The SRAMs have a typical view
only, so they carry 10% derates.

The only signals that cross between the clocks are the request and
acknowledge levels of the ring's two handshakes, each through a two-stage
synchronizer, and the holding and capture registers, which are read only
while a synchronized request or acknowledge qualifies them. Each reset is
released through its own two-stage synchronizer. In ``shift`` and capture
with ``scan_mode`` high, the reset ports act directly.

10 Test structures
==================

Every register is a scan flip-flop. Eight chains are stitched by
location after the first placement: seven on ``clk``, balanced, and one on
``clk_ring``, so no chain mixes clocks and no lock-up latch is needed. No
chain ends on a synchronizer's first stage. Each chain ends on a flip-flop
with an asynchronous reset whose data, reset and clock-gate inputs come only
from other such flip-flops, so ``scan_out`` is known from the assertion of
reset on. The clock gates are the kit's
``sky130_fd_sc_hd__sdlclkp`` behind ``che_clock_gate``, with their test
enable on ``scan_en``. Each branch's memory logic and predictor, the
shared update unit, the combining and decision path and the pilot
sequencer are gated, because the block idles about four
fifths of each symbol period (a 2K burst takes 3,410 of at least 19,008
cycles, with guard interval 1/32). The gates open with the first accepted
pair. The port registers, the memories with their read address and
forwarding, and the gate enables run on the free clock, so the read
request of cycle 1 is taken while the gates are still closed. Counted from the branch 0 sample of the last accepted pair as cycle
0, the last write request is in cycle 51 at any number of ICI taps
(section 7.1), and the gate enable drops in cycle 56, which leaves five
cycles of margin. The pass-through is not gated.

11 Floorplan
============

The die is a 3:2 rectangle, wider than tall, with the FFT inputs on its
west edge, the demapper outputs on its east edge, the pass-through input,
the ring and scan on its north edge and the pass-through output on its
south edge. Utilization means standard-cell area over the core area less
the macro footprints.

The eight SRAMs (683.1 by 416.54 um) are turned by 90 degrees and stand
in two rows of four, flush with the core's north and south edges, so each
row is 683.1 um tall. Branch 0 has the two western columns and branch 1
the two eastern ones. Each macro is mirrored so that its six-pin short
side faces the die edge and its ten-pin short side faces the middle
channel, and its read data faces the column beside it.

The die is the smallest 3:2 die whose core holds the synthesized standard
cells at the 46% starting utilization around the two macro rows and the
middle channel that routing needs, and whose spine holds them at no more
than 54% of its area. Logic can only be placed in the spine between the
inner columns, and 54% is the spine utilization at which run F3 routed
clean. At 46% over the whole core the spine filled to 80% once scan, the
clock tree and repair had grown the cells by a third. The core takes the
die's width up to the edge channels instead of leaving it idle, so the
implemented utilization is lower than the starting one and is reported
beside it. The floorplan check recomputes the die from the synthesized
cell area and fails on any other.

Up to about 400,000 um2 of cells the macro rows and the channel set the
height and the 3:2 ratio the width. Above that the spine sets the die, as
it did for the 507,842 um2 of the per-branch update units (runs F4 and
F5, a die of 3,784,911 um2). With the shared update unit the cells are
368,431 um2, and the die is the die area goal of the specification's
limits, 3,455,394 um2, the die of the netlist at RTL freeze.

The following table gives the outline derived by the floorplan generator
from 368,431 um2 of synthesized standard cells (run G16).

=======================  ===================================================
Item                     Value and reason
=======================  ===================================================
Die                      2276.64 x 1517.76 um (3:2), 3,455,393 um2
Core at 46%              2080.12 x 1479.68 um
Core                     2237.90 x 1479.68 um, utilization 35.59%
Spine                    506.68 um of logic between the branches, at 49%
North and south margin   19.04 um, for the 24 six-pin wires of each row
West and east margin     19.32 um, for the edge channels
Middle channel           110.4 um, the least that routed: 126 nets cross
                         its west segment, and 89.7 and 96.6 um overflowed
                         at global route (runs G12 and G13)
Edge channels            18.4 um in the die margin, for 40 write wires
Inner channels           32.2 um without cells, for 70 read wires
Macro tops               1498.10 and 704.60 um, 0.8 um over a routing tile
=======================  ===================================================

The macro tops sit on a routing tile line, so the middle channel takes
steps of 6.9 um. The die's extra height over the macro rows goes to the
middle channel.

The datapath follows the data flow. The input stage is fenced at the west
end of the spine in the middle channel, and each branch's memory logic
and predictor, the shared update unit, the combining, ICI canceller, slicer and output
stage fill the spine. The pass-through has two fences, its first stage at
the spine's north end and its second at the south end, so each leg of the
136-bit bus stays well inside a period. The channels' mouths and the two
inner segments of the middle channel carry soft placement blockages.

12 Power grid
=============

The block's grid has met1 rails of 0.48 um, met4 straps of 1.6 um at a
27.14 um pitch over the logic, and met5 straps of 1.6 um across the whole
die, alternating ``VPWR`` and ``VGND`` every 13.6 um. The met5 straps are
the block's supply pins, where the chip grid enters.

Turned, each SRAM's met4 supply stripes (1.74 um wide, ``vssd1`` centred
2.23 um and ``vccd1`` 5.63 um in from each short edge) run parallel to
met5, and the regular pitch cannot land on both. Each macro row therefore
has four dedicated met5 straps centred on the stripes, at 23.73 and
27.13 um, 698.97 and 702.37 um, 886.23 and 889.63 um, and 1561.47 and
1564.87 um, with vias along their length. The regular pattern keeps
1.6 um clear of them. The macros' met3 stripes lie under their
obstruction and are not used. Signals use met1 to met4 only.

12.1 Metal fill
---------------

Floating metal fill on li1 to met5 is drawn by the layout flow after
routing, in the core and in the margins between core and die, so that the
block's GDS meets the kit's density rules without further fill where the
macros allow. The kit
bounds each layer's density, fill included, over the whole die and over
windows of 700 um stepped by 70 um. The following table gives the limits.
Diffusion counts drawn diffusion and taps, and poly is measured without a
bound.

===============  ==================  ===================
Layer            Whole die, at most  Each window
===============  ==================  ===================
diffusion        none                33% to 57%
poly             none                none
li1, met1-met4   60%                 35% to 60%
met5             76%                 45% to 76%
===============  ==================  ===================

Decap cells come first. Before detailed routing every free gap of three
sites or more takes the kit's decap cells, largest first, and the router
routes round them. Routed repair and the ECO take decaps out where they
place a cell. Diffusion gets no other fill.

Fill on li1 and met1 to met4 is bars along each layer's routing tracks in
its preferred direction, at the kit's width, spacing, wide spacing and
area rules. A bar is the track pitch less the spacing wide, so bars on
neighbouring tracks stand exactly the spacing apart, and where several
tracks are open together one bar spans them, up to just under 3 um. Clock
wires and the nets of every path with less than 0.7 ns of setup slack
keep one more free track on each side. li1 fill stays 0.5 um from every
cell, since it must keep off diffusion and poly and the extraction does
not see the cells' own li1, so it lies only outside the rows. On met5
bars keep 1.6 um from the straps. The following table gives the shapes
and the density that each gives where nothing else lies.

==========  =================  ==========  ===============  ====================
Layer       Bar width (um)     Pitch (um)  Tracks per bar   Open-area density
==========  =================  ==========  ===============  ====================
li1         0.29               0.46        1                63%
met1        0.20               0.34        1                59%
met2        0.32               0.46        1                70%
met3        0.38 to 2.42       0.68        1 to 4           56% to 89%
met4        0.62 to 2.46       0.92        1 to 3           67% to 89%
met5        20 x 7, 10 x 5     none        none             59%, straps included
==========  =================  ==========  ===============  ====================

The spine's windows then hold 37% to 50% on li1 to met2 (run F-T4). On
met3 and met4 they stay under the minimum, as does diffusion, which
decaps raise to 27% to 35%. The SRAM footprints cover 23% to 45% of each
of these windows, and outside them every layer meets its minimum (run
R8, integration notes, section 10).

The SRAMs get no fill on li1 to met4, whose obstructions cover 97% to
99% of each macro, and no decaps. The macro's own density is under the
window minimum (about 18% on li1, 21% on met1 and met2, 5% on met3 and 2%
on met4 in run D1), and the macros cover 66% of the die, so windows over
the macros are below the minimum on diffusion, met3 and met4 everywhere
and on li1 to met2 in most places. These are open items, and chip
integration handles the macro areas. met5 is filled over the SRAMs as
well.

13 ECO provision
================

A later functional ECO gates the channel write of a data carrier whose
final soft decision lies more than a 4-bit threshold (L1 distance) from
its slicer point. The threshold is the ``reserved`` ring field, which
runs through the chain, the received and active configurations and the
capture register, so the ECO needs no new crossing. Its reset value 0
must mean that no write is skipped. The ECO adds about 100 gates and five
flip-flops on the update's write-enable path, within 200 cells added or
moved; section 14.2 gives what the revision adds.

14 Revision che-eco
===================

14.1 Erasure-gated update
-------------------------

The revision ``che-eco`` gives the ``reserved`` ring field a meaning, the
erasure threshold ``T`` (chain bits 35:32). It skips the word write of a
data carrier whose cancelled cell ``Xc`` lies far from its final decision
``Df``, so that a deep fade no longer drags the stored channel towards
wrong decisions. Everything else is as in ``che``.

The distance is the L1 distance from ``Xc`` (section 4.5) to the point of
``Df`` (section 4.4), which sits at ``64 * Df`` in cell units. It is
compared in eighths of a grid unit, rounded down::

    d    = |Xcr - 64 * Dfr| + |Xci - 64 * Dfi|        (cell units, 1/64 grid unit)
    skip = T != 0  and  (d >> 3) > T

A distance equal to the threshold is written. Because the grid unit is
half the level spacing of every constellation, the same rule holds for
QPSK, 16-QAM and 64-QAM. ``Df`` lies within the constellation, so a cell
beyond the outermost level is measured to the outermost point. The
following table gives the boundary for some thresholds.

=========  =======================  ========================  ======================
``T``      Largest ``d`` written    Smallest ``d`` skipped    Skipped from, in grid
                                                              units
=========  =======================  ========================  ======================
0          any                      none                      off
1          15                       16                        1/4
2          23                       24                        3/8
8          71                       72                        9/8
15         127                      128                       2
=========  =======================  ========================  ======================

The rule applies to the non-pilot carriers of data and frame-closing
symbols that are written (section 6.4). A skipped carrier keeps both
branches' stored words, channel and slope, as they were. Pilots of every
kind and every carrier of a P2 symbol, the acquisition symbol included,
are never skipped. In the symbol whose write is skipped, the cell, its CSI
weight and the ICI terms do not change, since the cancellation of a symbol
reads its own decisions and not the words that it writes. From the next
symbol on, the skipped carrier's own cell and the ICI terms of its
neighbours up to ``N`` carriers away follow the word that was kept.

A skipped carrier makes no write request on either port, so at ``D`` of
50 the memory logic forwards nothing, and the next symbol reads the kept
word as it does at any other ``D`` (section 8). Where ``D`` is 49 or less
and the next symbol skips a carrier that the first symbol wrote, the
first symbol's word stays, although the next symbol read the older one.

``T`` is the active copy of the ``reserved`` field, held in the base's
received and active configurations (section 6.5), so it changes only at
a symbol start that applies a new configuration and a capture reads it
back whole. A core reset alone returns the active copy to 0, and ``T``
stays 0, as every other field does, until a later update is applied at a
symbol start (section 6.5). A ring reset alone leaves the active copy
and ``T`` as they are. The flag of a carrier travels on the decision
path's gated clock, whose enable stays high until cycle 56 after the last
pair, well past the gain stage in cycle ``16 + 2N``.

A QPSK cell whose stored channel has fallen well below the real one lies
beyond the outermost point, and its distance grows with the gap (``d`` is
128 for a cell at (128, 128), skipped at every ``T`` from 1 to 15). Such
carriers keep their words until the next P2 symbol corrects them
(section 4.8). With ``beta`` at 0, a quick rise of the gain holds the
channel for up to one frame where ``alpha`` is 3 or more in 2K, or 2 or
more in 1K. At smaller ``alpha`` the P2 symbols of one frame do not close
the gap: after a 6 dB rise in 2K at ``alpha`` of 1 the carrier is
released after 2 frames at ``T`` of 4, 3 frames at 2 and 4 frames at 1.
No bound is set for that case.

The value 0 skips nothing. It is the reset value and what a host of the
base design writes into reserved bits, so such a host sees the behaviour
of ``che``. The threshold is part of the active configuration and takes
effect like the other fields (section 6.5), at the first symbol start that
finds the pipeline empty after the update. A symbol is therefore never
processed with two thresholds, and a new threshold causes no restart. A
capture reads the active threshold back in bits 35:32.

14.2 Implementation
-------------------

The distance is taken in cycle ``12 + 2N``, on the registered carrier
that leaves the decision loop (``Xc``, the code of ``Df`` and the pilot
flag). Each axis's distance is clamped to two grid units (128 cell
units), which keeps the comparison exact because no threshold reaches
beyond it, and is formed as a 7-bit part and a 1-bit excess, so that
``128 - x`` needs no negation. The two parts and the two excesses are
added in the same cycle, zero for a pilot, and the sum's eighths are
compared with the threshold. Only the one-bit result is stored. It
travels on the decision path's gated clock to the gain stage of the data
update, cycle ``16 + 2N``, on four flip-flops at any number of taps, and
a fifth holds it one cycle more for branch 1, which the shared update
unit takes one cycle after branch 0 (section 7.1). There it clears the
carrier's write enable as each branch of the carrier passes to the step
stage, unless the update's own P2 line marks the carrier. From then on
the enable travels with the word to the write in cycle 51 (section 7.1),
so the revision adds no register after the gain stage and leaves the
write ports of the memories as they are. A skipped write is therefore
skipped at both places where the base uses the write enable: the SRAM's
write select and the memory's read bypass, which forwards a word only to
a read that meets its write.

The distance is not stored in parts. A register of the partial sums
beside the decision loop made the revision's synthesis build 13 of the
base's operators in another form, the P2 interpolator's lower product
sums among them, which no equivalence run could then match with the
routed base.

The new module ``che_erasure`` holds the distance, the test and five
flip-flops, one gate in the update unit joins the branch's flag and the
P2 flag to the write enable, and ``che`` connects them. The following table
compares the cells that the revision adds with the provision of section 13.

=====================  ===========  ==================================
Cells                  Provision    Revision on the goal die (run E18)
=====================  ===========  ==================================
Gates                  about 100    123
Flip-flops             5            5
Repair buffers         \-           58
=====================  ===========  ==================================

On the goal die the decision registers, the threshold registers and the
update unit's write enable stand up to 1,100 um apart, so the flag line
runs north along the spine and the patch's wires need 58 repair buffers.
The ECO adds 186 cells of the 200 allowed for cells added or moved in the
frozen base layout. One antenna diode comes on top; like fillers it
carries no logic and is not counted.

14.3 Deep-fade bound
--------------------

The revision is judged on a QPSK stream in 1K mode with PP2 and 12 data
symbols a frame and no frame-closing symbol, with ``alpha`` 12 and
``beta`` 15, at 30 dB SNR (stream seed 5, noise seed 99). The channel has
three paths at 0.10, 0.125 and 0.16 ``Tu`` with powers of 0, -3 and
-8 dB, and each path of each branch has a Doppler shift of 0.01 carrier
spacings times the cosine of a random angle. The count starts with
the first data symbol after acquisition. Both branches' samples are scaled
by 0.1 (20 dB) in data symbols 3 to 5 of that frame, a step at the symbol
boundaries, while the noise stays at its level. A decision counts as wrong
when the final decision of a sent cell differs from the transmitted
level. With ``T = 8``, at most 5% of the decisions in the six data
symbols after the fade may be wrong, where the base design must show more
than half wrong for the case to test anything. The model test gives 0.015
for ``che-eco`` and 0.913 for ``che``.

In 16-QAM and 64-QAM a faded cell falls near an inner point, so fewer
faded writes are skipped, and a small threshold also skips ordinary cells
of a dense constellation, whose channel then stops tracking. No bound is
set for them. The threshold for each constellation is left to the field
trial.

15 Spare cells and revision che-eco-metal
=========================================

15.1 Spare cells
----------------

The base carries spare cells, so that a change made after its masks are
cut can be made in the metal layers alone. The spares stand in islands
that a layout stage puts into the free sites after the last repair of
placement and before detailed routing, so the logic and the clock tree
keep the places that they have without them. Each island has its own tie
cell (``sky130_fd_sc_hd__conb_1``), and every input of its cells is tied
low through the tie's ``LO`` output, which holds every output constant.
Outputs are left open. A spare flip-flop is the design's scan type
(``sky130_fd_sc_hd__sdfxtp_1``) with its clock, data, scan data and scan
enable tied low, so it is on no chain and no clock tree. Every spare is
named ``spare_K_TYPE_N`` after its island ``K``, and the tie
``spare_K_tie`` drives the net ``spare_K_lo``.

The types are the inverter, the buffer, ``nand2``, ``nor2``, ``xor2``,
``xnor2``, ``mux2``, ``a21oi`` and ``o21ai`` in sizes 1, 2 and 4, the
scan flip-flop and the antenna diode ``diode_2``. A metal-only change
cannot resize a cell, and ``che-eco`` closed only with its patch cells
sized up to 8 by the distance to their loads, so every logic type comes
in three sizes. The following table gives the islands.

=============  =======  ========================================================  ============================================
Island         Count    Cells                                                     Site
=============  =======  ========================================================  ============================================
Background     46       one of each logic type in sizes 1 or 2, buffers and       a pitch of about 126 by 138 um over the
                        inverters in sizes 2 and 4, one flop, one diode (15)      spine and of 220 um along the middle channel
Patch          5        the erasure patch's types, mostly in size 2, with         a 2 by 2 block 100 to 165 um north of the
                        24 buffers and three diodes (62)                          decided cells, and one beside the write line
Driver         18       ``buf_2``, ``buf_4``, ``inv_2`` (3)                       beside each base driver of the patch, shared
                                                                                  by drivers within 25 um
Repeater       12       ``buf_2``, two ``buf_4``, ``inv_2``, ``inv_4``,           every 120 um along the threshold run and the
                        ``diode_2`` (6)                                           run from the decided cells to the write line
Flop           6        three flops, ``buf_2``, ``diode_2`` (5)                   beside a register of the four leaves of the
                                                                                  decision path's gated clock nearest the
                                                                                  decided cells and the two nearest the write
                                                                                  line
=============  =======  ========================================================  ============================================

The drivers that the erasure patch loads are the threshold bits
``ring.active_config[35:32]``, ``update.p2_line[18]``,
``update.branch_line[18]``, ``update.write_line[19:18]``, the pilot bit
``ici.carrier_line[14][7]`` and the decided cells ``ici.decided_cell_*``
and ``ici.decided_code_*``. A leaf of the gated clock takes at most three
new sinks, each within 150 um of a register on it, because in ``che-eco``
a farther sink took a leaf's slew over the 150 ps limit.

The counts come from a trial of ``che-eco`` on the routed base of release
1.3, with its patch mapped by synthesis onto the spare types, every cell
held at a spare's size and repair allowed the spare buffers alone (run
W5, ``runs/spare_cells.rst``). Its need and the islands' count near each
site are compared there. Spare cells are reported apart from the design's
instances everywhere, like decaps, and are no part of the size estimate.

The patch block leaves the decided cells' own area free, because
``che-eco`` places three quarters of its new cells within 48 um of their
mean, and islands there pushed those cells out of reach of their timing.
The block holds mostly size 2, as the trial sized the patch, and 96
buffers, against the 42 that the trial placed beside the decided cells,
because the spares stand farther from the patch's places than new cells
would. The base of run R34 carries 1,300 spares in 82 islands, 9,454 um2.

15.2 Revision che-eco-metal
---------------------------

``che-eco-metal`` makes the change of section 14 in the metal layers
alone. It is not built on the present base: its scripts and configuration
ran on the base of commit d40e49d and stay in the repository outside the
build. Its RTL and testbench are those of ``che-eco``. The revision's patch
is written as a module of cell functions and mapped by synthesis onto the
spare types. Each patch cell first takes the nearest free spare of its
function and wanted size to the place that ``che-eco``'s placement gives
it, with sizes chosen by the distance to the loads as in ``che-eco`` but
held at 4 and below. The cells are then drawn towards the spares of what
they connect to, and the assignment with the shortest patch nets in
twelve rounds is kept. The spares leave their tie nets and take the patch's nets, and
the changed nets are routed on met1 to met4. A used spare flop takes its
clock from a leaf of the decision path's gated clock, at most three a
leaf and within 150 um of a register on it, and joins the nearest chain
of that clock. Timing and slew are mended with spare buffers alone, each
within 80 um of the place that repair chose for it, and antennas with
metal bridges or spare diodes. All met1 to met4 fill is set
aside while the patch is routed and repaired and is then drawn again over
the whole die, and li1 and met5 with their fill stay as the base drew
them. No cell is added, moved, removed or resized.
