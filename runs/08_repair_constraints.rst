Run 08: what the timing repair was given
========================================

Trials on the RTL of ``ad0e1e6`` with the flow changes of ``db3ea8d``, 6
threads, in three folders (08a, 08b, 08c), each stopped at the tree or at
global route. They looked for the cause of run 07's routed slack (-9.15 ns)
and fixed it in the flow. No database of this run was routed.

Cause
-----

Run 07's repair after the tree read the flow SDC, which left ``scan_en`` and
``test_mode`` free so that shift paths got hold repair. At 7.14 ns the scan
enable's fanout and the reset bypass then failed by up to 5.24 ns, and the
repair spent its 2,000 moves on them::

   [INFO RSZ-0094] Found 14255 endpoints with setup violations.
        0* | ... |   -5.242 | ... | u_core/u_dfe_loop/g_entry\[26\].u_gate/u_cell/SCE
     final | ... |   -1.835 | ... | u_ring_node/ring_out_data\[7\]$_DFF_PN0_/SCE

The datapath kept its unit-size drivers (``buf_1`` on 80 fF, ``nand4_1`` on
61 fF in the loop), and timing-driven placement was steered by the same
endpoints. The flow SDC is now the functional SDC with the 0.75 ns
transition guide, and a second SDC with the test inputs free is read only
where they must be seen.

What each trial found
---------------------

- 08a: ``repair_design`` leaves constant nets alone, so with ``scan_en``
  under case analysis its net reached 7,423 pins unbuffered (GRT-0281). Its
  slew reached the SRAM enable gates, and the repair was stuck at -17.47 ns on
  ``u_ct_bank2/A_MEN``. Placement repair now reads the SDC with the test
  inputs free (``flow/resize.tcl``), and 2,631 buffers went into 168 nets.
- 08b: from that placement the repair after the tree began with 1,160
  violating endpoints (WNS -0.45 ns on its way, stopped). With clock
  repeaters every 200 um (08c) it ended at -0.354 ns and 187 endpoints, and
  the registers' insertion delay fell from 3.5 to 3.05 ns.
- 08c: after the repair, the legalization moved cells by up to 314 um with
  7% more wire, and OpenSTA on the saved database read -1.35 ns (TNS
  -393 ns). OpenDP keeps every cell that is not a member out of a region,
  so new repair and clock buffers on the loop's nets were moved out of the
  loop square. No other cell lay inside any guide. The guides are now
  removed once detailed placement has placed their cells.
- 08c global route (non-default rules off): 114 overflows at Metal3 0.35,
  47 at 0.25, all one or two tracks over, between the loop square and the
  lower centroid banks (GRT-0116). This placement had the guides as fences
  through every legalization.

Figures after the tree (slow corner, ``func`` SDC, placement parasitics)
------------------------------------------------------------------------

==============  ==========  ==========  ======================================
run             WNS (ns)    TNS (ns)    worst unit
==============  ==========  ==========  ======================================
07              -2.43       -816        ``dfe_terms`` (y to y - T3), loop -2.00
08a             -18.81      -529        SRAM enable slew; loop -1.78
08c             -1.35       -393        ``dfe_terms`` T2, centroid square, loop
==============  ==========  ==========  ======================================

Not run
-------

Detailed routing, sign-off and the own checks were not run on these
databases. The 08c global route was not repeated with the guides removed
before legalization of the tree.
