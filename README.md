# Spey-DFE

Spey-DFE is the decision-feedback equalizer of a 32APSK satellite ground-terminal demodulator, implemented on IHP SG13G2 as one flat hardened block, `spey_dfe`, with six SRAM macros. It takes T/2 samples from timing recovery, holds each frame's payload in a 512-sample delay line until frame sync returns its MODCOD, and equalizes it with a 6-tap T/2 feedforward filter, a third-order Volterra section, a ring-aware slicer and a three-tap decision-feedback filter on tracked centroids, with LMS adaptation. Soft symbols leave at one per two cycles of the 140 MHz clock (70 Mbaud). The same RTL, with sky130 wrappers, is synthesized for sky130hd at 90 MHz as the reference of the shipping part.

<img src="runs/run44_routed.png" alt="routed block" width="480">

The picture is the GDS of run 44, `main`'s layout (`make picture`, the same file as run 43's picture): the delay-line SRAMs in the west corners, the centroid SRAMs along the north and south edges of the east half, each with its pins facing the logic, and the loop square in the middle of the die.

**Status: `main` passes sign-off on the kit's 0.1.4 library; release 2.0 is the last release.** Run 44 is a clean `make signoff` of `feb7785` in a fresh clone with `build/` on an empty folder: SIGNOFF PASS (30 groups, DRC with the kit's extra rule decks) with setup +0.005 ns at slow and hold +0.035 ns at fast. The flow runs the ECO in a session of its own on the routed database that the routing stage saves, in a clean build as in `make eco`, and run 44 repeats run 43's layout (`make eco` of `1241c54` on run 41's routed database) with the same figures. The own checks on run 44 pass except `make check-placed-timing` (pending row `check-placed-timing`); `make views` was last run on run 43, where it wrote every view but failed its check on one port by 0.00001 ns (Closed and open). Every figure in the table below is run 44's unless a row names another run; the commits after `feb7785` change documents, run records, comments in `flow/eco.tcl` and the pending list only (`runs/44_eco_session.rst`).

**Release 2.1** moves the block to the kit's own standard-cell views (`libs.ref/sg13g2_stdcell`, Liberty revision 0.1.4) at every corner, on release 2.0's outline, because a top times the block with the kit's current library and release 2.0's layout misses setup on it by 0.036 ns. From `9193d8e` synthesis, every flow stage, the ECO, the views, the own checks and sign-off read those files (`doc/spec.rst`, Standard-cell library). Run 34 missed setup at sign-off by 0.184 ns on the tap-two select, and run 38 by 0.567 ns in `volterra` with three SRAM pins over their limits. Since then the select is driven from two registered one-hot codes of the decision (`ba0fbbd`), the paths from `z` into the centroid entries have two cycles under an SDC exception that an RTL assertion and `make check-update-hold` hold the design to (`0d3effc`), the select's registers sit in the loop square (`ce602a9`), the exception survives the scan swap and the ECO buffers SRAM pins near their limits (`ca384e1`), the ECO buffers weak drivers in rounds (`763516f`, `1241c54`), and it runs in a session of its own in a clean build as in `make eco` (`feb7785`). Release 2.1 is not cut: the release run and a second clean build of `main` have not been run (Closed and open).

**Release 2.0** was signed off on the platform folder's copy of the standard-cell Liberty (revision 0.1.3). Run 28, one clean `make signoff` of `c724cd9` from a fresh clone with `build/` on an empty folder, gave SIGNOFF PASS (28 groups, DRC with the kit's extra rule decks) with every own check passing and no error from make. `make views` on its database passed its check, and `signoff run signoff/spey_dfe.toml --release` then gave SIGNOFF PASS (`runs/28_clean_signoff.rst`, `runs/release_2.0.rst`). Release 2.0 is release 1.2's function, bit for bit at the ports, in 66,113 cells without buffers and ties where release 1.2 has 81,327, on a 2.685 mm2 die where release 1.2 has 3.010 mm2.

**The released database** is run 28's, and a rebuild gives the same one. Run 29, a second clean build of `c724cd9` beside run 28, gave the same database at every stage from synthesis to the final database, and the same GDS apart from its date fields; both equal run 27's. The flow has repeated exactly at its pinned thread count since `45ca171` (`runs/23_repeatable_placement.rst`). Release 2.0 is rebuilt from its own commit, not from `main`: a checkout of `c724cd9` (or of the release commit `fda5308`, whose flow inputs are the same), `build/` on an empty folder, and `make signoff`. Every figure in the release 2.0 tables below is run 28's, from commit `c724cd9`, unless a row names another run.

