Runs 20 to 22: the ECO reads hold as sign-off does
===================================================

Run 19 (``runs/18_clean_signoff.rst``) missed hold at the fast corner by
0.006 ns, from ``scan_in[1]`` into
``u_header_wait/dl_capture0_q[2][17]$_DFFE_PP_/SCD``, a path that its ECO had
read as met. This record gives the cause, the change to the ECO, and the runs
that tried it.

Cause
-----

Every port budget in the SDC counts from a register clock pin that
``at_mean_arrival`` picks: the one nearest the tree's mean arrival. The flow
sources the SDC once the tree is built, and ``write_sdc`` then saves the
chosen pin by name in each later stage's SDC. Every later stage, the ECO in
the routing stage among them, loads that saved SDC, so its port budgets keep
counting from a register that was nearest the mean on the estimated wires
after the tree. Sign-off sources the SDC again on the extracted final layout,
one corner at a time, and picks again.

We read run 19's saved database before its ECO (``5_2_route_pre_eco.odb``,
with the ECO's own SPEF files) in three OpenSTA sessions in OpenROAD and
timed the failing path at the fast corner:

=========================================  ==================================  =================  ==========
session                                    reference register of ``clk``       its clock at fast  hold slack
=========================================  ==================================  =================  ==========
saved SDC, slow and fast loaded (the ECO)  ``u_dfe_terms/far_rows[162]``       1.149 ns           +0.046 ns
SDC sourced, slow and fast loaded          ``u_dfe_loop/g_entry[4].entry[3]``  1.093 ns           -0.009 ns
SDC sourced, fast alone (as sign-off)      ``u_dfe_loop/g_entry[4].entry[2]``  1.096 ns           -0.006 ns
=========================================  ==================================  =================  ==========

The saved reference is clocked 0.052 ns later at fast than the one that
sign-off picks, so the input's minimum arrival counts from a later edge and
the ECO saw 0.052 ns more hold slack than sign-off. The last session gives
sign-off's own figure. The probe scripts were not kept in the repository.

Change
------

Commit ``21bbeed``: ``flow/eco_hold.tcl`` reads the saved routed database
with the ECO's SPEF, one corner loaded, sources the mode's SDC (``func`` and
``shift``) and lists every pin whose hold slack is under ``ECO_HOLD_MARGIN``
(0.03 ns). ``flow/eco.tcl`` runs it in four processes (two modes, slow and
fast) and adds their pins to its own list before it puts in delay cells. A
process that writes no list, or a line it cannot parse, stops the ECO.
``make eco`` runs the ECO again on ``5_2_route_pre_eco.odb`` and then the
finishing stages and the GDS (``flow/eco_rerun.tcl``), without routing again.

On run 19's database the new list names the failing pin at -0.0062 ns, the
figure that sign-off gave, where the ECO's own session had read the worst hold
as +0.025 ns and left the pin out: the list fails on the database that failed
sign-off.

Commit ``9685997``: the ECO repairs setup whenever its worst slack is under
``ECO_SETUP_MARGIN`` (0.05 ns), not only on a miss. Run 18 met setup by
0.017 ns in its ECO and at sign-off alike, so its ECO left setup alone.

Run 20: ``make eco`` on run 19's database
-----------------------------------------

From a clone of ``21bbeed`` with a copy of run 19's flow folder, ``make eco``
took 30 minutes at 6 threads. The ECO's log::

   ECO hold as sign-off reads it: 7 pins under 0.03 ns
   ECO hold as sign-off reads it: u_header_wait/dl_capture0_q[2][17]$_DFFE_PP_/SCD -0.0062 ns
   ECO hold as sign-off reads it: u_header_wait/dl_capture0_q[2][6]$_DFFE_PP_/SCD 0.0056 ns
   ECO hold as sign-off reads it: u_core/u_centroid_store/din_q[0][30]$_SDFF_PN0_/SCD 0.0190 ns
   ECO hold as sign-off reads it: u_core/u_centroid_store/din_q[1][28]$_SDFF_PN0_/SCD 0.0213 ns
   ECO hold as sign-off reads it: u_core/u_ffe/acc_q[3]$_DFF_PN0_/D 0.0250 ns
   ECO hold as sign-off reads it: u_core/u_ffe/acc_q[2]$_DFF_PN0_/D 0.0256 ns
   ECO hold as sign-off reads it: u_core/u_ffe/acc_q[4]$_DFF_PN0_/D 0.0264 ns
   ECO before: setup -0.020 ns, hold 0.025 ns, setup TNS -0.02 ns
   ECO setup repaired, changed nets not yet routed: setup 0.055 ns, hold 0.025 ns, setup TNS 0.00 ns
   ECO hold: 7 delay cells
   ECO repaired, changed nets not yet routed: setup 0.055 ns, hold 0.041 ns, setup TNS 0.00 ns

