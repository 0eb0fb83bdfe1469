Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix that went into the specification, and the test or run that covers it.
Bench runs are named by their plusargs; ``check_adaptation`` is the model's own
long adaptation run.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A frame's last symbols stayed in the pipeline until the next frame was
       released, which never happens if the link goes idle or the next frame
       is a dummy.
     - serious
     - The datapath steps on zero padding after a frame's last sample until its
       last symbol is in the egress FIFO. The model pads the same way. The
       interface document bounds the drain at 600 cycles.
     - ``+test=drain``
   * - 2
     - With the header dropped, a frame's first FFE windows held the previous
       frame's samples, and b1 to b3 subtracted its decisions.
     - serious
     - The last ``K`` header samples are kept as context words. The decision
       history is cleared at each frame start.
     - ``+test=mixed``, ``+test=workload``
   * - 3
     - Copy-in replaced the centroids but the tap-one table kept the old
       MODCOD's products for up to 32 symbols.
     - serious
     - Full refresh of all 32 entries in the frame change, and a refresh of the
       decided entry after each decision.
     - ``+test=mixed`` (MODCOD change with non-zero b1)
   * - 4
     - Ring writes and ``cr_hold``/``cr_freeze`` took effect at a cycle, so the
       output depended on stalls.
     - serious
     - Settings apply from shadows in the frame change, with the frame number
       in FRAME. Hold and freeze are sampled at each strobe and govern symbol
       ``n + 4``.
     - ``+test=mixed +seed=1`` and ``+seed=2`` against one expected stream
   * - 5
     - A ring write to the running MODCOD's centroids was overwritten by that
       frame's write-back.
     - serious
     - Write-back skips entries written by the ring during the frame.
     - ``+test=ring +seed=3``
   * - 6
     - No frame-change time existed at the slicer, so write-back, copy-in,
       thresholds and refresh had no slot.
     - serious
     - A frame-change sequence of about 100 cycles with the datapath held, inside
       the 180 header cycles; ``T_mc`` derived from the delay-line capacity.
     - ``+test=workload``, ``+test=backpressure +seed=4``
   * - 7
     - MODCODs paired by order only: one lost or extra MODCOD shifted every
       later frame.
     - serious
     - Pairing by time with ``T_mc = 320``; others dropped and counted, a frame
       whose window passes is discarded and counted.
     - ``+test=frame_errors``, ``+test=reset_clk +seed=5``
   * - 8
     - The sky130 SRAM model drives X after each edge, so a capture two cycles
       after a read took X on the reference netlist.
     - serious
     - Wrapper contract: read data held until the next read. The sky130
       wrapper registers the word after each read.
     - sky130 reference netlist against the IHP netlist on the workload
   * - 9
     - The plan's cell budget exceeded 32,000 at every tap count.
     - serious
     - ``FFE_TAPS`` is set from the first synthesis count by unit.
     - first-synthesis record in runs/
   * - 10
     - The 350 x 350 um loop region held 84% to 99% of its area in loop cells.
     - serious
     - Loop region of about 420 x 420 um, now sized from the loop's own cells
       at 65% density (522 um after the loop was pipelined). It holds the
       loop through placement and is released after detailed placement, so
       that repair buffers can stay beside the loop (run 08).
     - placement runs 02 and later: region density and loop slack
   * - 11
     - An odd payload put the next frame in bank 1.
     - minor
     - Every frame starts in bank 0; an odd payload is padded (see case 2
       below).
     - ``+test=frame_errors``
   * - 12
     - ``rst_n`` falling just before an edge during write-back could write a
       stray word.
     - minor
     - Registers that drive SRAM pins, and the logic that feeds them, take a
       fully synchronous reset (see case 3 below).
     - ``+test=reset_clk +seed=5``
   * - 13
     - ``cr_strobe`` held for a whole symbol step would be integrated twice.
     - minor
     - One-cycle strobe per symbol; each symbol enters the egress FIFO once.
     - bench assertion in every run
   * - 14
     - ``cr_freeze`` rising during write-back left a slot half old, half new.
     - minor
     - Write-back is all or none, decided at the frame's last strobe.
     - ``+test=carrier``
   * - 15
     - A throughput figure over the whole run can never reach 2.0 because
       header symbols are dropped.
     - minor
     - The figure is per frame, first to last symbol; the whole-run rate is
       printed beside it.
     - ``+test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A fixed centre tap does not stop the gain from collapsing while the
       centroids follow, because the error power is jointly quadratic in taps
       and centroids.
     - serious
     - The LMS error is taken against the fixed ideal point of the MODCOD; the
       tracked centroids keep the thresholds and the feedback terms.
     - ``check_adaptation`` (gain and symbol errors over a long run)
   * - 2
     - An odd payload cannot be discarded, because its parity is known only at
       ``smp_eof``, after most of it has been sent.
     - serious
     - The frame is padded with one zero sample, sent with ``sym_last``, its
       write-back is skipped and it is counted as malformed.
     - ``+test=frame_errors``
   * - 3
     - ``rst_n`` asserted during write-back clears sources asynchronously while
       the SRAM pin registers still load, so a corrupt word can be written.
     - serious
     - The SRAM pin registers and all logic feeding them take a fully
       synchronous reset, timed as data. The table is also initialized again
       after every ``rst_n``.
     - ``+test=reset_clk +seed=5`` (table read after reset); the race itself is
       not visible in zero-delay simulation
   * - 4
     - Resetting the ring domain alone can make the ``clk`` side sample a
       partly cleared address.
     - serious
     - Address, data and command registers of each crossing have no reset and
       change only after the other side has finished or abandoned the
       transfer.
     - ``+test=reset_ring +seed=6`` (reset in each cycle of a transfer)
   * - 5
     - With short frames, one lost MODCOD shifts the pairing of every later
       frame.
     - serious
     - ``smp_ready`` is low for a header's sample 179 while an earlier frame
       still waits for its MODCOD.
     - ``+test=short_frames``
   * - 6
     - The tap-one entry cannot be refreshed before the next symbol selects it.
     - serious
     - The specification fixes the lags: the refresh by ``d(n)`` is first
       selectable for ``d(n + 3)``, and the centroid versions in the b2 and b3
       terms are stated.
     - every bench run compares each symbol with the model

