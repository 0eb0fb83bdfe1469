Runs 18 and 19: clean builds of 34d7d97
=======================================

Runs 18 and 19 are ``make signoff SIGNOFF_FLAGS=--record`` from two fresh
clones of ``34d7d97``, each with ``build/`` linked to an empty folder, 6 flow
threads each, side by side. The commits since run 17 (``636ea20``) changed
the mutant proofs, the records and the README, none of them an input of the
flow or of sign-off. Run 18 ran from start to end in one command, and it is
the run of record. Run 19 failed sign-off's slack group on one hold path and
was stopped during DRC, so that it would not compete with run 18 for memory.

Result
------

Run 18's ``make signoff`` ran from 02:11 to 08:57 and ended with exit status
0. Its sign-off run::

   PASS  slack        42 of 42 items passed, 250 s
   PASS  lvs          11 of 11 items passed, 1368 s
   PASS  mutants      2 of 2 items passed, 1450 s
   PASS  rtl          7 of 7 items passed, 1554 s
   PASS  ir           2 of 2 items passed, 1558 s
   PASS  drc          3 of 3 items passed, 11117 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_cycles_per_symbol=2 synth_cells=85987 die_area_um2=3.0096e+06
     core_area_um2=2.9327e+06 cell_area_um2=1.4156e+06 wire_length_um=4.4413e+06
     power_mw=92.932 period_ns=7.14 setup_slack_ns=0.017231
     hold_slack_ns=0.031363 timed_endpoints=42056 exceptions=19
     excepted_endpoints=12874 max_delays_ns=47.14
   SIGNOFF PASS spey_dfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every own check passed::

   check_floorplan: all items passed          (53.1% at 1.601:1 in the fixed core)
   check-xreset: PASS                         (RTL, and the final netlist)
   check-scan: PASS, 9 chains                 (7,339 scan flops)
   check-tm2: PASS
   check-clocks: PASS
   check-ref: PASS                            (0 words differ over 6,400 symbols)
   check-feed: PASS: 774 feed points match build/flow/results/ihp-sg13g2/spey_dfe/base/6_final.odb
   check-placed-timing: 4_cts.odb: setup WNS -0.206 ns (TNS -4.56 ns), hold WNS -0.056 ns, in func with placement wires
   check-placed-timing: PASS
   EXIT 0

Worst paths
-----------

