Run 24: shared arithmetic at placement
======================================

Run 24 is the first layout of release 2.0's RTL (``6a47173``), the shared
arithmetic of the specification's product schedule. ``make synth`` and
``make area-ihp`` gave 63,965 cells without buffers and ties (release 1.2:
81,327). ``make floorplan`` in release 1.2's outline and then ``make outline``
on that floorplan gave the new outline, which went into ``flow/config.mk``.
The floorplan was then built again in it and the run went on with
``make cts`` at 6 threads.

Synthesis and outline
---------------------

::

   spey_dfe   63,965 cells  6,764 flops  850,762 um2 logic (buffers and ties not counted)
   # 66195 standard cells, 964765 um2, and macros, 390487 um2: 1355253 um2 in all
   # core 2022.72 x 1262.52 um, 53.07% utilization, aspect 1.602; die 2.6255 mm2
   Decision loop: 185747 um2 of cells in a 535 um square

``make check-floorplan`` passed on the placed database (53.1%, 1.602:1, macros
flush with their edges, 40 um channels, keep-outs, pin sides, nine chains)
and ``signoff run --early`` on ``3_place.odb`` gave 4 groups passing.

Timing after the tree
---------------------

``make check-placed-timing`` failed::

   check-placed-timing: 4_cts.odb: setup WNS -0.510 ns (TNS -161.43 ns), hold WNS 0.046 ns, in func with placement wires
   check-placed-timing: FAIL: setup WNS -0.510 ns is below -0.36 ns

We timed run 23's tree database (release 1.2's RTL, same flow) in the same
way and grouped the failing endpoints by the units of start and end:

=============================  ==================  ==================
start and end                  run 23              run 24
=============================  ==================  ==================
``ffe`` to ``ffe``             -0.141, 7 ends      -0.510, 116 ends
``dfe_loop`` to centroids      -0.140, 17 ends     -0.461, 392 ends
``dfe_loop`` to ``dfe_terms``  -0.014, 1 end       -0.459, 133 ends
``step_control`` to carrier    none                -0.310, 31 ends
``dfe_terms`` to ``dfe_loop``  none                -0.299, 237 ends
``lms`` to ``ffe``             -0.049, 5 ends      -0.251, 7 ends
all                            -0.299, TNS -8.49   -0.510, TNS -161.43
=============================  ==================  ==================

Three of these come from the new RTL, as its stand-alone timing had warned:

- ``ffe``: the taps' Booth digits are picked by the unit's cycle flag, whose
  140 loads took four buffer levels (0.8 ns) before the select, the Booth
  decoding and eight carry-save levels. The path from the taps in ``lms``
  meets the same select.
- ``carrier_port``: the pass select of the one phase tree is ``adv_b`` from
  ``step_control``, a register whose fanout spans the die.
- ``dfe_terms`` to ``dfe_loop``: the tap-one table is now written from the
  rounding of the registered T3/refresh rows. The rows sat 320 um south-west
  of the loop square, where the guided ``pw_`` registers of release 1.2 sat
  inside it.

The other two paths did not change in the RTL. The centroid update from ``z``
and the T2 select read the 32 working entries, whose registers moved from 545
um west of the loop (run 23) to 640 um. On the worst update path the data took
0.39 ns more than in run 23, and the entries' gated clocks arrived 0.375 ns
before the loop's ``z`` register, where run 23 had 0.088 ns.

What follows
------------

- ``ffe`` goes back to release 1.2's unit. The FFE saving (2,406 cells) is
  lost, but no form of the tap select was found that keeps the taps' version
  and takes the select off the tree's path.
- ``carrier_port`` takes its pass select from a cycle flag of its own, loaded
  from ``adv_a`` (``adv_b`` is ``adv_a`` one cycle later, both from
  ``step_control``), as ``lms`` does.
- The loop square also takes the T3/refresh rows (``far_``), and the centroid
  entry registers get a box against the square's west side.

Not run: routing, sign-off and the other own checks. The cells by unit are in
the specification.
