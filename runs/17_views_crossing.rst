Run 17 views: crossing arcs and pin antennas
============================================

The views check failed on one port of run 17's first views: the ``shift``
model at slow read ``test_mode`` 0.668 ns better than the flat block, outside
the check's setup bound of +0.40 ns. We rebuilt the views of the same database
(commit ``636ea20``, sign-off folder of the release run) with the change below,
and the check passed at every mode and corner. The same rebuild added the pins'
antenna areas to the LEF.

Diagnosis
---------

We timed the port alone in the check's two sessions, with ``TIMING_REPORT``
set to ``test_mode``. The worst flat path crosses from ``clk`` to
``ring_clk`` through the ring reset bypass, under the ``shift`` SDC's
``set_max_delay 40 -ignore_clock_latency``::

   10.0000   12.7858 ^ input external delay
    0.1131   12.8989 ^ test_mode (in)
    0.2204   13.1193 ^ wire27467/X (sg13g2_buf_8)
    0.1532   13.2724 v u_ring_reset/_6_/Y (sg13g2_nand2_2)
    0.1008   13.3732 ^ u_ring_reset/_7_/Y (sg13g2_nand2_2)
    0.1561   13.5293 ^ reset_tree_ring_rst_an_root/X (sg13g2_buf_16)
    0.5434   14.0728 ^ reset_tree_ring_rst_an_0_0/X (sg13g2_buf_2)
    0.0197   14.0925 ^ u_ring_node/ring_out_data[7]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_2)
   40.0000   40.0000   max_delay
   -0.4001   39.5999   library recovery time
             25.5074   slack (MET)

In the model the same path is one setup arc against ``ring_clk``::

   12.7858   12.7858 v input external delay
    0.0933   12.8791 v test_mode (in)
   40.0000   40.0000   max_delay
   -0.9451   39.0549   library setup time
             26.1758   slack (MET)

The arc, 0.945 ns, is the path and recovery time (1.59 ns) less the tree
delay to the ``u_ring_node`` registers. ``-ignore_clock_latency`` drops that
delay in the flat session, but the model had already subtracted it. The reset
tree, which the pending row had named as a possible cause, only lengthens the
path that both sessions time.

Fix
---

``flow/views.tcl`` records the clock of each port's input delay as it sources
the SDC. For each clock that inputs of the other clock reach, it writes a
second model in the same session with that clock ideal and takes from it the
setup and recovery arcs of those inputs against that clock. The hold arcs are
kept, since the SDC has no hold check across the crossing. The views log
names each arc taken::

   Crossing arc test_mode setup_rising ring_clk taken with ring_clk ideal.
   1 crossing arcs taken from ideal-clock models.

The ``shift`` model's arc at slow became 1.488 ns (rise) and 1.513 ns (fall).

Before and after
----------------

==============  ===================  ===================
model           first views          rebuilt views
==============  ===================  ===================
shift, slow     +0.007 to +0.668     +0.007 to +0.175
shift, fast     +0.008 to +0.290     +0.008 to +0.098
func, all       unchanged            unchanged
check           FAIL (one port)      PASS
==============  ===================  ===================

The columns give the spread of setup slack, model minus flat, over the 128
compared ports. ``test_mode`` now reads 25.608 ns in the slow model against
25.507 ns flat. The ``func`` models have no crossing arc, because
``test_mode`` is held by case analysis there, and the log reports none taken.

Pin antenna areas
-----------------

The abstract from ``write_abstract_lef`` had no antenna area on any pin, so a
top's router could not judge the wire into one of the block's inputs.
``flow/views.tcl`` now writes each signal pin's ``ANTENNAGATEAREA`` (inputs)
or ``ANTENNADIFFAREA`` (outputs), summed from the cells' LEFs over the cell
pins on the pin's net, and the views check requires one on every signal pin.
On the first views of run 17 the check failed on that item::

   check-views: FAIL: signal pins without ANTENNAGATEAREA or ANTENNADIFFAREA: 133, first ['clk', 'cr_freeze', 'cr_hold', 'cr_phase_err[0]', 'cr_phase_err[10]']

On the rebuilt views it passed::

   check-views: LEF: 56 input pins with ANTENNAGATEAREA 0.1092 to 2.9016 um2
   check-views: LEF: 77 output pins with ANTENNADIFFAREA 0.7068 to 1.4136 um2

OpenROAD reads the rebuilt LEF with the kit's technology LEF without a warning.

What was not checked
--------------------

The rebuilt views come from run 17's database with the committed
``flow/views.tcl`` and ``scripts/check_views.py`` copied into that run's
clone. A top-level run on the views was not made, so no top's antenna check has
read the pin areas. A copy of the kit's ``antenna.drc`` that credits a net's
protection only to a diode on the net gave 0 markers on run 17's GDS in
29 minutes; it was not run on a layout known to break the rule.