Run 19's ECO had put in 3 delay cells; this one put in 7. The router's check
found no antenna violation after it. We then ran ``signoff run`` with
``--only`` on every group that the layout or the netlist decides, at 6 jobs,
in its own output folder; DRC and the groups that read only the RTL (design,
bench, coverage, mutants) were left out::

   PASS  size, structure, placement, crossings, equiv, antenna, grid,
         parasitics, electrical, slack, corners, exceptions, constrained,
         clocks, macros, sdc, power, gatesim, routing, ir, lvs, rtl
   ERROR goals        1 of 2 items passed
           error bench_cycles_per_symbol: this run measured no figure bench_cycles_per_symbol
   figures: synth_cells=85987 die_area_um2=3.0096e+06 core_area_um2=2.9327e+06
     cell_area_um2=1.4173e+06 wire_length_um=4.4541e+06 power_mw=92.655
     period_ns=7.14 setup_slack_ns=0.05453 hold_slack_ns=0.035754
     timed_endpoints=42056 exceptions=19 excepted_endpoints=12874
   SIGNOFF FAIL spey_dfe (not signed off): 22 passed; failed: goals; not run: lock,
     design, bench, coverage, mutants, frozen, drc, rebuilt, levels, faults, record

The goals group failed only because the bench, which measures the throughput
goal, was not in the run. Every timing group passed: hold +0.036 ns at fast
(``din_q[1][14]`` of the centroid store, from a scan input), setup +0.055 ns at
slow. Run 20 is no sign-off: DRC was not run on it.

Run 22: ``make eco`` on run 18's database
-----------------------------------------

From a clone of ``9685997`` with a copy of run 18's flow folder, ``make eco``
took 32 minutes at 6 threads, with run 21 beside it. The ECO's log::

   ECO hold as sign-off reads it: 4 pins under 0.03 ns
   ECO hold as sign-off reads it: u_core/u_volterra/cube_sum_i_q[7]$_DFF_PN0_/SCD -0.0378 ns
   ECO hold as sign-off reads it: u_core/u_dfe_loop/g_entry[13].entry[5]$_DFF_PN0_/SCD -0.0239 ns
   ECO hold as sign-off reads it: u_core/u_volterra/square_carry_q[9]$_DFF_PN0_/SCD -0.0104 ns
   ECO hold as sign-off reads it: u_header_wait/dl_capture0_q[2][6]$_DFFE_PP_/SCD 0.0125 ns
   ECO before: setup 0.017 ns, hold -0.038 ns, setup TNS 0.00 ns
   ECO setup repaired, changed nets not yet routed: setup 0.114 ns, hold -0.038 ns, setup TNS 0.00 ns
   ECO hold: 4 delay cells
   ECO repaired, changed nets not yet routed: setup 0.114 ns, hold 0.037 ns, setup TNS 0.00 ns

The setup repair, which run 18's ECO had skipped at +0.017 ns, sized up one
cell on the path into ``u_centroid_store/coarse_q[1]`` and took the ECO's
worst setup slack to +0.114 ns; the next endpoint already had more. The hold list as sign-off reads it named the three pins that the
ECO's own session had found and one more, at +0.0125 ns.

The whole sign-off of run 22, ``signoff run signoff/spey_dfe.toml -j 6
--record`` in the clone, ran from 11:18 to 14:02 beside run 21's flow::

   PASS  slack        42 of 42 items passed
   PASS  lvs          11 of 11 items passed, 1445 s
   PASS  ir           2 of 2 items passed, 1668 s
   PASS  rtl          7 of 7 items passed, 1816 s
   PASS  mutants      2 of 2 items passed, 1985 s
   PASS  drc          3 of 3 items passed, 9838 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_symbol=2 synth_cells=85987 die_area_um2=3.0096e+06
     core_area_um2=2.9327e+06 cell_area_um2=1.4156e+06 wire_length_um=4.4413e+06
     power_mw=92.932 period_ns=7.14 setup_slack_ns=0.11436
     hold_slack_ns=0.031363 timed_endpoints=42056 exceptions=19
     excepted_endpoints=12874 max_delays_ns=47.14
   SIGNOFF PASS spey_dfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every group that applies passed, 28 in all, DRC with the kit's extra rule
