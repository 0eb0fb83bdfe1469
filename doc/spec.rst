Spey-DFE specification
======================

Spey-DFE is the decision-feedback equalizer of the 32APSK ground-terminal
demodulator. It is one flat hardened block, ``spey_dfe``, on IHP SG13G2. It
takes T/2 samples from timing recovery, holds each frame's payload until frame
sync returns the frame's MODCOD, equalizes the payload and hands soft symbols to
the demapper. The main clock ``clk`` runs at 140 MHz and the block issues one
symbol every two cycles, so the grade is 70 Mbaud. The same RTL, with the sky130
memory and clock-gate wrappers, is synthesized for sky130hd at 90 MHz as the
reference of the shipping part.

The ports, registers, ring packets and the outcome of every collision are in
the interface document. This document states the function, bit for bit, and
derives the sizes and margins of the implementation.

Data flow
---------

.. code-block:: text

   smp_* -> ingress -> header_wait (u_dl_bank0/1) -> ffe -> volterra -> dfe_loop -> egress -> sym_*
                          ^ mc_*                               ^   |  ^      |
                          |                          dfe_terms |   |  | lms  +-> carrier_port -> cr_*
                          |                     centroid_store (u_ct_bank0..3)
   ring_* -> ring_node -> ring_sync (settings, status, table access)

- ``ingress`` registers the sample link, finds frame boundaries, drops the
  header except its last ``K`` samples (the context words), and writes the
  context and payload into the delay line with their flags.
- ``header_wait`` holds the delay line (512 samples in two banks, payload sample
  ``k`` in bank ``k mod 2``), the frame table, the MODCOD pairing and the frame
  release.
- ``eq_core`` holds the symbol datapath and its step control: ``ffe``,
  ``volterra``, ``dfe_loop`` with the ``slicer`` and the tap-one table,
  ``dfe_terms``, ``centroid_store``, ``lms`` and ``carrier_port``.
- ``egress`` is a four-entry output FIFO with the soft-symbol registers.
- ``ring_node`` (on ``ring_clk``) and ``ring_sync`` carry configuration, status
  and centroid-table accesses between the ring and ``clk``.

Arithmetic conventions
----------------------

All values are two's-complement integers. A complex value has an I and a Q part
of the same width, and every operation acts on both parts unless stated.

==================  ==============================================================
notation            meaning
==================  ==============================================================
``sat(x, w)``       clamp ``x`` to ``[-2^(w-1), 2^(w-1) - 1]``
``rsh(x, s)``       ``floor(x / 2^s)``, the arithmetic right shift
``rnd(x, s)``       ``floor((x + 2^(s-1)) / 2^s)``, round half up
``a * b``           complex product, exact: ``(ai bi - aq bq) + j (ai bq + aq bi)``
``conj(a)``         ``ai - j aq``
``|a|2``            ``ai^2 + aq^2``, exact
==================  ==============================================================

Scales:

- A sample ``s`` is 10 bits, one LSB of the sample link.
- ``x``, ``y``, ``z``, centroids ``c``, ideal points ``a`` and the tap-one
  entries are 16 bits with an LSB of 1/8 sample LSB (the soft-symbol scale).
- FFE taps ``w`` are 12 bits with value ``w / 1024``. The DFE taps ``b1`` to
  ``b3`` and the Volterra coefficients ``v0``, ``v1`` are 12 bits with value
  ``/ 2048``.
- The outer ring of every constellation sits at radius 3200 (400 sample LSBs),
  which the AGC ahead of the block maintains.

Frames and symbols
------------------

A frame on the sample link starts with ``smp_sof`` on its first header sample.
The header is 90 symbols (samples 0 to 179). The payload runs from sample 180
to the sample marked ``smp_eof``. ``L`` is the number of payload samples.

- ``smp_eof`` on a header sample: the frame is discarded and counted as
  malformed.
- ``smp_sof`` before the payload has seen ``smp_eof``: the running frame ends on
  the sample before, as if that sample had carried ``smp_eof``, and is counted as
  malformed. The new frame starts normally.
- Odd ``L``: one zero sample is appended, so the frame has ``(L + 1) / 2``
  symbols. Its last symbol carries ``sym_last`` as usual. The frame's write-back
  is skipped and the frame is counted as malformed. The parity is known only at
  ``smp_eof``, long after output has begun, so the frame cannot be discarded.
- Samples outside a frame (after ``smp_eof``, before the next ``smp_sof``) are
  accepted and dropped.

The context is the last ``K`` header samples, where ``K`` is ``FFE_TAPS``
rounded up to even. They are written ahead of the payload and flagged, so
every frame starts in bank 0.

The frame's symbols are ``n = 0 .. S-1`` with ``S = ceil(L / 2)``. Symbol ``n``
is centred on payload sample ``p(2n)``. Payload index ``-K .. -1`` names the
context words (``p(-1)`` is header sample 179), and indices ``L`` and above are
zero (padding).

MODCOD table
------------

Frame sync returns one MODCOD per frame on ``mc_modcod``. The numbering is the
one of ETSI EN 302 307-1, section 5.5.2.2. The ring ratios are those of its
sections 5.4.3 and 5.4.4 (Tables 9 and 10), applied to an outer radius of 3200.

