Release 2.0
===========

Release 2.0 is the database of run 28, one clean ``make signoff
SIGNOFF_FLAGS=--record`` of commit ``c724cd9`` from a fresh clone with
``build/`` on an empty folder (``runs/28_clean_signoff.rst``). It has release
1.2's function, bit for bit at the ports, in 66,113 cells without buffers and
ties on a 2.685 mm2 die, and the same SDC, uncertainties, port budgets, modes
and corners as release 1.2. On that database, in the same clone, ``make
views`` wrote the hand-off views and passed its check, and then ``signoff run
signoff/spey_dfe.toml --release -j 8 --out build/signoff_release`` ran in its
own output folder, beside the own checks of ``make signoff``.

Verdict of the release run
--------------------------

It ran at 8 jobs in 22 minutes (12:14 to 12:36 on 2026-12-27), beside the
own checks of run 28's ``make signoff``, with ``signoff/pending`` holding the
one row that the README lists (``planned_cells``) and ``runs/signoff.csv`` as
run 28's ``--record`` had renewed it::

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 131 s
   PASS  crossings    7 of 7 items passed, 137 s
   PASS  placement    3 of 3 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  bench        16 of 16 items passed, 253 s
   PASS  grid         7 of 7 items passed, 253 s
   PASS  parasitics   3 of 3 items passed, 260 s
   PASS  electrical   19 of 19 items passed, 262 s
   PASS  slack        42 of 42 items passed, 264 s
   PASS  corners      12 of 12 items passed, 276 s
   PASS  exceptions   3 of 3 items passed, 517 s
   PASS  constrained  19 of 19 items passed, 518 s
   PASS  clocks       16 of 16 items passed, 518 s
   PASS  sdc          21 of 21 items passed, 523 s
   PASS  coverage     3 of 3 items passed, 563 s
   PASS  macros       11 of 11 items passed, 739 s
   PASS  routing      6 of 6 items passed, 894 s
   PASS  power        4 of 4 items passed, 978 s
   PASS  gatesim      24 of 24 items passed, 979 s
   PASS  rtl          6 of 6 items passed, 1168 s
   PASS  drc          3 of 3 items passed, 1247 s
   PASS  lvs          11 of 11 items passed, 1261 s
   PASS  mutants      2 of 2 items passed, 1322 s
   PASS  ir           2 of 2 items passed, 1324 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_symbol=2 synth_cells=69915 die_area_um2=2.6851e+06
     core_area_um2=2.6125e+06 cell_area_um2=1.2287e+06 wire_length_um=4.2442e+06
     power_mw=91.159 period_ns=7.14 setup_slack_ns=0.21202 hold_slack_ns=0.055139
     timed_endpoints=39404 exceptions=19 excepted_endpoints=11966 max_delays_ns=47.14
   SIGNOFF PASS spey_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every group that applies passed, 29 in all, record among them. Its DRC did
not run the kit's extra rule decks, which the release bars leave out for a
block of over 10,000 cells; run 28's sign-off ran them and passed.

Views
-----

``make views`` wrote every view in 11 minutes, beside the sign-off run, once
sign-off's parasitics and timing were written. Its check passed at every mode
and corner::

   check-views: LEF size 2064.96 by 1300.32 um equals DIE_AREA
   check-views: LEF: 133 signal pins equal the netlist's 133 ports in name and direction, all on the die's edge
   check-views: LEF: 56 input pins with ANTENNAGATEAREA 0.1092 to 2.9016 um2
   check-views: LEF: 77 output pins with ANTENNADIFFAREA 0.7068 to 1.4136 um2
   check-views: models: 10 read, pins equal the netlist's ports, VDD and VSS as supply pins
   mode   corner ports  signoff setup flat   model hold flat   model      setup diff       hold diff
   func   slow     127   0.0000      0.736   0.736     0.276   0.276 -0.0000..+0.0000 -0.0000..+0.0000
   func   typ      127   0.0000      1.316   1.316     0.159   0.159 -0.0000..+0.0000 -0.0000..+0.0000
   func   fast     127   0.0000      1.652   1.652     0.078   0.078 -0.0000..+0.0000 -0.0000..+0.0000
   shift  slow     128   0.0000     25.608  25.608     0.276   0.276 -0.0000..+0.0000 -0.0000..+0.0000
   shift  fast     128   0.0000     28.152  28.152     0.078   0.078 -0.0000..+0.0000 -0.0000..+0.0000
   check-views: PASS

The integration notes (``doc/integration.rst``) give the pins, straps, feed
points, insertion delays and model figures of this database. The views are
not committed; ``make views`` rebuilds them from the final database.

What failed or went unchecked
-----------------------------

- The cell count stays pending (``planned_cells``): 66,113 cells against the
  requirement's about 32,000.
- The lock group was not applicable in the clone, which has no lock beside it
  to compare with.
- DRC treats the SRAMs as the kit's black boxes and does not check density.
- Mutant survivors 10, 102 and 103 of the draw are those of the CI draw, and
  ``doc/design_review.rst`` gives the test or proof of each.
- The timing is that of the flow platform's standard-cell Liberty (revision
  0.1.3), which sign-off reads. Timed with the kit's revision 0.1.4, the
  layout misses setup at slow by 0.036 ns (``runs/28_clean_signoff.rst``).
- No top-level run has read the views.
