Spey-DFE integration notes
==========================

``spey_dfe`` is delivered to the SoC top as one hardened block on IHP SG13G2
with six SRAM macros inside. The block runs ``clk`` at 140 MHz and the register
ring on ``ring_clk`` at 20 MHz, asynchronous to it. These notes give what the
top needs beyond the interface document.

Unless stated otherwise, every figure comes from run 28, the database of
release 2.0: one clean ``make signoff`` of commit ``c724cd9`` (RTL
``9047534``). Release 1.2's outline, macro boxes and figures are kept where
the notes compare the two releases. They come from run 22, the database of
release 1.2, which is run 18's routed database (commit ``34d7d97``, RTL
``1ca48d8``) after the ECO of commit ``9685997``
(``runs/20_eco_signoff_hold.rst``). The tables marked as
generated are written by the scripts named there and are renewed by running
them on a later final database.

Outline
-------

The outline of release 2.0 was derived from the scan-inserted netlist of its
RTL freeze (run 25) and has been fixed since, so the top can reserve it. The
specification derives it. Run 28's final database has exactly this die and
core.

==========  ==========================================  ===========
item        corners (um)                                size (um)
==========  ==========================================  ===========
die         (0, 0) to (2064.96, 1300.32)                2064.96 x 1300.32, 2.685 mm2
core        (10.08, 11.34) to (2054.88, 1288.98)        2044.80 x 1277.64
==========  ==========================================  ===========

Release 1.2 and 1.3 keep the larger outline of release 1.2, derived in the
same way. The top must reserve the one above for release 2.0 and this one for
release 1.2 and 1.3.

==========  ==========================================  ===========
item        corners (um)                                size (um)
==========  ==========================================  ===========
die         (0, 0) to (2187.36, 1375.92)                2187.36 x 1375.92, 3.010 mm2
core        (10.08, 11.34) to (2177.28, 1364.58)        2167.20 x 1353.24
==========  ==========================================  ===========

The LEF abstract has the die's size. Metal1 to Metal5 are obstructed over the
whole die. TopMetal1 holds only the block's supply straps, which are its
supply pins, and TopMetal2 is left free for the chip.

The macros, the pins and the straps are placed from the outline by the
floorplan, pin and grid scripts, so they stay where they are from run to run,
whatever the netlist. The macros sit flush with the core's corners and edges.
In release 2.0 they are at these boxes (run 28's final database, the same as
the floorplan of run 25):

================  =====================================  ===========  ========================================
instance          macro                                  orientation  box (um)
================  =====================================  ===========  ========================================
``u_dl_bank1``    ``RM_IHPSG13_2P_256x32_c2_bm_bist``    R0           (10.08, 1152.01) to (712.91, 1288.98)
``u_dl_bank0``    ``RM_IHPSG13_2P_256x32_c2_bm_bist``    MX           (10.08, 11.34) to (712.91, 148.31)
``u_ct_bank2``    ``RM_IHPSG13_1P_256x32_c2_bm_bist``    R0           (1181.60, 1170.20) to (1598.24, 1288.98)
``u_ct_bank3``    ``RM_IHPSG13_1P_256x32_c2_bm_bist``    R0           (1638.24, 1170.20) to (2054.88, 1288.98)
``u_ct_bank0``    ``RM_IHPSG13_1P_256x32_c2_bm_bist``    MX           (1181.60, 11.34) to (1598.24, 130.12)
``u_ct_bank1``    ``RM_IHPSG13_1P_256x32_c2_bm_bist``    MX           (1638.24, 11.34) to (2054.88, 130.12)
================  =====================================  ===========  ========================================

In release 1.2 the same scripts placed them at these boxes (run 22):

================  =====================================  ===========  ========================================
instance          macro                                  orientation  box (um)
================  =====================================  ===========  ========================================
``u_dl_bank1``    ``RM_IHPSG13_2P_256x32_c2_bm_bist``    R0           (10.08, 1227.61) to (712.91, 1364.58)
``u_dl_bank0``    ``RM_IHPSG13_2P_256x32_c2_bm_bist``    MX           (10.08, 11.34) to (712.91, 148.31)
``u_ct_bank2``    ``RM_IHPSG13_1P_256x32_c2_bm_bist``    R0           (1304.00, 1245.80) to (1720.64, 1364.58)
``u_ct_bank3``    ``RM_IHPSG13_1P_256x32_c2_bm_bist``    R0           (1760.64, 1245.80) to (2177.28, 1364.58)
``u_ct_bank0``    ``RM_IHPSG13_1P_256x32_c2_bm_bist``    MX           (1304.00, 11.34) to (1720.64, 130.12)
``u_ct_bank1``    ``RM_IHPSG13_1P_256x32_c2_bm_bist``    MX           (1760.64, 11.34) to (2177.28, 130.12)
================  =====================================  ===========  ========================================

The pin, strap and feed-point tables below are those of release 2.0, renewed
from run 28's final database.

Pins
----

The signal pins sit on the die's edge on Metal3 (west and east) and Metal2
(north and south), in four groups:

