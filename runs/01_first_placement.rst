Run 01: first synthesis and placement at FFE_TAPS = 8
=====================================================

Commit ``7f0db69``, flow through detailed placement, slow and fast corners,
func SDC, ideal clocks, scan flops in.

Synthesis
---------

The first synthesis (Yosys with ``ABC_AREA = 1``, hierarchical, buffers
removed) gave 81,890 cells, of which 77,533 are neither buffers nor ties. The
plan expected about 32,000. By unit:

==================  ========  ========  =========
unit                cells     flops     plan
==================  ========  ========  =========
ffe                 17,890    305       13,000
volterra            11,917    305       5,000
lms                 10,913    577       2,000
centroid_store      9,824     1,606     3,000
dfe_terms           8,981     119       5,000
carrier_port        4,377     46        1,000
dfe_loop            4,325     1,180     4,100 (with slicer)
slicer              2,740     0
header_wait         1,936     303       1,200
ring_sync           1,258     252       1,500 (with ring_node)
egress              974       228       400
ingress             680       78        700
step_control        603       192
ring_node           535       103
ideal_point         425       0
clock gates         75
total               77,533    5,294
==================  ========  ========  =========

The unit-level synthesis of the datapath with Yosys ``-booth`` gave 43,097
cells for ``eq_core`` at 8 taps and 40,132 at 6, so the FFE is not where the
excess lies: Volterra, LMS, the centroid store and the DFE terms are each 1.5
to 3 times their planned size. Every tap count misses 32,000; 6 is the nearest,
so ``FFE_TAPS`` was set to 6, and the planned size is corrected to the measured
count (see the next run).

Placement
---------

Core 2079.84 x 1300.32 um (aspect 1.599, 53.0% with macros), die 2100.0 x
1323.0 um, 86,291 placed cells (1.095 mm2), decision-loop region filled to 75%.
Global route trial: no overflow, 30% usage (Metal2 53%, Metal3 54%).

From ``3_detailed_place.rpt``::

   tns max -35793.51
   wns max -14.86
   Startpoint: u_core/u_step_control/adv_b$_DFF_PN0_
   Endpoint: u_core/u_ffe/acc_q[27]$_DFF_PN0_
            -14.86   slack (VIOLATED)
   hold violation count 115

Worst placed path into each unit, slow corner:

================  ==========  ============
unit              slack (ns)  logic levels
================  ==========  ============
ffe               -14.86      90
dfe_terms         -11.29      61
lms               -11.19      89
dfe_loop          -10.70      59
volterra          -8.92       58
centroid_store    -6.15       29
carrier_port      -5.26       43
ingress           -4.12       30
header_wait       -4.06       27
step_control      -1.31       11
================  ==========  ============

Diagnosis
---------

The datapath was written as one multiply-accumulate per cycle. The FFE
multiplied and summed all its taps in one cycle behind a step-enable mux, and
the same holds for Volterra, the LMS products and the DFE terms. The step
enables also fan out to thousands of registers through ``buf_1`` chains. The
floorplan is not the cause: global route has no overflow.

Fix
---

- The specification gives the pipeline more room: FFE taps in ``x(n)`` include
  updates ``j <= n-11`` (was ``n-8``), ``b2`` and ``b3`` in ``T2``/``T3`` ``j <= n-5``
  (was ``n-4``), ``b1`` in the refresh by ``d(n)`` ``j <= n-2`` (was ``n-1``).
- With those lags and 6 taps the old ADAPT defaults diverged in the model's
  adaptation check (gain down to 1,000, SER 0.89), because the FFE post-cursor
  taps and ``b1`` drift together. ADAPT now resets to ``mu_f`` 17, ``mu_b`` 18
  (SER 0.133 for 32APSK and 0.021 for 16APSK at 16 dB, gain within 10%).
- The RTL is re-pipelined unit by unit against a unit-level timing check at the
  slow corner.

Not checked in this run: clock tree, routing, hold repair, IR drop.