=========  ===========  =======  =====================  ==========================
MODCOD     type         points   rings (inner first)    radii R0, R1, R2
=========  ===========  =======  =====================  ==========================
0          dummy        none     discards the frame
1 - 11     QPSK         4        4                      3200
12 - 17    8PSK         8        8                      3200
18         16APSK 2/3   16       4 + 12                 1016, 3200
19         16APSK 3/4   16       4 + 12                 1123, 3200
20         16APSK 4/5   16       4 + 12                 1164, 3200
21         16APSK 5/6   16       4 + 12                 1185, 3200
22         16APSK 8/9   16       4 + 12                 1231, 3200
23         16APSK 9/10  16       4 + 12                 1245, 3200
24         32APSK 3/4   32       4 + 12 + 16            607, 1724, 3200
25         32APSK 4/5   32       4 + 12 + 16            657, 1787, 3200
26         32APSK 5/6   32       4 + 12 + 16            690, 1821, 3200
27         32APSK 8/9   32       4 + 12 + 16            739, 1877, 3200
28         32APSK 9/10  32       4 + 12 + 16            744, 1883, 3200
29 - 31    reserved     none     discards the frame
=========  ===========  =======  =====================  ==========================

The radii are ``round(3200 / gamma)`` for 16APSK and ``round(3200 / gamma2)``,
``round(3200 gamma1 / gamma2)`` for 32APSK, with gamma = 3.15, 2.85, 2.75, 2.70,
2.60, 2.57 and (gamma1, gamma2) = (2.84, 5.27), (2.72, 4.87), (2.64, 4.64),
(2.54, 4.33), (2.53, 4.30).

Points are numbered ring by ring, inner ring first, and counter-clockwise
within a ring from its first angle. The angle of point ``k`` of a ring is:

============  ==============  ===================
ring size     first angle     step
============  ==============  ===================
4             45 degrees      90 degrees
8             0               45
12            15              30
16            0               22.5
============  ==============  ===================

Ideal points. Every angle is a multiple of 7.5 degrees. ``U(a)`` for angle index
``a`` (angle ``7.5 a`` degrees) is the unit vector with 16384 for 1.0:

===  =======  =======     ===  =======  =======
a    U_i      U_q         a    U_i      U_q
===  =======  =======     ===  =======  =======
0    16384    0           7    9974     12998
1    16244    2139        8    8192     14189
2    15826    4240        9    6270     15137
3    15137    6270        10   4240     15826
4    14189    8192        11   2139     16244
5    12998    9974        12   0        16384
6    11585    11585
===  =======  =======     ===  =======  =======

``U(a + 12) = (-U_q(a), U_i(a))``. The ideal point of point ``p`` on ring ``r``
at angle index ``a`` is ``a(p) = rnd(R_r U(a), 14)`` per part. A point index at
or above the constellation's size, and every point of MODCOD 0 and 29 to 31,
has the ideal point 0.

Datapath, symbol by symbol
--------------------------

The equations below are the reference model. Each state has a stated
version, so the model can work symbol by symbol without cycle timing.

Feedforward filter. ``N = FFE_TAPS``, centre index ``C = floor(N / 2)``.
``w_C`` is fixed at ``1024 + 0j``; the other taps adapt.

.. code-block:: text

   s_k(n) = p(2n + C - k)                      k = 0 .. N-1
   x(n)   = sat(rnd(sum_k w_k s_k(n), 7), 16)

Volterra section. ``u(-1) = 0`` at each frame start.

.. code-block:: text

   m(n)  = |rsh(x(n), 4)|2 >> 8                  unsigned, below 2^16
   u(n)  = sat(rsh(x(n) m(n), 8), 16)            x times a real number
   y(n)  = sat(x(n) + rnd(v0 u(n) + v1 u(n-1), 11), 16)

Feedback terms. ``P[0..31]`` is the tap-one table and ``c[0..31]`` the working
centroids.

.. code-block:: text

   T1(n) = P[d(n-1)]                             0 for n < 1
   T2(n) = sat(rnd(b2 c[d(n-2)], 11), 16)         0 for n < 2
   T3(n) = sat(rnd(b3 c[d(n-3)], 11), 16)         0 for n < 3
   z(n)  = sat(y(n) - T1(n) - T2(n) - T3(n), 16)  exact sum, one saturation

Slicer. ``t = rsh(z, 6)`` (10 bits) and ``mag = |t|2``.

- Ring: for two rings ``r = (mag >= T0)``; for three rings ``r = 0`` if
  ``mag < T0``, else 1 if ``mag < T1``, else 2. One ring gives ``r = 0``.
- Quadrant ``q``: 0 for ``ti >= 0, tq >= 0``; 1 for ``ti < 0, tq >= 0``;
  2 for ``ti < 0, tq < 0``; 3 for ``ti >= 0, tq < 0``.
- ``along = |ti|`` and ``across = |tq|`` in quadrants 0 and 2, swapped in 1 and
  3. The angle within the quadrant is at or beyond boundary ``beta`` when
  ``across * 2048 >= along * K(beta)``.

  ==========  =========  ==========  =========
  beta        K(beta)    beta        K(beta)
  ==========  =========  ==========  =========
  11.25       407        56.25       3065
  22.5        848        60          3547
  30          1182       67.5        4944
  33.75       1368       78.75       10296
  ==========  =========  ==========  =========

