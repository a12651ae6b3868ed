# Uist-TMC

Uist-TMC is the thermal and trapping memory compensator of one GaN base-station
transmit chain. It takes one complex sample a cycle from the CFR, tracks the
amplifier's thermal and trapping state from the sample power with three
first-order filters, interpolates a complex gain from a 32x32 table held in
eight 256x32 SRAMs, and applies a fifth-order memory polynomial and that gain.
It is one flat block on ASAP7 at 1.125 GHz (889 ps), placed eight times in the
radio SoC, and it comes in the levels below.

| Level | Release | What it is | Release commit |
|---|---|---|---|
| `uist_tmc` | 1.0 | the block | `5b71c0c` |
| `uist_tmc_eco1` | 1.1 | ECO 1 on 1.0's routed database (43 cells): a table write clears only the records of the set it writes | `900a6bc` |
| `uist_tmc_1229` | 1.2 | 1.1's layout at 1.2288 GHz (813.8 ps) with 204 cells swapped to SLVT | `6c95084` |
| `uist_tmc_lp` | 1.3 | 1.1's RTL with 26 register clock gates, laid out anew in 1.1's outline and pins | `5f83183` |
| `uist_tmc_compact` | 1.4 | 1.3's netlist in the SoC's smaller slot, with 20 clusters of spare cells | `a84965a` |
| `uist_tmc_compact_eco2` | 1.5 | ECO 2 on 1.4, metal only on the spares: packet `SWAP_SLOT` (0x03) | `3542f15` |
| `uist_tmc_parity` | 1.6, 1.7, 1.7.1 | 1.5's function with a parity bit on each half of every table word, on eight 256x34 SRAMs in 1.4's slot and pins: output `table_error`, packet `TBL_ERR_CLR` (0x23); 1.6 not signed off (power), 1.7 a new layout with a power recovery after the last repair, signed off; 1.7.1 an ECO on 1.7 that takes the two reset registers off the scan chains, signed off | `28ef75f`, `bfe1ecd`, 1.7.1 below |

