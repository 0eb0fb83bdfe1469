Runs 40 to 43: FRAME, the slicer rings and scan_en in shift
===========================================================

``cf7ba23`` changed three things at once, so they share one layout. FRAME's
frame number, pending bit and applied field now change at the edge that
copies the settings, the ring thresholds' unit loads T1 as the larger of T0
and T1, and the shift SDC holds ``test_mode`` at 1, times ``scan_en`` with
its 10 ns budget and gives ``rst_n`` and ``ring_rst_n`` input delays against
their clocks in place of the old exceptions. Runs 40 and 41 are clean ``make
signoff SIGNOFF_FLAGS=--record`` runs from fresh clones, ``build/`` on an
empty folder, 6 flow threads and 7 sign-off jobs, started side by side. Runs
42 and 43 are ``make eco`` on run 41's routed database.

The multicycle path lost at the scan swap (run 40)
--------------------------------------------------

Run 40 (``cf7ba23``) placed worse than run 39, and its placement report named
a path that should have had two cycles::

   detailed placement   wns -0.79, tns -128   g_entry[30].entry_q[13] from z

``scan_replace`` makes new flop instances, and an exception keeps the
instances it named when it was read, so ``2_floorplan.sdc`` carried the
two-cycle update paths with empty lists, and global and detailed placement
timed them in one cycle. The tree stage reads the SDC again, so its repair
ended at +0.090 ns, but the cells had been spread for the wrong paths.
``ca384e1`` reads the constraints again in ``flow/floorplan.tcl`` after the
swap; the floorplan stage alone on run 40's synthesis then wrote the exception
with its registers.

Run 40 went on to its GDS. The repair at global route went from -0.704 to
-0.315 ns (TNS -23.7 ns) on ``pick_low[0]``, with no overflow (Metal2 59.6%,
Metal3 50.8%). Its ECO read -0.317 ns before and +0.050 ns after, by its own
reading. Sign-off::

   setup/func/slow     -0.039 ns, g_entry[23].entry_q[8] to
                       u_dfe_terms/near_rows[130]; 3 of 14054 endpoints miss
   hold                +0.008 ns
   antenna             2 nets over 200: u_centroid_store/net25399 (261.4)
                       and net17261 (275.2), both on Metal2
   capacitance/slow    A_DOUT[17] and A_DOUT[16] of u_ct_bank1 at 70.95 and
                       69.9 fF (at most 64), in func and shift
   drc, lvs, routing   pass

SRAM pin buffers and the repeated SDC (run 41)
----------------------------------------------

Run 41 (``ca384e1``) has the SDC read after the swap and the ECO step that
puts a ``sg13g2_buf_4`` beside any macro pin past 90% of its limit on the
extracted wires. It found three (``A_DOUT[15]`` and ``[17]`` of bank 1 at
96.9% and 105.4%, ``A_DOUT[26]`` of bank 3 at 111.0%) and buffered them.

=====================================  ========  ========
reading                                run 40    run 41
=====================================  ========  ========
detailed placement, flow report (ns)   -0.79     -0.81
  TNS (ns)                             -128      -33
after the tree, placed timing (ns)     -0.381    -0.453
global route repair, start (ns)        -0.704    -1.129
global route repair, end (ns)          -0.315    -0.473
ECO, extracted, before (ns)            -0.317    -0.449
ECO, its own reading after (ns)        +0.050    +0.044
sign-off setup at slow (ns)            -0.039    -0.241
  endpoints missing, TNS (ns)          3, -0.09  12, -0.63
sign-off hold at fast (ns)             +0.008    +0.026
antenna                                2 nets    pass
electrical                             2 pins    pass
DRC, LVS                               pass      pass
routed wire (m)                        4.54      4.61
power, typical, workload (mW)          94.4      94.7
=====================================  ========  ========

``make check-placed-timing`` failed on both trees (-0.381 and -0.453 ns
against -0.26 ns). Every other own check passed on both (floorplan, reset,
scan with 9 chains, TopMetal2, clocks, ``check-ref`` 0 words differ, 705 feed
points, thresholds, update hold).

Run 41's sign-off passed every group but ``slack``, and ``electrical`` failed
only because its three pending rows had nothing left under them. The worst
path::

   g_entry[0].entry_i[9]/CLK       3.703   (entry clock chain and gate)
   g_entry[0].entry_i[9]/Q         4.245   sdfrbpq_2, 73.5 fF
   u_dfe_terms/_6344_/Y            5.046   a22oi_1, 65.4 fF, slew 0.874
   place20891 ... _6351_ (or4_2)   6.112
   g_near[3].u_product             9.329   (15 levels)
   near_rows[215]/D required       9.087
   slack                          -0.241

The ECO had read this path at -0.449 ns and its repair at +0.044 ns. The
resizer drops the extracted wires of each net that it changes and falls back
on wire loads (EST-0027), so its slack after a repair is optimistic: a session
on run 41's pre-ECO database that made the same repair and then read the
extraction again gave -0.154 ns, and a second repair round in that session
made it worse (-0.164 ns). The kit has one size of ``a22oi``, so sizing could
not speed the gate that lost 0.79 ns.