- west: ``smp_*`` and ``mc_*``, and ``cr_*`` about 23 um north of them
- north, in the gap between the delay-line and centroid memories: ``clk``,
  ``rst_n``, ``ring_*``
- east: ``sym_*``
- south, in the same gap: ``scan_en``, ``test_mode``, ``scan_in``,
  ``scan_out``

The tables below are generated by ``scripts/pin_table.tcl`` from the final
database. To renew them::

   PIN_ODB=build/flow/results/ihp-sg13g2/spey_dfe/base/6_final.odb PIN_RUN="run NN" \
     PIN_DOC=doc/integration.rst openroad -no_init -exit scripts/pin_table.tcl

.. pin table begin

Generated by scripts/pin_table.tcl from run 28 (6_final.odb): die 0.00 0.00 2064.96 1300.32 um, core 10.08 11.34 2054.88 1288.98 um.
Signal pin shapes: 91 on Metal3 0.72 x 0.20 um, 42 on Metal2 0.20 x 0.72 um. Positions are the shape centres.

====  =========  ================  ==========  ===================  ==========  ==================
net   layer      straps            width (um)  x of the first (um)  pitch (um)  y (um)
====  =========  ================  ==========  ===================  ==========  ==================
VDD   TopMetal1  27 and 1 split    2.20        61.48                75.60       11.12 to 1289.20
VSS   TopMetal1  27                2.20        23.68                75.60       10.71 to 1289.61
====  =========  ================  ==========  ===================  ==========  ==================

