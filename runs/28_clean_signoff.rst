Runs 28 and 29: clean builds of release 2.0
===========================================

Run 28 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
``c724cd9``, with ``build/`` linked to an empty folder, at the pinned 6 flow
threads and 8 sign-off jobs. Run 29 is ``make final`` from a second fresh
clone of the same commit, on its own empty folder, side by side with run 28
from 07:22 on 2026-12-27. The commits after ``9505267`` (run 27's flow)
change documents only. Run 28 is the run of record and release 2.0's
database.

The two builds are the same
---------------------------

Every stage database of runs 28 and 29 has the same checksum, and both equal
run 27's, whose placement was run 26's and whose clock-tree stage was run
again with the entry clocks of ``9505267``::

   stage                   run 28        run 29        run 27
   1_synth.odb             8cf9728887be  8cf9728887be  8cf9728887be
   2_floorplan.odb         9d33b2bf008b  9d33b2bf008b  9d33b2bf008b
   3_5_place_dp.odb        c99114350dd9  c99114350dd9  c99114350dd9
   4_cts.odb               d315f3cbb55f  d315f3cbb55f  d315f3cbb55f
   5_1_grt.json (metrics)  02b1fcd85caa  02b1fcd85caa  02b1fcd85caa
   route.guide             b28dbc3bdc6b  b28dbc3bdc6b  b28dbc3bdc6b
   5_2_route_pre_eco.odb   a4c45823e3ba  a4c45823e3ba  a4c45823e3ba
   6_final.odb             a43fb382c807  a43fb382c807  a43fb382c807
   6_final.v               65f2de966d13  65f2de966d13  65f2de966d13

(MD5, first 12 digits.) As in run 23, ``5_1_grt.odb`` differs between runs in
a part that neither the DEF, the guides nor the metrics show, and the next
stage's databases are equal again. The GDS files differ in 2,040 of
108,953,372 bytes, all in the date fields of the library and structure
records; with those 340 date fields left out, the three GDS files have one
SHA-1. The SPEF files differ only in their ``*DATE`` line. So the flow of
release 2.0 repeats exactly at the pinned thread count, from synthesis to the
GDS, and a clean ``make signoff`` of the release commit rebuilds the released
database. ``make picture`` gives the same picture from run 27's GDS and from
run 28's (``runs/run28_routed.png``).

Sign-off
--------

Run 28's ``make signoff`` started at 07:22. The flow ended at 09:59 and the
sign-off run at 12:14, with SIGNOFF PASS. In the order in which the groups
ended::

   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  placement    3 of 3 items passed, 134 s
   PASS  bench        16 of 16 items passed, 136 s
   PASS  crossings    7 of 7 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 213 s
   PASS  electrical   19 of 19 items passed, 215 s
   PASS  slack        42 of 42 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  corners      12 of 12 items passed, 226 s
   PASS  antenna      1 of 1 items passed, 241 s
   PASS  grid         7 of 7 items passed, 287 s
   PASS  coverage     3 of 3 items passed, 377 s
   PASS  clocks       16 of 16 items passed, 430 s
   PASS  constrained  19 of 19 items passed, 430 s
   PASS  exceptions   3 of 3 items passed, 431 s
   PASS  sdc          21 of 21 items passed, 431 s
   PASS  macros       11 of 11 items passed, 487 s
   PASS  gatesim      24 of 24 items passed, 568 s
   PASS  power        4 of 4 items passed, 690 s
   PASS  routing      6 of 6 items passed, 842 s
   PASS  rtl          6 of 6 items passed, 1034 s
   PASS  mutants      2 of 2 items passed, 1203 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  lvs          11 of 11 items passed, 1247 s
   PASS  drc          3 of 3 items passed, 8026 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_symbol=2 synth_cells=69915 die_area_um2=2.6851e+06
     core_area_um2=2.6125e+06 cell_area_um2=1.2287e+06 wire_length_um=4.2442e+06
     power_mw=91.159 period_ns=7.14 setup_slack_ns=0.21202 hold_slack_ns=0.055139
     timed_endpoints=39404 exceptions=19 excepted_endpoints=11966 max_delays_ns=47.14
   SIGNOFF PASS spey_dfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock, frozen, rebuilt, levels and faults do not apply (the clone has no lock
beside it). DRC ran the kit's extra rule decks, 862 KLayout rules, with 0
markers. The figures beside release 1.2's:

==========================  ===================  ===================
figure (sign-off)           run 22               run 28
==========================  ===================  ===================
cells, buffers and ties     81,327               66,113
aside
registers                   7,346                6,892
cell area, SRAMs included   1.416 mm2            1.229 mm2
utilization after           61.6%                62.0%
finishing
wire                        4.44 m               4.24 m
power, workload, typical    92.9 mW              91.2 mW
(clock network)             (33.4 mW)            (29.0 mW)
IR drop VDD, VSS            0.14%, 0.12%         0.11%, 0.16%
port skew, clk at slow      0.306 ns             0.288 ns
mean clock arrival at slow  2.667 ns             2.762 ns
lines, branches covered     97.3%, 94.0%         97.3%, 94.2%
mutants caught, all and     30 of 30, 18 of 20   29 of 30, 18 of 20
control
==========================  ===================  ===================

The mutant survivors of this draw are 10, 102 and 103, those of the CI draw,
and ``doc/design_review.rst`` gives the test or proof of each. The clock
slew at typical reads 144.4 ps against the 150 ps limit, at a carrier-port
register's clock pin.

Every own check passed::

   check_floorplan: all items passed          (53.0% at 1.600:1 in the fixed core)
   check-xreset: PASS                         (RTL, and the final netlist)
   check-scan: PASS, 9 chains
   check-tm2: PASS                            (0 wide shapes, 0 markers)
   check-clocks: PASS
   check-ref: PASS                            (0 words differ over 6,400 symbols)
   check-feed: PASS: 705 feed points match build/flow/results/ihp-sg13g2/spey_dfe/base/6_final.odb
   check-placed-timing: 4_cts.odb: setup WNS -0.235 ns (TNS -40.67 ns), hold WNS 0.018 ns, in func with placement wires
   check-placed-timing: PASS
   thresholds_tb: 168 frames, 0 mismatches, first decision 22 cycles after th_finish
   thresholds_tb: PASS

The command ended at 12:58 with no error from make. Its exit status itself was
not captured: the script that had started it was stopped at 09:17, while the
flow ran, and a new one started the release run as soon as sign-off's verdict
was written, beside the own checks.

Worst paths
-----------

Setup at slow, +0.212 ns. The step controller's state selects the part of the
entry that the threshold unit reads next, and the select fans out across the
centroid store to the ``part`` register::

   2.909 ^ u_core/u_step_control/state[4]$_DFF_PN0_/CLK            (clock arrival)
   3.273 ^ u_core/u_step_control/state[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   4.352 ^ u_core/u_step_control/_480_/Y (sg13g2_nor2_2)
   5.424 ^ u_core/u_centroid_store/place18826/X (sg13g2_buf_8)       194 fF
   6.654 ^ u_core/u_centroid_store/_11033_/Y (sg13g2_nor2_1)         53 fF, 0.69 ns slew
   7.225 ^ u_core/u_centroid_store/place17823/X (sg13g2_buf_4)       149 fF
   8.251 ^ u_core/u_centroid_store/_11244_/X (sg13g2_or4_2)
   9.233 v u_core/u_centroid_store/part[5]$_DFFE_PN0P_/D
   9.445   required (clock at 9.762, uncertainty 0.2, CRPR +0.262, setup 0.379)
   slack +0.212

Hold at fast, +0.055 ns, on a scan path inside ``dfe_terms``: the scan input of
``far_q_q[33]`` from ``t2_q[9]``, both on the step clock's gate, with the
0.05 ns hold uncertainty::

   1.068 ^ u_core/u_dfe_terms/t2_q[9]$_DFF_PN0_/CLK                 (clock arrival)
   1.250 v u_core/u_dfe_terms/t2_q[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1.252 v u_core/u_dfe_terms/far_q_q[33]$_DFF_PN0_/SCD
   1.196   required (clock at 1.254, uncertainty 0.05, hold -0.108)
   slack +0.055

The 100 worst setup endpoints at slow, by unit (``scripts/worst_by_unit.py``
on sign-off's ``sta.tsv``):

====================  ========================  ========================
unit                  run 18: count, worst ns   run 28: count, worst ns
====================  ========================  ========================
``u_centroid_store``  75, +0.017                32, +0.212
``u_dfe_loop``        0                         58, +0.245
``u_ffe``             0                         7, +0.351
``u_dfe_terms``       23, +0.257                2, +0.434
``u_volterra``        1, +0.373                 1, +0.442
``u_carrier_port``    1, +0.381                 0
100th endpoint        +0.381                    +0.456
====================  ========================  ========================

Other figures (sign-off's ``sta.tsv``):

=================================  ================  ================
figure                             run 22            run 28
=================================  ================  ================
setup at slow                      +0.114 ns         +0.212 ns
setup at typical                   +1.112 ns         +1.316 ns
setup at fast                      +1.526 ns         +1.652 ns
hold at fast                       +0.031 ns         +0.055 ns
recovery at slow                   +3.475 ns         +3.534 ns
removal at fast                    +0.463 ns         +0.410 ns
=================================  ================  ================

Routing and congestion
----------------------

Global routing had no overflow and 5,550,962 um of wire. Its usage after the
timing repair:

========  ========  ========
layer     usage     overflow
========  ========  ========
Metal2    59.8%     0
Metal3    53.0%     0
Metal4    21.5%     0
Metal5    10.7%     0
========  ========  ========

.. image:: run28_congestion.png
   :width: 640

The map (the flow's own ``final_congestion`` picture) is densest over the loop
square and the T3 and refresh rows beside it in the middle of the die, and
over the centroid update in the east. Detailed routing ended with 0
violations and 4,260,474 um of wire. The antenna repair placed 15 diodes. The
ECO read the routed layout as sign-off does, and sign-off's figures equal
it::

   ECO before: setup 0.212 ns, hold 0.034 ns, setup TNS 0.00 ns
   ECO hold: 1 delay cells
   ECO repaired, changed nets not yet routed: setup 0.212 ns, hold 0.055 ns, setup TNS 0.00 ns

The placed-timing check and the flow
------------------------------------

In runs 26 and 27 the repair inside the clock-tree stage read the worst path
far better than ``make check-placed-timing`` on the same database. We timed
run 27's ``4_cts.odb`` (equal to run 28's) in sessions of our own, changing one
input of the check at a time:

=============================================  ==============  ============
session                                        setup WNS (ns)  TNS (ns)
=============================================  ==============  ============
the check as committed                         -0.235          -40.67
slow corner alone                              -0.235          -40.67
the flow's SDC, or the SDC the stage wrote     -0.235          -40.67
the flow's Liberty (platform copy, 0.1.3)      +0.030          0.00
kit Liberty with capacitance ranges removed    +0.030          0.00
kit ranges on the late side only               -0.197          -26.98
=============================================  ==============  ============

The check reads the standard-cell Liberty from the kit
(``libs.ref/sg13g2_stdcell``, revision 0.1.4), while the flow reads the copy
in the flow's platform folder (revision 0.1.3). Their timing tables differ by a
few picoseconds in 11 cells, but 0.1.4 gives each input pin a capacitance
range of about 9% either side of its nominal value (up to 65%), and the timer
takes the top of the range on late paths and the bottom on early ones. That
accounts for the whole 0.265 ns between the check and the stage on this
database. The stage itself ended its repair at +0.035 ns; the -0.045 ns in
run 26's record is its reading of one path. Sign-off's timing scripts in run
28 read the platform copy, the same Liberty as the flow (its ``sta.tcl``
reads ``platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib``). The
check is therefore pessimistic by about 0.27 ns against the flow and sign-off,
and its -0.36 ns limit was set on readings of the kit's files. We leave the
check as it is for release 2.0 and list it in the README.

We also timed run 28's final database in OpenROAD sessions of our own, with
sign-off's extraction of each corner and the committed ``func`` SDC, once with
each Liberty:

==========================  ===================  ===================
Liberty                     slow: setup, hold    fast: setup, hold
==========================  ===================  ===================
flow platform, 0.1.3        +0.212, +0.192       +1.652, +0.055
kit, 0.1.4                  -0.036, +0.128       +1.616, +0.014
==========================  ===================  ===================

The first row gives sign-off's figures. With the kit's 0.1.4 files one
endpoint misses setup at slow, ``u_core/u_dfe_loop/g_half[1].stage[31]`` in
the decision loop, by 0.036 ns (TNS -0.04 ns), and the next one has +0.01 ns.
Sign-off judges the block on the platform's files, so this is not a sign-off
miss, but a top that times the block with the kit's 0.1.4 cells will see it.

Time per stage
--------------

Wall time at 6 threads with run 29 beside it until 10:00, from the flow's logs:

=======================  ==========
stage                    time
=======================  ==========
synthesis                2 min
floorplan and grid       1 min
global placement         9 min
resizing                 4 min
detailed placement       3 min
clock tree and repair    12 min
global route and repair  28 min
detailed route and ECO   91 min
fill, report and GDS     7 min
sign-off                 2 h 14 min (DRC 8,026 s)
own checks               44 min, beside the release run
=======================  ==========

Views and release run
---------------------

``make views`` ran in the same clone from 10:04 to 10:15, beside the sign-off
run, once sign-off had written its parasitics and timing, and passed its check.
``signoff run signoff/spey_dfe.toml --release`` started at 12:14, when the
sign-off run had ended, beside the own checks. Both are recorded in
``runs/release_2.0.rst``.

What went unchecked
-------------------

- DRC treats the SRAMs as the kit's black boxes, and LVS does not look inside
  them.
- Glitch power is left out, since the activity comes from a zero-delay run.
- Run 29 ran no sign-off and no own checks; its databases are equal to run 28's.