Pipelining change
-----------------

The lags of the specification were lengthened so that the FFE, Volterra
section and LMS could be pipelined for 140 MHz. The changed plan was worked
through the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With FFE taps seeing updates only from ``n - 11`` and 6 taps, the old ADAPT
       reset (``mu_f`` 15, ``mu_b`` 17) let the FFE post-cursor taps and ``b1``,
       which both cancel the previous symbol, drift together: the gain fell to
       about 1,000 and the symbol error rate rose to 0.89 within ten frames.
     - serious
     - ADAPT resets to ``mu_f`` 17, ``mu_b`` 18; the model's adaptation run gives
       SER 0.133 (32APSK) and 0.021 (16APSK) at 16 dB with the gain within 10%.
     - ``check_adaptation``
   * - 2
     - The loop grew by half with register copies against fanout, and the fixed
       420 um square held 116% of its area, which stops global placement.
     - serious
     - The square is sized from the loop's cells.
     - run 02
   * - 3
     - After the clock tree (run 04) the tap-one table write missed setup by
       2.97 ns: the refresh's rounding adder, its saturation and the load of 32
       entries spread over the loop square were one cycle.
     - serious
     - The write (enable, index and data) is registered and lands one cycle
       later. The table is read only in cycle B and a step lasts two cycles at
       least, so every entry is read in the same step as before and the lag
       table is unchanged.
     - bench (every run compares each symbol with the model); run 05
   * - 4
     - The ring-threshold square took its input from ``rd``, which has a wide
       load, and missed setup by 2.83 ns after the clock tree (run 04).
     - moderate
     - The coarse parts are loaded with ``rd`` into registers of their own
       beside the squares; the sum of squares keeps its cycle.
     - bench; run 05
   * - 5
     - After the tree (runs 05 and 06) the loop's stage B missed by 3.3 to 4.2 ns.
       The ring test alone was 35 levels of cells, and the ring and sector
       decisions then drove a 32-bit select across the loop square.
     - serious
     - The slicer packs the square rows and writes the sector tangents in
       non-adjacent form (5 carry-save levels instead of 8). T1 is kept as the
       nine candidates of the decided quadrant with a one-hot slot, and stage A
       picks it at its head, so the decisions load only the slot registers.
       The candidates are taken at the same clock edge as the old select, so
       the table refresh lags are unchanged.
     - bench; run 07
   * - 6
     - The ring sums and the threshold weights missed by 2.2 and 1.7 ns after
       the tree (run 06).
     - moderate
     - Each ring sum has its own adder and a registered hit, and the inner and
       outer weights have registers like the middle one. The thresholds load
       at the same cycle.
     - bench; run 07
   * - 7
     - ``fc_pulse`` was a register that always equals the ``S_CI`` state bit.
       Synthesis merged it into that bit, and the rtl check of run 07 could
       not match its two readers in ``ring_sync`` (``apply_q``, ``pending_q``).
     - minor
     - ``fc_pulse`` is decoded from the state, the same signal in every cycle.
     - bench; rtl check passes from run 09