========================  =========  =====  ======  ========  ========
pin                       direction  edge   layer   x (um)    y (um)
========================  =========  =====  ======  ========  ========
smp_eof                   input      west   Metal3  0.36      612.36
smp_i[0]                  input      west   Metal3  0.36      614.88
smp_i[1]                  input      west   Metal3  0.36      617.40
smp_i[2]                  input      west   Metal3  0.36      619.92
smp_i[3]                  input      west   Metal3  0.36      622.44
smp_i[4]                  input      west   Metal3  0.36      624.96
smp_i[5]                  input      west   Metal3  0.36      627.48
smp_i[6]                  input      west   Metal3  0.36      630.00
smp_i[7]                  input      west   Metal3  0.36      632.52
smp_i[8]                  input      west   Metal3  0.36      635.04
smp_i[9]                  input      west   Metal3  0.36      637.56
smp_q[0]                  input      west   Metal3  0.36      640.08
smp_q[1]                  input      west   Metal3  0.36      642.60
smp_q[2]                  input      west   Metal3  0.36      645.12
smp_q[3]                  input      west   Metal3  0.36      647.64
smp_q[4]                  input      west   Metal3  0.36      650.16
smp_q[5]                  input      west   Metal3  0.36      652.68
smp_q[6]                  input      west   Metal3  0.36      655.20
smp_q[7]                  input      west   Metal3  0.36      657.72
smp_q[8]                  input      west   Metal3  0.36      660.24
smp_q[9]                  input      west   Metal3  0.36      662.76
smp_ready                 output     west   Metal3  0.36      665.28
smp_sof                   input      west   Metal3  0.36      667.80
smp_valid                 input      west   Metal3  0.36      670.32
mc_modcod[0]              input      west   Metal3  0.36      672.84
mc_modcod[1]              input      west   Metal3  0.36      675.36
mc_modcod[2]              input      west   Metal3  0.36      677.88
mc_modcod[3]              input      west   Metal3  0.36      680.40
mc_modcod[4]              input      west   Metal3  0.36      682.92
mc_valid                  input      west   Metal3  0.36      685.44
cr_freeze                 input      west   Metal3  0.36      708.12
cr_hold                   input      west   Metal3  0.36      710.64
cr_phase_err[0]           output     west   Metal3  0.36      713.16
cr_phase_err[1]           output     west   Metal3  0.36      715.68
cr_phase_err[2]           output     west   Metal3  0.36      718.20
cr_phase_err[3]           output     west   Metal3  0.36      720.72
cr_phase_err[4]           output     west   Metal3  0.36      723.24
cr_phase_err[5]           output     west   Metal3  0.36      725.76
cr_phase_err[6]           output     west   Metal3  0.36      728.28
cr_phase_err[7]           output     west   Metal3  0.36      730.80
cr_phase_err[8]           output     west   Metal3  0.36      733.32
cr_phase_err[9]           output     west   Metal3  0.36      735.84
cr_phase_err[10]          output     west   Metal3  0.36      738.36
cr_phase_err[11]          output     west   Metal3  0.36      740.88
cr_strobe                 output     west   Metal3  0.36      743.40
clk                       input      north  Metal2  915.36    1299.96
rst_n                     input      north  Metal2  918.24    1299.96
ring_clk                  input      north  Metal2  921.12    1299.96
ring_in_data[0]           input      north  Metal2  924.00    1299.96
ring_in_data[1]           input      north  Metal2  926.88    1299.96
ring_in_data[2]           input      north  Metal2  929.76    1299.96
ring_in_data[3]           input      north  Metal2  932.64    1299.96
ring_in_data[4]           input      north  Metal2  935.52    1299.96
ring_in_data[5]           input      north  Metal2  938.40    1299.96
ring_in_data[6]           input      north  Metal2  941.28    1299.96
ring_in_data[7]           input      north  Metal2  944.16    1299.96
ring_in_valid             input      north  Metal2  947.04    1299.96
ring_out_data[0]          output     north  Metal2  949.92    1299.96
ring_out_data[1]          output     north  Metal2  952.80    1299.96
ring_out_data[2]          output     north  Metal2  955.68    1299.96
ring_out_data[3]          output     north  Metal2  958.56    1299.96
ring_out_data[4]          output     north  Metal2  961.44    1299.96
ring_out_data[5]          output     north  Metal2  964.32    1299.96
ring_out_data[6]          output     north  Metal2  967.20    1299.96
ring_out_data[7]          output     north  Metal2  970.08    1299.96
ring_out_valid            output     north  Metal2  972.96    1299.96
ring_rst_n                input      north  Metal2  975.84    1299.96
sym_first                 output     east   Metal3  2064.60   592.20
sym_i[0]                  output     east   Metal3  2064.60   594.72
sym_i[1]                  output     east   Metal3  2064.60   597.24
sym_i[2]                  output     east   Metal3  2064.60   599.76
sym_i[3]                  output     east   Metal3  2064.60   602.28
sym_i[4]                  output     east   Metal3  2064.60   604.80
sym_i[5]                  output     east   Metal3  2064.60   607.32
sym_i[6]                  output     east   Metal3  2064.60   609.84
sym_i[7]                  output     east   Metal3  2064.60   612.36
sym_i[8]                  output     east   Metal3  2064.60   614.88
sym_i[9]                  output     east   Metal3  2064.60   617.40
sym_i[10]                 output     east   Metal3  2064.60   619.92
sym_i[11]                 output     east   Metal3  2064.60   622.44
sym_i[12]                 output     east   Metal3  2064.60   624.96
sym_i[13]                 output     east   Metal3  2064.60   627.48
sym_i[14]                 output     east   Metal3  2064.60   630.00
sym_i[15]                 output     east   Metal3  2064.60   632.52
sym_last                  output     east   Metal3  2064.60   635.04
sym_modcod[0]             output     east   Metal3  2064.60   637.56
sym_modcod[1]             output     east   Metal3  2064.60   640.08
sym_modcod[2]             output     east   Metal3  2064.60   642.60
sym_modcod[3]             output     east   Metal3  2064.60   645.12
sym_modcod[4]             output     east   Metal3  2064.60   647.64
sym_point[0]              output     east   Metal3  2064.60   650.16
sym_point[1]              output     east   Metal3  2064.60   652.68
sym_point[2]              output     east   Metal3  2064.60   655.20
sym_point[3]              output     east   Metal3  2064.60   657.72
sym_point[4]              output     east   Metal3  2064.60   660.24
sym_q[0]                  output     east   Metal3  2064.60   662.76
sym_q[1]                  output     east   Metal3  2064.60   665.28
sym_q[2]                  output     east   Metal3  2064.60   667.80
sym_q[3]                  output     east   Metal3  2064.60   670.32
sym_q[4]                  output     east   Metal3  2064.60   672.84
sym_q[5]                  output     east   Metal3  2064.60   675.36
sym_q[6]                  output     east   Metal3  2064.60   677.88
sym_q[7]                  output     east   Metal3  2064.60   680.40
sym_q[8]                  output     east   Metal3  2064.60   682.92
sym_q[9]                  output     east   Metal3  2064.60   685.44
sym_q[10]                 output     east   Metal3  2064.60   687.96
sym_q[11]                 output     east   Metal3  2064.60   690.48
sym_q[12]                 output     east   Metal3  2064.60   693.00
sym_q[13]                 output     east   Metal3  2064.60   695.52
sym_q[14]                 output     east   Metal3  2064.60   698.04
sym_q[15]                 output     east   Metal3  2064.60   700.56
sym_ready                 input      east   Metal3  2064.60   703.08
sym_valid                 output     east   Metal3  2064.60   705.60
scan_en                   input      south  Metal2  918.24    0.36
test_mode                 input      south  Metal2  921.12    0.36
scan_in[0]                input      south  Metal2  924.00    0.36
scan_in[1]                input      south  Metal2  926.88    0.36
scan_in[2]                input      south  Metal2  929.76    0.36
scan_in[3]                input      south  Metal2  932.64    0.36
scan_in[4]                input      south  Metal2  935.52    0.36
scan_in[5]                input      south  Metal2  938.40    0.36
scan_in[6]                input      south  Metal2  941.28    0.36
scan_in[7]                input      south  Metal2  944.16    0.36
scan_in[8]                input      south  Metal2  947.04    0.36
scan_out[0]               output     south  Metal2  949.92    0.36
scan_out[1]               output     south  Metal2  952.80    0.36
scan_out[2]               output     south  Metal2  955.68    0.36
scan_out[3]               output     south  Metal2  958.56    0.36
scan_out[4]               output     south  Metal2  961.44    0.36
scan_out[5]               output     south  Metal2  964.32    0.36
scan_out[6]               output     south  Metal2  967.20    0.36
scan_out[7]               output     south  Metal2  970.08    0.36
scan_out[8]               output     south  Metal2  972.96    0.36
========================  =========  =====  ======  ========  ========

