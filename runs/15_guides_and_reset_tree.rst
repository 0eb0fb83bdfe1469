Run 15: loop wires, SRAM enable gates and reset trees at their cause
====================================================================

Run 15 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
``c264e28`` with ``build/`` linked to an empty folder, 6 flow threads and 8
sign-off jobs. It met setup at every corner and missed hold at fast by
0.050 ns on two scan hops.

Causes and fixes
----------------

Loop stage A. Run 13's worst path ran from ``g_half[1].slot[3]`` through a
``sg13g2_nand4_1`` driving 51.8 fF and a ``sg13g2_nand3_1`` driving 46.4 fF.
Each drove one load, so the load was wire, not fanout. Each load was a buffer
of the placement repair standing on the loop square's upper edge (y 956 um),
110 to 160 um from its driver and its loads::

   _4982_ nand4_1 (1810, 850) -> place21016 buf_4 (1825, 971) -> _5227_ (1912, 816)
   _7891_ nand3_1 (1983, 794) -> place18191 buf_2 (1984, 956) -> _7893_ (1983, 900)

The loop guide holds through legalization, and the detailed placer moves
every cell that is not a member out of a region. The repair's buffers are made
after the guide, so they were moved out: legalization moved 3,809 cells by
over 20 um in run 13, 1,797 of them buffers and 1,867 other cells that global
placement had left in a guide. Such cells now join the guide before
legalization (``flow/resize_post.tcl``), and the same count fell to 1,570 on
the same global placement.

SRAM enable gates. The read data reaches each capture register through its
enable mux, and only the registers and the gates on the macro's own nets were
guided into the capture strip. ``gates_to_registers`` (``flow/guides.tcl``)
adds the mux gates, 106 cells over the six strips.

Reset release. ``rst_an`` was 1,101 buffers (1,075 of them ``buf_1``) with
reset pins 2 to 11 buffers deep and runs of unit buffers over 400 to
1,100 um, and ``ring_rst_an`` a chain of five. ``flow/reset_tree.tcl``
rebuilds both after the clock tree, before the repairs: 882 buffers in five
levels for the 6,146 pins of ``rst_an``, every pin at the same depth.

The 100 worst setup endpoints at slow, by unit (``scripts/worst_by_unit.py``
on sign-off's ``sta.tsv``):

====================  ========================  ========================
unit                  run 13: count, worst ns   run 15: count, worst ns
====================  ========================  ========================
``u_dfe_loop``        9, +0.020                 0 (all above +0.368)
``u_dfe_terms``       19, +0.022                7, +0.212
``u_volterra``        11, +0.036                7, +0.231
``u_centroid_store``  51, +0.121                84, +0.096
``u_ffe``             10, +0.208                2, +0.218
100th endpoint        +0.331                    +0.368
====================  ========================  ========================

The loop left the list. Its worst endpoint in run 15 is above +0.368 ns, and
the worst path overall is now the centroid update from the loop's ``z`` to the
working centroids, which cross from the loop square to the centroid
registers.

Other figures, run 13 against run 15:

=================================  ===========  ===========
figure                             run 13       run 15
=================================  ===========  ===========
setup WNS at slow                  +0.020 ns    +0.096 ns
recovery at slow                   +0.485 ns    +3.432 ns
removal at fast                    +0.311 ns    +0.459 ns
SRAM read capture, setup at slow   +0.127 ns    +0.525 ns
SRAM inputs, setup at slow         +3.468 ns    +3.738 ns
SRAM inputs, hold at fast          +0.073 ns    +0.147 ns
hold buffers after the tree        1,278        1,475
hold buffers at global route       310          1
ECO before (own extraction)        -0.095 ns    +0.096 ns
=================================  ===========  ===========

SRAM clock advance. With the detour gone, the read captures keep 0.525 ns of
the 0.7 ns advance at slow, so they need about 0.18 ns of it. The rest stays:
an earlier macro clock only adds to the SRAM inputs' hold slack (0.147 ns at
fast), and in run 13, 277 of the hold buffers stood on SRAM inputs for the
macro's own hold time of 0.3 to 0.43 ns at fast. The inputs keep 3.7 ns of
setup slack.

