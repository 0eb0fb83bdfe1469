Run 14: clean build of run 13's flow
====================================

Run 14 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
``1994706`` with ``build/`` linked to an empty folder, 6 flow threads and 8
sign-off jobs. Against run 13 it changed only the floorplan's settings: the
outline became the fixed figures of run 11's floorplan (``DIE_AREA`` and
``CORE_AREA``) instead of being computed in the floorplan hook.

Result
------

::

   FAIL  slack        39 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.025894 ns, u_core/u_dfe_loop/g_half[1].slot[13]$_DFF_PN1_/Q
          to u_core/u_dfe_loop/g_half[1].stage[32]$_DFFE_PN0P_/D; 3 of 14898 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.038416 ns, u_core/u_dfe_loop/kept[69]$_DFF_PN0_/Q
          to u_core/u_dfe_loop/g_entry[26].entry[5]$_DFF_PN0_/SCD; 2 of 14891 endpoints miss
     fail hold/shift/fast_1p32V_m40C: the same two scan hops
   SIGNOFF FAIL spey_dfe (not signed off): 27 passed; failed: slack

Every other group passed, DRC and LVS among them. Of the own checks, the
floorplan, four-state reset, scan shift, TopMetal2, clocks, sky130 against IHP
and feed-point checks passed, and the placed-timing check failed::

   check-placed-timing: 4_cts.odb: setup WNS -0.803 ns (TNS -67.09 ns), hold WNS -0.042 ns
   check-placed-timing: FAIL: setup WNS -0.803 ns is below -0.36 ns

Its worst path runs through a hold delay cell that the tree's hold repair put
on a register's output net, ahead of the split between a scan hop and the
register's functional loads::

   3.306 ^ u_core/u_volterra/u_q[7]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   4.279 ^ u_core/u_volterra/hold29538/X (sg13g2_dlygate4sd3_1)     0.973 ns
   9.962 ^ u_core/u_volterra/volt_sum_i_q[19]$_DFF_PN0_/D

Where it differs from run 13
----------------------------

Synthesis, global placement and the placement repair gave the same database
as run 11 (every instance in the same place and of the same size). The
detailed placement differed, with 40,757 cells placed elsewhere, so every
later stage differed too. The legalizer visits rows in the order the database
lists them: run 11's hook sized the core and called ``initialize_floorplan``
a second time, which listed the rows from ``ROW_348_2``, while the fixed
outline makes them once, from ``ROW_1_2``. Legalizing the same input database
twice gives the same result, so the difference comes from the database and
not from the tool.

The setup miss is the same path as run 13's thinnest one (loop stage A, +0.020
ns there), so run 13 met setup by a margin that a different legalization
takes away. The hold miss is a scan hop from a register on the step clock's
gate into a tap-one entry on its own gate, which is clocked 0.29 ns later at
fast. No hold buffer stands on it; the ECO round reported it before it ran
(``ECO before: setup -0.060 ns, hold -0.042 ns``) and only repairs setup.

Both are answered in run 15: the loop's wires at their cause, and hold misses
left after routing by a delay cell in the ECO round.