.. pin table end

Views
-----

``make views`` writes the views from the final database into
``build/views/`` and then runs the views check. It needs the final database
(``make final``) and sign-off's output for that database (``make signoff``),
because the check compares the models with sign-off's timing. ``FLOW_WORK``,
``VIEWS`` and ``VIEWS_SIGNOFF`` point it at another work folder.

=====================================  ====================================================
file                                   content
=====================================  ====================================================
``spey_dfe.gds``                       the final GDS, fill cells included, no TopMetal2
                                       shape (``scripts/check_tm2.py`` runs on it)
``spey_dfe.v``, ``spey_dfe_pg.v``      the final netlist without and with supply pins,
                                       fill cells left out and antenna diodes kept
``spey_dfe.lef``                       the abstract: pins with their antenna areas,
                                       obstructions on Metal1 to Metal5, ``VDD`` and
                                       ``VSS`` on TopMetal1
``spey_dfe_{slow,typ,fast}.spef``      parasitics of each corner
``spey_dfe_func_*_{max,min}.lib``      timing models of ``func`` at slow, typ and fast,
                                       read with ``read_liberty -max`` and ``-min``
``spey_dfe_shift_*_{max,min}.lib``     timing models of ``shift`` at slow and fast
``spey_dfe_func.sdc``,                 the block's committed constraints, as sign-off reads
``spey_dfe_shift.sdc``                 them
``spey_dfe_{func,shift}_model.sdc``    the same without ``set_driving_cell``, from which
                                       the models are written
``check/``                             the views check's sessions, logs and ``summary.txt``
=====================================  ====================================================

The netlists equal the ones that sign-off exports from the same database, byte
for byte on run 28.

Parasitics. The routed database is extracted once with the kit's rules
(OpenRCX, ``IHP_rcx_patterns.rules``), which gives the typical corner.
Sign-off reads the same extraction with 12% more capacitance at slow and 12%
less at fast, and the same resistance. The views scale the coupling and ground
capacitance by 1.12 and 0.88 with ``adjust_rc`` and write the values, so the
files keep a plain ``C_UNIT`` of 1 pF. On run 13 the typical SPEF equalled
sign-off's value for value, apart from the divider character and the escaping
of the clock nets' names. On run 28 the three files hold 725.7, 812.8 and
638.7 pF of net capacitance over 83,875 nets, summed from their ``*D_NET``
totals, which are sign-off's figures at typical, slow and fast. Sign-off's
slow and fast files hold the typical values with a ``C_UNIT`` of 1.12 and 0.88
pF. Note that ``adjust_rc`` scales the extracted values, not the last adjusted
ones.

Timing models. The models must be read with the standard-cell Liberty that
wrote them, because their port arcs include the SDC's ``sg13g2_buf_4`` driver
and the block's own first and last cells, and the top's cells at the ports
must see the same pin capacitances. Release 2.0's models were written with the
platform folder's copy of the kit's Liberty, revision 0.1.3. From release 2.1
on, the flow, sign-off and ``make views`` read the kit's own
``libs.ref/sg13g2_stdcell/lib`` files, revision 0.1.4, at slow, typical and
fast, and a top that reads those models must time its own cells with the same
files. The models of one mode and corner are written in an OpenROAD
session with only that corner's Liberty and SPEF loaded, from the mode's SDC
without ``set_driving_cell``, with the clocks propagated. With several corners
loaded, the fast model would get the slow clock-to-output delays.
``write_timing_model`` gives the arcs, but it sets the SDC's derates aside, so
its values are the nominal delays of the corner. ``flow/views.tcl`` therefore
measures every arc again on its own paths in the same session, with the SDC's
derates and port driver in place, and writes the measured values.

- A setup or hold arc of an input is the worst, over the registers that the
  input reaches in the arc's clock, of the data arrival less the capture
  clock's latency plus the register's check, as ``write_timing_model``
  defines it. Measured without derates and driver, the same procedure gives
  ``write_timing_model``'s own values to within 0.1 ps in every model of
  run 28, which checks the measurement.
- A clock-to-output arc is the output's arrival at the SDC's 15 fF, late in
  the max library and early in the min library. Away from 15 fF each table
  follows the nominal model's slope with load, scaled by the derate, and it is
  indexed by the load plus the pin's own capacitance, as the timer adds them.
- The port driver's delay is taken off at the data pin and at the clock pin as
  the delay of the SDC's ``sg13g2_buf_4`` into the model's lumped pin
  capacitance, which is what a top that reads the model adds back. The flat
  block's driver sees the net's resistance too and is faster: 0.187 against
  0.203 ns on ``clk`` at slow, early (run 28).
- A setup arc from an input of one clock to a register of the other is
  measured without the capturing clock's latency, as the SDC's bound times
  it, but with the clock's own edge at the register (see Crossing arcs).

The min and max values sit in two files because OpenSTA keeps only the first
of two arcs between the same pins with the same type. Each file is complete,
so either one alone reads, but only the pair bounds both setup and hold.
Every value is rounded by 0.01 ps away from the flat timing. The model's
``VDD`` and ``VSS`` are written as supply pins, so its signal pins are those of
the LEF and the netlist.