- Sector ``k`` within the ring, from the count ``b`` of boundaries passed:

  ==========  ======================  ===================
  ring size   boundaries              k
  ==========  ======================  ===================
  4           none                    q
  8           22.5, 67.5              (2q + b) mod 8
  12          30, 60                  3q + b
  16          11.25, 33.75, 56.25,    (4q + b) mod 16
              78.75
  ==========  ======================  ===================

- The decision ``d(n)`` is the ring's first point index plus ``k``.

Ring thresholds are computed in each frame change from the copied-in centroids.
``S_r`` is the sum of ``|rsh(c[p], 6)|2`` over the points of ring ``r``, and
``G(4) = 8192``, ``G(12) = 2731``, ``G(16) = 2048``.

.. code-block:: text

   T_j = (S_j G(size_j) + S_(j+1) G(size_(j+1))) >> 16      j = 0, 1

Centroid tracking and adaptation. ``mu_c``, ``mu_f`` and ``mu_b`` are shift
settings.

.. code-block:: text

   c[d(n)] = sat(c[d(n)] + rsh(z(n) - c[d(n)], mu_c), 16)    unless frozen
   e(n)    = sat(z(n) - a(d(n)), 16)                          error against the ideal point
   P[d(n)] = sat(rnd(b1 c[d(n)], 11), 16)                     refresh, every decision

The LMS error is taken against the fixed ideal point, not the tracked
centroid. With a unity centre tap alone, taps and centroids could otherwise
drift together towards a low-gain solution of lower error power, because the
error is jointly quadratic in both. The centroids still set the thresholds and
the feedback terms.

One tap adapts per symbol, by round robin over the adaptive taps, with index
``i = n mod (N + 2)``. Indices ``0 .. N-2`` are the FFE taps in order without
the centre tap, ``N-1`` is ``b1``, ``N`` is ``b2`` and ``N+1`` is ``b3``.

.. code-block:: text

   w_k = sat(w_k - rnd(e(n) conj(s_k(n)), mu_f), 12)
   b_j = sat(b_j + rnd(e(n) conj(g_j(n)), mu_b), 12)
   g_j(n) = c[d(n-j)], or 0 when n < j

The adaptation check (``model/check_adaptation.py``) runs the model with the
reset ADAPT settings over 20 frames of 2,000 payload samples at 16 dB,
alternating MODCOD 26 and 20 on the channel of the test cases. Its figure is
the symbol error rate over frames 2 to 19, the share of decisions that differ
from the sent points. We ran it for seeds 1 to 8 and set each bound at the
mean plus three standard deviations, rounded up. The check itself runs seed
7, which gives 0.1333 and 0.0213.

=============  ======  =========  ===============  =====  ======================
MODCOD         mean    std. dev.  seeds 1 to 8     bound  ``--step-shift -2``
=============  ======  =========  ===============  =====  ======================
26 (32APSK)    0.1374  0.0074     0.1230 - 0.1442  0.16   0.1606 - 0.1854
20 (16APSK)    0.0215  0.0022     0.0180 - 0.0249  0.03   0.0277 - 0.0333
=============  ======  =========  ===============  =====  ======================

A degraded step shows in the 32APSK rate first. With ``--step-shift -2``
(``mu_f`` and ``mu_b`` two higher, so every step is a quarter) the 32APSK
bound fails for every seed, and seed 7 gives 0.1732. With ``--step-shift 2``
the outer-ring gain falls to about 1,000 and both rates exceed 0.79. Doubled
steps (``--step-shift 1``) give 0.1354 to 0.1727, mostly inside the spread of
the seeds, and seed 7 passes with 0.1453.

Carrier phase error, one per symbol:

.. code-block:: text

   pe(n) = sat(rnd(zq(n) ai - zi(n) aq, 12), 12)      a = a(d(n))

Versions of the state
---------------------

The datapath is pipelined, so an update reaches later symbols after a fixed
lag. The model applies exactly these lags; stalls change none of them.

===============================================  ===============================================
value used for symbol n                          includes the updates of
===============================================  ===============================================
FFE taps in ``x(n)``                             symbols ``j <= n - 11`` of the frame
``b2``, ``b3`` in ``T2(n)``, ``T3(n)``           symbols ``j <= n - 5``
``c`` in ``T2(n)``, ``T3(n)`` and ``g_j(n)``     symbols ``j <= n - 3``
``P[d(n-1)]`` in ``T1(n)``                       refreshes by decisions ``j <= n - 4``
``c[d(n)]`` in its own update                    symbols ``j <= n - 1``
``b1`` in the refresh by ``d(n)``                symbols ``j <= n - 2``
``c[d(n)]`` in the refresh by ``d(n)``           symbol ``n`` itself
the tap updated by symbol ``n``                  symbols ``j <= n - 1``
===============================================  ===============================================

Every update of a frame's symbols is applied before the next frame's
frame-change sequence, and the values at a frame start include all of them.
The refresh by ``d(j)`` is thus first selectable for ``d(j + 3)``.

Carrier port hold and freeze
----------------------------

``cr_strobe`` is a one-cycle pulse for each output symbol, in symbol order, with
``cr_phase_err`` holding ``pe(n)`` from that cycle until the next strobe.
``cr_hold`` and ``cr_freeze`` are sampled in each strobe cycle. The values
sampled at the strobe of symbol ``n`` govern the updates driven by symbol
``n + 4`` of the same frame. Symbols 0 to 3 of a frame are governed by zeros.

