Run 23: repeatable placement
============================

Runs 18 and 19 were clean ``make signoff`` runs of one commit at the pinned
thread count, and run 21 one of the next commit with the same flow up to the
ECO. They met setup by 0.017, 0.054 and 0.121 ns and hold by 0.031, -0.006
and 0.033 ns. We looked for the first stage whose output differs and for its
cause, in copies of the three kept builds and in stage reruns beside them.

First difference
----------------

The stage databases of runs 18, 19 and 21 have the same checksum from
synthesis through ``3_2_place_iop``. ``3_3_place_gp`` differs, but not in the
placement: instance locations, masters, nets, logs and metrics are the same.
Only the order of members in the seven register guides differs, and written
as DEF, ``3_4_place_resized`` differs only in its ``GROUPS`` section.
Detailed placement is where the layouts part::

   3_5_place_dp   runs 18 and 19: 41,444 of 94,689 instances moved (median 3.8 um, max 65.5 um), 2,862 flipped
                  legalization displacement 268,115.8 against 268,069.3 um

Cause
-----

``flow/guides.tcl`` (``registers_from``, ``gates_to_registers``) and
``flow/global_place.tcl`` removed repeated instances with ``lsort -unique`` on
the odb handles. A handle's text is the object's memory address
(``_d8ae9b0ddf550000_p_odb__dbInst``), which address-space randomization
changes from run to run. Sorted in three separate sessions, the 83,728
instance handles came out in three orders; with randomization off
(``setarch -R``) they came out in one. Detailed placement follows the order
of a guide's members: rerun on run 18's ``3_4`` database it gave run 18's
``3_5`` exactly, at 6 threads and at 1, and on run 19's it gave run 19's.
``flow/cts.tcl`` had the same pattern, where it only changed the order in
which arrivals were summed.

Fix
---

``unique_insts`` in ``flow/guides.tcl`` keeps each instance once, in
``getId`` order, and replaces the four ``lsort -unique`` calls on instances
(commit ``45ca171``). Stage reruns from run 18's inputs, on a shared machine
(wall seconds):

=====================  ==========================  ===============  ======================================
stage                  6 threads                   1 thread         result
=====================  ==========================  ===============  ======================================
3_3, old scripts       607, 576                    792              placement equal to run 18, guide order
                                                                    different each time
3_3, fixed             607, 667                    778              one database (``9e7ff08ddda0``)
3_4, fixed             285, 366                    319              one database (``ad594a4b4866``)
3_5, fixed             202, 249                    228              one database (``0780e21bbd35``)
4_1_cts on run 18's    793                         1,311            both equal run 18's
3_place
5_1_grt on run 18's    2,148 (run 18)              5,832            log, metrics, DEF, guides and access
4_cts                                                               points equal; the odb differs in a
                                                                    region that the DEF does not show
5_2_route on run 18's  5,797                       not run          pre-ECO and final databases equal
5_1_grt                                                             run 18's
=====================  ==========================  ===============  ======================================

Threads do not change any result, so no stage needs a thread setting. The
fixed order gives a third placement, with a placed setup WNS of -0.264 ns,
between those of runs 18 and 19 (-0.263 to -0.299 ns).

Two clean runs
--------------

Two fresh clones of ``45ca171``, each with ``build/`` on an empty folder,
ran ``make cts`` side by side at the pinned 6 threads (22:51 to 23:43 on
2026-12-26). Every stage database came out the same in both::

   1_synth.odb        b88539ffc00b  b88539ffc00b
   2_floorplan.odb    e2f8b571827c  e2f8b571827c
   3_3_place_gp.odb   9e7ff08ddda0  9e7ff08ddda0
   3_4_place_resized  ad594a4b4866  ad594a4b4866
   3_5_place_dp.odb   0780e21bbd35  0780e21bbd35
   4_1_cts.odb        08a4712c6ddb  08a4712c6ddb

The placement equals that of the stage reruns above. After detailed placement
the flow's own report gives setup WNS -0.264 ns (TNS -2.57 ns), and after the
tree ``make check-placed-timing`` gives::

   check-placed-timing: 4_cts.odb: setup WNS -0.299 ns (TNS -8.49 ns), hold WNS -0.071 ns, in func with placement wires
   check-placed-timing: PASS

Run 18 gave -0.206 ns (TNS -4.56 ns) at the same point, so this placement
sits at the weaker end of the runs so far, inside the -0.36 ns limit.

What was not checked
--------------------

- No clean run of the fixed flow has reached the GDS or sign-off, so its slack
  at sign-off is not known.
- The ECO, fill and final report stages were not rerun for repeatability, and
  the difference in the 1-thread global-route database was not traced.
- The fix makes runs repeat. It does not widen the margins: the spread of
  runs 18, 19 and 21 (setup 0.017 to 0.121 ns, hold -0.006 to 0.033 ns) shows
  how far small placement changes move this block.
