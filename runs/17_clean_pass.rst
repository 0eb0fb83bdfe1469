Runs 16 and 17: clean builds of 636ea20
=======================================

Runs 16 and 17 are ``make signoff SIGNOFF_FLAGS=--record`` from two fresh
clones of ``636ea20``, each with ``build/`` linked to an empty folder, 6 flow
threads each, side by side. We ran two because the flow is not
bit-reproducible (run 15's record): both start from the same synthesis and
floorplan, and they differ from detailed placement on. Both met setup and hold
at every corner. Run 17 gave SIGNOFF PASS with every own check passing, and it
is the run of record.

Run 17's own ``signoff run --record`` of ``make signoff`` was killed by the
kernel's out-of-memory handler during DRC, while three sign-off runs shared
the machine (``Out of memory: Killed process 30421 (python3)``). Every group it
had finished had passed. We stopped run 16's sign-off at the same time, and ran
run 17's ``signoff run --record`` again on the same database, alone but for
``make views``. The figures below come from that run.

Result
------

::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 9624 s
           note: density was not checked
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_symbol=2 synth_cells=85987 die_area_um2=3.0096e+06
     core_area_um2=2.9327e+06 cell_area_um2=1.4126e+06 wire_length_um=4.4435e+06
     power_mw=92.334 period_ns=7.14 setup_slack_ns=0.049348 hold_slack_ns=0.039777
     timed_endpoints=42056 exceptions=19 excepted_endpoints=12874 max_delays_ns=47.14
   SIGNOFF PASS spey_dfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

DRC took 2.7 hours: two of the kit's extra rule decks run flat on one thread,
and ``extra0`` alone took 7,719 s (0 errors).

Every own check passed:

::

   check_floorplan: all items passed          (53.1% at 1.601:1 in the fixed core)
   check-xreset: PASS                         (RTL, and the final netlist)
   check-scan: PASS, 9 chains                 (7,339 scan flops)
   check-tm2: PASS
   check-clocks: PASS
   check-ref: PASS                            (0 words differ over 6,400 symbols)
   check-feed: PASS: 774 feed points match build/flow/results/ihp-sg13g2/spey_dfe/base/6_final.odb
   check-placed-timing: 4_cts.odb: setup WNS -0.310 ns (TNS -6.65 ns), hold WNS -0.050 ns, in func with placement wires
   check-placed-timing: PASS

Worst paths
-----------

Setup at slow, +0.049 ns. The step controller's state selects the point whose
threshold square is read next, and the select fans out across the centroid
store before the coarse register::

   3.262 ^ u_core/u_step_control/state[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   4.202 ^ u_core/u_centroid_store/place21229/X (sg13g2_buf_1)      7 loads
   7.180 ^ u_core/u_centroid_store/place19720/X (sg13g2_buf_1)      98 fF, 0.62 ns slew
   8.316 ^ u_core/u_centroid_store/place19178/X (sg13g2_buf_2)      102 fF
   9.269 ^ u_core/u_centroid_store/coarse_q[0]$_DFFE_PN0P_/D
   9.319   data required time, slack +0.049

Hold at fast, +0.040 ns, on the first flop of scan chain 7, fed from its
input port with the specification's minimum input delay of 0::

   startpoint scan_in[7] (input port clocked by clk)
   1.216 v u_core/u_centroid_store/din_q[1][14]$_SDFF_PN0_/SCD (sg13g2_sdfrbpq_1)
   1.177   data required time, slack +0.040

The 100 worst setup endpoints at slow, by unit (``scripts/worst_by_unit.py``
on sign-off's ``sta.tsv``):

====================  ========================  ========================
unit                  run 15: count, worst ns   run 17: count, worst ns
====================  ========================  ========================
``u_centroid_store``  84, +0.096                60, +0.049
``u_dfe_terms``       7, +0.212                 24, +0.223
``u_volterra``        7, +0.231                 8, +0.227
``u_dfe_loop``        0 (all above +0.368)      5, +0.299
``u_ffe``             2, +0.218                 3, +0.321
100th endpoint        +0.368                    +0.384
====================  ========================  ========================

Other figures of run 17 (sign-off's ``sta.tsv``):

=================================  ============
figure                             run 17
=================================  ============
recovery at slow                   +3.551 ns
removal at fast                    +0.439 ns
SRAM read capture, setup at slow   +0.414 ns
SRAM inputs, setup at slow         +3.399 ns
SRAM inputs, hold at fast          +0.134 ns
hold buffers after the tree        1,425
hold buffers at global route       3
ECO before (own extraction)        setup -0.029 ns, hold -0.048 ns
ECO after, before its nets routed  setup +0.051 ns, hold +0.043 ns
=================================  ============

The ECO round resized 4 cells for the 6 endpoints that missed setup under its
own extraction, and put three delay cells on the hold misses (``ECO hold: 3 delay cells``). Run 16's ECO found setup met
(+0.045 ns) and hold at -0.058 ns, and also added three delay cells.

Routing and congestion
----------------------

Global routing had no overflow. Its usage after the timing repair:

========  ========  ========
layer     usage     overflow
========  ========  ========
Metal2    57.5%     0
Metal3    48.8%     0
Metal4    19.6%     0
Metal5    8.6%      0
========  ========  ========

.. image:: run17_congestion.png
   :width: 640

The map (the flow's ``final_congestion`` picture) is densest over the loop
square and the centroid update in the east half. Detailed routing took 48
minutes and ended with 0 markers. One antenna round mended 17 nets.

Run 16 against run 17
---------------------

Synthesis and the floorplan gave the same databases (``1_synth.odb`` and
``2_floorplan.odb`` equal byte for byte). ``3_3_place_gp.odb`` differs in its
bytes, and the placements part at detailed placement, as in runs 14 and 15.
From there on the runs differ in every repair:

=====================================  ==============  ==============
figure                                 run 16          run 17
=====================================  ==============  ==============
setup buffers after the tree           317             337
hold buffers after the tree            1,472           1,425
global route repair, buffers inserted  1,183           809
global route repair, time              30 min          18 min
ECO before                             +0.045, -0.058  -0.029, -0.048
sign-off setup at slow                 +0.045 ns       +0.049 ns
sign-off hold at fast                  +0.015 ns       +0.040 ns
=====================================  ==============  ==============

Run 16's sign-off passed every group it finished (slack, electrical, power,
gatesim, coverage, clocks and 14 more) and was stopped before DRC, LVS,
routing, IR drop, rtl and mutants ended, so it is not a full pass. Its own
checks did not run.

Against run 13, which started from run 11's synthesis and placement, the
clean runs differ from the floorplan on: the outline is fixed
(``1994706``), guided cells join their guides before legalization, the SRAM
enable gates are guided into the capture strips, the reset trees are rebuilt
after the clock tree (``c264e28``) and the ECO inserts hold delay cells
(``9390c6d``).

What went unchecked
-------------------

- DRC treats the SRAMs as the kit's black boxes, and LVS does not look inside
  them.
- The rtl check's equivalence rests on 20,000 random cycles for one compare
  point (``square_q[19]`` of the centroid store), as in earlier runs.
- Glitch power is left out, since the activity comes from a zero-delay run.
