Runs 25 to 27: FFE withdrawn, carrier flag, guides, entry clocks
=================================================================

Run 24 missed placed timing by 0.510 ns after the tree. Runs 25 and 26 took
the fixes of its record side by side, from one synthesis, at 6 threads each:

- both: ``ffe`` back to release 1.2's unit (``3713a29``) and the carrier
  port's pass select on a cycle flag of its own (``9047534``);
- run 26 only: the T3/refresh rows (``far_``) join the loop square, and the
  32 centroid entries get a box against its west side (``flow/regions.tcl``).

``make synth`` and ``make area-ihp`` gave 66,113 cells without buffers and
ties. The bench passed 16 of 16 on this RTL, and ``make miter-carrier-port``
and ``make miter-ffe`` passed (250,000 cycles each, no mismatch). Since the
scan netlist changed, ``make outline`` was run again on its floorplan in run
24's outline, and both runs used the result::

   # 68400 standard cells, 994222 um2, and macros, 390487 um2: 1384709 um2 in all
   # core 2044.80 x 1277.64 um, 53.00% utilization, aspect 1.600; die 2.6851 mm2
   Region decision_loop (1450 378 1995 922): 11138 instances, 0 moved in
   Region centroid_entries (1263 378 1450 922): 1056 instances, 0 moved in

The second region line is run 26's. Its first try stopped at the floorplan
(``FLW-0922``), because the database names carry escaped brackets
(``g_entry\[9\]``); the pattern takes both forms now.

Placed timing
-------------

``make check-placed-timing`` after the tree::

   run 25: setup WNS -0.553 ns (TNS -131.08 ns), hold WNS 0.026 ns
   run 26: setup WNS -0.414 ns (TNS -58.75 ns), hold WNS -0.062 ns

Both still fail the -0.36 ns limit. The worst ends by unit:

=============================  ============  ============  ============
start and end                  run 24        run 25        run 26
=============================  ============  ============  ============
``dfe_loop`` to centroids      -0.461, 392   -0.553, 370   -0.414, 279
``dfe_loop`` to ``dfe_terms``  -0.459, 133   -0.477, 74    -0.135, 33
``dfe_terms`` to ``dfe_loop``  -0.299, 237   -0.384, 249   -0.208, 77
``step_control`` to terms      -0.024, 1     -0.265, 14    -0.249, 44
``lms`` to ``ffe``             -0.251, 7     -0.136, 13    -0.212, 30
``ffe`` to ``ffe``             -0.510, 116   -0.141, 6     none
``step_control`` to carrier    -0.310, 31    none          none
=============================  ============  ============  ============

The withdrawn FFE change and the carrier flag removed their paths. The
guides of run 26 took the T2 select and the table write to within 0.21 ns,
and the rest to -0.414 ns.

What is left is the centroid update, from ``z`` in the loop to the 32 entry
registers. On its worst path in run 26 the data takes 6.81 ns, 0.46 ns more
than in run 23, of which about 0.65 ns are three ``buf_16`` on ``z`` and 0.6
ns the broadcast of the new value to the entries. ``z`` is clocked at 2.883
ns (late) through ten levels of the step clock's tree behind its gate, while
the entry's own gate branch takes 2.581 ns (early), after the tree builder
padded it with eleven ``buf_16``; the common path ends at the root's fourth
level, so 0.116 ns of the OCV comes back. The repair inside the clock-tree
stage read this path at -0.045 ns. Paths from the entries have 0.670 ns to
spare, and hold into them 0.024 ns at fast.

Global routing of run 26
------------------------

Run 26 went on to global routing to judge the new outline. It routed without
overflow, with Metal2 at 60% and Metal3 at 53% of their resources::

   Total          1843047        575691           31.24%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5545821 um

The flow read setup at -0.161 ns (TNS -6.99 ns) and hold at +0.075 ns after
its repair at global routing.

Run 27: entry clocks
--------------------

Since every path out of the entries had 0.67 ns to spare, the clock-tree
stage now puts three ``sg13g2_buf_2`` on the clock input of each of the 32
entry gates after the tree, ahead of the repair (``flow/cts.tcl``, centroid
entry clocks), which clocks the entries about 0.35 ns later. Timed on run 26's
tree database before any repair, this took the worst path from -0.414 to
-0.249 ns. A first form that aimed each gate at the step clock's mean arrival
at ``z`` added only 58 buffers and reached -0.367 ns, because the entries were
not clocked early on average; only the worst path's pair was. Run 27 ran the
clock-tree stage again on run 26's placement with the fixed chain::

   check-placed-timing: 4_cts.odb: setup WNS -0.235 ns (TNS -40.67 ns), hold WNS 0.018 ns, in func with placement wires
   check-placed-timing: PASS

Run 27's global routing had no overflow either (5,550,962 um of wire), and
the flow read setup at -0.130 ns (TNS -1.33 ns) and hold at +0.055 ns after
its repair there.

Run 27: detailed routing
------------------------

With no overflow and the flow's setup within 0.13 ns at global routing, run
27 went on to detailed routing (``do-5_2_route``, the stage with its antenna
repair and the ECO). The router ended with no violations after 53 minutes,
the antenna repair placed 15 diodes, and the ECO read the routed layout as
sign-off does::

   ECO hold as sign-off reads it: u_core/u_centroid_store/din_q[1][3]$_SDFF_PN0_/SCD 0.0157 ns
   ECO before: setup 0.212 ns, hold 0.034 ns, setup TNS 0.00 ns
   ECO hold: 1 delay cells
   ECO repaired, changed nets not yet routed: setup 0.212 ns, hold 0.055 ns, setup TNS 0.00 ns
   [INFO DRT-0199]   Number of violations = 0.

Run 21, a clean run of release 1.2's flow, entered its ECO at +0.046 ns of
setup and -0.017 ns of hold. The routed wire is about 4.24 m (run 21: 4.47 m).

The finishing stages then wrote the GDS (``do-5_3_fillcell`` to ``do-gds``),
and ``make picture`` drew ``runs/run28_routed.png`` from it (run 28 gave the
same GDS). The flow's own
final report, on its SDC, read setup at +0.468 ns and hold at +0.061 ns and
62.0% utilization.

Not run: the whole sign-off and the own checks on this database. It is not a
clean run of one commit either, since its clock-tree stage was run again on
run 26's placement.