Constraints. The SDC files are the committed ones. They name ports and leaf
pins only. Each budget counts from the register whose clock arrival is nearest
the mean, which ``/opt/signoff/sdc.tcl`` picks from the layout at each corner
and names as ``-reference_pin``. At slow on run 28 these are
``u_core/u_dfe_loop/g_entry[15].entry[6]$_DFF_PN0_/CLK`` for ``clk`` and
``u_ring_sync/request_wdata_r[9]$_DFFE_PP_/CLK`` for ``ring_clk``, in both
modes. On runs 18 and 22 they were ``u_core/u_lms/b3_i[0]$_DFF_PN0_/CLK`` and
``u_ring_sync/request_wdata_r[25]$_DFFE_PP_/CLK``. The choice follows the
layout, so it differs between runs and between corners. From release 2.1 the
functional SDC holds one multicycle path inside the block, two cycles for setup
from the ``z`` registers of ``dfe_loop`` into the centroid entries and ``cu``
(``doc/spec.rst``, Centroid update), so a top that times the block flat must
read that SDC or repeat the exception.

Timing at the boundary
----------------------

Every budget counts from the mean clock arrival at the block's registers, with
the port driven by ``sg13g2_buf_4`` and loaded with 15 fF.

==================  ============  ==========  =============
ports               clock         input (ns)  output (ns)
==================  ============  ==========  =============
``smp_*``           ``clk``       3.2         3.2
``mc_*``            ``clk``       2.9
``cr_*``            ``clk``       4.65        4.65
``sym_*``           ``clk``       2.9         2.9
``ring_*``          ``ring_clk``  25.0        25.0
other ports         ``clk``       3.57        3.57
every port, shift   both          10.0        10.0
==================  ============  ==========  =============

``scan_in[8]`` and ``scan_out[8]`` count from ``ring_clk``. The carrier port
leaves the neighbour 65% of the period because its loop filter takes
``cr_phase_err`` combinationally.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The insertion delay is the clock's arrival at the registers, counted from the
clock edge at the block's pin with the SDC's ``sg13g2_buf_4`` driving it, as
sign-off measures it. About 0.2 ns of it at slow is that driver's delay into
the clock net, which the top's last clock buffer replaces. The mean is the
point that the budgets count from, and the reference register carries the late
and early arrival on which the port delays are set. The model columns are the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the Liberty
models, which count from the pin with an ideal edge and nominal delays. The
figures come from the views check on run 28 (``check/summary.txt``), and the
means equal sign-off's ``clock_arrival`` figures. The ``shift`` models give the
same figures at slow and fast.

======  ============  =========  ==============  ==============  ===========  ===========
corner  clock         mean (ns)  reference late  reference       model min    model max
                                 (ns)            early (ns)      (ns)         (ns)
======  ============  =========  ==============  ==============  ===========  ===========
slow    ``clk``       2.762      2.900           2.624           1.692        3.132
typ     ``clk``       1.752      1.839           1.664           1.090        2.035
fast    ``clk``       1.196      1.255           1.136           0.763        1.394
slow    ``ring_clk``  0.763      0.801           0.725           0.537        0.598
typ     ``ring_clk``  0.480      0.504           0.456           0.353        0.398
fast    ``ring_clk``  0.321      0.337           0.305           0.249        0.279
======  ============  =========  ==============  ==============  ===========  ===========

The models carry the insertion delay inside their arcs. The setup and hold
arcs of an input are taken against the clock pin and already subtract the
tree's delay to the capturing register, and the clock-to-output arcs include
it. The top must therefore clock the block's pin with no latency of its own
added for the block, and must not set ``set_clock_latency`` on it. The budgets
hold as stated for a top register whose clock arrives the mean insertion delay
after the block's clock pin. A top register clocked earlier or later moves the
budget by the difference. The tree path arcs give the earliest and latest
arrival at the block's clock sinks as the model sees them, without the driver
and without derates.

How far the models can be trusted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arcs carry the block's own 5% OCV at their corner. The top must keep its
derates off the block's arcs (``set_timing_derate -cell_delay`` and
``-cell_check`` of 1.0 on the block's instance) and apply them only to its own
cells and wires. A derate left on the block is pessimistic, by 5% of the
clock-to-output delay. The arcs hold for an input edge as the SDC's driver
gives it. A slower edge at a pin makes the first stage inside the block
slower, which the scalar setup and hold arcs do not show.

The views check times the block flat, as sign-off does, and the models in a
black-box session with the same SDC, the block's instance kept at a derate of
1.0, and compares the slack of every port. On run 28 the check passed. It
compared 127 ports in ``func`` and 128 in ``shift``, with these differences:

=====  ======  ======================  ======================
mode   corner  setup, model minus      hold, model minus
               flat (ps)               flat (ps)
=====  ======  ======================  ======================
func   slow    -0.015 to 0.000         -0.011 to 0.000
func   typ     -0.011 to +0.004        -0.011 to 0.000
func   fast    -0.015 to +0.001        -0.010 to +0.001
shift  slow    -0.015 to +0.004        -0.011 to 0.000
shift  fast    -0.019 to +0.004        -0.011 to +0.001
=====  ======  ======================  ======================

