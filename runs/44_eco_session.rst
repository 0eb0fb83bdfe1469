Runs 44 and 45: the ECO in a session of its own
===============================================

A clean ``make signoff`` of ``6e98a98`` failed setup at slow::

   spey_dfe:slack:setup/func/slow_1p08V_125C: -0.011802 ns,
     u_core/u_centroid_store/g_entry[28].entry_q[9]$_DFF_PN0_/Q to
     u_core/u_dfe_terms/near_rows[166]$_DFF_PN0_/D;
     2 of 14054 endpoints miss, by 0.01233 ns in all

Run 43, whose sign-off passed with +0.004567 ns, is ``make eco`` of the same
ECO on run 41's routed database, and the flow's inputs before the ECO are the
same in both. The two ran the ECO in different sessions. The routing stage
sourced ``eco.tcl`` in the detailed-routing session that had just routed the
block, while ``make eco`` loads ``5_2_route_pre_eco.odb`` in a new session
(``flow/eco_rerun.tcl``).

``feb7785`` ends the routing stage at the antenna rounds and saves
``5_2_route_pre_eco.odb``. ``make route``, ``make final`` and ``make eco``
then run the same ECO session on it (``flow/flow.mk``, ``flow/post_route.tcl``).

Both clean builds ran side by side in fresh clones, each with ``build/`` on an
empty folder, at the pinned six threads: run 44 is ``make signoff`` of
``feb7785``, and run 45 is ``make final`` of ``6e98a98``. Their synthesis,
placement, tree and global-route logs are the same apart from times and
paths, and their placed and tree databases and the routed databases before
the ECO (``5_2_route_pre_eco.odb``) are the same files. Run 44 took 2 h 50 min from
synthesis to GDS, 62 minutes of it in the ECO.

ECO rounds
----------

Each round's setup at slow as the per-mode sessions read it (``ECO timing``,
``spey_dfe_func.sdc``), which sign-off reads too, with the ECO session's own
reading in brackets:

=======  ==========================  ==========================
round    run 44 (own session)         run 45 (routing session)
=======  ==========================  ==========================
1        -0.4485 ns (-0.449)          -0.4485 ns (-0.449)
2        -0.2233 ns (-0.223)          -0.1968 ns (-0.197)
3        +0.0047 ns (+0.005)          -0.0631 ns (-0.063)
4        +0.0068 ns (+0.017)          -0.0095 ns (+0.051)
after 4  +0.0046 ns (+0.018)          -0.0118 ns (+0.050)
=======  ==========================  ==========================

Round 1 is the same in both: 14 weak-driver buffers, 3 SRAM buffers and 9 hold
delay cells. The same changes, routed again in the two sessions, gave
different wires from round 2 on. Run 44's rounds equal run 43's (-0.449,
-0.223, +0.005 and +0.017 ns, and +0.0046 ns after round 4), so run 44 gives
run 43's layout from a clean build.

In run 45's round 4 the session read +0.051 ns, above the 0.05 ns margin, so
the round looked for no weak drivers and ran no setup repair, while the
per-mode sessions read -0.0095 ns. The ECO judges its rounds by its own
session, which reads the flow's SDC as saved at global route
(``5_1_grt.sdc``), not by the per-mode sessions, which source the sign-off
SDC on the extracted layout. The cause of the difference on that path was not
looked into (README, Known weaknesses).

Sign-off of run 44
------------------

``make signoff`` ran ``signoff run signoff/spey_dfe.toml -j 8``, then the
own checks::

   SIGNOFF PASS spey_dfe: 30 passed; not applicable: frozen, rebuilt,
     levels, faults
   setup/func/slow     +0.004567 ns
   setup typ and fast  +1.166349 and +1.550095 ns
   setup/shift/slow    +21.363229 ns
   hold/func/fast      +0.035364 ns, hold/shift/fast +0.035345 ns
   port skew           0.44485 ns at slow (at most 0.5)
   clock slew          123.49 ps at typical (at most 150)
   drc                 862 rules, 0 violations, 4,867 s
   power 94.68 mW, IR 0.133%, wire 4.616 m, cell area 1.261 mm2

Every figure that ``runs/signoff.csv`` holds from run 43 is the same here,
and ``make picture`` of run 44's GDS gives the same file as run 43's picture.

The own checks (``make -k checks``, run in the clone beside the sign-off)
pass but ``check-placed-timing``, which reads the same tree as run 41::

   check-placed-timing: 4_cts.odb: setup WNS -0.453 ns (TNS -33.09 ns),
     hold WNS 0.008 ns, in func with placement wires
   check-placed-timing: FAIL: setup WNS -0.453 ns is below -0.26 ns

That miss now stands in ``signoff/pending``. ``make signoff`` then ran the same checks
itself, with the same results, and exited with an error from
``check-placed-timing`` alone, 4 h 34 min after it started. Floorplan, reset, scan (9
chains), TopMetal2, clocks, ``check-ref`` (0 words differ), 705 feed points,
thresholds and update hold pass.

Not run
-------

- Sign-off of run 45. Its figures above are the ECO's per-mode sessions,
  which read run 43's and run 44's sign-off figures to 0.0001 ns.
- ``make views`` on run 44, the release run and a second clean build of
  ``feb7785``.