- hold: no tap update (FFE or ``b``) by that symbol.
- freeze: no tap update and no centroid update by that symbol.
- The tap-one refresh runs for every decision.
- ``cr_freeze`` sampled at the strobe of the frame's last symbol skips the
  frame's write-back, all of it.

Frame change
------------

A released frame starts once the previous frame's last symbol is in the egress
FIFO and its updates are done. The datapath holds while the frame-change
sequence runs, in this order:

1. Write-back: the 32 working centroids go to the previous frame's MODCOD slot,
   except entries that the ring wrote since that frame's copy-in. Skipped when
   ``cr_freeze`` was sampled high at the previous frame's last symbol, when that
   frame had an odd payload, or when there was no previous frame since reset.
2. Settings: at the edge that ends this step the shadow settings (``mu_f``,
   ``mu_b``, ``mu_c``, ``v0``, ``v1``) become active and the frame number
   counts up. A settings write executed in the same cycle stays pending for
   the next frame change.
3. Copy-in: the 32 centroids of the new MODCOD's slot go to the working
   registers.
4. Thresholds from the copied-in centroids.
5. Full refresh: ``P[p] = sat(rnd(b1 c[p], 11), 16)`` for all 32 entries.
6. The decision history, the round-robin index and ``u(-1)`` are cleared.

FFE taps, ``b1`` to ``b3`` and the settings carry over from frame to frame.

After ``rst_n`` the block initializes the centroid table with the ideal points
of every slot (1,024 words). ``smp_ready`` stays low until that is done. Reset
values: ``w_C = 1024``, every other tap 0, ``c`` and ``P`` 0, settings at their
defaults (interface document).

MODCOD pairing and frame release
--------------------------------

A frame's header ends in the cycle its sample 179 is accepted (cycle ``h``). A
MODCOD accepted in cycle ``t`` belongs to the oldest stored frame that has none
yet and for which ``h < t <= h + T_mc``, with ``T_mc = 320``. Any other MODCOD
is dropped and counted. A frame with no MODCOD by cycle ``h + T_mc`` is
discarded and counted, and so is a frame paired with MODCOD 0 or 29 to 31.

Two rules keep the pairing unambiguous and the delay line bounded:

- While a stored frame still waits for its MODCOD inside its window,
  ``smp_ready`` is low for the next frame's sample 179. At most one frame waits
  for a MODCOD, so a lost MODCOD can shift no later frame, however short the
  frames. Payloads of 143 samples or more never meet this stall at full rate.
- At most two frames wait in the delay line (stored and not yet being read).
  While two wait, ``smp_ready`` is low for every sample from the cycle after
  the second one's ``smp_eof`` until the older one starts being read. A frame
  that ends by ``smp_sof`` lets that ``smp_sof`` in, and the new frame stops at
  its sample 179 until fewer than two frames wait.

``smp_ready`` is also low while the delay line is full, during reset and
during the table initialization.

Sizes and margins
-----------------

Delay line. A frame's payload is written as it arrives, one sample a cycle, and
read two samples per two-cycle step, one from each bank. Reading of a frame
starts after its MODCOD and the frame change, so the delay line must hold
``K + T_mc + F + X`` samples, where ``F`` is the flush of the previous frame and
``X`` the frame-change sequence. The flush takes about 16 cycles. The sequence
takes 8 cycles for write-back, 8 for copy-in, 68 for the full refresh, whose
reads also feed the ring thresholds, and a few of control: about 90 cycles.
With ``K = FFE_TAPS = 6`` context words that is ``6 + 320 + 16 + 90 = 432`` of
512 words, a margin of 80 words. The header gives 180 cycles per frame for the
flush and the sequence, so back-to-back frames at full rate never lose a
symbol.

Cells and core. The plan counted about 32,000 cells; the first synthesis
gave 77,533 without buffers and ties at ``FFE_TAPS = 8``, and no tap count
reaches the plan, so ``FFE_TAPS`` is 6, the setting nearest it. Release 1.2
had 81,327 cells. The shared arithmetic below brings that to 66,113 (run 25),
which is the planned size from this RTL freeze on.

The outline is derived at RTL freeze and is then fixed, since the SoC top
reserves it and it must not move with a netlist change or an ECO.
``make outline`` (``scripts/derive_outline.tcl``) reads the scan-inserted
netlist and the macros from the floorplan database and puts them at 53% of a
1.6:1 core on whole sites (0.48 um) and rows (3.78 um). A 10 um margin,
rounded up to 10.08 um and 11.34 um, gives the die. The flow's settings hold
the result (``DIE_AREA`` and ``CORE_AREA``), and the floorplan check measures
the starting utilization of each run's scan-inserted netlist in that core and
fails when it leaves 53% by more than 2 points.

================================  ======================  ======================
item                              release 1.2 (run 11)    release 2.0 (run 25)
================================  ======================  ======================
standard cells, scan-inserted     1,165,654 um2           994,222 um2
macros                            390,487 um2             390,487 um2
core at 53%, 1.6:1                2167.20 x 1353.24 um    2044.80 x 1277.64 um
die                               2187.36 x 1375.92 um    2064.96 x 1300.32 um
die area                          3.010 mm2               2.685 mm2
================================  ======================  ======================