The table is computed from the port slacks that the check writes
(``check/flat_*.txt`` and ``check/model_*.txt``), because its ``summary.txt``
rounds them to 0.0000 ns. The flat session gave sign-off's own slack at every
output to within 0.0001 ns.

The models thus give the flat block's port slacks to within the timer's
single-precision rounding. A positive difference means that the model reads
the port better than the flat block does. The models of release 1.2, written
from nominal delays, read setup up to 0.291 ns and hold up to 0.257 ns better
at slow when the top keeps its derates off them, and up to 0.173 ns and
0.257 ns when it derates their clock-to-output arcs too. The check fails
them at every mode and corner (``runs/release_1.3.rst``).

Crossing arcs
~~~~~~~~~~~~~

In ``shift``, ``scan_en`` is timed against ``clk`` but also reaches the
registers of ``ring_clk``, whose scan enables it drives in chain 8. That path
crosses from ``clk`` to ``ring_clk``, and the SDC bounds it by
``set_max_delay -ignore_clock_latency`` of one shift period, so the capturing
register's tree delay does not count. A plain model folds that tree delay into
the setup arc, as it does for every arc against a clock pin, and then reads the
port better than the flat block by the ``ring_clk`` tree delay and the block's
OCV derate on the path (0.668 ns at slow on run 17, for ``test_mode``, which
took this path while it was timed in ``shift``).

``make views`` therefore measures each setup arc from an input of one clock to
a register of the other clock without the capturing clock's latency, but with
the clock's propagated edge at the register, whose slew sets the register's
check. In each ``shift`` model that touches the arcs of ``scan_en`` against
``ring_clk``. The top must bound these crossings the same way, by
``set_max_delay -ignore_clock_latency``. Timed as a plain setup check against
the block's ``ring_clk`` pin, the arc is pessimistic by the ring clock's
insertion delay. Hold arcs across the crossing are measured with the clock
propagated, as written, because the SDC has no hold check there.

The check passes when the difference at every compared port lies between -0.01
and 0 ns for setup and for hold, at every model's mode and corner, and when
its flat session gives sign-off's own slack at every output within 1 ps.
Differences within 0.01 ps count as equal, because the timer computes in
single precision and two sessions differ by a few fs at the ring ports' 25 ns
slacks. The lower bound lies far below the largest pessimism measured on run
28 (0.000019 ns) and above the 0.017 ns of a driver delay counted twice, the
smallest systematic error met while the step was written. The clock ports, the
ports held by case analysis (``test_mode`` and ``scan_en`` in ``func``,
``test_mode`` in ``shift``) and the two resets in ``func`` are not compared,
and the check fails when ``scan_en`` is not compared in ``shift``. The check also requires an antenna area on
every signal pin of the LEF, and the early clock-to-output of each min library
at or below the late one of its max library. It failed on the views of release
1.2, on a ``func`` model written at slow without propagated clocks, on a LEF
with one pin removed and on the LEF of run 17's first views, which had no
antenna areas.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released inside the
block through two-flop synchronizers. In ``func`` the SDC bounds each by
``set_max_delay`` of one ``clk`` period from the port, with no hold check, and
the models carry no such bound. Inside the block the resets use about 0.5 ns
of the 7.14 ns at slow (run 28, flat slack 6.648 ns for ``rst_n`` and
6.679 ns for ``ring_rst_n``). The top's reset path to the pin may therefore
take up to about 6.6 ns at slow.

In ``shift`` the scan protocol holds ``test_mode`` high, which bypasses the
synchronizers, so each reset drives the reset pins of its domain directly. The
``shift`` SDC gives both the mode's 10 ns input budget against their own clock,
with recovery and removal checked, and the ``shift`` models carry these arcs.
``scan_en`` has the same budget against ``clk``. Its edge must reach every scan
enable, clock-gate test enable and memory enable of both domains within the
shift period, and the chain on ``ring_clk`` makes it a crossing arc as
described above.

Clocks and resets
-----------------

- ``clk`` is 140 MHz in ``func``, and ``ring_clk`` is 20 MHz and asynchronous
  to it. In ``shift`` both run at 25 MHz from separate tester channels.
- ``rst_n`` and ``ring_rst_n`` must each stay low for at least 4 periods of
  ``ring_clk`` and 4 of ``clk``, which is 200 ns in ``func`` and 160 ns in
  ``shift``. Each domain sees the other's reset through a two-flop
  synchronizer, so a shorter pulse can be missed.
- The resets may be applied alone or together, and in any order. The outcome
  of each case is in the interface document.
- After ``rst_n`` rises, ``smp_ready`` stays low for about 1,040 cycles while
  the centroid table is initialized.
- In normal operation ``test_mode`` and ``scan_en`` are held low. In ``shift``
  ``test_mode`` is held high.

Scan
----

