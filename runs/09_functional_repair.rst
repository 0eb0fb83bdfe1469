Run 09: repair in functional mode, guides released
==================================================

RTL of ``1ca48d8`` (frame-change pulse decoded from the state), flow of
``a58e1cc``: the functional flow SDC of run 08, test nets buffered at
placement, clock repeaters every 200 um, hold margin 0.1 ns, SRAM pin cells
in the capture strips, the guides removed after detailed placement, timing
repair at global route and Metal3 at 0.25. ``make signoff SIGNOFF_FLAGS=--record``
built the block from synthesis to GDS and ran the whole sign-off, 6 threads
for the flow and 8 jobs for sign-off.

Flow
----

====================  ==========  ==============================================
stage                 time        result
====================  ==========  ==============================================
synthesis, placement  12 min      capture strips: 107 cells a centroid bank
clock tree, repair    5 min       428 violating endpoints, repaired to +0.001 ns
                                  in 39 s; 1,603 hold buffers
global route          8 min       0 overflow (usage 29.9%); repair -0.25 ns,
                                  88 endpoints; final report -0.48 ns
detailed route        17 min      0 violations; 24 antenna nets, 0 after one
                                  round; 4.65 m of wire
====================  ==========  ==============================================

Without the fences, the legalizations after the tree moved cells by at most
76 um with 1% more wire (314 um and 7% in run 08c).

After the tree (OpenSTA, ``func`` SDC, slow corner, placement parasitics,
propagated clocks) WNS was -0.35 ns and TNS -68 ns. On the placed database
before any timing repair (ideal clocks) WNS was -1.96 ns, in the loop's
stage A.

Sign-off
--------

================  =========================================================
group             result
================  =========================================================
slack             setup -0.314 ns at slow in ``func`` (52 of 14,898
                  endpoints, 6.74 ns in all, the loop's slot to stage
                  paths); hold -0.027 ns at fast in ``func`` and ``shift``
                  (9 scan data pins)
electrical        two ``ring_clk`` tree buffers drive 16 loads, over the
                  Liberty's fanout of 8; the SRAM pin limits of run 07 hold
rtl               passes; its pending row is now stale
drc, lvs          pass (66 and 10 minutes; SRAMs as the kit's black boxes,
                  density not checked)
ir, power         pass; 92.9 mW on the workload
record            wrote ``runs/signoff.csv``; its pending row is now stale
all other groups  pass
================  =========================================================

The worst setup path::

   fail setup/func/slow_1p08V_125C: -0.314 ns (at least 0),
     u_core/u_dfe_loop/g_half[0].slot[16]$_DFF_PN0_/Q to
     u_core/u_dfe_loop/g_half[0].stage[22]$_DFF_PN0_/D; 52 of 14898 endpoints miss

Before and after
----------------

==================  ===============  ===============
figure              run 07           run 09
==================  ===============  ===============
setup WNS (slow)    -9.15 ns         -0.314 ns
setup TNS (slow)    -1,544 ns        -6.74 ns
hold WNS            -0.072 ns        -0.027 ns
electrical misses   28 pins          2 pins (fanout)
wire                5.59 m           4.65 m
detailed route      39 min           17 min
==================  ===============  ===============

Timing ECO trial
----------------

A repair on the routed database was tried as a stage after detailed
routing, with parasitics extracted by OpenRCX and scaled as sign-off reads
them (capacitance times 1.12 for setup, 0.88 for hold). Its reading before
repair, -0.31 ns and TNS -6.74 ns, equalled sign-off's. Sizing and pin swaps
met setup and 16 buffers met hold, but the router, started on the saved
routes in a session of its own, read the wires at SRAM pins and ports as
non-orthogonal (DRT-1010), and with those nets routed again its first pass
reported 780,005 violations. The trial was stopped and the stage is not in
the flow. The margins of run 10 take its place.

Own checks
----------

``make checks`` after the sign-off: four-state reset (RTL and final
netlist), scan shift through 9 chains, TopMetal2 spacing, clocks, feed
points (774 match) and the sky130 reference against IHP (0 of 12,800 words
differ, both equal the model) pass.

The verdict was SIGNOFF FAIL: slack and electrical open, and rtl and record
failed only on their stale pending rows, which are now removed.