The macros are two 702.83 x 136.97 um delay-line banks and four 416.64 x
118.78 um centroid banks. The core must be wider than one delay-line bank, two
centroid banks and two 40 um channels (702.83 + 2 x 416.64 + 2 x 40 = 1616
um), which both outlines are.

Cells by unit. ``make area`` counts cells without buffers and ties,
flip-flops and area by unit from the synthesized netlists
(``scripts/area_by_unit.py``). Release 1.2 is the synthesis of RTL
``1ca48d8`` (runs 17, 18 and 22), and the present RTL is that of runs 25 and
26.

==================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
unit                cells 1.2   cells now   flops 1.2   flops now   um2 1.2     um2 now     sky130 1.2  sky130 now
==================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
``dfe_terms``       16,214      11,249      689         425         181,624     123,050     11,900      8,081
``volterra``        15,331      8,857       630         593         169,787     106,702     8,304       5,348
``ffe``             12,490      12,392      489         489         134,836     133,385     6,038       6,120
``dfe_loop``        10,984      10,984      1,565       1,565       160,310     160,310     8,921       8,914
``centroid_store``  9,924       7,964       1,840       1,714       162,885     138,524     9,314       8,874
``lms``             6,651       5,794       778         679         91,879      80,425      4,546       3,809
``carrier_port``    3,063       2,221       125         197         33,635      28,628      1,823       1,826
other units         6,670       6,652       1,230       1,230       107,018     106,930     6,063       6,058
``spey_dfe``        81,327      66,113      7,346       6,892       1,041,975   877,954     56,909      49,030
==================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The area columns are IHP logic area without buffers and ties, and the sky130
columns count the sky130hd reference netlist of the same RTL, mapped for area
(``make sky130-ref``). ``ffe``, ``dfe_loop`` and the other units are release
1.2's RTL, and their counts move by up to 98 cells with the mapper's choices
around them.

The datapath needs 50 real products per symbol: 20 in the FFE (five adaptive
complex taps of 12 x 10 bits, the centre tap being a shift), 12 in the Volterra
section (two 12-bit squares, two 16 x 16 cubes, eight 12 x 16 coefficient
products), 8 for ``T2`` and ``T3`` and 4 for the tap-one refresh (12 x 16), 4
in the LMS update and 2 for the phase error. At two cycles a step that is 27
multipliers, not 25, because ``T2`` and ``T3`` get their centroid only at the
start of the step that must produce them. The state to hold is the working
centroids and the tap-one table (1,024 bits each), the taps (192), the FFE
window (120) and some 180 bits of settings, thresholds and Volterra history.
Each is held once. Release 1.2 built more than that:

- ``volterra``: 12 product trees where 6 would serve, since every tree worked
  in one cycle of the step and idled in the other, and the squares as general
  multipliers.
- ``dfe_terms``: 12 trees, all in cycle A, where 8 would serve.
- ``ffe``: the sample's five Booth digits split 3 and 2 over the cycles, so
  one row in three idles in cycle B, and the sum is 26 bits where 25 hold it.
- ``centroid_store``: two squarers and constant products for the thresholds
  (3,509 cells), which run only in the frame change.
- ``lms`` and ``carrier_port``: two final adders and tap steps, and two phase
  products, each used in one cycle.

Product schedule. Every unit keeps the lags of the versions table, and every
product tree that can serve both cycles of a step now does, except those
listed below. The table gives
what each tree forms in each cycle. A step is cycle A followed by cycle B, and
"next A" is cycle A of the following step.

==================  =====================  ==============================  ==============================
unit                trees                  cycle A                         cycle B
==================  =====================  ==============================  ==============================
``ffe``             two, one per part      samples' Booth digits 0 to 2    digits 3 and 4, with the cycle
                    (release 1.2)          times the five taps             A result added
``volterra``        one folded squarer     ``|rsh(x, 4)|2`` for ``m``      addition of ``m``
                    pair of 14 rows
``volterra``        one cube tree          ``x_i m``, and the addition     ``x_q m``, and the addition
                                           and saturation of the Q part    of the I part
                                           of the previous symbol
``volterra``        one coefficient tree   Q part of ``v0 u + v1 u(n-1)``  I part of the next symbol's
                    of four terms          for the symbol whose I part     sum, and the addition and
                                           took cycle B, and the I part's  saturation of the Q part
                                           addition
``dfe_terms``       four ``T2`` products   ``b2 c[d(n-2)]``                rounding and saturation
``dfe_terms``       two two-term trees     ``b3 c[d(n-3)]`` from ``cu``    refresh ``b1 c[d(n-3)]`` from
                                                                           the same ``cu``, rounded and
                                                                           written to ``P`` in next A
``lms``             one two-term tree,     real part of ``e conj(r)``,     imaginary part, real part
                    one final addition     imaginary part added and        added
                    and tap step           real part stepped
``carrier_port``    one tree of one        ``-zi aq`` with the rows of     ``zq ai``, and the addition,
                    product and two        ``zq ai`` as addends            rounding and saturation of
                    addend rows                                            the previous symbol, the pass
                                                                           picked by the unit's own copy
                                                                           of the cycle flag
