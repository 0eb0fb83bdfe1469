Release 1.3
===========

Release 1.3 is release 1.2's layout, run 22's database, with new timing
models. The models of release 1.2 read the block's ports better than the
flat block does, by up to 0.291 ns of setup and 0.257 ns of hold at slow, so
a top that signed off on them could miss timing at the boundary. We changed
how ``make views`` writes the models and how its check judges them, built the
views again from run 22's database with ``make views`` of commit ``2ccde0d``
(in a clone, beside the database), and ran ``signoff run
signoff/spey_dfe.toml --release`` on it in its own output folder.

Cause
-----

``write_timing_model`` sets the SDC's port delays, loads and derates aside
while it works, so every arc holds the nominal delays of its corner, and its
clock-to-output arcs hold only the late (max) arrival, which a hold check at
the top then reads too. Reading the OpenSTA source of the command confirmed
both. Two smaller effects showed once the derates were in:

- A top that reads the model drives each input pin's whole capacitance as one
  lump. The flat block's driver sees the net's resistance too and is faster:
  on ``clk`` at slow the SDC's ``sg13g2_buf_4`` takes 0.196 ns into the
  model's 0.174 pF and 0.179 ns into the extracted net, early. Taken off the
  arcs at its extracted value, that left inputs 0.017 ns optimistic in setup.
- The timer adds an output pin's own capacitance (the block's wire to the pin,
  up to 0.063 pF on ``cr_phase_err``) to the load on the arc, which the
  nominal tables already hold. That left outputs up to 0.027 ns optimistic in
  hold at slow.

Fix
---

``flow/views.tcl`` keeps ``write_timing_model`` for the arcs and then measures
each one again in the same one-corner session, with the SDC's derates and port
driver in place. A setup or hold arc is the worst, over the registers an input
reaches, of the data arrival less the capture latency plus the register's
check; measured without derates and driver this gives the written values to
within 0.1 ps in all five models, which checks the procedure. A
clock-to-output arc is the arrival at the SDC's 15 fF, late in a max library
and early in a min library, moved along the nominal table by the derated
slope and indexed by load plus pin capacitance. The drivers are counted as
into the lumped pin capacitance (OpenSTA's ``set_pi_model`` with the model's
capacitance, then the SPEF read again). A crossing arc is measured without the
capturing clock's latency but with its propagated edge, since an ideal edge
gave the register a check time 0.009 ns longer at slow. Two libraries are
needed because OpenSTA keeps only the first of two arcs between the same
pins with the same type.

The views check reads each pair with ``read_liberty -max`` and ``-min``, keeps
the block's instance at a derate of 1.0, and now fails when a model reads any
compared port better than the flat block (model minus flat above 0 ns, with
0.01 ps of single-precision rounding), or more than 0.01 ns worse.

Views check
-----------

Model minus flat slack, ns, at the worst compared port::

   views                       mode   corner  setup             hold
   release 1.2 (9685997)       func   slow    +0.005..+0.173    -0.094..+0.257
   release 1.2, block at 1.0   func   slow    up to +0.291      up to +0.257
   release 1.3 (2ccde0d)       func   slow    -0.000014..+0.000002  -0.000011..+0.000001
   release 1.3 (2ccde0d)       shift  slow    -0.000013..+0.000008  -0.000011..+0.000001
   release 1.3 (2ccde0d)       shift  fast    -0.000016..+0.000004  -0.000011..+0.000000

``make views`` of ``2ccde0d`` on run 22 (the check's summary)::

   check-views: models: 10 read, pins equal the netlist's ports, VDD and VSS as supply pins
   mode   corner ports  signoff setup flat   model hold flat   model      setup diff       hold diff
   func   slow     127   0.0000      0.381   0.381     0.183   0.183 -0.0000..+0.0000 -0.0000..+0.0000
   func   typ      127   0.0000      1.112   1.112     0.093   0.093 -0.0000..+0.0000 -0.0000..+0.0000
   func   fast     127   0.0000      1.526   1.526     0.031   0.031 -0.0000..+0.0000 -0.0000..+0.0000
   shift  slow     128   0.0000     25.480  25.480     0.183   0.183 -0.0000..+0.0000 -0.0000..+0.0000
   shift  fast     128   0.0000     28.129  28.129     0.031   0.031 -0.0000..+0.0000 -0.0000..+0.0000
   check-views: PASS

The same check on release 1.2's models (each file given as both the max and
the min library, the rest of the views the same) failed at every mode and
corner::

   check-views: FAIL: func_slow: 127 ports with setup slack off by more than -0.01 to +0.00 ns, worst: cr_phase_err[5] 1.124 in the model, 0.833 flat (+0.291); ...
   check-views: FAIL: func_slow: 125 ports with hold slack off by more than -0.01 to +0.00 ns, worst: smp_valid 1.072 in the model, 0.815 flat (+0.257); ...
   check-views: FAIL: 10 problems