The block has full scan with nine chains, stitched by location in the flow
(``flow/scan_stitch.tcl``). No chain crosses a clock domain, so the chains need
no lockup latch. Every chain ends on a flop with a reset, so ``scan_out`` is
known while reset is asserted, and no chain ends on a synchronizer's first
stage. The lengths below were traced on run 28's final database by
``scripts/scan_chains.tcl``. ``make check-scan`` runs the same trace and then
shifts a pattern through every chain in simulation.

=====  ============  ======  =====================================
chain  clock         flops   pins (south edge)
=====  ============  ======  =====================================
0      ``clk``       879     ``scan_in[0]``, ``scan_out[0]``
1      ``clk``       937     ``scan_in[1]``, ``scan_out[1]``
2      ``clk``       821     ``scan_in[2]``, ``scan_out[2]``
3      ``clk``       817     ``scan_in[3]``, ``scan_out[3]``
4      ``clk``       817     ``scan_in[4]``, ``scan_out[4]``
5      ``clk``       817     ``scan_in[5]``, ``scan_out[5]``
6      ``clk``       819     ``scan_in[6]``, ``scan_out[6]``
7      ``clk``       814     ``scan_in[7]``, ``scan_out[7]``
8      ``ring_clk``  164     ``scan_in[8]``, ``scan_out[8]``
=====  ============  ======  =====================================

No chain inverts its data. The longest chain sets the shift to 937 cycles per
pattern, 37.5 us at 25 MHz. In release 1.2 the longest chain had 1,014 flops
(40.6 us).

The protocol is:

- ``test_mode`` high for the whole test. It bypasses the reset synchronizers,
  so the resets act directly on the flops.
- ``rst_n`` and ``ring_rst_n`` high while shifting.
- ``scan_en`` high to shift. Every flop then takes its scan input, the clock
  gates pass the clock, and the memory enables are held off.
- ``clk`` and ``ring_clk`` at 25 MHz (40 ns), rising edge. The ``shift`` SDC
  gives every test port a budget of 10 ns in and out.
- ``scan_en`` low for a capture cycle, with ``test_mode`` still high.

Only the shift is checked in the flow (``make check-scan``). Capture and the
patterns themselves are the test program's.

Supply
------

The block's supply pins are its TopMetal1 straps, drawn upright over the whole
core height. The chip's TopMetal2 straps cross them and feed the block only at
those crossings. The strap table under Pins is generated from the database.

The chip's TopMetal2 straps are taken as horizontal, 100 um apart for each
net, VDD and VSS alternating 50 um apart, with the first VDD strap 25 um above
the block's lower edge. ``scripts/feed_points.tcl`` (``make feed-points``)
places the feed points at every crossing of those straps with the block's
straps, 354 for VDD and 351 for VSS (705 in all), and writes them into the
``[power]`` section of ``signoff/spey_dfe.toml``. A chip grid of another pitch
or offset needs the feed points made again (``FEED_PITCH``, ``FEED_OFFSET``)
and the drop measured again.

The requirement is a static drop of 3% per rail. Fed at those points, the
block alone drops 0.11% on VDD (1.29 mV) and 0.16% on VSS (1.97 mV) at the
workload's power (run 28), both below a tenth of the budget. Release 1.2
dropped 0.14% on VDD and 0.12% on VSS (run 22). The drop of the chip grid down
to the crossings adds to the block's, so the top has 2.89% on VDD and 2.84% on
VSS for its own grid.

Power
-----

The block draws 91.2 mW on the workload at the typical corner (1.20 V,
25 C), at the 7.14 ns period (run 28). Release 1.2 drew 92.9 mW (run 22). The
split below sums sign-off's power per instance (``power/instances.tsv``) by
its clock-network and sequential groups (``power/clocks.log``):

=======================  ==========
part                     mW
=======================  ==========
internal                 63.77
switching                27.38
leakage                  0.02
clock network            28.95
sequential               30.42
combinational            25.13
SRAM macros              6.65
total                    91.16
=======================  ==========

The figure rests on the testbench's workload run (``+test=workload``),
simulated on the final netlist for 121.8 us with ``clk`` at the SDC's period.
Its toggle counts annotate every pin, clock pins included, and glitches are not
counted. Power is computed at the typical corner with the typical Liberty of
the cells and SRAMs, the typical extraction, and the ``func`` SDC's loads and
drivers. A workload with another frame mix or stall pattern draws another
power.

What the top provides
---------------------

Fill and density. The block's GDS holds filler cells in its rows but no metal
or active density fill: the GDS has no shape on the kit's filler
datatypes. Sign-off's DRC of the block did not check density. The top must
fill Activ, GatPoly, Metal1 to Metal5 and the top metals over the block from
the block's GDS, not from the LEF, whose obstructions cover the whole die, and
must pass the density rules with the block in place.

Keep-outs. The top places nothing inside the die and routes nothing over it on
Metal1 to Metal5. On TopMetal1 only the block's straps lie over the die, and
the top joins them from TopMetal2 through TopVia2 at the crossings. Pins are
reached from outside the die on their own layer, so the top keeps a channel
along each pin group. We assume a placement halo of 10 um around the block,
as the block keeps around its own SRAMs.