``centroid_store``  one folded 10-bit      I part of entry ``p``, then     Q part, in the frame change
                    squarer                ``S1 G(12)`` by six shift and
                                           add steps
==================  =====================  ==============================  ==============================

Two registers of ``centroid_store`` feed these trees. ``rd`` holds the entry
read for the decided point before its update, and ``cu`` the same entry after
it. ``cu`` is loaded for every decision, with the unchanged value when the
symbol is frozen, and the decision's valid flag travels with it, so ``T3`` of
symbols 0 to 2 is zero and no refresh is written for a decision before the
frame's symbol 0. In the frame change the ``T3`` trees take ``b1`` times each
entry read into ``rd``, two cycles an entry, so the full refresh still takes
64 cycles of products. The same reads feed the threshold squarer. ``T0`` is
loaded at refresh count 47 and ``T1`` at count 67 as the larger of ``T1``
and ``T0``, so the slicer, which tests ``T1`` alone for the outer ring, gives
the rings of the rule above for every pair. Release 1.2 loaded them at the
same counts, and the first decision that reads them comes at least 20 cycles
later. ``pe_step`` is registered at the same edge as in
release 1.2, so ``cr_strobe`` and ``cr_phase_err`` keep their cycle.

The shared trees need their inputs at the same edges as before. In particular
``dfe_terms`` relies on ``cu`` and ``b1`` being written only at the end of
cycle B, and ``lms`` on the taps being written only there. The unit
miters (``make miter``) drive that timing against the release 1.2 units, and
the bench and gate-level simulation check the whole.

What stays above the need:

- ``ffe`` keeps release 1.2's form. Booth-coding the taps instead, three
  digits a cycle on 25-bit trees, saved 2,406 cells (10,084), but the digits
  must be picked from the live tap register in each cycle to keep the taps'
  version, and that select missed placed timing by 0.51 ns in run 24.
- ``dfe_loop`` keeps two slicers and nine ``T1`` candidates, which the loop's
  timing needs (about 3,000 cells, estimate).
- ``volterra`` forms both squares of ``m`` in cycle A and adds them in cycle
  B. One squarer over both cycles would put the second square and the
  addition in one cycle. It was not tried.
- ``dfe_terms`` keeps its own 32:1 select of the centroids for ``T2``. The
  select in ``centroid_store`` reads the same entry in cycle A, but the path
  from ``point`` through that select and across to the ``T2`` trees measured
  3.61 ns without wires in a stand-alone netlist, against 3.52 ns for the
  select in place. The decision is registered for the select at the step
  edge where ``point`` takes it, as a one-hot code of ``point[1:0]`` and one
  of ``point[4:2]``, and each entry's select is the AND of two bits, kept as a
  net that drives the 32 bits of its entry. Until run 35 the five ``point``
  bits were decoded in four copies and fanned out to 1,024 AND terms, and that
  decode was run 34's worst path at sign-off (-0.184 ns at slow). A full
  32-bit one-hot register put the whole decode behind the decision, which
  arrives late in cycle B, and placed at -0.743 ns (run 36).
- ``centroid_store`` writes back through four row selects (1,449 cells). One
  word per cycle would cut them but stretch the frame change by 24 cycles and
  cut the delay-line margin from 80 to about 56 words.

The library has no full-adder or majority cell, and with the flow's synthesis
a full adder costs 11.7 cells where sky130hd maps it to one ``fa_1``.
``make adder-cost`` puts one 16-bit word in carry-save form (``a ^ b ^ c`` and
the majority) through the flow's own synthesis on 0.1.4 and gets 187 cells,
all ``nand``, ``inv`` and one ``xnor2``. Most of that cost is the mapper, not
the library. ORFS's area script maps with ``map -B 0.9`` and no delay target,
while abc's area mapper (``map -a``) and its ``&nf`` mapper both take 6 cells
a bit (96). On the whole block the flow's script gives 66,125 cells without
buffers and ties (run 30), ``map -a`` gives 56,374, and ``&nf`` with a 3.6 ns
target on the typical Liberty gives 50,141 (run 32). That is why the
arithmetic units are 1.2 to 2.0 times their sky130 size (1.4 to 2.1 in release
1.2), and the 27 multipliers alone come to about 28,000 cells here.

We therefore put the floor of this function on SG13G2 near 50,000 cells, the
``&nf`` count, rather than on an assumed 12 cells per full adder. About 32,000
would still take a smaller function. The flow keeps its own mapper in release
2.1. Run 32's ``&nf`` netlist placed at -1.36 ns against -0.61 ns for the flow's
netlist of the same RTL (run 31), and with 8% less cell area it would start
the fixed outline at about 50% utilization, outside the floorplan check's 53%
and 2 points.

Decision loop. The loop is one symbol, two cycles, two register stages, and no
multicycle exception. Stage A subtracts the registered ``T1`` from ``y - T2 -
T3`` and starts ``mag`` on the top 10 bits of ``z``. Stage B finishes ``mag``,
compares it with the thresholds, resolves the sector, forms the one-hot point
index and selects ``P(d)`` from the 32 entries. The loop never multiplies by a
variable. The per-stage budget at the slow corner is:

=======================================  =========
item                                     ns
=======================================  =========
period                                   7.14
setup uncertainty                        -0.20
clock to Q                               -0.45
scan flop setup                          -0.25
skew                                     -0.20
5% OCV on the remaining path             -0.30
logic and wire per stage                 5.74
=======================================  =========

