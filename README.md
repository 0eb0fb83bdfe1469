# Spey-DFE

Spey-DFE is the decision-feedback equalizer of a 32APSK satellite ground-terminal demodulator, implemented on IHP SG13G2 as one flat hardened block, `spey_dfe`, with six SRAM macros. It takes T/2 samples from timing recovery, holds each frame's payload in a 512-sample delay line until frame sync returns its MODCOD, and equalizes it with a 6-tap T/2 feedforward filter, a third-order Volterra section, a ring-aware slicer and a three-tap decision-feedback filter on tracked centroids, with LMS adaptation. Soft symbols leave at one per two cycles of the 140 MHz clock (70 Mbaud). The same RTL, with sky130 wrappers, is synthesized for sky130hd at 90 MHz as the reference of the shipping part.

<img src="runs/run18_routed.png" alt="routed block" width="480">

The picture is the GDS of run 18 (`make picture`): the delay-line SRAMs in the west corners, the centroid SRAMs along the north and south edges of the east half, each with its pins facing the logic, and the loop square in the east half.

**Status: signed off.** Run 18 is one uninterrupted `make signoff SIGNOFF_FLAGS=--record` of commit `34d7d97` from a fresh clone with `build/` linked to an empty folder: synthesis to GDS at the pinned 6 threads, the whole sign-off run, which gave SIGNOFF PASS (28 groups pass, DRC, LVS, antennas, routing, IR drop, power, electrical, slack, rtl, equiv, gatesim, crossings, clocks, mutants and coverage among them; lock, frozen, rebuilt, levels, faults and record do not apply), and every own check, all passing, with exit status 0. Setup meets the slow corner by 0.017 ns and hold the fast corner by 0.031 ns. Run 19, the same command side by side, missed hold by 0.006 ns on one scan input path and is recorded as a failed sample (`runs/18_clean_signoff.rst`). `make views` on run 18's database wrote every view and passed its check.

**Release 1.1** is run 18's database, built from commit `34d7d97`: `signoff run signoff/spey_dfe.toml --release` on it gave SIGNOFF PASS with 29 groups passing, record among them, in 25 minutes (`runs/release_1.1.rst`); its views come from the views script of `296e90e`. Release 1.0, the database of run 17 (`636ea20`), stays recorded in `runs/release_1.0.rst`. The commits from `34d7d97` to the release change only the views script and its check, the documents and the records, none of them an input of `make signoff`. The figures in this README come from run 18 unless a row names another run. One row stands in `signoff/pending`: the cell count, whose locked limit misstates the requirement.

**RTL freeze** is declared at commit `ad0e1e6`, the RTL of run 07. From there an RTL change needs a reason from a report, a review or a failing test, named in its commit. One such change followed: `1ca48d8` decodes the frame-change pulse from the state (the rtl check of run 07). The RTL has not changed since.

## Targets and results