Hold
----

::

   fail hold/func/fast_1p32V_m40C: -0.049794 ns, u_core/u_volterra/x2_q[6]$_DFF_PN0_/Q
        to u_core/u_volterra/cube_sum_i_q[7]$_DFF_PN0_/SCD; 2 of 14891 endpoints miss
   fail hold/func/typ_1p20V_25C: -0.008153 ns, the same hop

Both misses are scan hops between clock-gate branches. The ECO round saw them
(``ECO before: setup 0.096 ns, hold -0.050 ns``) but ran only when setup
missed, and it repaired setup alone. ``9390c6d`` puts a delay cell at each pin
that misses hold by less than 0.03 ns after routing. On run 14's routed stage
it inserted 19 cells and took hold at fast from -0.038 to +0.013 ns
(sign-off's slack group on that database), with setup unchanged.

Run 13's 1,588 hold buffers, classed by the worst hold path through each on
sign-off's database and SPEF:

========================================  ==========  =============
class                                     after tree  global route
========================================  ==========  =============
scan shift (ends at ``SCD``)              873         254
SRAM inputs (macro hold time)             277         0
functional, between clock-gate branches   93          56
input ports (minimum input delay 0)       35          0
========================================  ==========  =============

Scan hops that cross from one clock-gate branch to another see the skew
between the branches (0.22 to 0.26 ns at fast), and 3,172 of the 7,330 hops
crossed one. Ordering each chain's flops by branch within 200 um bands cut
the crossings to 893 and the hold buffers after the tree to 1,068 in a trial,
but setup after the tree fell from -3.8 to -32 ns of TNS (worst 400
endpoints), so the change was not kept. The SRAM class rests on the macro's
hold time, and the port class on the specification's budgets.

The ECO's fast extraction was scaled by 0.786 in runs 13 and 14, because
``adjust_rc`` scales the extracted values and not the last adjusted ones.
``c264e28`` scales it by 0.88, and the ECO's hold figure then equals
sign-off's (-0.038 ns on run 14).

RSZ-0074 is not a fault of the tool: the resizer's buffering builds the
changed net from the global routes held in the session, and a routing session
holds none::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_core/u_centroid_store/_11361_/X' and net 'u_core/u_centroid_store/_04944_'
   at grid (1227600, 788400): found route to 1 pins, expected 2

The crashes seen with sizing in a fresh session on the routed database
(``Signal 11 received`` in ``grt::GlobalRouter::addDirtyNet`` from
``odb::dbITerm::disconnect``) are faults of the installed tool, met only in
that unusual setup. The ECO therefore runs in the routing session and inserts
its delay cells with ``insert_buffer``.

Result
------

::

   FAIL  slack        38 of 42 items passed
   PASS  drc          3 of 3 items passed, 2708 s
   SIGNOFF FAIL spey_dfe (not signed off): 27 passed; failed: slack
   figures: setup_slack_ns=0.096313 hold_slack_ns=-0.049816 power_mw=92.63
     cell_area_um2=1.41452e+06 wire_length_um=4.44318e+06 ir_drop_pct=0.220

Every group but slack passed: DRC and LVS, routing (0 router markers),
antennas, IR drop, power, electrical, clocks, crossings, gatesim, equiv,
coverage and mutants among them. Setup is met at every corner and in both
modes. Wire fell from 4.63 m (run 13) to 4.44 m.

Every own check passed: floorplan (53.1% at 1.601:1 in the fixed outline),
four-state reset on the RTL and the final netlist, scan shift through 9
chains, TopMetal2 (0 wide shapes), clocks, the sky130 reference against IHP
(0 words differ over 6,400 symbols), the 774 feed points and placed timing::

   check-placed-timing: 4_cts.odb: setup WNS -0.273 ns (TNS -7.40 ns), hold WNS -0.042 ns
   check-placed-timing: PASS