decks among them. ``runs/signoff.csv`` now holds run 22's figures. Against
run 18, sign-off's figures moved only in setup at slow (+0.017 to +0.114 ns,
``u_centroid_store/coarse_q[1]`` still the worst endpoint), in the fifth
digit or later of cell area, wire length, power and the clock arrivals, and
not at all in hold (+0.031 ns at fast), IR drop, port skew or the views. The own
checks (``make -k checks`` in the clone, 11:18 to 11:50) all passed::

   check_floorplan: all items passed
   check-xreset: PASS
   check-scan: PASS, 9 chains
   check-tm2: PASS
   check-clocks: PASS
   check-ref: PASS
   check-feed: PASS: 774 feed points match build/flow/results/ihp-sg13g2/spey_dfe/base/6_final.odb
   check-placed-timing: 4_cts.odb: setup WNS -0.206 ns (TNS -4.56 ns), hold WNS -0.056 ns, in func with placement wires
   check-placed-timing: PASS
   EXIT 0

``make views`` on run 22 (11:50 to 12:06) passed its check, with every
figure of the check's tables equal to run 18's: model minus flat setup slack
+0.005 to +0.173 ns and hold -0.094 to +0.257 ns, the same clock insertion
delays, reference arrivals and tree path arcs, and the same LEF pins with
their antenna areas.

Run 21: a clean ``make signoff`` of ``9685997``
-----------------------------------------------

Run 21 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
``9685997`` with ``build/`` linked to an empty folder, started at 10:33 beside
runs 20 and 22. The flow reached the GDS at 13:44 (3 h 11 min at 6 threads;
global placement 14 min, the tree 19 min, global route 40 min, detailed route
and ECO 95 min, the final report 9 min). Its ECO::

   ECO hold as sign-off reads it: 2 pins under 0.03 ns
   ECO hold as sign-off reads it: u_core/u_volterra/cube_sum_i_q[7]$_DFF_PN0_/SCD -0.0167 ns
   ECO hold as sign-off reads it: u_core/u_dfe_terms/near_rows[231]$_DFF_PN0_/SCD 0.0257 ns
   ECO before: setup 0.046 ns, hold -0.017 ns, setup TNS 0.00 ns
   ECO setup repaired, changed nets not yet routed: setup 0.121 ns, hold -0.017 ns, setup TNS 0.00 ns
   ECO hold: 2 delay cells
   ECO repaired, changed nets not yet routed: setup 0.121 ns, hold 0.033 ns, setup TNS 0.00 ns

With the worst setup slack at +0.046 ns, under the 0.05 ns margin, the ECO
repaired setup, which the ECO of ``34d7d97`` would have left alone.

The sign-off run of ``make signoff`` started at 13:44. By 14:10 every group
but DRC and goals had passed, 26 in all (design, size, structure, bench,
placement, equiv, antenna, parasitics, electrical, grid, slack, crossings,
corners, constrained, clocks, exceptions, sdc, coverage, macros, routing,
gatesim, power, lvs, mutants, rtl, ir). Setup is met by +0.121 ns at slow
(``u_centroid_store/coarse_q[1]``) and hold by +0.033 ns at fast
(``u_centroid_store/rd_i[15]`` scan input). DRC with the kit's extra decks
takes close to three hours here, so it had not ended when these records were
first written. Its own checks, started beside it on the same database, all
passed.

A whole ``signoff run signoff/spey_dfe.toml -j 5`` on run 21's kept database
(no ``--record``) then ran from 21:46 to 00:38 on 2026-12-26 and 27 and gave::

   PASS  slack        42 of 42 items passed, 539 s
   PASS  lvs          11 of 11 items passed, 1359 s
   PASS  drc          3 of 3 items passed, 10108 s
   figures: ... cell_area_um2=1.4185e+06 wire_length_um=4.4742e+06 power_mw=93.044
     period_ns=7.14 setup_slack_ns=0.12106 hold_slack_ns=0.03325 ...
   SIGNOFF PASS spey_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Run 21 is thus one clean ``make signoff`` of ``9685997`` that signs off, with
the DRC of the kit's extra decks run apart from its flow.
