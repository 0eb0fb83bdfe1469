Run 03: clock tree, routing and finishing on the run-01 placement
==================================================================

The back-end scripts of commit ``523a236`` were run on a copy of the run-01
placement (old RTL, setup missed by 14.9 ns), on 6 threads, to see every stage
after placement before the RTL closes. Setup repair was skipped, so timing is
not judged here; hold was repaired.

.. image:: route_trial.png
   :width: 600

==============================  =========  ==================================================
stage                           time       result
==============================  =========  ==================================================
clock tree, hold repair         58 s       1,619 clock buffers, fanout 8 at most, 1,165 hold
                                           buffers; ``clk`` latency 2.91 to 3.60 ns at slow
global route                    309 s      0 overflow, 6.17 m of wire; 248 antenna diodes,
                                           then no antenna violation at global route
detailed route                  1,370 s    24,106 markers after the first pass, 0 at the end;
                                           4.69 m of wire, 599,812 vias
fill, report, GDS               133 s      GDS streamed from the final database
views                           54 s       Liberty per corner (``sym_valid`` 3.21, 2.07 and
                                           1.46 ns at slow, typical, fast)
==============================  =========  ==================================================

With Metal3 at a global-route adjustment of 0.5, 74 to 101 g-cells stayed one
track over beside the decision loop after 18 minutes; 0.35 on Metal3 (with
0.65 on Metal2 and 0.15 above) routed with no overflow.

``signoff run --only placement,macros,grid,routing,antenna`` on the trial
database: placement, macros, grid and routing pass; antenna fails::

   FAIL  antenna  36 nets, ratios 209 to 638 against 200

Diagnosis: fill cells go in before detailed routing (the kit's M1.b rule fails
with decap placed after it), which left the stock post-route antenna repair
no room for diodes. An antenna round after detailed routing now removes the
fill, repairs, puts the fill back and routes again; its first version also
re-ran detailed placement, and the router then stopped on a connectivity
error, so that step was removed. The current round has not been run.

The trial also moved each SRAM clock pin up its branch to the buffer whose
arrival is nearest 0.3 ns ahead of its capture registers: before, the SRAMs
were clocked 0.01 to 0.30 ns after those registers; after, 0.16 to 0.27 ns
ahead (slow corner, placement parasitics). That step came after the trial's
tree, so the routed database does not include it.

Not run: DRC and LVS decks, IR drop, the stricter antenna deck.