While the step was written, the check also failed the first derated models
(outputs up to 0.23 ns pessimistic while the check's black box still derated
the clock-to-output arcs), the models with the drivers taken off at their
extracted delay (inputs +0.019 ns in setup at slow), and those with the pin
capacitance counted twice (outputs +0.027 ns in hold at slow).

Verdict of the release run
--------------------------

It ran at 8 jobs in 28 minutes (21:10 to 21:38 on 2026-12-26), in a clone
at ``2ccde0d`` beside run 22's database, with other work beside it and
``signoff/pending`` holding the one row that the README lists
(``planned_cells``)::

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    6 of 6 items passed, 102 s
   PASS  bench        16 of 16 items passed, 244 s
   PASS  placement    3 of 3 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  crossings    7 of 7 items passed, 328 s
   PASS  antenna      1 of 1 items passed, 343 s
   PASS  grid         7 of 7 items passed, 365 s
   PASS  electrical   19 of 19 items passed, 367 s
   PASS  parasitics   3 of 3 items passed, 370 s
   PASS  slack        42 of 42 items passed, 395 s
   PASS  corners      12 of 12 items passed, 404 s
   PASS  coverage     3 of 3 items passed, 436 s
   PASS  macros       11 of 11 items passed, 565 s
   PASS  constrained  19 of 19 items passed, 606 s
   PASS  clocks       16 of 16 items passed, 609 s
   PASS  exceptions   3 of 3 items passed, 612 s
   PASS  sdc          21 of 21 items passed, 612 s
   PASS  gatesim      24 of 24 items passed, 634 s
   PASS  power        4 of 4 items passed, 730 s
   PASS  routing      6 of 6 items passed, 1030 s
   PASS  ir           2 of 2 items passed, 1374 s
   PASS  mutants      2 of 2 items passed, 1451 s
   PASS  drc          3 of 3 items passed, 1483 s
   PASS  rtl          7 of 7 items passed, 1668 s
   PASS  lvs          11 of 11 items passed, 1697 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_symbol=2 synth_cells=85987 die_area_um2=3.0096e+06
     core_area_um2=2.9327e+06 cell_area_um2=1.4156e+06 wire_length_um=4.4413e+06
     power_mw=92.932 period_ns=7.14 setup_slack_ns=0.11436
     hold_slack_ns=0.031363 timed_endpoints=42056 exceptions=19
     excepted_endpoints=12874 max_delays_ns=47.14
   SIGNOFF PASS spey_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every group that applies passed, 29 in all, with release 1.2's figures. The
release bars leave out the kit's extra DRC decks at this size; release 1.2's
``--record`` run on the same database ran them and passed. The sign-off
command does not read the views.

What failed or went unchecked
-----------------------------

- The first ``make views`` of ``d87154e`` stopped in every model session: the
  placeholder that ``xargs`` replaced was also part of two variable names.
  ``2ccde0d`` fixed it, and its ``make views`` is the one released.
- The clock-to-output tables are measured at the SDC's 15 fF only. At other
  loads they follow the nominal table's slope, scaled by the derate, which
  the check does not test.
- The arcs hold for input edges as the SDC's driver gives them. A slower edge
  at a pin slows the first stage inside the block, which scalar arcs cannot
  show.
- The clock tree path arcs (``min_clock_tree_path``, ``max_clock_tree_path``)
  stay nominal; they inform the top's tree and enter no check.
- The layout was not rebuilt: the database is run 22's, with release 1.2's
  sign-off figures and record.
- No top-level run has read the views.
