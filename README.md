# Spey-DFE

Spey-DFE is the decision-feedback equalizer of a 32APSK satellite ground-terminal demodulator, implemented on IHP SG13G2 as one flat hardened block, `spey_dfe`, with six SRAM macros. It takes T/2 samples from timing recovery, holds each frame's payload in a 512-sample delay line until frame sync returns its MODCOD, and equalizes it with a 6-tap T/2 feedforward filter, a third-order Volterra section, a ring-aware slicer and a three-tap decision-feedback filter on tracked centroids, with LMS adaptation. Soft symbols leave at one per two cycles of the 140 MHz clock (70 Mbaud). The same RTL, with sky130 wrappers, is synthesized for sky130hd at 90 MHz as the reference of the shipping part.

![layout](runs/run07_routed.png)

The picture is the routed block of run 07: delay-line banks west, centroid banks east, pins facing the logic band, the loop square in the east half.

**Status: not signed off.** Run 07 is the first full pass: `make signoff` built the block from synthesis to GDS and ran the whole sign-off and the own checks on it (figures below are from that run, RTL `ad0e1e6`, flow `f67e81b`). Function, equivalence, crossings, layout, DRC, LVS, antennas, power and clocks pass. Setup misses by 9.15 ns at the slow corner and 2.24 ns at typical, hold by up to 72 ps, and the SRAM pins of one centroid bank break the macro's transition and load limits. Every miss stands in `signoff/pending` and below.

**RTL freeze** is declared at commit `ad0e1e6`, the RTL of run 07. From here an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures come from the runs named; their records are in `runs/`. Measured means measured in that run, and a dash means not measured.

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | 2.0 cycles per symbol at most | 2.000 (`FIGURE cycles_per_symbol`, worst frame); 2.28 over the whole run with headers | 07 bench (`ad0e1e6`) |
| bench against the model | every symbol bit-exact | 12 runs, 16 of 16 items, on the RTL; gatesim passes on the synthesized and final netlists | 07 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass; 2 and 5 survivors | signoff `--only coverage,mutants` on `ad0e1e6` RTL |
| main clock | 140 MHz (7.14 ns) at slow, 1.08 V, 125 C, 5% OCV | setup WNS -9.15 ns (1,425 of 14,898 endpoints, TNS -1,544 ns); -2.24 ns at typical; met at fast | 07 |
| hold | at every corner | -0.055 ns slow, -0.058 ns typical, -0.072 ns fast (10 to 29 endpoints) | 07 |
| register-ring clock | 20 MHz, asynchronous | ring paths met; crossings check passes with the listed schemes | 07 |
| uncertainty, port budgets, drivers, loads | 0.2/0.05 ns; the port table | sdc, constrained and exceptions pass | 07 |
| clock tree | within the kit's fanout of 8, propagated, port registers near the mean arrival | clocks passes; `make check-clocks` passes | 07 |
| cells | about 32,000 | 81,335 without buffers and ties at `FFE_TAPS` = 6 | 07 |
| floorplan | about 1.6:1 at 53% starting utilization | 53% at 1.6:1 from the scan netlist; die 3.010 mm2; 62% used after finishing | 07 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | 0 router markers; `make check-tm2` passes | 07 |
| antennas | none | 0 (26 nets mended in one round after detailed routing) | 07 |
| DRC, LVS | clean | both pass (SRAMs as the kit's black boxes; density not checked) | 07 |
| power | on the workload | 97.6 mW at 7.14 ns, typical corner | 07 |
| static IR drop | 3% per rail | VDD 0.24% (2.86 mV), VSS 0.11%, fed at 774 points where the chip's TopMetal2 straps cross (doc/integration.rst) | 07, `power,ir` rerun with the feed points of its own database |
| electrical | Liberty and SDC limits | `u_ct_bank2` `A_REN` 1.248 ns against 0.595 ns, `A_DOUT` 128 fF against 64 fF; 15 transition and 13 load pins over at slow | 07 |
| sky130 reference against IHP | bit-identical on the workload | fails: the sky130 synthesized netlist differs from symbol 11; the IHP final netlist equals the model | `make check-ref`, 07 |
| sky130 reference | synthesized at 90 MHz | 60,344 cells without buffers and ties, 560,575 um2 of logic plus 6 SRAMs; setup slack -322 ns on the unbuffered netlist | `make sky130-ref` (`ad0e1e6` RTL) |
| kit-specific RTL | only in memory and clock-gate wrappers | `rtl/ihp` and `rtl/sky130` only | - |

There is one level, so flat timing across a hierarchy does not apply.

The sky130 slack rests on the SRAM's typical view with a 10% derate and on a netlist without buffering, so it says little about the reference part.

## Use

```
make cases          # regenerate the test cases from the model (committed)
make bench          # signoff: lock, design and the twelve testbench runs
make place          # ORFS synthesis, floorplan and placement in build/flow
make final          # clock tree, routing, fill and GDS
make views          # hand-off views in build/views
make signoff        # everything from a clean checkout, then signoff and the own checks
make checks         # own checks: four-state reset, scan shift, TopMetal2, clocks, sky130 against IHP, IR feed points
make feed-points    # write the IR feed points of the final database (build/checks/feed.toml)
make picture        # render the final GDS to runs/run07_routed.png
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

- Mutants that survive the bench (run on the `ad0e1e6` RTL): a Booth digit of one T2 product that the adapted taps never reach (`spey_dfe_pkg.sv`, in `dfe_terms`), a write-back row pick in `centroid_store`, the pad-word address in `ingress` (the core forces the pad sample to zero, so the word is never read), the header case of `ingress`'s write decision, two conditions in `step_control`'s frame-change state machine and a table clear in `header_wait`. An earlier survivor, the sign bit of working centroid 28, is answered by a positive centroid written to that point in `mixed`.
- The RTL repeats I and Q datapaths and some saturation code across modules (`duplicates` lists them); folding them into shared functions waits for the next RTL change with a bench run.
- The check of the odd-payload pad, the reset race on the SRAM pins and the scan path rest on the RTL bench; the race itself is not visible in zero-delay simulation.
- The `rtl` check reports that 2 of 7,555 registers (`u_ring_sync.apply_q`, `u_ring_sync.pending_q`) differ from the RTL, while gatesim and the bench pass on both netlists. The cause is not found.
- The sky130 reference netlist of this RTL differs from the model on the workload from symbol 11, while the IHP final netlist equals it. The cause, the sky130 synthesis or its unit-delay simulation at the gated clocks, is not found.
- There is no timing repair after global route (run 07), so drivers are not sized for the routed wires; `runs/07_first_full_pass.rst` gives the plan.
- `check_adaptation` bounds the raw 32APSK symbol error rate at 16 dB at 0.22; the model gives 0.133.
