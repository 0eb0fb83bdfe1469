Run 02: pipelined RTL at FFE_TAPS = 6, placement
================================================

RTL of commit ``50d773a`` (FFE, Volterra, LMS, carrier port, decision loop,
centroid store and frame side pipelined; ``dfe_terms`` not yet), flow through
detailed placement, slow and fast corners.

Synthesis
---------

75,007 cells without buffers and ties (4,394 buffers), against 77,533 at 8 taps
in run 01. The shared carry-save product trees (``carry_save_macc``, 13
instances, 37,930 cells) now hold the multipliers of the FFE, Volterra, LMS
and carrier port, so the count by unit moved into that module. The planned
size is corrected to this measured count: 6 taps is the setting nearest
32,000, and no setting reaches it.

The first global placement stopped::

   [INFO GPL-0015] Region area:                176223.600 um^2
   [INFO GPL-0018] Movable instances area:     193819.289 um^2
   [ERROR GPL-0301] Utilization 116.429 % exceeds 100%.

The decision loop had grown by half (register copies against fanout), so the
fixed 420 um square no longer held it. ``flow/regions.tcl`` now sizes the
square from the loop's own cell area at 65% density, 420 um at least::

   Decision loop: 176701 um2 of cells in a 522 um square

Placement
---------

Core 2098.56 x 1311.66 um, 84,969 instances, 1.128 mm2 of standard cells,
55.2% utilization with macros after placement. The floorplan check passes
every item, with nine chains of 772 to 921 flops on ``clk`` and 164 on
``ring_clk``.

==========================  ============  ============
figure                      run 01        run 02
==========================  ============  ============
setup WNS, flow SDC (ns)    -14.86        -7.44
setup TNS, flow SDC (ns)    -35,794       -28,034
setup WNS, func SDC (ns)    not measured  -7.79
setup TNS, func SDC (ns)    not measured  -4,212
hold WNS before repair      -0.44         -0.55
==========================  ============  ============

The flow SDC leaves ``test_mode`` and ``scan_en`` free so that shift paths get
hold repair; its worst paths run from ``test_mode`` through the reset bypass
and are not functional. The func SDC figures come from OpenSTA on
``3_place.odb`` with placement parasitics. Worst path into each unit there:

==================  ==========  ===================================================
unit                slack (ns)  path
==================  ==========  ===================================================
centroid_store      -7.79       ``init_done`` -> ``din_q`` (initialization through the
                                shared ideal-point multiplier)
dfe_terms           -5.75       ``dfe_loop/point`` -> ``near_i_q`` (T2 product)
dfe_loop            -5.39       ``za_i`` -> ``t1`` (stage B)
lms                 -3.98       ``init_done`` -> ``a_i`` (the same shared multiplier)
header_wait         -3.00       ``rd_en_q`` -> ``entry_q``
ffe                 -1.45       ``header_wait`` gate -> ``digits_i``
volterra            -0.94       ``coef_digits`` -> ``volt_sum_i_q``
carrier_port        -0.39
step_control        -0.37
==================  ==========  ===================================================

Diagnosis
---------

- The T2 product in ``dfe_terms`` is still one complex 12 x 16 multiply with
  rounding in one cycle.
- The table initialization shares the ideal-point multiplier with the LMS, and
  the select by ``init_done`` sits in front of the multiplier, so both
  consumers see a full multiply plus the select in one cycle.
- The loop's stage B met -0.86 ns in the unit check but -5.39 ns placed: the
  loop square is 522 um wide, and the ring decision fans out to the final
  select across it.

Next
----

Two-stage multipliers for T2 and T3, the initialization pipelined around the
shared multiplier, and the pair stream from ``header_wait`` registered before
the core's step decision. Not checked in this run: clock tree, routing, hold
repair, IR drop.
