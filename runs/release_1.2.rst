Release 1.2
===========

Release 1.2 is the database of run 22: run 18's routed database (one clean
``make signoff`` of commit ``34d7d97``, ``runs/18_clean_signoff.rst``) after
``make eco`` of commit ``9685997``, which ran the ECO again on run 18's saved
database before its ECO, then the finishing stages and the GDS
(``runs/20_eco_signoff_hold.rst``). The flow of ``9685997`` differs from that
of ``34d7d97`` only in the ECO: it reads hold as sign-off does and repairs setup
under a 0.05 ns margin. On that database, in a clone of ``9685997``, we ran the
whole ``signoff run signoff/spey_dfe.toml -j 6 --record`` (SIGNOFF PASS, 28
groups, DRC with the kit's extra decks in 9,838 s), the own checks, ``make
views`` with its check, and then ``signoff run signoff/spey_dfe.toml
--release`` in its own output folder.

Verdict of the release run
--------------------------

It ran at 8 jobs in 25 minutes (14:09 to 14:34 on 2026-12-26), beside
run 21's sign-off, with ``signoff/pending`` holding the one row that the README
lists (``planned_cells``)::

   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    6 of 6 items passed, 85 s
   PASS  placement    3 of 3 items passed, 134 s
   PASS  bench        16 of 16 items passed, 164 s
   PASS  antenna      1 of 1 items passed, 199 s
   PASS  crossings    7 of 7 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  grid         7 of 7 items passed, 255 s
   PASS  parasitics   3 of 3 items passed, 348 s
   PASS  electrical   19 of 19 items passed, 350 s
   PASS  slack        42 of 42 items passed, 358 s
   PASS  corners      12 of 12 items passed, 368 s
   PASS  coverage     3 of 3 items passed, 391 s
   PASS  macros       11 of 11 items passed, 461 s
   PASS  clocks       16 of 16 items passed, 589 s
   PASS  constrained  19 of 19 items passed, 589 s
   PASS  exceptions   3 of 3 items passed, 589 s
   PASS  sdc          21 of 21 items passed, 590 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  power        4 of 4 items passed, 717 s
   PASS  routing      6 of 6 items passed, 986 s
   PASS  lvs          11 of 11 items passed, 1318 s
   PASS  ir           2 of 2 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 1397 s
   PASS  mutants      2 of 2 items passed, 1402 s
   PASS  rtl          7 of 7 items passed, 1509 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_symbol=2 synth_cells=85987 die_area_um2=3.0096e+06
     core_area_um2=2.9327e+06 cell_area_um2=1.4156e+06 wire_length_um=4.4413e+06
     power_mw=92.932 period_ns=7.14 setup_slack_ns=0.11436
     hold_slack_ns=0.031363 timed_endpoints=42056 exceptions=19
     excepted_endpoints=12874 max_delays_ns=47.14
   SIGNOFF PASS spey_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every group that applies passed, 29 in all. Its DRC did not run the kit's
extra rule decks, which the release bars leave out for a block of over 10,000
cells; the ``--record`` run of the same database ran them and passed.

Time per stage
--------------

Run 18's flow stages are in ``runs/18_clean_signoff.rst``. ``make eco`` took
32 minutes at 6 threads, the ``--record`` sign-off 2 h 44 min at 6 jobs (DRC
most of it), the own checks 32 minutes and ``make views`` 16 minutes, with
other runs beside them. The release run's last groups ended at these times
from its start: lvs 1,318 s, ir 1,363 s, drc 1,397 s, mutants 1,402 s and rtl
1,509 s.

Views
-----

``make views`` on run 22 wrote every view, and its check passed at every mode
and corner, with figures equal to run 18's::

   check-views: LEF: 133 signal pins equal the netlist's 133 ports in name and direction, all on the die's edge
   check-views: LEF: 56 input pins with ANTENNAGATEAREA 0.1092 to 2.9016 um2
   check-views: LEF: 77 output pins with ANTENNADIFFAREA 0.7068 to 1.4136 um2
   check-views: models: 5 read, pins equal the netlist's ports, VDD and VSS as supply pins
   mode   corner ports  signoff setup flat   model hold flat   model      setup diff       hold diff
   func   slow     127   0.0000      0.381   0.509     0.183   0.404  +0.005..+0.173  -0.094..+0.257
   func   typ      127   0.0000      1.112   1.206     0.093   0.214  +0.011..+0.125  -0.043..+0.142
   func   fast     127   0.0000      1.526   1.604     0.031   0.099  +0.008..+0.099  -0.014..+0.082
   shift  slow     128   0.0000     25.480  25.582     0.183   0.404  +0.005..+0.173  -0.094..+0.257
   shift  fast     128   0.0000     28.129  28.159     0.031   0.099  +0.008..+0.099  -0.014..+0.097
   check-views: PASS

``check-tm2`` found no TopMetal2 shape in the views' GDS. The views are not
committed; ``make views`` rebuilds them from the final database.

What failed or went unchecked
-----------------------------

- The database was not built by one clean ``make signoff`` of ``9685997``: the
  stages up to detailed routing are run 18's, from ``34d7d97``, whose flow is
  the same there. Run 21 is the clean run of ``9685997``; its DRC had not ended
  when this record was written.
- The cell count stays pending (``planned_cells``): 81,327 cells against the
  requirement's about 32,000.
- The lock group was not applicable in the clone, which has no lock beside it
  to compare with.
- DRC treats the SRAMs as the kit's black boxes and does not check density.
- The rtl check rests on 20,000 random cycles for one compare point.
- Mutant 101 is proved harmless only in part (``doc/design_review.rst``).
- No top-level run has read the views.