Setup at slow, +0.017 ns, in the same class as run 17's worst: the step
controller's state selects the point whose threshold square is read next, and
the select fans out across the centroid store before the coarse register::

   2.923 ^ u_core/u_step_control/state[4]$_DFF_PN0_/CLK      (clock arrival)
   3.281 ^ u_core/u_step_control/state[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   4.219 ^ u_core/u_centroid_store/place21229/X (sg13g2_buf_1)      7 loads
   6.418 v u_core/u_centroid_store/_12451_/Y (sg13g2_inv_1)         115 fF, 0.58 ns slew
   7.446 v u_core/u_centroid_store/place19789/X (sg13g2_buf_2)      105 fF
   8.433 v u_core/u_centroid_store/_12777_/X (sg13g2_or4_1)
   9.335 v u_core/u_centroid_store/coarse_q[1]$_DFFE_PN0P_/D
   slack +0.017

Hold at fast, +0.031 ns, on the first flop of scan chain 6, fed from its
input port with the specification's minimum input delay of 0
(``scan_in[6]`` to ``u_core/u_centroid_store/din_q[1][28]$_SDFF_PN0_/SCD``).

The 100 worst setup endpoints at slow, by unit (``scripts/worst_by_unit.py``
on sign-off's ``sta.tsv``):

====================  ========================  ========================
unit                  run 17: count, worst ns   run 18: count, worst ns
====================  ========================  ========================
``u_centroid_store``  60, +0.049                75, +0.017
``u_dfe_terms``       24, +0.223                23, +0.257
``u_volterra``        8, +0.227                 1, +0.373
``u_dfe_loop``        5, +0.299                 0
``u_ffe``             3, +0.321                 0
``u_carrier_port``    0                         1, +0.381
100th endpoint        +0.384                    +0.381
====================  ========================  ========================

Other figures (sign-off's ``sta.tsv``):

=================================  ================  ================
figure                             run 17            run 18
=================================  ================  ================
recovery at slow                   +3.551 ns         +3.475 ns
removal at fast                    +0.439 ns         +0.463 ns
SRAM read capture, setup at slow   +0.414 ns         +0.469 ns
SRAM inputs, setup at slow         +3.399 ns         +3.746 ns
SRAM inputs, hold at fast          +0.134 ns         +0.109 ns
hold buffers after the tree        1,425             1,436
hold buffers at global route       3                 12
ECO before (own extraction)        -0.029, -0.048    +0.017, -0.038
ECO after, before its nets routed  +0.051, +0.043    +0.017, +0.037
=================================  ================  ================

Run 18's ECO found setup met and put four delay cells on the hold misses.

Routing and congestion
----------------------

Global routing had no overflow. Its usage after the timing repair:

========  ========  ========
layer     usage     overflow
========  ========  ========
Metal2    57.6%     0
Metal3    48.8%     0
Metal4    19.6%     0
Metal5    8.6%      0
========  ========  ========

.. image:: run18_congestion.png
   :width: 640

The map is densest over the loop square and the centroid update in the east
half, as in run 17. Detailed routing ended with 0 markers. One antenna round
mended 11 nets with 12 diodes, and the router's check found none after it.

Time per stage
--------------

Wall time at 6 threads with run 19 beside it, from the flow's logs:

=======================  ==========
stage                    time
=======================  ==========
synthesis                2 min
floorplan and grid       1 min
global placement         10 min
resizing                 6 min
detailed placement       4 min
clock tree and repair    11 min
global route and repair  36 min
detailed route and ECO   101 min
fill, report and GDS     8 min
sign-off                 3 h 5 min (DRC 11,117 s)
own checks               42 min
=======================  ==========

Run 19
------

Run 19 started from the same synthesis and floorplan (``2_floorplan.odb``
equal byte for byte with run 18's, and ``1_synth.odb`` with run 17's), and the
placements part at global placement (``3_3_place_gp.odb`` differs). Its ECO
read setup at -0.020 ns, resized cells to +0.055 ns, and put three delay cells
on hold misses, after which it read hold at +0.041 ns. Sign-off's slack group
then failed on one path at fast, in ``func`` and ``shift`` alike::

   FAIL  slack        40 of 42 items passed, 418 s
           fail hold/func/fast_1p32V_m40C: -0.006156 ns (at least 0), scan_in[1] to u_header_wait/dl_capture0_q[2][17]$_DFFE_PP_/SCD; 1 of 14891 endpoints miss, by 0.006156 ns in all

The path runs from ``scan_in[1]`` through its port buffer to the scan input
of a delay-line capture register. Hold reads that register's clock at its
late arrival, 1.240 ns at fast, and the port's minimum delay of 0 counts from
the early arrival of the register that the budgets count from, 1.096 ns. The
path's 0.085 ns of port, buffer and wire falls 0.006 ns short of the 0.144 ns
between those arrivals plus the 0.05 ns hold uncertainty, less the flop's
hold time of -0.103 ns. The views check's flat session, run on run 19's database at fast with
the port named in ``TIMING_REPORT``, gave sign-off's -0.0062 ns. The ECO had
not listed the path among its five worst hold paths (the worst at +0.025 ns
before its repair). Its session loads both corners, and the SDC helper then
picks one reference register for both, while sign-off picks one at each
corner (``u_core/u_dfe_loop/g_entry[4].entry[2]`` at fast and ``entry[8]`` at
slow on run 19). That the different reference accounts for the 0.05 ns was
not confirmed. Every other group that ended passed, 19 of them; DRC, LVS, rtl
and mutants had not ended when we stopped it, and its own checks did not run.

=====================================  ==============  ==============
figure                                 run 18          run 19
=====================================  ==============  ==============
hold buffers after the tree            1,436           1,508
global route repair, hold buffers      12              17
global route repair, time              22 min          25 min
ECO before                             +0.017, -0.038  -0.020, +0.025
ECO after, before its nets routed      +0.017, +0.037  +0.055, +0.041
sign-off setup at slow                 +0.017 ns       +0.054 ns
sign-off hold at fast                  +0.031 ns       -0.006 ns
=====================================  ==============  ==============

Views and release run
---------------------

``make views`` on run 18's database, from a clone of ``296e90e`` (the views
script with the crossing arcs and the pins' antenna areas), wrote every view
and passed its check at every mode and corner::

   func   slow     127   0.0000      0.381   0.509     0.183   0.404  +0.005..+0.173  -0.094..+0.257
   shift  slow     128   0.0000     25.480  25.582     0.183   0.404  +0.005..+0.173  -0.094..+0.257
   shift  fast     128   0.0000     28.129  28.159     0.031   0.099  +0.008..+0.099  -0.014..+0.097
   check-views: PASS

We then started ``signoff run signoff/spey_dfe.toml --release`` on the same
database in its own output folder, after the ``--record`` run had renewed
``runs/signoff.csv``. It passed 22 groups (design, size, structure, bench,
crossings, antenna, placement, equiv, parasitics, electrical, slack, corners,
grid, coverage, clocks, constrained, sdc, exceptions, macros, power, routing
and gatesim) in 1,049 s. We stopped it there, on the estimate that its DRC
would take about three more hours, as in the ``--record`` run. The estimate
was wrong: the release bars leave the kit's extra rule decks out for a block of
over 10,000 cells, and a second release run of the same database passed every
group in 25 minutes. That run made release 1.1 (``runs/release_1.1.rst``).

What went unchecked
-------------------

- DRC treats the SRAMs as the kit's black boxes, and LVS does not look inside
  them.
- The rtl check's equivalence rests on 20,000 random cycles for one compare
  point (``square_q[19]`` of the centroid store), as in earlier runs.
- Glitch power is left out, since the activity comes from a zero-delay run.
- Run 19's DRC, LVS, rtl, mutants and own checks.
- The first release run of run 18 (DRC, LVS, rtl, mutants, IR drop, goals
  and record did not end); the second one passed (``runs/release_1.1.rst``).