**Releases 1.2 and 1.3.** Release 1.2 is run 22's database: run 18's routed database (one clean `make signoff` of `34d7d97`) after `make eco` of `9685997` (`runs/release_1.2.rst`, `runs/20_eco_signoff_hold.rst`). Its sign-off gave SIGNOFF PASS with setup +0.114 ns at slow and hold +0.031 ns at fast. Release 1.3 is the same layout with the timing models of `make views` of `2ccde0d` (`runs/release_1.3.rst`). Release 1.2 is rebuilt from its own commit: a checkout of `9685997`, then `make signoff` (and `make views` of `2ccde0d` for release 1.3's models). That flow did not yet repeat, so a rebuild gives a database of its own: runs 18, 19 and 21 met setup by 0.017, 0.054 and 0.121 ns and hold by 0.031, -0.006 and 0.033 ns, and a clean rebuild of `84440af`, run outside these records, gave SIGNOFF PASS with +0.021 and +0.018 ns. Releases 1.1 (run 18, `34d7d97`) and 1.0 (run 17, `636ea20`) stay recorded in `runs/`.

**RTL freeze.** Release 1.2's RTL froze at commit `ad0e1e6`, the RTL of run 07, and one change followed with its reason (`1ca48d8`, the rtl check of run 07). Release 2.0's RTL freeze is declared at commit `6a47173`, the RTL of run 24: the area changes, each of which names the line of the area report that asked for it, with the specification and its review ahead of them. Two changes followed with their reasons from run 24's placed timing (`3713a29` withdrew the FFE change, `9047534` gave the carrier port its own cycle flag), and the outline was derived again from the result (run 25). From there an RTL change again needs a reason from a report, a review or a failing test, named in its commit. Since then one change has followed: `22b8604` registers `step_control`'s `full_read` and `full_real` one count ahead, with run 28's worst sign-off path (from `u_step_control/state[4]` into the centroid store's row select) as its reason; the bench, `make miter-step-control` (0 mismatching cycles in 250,000 against release `f9e9d22`'s unit) and `make check-ref` (0 words differ) pass on it. Two more follow for release 2.1, each with its reason: `48b4b3f` registers the decision one-hot for the tap-two select, for run 34's worst sign-off path (from `u_core/u_dfe_loop/point[4]` through the select's decode into `u_core/u_dfe_terms/near_rows[221]`, -0.184 ns at slow), and `ba0fbbd` splits that register into one-hot codes of `point[1:0]` and `point[4:2]`, for run 36's placed path from the slicer into the 32-bit register (-0.743 ns). The bench (16 of 16) and `make miter-dfe-terms` (0 mismatching cycles in 250,000 against release `f9e9d22`'s unit) pass on both. `0d3effc` names the centroid update's step enable in `eq_core` and asserts that `z` is stable in every cycle that writes an update, for the multicycle path that run 37's global route asked for (-0.317 ns on `g_entry[31].entry_q[14]` from `z`); the bench, `make check-update-hold` and `make miter-step-control` pass on it. `cf7ba23` mends two faults found against the interface document and the specification, each with a bench test that fails on the RTL before it (`frame_register` and `slicer_rings`, `174dbf0` and `7314db0`): FRAME's three fields now change at the one edge that copies the settings, and the ring thresholds' unit loads T1 as the larger of T1 and T0, so that the slicer follows the three-ring rule when T0 lies above T1. The bench (16 of 16), `make check-thresholds` and `make check-update-hold` pass on it; `make miter-centroid-store` and `make miter-step-control` now differ from release `f9e9d22`'s units by these changes, as listed under Known weaknesses.

## Targets and results

The table gives `main`'s layout, run 44: a clean `make signoff` of `feb7785` (SIGNOFF PASS, 30 groups), which repeats run 43's layout and figures. Release 2.0's figures (run 28) are in the tables below. The records are in `runs/`.

| target | specification | measured |
|---|---|---|
| throughput | 2.0 cycles per symbol at most | 2.000 (`FIGURE cycles_per_symbol`, worst frame); goal `bench_cycles_per_symbol` met |
| bench against the model | every symbol bit-exact | 16 of 16 items on the RTL, `frame_register` and `slicer_rings` among them; gatesim passes on the synthesized and final netlists (24 of 24 items) |
| coverage | 90% of lines and branches | 97.5% of lines, 94.5% of branches |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 18 of 20; survivor 10 is caught by `make miter-volterra` on the mutated copy, and 102 and 103 are the step-control mutants that `make prove-mutants` covers, one of them in part (`doc/design_review.rst`) |
| main clock | 140 MHz (7.14 ns) at slow, 1.08 V, 125 C, 5% OCV | setup WNS +0.005 ns at slow (a centroid entry through the tap-two select into `near_rows[215]`); +1.166 ns at typical, +1.550 ns at fast; `shift` met, `scan_en` +21.363 ns against its 10 ns budget |
| hold | at every corner | worst +0.035 ns at fast (a scan input in `ffe`); recovery +3.372 ns at slow, removal +0.051 ns at fast in `shift` (`ring_rst_n`) and +0.295 ns in `func` |
| placed timing | WNS no worse than -0.26 ns at slow after the tree | -0.453 ns (TNS -33.09 ns) on run 44's tree, `make check-placed-timing` fails (pending row `check-placed-timing`) |
| register-ring clock | 20 MHz, asynchronous | ring paths met; crossings check passes with the listed schemes |
| uncertainty, port budgets, drivers, loads | 0.2/0.05 ns; the port table | sdc, constrained and exceptions pass; port skew 0.445 ns at slow (at most 0.5) |
| clock tree | within the kit's fanout of 8, propagated | clocks passes; mean insertion 2.674 ns at slow; clock slew 123.5 ps at typical (at most 150); `make check-clocks` passes |
| cells | about 32,000 | 65,903 without buffers and ties at `FFE_TAPS` = 6 (`make area` on run 41's synthesis; release 1.2: 81,327; pending row `planned_cells`; the locked limit of 64,000 misstates the requirement) |
| floorplan | about 1.6:1 at 53% starting utilization, fixed outline | 53.0% at 1.600:1 from the scan netlist in the fixed core (`check_floorplan`); die 2.685 mm2 (goal at most 3.03 mm2 met) |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | 0 router violations, 4.62 m of wire, no global-route overflow; `make check-tm2` passes |
| antennas | none | 0 nets over the rule at sign-off |
| DRC, LVS | clean | both pass, DRC with the extra rule decks (862 rules) in 4,867 s (SRAMs as the kit's black boxes; density not checked) |
| power | on the workload | 94.7 mW at 7.14 ns, typical corner |
| static IR drop | 3% per rail | VDD 0.118% (1.41 mV), VSS 0.133% (1.60 mV), fed at 705 points where the chip's TopMetal2 straps cross (`doc/integration.rst`) |
| electrical | Liberty and SDC limits | pass, every mode and corner, the SRAM pins included |
| hand-off views | GDS, netlists, SPEF, SDC, LEF, Liberty | all written by `make views` on run 43 (not run on run 44); its check fails on one port by the timer's rounding: `scan_in[2]` in `shift` at fast reads 29.161757 ns of setup slack in the model and 29.161747 ns flat (Closed and open); every other port and arc, `scan_en` and the resets in `shift` among them, reads no better in the model than flat |
| sky130 reference against IHP | bit-identical on the workload | 0 words differ between the sky130 synthesized and IHP final netlists, and both equal the model (`make check-ref`) |
| sky130 reference | synthesized at 90 MHz | mapped for area: 47,888 cells without buffers and ties, 456,142 um2 of logic plus 6 SRAMs, setup slack -5.68 ns at 11.11 ns at slow (`make sky130-ref`, run 44's checks); the mapper given the period was last run for release 2.0 (42,015 cells, -1.47 ns) |
| kit-specific RTL | only in memory and clock-gate wrappers | `rtl/ihp` and `rtl/sky130` only |

There is one level, so flat timing across a hierarchy does not apply.

### Release 2.0 beside release 1.2

| item | release 1.2 (run 22) | release 2.0 (run 28) |
|---|---|---|
| cells without buffers and ties (`make area`) | 81,327 | 66,113 |
| by unit: `dfe_terms`, `volterra`, `ffe`, `dfe_loop`, `centroid_store`, `lms`, `carrier_port`, others | 16,214, 15,331, 12,490, 10,984, 9,924, 6,651, 3,063, 6,670 | 11,249, 8,857, 12,392, 10,984, 7,964, 5,794, 2,221, 6,652 |
| flip-flops | 7,346 | 6,892 |
| logic area without buffers and ties | 1,041,975 um2 | 877,954 um2 |
| cell area in the final layout, SRAMs included | 1.416 mm2 | 1.229 mm2 |
| die | 3.010 mm2 (2187.36 x 1375.92 um) | 2.685 mm2 (2064.96 x 1300.32 um) |
| routed wire | 4.44 m | 4.24 m |
| power on the workload, typical | 92.9 mW | 91.2 mW |
| setup WNS at slow | +0.114 ns | +0.212 ns |
| hold WNS at fast | +0.031 ns | +0.055 ns |
| static IR drop, VDD and VSS | 0.14% (1.63 mV), 0.12% (1.48 mV) | 0.11% (1.29 mV), 0.16% (1.97 mV) |
| placed timing after the tree | -0.206 ns (run 18) | -0.235 ns |
| sky130 reference, mapped for area | 56,909 cells, 539,663 um2, -9.96 ns | 49,032 cells, 458,918 um2, -6.18 ns |
| sky130 reference, mapper given 11.11 ns | 51,053 cells, 531,002 um2, -1.80 ns | 42,015 cells, 445,906 um2, -1.47 ns |

The cell counts by unit come from `make area` on the synthesized netlists (release 1.2: commit `84440af`; release 2.0: run 25, the same synthesis as run 28). Release 1.2's figures are those of its release run.

`.ci/run` (fresh clone, empty HOME) passed on `ce602a9`, the code of `main`: 10 steps passed, 0 failed, in 19 minutes beside run 38's sign-off; its bench run had 16 of 16 items, coverage 3 of 3 and mutants 2 of 2, and `constrained` passed on the placed database with the multicycle path.

### Release 2.1 on the kit's library

Release 2.0 as signed off, its layout timed with the kit's 0.1.4 files in a session of our own with sign-off's extraction, run 34 (built from run 31's placed database, `runs/30_kit_library.rst`) and run 38 (`3c54748`, a clean `make final`, `runs/36_tap_two_select.rst`). The sign-offs of runs 34 and 38 ran every group but DRC, and run 39 reached global routing only. Run 43 (`runs/40_frame_slicer_shift.rst`) is `main`'s layout, with every sign-off group.

| item | release 2.0 on 0.1.3 (run 28, signed off) | release 2.0's layout on 0.1.4 | run 34 on 0.1.4 | run 38 on 0.1.4 | run 43 on 0.1.4 (`main`) |
|---|---|---|---|---|---|
| setup WNS at slow | +0.212 ns | -0.036 ns (TNS -0.04 ns) | -0.184 ns (TNS -0.76 ns, 10 endpoints) | -0.567 ns (TNS -14.35 ns, 50 endpoints) | +0.005 ns |
| worst setup path | step controller to the centroid store's part select | decision loop (`g_half[1].stage[31]`) | decision register to the tap-two rows (`near_rows`) | Volterra cube to its scaled operand (`operand[39]`) | centroid entry through the tap-two select (`near_rows[215]`) |
| setup at typical and fast | +1.316 and +1.652 ns | not read | +1.049 and +1.481 ns | +1.087 and +1.503 ns | +1.166 and +1.550 ns |
| hold WNS at fast | +0.055 ns | +0.014 ns | +0.027 ns | +0.034 ns | +0.035 ns |
| placed timing after the tree | -0.235 ns (read with 0.1.4) | \- | -0.449 ns (limit now -0.26 ns) | -0.400 ns (run 39: -0.247 ns, passes) | -0.453 ns (run 41's tree) |
| cells without buffers and ties | 66,113 | 66,113 | 66,119 | 66,026 | 65,903 |
| cell area in the final layout | 1.229 mm2 | \- | 1.259 mm2 | 1.254 mm2 | 1.261 mm2 |
| routed wire | 4.24 m | \- | 4.53 m (Metal4 0.97 m, Metal5 0.95 m) | 4.46 m (Metal4 0.95 m, Metal5 0.92 m) | 4.62 m (Metal4 0.95 m, Metal5 0.93 m) |
| power on the workload, typical | 91.2 mW | \- | 94.1 mW | 94.2 mW | 94.7 mW |
| static IR drop, VDD and VSS | 0.11%, 0.16% | \- | 0.11%, 0.14% | 0.115%, 0.153% | 0.118%, 0.133% |
| clock slew at typical, registers | 144.4 ps | \- | 101.4 ps (140.0 ps at slow) | 81.8 ps | 123.5 ps |
| LVS, routing, antennas | pass | \- | pass | pass; electrical fails at three SRAM pins | pass; electrical passes |
| DRC | pass | \- | not run | not run | pass |
| views and their check | pass | \- | not run | pass (0.1.4 models) | written; check fails on one port by 0.00001 ns |

## Test command

```
bash .ci/run
```

`.ci/run` installs what it uses and runs: the model's unit tests, the adaptation check, the mutant proofs, the exhaustive check of the Volterra squares and the proof of its merged saturation, a check that the committed cases are current, `signoff run signoff/spey_dfe.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check. It took 26 minutes on 15 cores, beside run 44's sign-off and own checks, on `feb7785` (10 passed, 0 failed).

## Tools the project needs

- `signoff` (version 1.6d), the project's sign-off: only its verdict SIGNOFF PASS signs the block off.
- OpenROAD-flow-scripts with the ihp-sg13g2 platform (and sky130hd for the reference netlist), OpenROAD and Yosys with `read_slang`.
- Verilator 5 and Icarus Verilog for the own checks' simulations, SymbiYosys with Yices for the mutant proofs, KLayout with its Python module for the picture and the TopMetal2 check.
- Python 3 with numpy and pytest for the model and its tests.

`build/` may be a link to a cache folder; `make` rebuilds every result from committed files.

## Use

```
make cases          # regenerate the test cases from the model (committed)
make bench          # signoff: lock, design and the testbench runs
make place          # ORFS synthesis, floorplan and placement in build/flow
make final          # clock tree, routing, ECO, fill and GDS
make eco            # after a change to the ECO: rerun it on the saved routed database, then fill and GDS
make signoff        # make final, then the whole signoff run and the own checks
make checks         # own checks: floorplan, four-state reset, scan shift, TopMetal2, clocks, sky130 against IHP, IR feed points, placed timing, ring thresholds, centroid update hold
make sky130-ref     # the sky130hd reference netlist and its timing
make sky130-ref-timed  # the same with the mapper given the 11.11 ns period
make area           # cells, flip-flops and area by unit from the synthesized netlists
make prove-mutants  # proofs of the two surviving control mutants (SymbiYosys)
make check-squares  # the Volterra magnitude's folded squares against the exact sum for all 2^24 inputs (Verilator)
make prove-scale    # the Volterra Q cube's merged addition and saturation against the separate ones (SymbiYosys, z3)
make check-thresholds  # ring thresholds on RTL against the model for every payload MODCOD
make check-update-hold  # five bench tests on the RTL with assertions: z holds through every cycle that writes a centroid update (the SDC's multicycle path)
make outline        # DIE_AREA and CORE_AREA that the floorplan's scan netlist asks for at 53% and 1.6:1
make miter          # volterra, dfe_terms, ffe, centroid_store, lms, carrier_port and step_control beside their release f9e9d22 on random stimulus, every output compared each cycle
make adder-cost     # one 16-bit carry-save word through the flow's own synthesis: cells per full adder
make picture        # render the final GDS to a PNG
```

### Hand-off views

```
make views          # after make signoff: build/views
```

`make views` writes, from the final database: the GDS (`spey_dfe.gds`, checked to hold no TopMetal2 shape), the netlist with and without supply pins, SPEF for the slow, typical and fast corners, the SDC of `func` and `shift` as the top reads them, a LEF abstract with each pin's antenna area, and Liberty timing models for `func` at slow, typical and fast and `shift` at slow and fast, each written in an OpenROAD session with only its own corner loaded. `write_timing_model` gives the arcs; `flow/views.tcl` then measures each one again with the SDC's derates and port driver and writes a max and a min library, which the top reads with `read_liberty -max` and `-min`. `scripts/check_views.py` then checks that the LEF's pins equal the netlist's ports and carry their antenna areas, that the LEF's size equals the die, and that no model reads any port better than the flat block under the block's own port budgets, and by no more than 0.01 ns worse (`doc/integration.rst`). The integration notes (`doc/integration.rst`) give the outline, pins, clock insertion delays, straps and feed points, what the top must provide, scan, power and the sky130 reference.

## Closed and open

Closed:

- Sign-off of release 2.0: SIGNOFF PASS on run 28, one clean `make signoff` of `c724cd9`, with every own check passing, the views check and the release run. Release 1.2 passed on run 22 with its release runs (releases 1.2 and 1.3), run 21 and run 18 passed too, and runs 18 and 17 gave releases 1.1 and 1.0.
- Repeatable closure: two clean builds of `c724cd9` (runs 28 and 29) gave the same databases and GDS, and equal run 27's, so a rebuild of release 2.0's commit gives its released database (`runs/28_clean_signoff.rst`). The cause of the earlier runs' parting, guide members ordered by memory address, was fixed in `45ca171` (`runs/23_repeatable_placement.rst`).
- The outline is fixed in `flow/config.mk` (`DIE_AREA`, `CORE_AREA`), and the floorplan check holds the scan netlist to 53% in it. Release 1.2's outline kept pins, macro positions and straps the same in runs 13, 17, 18 and 22; release 2.0's was derived by `make outline` from run 25's scan netlist, and the integration notes give both.
- The thin paths of run 13 were fixed where they arose: cells placed inside a guide join it before legalization (the loop's wire load), the SRAM enable gates are guided into the capture strips, the reset release trees are rebuilt after the clock tree, and the ECO puts delay cells on the last hold misses (`runs/15_guides_and_reset_tree.rst`, `runs/17_clean_pass.rst`).
- Verification: tests for five mutant survivors of run 13, proofs for the other two, and the adaptation bound from eight seeds (`doc/design_review.rst`).
- Release 2.0's area work: the specification's product schedule and its review (`doc/design_review.rst`), the changed units with the locked bench, unit miters against release 1.2's units (`make miter`), an exhaustive check of the folded squares, a proof of the merged saturation and a threshold check against the model; `make outline` derives the new outline.
- The ECO reads hold as sign-off does, one corner a session with the SDC sourced on the extracted layout, so that the port budgets count from the same reference register; it found run 19's miss on run 19's database, and `make eco` on that database then passed every timing group (run 20).
- Hand-off views and the integration notes. The timing models carry the block's OCV, driver and load as the flat block sees them, and the views check fails wherever a model reads a port better than the flat block; release 1.2's models failed it (`runs/release_1.3.rst`).
- The kit's own standard-cell views (Liberty revision 0.1.4) at every corner in synthesis, every flow stage, the ECO, the views, the own checks and sign-off, and the kit's technology LEF in the flow (`doc/spec.rst`, Standard-cell library); the tools' logs of run 34 name the files (`runs/30_kit_library.rst`).
- Run 28's worst path, from the step controller's state decode into the centroid store's row select, is gone: `full_read` and `full_real` are registered one count ahead (`22b8604`).
- `make check-placed-timing` reads the flow's Liberty, and its limit (-0.26 ns) is derived from run 34's tree and sign-off readings (`doc/spec.rst`, Timing repair); `make check-clocks` reads every corner and mode on the final layout, where run 34's register clock pins stay within 150 ps at slow (140.0 ps), typical and fast.
- Run 34's worst path, the decode of the decision into the tap-two select, is gone: the select is driven from registered one-hot codes (`ba0fbbd`), and the centroid update's paths from `z` have their two cycles (`0d3effc`, `doc/spec.rst`, Centroid update).
- The full adder's cost is measured (`make adder-cost`) and the floor of the function corrected to about 50,000 cells (`doc/spec.rst`).
- Sign-off of `main` on the kit's 0.1.4 library: SIGNOFF PASS on run 44, a clean `make signoff` of `feb7785` (setup +0.005 ns at slow, hold +0.035 ns at fast), as on run 43, after run 41's sign-off missed setup by 0.241 ns. A clean build runs the ECO in a session of its own on the saved routed database, as `make eco` does; run 45, a clean build of `6e98a98` that ran the ECO in the routing session from the same routed database, read -0.0118 ns at slow after its ECO in the sessions that read as sign-off does (run 45 was not signed off; `runs/44_eco_session.rst`). The ECO now works in rounds, each judged on a new extraction, and buffers weak single-size drivers on paths under its margin (`763516f`, `1241c54`); the SRAM pins stay within the macros' slew and load limits (`ca384e1`); the two-cycle update paths keep their registers through the scan swap (`ca384e1`).
- FRAME's frame number, pending bit and applied field change at the one edge that copies the settings, and the three-ring slicer follows the specification for every pair of thresholds (`cf7ba23`, bench tests `frame_register` and `slicer_rings`). `scan_en` is timed in `shift` with its 10 ns budget (+21.363 ns at slow on run 43), `test_mode` is held at its scan value there, and the resets in `shift` have input delays against their clocks in place of the old exceptions; the `shift` models carry the `scan_en` arcs, and the views check compares them.

Open:

- Release 2.1 is not cut. `main`'s layout passes sign-off from a clean build (run 44), but the release run (`signoff run --release`) and a second clean build of `main` have not been run. Run 45, a clean build of `6e98a98` beside run 44, gave the same databases up to the ECO, and its own ECO then differed (`runs/44_eco_session.rst`).
- `make views` on run 43 (not run on run 44) fails its check on one port: `scan_in[2]` in `shift` at fast reads 29.161757 ns of setup slack in the model and 29.161747 ns flat, 0.00001 ns better in the model, where the check allows nothing. It is the timer's rounding (release 2.0's models read at most 0.000019 ns worse than flat), and it stays a listed miss. Every other port and arc passes, `scan_en` and the resets in `shift` among them (`runs/40_frame_slicer_shift.rst`).
- `make check-placed-timing` fails on run 44's tree: -0.453 ns (TNS -33.09 ns) against its -0.26 ns limit, as on run 41's, and -0.381 ns on run 40's (`runs/40_frame_slicer_shift.rst`). It stands in `signoff/pending`. The limit was derived from run 34; the ECO rounds now make up the difference after routing.
- `planned_cells` (signoff/pending): 65,903 cells without buffers and ties in the synthesis of `main`'s RTL on the kit's 0.1.4 Liberty (run 41, `make area`; run 38: 66,026; run 31: 66,119; release 2.0: 66,113; release 1.2: 81,327) against the requirement's about 32,000; the locked limit says 64,000. Sharing the product trees over the two cycles of a step, trimming widths and registers, and folded squarers and serial thresholds saved 15,214 cells from release 1.2; the FFE's tap-coded trees (2,406 more) missed placed timing and were withdrawn. `ffe`, `dfe_terms`, `dfe_loop` and `volterra` hold the count up. The specification's earlier figure of about 12 cells per full adder was measured again: the flow's synthesis maps one to 11.7 cells (`make adder-cost`), but that is ORFS's abc script, not the library, since abc's `&nf` and `map -a` mappers take 6. With `&nf` the whole block synthesizes to 50,141 cells (run 32), which the specification now takes as the floor of this function on SG13G2; that netlist placed 0.75 ns worse than the flow's and would leave the fixed outline below its 53% starting utilization, so the flow keeps its mapper. About 32,000 needs a smaller function.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | `spec.rst` (specification with floorplan and clocking), `interface.rst` (ports, registers, collisions, resets), `design_review.rst`, `integration.rst` (hand-off notes) |
| `rtl/` | SystemVerilog, one module per file; `rtl/ihp` and `rtl/sky130` hold the only kit-specific wrappers |
| `model/` | bit-exact reference model, channel generator, case generator, adaptation check |
| `tb/`, `tests/` | self-checking testbench, generated cases, model unit tests, harnesses of the own checks |
| `constraints/` | SDC for `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and hooks: floorplan, pins, guides, power grid, scan, clock and reset trees, routing, ECO, views |
| `scripts/` | own checks, the floorplan check, the pin and strap table generator |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table (`runs.rst`), run records, `signoff.csv`, layout pictures |

## Known weaknesses

- The shared trees take their inputs at fixed edges: `dfe_terms` relies on `cu` and `b1` being written only at the end of cycle B, `lms` on the taps being written there, and the threshold squarer on the refresh reading entry p at count 2p. The unit miters drive exactly that timing, so a later change that moves one of these edges is caught only by the bench or by a miter with new stimulus.
- Mutant survivor 15 of the run 24 draw (no reset on `carrier_port`'s `pe_step`) is called harmless from reading the RTL, without a proof.
- Release 2.0 was signed off on the platform folder's Liberty (revision 0.1.3). The kit's own copy (revision 0.1.4) gives each input pin a capacitance range of about 9% either side of its nominal value, and timed with it and sign-off's slow extraction in a session of our own, release 2.0's final layout misses setup at slow by 0.036 ns at one endpoint of the decision loop (TNS -0.04 ns) and keeps 0.014 ns of hold at fast, where sign-off read +0.212 and +0.055 ns (`runs/28_clean_signoff.rst`). A top that times release 2.0 with the kit's 0.1.4 cells should expect those figures. `main` reads 0.1.4 everywhere, and its layout passes sign-off on it (run 43).
- The centroid entries are clocked later by a fixed chain of buffers per gate, three in release 2.0 and four on `main`, chosen from measured slacks (run 26 on 0.1.3; runs 28, 31, 34 and 37 on 0.1.4) and not measured again in each run; run 38's final layout read -0.209 ns into the entries (from `rd`) and 0.121 ns out of them with four. On run 41's final layout the worst paths at sign-off ran out of the entries into the tap-two rows (-0.241 ns), through the select gates that run 43's ECO buffered. A change that moves the entries' paths or their hold must look at it (`scripts/entry_clocks.tcl`).
- The ECO's sizing reads its own result better than it is, because the resizer drops the extracted wires of each net that it changes. Each round is judged on a new extraction instead, and the pass after the last round only reports, so a miss left after four rounds reaches sign-off without stopping the flow. The rounds are judged by the ECO session's own setup reading on the flow's saved SDC, not by the per-mode sessions that read as sign-off does: in run 45's fourth round the session read +0.051 ns, over the 0.05 ns margin, so that round made no setup repair, while the per-mode sessions read -0.0095 ns, and -0.0118 ns after it. Run 44's setup margin at sign-off is 5 ps. The weak-driver rule (a slew over 0.4 ns into more than 30 fF) was set from run 41's paths (`flow/eco.tcl`, `runs/40_frame_slicer_shift.rst`).
- The multicycle path from `z` into the centroid entries rests on `eq_core`'s assertion, which `make check-update-hold` checks in five bench tests on the RTL. The sign-off bench builds without assertions, and the netlists are not checked against it; a change to the step enables must run that check.
- Mutant 101 (`step_control`, `frame_kind` loaded in every state but `S_SET`) shows the new frame's kind one or two cycles early. The proof shows that every other output is unchanged and that the enables under which the kind is used are off while it differs; that `dfe_loop` and `centroid_store` use it only under those enables rests on reading the RTL. With `scan_en` high the step clock runs, so in scan the loop's registers would load such a decision.
- `make miter-centroid-store` and `make miter-step-control` fail since `cf7ba23`, by the intended changes alone: the threshold unit's T1 where T0 lies above it, and `fc_pulse` one cycle earlier (first mismatching cycles 1151 and 8 in 250,000, seed 1). The miters compare with release `f9e9d22`'s units, so they no longer cover `centroid_store` and `step_control`; the bench and `make check-thresholds` still do.
- `frame_register` tries each offset of a ring write or read against the frame change once, with one phase of `ring_clk` against `clk`; an edge within about 60 ps of a `clk` edge moves the `clk` side's latency by a cycle, so one point of a sweep can be missed without a report. It sweeps only frame changes that the MODCOD starts, and it runs without random stalls. The bench has room for twelve runs, so `frame_register` and `slicer_rings` run as second tests inside the `short_frames` and `carrier` runs (`+then=`), each from its own reset.
- The I and Q halves of the filters, the Volterra section and the centroid update are written out once per component, with the same saturation code in several modules. Folding them into shared functions waits for the next RTL change with a bench run.
- The check of the odd-payload pad, the reset race on the SRAM pins and the scan path rest on the RTL bench; the race itself is not visible in zero-delay simulation.
- Clean runs up to `1a25758` are not bit-reproducible: they part at detailed placement, because the hooks ordered guide members by their handles' memory addresses, so a rebuild of release 1.2's commit lands a few tens of picoseconds either side of its released figures. From `45ca171` the flow repeats (runs 23, 28 and 29).
- Hold at the scan inputs depends on how late the first flop of a chain is clocked against the register that the port budgets count from. The flow's stages after the tree keep the reference register that was picked on the tree's estimated wires, while sign-off picks it again on the final layout; run 19's ECO read its failing path 0.052 ns better than sign-off for that reason. The ECO now also lists hold misses in sessions that read as sign-off does (`flow/eco_hold.tcl`, `runs/20_eco_signoff_hold.rst`). The stages before the ECO still time the ports against the saved register.
- `main`'s layout meets setup at sign-off by 0.005 ns and hold by 0.035 ns (run 43; release 2.0: 0.212 and 0.055 ns), so a change to `dfe_terms`, the centroid entries, the loop or the flow can reopen either.
- Running three sign-off runs side by side on this 48 GB machine ran it out of memory (run 17); one at a time, or two, fit.
- The flow's `do-finish` step, used when a run restarts from a saved stage, writes no GDS; `make final` does (run 12).
- The timing models' clock-to-output tables are measured at the SDC's 15 fF only and follow the nominal table's derated slope at other loads, which the views check does not test; their scalar setup and hold arcs hold for input edges as the SDC's driver gives them (`runs/release_1.3.rst`).