Centroid update. The update ``c = c + rsh(z - c, mu_c)`` is written into the
entries and ``cu`` at the end of cycle B, from ``rd``, registered at the end of
cycle A, and from ``z``. ``z`` changes only at the end of a cycle B, and cycle
B always follows a cycle A, so the paths from ``z`` have two cycles. The
functional SDC sets them as a multicycle path of two for setup, with hold at
the launching edge, and it is the block's only multicycle path. ``eq_core``
asserts that ``z`` is stable in every cycle that writes an update. Sign-off's
bench runs without assertions, so ``make check-update-hold`` runs five bench
tests on the RTL with them. Without the exception the paths from ``z``, which
cross from the loop square to the entries, missed by 0.32 ns after the tree
and at global route (run 37), and the repair could not move them.

SRAM read path. The read clock-to-data of the 256x32 macros is about 5.3 ns at
the slow corner, so read data goes straight into capture registers placed
within 50 um of the pin edge, and the macro clock pins are clocked ahead of
those registers. The advance is set at 0.7 ns on late arrivals. Against the
registers' early arrival, 5% OCV on about 2.7 ns of insertion takes about
0.27 ns of it, and at 0.3 ns the read paths missed by 0.2 ns (run 12). The
SRAM inputs keep 3.6 ns of setup slack or more, and an earlier macro clock only
adds to their hold slack.

Carrier port. The neighbour's loop filter takes the phase error
combinationally, so the port budget is 4.65 ns in and out (65% of the period
outside, 35% inside). The output registers and the hold and freeze input
registers sit at the west edge, and the phase error crosses the die through
one transport register stage.

Reset lengths. ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and
released through two-flop synchronizers. Each domain sees the other's reset
through a two-flop synchronizer, which needs the pulse to span two edges of
the slower clock plus its metastability window. Both resets must therefore be
held low for at least 4 periods of ``ring_clk`` and 4 of ``clk``, which is
200 ns in ``func`` and 160 ns in ``shift``.

Standard-cell library
---------------------

The block is built and signed off on the kit's own standard-cell views in
``libs.ref/sg13g2_stdcell``: the Liberty of revision 0.1.4 at slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), the technology LEF,
the cell LEF and the cell GDS. Synthesis, every flow stage, the ECO, the views,
the own checks and sign-off (its ``[[corner]]`` entries) read the same
Liberty. Release 2.0 read the copies in the flow's platform folder, revision
0.1.3. Revision 0.1.4 gives every input pin a capacitance range of about 9%
either side of its nominal value. The timer takes the upper end for setup and
the lower end for hold, so both checks read worse than on 0.1.3.

The two technology LEFs differ in four places:

- TopMetal1 pitch: 3.28 um in the kit's file, its width plus its spacing, and
  2.28 um in the platform's, which is below the layer's own minimum.
- TopMetal2: the kit's file adds the spacing table of 5 um between lines
  wider than 5 um that run side by side for over 50 um.
- The generated vias between Metal5 and TopMetal1 and between TopMetal1 and
  TopMetal2: the kit's enclosures (0.1 um of Metal5, 0.42 um of TopMetal1) are
  those of the TopVia1 layer itself, while the platform's rule has none on
  Metal5 and 0.61 um on TopMetal1.
- ``WIREEXTENSION 0.10`` on Metal2, in the platform's file only. It equals
  half the Metal2 width, which the router extends by anyway.

We take the kit's file. Signals stay on Metal2 to Metal5 and the block draws
no TopMetal2, so the pitch and the spacing table change no route, and the
TopMetal1 tracks follow the kit's pitch. The via rule shapes the grid's vias
from Metal5 to TopMetal1, which DRC with the kit's decks judges. The cell LEF
differs from the platform's in ``BUSBITCHARS`` alone, and the cell GDS is the
same file.

Floorplan and clocking
----------------------

The core is the fixed outline derived above: standard cells and macros fill
53% of it at the start, with an aspect ratio of 1.6:1. The grid is Metal1
followpins, Metal5 straps over the macros and TopMetal1 straps as the block's
supply pins; TopMetal2 belongs to the chip. Signals route on Metal1 to Metal5.

.. code-block:: text

              north: ring_*, clk, rst_n in the gap
    +-------------------------------------------------------------+
    | u_dl_bank1 (pins south)    |gap|  u_ct_bank2 | u_ct_bank3   |
    |                                                             |
  W | ingress  header_wait  ffe multipliers  volterra  lms        | E
    | carrier_port                  dfe_terms  centroid regs      | sym_*
    |                               dfe_loop region    egress     |
    | u_dl_bank0 (pins north)    |gap|  u_ct_bank0 | u_ct_bank1   |
    +-------------------------------------------------------------+
              south: test and scan ports in the gap

Placement guides hold four groups of cells through global and detailed
placement, and are then released, because the detailed placer keeps every
cell that is not a member out of a region and would move later repair and
clock buffers of the guided nets outside it:

