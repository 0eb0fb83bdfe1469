Release 1.1
===========

Release 1.1 is the database of run 18, built from commit ``34d7d97`` by one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with ``build/``
linked to an empty folder (``runs/18_clean_signoff.rst``). On that database we
ran ``make views`` from a clone of ``296e90e``, whose views script writes the
crossing arcs with the capturing clock ideal and the pins' antenna areas, and
then ``signoff run signoff/spey_dfe.toml --release`` in its own output folder,
after the ``--record`` run had renewed ``runs/signoff.csv``.

Verdict of the release run
--------------------------

It ran alone at 8 jobs in 25 minutes (09:42 to 10:07 on 2026-12-26), with
``signoff/pending`` holding the one row that the README lists
(``planned_cells``)::

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  placement    3 of 3 items passed, 202 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  electrical   19 of 19 items passed, 205 s
   PASS  bench        16 of 16 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  slack        42 of 42 items passed, 210 s
   PASS  corners      12 of 12 items passed, 219 s
   PASS  crossings    7 of 7 items passed, 246 s
   PASS  antenna      1 of 1 items passed, 268 s
   PASS  grid         7 of 7 items passed, 342 s
   PASS  clocks       16 of 16 items passed, 402 s
   PASS  constrained  19 of 19 items passed, 402 s
   PASS  exceptions   3 of 3 items passed, 402 s
   PASS  sdc          21 of 21 items passed, 403 s
   PASS  coverage     3 of 3 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 539 s
   PASS  power        4 of 4 items passed, 714 s
   PASS  macros       11 of 11 items passed, 822 s
   PASS  routing      6 of 6 items passed, 963 s
   PASS  lvs          11 of 11 items passed, 1233 s
   PASS  drc          3 of 3 items passed, 1253 s
   PASS  mutants      2 of 2 items passed, 1260 s
   PASS  ir           2 of 2 items passed, 1356 s
   PASS  rtl          7 of 7 items passed, 1500 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_symbol=2 synth_cells=85987 die_area_um2=3.0096e+06
     core_area_um2=2.9327e+06 cell_area_um2=1.4156e+06 wire_length_um=4.4413e+06
     power_mw=92.932 period_ns=7.14 setup_slack_ns=0.017231
     hold_slack_ns=0.031363 timed_endpoints=42056 exceptions=19
     excepted_endpoints=12874 max_delays_ns=47.14
   SIGNOFF PASS spey_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every group that applies passed, 29 in all. Its DRC did not run the kit's
extra rule decks, which the release bars leave out for a block of over 10,000
cells; the ``--record`` run of the same database ran them, single-threaded and
flat, and passed in 11,117 s (``runs/18_clean_signoff.rst``).

A first release run of this database, at 08:15 the same day, was stopped after 22
groups had passed, on the estimate that its DRC would take as long as the
``--record`` run's. That estimate was wrong: the release run's DRC, without
the extra decks, took 21 minutes.

Time per stage
--------------

The flow's stages of run 18 are in ``runs/18_clean_signoff.rst`` (6 h 46 min
from synthesis to the end of the own checks in one command). ``make views``
took 16 minutes. The release run's last groups ended at these times from its
start: lvs 1,233 s, drc 1,253 s, mutants 1,260 s, ir 1,356 s and rtl 1,500 s.

Views
-----

``make views`` wrote every view, and its check passed at every mode and
corner::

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

- The cell count stays pending (``planned_cells``): 81,327 cells against the
  requirement's about 32,000.
- The lock group was not applicable in the clone, which has no lock beside it
  to compare with.
- DRC treats the SRAMs as the kit's black boxes and does not check density.
- The rtl check rests on 20,000 random cycles for one compare point.
- Mutant 101 is proved harmless only in part (``doc/design_review.rst``).
- No top-level run has read the views.