![Routed layout of the parity derivative (release 1.7.1), with the spare clusters, the parity registers, the check's gates and the cells that the power recovery resized marked](doc/img/layout_parity.png)

## Targets and results

The grade is judged at 813.8 ps with the port budgets at the sheet's shares of
it. The revision and the later levels add a power goal of at most 19.35 mW,
and the derivatives and ECO 2 take a die of at most 13,000 um2 in place of
the outline.

| Target (hand-off sheet) | Limit | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | 1.7.1 | Check |
|---|---|---|---|---|---|---|---|---|---|
| Setup, func, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | >= 0 at 889 ps (grade 813.8 ps) | +68.9 ps | +68.9 ps | +21.2 ps (margin reading +2.1 ps) | +37.8 ps (margin reading +10.7 ps) | +39.7 ps (margin reading +5.2 ps) | +39.7 ps (new logic +196.5 ps, ECO stage) | +42.0 ps (margin reading +0.8 ps; through the parity check +115.8 ps) | signoff slack, stage log |
| Hold, func, SS / TT / FF, 8 ps uncertainty | >= 0, FF reserve +6 ps | +32.1 / +19.5 / +12.4 ps | +32.1 / +19.5 / +12.4 ps | +32.1 / +19.5 / +12.4 ps | +31.7 / +18.4 / +10.6 ps | +33.8 / +19.1 / +11.9 ps | +33.8 / +19.1 / +11.9 ps | +32.3 / +18.9 / +10.8 ps | signoff slack, `make own-hold-reserve` |
| Scan shift at 100 MHz, setup SS / hold FF | >= 0 | +5.58 ns / +12.4 ps | +5.58 ns / +12.4 ps | +5.58 ns / +12.4 ps | +5.55 ns / +10.6 ps | +5.60 ns / +11.9 ps | +5.60 ns / +11.9 ps | +5.57 ns / +10.8 ps | signoff slack |
| Clock skew / mean latency at SS / clock-pin slew at TT | report / report / 60 ps | 18.8 / 192.5 / 39.1 ps | 18.8 / 192.5 / 39.1 ps | 18.8 / 192.5 / 39.1 ps | 23.8 / 192.3 / 44.9 ps | 18.8 / 201.5 / 39.5 ps | 18.8 / 201.6 / 39.5 ps | 14.0 / 188.8 / 41.7 ps | signoff clocks |
| Port budgets, port-register skew | the specification's | pass, 8.7 ps | pass, 8.7 ps | pass (grade's budgets), 8.7 ps | pass, 16.2 ps | pass, 8.5 ps | pass, 8.6 ps | pass, 9.7 ps; `table_error` +218.6 ps | signoff sdc, clocks |
| Scan chains | 24, at most 400 flops | 24 of 173 to 174 flops, flush passes | the same | the same | the same, in clock-leaf order | the same, in clock-leaf order, 20 spare flops off the chains | chains 2 and 3 at 175 flops with the two used spare flops, flush passes | 24 of 174 to 176 flops, the two reset registers and 20 spare flops off the chains, flush passes, scan exit passes | `make own-chains`, `own-flush`, `plan-check`, `parity-scan-exit` |
| Pin edges and orders | the specification's | pass | unchanged (`frozen`) | unchanged (`frozen`) | unchanged against 1.1 (`frozen`) | those of 1.3 (`frozen`) | those of 1.4 (`frozen`) | every pin of 1.4 in place, `table_error` added (plan check) | `make plan-check`, signoff frozen |
| Die and outline | 1.6:1 at 53% starting utilisation (1.4: at most 13,000 um2) | 14,288 um2, 1.600:1 at 53.09%, 62.0% routed | unchanged (`frozen`), 62.0% routed | unchanged (`frozen`), 62.0% routed | unchanged against 1.1 (`frozen`), 59.6% routed | 12,934 um2, 1.600:1, 59.28% of the free rows at the start, 65.5% routed | 12,934 um2, outline and base layers of 1.4 (`frozen`) | 12,934 um2, 1.600:1, 61.08% of the free rows at the start, 66.9% routed | floorplan log, signoff placement, goals |
| Signal layers | M1 to M7, M8/M9 free | pass | pass | pass, every layer unchanged | pass | pass | pass, M6, M7, V5, V6 unchanged (`frozen`) | pass | signoff routing, `make plan-check` |
| SLVT share | at most 25% of cells | 0.00% | 0.00% | 0.54% (204 cells) | 0.00% | 0.00% | 0.00% | 0.00% | `make own-slvt` |
| Static IR drop, per rail | at most 3% | 0.64% (4.5 mV) | 0.64% (4.5 mV) | 0.70% (4.9 mV) | 0.64% (4.5 mV) | 0.85% (5.9 mV) | 0.85% (5.9 mV) | 0.88% (6.2 mV) | signoff ir |
| Latency, fixed / throughput | at most 20 cycles / 1 sample a cycle | 16, spread 0 / 1000 per mille | 16, spread 0 / 1000 per mille | 16, spread 0 / 1000 per mille | 16, spread 0 / 1000 per mille | 16, spread 0 / 1000 per mille | 16, spread 0 / 1000 per mille | 16, spread 0 / 1000 per mille | bench `latency_cycles`, workload |
| Power at TT on the workload, one block | report (1.3 on: at most 19.35 mW) | 21.52 mW | 21.51 mW | 23.40 mW | 18.84 mW | 19.16 mW | 19.16 mW | 19.27 mW (1.6: 19.43 mW, missed) | signoff power |
| Macro power, total | at most 11.2 mW | 2.73 mW | 2.71 mW | 2.87 mW | 2.71 mW | 2.71 mW | 2.71 mW | 2.71 mW | signoff goals |
| SRAM, each, workload, active (`u_lut.u_ram_b01`) / shadow (`u_lut.u_ram_a01`) | at most 2.5 / 0.3 mW | 1.79 / 0.16 mW | 1.78 / 0.16 mW | 1.93 / 0.16 mW | 1.78 / 0.16 mW | 1.78 / 0.16 mW | 1.78 / 0.16 mW | 1.78 / 0.16 mW | `make own-srampower` |
| Active-set SRAM, frequent-write input | at most 760 per mille (grade 717), 2.5 mW | 800 per mille, 2.55 mW: missed | 0 per mille, 0.13 mW | 0 per mille, 0.13 mW | 0 per mille, 0.13 mW | 0 per mille, 0.13 mW | 0 per mille, 0.13 mW | 0 per mille, 0.13 mW | macro clock count (`make own-macro-clocks-*`) |
| Active-set SRAM, the search's worst `SWAP`, write, `SWAP` | as above | not run | 714 per mille, 2.29 mW | 714 per mille, 2.491 mW | not run, no SRAM enable changed | not run, no SRAM enable changed | not run, no SRAM enable changed | not run, no SRAM enable changed | `make own-macro-clocks-1229-swap-write-swap` |
| Shadow-set SRAM, frequent-write input | 0.3 mW | 0.735 mW | 0.735 mW: usage limit, listed | 0.791 mW: usage limit, listed | 0.735 mW: usage limit, listed | 0.735 mW: usage limit, listed | 0.735 mW: usage limit, listed | 0.735 mW: usage limit, listed | macro clock count |
| Stalled run equals unstalled run | bit-identical | pass | pass | pass | pass, stall cases 12 of 12 | pass, stall cases 4 of 4 on the routed netlist | pass, slot cases under two stall seeds and on the routed netlist | pass, five parity cases under two stall seeds and on the routed netlist | bench `stalls` seeds 1, 2, `make lp-stall-cases`, `compact-stall-cases` |
| Swap under traffic | new gain on the stated beat, no mixing | pass | pass | pass | pass | pass | pass, and `SWAP_SLOT` in `slot_traffic` | pass, and a bad word across `SWAP` and `SWAP_SLOT` in `parity_swap`, and across `SWAP`, `SWAP` in `parity_swaps` | bench `swap` |
| Cells, placed / synthesized; spare cells | about 50,000 placed (estimate); 1.4: about 20 clusters of ten gates and a flop | 37,725 / 29,473 | 37,768 (43 added) / 28,749 | 37,768 (204 resized) / 28,749 | 35,049 / 29,794 | 35,258 / 29,794; 20 clusters, 240 spare cells | 35,258 (0 added, 30 spares used) / 30,030; 210 spares left | 35,509 (2,010 resized by the power recovery, 2 reset registers made plain flops) / 30,161; 20 clusters, 240 spare cells | signoff placement, size, frozen, `make compact-spares` |
| Coverage / mutants | 90% / the bars | 100% lines and branches / 30 of 30, 19 of 20 | the same, clear-rule mutants 13 of 13 | as 1.1, at 813.8 ps | 100% / 30 of 30, 19 of 20 | 100% / 30 of 30, 19 of 20 | 100% / 30 of 30, 20 of 20, slot mutants 15 of 15 | 100% / 30 of 30, 20 of 20, parity mutants 23 of 23 | signoff coverage, mutants, `make eco1-clear-mutants` |

