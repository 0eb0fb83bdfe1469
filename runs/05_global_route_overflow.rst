Run 05: timing-driven placement and a channel overflow
======================================================

RTL of commit ``7997498`` (tap-one table write registered, threshold square
with its own input registers), flow of the same commit with two changes: the
flow's SDC limits every net to 0.75 ns of transition, and the loop square
also holds the DFE terms' step registers (``t2_*``, ``yt_*``) and the table's
write registers (``pw_*``). Two variants ran side by side from one synthesis,
6 threads each: 05a with the stock global placement, 05b with timing-driven
global placement. Both stopped in global routing.

Timing-driven placement first stopped on the reset release net::

   [CRITICAL RSZ-2008] buffering pin u_reset/_7_/Y: wire step options empty

with or without the transition limit. The release nets (``rst_an``, 5,840
pins, and ``rst_sn``) are now held through global placement
(``flow/hold_resets.tcl``) and buffered by the placement repair that follows.

Timing after the tree
---------------------

OpenSTA on ``4_cts.odb``, functional SDC with ``clock_tree_built``, placement
parasitics, slow corner:

==========================  ========  ========  ========
figure                      run 04    run 05a   run 05b
==========================  ========  ========  ========
setup WNS (ns)              -2.97     -4.18     -3.37
setup TNS (ns)              -4,322    -2,321    -533
worst unit                  loop      loop      loop
``u_centroid_store`` (ns)   -2.83     -3.08     -2.50
``u_dfe_terms`` (ns)        -2.31     -3.26     -1.90
``u_lms`` (ns)              -2.00     -2.28     -0.22
``u_volterra`` (ns)         -2.09     -1.32     -0.43
``u_header_wait`` (ns)      -1.73     -2.92     -0.51
``u_egress`` (ns)           -1.42     +0.36     +0.91
``u_carrier_port`` (ns)     -1.11     -0.32     +0.75
==========================  ========  ========  ========

The two fixed paths are gone: the table write and the threshold square no
longer appear. Timing-driven placement cut the total by three quarters. The
loop itself is what remains. In 05a its worst path runs from ``stage``
through the slicer's ring test (6.2 ns of cells, 35 levels) and 2.9 ns of
buffers and wire to ``t1``, and the capture clock on ``gclk_step`` arrives
1.0 ns before the launch clock, since the step clock gate's branch got none of
the delay that balances the register tree against the macros.

Global route
------------

05b ended with 44 overflows::

   Metal2          230313        131752           57.21%             0 /  3 /  8
   Metal3          539017        308617           57.26%             2 /  0 /  9
   Total          2024943        767407           37.90%             4 /  5 / 44
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts them at the top of the channel between
``u_ct_bank2`` and ``u_ct_bank3``. The tie cells of the SRAM inputs were
legalized into that channel, over the soft blockage, so their nets turned round
the macro corners into gcells with no capacity. 05a was stopped in the same
repair loop. A hard placement blockage now covers each centroid channel beside
the soft one (``flow/floorplan.tcl``).

Not run: detailed routing and everything after it.
