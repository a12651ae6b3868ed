# Uist-TMC

Uist-TMC is the thermal and trapping memory compensator of one GaN base-station
transmit chain. It takes one complex sample per cycle from the CFR, tracks the
amplifier's thermal and trapping state from the sample power with three
first-order filters, interpolates a complex gain from a 32x32 table held in
eight 256x32 SRAMs, and applies a fifth-order memory polynomial and that gain.
It is one flat block, `uist_tmc`, hardened on ASAP7 at 1.125 GHz (889 ps) and
placed eight times in the radio SoC.

![Routed layout](doc/img/layout.png)

The eight SRAMs stand in one row against the north edge as four A/B pairs;
the data flows from the west edge (input) to the east edge (output).

## Status

- **Signed off:** `signoff run signoff/uist_tmc.toml` gives **SIGNOFF PASS**
  (28 checks passed, none pending) on the layout built from commit `763d23b`.
  Excerpt: [runs/signoff_excerpt.txt](runs/signoff_excerpt.txt); figures:
  [runs/signoff.csv](runs/signoff.csv).
- The project's own checks (`make own`) pass on the same layout.
- **RTL freeze:** declared at commit `763d23b`. The outline is fixed there:
  die 152.064 x 95.040 um (1.600:1), 14,452 um2.
- Figures below come from that run unless a row names another.

## Targets and results

| Target (hand-off sheet) | Limit | Result | Run |
|---|---|---|---|
| Setup, func, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | >= 0 | +70.6 ps | signoff slack |
| Hold, func, SS / TT / FF, 8 ps uncertainty | >= 0 | +33.6 / +19.4 / +12.1 ps | signoff slack |
| Scan shift at 100 MHz (setup / hold at FF) | >= 0 | +5.58 ns / +12.1 ps | signoff slack |
| Clock skew / insertion at SS / clock-pin slew at TT | report / report / 60 ps | 24.0 ps / 179.6 ps / 37.8 ps | signoff clocks |
| Port budgets and port-register skew | as the limits | pass, 15.5 ps | signoff sdc, clocks |
| Scan chains | 24 of at most 400 | 24 of 173 to 174 flops, flush passes | `make own-chains`, `own-flush` |
| Pin edges and orders | the specification's | pass | `make pins-check` |
| Latency, fixed | at most 20 cycles | 16 in every run, spread 0 | bench `latency_cycles` |
| Throughput | 1 sample a cycle | 1000 per mille | bench workload |
| Outline | 1.6:1 at 53% starting utilisation | 1.600:1 at 52.5% (62.3% routed) | floorplan log, signoff placement |
| Signal layers | M1 to M7, M8/M9 free | pass | signoff routing |
| SLVT share | at most 25% of cells | 0.00% | `make own-slvt` |
| Static IR drop, per rail | at most 3% | 0.64% (4.5 mV) | signoff ir |
| Active-set SRAM power, each | at most 2.5 mW | 1.80 mW worst (`u_lut.u_ram_b01`) | `make own-srampower` |
| Shadow-set SRAM power, each | at most 0.3 mW | 0.16 mW worst (`u_lut.u_ram_a01`) | `make own-srampower` |
| Macro power, total | at most 11.2 mW | 2.73 mW | signoff goals |
| Stalled run equals unstalled run | bit-identical | pass (both equal the model) | bench `stalls` seeds 1, 2 |
| Swap under traffic | new gain on the stated beat, no mixing | pass | bench `swap` |
| Size | about 50,000 placed cells (estimate) | 39,077 placed, 29,473 synthesized, `HORNER_STAGES = 2` | signoff placement, size |
| Coverage / mutants | 90% / the bars | 100% lines and branches / 30 of 30, 19 of 20 | signoff coverage, mutants |

## Open items and notes

- Size: `HORNER_STAGES` is at its largest accepted value (2, fifth order) and
  the block places 39,077 cells, below the 50,000 estimate. The planned size is
  corrected to the measured one; the locked `cells` limit is unchanged.
- Starting utilisation is 52.5%, not 53%: with the die exactly 1.6:1 the row
  count moves in steps of 8 rows (2.16 um), and 52.5% is the nearest step.
- SRAM read rate: the worst legal input that the model's search found reads
  one bank position on 556 per mille of cycles (1.81 mW). That is a search
  over noise and periodic patterns, not a proof (Uist-TMC reference model,
  Read-rate search).
- The platform ships no layout of `fakeram7_256x32`, so DRC and LVS take the
  macros as black boxes at their LEF pins.
- One mutant survives (`rtl/uist_tmc.sv:178`, the set bit at S1 inverted). It
  inverts the set at every later stage alike, so it only renames sets A and B;
  no port sequence can show it. It lies within the mutant bars.
- `make test` proves the synthesized netlist equal to the RTL with eqcheck;
  the placed and routed netlists are compared by signoff's `equiv` and `rtl`
  checks in `make signoff`, not in CI. The proof took 28 minutes on 8
  threads.
- signoff's `rtl` check rests 1,233 of 12,896 compare points (inside
  `u_gain`'s multipliers) on 20,000 random cycles rather than a proof.
- `HORNER_STAGES = 1` is checked by unit simulation only; the bench cases are
  generated for the built value 2.
- Flat timing across a hierarchy does not apply: the block has one level.

## Using the repository

- Test command (what CI runs): `make test`. It runs the lock check, the
  model's unit tests, the case-file check, signoff's `lock,design,bench,coverage,mutants`,
  synthesis, floorplan and placement, signoff `--early` on the placed DEF, the
  pin and scan-chain checks, and eqcheck of the synthesized netlist, and ends
  with a line `N passed, N failed`.
- Everything to GDS and the whole sign-off: `make signoff`. Stages, each with
  a checkpoint under `build/uist_tmc/`: `synth`, `floorplan`, `place`, `cts`,
  `route`, `finish`, `eco`, then `views` (LEF, Liberty and SPEF at SS, TT and
  FF, netlist, SDC), `signoff-run` and `own`. A stage reruns when the content
  of its inputs changes.
- Hand-off views: `build/uist_tmc/final/uist_tmc.gds`, `build/uist_tmc/views/`
  (`uist_tmc.lef`, `uist_tmc_ss.lib`, `uist_tmc_ff.lib`, `uist_tmc_tt.lib`,
  `uist_tmc.v` scan netlist, `*.spef`, `uist_tmc.sdc`). Latency: 16 cycles.

## Tools

The project needs these installed tools: `signoff` (the sign-off command),
`gatesyn` (synthesis), `laypnr` (place and route), `poppy` (simulation),
`eqcheck` (equivalence), Verilator, Python 3, make, and the ASAP7 platform
under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`uist_tmc` and `tmc_*`) |
| `tb/` | testbench, the project's SRAM and clock-gate models |
| `model/` | Python reference model, its tests, the case generator and the read-rate search |
| `tests/cases/` | bench stimulus and expected data, generated by `model/gen_cases.py` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per stage |
| `mk/` | make fragments by area |
| `scripts/` | stamps, pin and scan checks, pictures, the project's own checks (`scripts/own/`) |
| `signoff/` | signoff configuration, the locked limits, IR feed points |
| `doc/` | specification, interface, design review, verification plan, model, own checks |
| `runs/` | recorded sign-off figures and report excerpts |
