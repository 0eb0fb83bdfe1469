Release 1.0
===========

Release 1.0 is the database of run 17, built from commit ``636ea20`` in a
fresh clone with ``build/`` linked to an empty folder
(``runs/17_clean_pass.rst``). Its second ``signoff run --release``, run after
the ``--record`` run had renewed ``runs/signoff.csv``, gave SIGNOFF PASS::

   PASS  slack        42 of 42 items passed, 376 s
   PASS  lvs          11 of 11 items passed, 1292 s
   PASS  mutants      2 of 2 items passed, 1403 s
   PASS  rtl          7 of 7 items passed, 1449 s
   PASS  drc          3 of 3 items passed, 1527 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_symbol=2 synth_cells=85987 die_area_um2=3.0096e+06
     core_area_um2=2.9327e+06 cell_area_um2=1.4126e+06 wire_length_um=4.4435e+06
     power_mw=92.334 period_ns=7.14 setup_slack_ns=0.049348
     hold_slack_ns=0.039777 timed_endpoints=42056 exceptions=19
     excepted_endpoints=12874 max_delays_ns=47.14
   SIGNOFF PASS spey_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It ran alone at 8 jobs in 31 minutes, with ``signoff/pending`` holding the two
rows that the README lists. Every group that applies passed, 29 in all. The
first release run, below, failed on its record group alone.

First release run
-----------------

In the clone of run 17 we ran:

- ``make signoff SIGNOFF_FLAGS=--record``: the flow from synthesis to GDS at 6
  threads, the whole ``signoff run`` and every own check. Its sign-off run was
  killed for lack of memory during DRC, and every own check passed.
- ``signoff run signoff/spey_dfe.toml --release -j 3`` on the same database, in
  its own output folder, while ``runs/signoff.csv`` still held run 13's
  figures.
- ``signoff run signoff/spey_dfe.toml -j 6 --record`` again, alone:
  SIGNOFF PASS. Its DRC took 9,624 s, since two extra rule decks run flat on
  one thread.
- ``make views``, whose check failed on one port (below).

Verdict of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   PASS  drc          3 of 3 items passed, 2029 s
   PASS  lvs          11 of 11 items passed, 2181 s
   PASS  slack        42 of 42 items passed, 2191 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 12874, recorded as 12888 (within 0.02)
           fail wire_length_um: 4.4435e+06, recorded as 4.6334e+06 (within 9.27e+04)
   figures: bench_cycles_per_symbol=2 synth_cells=85987 die_area_um2=3.0096e+06
     core_area_um2=2.9327e+06 cell_area_um2=1.4126e+06 wire_length_um=4.4435e+06
     power_mw=92.334 period_ns=7.14 setup_slack_ns=0.049348 hold_slack_ns=0.039777
     timed_endpoints=42056 exceptions=19 excepted_endpoints=12874 max_delays_ns=47.14
   SIGNOFF FAIL spey_dfe (not signed off): 28 passed; failed: record;
     not applicable: lock, frozen, rebuilt, levels, faults

Every group but record passed: design, size, structure, antenna, crossings,
equiv, grid, placement, bench, drc, macros, lvs, electrical, parasitics, slack,
corners, power, coverage, exceptions, constrained, clocks, sdc, routing,
gatesim, ir, rtl, mutants and goals. The record group compares the run with
``runs/signoff.csv``, which still held run 13's wire length (4.63 m against
run 17's 4.44 m) and excepted endpoints. The release is run again once a
``--record`` run of the same database has renewed that file.

Time per stage
--------------

Flow stages of run 17 (wall time at 6 threads, with run 16 beside it):

=======================  ==========
stage                    time
=======================  ==========
synthesis                3 min
floorplan and grid       1 min
global placement         22 min
placement repair         7 min
detailed placement       4 min
clock tree and repair    13 min
global route and repair  32 min
detailed route and ECO   93 min
fill and final report    8 min
=======================  ==========

Detailed routing itself took 48 minutes, the antenna round and the ECO's
reroute the rest. The release run took 56 minutes at 3 jobs beside two other
sign-off runs. The last groups ended at these times from its start: drc 2,029 s,
gatesim 3,006 s, ir 3,201 s, rtl 3,353 s and mutants 3,378 s.

Own checks
----------

The own checks of ``make signoff`` all passed:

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

``make prove-mutants`` passed (both proofs PASS) in a run of ``.ci/run`` on
this content.

What failed or went unchecked
-----------------------------

- The release run failed on its record group, as above.
- The views check failed on one port: the ``shift`` model at slow reads
  ``test_mode`` 0.668 ns better than the flat block, against a bound of
  +0.40 ns (pending row ``views_model_ports``). Every other port, mode and
  corner, the LEF against the netlist and the die, and the TopMetal2 check of
  the GDS passed.
- The cell count stays pending (``planned_cells``): 81,327 cells against the
  requirement's about 32,000.
- The lock group was not applicable in the clone, which has no lock beside it
  to compare with.
- DRC treats the SRAMs as the kit's black boxes and does not check density.
- The rtl check rests on 20,000 random cycles for one compare point.
- Mutant 101 is proved harmless only in part (``doc/design_review.rst``).

Views after the release
-----------------------

The views check's one failing port was a crossing arc that the model wrote
with the capturing clock's tree delay. ``make views`` now writes such arcs
with that clock ideal, and the views of run 17 rebuilt that way pass the check
at every mode and corner (``runs/17_views_crossing.rst``). The release run's
verdict above did not depend on the views.