Figures come from the runs named; their records are in `runs/`. Run 18 is commit `34d7d97`, run 17 commit `636ea20`, both with RTL `1ca48d8`.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2.0 cycles per symbol at most | 2.000 (`FIGURE cycles_per_symbol`, worst frame); goal `bench_cycles_per_symbol` met | 18 |
| bench against the model | every symbol bit-exact | 12 runs, 16 of 16 items, on the RTL; gatesim passes on the synthesized and final netlists from three random starts and all ones | 18 |
| coverage | 90% of lines and branches | 97.3% of lines, 94.0% of branches | 18 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 18 of 20; the two survivors are proved harmless by `make prove-mutants` (101 in part, see below) | 18 |
| main clock | 140 MHz (7.14 ns) at slow, 1.08 V, 125 C, 5% OCV | setup WNS +0.017 ns at slow (centroid store threshold select); +1.112 ns at typical, +1.526 ns at fast; `shift` met | 18 |
| hold | at every corner | worst +0.031 ns at fast (scan input of chain 6); recovery +3.475 ns at slow, removal +0.463 ns at fast | 18 |
| placed timing | WNS no worse than -0.36 ns at slow | -0.206 ns (TNS -4.56 ns) after the tree with the slow corner's wires, `make check-placed-timing` | 18 |
| register-ring clock | 20 MHz, asynchronous | ring paths met; crossings check passes with the listed schemes | 18 |
| uncertainty, port budgets, drivers, loads | 0.2/0.05 ns; the port table | sdc, constrained and exceptions pass; port skew 0.306 ns at slow (at most 0.5) | 18 |
| clock tree | within the kit's fanout of 8, propagated | clocks passes; insertion 2.667 ns at slow; `make check-clocks` passes | 18 |
| cells | about 32,000 | 81,327 without buffers and ties at `FFE_TAPS` = 6, the same synthesis in runs 17 and 18 (pending row `planned_cells`; the locked limit of 64,000 misstates the requirement, sign-off's bar is 96,000) | 18 |
| floorplan | about 1.6:1 at 53% starting utilization, fixed outline | 53.1% at 1.601:1 from the scan netlist in the fixed core; die 3.0096 mm2 (goal at most 3.03 mm2 met); 61.6% used after finishing | 18 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | 0 router markers, 4.44 m of wire, no global-route overflow; `make check-tm2` passes | 18 |
| antennas | none | 0 (11 nets mended with 12 diodes in one round after detailed routing) | 18 |
| DRC, LVS | clean | both pass, DRC with the extra rule decks in 11,117 s (SRAMs as the kit's black boxes; density not checked) | 18 |
| power | on the workload | 92.9 mW at 7.14 ns, typical corner | 18 |
| static IR drop | 3% per rail | VDD 0.14% (1.63 mV), VSS 0.12% (1.48 mV), fed at 774 points where the chip's TopMetal2 straps cross (`doc/integration.rst`) | 18 |
| electrical | Liberty and SDC limits | pass, every mode and corner | 18 |
| hand-off views | GDS, netlists, SPEF, SDC, LEF, Liberty | all written by `make views`; its check passes at every mode and corner, model minus flat setup slack +0.005 to +0.173 ns and hold -0.094 to +0.257 ns, every LEF pin with its antenna area | 18 |
| sky130 reference against IHP | bit-identical on the workload | 0 words differ over 6,400 symbols between the sky130 synthesized and IHP final netlists, and both equal the model (`make check-ref`) | 18 |
| sky130 reference | synthesized at 90 MHz | 56,909 cells without buffers and ties, 539,663 um2 of logic plus 6 SRAMs; setup slack -9.96 ns at 11.11 ns at slow on the netlist buffered to the library's limits (SRAM typical view with a 10% derate, no wire model; worst path a 15-adder ripple in the centroid store's threshold square) | `make sky130-ref` (RTL `1ca48d8`) |
| kit-specific RTL | only in memory and clock-gate wrappers | `rtl/ihp` and `rtl/sky130` only | - |

There is one level, so flat timing across a hierarchy does not apply.

## Test command

```
bash .ci/run
```

`.ci/run` installs what it uses and runs: the model's unit tests, the adaptation check, the mutant proofs, a check that the committed cases are current, `signoff run signoff/spey_dfe.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check. It takes about 20 minutes on 15 cores.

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
make signoff        # make final, then the whole signoff run and the own checks
make checks         # own checks: floorplan, four-state reset, scan shift, TopMetal2, clocks, sky130 against IHP, IR feed points, placed timing
make sky130-ref     # the sky130hd reference netlist and its timing
make prove-mutants  # proofs of the two surviving control mutants (SymbiYosys)
make picture        # render the final GDS to a PNG
```

### Hand-off views

```
make views          # after make signoff: build/views
```

`make views` writes, from the final database: the GDS (`spey_dfe.gds`, checked to hold no TopMetal2 shape), the netlist with and without supply pins, SPEF for the slow, typical and fast corners, the SDC of `func` and `shift` as the top reads them, a LEF abstract with each pin's antenna area, and Liberty timing models for `func` at slow, typical and fast and `shift` at slow and fast, each written in an OpenROAD session with only its own corner loaded. `scripts/check_views.py` then checks that the LEF's pins equal the netlist's ports and carry their antenna areas, that the LEF's size equals the die, and that the port slacks of each model under the block's own port budgets match sign-off's within the tolerance in `doc/integration.rst`. The integration notes (`doc/integration.rst`) give the outline, pins, clock insertion delays, straps and feed points, what the top must provide, scan, power and the sky130 reference.

## Closed and open

Closed:

- Sign-off: SIGNOFF PASS from one uninterrupted clean `make signoff` (run 18), with every own check passing, and its release run (release 1.1). Run 17 passed too, with its sign-off rerun alone after a memory stop, and gave release 1.0.
- The outline is fixed in `flow/config.mk` (`DIE_AREA`, `CORE_AREA`), and the floorplan check holds the scan netlist to 53% in it; pins, macro positions and straps are the same in runs 13, 17 and 18.
- The thin paths of run 13 were fixed where they arose: cells placed inside a guide join it before legalization (the loop's wire load), the SRAM enable gates are guided into the capture strips, the reset release trees are rebuilt after the clock tree, and the ECO puts delay cells on the last hold misses (`runs/15_guides_and_reset_tree.rst`, `runs/17_clean_pass.rst`).
- Verification: tests for five mutant survivors of run 13, proofs for the other two, and the adaptation bound from eight seeds (`doc/design_review.rst`).
- Hand-off views and the integration notes. The views check passes once each setup arc across the two clocks is written with the capturing clock ideal, as the SDC's `set_max_delay -ignore_clock_latency` times it.

Open:

- `planned_cells` (signoff/pending): 81,327 cells without buffers and ties against the requirement's about 32,000; the locked limit says 64,000. No tap count reaches the requirement's figure.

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

- Mutant 101 (`step_control`, `frame_kind` loaded in every state but `S_SET`) shows the new frame's kind one or two cycles early. The proof shows that every other output is unchanged and that the enables under which the kind is used are off while it differs; that `dfe_loop` and `centroid_store` use it only under those enables rests on reading the RTL. With `scan_en` high the step clock runs, so in scan the loop's registers would load such a decision.
- The I and Q halves of the filters, the Volterra section and the centroid update are written out once per component, with the same saturation code in several modules. Folding them into shared functions waits for the next RTL change with a bench run.
- The check of the odd-payload pad, the reset race on the SRAM pins and the scan path rest on the RTL bench; the race itself is not visible in zero-delay simulation.
- The flow is not bit-reproducible: two clean runs of the same commit part at global placement. Runs 16 to 19 met setup by 0.045, 0.049, 0.017 and 0.054 ns and hold by 0.015, 0.040, 0.031 and -0.006 ns, so a rebuild can land a few tens of picoseconds either side, and run 19 missed hold (`runs/17_clean_pass.rst`, `runs/18_clean_signoff.rst`).
- Hold at the scan inputs depends on how late the first flop of a chain is clocked against the register that the port budgets count from. The ECO's session loads both corners and read run 19's failing path as met; the cause of that difference was not confirmed.
- Setup and hold margins at sign-off are under 0.035 ns on run 18, so a change to the centroid store, the loop or the flow can reopen them.
- Running three sign-off runs side by side on this 48 GB machine ran it out of memory (run 17); one at a time, or two, fit.
- The flow's `do-finish` step, used when a run restarts from a saved stage, writes no GDS; `make final` does (run 12).