Antennas. The LEF states the antenna areas that the top's router needs at each
signal pin: ``ANTENNAGATEAREA`` for an input, the gate area of the cell pins
that the pin's net reaches inside the block, and ``ANTENNADIFFAREA`` for an
output, the diffusion area of its driver. ``flow/views.tcl`` sums them from
the cells' LEFs. On run 28, as on runs 17, 18 and 22, the 56 inputs carry
0.109 to 2.902 um2 of gate (``clk`` the most) and no diode, and the 77 outputs
0.707 to 1.414 um2 of diffusion. The block's own metal on those nets is not
stated, and the block's antenna check covered it. The top's antenna repair
must protect each input net from its side, with a diode next to the pin where
its wire is long.

Carrier-recovery neighbour. The carrier-recovery block must sit against the
west edge, beside the ``cr_*`` pins (y 708.1 to 743.4 um, and 745.9 to 781.2
um in release 1.2). Its loop filter takes ``cr_phase_err`` combinationally
within the 4.65 ns outside the block, and the block keeps its carrier-port
registers within 40 um of that edge. The sample link and ``mc_*`` enter on the
same edge just south of it.

Clocks and resets. The top delivers ``clk`` and ``ring_clk`` to the north pins
as described under Clock insertion delay, and the resets with the lengths and
bound given above.

Test. The top brings ``test_mode``, ``scan_en`` and the nine chains to its test
access, with the two shift clocks on separate channels.

sky130 reference
----------------

The same RTL, with the sky130 memory and clock-gate wrappers, is synthesized
for sky130hd at 90 MHz as the reference of the shipping part
(``make sky130-ref``). Its slack is read at sky130hd's slow corner (ss, 100 C,
1.60 V) on the synthesized netlist after its high-fanout nets (resets, scan
enable, clock-gate enables) are buffered to the library's limits
(``flow/sky130/report.tcl``, which writes the buffered netlist to
``build/sky130_ref/spey_dfe_buffered.v``). The SRAM has a typical view only,
so its delays take a further 10% (``set_timing_derate -late 1.10``); there is
no wire model. On release 1.2's RTL the worst path runs in ``centroid_store``
from the coarse I input to the ring-threshold square register through a ripple
of 15 ``fa_1`` full adders. The reference's RTL is the same, so its slack says
that the sky130 part does not reach 90 MHz at the slow corner with this
synthesis, not that the logic differs. The earlier figure (-314 ns) was taken
on the unbuffered netlist and said nothing about the logic.

That netlist was mapped for area and never timed. ``make sky130-ref-timed``
synthesizes the same RTL with the mapper given the 11.11 ns period
(``flow/sky130/config_timed.mk``), the script otherwise the same, and reads it
the same way. ORFS hands abc the period as ``-D``, but Yosys puts ``-D`` only
into its built-in scripts and never into a script file such as ORFS's, so
ORFS's speed script (``ABC_AREA = 0``) still maps without a target (46,387
cells and -10.47 ns on the same ripple, release 1.2). The timed recipe runs
ORFS's synthesis with an inline abc script whose mapper and sizers take 11,110
ps, and leaves the adders to abc. The platform's adder map fixes them as
``fa_1`` and ``ha_1`` ripples before abc runs, and with the map kept the
target changed nothing on the worst path (-10.46 ns, release 1.2). Three runs
gave the same netlist.

=======  ======================  ===========  ==============================  ==================================
release  netlist                 cells        area (um2)                      setup slack
=======  ======================  ===========  ==============================  ==================================
2.0      sky130hd, area-mapped   49,032       458,918 of logic                -6.18 ns at 11.11 ns, slow
2.0      sky130hd, timed         42,015       445,906 of logic                -1.47 ns at 11.11 ns, slow
2.0      IHP SG13G2, 140 MHz     66,113       994,222 of cells (run 25)       +0.212 ns at slow, hold +0.055 ns
                                                                              at fast (run 28)
1.2      sky130hd, area-mapped   56,909       539,663 of logic                -9.96 ns at 11.11 ns, slow
1.2      sky130hd, timed         51,053       531,002 of logic                -1.80 ns at 11.11 ns, slow
1.2      IHP SG13G2, 140 MHz     81,327       1,165,654 of cells (run 11)     +0.114 ns at slow (run 22)
=======  ======================  ===========  ==============================  ==================================

The cells are counted without buffers and ties. The IHP count of release 2.0
is that of run 28's synthesis (``scripts/area_by_unit.py``), and the count of
release 1.2 is that of runs 17, 18 and 22. The sky130 area is that of the
logic, and the IHP area is that of the cells in the scan-inserted netlist as
``make outline`` reads it. Every netlist has six SRAMs besides, which take
390,487 um2 on IHP. The sky130 slacks are read on the buffered netlist.

On release 1.2 the timed sky130 netlist's worst path has 8 ``maj3`` and 10
XOR cells in the same threshold square, and the IHP worst path was the
centroid store's threshold select (run 22). On run 28 the IHP worst setup path
runs from the ``step_control`` state register to a ``centroid_store`` part
register (``u_core/u_centroid_store/part[5]``). The sky130 figures of release
2.0 are of RTL ``9047534``, and those of release 1.2 of RTL ``1ca48d8``.