Shared arithmetic for release 2.0
---------------------------------

The area changes of release 2.0 (specification, product schedule) were
reviewed against the requirements and the changed specification alone, by
working symbols through each unit's new schedule against the versions table,
the frame change and the outline derivation. Operand versions, the outline,
the cell table sums and the loop budget were found consistent. After the
review, run 24's placed timing withdrew the FFE change (the unit is release
1.2's again) and moved the carrier port's pass select onto a cycle flag of its
own. Neither changes a lag or a schedule beyond the rows now in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One threshold squarer needs 64 cycles for 32 entries, but the
       delay-line paragraph still gave 32 cycles for the thresholds beside
       the 64 of the refresh and claimed them ready as before.
     - moderate
     - The specification gives the real schedule: the refresh reads feed the
       squarer, ``T0`` loads at refresh count 47 and ``T1`` at 67, as in
       release 1.2. The sequence and the margin are recomputed.
     - ``make check-thresholds`` (every payload MODCOD, read at the first
       decision); ``+test=workload``
   * - 2
     - The ``dfe_terms`` row named the refresh by ``d(n)`` in the step that
       forms ``T3(n)``, where ``d(n)`` is not yet known, and ``cu`` and
       ``rd`` were not defined.
     - minor
     - The row names the refresh by ``d(n-3)`` from the same ``cu``, and both
       registers are defined.
     - ``make miter`` (``dfe_terms``, table writes compared every cycle)
   * - 3
     - After a frame of MODCOD 26, ``cu`` still holds an outer-ring centroid
       when a frame of MODCOD 20 starts. Without a valid flag, ``T3`` of
       symbols 0 to 2 and the refresh of ``P[0]`` would take it.
     - moderate
     - The specification states that the decision's valid flag travels with
       ``cu`` and is cleared at each frame start, which the RTL does.
     - ``+test=mixed +seed=1``, ``+test=mixed +seed=2``; ``make miter``
   * - 4
     - A frozen symbol writes no centroid. If ``cu`` were loaded only on a
       write, ``T3`` and the refresh would take the previous decision's
       entry.
     - moderate
     - ``cu`` is loaded for every decision, with the unchanged value when the
       symbol is frozen.
     - ``+test=carrier`` (hold and freeze toggled); ``make miter``
   * - 5
     - Two passes on one phase-error tree could delay ``cr_strobe`` against
       the decision, which the neighbour's loop latency does not allow.
     - moderate
     - ``pe_step`` is registered at the same edge as in release 1.2, which the
       specification now states.
     - ``make miter`` (``carrier_port``, strobe and phase error every cycle);
       ``+test=carrier``
   * - 6
     - The delay-line margin used ``K = 8`` and counted the flush twice.
     - minor
     - Recomputed with ``K = 6``: 432 of 512 words, a margin of 80.
     - derivation only
   * - 7
     - The specification compared the units with their sky130 size, but the
       new table had no sky130 column.
     - minor
     - The sky130 cells of the same RTL are given beside the IHP counts.
     - ``make area``
   * - 8
     - The Volterra squarer pair works in cycle A only, yet the text said
       every tree that can serve both cycles does.
     - minor
     - The pair is listed with what stays above the need.
     - none (a statement of the build)

Mutant survivors of run 13
--------------------------

