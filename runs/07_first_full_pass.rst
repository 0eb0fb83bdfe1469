Run 07: first full pass
=======================

RTL of commit ``ad0e1e6`` (loop with packed ring test and T1 kept as slot
candidates, centroid store with one-hot ring sums), flow of ``f67e81b``, 6
threads. The run went from synthesis to GDS, and ``make signoff`` ran the
whole sign-off and the project's own checks on it. Timing was not met when
detailed routing started; the routed run was made so that every class of
violation shows now.

Flow
----

====================  ==========  ==============================================
stage                 time        result
====================  ==========  ==============================================
synthesis             1 min       81,335 cells without buffers and ties
global placement      6 min       timing-driven, reset nets held
clock tree, repair    4 min       flow SDC: WNS -1.75 ns, hold +0.03 ns
global route          7 min       0 overflow, no timing repair (below)
detailed route        39 min      0 violations; 26 antenna nets, 0 after one
                                  round of diodes and rerouting
finishing             4 min       core 62% used, design area 1.804 mm2
====================  ==========  ==============================================

The timing repair after global route took WNS from -4.16 to -3.02 ns on the
worst 5% of endpoints, but the incremental route after it was still in
congestion passes, on the tap-one table's clock nets, after 30 minutes. That
run was stopped, and the route without repair (``SKIP_INCREMENTAL_REPAIR``)
was taken.

After the tree (OpenSTA, functional SDC, placement parasitics) the loop was at
-2.00 ns against -3.26 ns in run 06, and WNS was -2.43 ns (``u_volterra/y_i``
to ``u_dfe_terms/yt_i``).

Sign-off
--------

``signoff run`` (8 jobs, 59 minutes, most of it in the DRC deck):

================  =========================================================
group             result
================  =========================================================
lock, design      pass
bench, coverage   pass (16 of 16 bench items)
mutants           pass
gatesim, equiv    pass
size, structure   pass
crossings         pass, with the five ``[[crossing]]`` entries
rtl               2 of 7,555 registers reported as differing
placement, grid   pass; die 3.010 mm2, cells 1.414 mm2
macros, routing   pass; 5.59 m of wire
antenna           pass
power             pass, 97.6 mW on the workload
ir                not judged in the whole run (stale feed points); 0.24%
                  on VDD and 0.11% on VSS when rerun alone, see below
drc, lvs          pass (SRAMs as black boxes; density not checked)
corners           pass
parasitics        pass
slack             setup -9.15 ns slow, -2.24 ns typical, met at fast;
                  hold -0.055 to -0.072 ns on 10 to 29 endpoints
clocks            pass
electrical        SRAM pin transition and load over the macro's limits
sdc, constrained  pass
exceptions        pass
record            no ``runs/signoff.csv`` yet
================  =========================================================

Fifteen groups above passed every check but were reported as failed for a
stale row in ``signoff/pending`` alone. The pending list now holds only the
misses.

The worst setup path at the slow corner::

   Startpoint: u_core/u_volterra/y_i[2]$_DFF_PN0_
   Endpoint: u_core/u_dfe_terms/yt_i[14]$_DFF_PN0_
        1  213.9047  0.6839  0.6052   4.1322 ^ u_core/u_dfe_terms/place23020/X (sg13g2_buf_2)
        1   79.8308  1.0221  0.8750   8.5137 ^ u_core/u_dfe_terms/_5777_/Y (sg13g2_nor2_1)
        2   72.7745  0.7068  0.8131  10.6221 v u_core/u_dfe_terms/_5788_/Y (sg13g2_nand2_1)

Diagnosis
---------

- The long paths are now wire, driven by small cells: 70 to 210 fF on
  ``_1`` and ``_2`` drivers, 0.6 to 0.9 ns each. The ``yt_*`` and ``t2_*``
  registers were guided into the loop square in run 05, so the logic of
  ``reduce_term`` spreads between the Volterra section and the square. With
  no repair after global route, nothing sized those drivers for the routed
  wires.
- The incremental global route after repair is what took the time, not the
  repair: its congestion passes rip up the table's 32 clock nets with their
  non-default rule.
- Hold misses are on scan data pins and on one SRAM's data inputs, 25 to
  72 ps. The hold repair after the tree left 30 ps of margin, which the
  extracted parasitics used up.
- The SRAM ``A_REN`` and ``A_DOUT`` limits of ``u_ct_bank2`` are the macro's
  own (0.595 ns and 64 fF); the read-data capture registers hang on long
  wires there.

Next
----

Take ``yt_*`` out of the loop guide, give the table's clock nets no
non-default rule before global route so that repair after it can run, repair
timing at the tree with a larger hold margin, and buffer the SRAM outputs at
the pin. Then repeat from placement.

Not run or not judged
---------------------

- IR drop: the ``[power]`` sources came from the floorplan of run 05 and one
  VSS point lay on no wire. The sources were written again from this
  database (``make check-feed`` passes) and ``power,ir`` rerun alone on it:
  97.6 mW, worst drop 2.86 mV (0.24%) on VDD and 1.31 mV (0.11%) on VSS,
  against 3%.
- The project's own checks: four-state reset, scan shift (9 chains),
  TopMetal2, clocks and feed points pass; the sky130 reference against IHP
  fails (``check-ref``).
- The sky130 reference netlist differs from the model from symbol 11 of the
  workload, while the IHP final netlist equals it. The cause is not found.

.. image:: run07_routed.png
