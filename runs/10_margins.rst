Run 10: repair margins and clock fanout
=======================================

RTL of ``1ca48d8``, flow of ``484a6b1``: run 09's flow with the repairs
aiming 0.3 ns above setup and 0.15 ns above hold, and every clock net over
the fanout of 8 split after the tree. The flow ran from synthesis to GDS in
a work folder of its own (6 threads, 77 minutes), which then became
``build/flow``; the whole sign-off (8 jobs, with ``--record``) and ``make
checks`` ran on it. ``build/so_pre`` holds a first ``--only
slack,electrical`` run on the same database.

Flow
----

====================  ==========  ==============================================
stage                 time        result
====================  ==========  ==============================================
synthesis, placement  11 min      as run 09
clock tree, repair    9 min       2 ring_clk nets split; setup repair to
                                  +0.08 ns (201 endpoints under the margin);
                                  2,789 hold buffers (+2.6%)
global route          20 min      0 overflow (usage 30.5%); repair to +0.14 ns;
                                  final report -0.22 ns, TNS -8.57 ns
detailed route        33 min      0 violations; 20 antenna nets, 0 after one
                                  round; 4.75 m of wire
finishing             4 min       62% used; the flow's own final report
                                  (nominal extraction) -0.10 ns
====================  ==========  ==============================================

Sign-off
--------

==================  ===============  ===============
figure              run 09           run 10
==================  ===============  ===============
setup WNS (slow)    -0.314 ns        -0.516 ns
setup TNS (slow)    -6.74 ns         -17.98 ns
failing endpoints   52               94
hold WNS (fast)     -0.027 ns        +0.015 ns
electrical          2 fanout pins    pass
after the tree      -0.35 ns         -0.84 ns
==================  ===============  ===============

The verdict was SIGNOFF OPEN: 28 groups pass and slack is open (setup at
slow in ``func``; typical and fast, and hold everywhere, pass). DRC took 57
minutes and passes, as do LVS (SRAMs as the kit's black boxes), antennas,
IR drop (VDD 0.16%, VSS 0.18%), power (93.6 mW on the workload), rtl,
equiv, gatesim, crossings and the electrical limits. ``runs/signoff.csv``
holds this run's figures.

The "after the tree" row is OpenSTA on ``4_cts.odb`` with the ``func`` SDC,
the slow corner, placement parasitics and propagated clocks.

The worst path at sign-off is the loop's stage A::

   fail setup/func/slow_1p08V_125C: -0.51605 ns (at least 0),
     u_core/u_dfe_loop/g_half[0].slot[11]$_DFF_PN0_/Q to
     u_core/u_dfe_loop/g_half[0].pick_middle[9]$_DFFE_PN0P_/D; 94 of 14898 endpoints miss
        4  122.3873    0.6342    0.7948    3.3670 v .../g_half[0].slot[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1   52.6155    0.9755    0.9491    5.4665 v u_core/u_dfe_loop/_4466_/Y (sg13g2_nand4_1)
        2   46.9971    0.6391    0.7187    9.4636 ^ u_core/u_dfe_loop/_7366_/Y (sg13g2_nor2_1)

Diagnosis
---------

- Hold margin: with 0.15 ns the hold repair after the tree put a delay cell
  (``hold29927``, ``sg13g2_dlygate4sd3_1``, 0.80 ns) on a net shared by a
  Volterra setup path, which then read -0.84 ns after the tree against
  -0.35 ns in run 09. Hold now passes at sign-off, but the margin cost setup.
- Extraction: sign-off reads 12% more capacitance at the slow corner than
  the flow's nominal extraction. The flow's final report read -0.10 ns and
  sign-off -0.516 ns on the same wires. The repairs see neither.
- The loop's slot registers are unit-size scan flops driving 122 fF, and
  ``nand4`` has no stronger size in the library.

Next
----

Keep the hold margin at 0.1 ns and repair the scan data pins apart from the
functional nets, scale the flow's wire capacitance to the sign-off corner for
the repairs, and bring in a post-route repair stage once the router's
restart on saved routes (DRT-1010, run 09) is solved.

Own checks
----------

``make checks`` on this database: four-state reset (RTL and final netlist),
scan shift through 9 chains, TopMetal2 spacing, clocks, the sky130 reference
against IHP (0 of 12,800 words differ, both equal the model) and the 774
feed points pass.