Seven mutants of the sign-off draw survived the bench of run 13. Five of them
showed cases that no bench run exercised, and the rows below give the test
added for each. The other two, both in ``step_control``'s frame-change
sequence, change nothing that a port can show, and rows 7 and 8 give the proof
of each (``make prove-mutants``, SymbiYosys k-induction on a miter of the
module and its mutated copy from a reset start, under any inputs). Row 6
tightens the adaptation check.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - No 32APSK slot was read back after its write-back, so a write-back
       that wrote zero to one outer-ring entry (point 21, row 5 of bank 1)
       passed.
     - moderate
     - The ring case adds a MODCOD 26 frame and reads its whole slot after
       the next frame change.
     - ``+test=ring +seed=3``
   * - 2
     - ``b2`` Q stayed between -49 and 67 on the channels of the cases, so
       the Booth digit of its bits 7 to 5 at 011 never reached the ``T2``
       products.
     - serious
     - The mixed case ends with a QPSK frame whose channel has a second
       post-cursor of 0.09j, which takes ``b2`` Q up to 180.
     - ``+test=mixed +seed=1`` and ``+seed=2``
   * - 3
     - No odd payload was followed by an idle link. A pad written one word
       low left the written-word pointer short of the frame's last pair, which
       then waited for the next frame's context writes (1,481 cycles).
     - serious
     - The drain case ends with an odd payload, three samples outside any
       frame at once after its ``smp_eof``, and a frame whose header stalls
       for 1,275 cycles.
     - ``+test=drain``
   * - 4
     - No sample outside a frame followed an ``smp_eof`` directly, so a write
       decision that stored such samples, and so lost the pad of an odd
       payload, passed.
     - moderate
     - As in row 3.
     - ``+test=drain``
   * - 5
     - No ``rst_n`` fell while the frame table held two frames, so a reset
       that left the second entry in place passed. That entry then holds the
       free pointer of the delay line, and ``smp_ready`` was still low
       20,000 cycles after the reset.
     - serious
     - The reset test ends with the ``reset_table`` case, whose first frame
       has 100 payload samples and its MODCOD 160 cycles after the header.
       ``rst_n`` falls while that frame waits paired and the second frame's
       header is on the link, and the case then runs again from its start
       against the model.
     - ``+test=reset_clk +seed=5``
   * - 6
     - ``check_adaptation`` bounded the 32APSK symbol error rate at 0.22
       against the model's 0.133, so adaptation with steps four times smaller
       (0.173) passed.
     - moderate
     - Each bound is the mean plus three standard deviations over seeds 1 to
       8: 0.16 for MODCOD 26 and 0.03 for MODCOD 20 (specification, centroid
       tracking and adaptation).
     - ``check_adaptation``; ``--step-shift -2`` fails it
   * - 7
     - Mutant 102 loads ``next_modcod`` from ``rel_modcod`` in every idle
       cycle, not only on a release.
     - none
     - Proved harmless: every output of ``step_control`` equals the
       original's in every cycle, because ``next_modcod`` is read only in
       ``S_SET``, which is reached only through a release that loads it in
       both.
     - ``make prove-mutants`` (``miter_102``, k-induction depth 4)
   * - 8
     - Mutant 101 loads ``frame_kind`` in every state but ``S_SET``, so the
       new frame's kind shows in ``S_WB_WAIT`` and ``S_SET``, one or two
       cycles early.
     - none
     - Proved: every other output equals the original's, and wherever the
       kinds differ (and one cycle after) the step enables, the symbol tokens
       of stages 0 to 8 and the threshold sampling are off. That
       ``dfe_loop`` and ``centroid_store`` use the kind only under those
       enables rests on reading the RTL. With ``scan_en`` high the step clock
       runs and the loop's registers would load such a decision, which is
       scan, not operation.
     - ``make prove-mutants`` (``miter_101``, k-induction depth 4);
       ``BAD=1`` makes both proofs fail

Mutant survivors of run 24
--------------------------

The sign-off draw on release 2.0's RTL (``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` on run 24's synthesis) passed the
mutant bars with four survivors. Two are the step-control mutants of rows 7
and 8 above, now drawn as numbers 102 (``frame_kind``) and 103
(``next_modcod``), which ``make prove-mutants`` covers under its own numbers
101 and 102. The other two are new. The draw of ``.ci/run`` on ``0142434``,
after the FFE and carrier changes, passed with survivors 10, 102 and 103.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Survivor 10 holds bit 0 of the flipped ``v0_q`` digit signs at 1 in
       ``volterra``, so the lowest digit of ``v0_q`` takes the wrong sign in
       the Q pass. The cases' ``v0_q`` values never have a lowest Booth digit
       of +1, so the bench does not see it.
     - moderate
     - No change to the design. The ``volterra`` unit miter draws
       coefficients at random.
     - ``make miter-volterra`` with the mutated copy as ``MITER_VOLTERRA``:
       35,124 of 250,000 cycles differ
   * - 2
     - Survivor 15 removes the reset of ``pe_step`` in ``carrier_port``.
     - none
     - No change. ``pe_step`` is written at every step edge, and
       ``cr_phase_err`` takes it (through the transport register) only at a
       strobe, which needs a symbol in stage 8 and so at least eight steps
       after reset. Its reset value never reaches a port. This rests on
       reading the RTL.
     - reading only