Each figure comes from the sign-off run of one layout, or from the own checks
and benches on it, and the rows of [runs/signoff.csv](runs/signoff.csv) under
the level's name record the run:

- 1.0: layout of commit `97902db`, rows `uist_tmc`, [runs/signoff_excerpt.txt](runs/signoff_excerpt.txt), run record [runs/closure.rst](runs/closure.rst).
- 1.1: ECO layout of commit `cdec793`, rows `uist_tmc_eco1`, [runs/signoff_excerpt_eco1.txt](runs/signoff_excerpt_eco1.txt), run record [runs/eco1.rst](runs/eco1.rst).
- 1.2: layout of commit `398b79e`, rows `uist_tmc_1229`, [runs/signoff_excerpt_1229.txt](runs/signoff_excerpt_1229.txt), run records [runs/grade_1229.rst](runs/grade_1229.rst) and [runs/grade_sram.rst](runs/grade_sram.rst).
- 1.3: layout of commit `cfc7266`, rows `uist_tmc_lp`, [runs/signoff_excerpt_lp.txt](runs/signoff_excerpt_lp.txt), run record [runs/lp_power.rst](runs/lp_power.rst).
- 1.4: layout of commit `306943b`, rows `uist_tmc_compact`, [runs/signoff_excerpt_compact.txt](runs/signoff_excerpt_compact.txt), run record [runs/compact.rst](runs/compact.rst).
- 1.5: ECO 2 layout of commit `8db292b`, rows `uist_tmc_compact_eco2`, [runs/signoff_excerpt_compact_eco2.txt](runs/signoff_excerpt_compact_eco2.txt), run record [runs/compact_eco2.rst](runs/compact_eco2.rst).
- 1.7.1: ECO layout of commit `a35e4ee` (the scan-exit stage on the layout of commit `a5cfa5d`), rows `uist_tmc_parity`, [runs/signoff_excerpt_parity.txt](runs/signoff_excerpt_parity.txt), run records [runs/parity.rst](runs/parity.rst) (floorplan, release 1.6), [runs/parity_power.rst](runs/parity_power.rst) (power recovery, release 1.7) and [runs/parity_scan_exit.rst](runs/parity_scan_exit.rst) (scan exit). Release 1.6's and 1.7's figures of the same level are in the release notes.

