Spey-DFE integration notes
==========================

``spey_dfe`` is delivered as one hardened block for the SoC top: GDS, netlist,
SDC, a LEF abstract and a Liberty timing model per corner, built by ``make
views`` into ``build/views/``. This note gives what the top needs beyond the
interface document.

Views
-----

=============  ===================================================  ====================
view           content                                              made by
=============  ===================================================  ====================
GDS            the routed block, fill included                      ``make final``
LEF            abstract with pins, obstructions on Metal1 to        ``make views``
               Metal5, supply pins on TopMetal1
Liberty        one file per corner (slow, typical, fast), each      ``make views``
               written in a session with that corner alone
netlist        the final Verilog netlist                            ``make views``
SPEF           one file per corner                                  ``make views``
SDC            ``constraints/spey_dfe_func.sdc`` and                committed
               ``constraints/spey_dfe_shift.sdc``
=============  ===================================================  ====================

The timing views are written from an SDC without ``set_driving_cell``, because
the abstract would otherwise count the port driver into every arc.

Pins and edges
--------------

================================  ======  ==========================================
ports                             edge    note
================================  ======  ==========================================
``smp_*``, ``mc_*``               west    centred on the logic band
``cr_*``                          west    above the sample pins
``sym_*``                         east
``ring_*``, ``clk``, ``rst_n``    north   in the gap between the memories
``test_mode``, ``scan_*``         south   in the gap between the memories
================================  ======  ==========================================

Signals use Metal1 to Metal5. TopMetal2 is left free for the chip; the block
draws nothing on it.

Timing at the boundary
----------------------

Every budget is counted from the mean clock arrival at the block's registers,
with the port driven by ``sg13g2_buf_4`` and loaded with 15 fF.

==================  =========  ==========  =============
ports               clock      input (ns)  output (ns)
==================  =========  ==========  =============
``smp_*``           ``clk``    3.2         3.2
``mc_*``            ``clk``    2.9
``cr_*``            ``clk``    4.65        4.65
``sym_*``           ``clk``    2.9         2.9
``ring_*``          ring_clk   25.0        25.0
other ports         ``clk``    3.57        3.57
every port, shift   both       10.0        10.0
==================  =========  ==========  =============

The carrier port leaves the neighbour 65% of the period because its loop
filter takes ``cr_phase_err`` combinationally. Its registers sit at the west
edge, so the top must place the carrier-recovery block on that side.

Clocks and resets
-----------------

- ``clk`` is 140 MHz in ``func``; ``ring_clk`` is 20 MHz and asynchronous to it.
  In ``shift`` both run at 25 MHz.
- ``rst_n`` and ``ring_rst_n`` assert asynchronously and must stay low for 4
  periods of ``ring_clk`` and of ``clk`` (200 ns in ``func``). Each is released
  inside the block through a two-flop synchronizer. They may be applied alone
  or together, in any order.
- After ``rst_n`` rises, ``smp_ready`` stays low for about 1,040 cycles while the
  centroid table is initialized.

Scan
----

Full scan with nine chains: chains 0 to 7 on ``clk`` and chain 8 on
``ring_clk``, stitched by location, none crossing a clock domain. ``test_mode``
bypasses the reset synchronizers. With ``scan_en`` high the clock gates pass
the clock and the memory enables are held off.

Power
-----

The block's supply pins are its TopMetal1 straps. The chip's TopMetal2 straps
cross them and feed the block only at those crossings, so the block's static IR
drop is measured from the crossing points. The requirement of 3% per rail
holds for the block alone; the drop of the chip grid down to the crossings
adds to it, so the top must keep its own share of the chip budget on top of
the figure reported in the README.

The chip's TopMetal2 straps are taken as horizontal, 100 um apart for each
net, VDD and VSS alternating 50 um apart, with the first VDD strap 25 um above
the block's lower edge. The block is fed at each crossing of those straps with
its upright TopMetal1 straps (``scripts/feed_points.tcl``); a chip grid of
another pitch needs the feed points and the drop figure made again.
