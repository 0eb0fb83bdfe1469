# Spey-DFE

Spey-DFE is the decision-feedback equalizer of a 32APSK satellite ground-terminal demodulator, implemented on IHP SG13G2 as one flat hardened block, `spey_dfe`, with six SRAM macros. It takes T/2 samples from timing recovery, holds each frame's payload in a 512-sample delay line until frame sync returns its MODCOD, and equalizes it with a 6-tap T/2 feedforward filter, a third-order Volterra section, a ring-aware slicer and a three-tap decision-feedback filter on tracked centroids, with LMS adaptation. Soft symbols leave at one per two cycles of the 140 MHz clock (70 Mbaud). The same RTL, with sky130 wrappers, is synthesized for sky130hd at 90 MHz as the reference of the shipping part.

![layout](runs/route_trial.png)

The picture is the route trial (run 03) on the first placement: delay-line banks west, centroid banks east, pins facing the logic band.

**Status: not signed off.** The RTL and the testbench are complete and bit-exact against the model; the block is placed but not yet closed: after the clock tree and global route setup still misses by 1.63 ns at the slow corner (run 04), so detailed routing of the current RTL has not been started. The back-end scripts reach a routed GDS on the earlier placement (run 03). Every open item stands in `signoff/pending`. RTL freeze is not declared.

## Targets and results

Figures come from the runs named; their records are in `runs/`. Measured means measured in that run, and a dash means not measured yet.

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | 2.0 cycles per symbol at most | 2.000 (`FIGURE cycles_per_symbol`, worst frame); 2.28 over the whole run with headers | bench `+test=workload` (`c267f9a`) |
| bench against the model | every symbol bit-exact | 12 runs, 16 of 16 items | bench (`c267f9a`) |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass; 2 and 5 survivors | signoff `--only coverage,mutants` (`c267f9a`) |
| main clock | 140 MHz (7.14 ns) at slow, 1.08 V, 125 C, 5% OCV | WNS -5.59 ns after placement, -2.97 ns after the tree (func SDC), -1.63 ns after global route (flow SDC) | 04 (`f99fc50`) |
| hold | at the fast corner | -0.005 ns after global route and repair | 04 |
| register-ring clock | 20 MHz, asynchronous | ring paths positive after the tree; the ring-to-register-file crossing -1.17 ns against its 7.14 ns bound | 04 |
| uncertainty, port budgets, drivers, loads | 0.2/0.05 ns; the port table | SDC held to the limits (early sign-off: lock, sdc, constrained, exceptions pass); `cr_phase_err` misses its 4.65 ns output budget by 2.7 ns after the tree | early on runs 02 and 04 |
| cells | about 32,000 | 81,964 without buffers and ties (86,559 with them) at `FFE_TAPS` = 6 | 04 |
| floorplan | about 1.6:1 at 53% starting utilization | core 2159.04 x 1349.46 um (1.600) at 53.0%; pin sides, macro orientation, 40 um channels, keep-outs, nine scan chains pass | 04, `make check-floorplan` |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | held at placement; global route with 0 overflow (run 04); route trial routed with 0 router markers (run 03) | 03 (`523a236`), 04 |
| antennas | none | 36 nets over the ratio on the route trial | 03 |
| static IR drop | 3% per rail | - | - |
| sky130 reference against IHP | bit-identical on the workload | equal on the RTL and on the synthesized netlists of the run-01 RTL (6,400 symbols) | `make check-ref` (`7f0db69` RTL) |
| sky130 reference | synthesized at 90 MHz | 47,168 cells without buffers and ties, 453,859 um2 of logic plus 6 SRAMs, setup slack -216 ns (unbuffered netlist) | `make sky130-ref` (`7f0db69` RTL) |
| kit-specific RTL | only in memory and clock-gate wrappers | `rtl/ihp` and `rtl/sky130` only | - |

There is one level, so flat timing across a hierarchy does not apply.

The sky130 reference figures are from the RTL before pipelining and are not yet redone. Its slack rests on the SRAM's typical view with a 10% derate, so SRAM paths there are estimates.

## Use

```
make cases          # regenerate the test cases from the model (committed)
make bench          # signoff: lock, design and the twelve testbench runs
make place          # ORFS synthesis, floorplan and placement in build/flow
make final          # clock tree, routing, fill and GDS
make views          # hand-off views in build/views
make signoff        # everything from a clean checkout, then signoff and the own checks
make checks         # own checks: four-state reset, scan shift, TopMetal2, clocks, sky130 against IHP
```

The test command, which `.ci/run` calls, is `bash .ci/run`: model unit tests, a check that the committed cases are current, `signoff run signoff/spey_dfe.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check.

The project needs the installed `signoff` command (version 1.6d), OpenROAD-flow-scripts with the ihp-sg13g2 and sky130hd platforms, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module and Python 3 with numpy and pytest. `build/` may be a link to a cache folder; `make` rebuilds every result from committed files.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | `spec.rst` (specification with floorplan and clocking), `interface.rst` (ports, registers, collisions, resets), `design_review.rst`, `integration.rst` |
| `rtl/` | SystemVerilog, one module per file; `rtl/ihp` and `rtl/sky130` hold the only kit-specific wrappers |
| `model/` | bit-exact reference model, channel generator, case generator, adaptation check |
| `tb/`, `tests/` | self-checking testbench, generated cases, model unit tests, harnesses of the own checks |
| `constraints/` | SDC for `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and hooks: floorplan, pins, regions, power grid, scan, clock tree, routing, views |
| `scripts/` | own checks and the floorplan check |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, layout picture |

## Known weaknesses

- Mutants that survive the bench (run on `c267f9a`): a Booth digit of one T2 product that the adapted taps never reach (`spey_dfe_pkg.sv`, in `dfe_terms`), a write-back row pick in `centroid_store`, the pad-word address in `ingress` (the core forces the pad sample to zero, so the word is never read), the header case of `ingress`'s write decision, two conditions in `step_control`'s frame-change state machine and a table clear in `header_wait`. An earlier survivor, the sign bit of working centroid 28, is answered by a positive centroid written to that point in `mixed`.
- The RTL repeats I and Q datapaths and some saturation code across modules (`duplicates` lists them); folding them into shared functions waits for the next RTL change with a bench run.
- The check of the odd-payload pad, the reset race on the SRAM pins and the scan path rest on the RTL bench; the race itself is not visible in zero-delay simulation.
- `check_adaptation` bounds the raw 32APSK symbol error rate at 16 dB at 0.22; the model gives 0.133.