## Status

The latest release is 1.7.1, an ECO on release 1.7 of the parity derivative
that takes its two reset registers off the scan chains, so that a shift can
no longer leave a table write that lands before the reset. Its figures come
from the layout of commit `a35e4ee`. It draws 19.27 mW on the workload
against the goal of 19.35 mW. A clean clone of the release commit `84ae787`
gave SIGNOFF PASS for all seven configurations in `make signoff` (records
compared, the own checks and the scan exit check passing) and in `signoff
run --release`, and CI's test command passed 36 steps. The
[release notes](doc/release.rst) tell each release's runs.
Release 1.7, the same layout with the reset registers on the chains, is
commit `bfe1ecd`, and release 1.6, not signed off on power, is commit
`28ef75f`.

Closed: every target of the hand-off sheet on all seven layouts, the power
goal of the revision, the derivative, ECO 2 and the parity derivative, the die
of the derivatives and ECO 2, ECO 2 in metal only (M6, M7, V5 and V6
unchanged, 0 cells added, removed, moved or resized), the parity derivative's
function with the review findings PD-1 and PD-2 tested, the flips of held
words and the back-to-back `SWAP`s in its cases, its pins held to release
1.4's, its scan exit (no table write between the end of a shift and the
reset, `make parity-scan-exit`), and the active-set SRAM power on the
frequent-write input (0 per mille on release 1.1's netlist and the later
ones, 800 on release 1.0's).

Open, each in full under its release in the release notes (`signoff/pending`
lists items under project keys, which the sign-off command does not read):

- Shadow-set SRAM power with frequent table writes (review SR-4), a usage limit listed in `signoff/pending` (1.1).
- Active-set SRAM power of `SWAP` groups with table writes at the grade, a usage limit listed in `signoff/pending` (1.2).
- The proof of the revision's RTL against 1.1's reaches an answer only on an unloaded machine, so `make signoff` leaves it out (1.3).
- Single-drive flops, the revision's fifth power measure, did not pay and are not in the flow (1.3).
- The spares' tied gates are held by `make compact-spares`, not by an `[[allow]]` entry of sign-off's `structure` check (1.4).
- 15 spare flops hang on 8 leaf buffers of their own, 0.031 mW of the derivative's power margin (1.4).
- The firmware rule after `SWAP_SLOT` (review E2-1) is bounded by one TDD frame plus the SoC's delay from the packet inserter to S0, which the block cannot know (1.5).
- Sign-off's `frozen` check cannot read release 1.4's DEF with the 256x34 macros, so the plan check holds release 1.4's pins instead (1.6).
- The scan exit hazard of releases 1.0 to 1.7 and of every configuration but the parity derivative's 1.7.1: a shift can leave a table write that lands before the reset, so the tables must be reloaded after a scan session (1.0, 1.7.1).
- A level built from the parity derivative's patched copy must end with the scan-exit stage and its check (review SX-2, 1.7.1).

Not checked, resting on a search or noted for the SoC, likewise in full in the
release notes:

- The derivative's figures come from one floorplan at one placement seed (1.4), and the revision's measured shares from one layout per setting (1.3).
- Only the random stalls of the bench catch a mutant without the `pipe_en` hold term of ECO 2, and ECO 2's design file pairs six released runs to stay within 12 (1.5).
- A `tbl_i_par` reset mutant is caught only by the released reset case (1.6), and three edits of the clear's and the flag's reset and priority survive every case; they are judged output-equivalent by reasoning, not by a proof (1.7).
- Parity misses an even number of flips in one half and flips outside the table words, as the specification states, and the derivative's power attempts other than the final one were judged by the power and slack checks alone (1.6). The power recovery keeps cells within 60 ps of the worst paths out, a figure found on a scratch copy, and keeps every repair buffer, and the tree-stage measures 2 and 3 were read but not tried (1.7).
- The revision repairs to the margin reading and gives back setup, and its timing models move `out_data` and `in_tag` at FF (1.3).
- The grade was signed off at 813.8 ps only, and its margin reading is +2.1 ps (1.2).
- The read rates are search results, and no bound on them is derived (1.0, 1.1).
- The ECO stage's repair branch has not run on a release, and a scratch run moved 6 of its 15 resized cells. The layout stages read setup 64 ps below sign-off, unlike the ECO stage ([runs/setup_reading.rst](runs/setup_reading.rst)) (1.1).
- The SRAMs are black boxes in DRC and LVS, DRC ran on 36 of 160 windows, and the SRAM views are typical only (1.0).
- The `rtl` check rests 1,233 of 12,896 compare points on random cycles, and the proof in `make test` is two chained proofs that leave `scan_out` to the chain checks (1.0).
- One mutant survives and only renames sets A and B, and `HORNER_STAGES = 1` has unit simulation only (1.0).
- Flat timing of eight copies at the SoC was not run, and a 6 ps hold margin is kept for it (1.0).
- No fault coverage was measured; on the parity derivative the two reset registers are off the chains and set through `core_rst_n` (1.7.1).

## Using the repository

- `make help` lists the main targets and the steps of the test command.
- `make test` is the test command, and CI (`.ci/run`) runs `make tools-check`
  and `make test THREADS=8`. It covers the lock, the model, the cases and the
  function of every level, synthesis and placement with signoff `--early`, the
  plan checks with their self-tests, the equivalence of the placed netlist
  with the RTL and the mutants of ECO 2 and the parity derivative, and ends
  with a line `N passed, N failed`.
- `make signoff` builds every level from a clean checkout to GDS and views,
  and runs sign-off and the own checks on each. Release 1.0 goes through
  `synth`, `floorplan`, `place`, `cts`, `route`, `finish` and `eco`, each with
  a checkpoint under `build/uist_tmc/`, and the later levels follow in
  `eco1-signoff`, `grade-signoff`, `lp-signoff`, `compact-signoff`,
  `eco2-signoff` and `parity-signoff`, each under a folder of its own. A
  stage reruns when the content of its inputs changes. `SIGNOFF_ARGS=--record` renews [runs/signoff.csv](runs/signoff.csv),
  and `SIGNOFF_ARGS=--release` runs the release bars.
- Every target writes under `build/` (`BUILD`), which is never committed and
  may be a link to a build area outside the checkout. The release notes list
  the views of each level, the committed LEF and Liberty are in `views/`, and
  the SoC's side is in the [integration notes](doc/integration.rst).

The project needs the machine's `signoff` command (the sign-off), KLayout with
its Python module (`$PYTHON_EXE`), OpenROAD, Verilator, Python 3, make, and the
ASAP7 platform under `$FLOW_HOME`. `tools/` holds the tool layer through which
synthesis, place and route, simulation and equivalence run, and
[tools/README.rst](tools/README.rst) names the tools, their versions and which
one runs each step.

## Documents and folders

`doc/` holds the [specification](doc/specification.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [design review](doc/design_review.rst),
[verification plan](doc/verification.rst), [reference model](doc/model.rst),
[RTL units](doc/rtl_units.rst), [own checks](doc/own_checks.rst) and
[releases](doc/release.rst). The runs that decided something are listed in
[runs/runs.rst](runs/runs.rst), with their records beside it. The other
folders are `rtl/`, `tb/` (testbench), `model/`, `tests/` (bench cases),
`eco/` (patches of the later levels, applied by make to copies),
`constraints/`, `flow/` (layout stages), `mk/`, `scripts/` (with the own
checks) and `signoff/` (configurations, limits, feed points and open items).
