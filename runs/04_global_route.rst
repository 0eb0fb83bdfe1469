Run 04: two-cycle DFE terms, clock tree and global route
=========================================================

RTL of commit ``f99fc50`` (DFE terms on two-cycle products, initialization
and pair stream pipelined), flow of commit ``c267f9a`` through clock tree and
global route with timing repair, slow and fast corners, 6 threads. Detailed
routing was not started, since setup is still 1.6 ns short.

Synthesis took 50 s (run 01: 14.6 min, when ABC met the unpipelined
multiply-accumulate cones): 81,964 cells without buffers and ties, 4,595
buffers. The DFE terms now have their own refresh multipliers, which is most
of the growth over run 02.

Floorplan and placement
-----------------------

Core 2159.04 x 1349.46 um (1.600) at 53.0%, loop square 525 um, 92,544 cells
with 1.218 mm2 of standard cells after placement. CI's floorplan check passes
every item, with nine chains on 6,973 scan flops.

Timing
------

==============================================  ===========  ===========
figure                                          run 02       run 04
==============================================  ===========  ===========
placed setup WNS, func SDC (ns)                 -7.79        -5.59
placed setup TNS, func SDC (ns)                 -4,212       -5,084
after the tree and its repair, func SDC,        -            -2.97
propagated clocks (ns)
TNS there (ns)                                  -            -4,376
after global route and its repair, flow SDC     -            -1.63
(ns)
hold after global route and repair (ns)         -0.55        -0.005
global-route overflow                           -            0
==============================================  ===========  ===========

From the global-route stage::

   Metal2          230144        134258           58.34%             0 /  0 /  0
   Metal3          538649        283905           52.71%             0 /  0 /  0
   Total          2023509        764502           37.78%             0 /  0 /  0
   final | ... |   -1.626 |     -742.5 |    -5916.3 |   9954 | u_core/u_centroid_store/square_q\[18\]$_DFF_PN0_/D

Worst path into each unit after the tree (OpenSTA, func SDC, placement
parasitics):

====================  ==========  ==========================================================
endpoint              slack (ns)  start
====================  ==========  ==========================================================
dfe_loop              -2.97       ``dfe_terms/ref_q_q`` (tap-one refresh write)
centroid_store        -2.83       ``rd_i`` -> ``square_q`` (threshold square)
``cr_phase_err``      -2.69       carrier output registers -> port
dfe_terms             -2.31       ``dfe_loop/point`` -> ``near_rows``
volterra              -2.09       ``coef_digits`` -> ``volt_sum_q_q``
lms                   -2.00       ``dfe_loop/point`` -> ``a_q``
header_wait           -1.73       frame-table compaction
ffe                   -1.37       ``digits_i`` -> ``high_sum_q``
``sym_*``, smp_ready  -0.57
====================  ==========  ==========================================================

Diagnosis
---------

- The unit checks said +0.8 ns for every unit; placed and clocked, the loop,
  the DFE terms and the LMS lose 3 to 4 ns on wire and fanout from the
  decision ``point``, which spreads over the 525 um loop square and on to the
  LMS and the centroid store.
- ``cr_phase_err`` misses its 4.65 ns output budget by 2.7 ns: its registers
  are clocked late against the mean arrival or sit away from the west edge;
  the guide that holds them must be checked in the placed database.
- The threshold square in ``centroid_store`` needs one more register; it runs
  only in the frame change, so that costs no throughput.

Next
----

Duplicate the decision register per consumer (loop select, DFE terms, LMS,
centroid update) and place each copy with its consumer; split the threshold
square; check the carrier-port guide and the clock latency of its registers;
then repeat from placement. Detailed routing, DRC, LVS, IR drop and the whole
sign-off run wait for setup within about 0.3 ns.