ECO rounds (runs 42 and 43)
---------------------------

``763516f`` makes the ECO work in rounds. Each round extracts the routed
result in a process of its own, reads setup and hold as sign-off does, and
buffers SRAM pins near their limits and weak drivers: a driver on a setup path
under the 0.05 ns margin whose slew exceeds 0.4 ns into more than 30 fF gets a
``sg13g2_buf_4`` beside it that takes every load. Then it sizes, adds hold
delay cells, and routes the changed nets. A last extraction only reports.

Run 42, ``make eco`` of ``763516f`` with two rounds, read -0.449, -0.285 and
-0.108 ns (TNS -0.12 ns) by extraction. Round 1 buffered entry 0's select gate
into ``near_rows[215]``, and round 2 then found entry 24's path into the same
endpoint, which the search had hidden by reading only the worst path of each
endpoint. ``1241c54`` reads up to eight unique paths an endpoint and allows
four rounds. Run 43 is ``make eco`` of ``1241c54`` on the same database:

=======  ================  ============  ==========  ============
round    setup, extracted  weak drivers  hold cells  SRAM buffers
=======  ================  ============  ==========  ============
1        -0.449 ns         14            9           3
2        -0.223 ns         4             1           0
3        +0.005 ns         1             0           0
4        +0.017 ns         1             0           0
after 4  +0.018 ns         \-            \-          \-
=======  ================  ============  ==========  ============

The round's own sizing read -0.050, +0.044, +0.057 and +0.057 ns, each time
better than the next extraction. In the report after round 4 the flow's
session (its saved SDC) read +0.018 ns, and the per-mode sessions that read as
sign-off does read +0.0046 ns at slow and hold +0.0354 ns at fast. Run 43 added
20 buffers at weak drivers, 3 at SRAM outputs and 10 hold delay cells.

Sign-off of run 43
------------------

The first sign-off of run 43 ran in its clone at ``1241c54`` and was stopped
after the timing groups: ``slack`` and ``electrical`` failed only because
their pending rows had nothing left under them. ``031a3de`` removes those four
rows, and sign-off at ``031a3de``, with ``--record``, gave::

   SIGNOFF PASS spey_dfe: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record
   setup/func/slow     +0.004567 ns, g_entry[28].entry_i[9] to
                       u_dfe_terms/near_rows[215]
   setup typ and fast  +1.166 and +1.550 ns (cr_freeze to last_freeze)
   setup/shift/slow    +21.363 ns, scan_en to g_entry[17].u_gate SCE
   hold/func/fast      +0.035364 ns, u_lms/coarse_sum[4] to u_ffe/digits_i[4] SCD
   removal/shift/fast  +0.050706 ns, ring_rst_n to u_ring_reset/release_stage[1]
   electrical          19 of 19 items, the SRAM pins included
   drc                 862 rules, 0 markers, 5,270 s
   power 94.68 mW, IR VDD 0.1175% and VSS 0.133%, clock slew 123.49 ps at typical
   coverage 97.5% of lines and 94.5% of branches, mutants 28 of 30 and 18 of 20

``runs/signoff.csv`` is this run's record. The setup margin is 5 ps, on the
same endpoint as run 41's miss, from another entry.

Own checks and views on run 43
------------------------------

``make -k checks`` ran in the clone on run 43's final database beside the
sign-off, with its parasitics. Every check passed but placed timing, which
reads run 41's tree: floorplan, reset, scan (9 chains), TopMetal2, clocks,
``check-ref`` (0 words differ; the sky130 reference mapped for area gives
47,888 cells without buffers and ties and -5.68 ns at 11.11 ns), 705 feed
points, thresholds and update hold. ``make area`` on run 41's synthesis gives
65,903 cells without buffers and ties.

``make views`` (three model sessions at a time) wrote every view. The ``shift``
models now carry ``scan_en`` (setup +21.363 ns at slow, hold +0.950 ns) and the
resets, and the check compared them. It failed on one port::

   check-views: FAIL: shift_fast: 1 ports with setup slack off by more than
     -0.01 to +0.00 ns, worst: scan_in[2] 29.162 in the model, 29.162 flat
   model 29.161757 ns, flat 29.161747 ns

The model reads that port 0.00001 ns better than the flat block, the timer's
rounding, and the check allows nothing better. The miss stays listed in the
README. Every other port of both modes at every corner read the same in the
model and flat to within the check's tolerance.

Not run
-------

- A clean ``make signoff`` of ``031a3de`` or a later commit. Run 43 is ``make
  eco`` on run 41's routed database, whose stages before the ECO had the flow
  inputs of ``main``; that a clean build gives the same database rests on the
  flow's repeatability (runs 28 and 29) and was not checked.
- The release run (``signoff run --release``) and a second clean build.
- The ECO of run 42 was not signed off.