- the decision loop (``dfe_loop`` with the T2 registers, the rows of the
  shared T3 and refresh trees of ``dfe_terms``, from which the tap-one table
  is written, and the tap-two select's one-hot registers) in a square at the
  east edge of the band, sized at 65% density from its own cells and at least
  420 um on a side. The select's registers take the decision late in cycle B
  and drive the select a cycle ahead, so their long wires belong on their
  outputs. Left to the placer they settled by the entries, and the repair at
  global route held at -0.520 ns on them (run 38); in the square the tree read
  -0.247 ns and the repair passed them (run 39);
- the 32 working centroid entries of ``centroid_store``, with their clock
  gates, in a box against the loop square's west side, of the square's
  height and sized at the same density;
- the carrier-port registers within 40 um of the west edge beside the
  ``cr_*`` pins;
- the SRAM read-capture registers, the gates of their enable muxes and the
  gates on the SRAM pin nets in a strip 10 to 50 um from each macro's pin
  edge, within the macro's 0.595 ns transition and 64 fF load limits.

The register guides are laid down after global placement. Before
legalization, every cell that global placement or the placement repair left
inside a guide joins it. Without that, the detailed placer moved the
placement repair's buffers out of the loop square, up to 160 um from their
drivers and loads (run 13).

``clk`` has one tree with the clock gates in it and repeaters every 200 um.
The gated and free branches share no path above the gates, so the tree's
insertion delay (about 3 ns) costs about 0.3 ns of on-chip variation on
paths between them. After the tree, every clock net over the Liberty's fanout
of 8 is split by location. Each centroid entry gate then takes four
``sg13g2_buf_2`` on its clock input, which clocks the entries about 0.5 ns
later. The update from ``z`` into the entries has 6.8 ns of data and missed by
0.41 ns without them (run 26), while every path out of the entries had
0.67 ns to spare. Release 2.0 took three. On the 0.1.4 Liberty three left
0.13 ns of setup into the entries and 0.40 ns out of them on run 28's final
layout, so a fourth was added (run 33). On run 34's final layout the four
clock the entries 0.52 ns later and leave 0.20 ns into them and -0.07 ns out
of them, so runs 36 and 37 took three again. Run 37's tree then read
-0.32 ns into the entries, all of it from ``z``, and 0.39 ns out of them. With
the paths from ``z`` over two cycles (see Centroid update), the same tree
reads -0.08 ns in from ``rd``, so the chain has four again from run 38.

Each synchronized reset (``rst_an`` and ``ring_rst_an``) is distributed by a
buffer tree rebuilt after the clock tree, ahead of the repairs. The reset pins
are split by location into groups of at most eight, each driven by a buffer at
its centre, and the buffers are grouped again in the same way up to a
``sg13g2_buf_16`` root beside the synchronizer, so every reset pin sits at the
same depth. The placement repair had buffered ``rst_an`` for fanout alone, with
reset pins 2 to 11 buffers deep on runs of unit buffers (run 13).

Timing repair
-------------

The repairs at placement, after the tree and at global route read the wires
at the slow and fast corners with the factors that sign-off's extraction
applies: 12% more capacitance at slow and 12% less at fast. Setup is repaired
in ``func`` with 0.3 ns of margin, and hold with the test inputs free, to
0.05 ns after the tree and to 0.1 ns at global route. On the 0.1.4 Liberty the
tree's hold repair at 0.1 ns put 2,610 delay cells in, 1,254 of them on
functional inputs, and setup on the saved tree fell from -0.35 ns after the
setup repair to -0.81 ns (run 31). At 0.05 ns it put in 1,655 and the tree read -0.45 ns instead of
-0.81 ns (run 34).

``make check-placed-timing`` reads the tree's database at slow in ``func``
with placement wires and the same Liberty as the flow, and fails below a limit
that says whether sign-off can still be met. The limit is the gain of the
stages after the tree on one run: run 34's tree read -0.449 ns and its
sign-off -0.184 ns, a gain of 0.265 ns, so a tree below -0.26 ns cannot be
expected to close. Release 2.0's limit, -0.36 ns, was 5% of the period and
was read with the kit's 0.1.4 files while the flow read 0.1.3.

Global routing is resistance-aware (``ENABLE_RESISTANCE_AWARE``), so that
critical nets go up to Metal4 and Metal5, which have a quarter of Metal2's
resistance per micron. On run 31's tree that started the repair at global
route at -0.89 ns instead of -1.36 ns, with Metal4 and Metal5 at 26% and 17%
of their tracks instead of 24% and 13%, and no overflow.

The setup repair left runs of up to 21 unit buffers in series within 25 um,
each driving only the next, on paths that then missed setup by up to 0.7 ns
(run 11). Such a run only adds delay, so after the repairs at the tree and at
global route every run is cut back to its first buffer.

The routing stage ends after detailed routing and its antenna rounds, and
saves its database. The ECO then runs in a session of its own that loads that
database, in a clean build as in ``make eco``, and works in up to four rounds.
Each round extracts the routed wires with the same corner factors in a process
of its own and reads setup and hold as sign-off does. On the paths that are
less than 0.05 ns above the limit it puts a buffer beside each driver whose
slew exceeds 0.4 ns into more than 30 fF, because most cells of the kit come
in one size, and then sizes cells and swaps pins. It also buffers SRAM pins
past 90% of their limits and adds delay cells at hold misses. The changed nets
are routed again in the ECO's session, and the next round judges the result on
a new extraction, since the resizer's own reading after a change is
optimistic.
