# Uist-TMC

Uist-TMC is the thermal and trapping memory compensator of one GaN base-station
transmit chain. It takes one complex sample per cycle from the CFR, tracks the
amplifier's thermal and trapping state from the sample power with three
first-order filters, interpolates a complex gain from a 32x32 table held in
eight 256x32 SRAMs, and applies a fifth-order memory polynomial and that gain.
It is one flat block, `uist_tmc`, hardened on ASAP7 at 1.125 GHz (889 ps) and
placed eight times in the radio SoC. A faster grade of the same layout,
`uist_tmc_1229`, runs at 1.2288 GHz (813.8 ps) with a few cells on a faster
threshold. A low-power revision, `uist_tmc_lp`, keeps release 1.1's function,
clock, pins and outline in a new layout with register clock gates, at 12%
less power. A compact derivative, `uist_tmc_compact`, puts the revision's
netlist into the SoC's smaller slot (12,934 um2 against 14,288 um2) with
spare cells for a later metal-only change.

![Routed layout](doc/img/layout.png)

The eight SRAMs stand in one row against the north edge as four A/B pairs;
the data flows from the west edge (input) to the east edge (output). The
picture is release 1.0's layout; release 1.1 adds 43 cells beside the
read-on-change records under the SRAM row (marked in
[doc/img/layout_eco1.png](doc/img/layout_eco1.png)), and the 1.2288 GHz
grade swaps 204 cells of the arithmetic to SLVT (marked in
[doc/img/layout_1229.png](doc/img/layout_1229.png)). The low-power
revision's layout, with its 26 new clock gates and the 895 registers behind
them marked, is [doc/img/layout_lp.png](doc/img/layout_lp.png). The compact
derivative's layout, with its SRAM row and its 20 spare clusters marked, is
[doc/img/layout_compact.png](doc/img/layout_compact.png).

## Status

- **Release 1.4** adds the compact derivative `uist_tmc_compact`
  ([doc/release.rst](doc/release.rst)): release 1.3's synthesized netlist,
  unchanged, in a die of 143.856 x 89.910 um (**12,934 um2**, 1.600:1,
  goal at most 13,000 um2), with the same ports, pin edges and pin orders
  (sign-off's `frozen` check against release 1.3's DEF), a floorplan of its
  own (pin channels of 5.464 um) and 20 clusters of spare cells (240 cells).
  The slot is the derivative's own outline target; the block's outline
  target (53% starting utilisation of the frozen netlist) stands for
  releases 1.0 to 1.3 and is unchanged there. The first floorplan met every
  limit: it draws **19.156 mW** at TT on the workload (goal at most
  19.35 mW; release 1.3: 18.842 mW), with setup +39.7 ps at SS and hold
  +11.9 ps at FF. Eight blocks take 103,473 um2 of the SoC against
  114,307 um2 (10,834 um2 less) and draw 153.2 mW against 150.7 mW. Its
  configuration (`signoff/uist_tmc_compact.toml`, with
  the derivative's own locked limits and feed points) gives **SIGNOFF PASS**
  (30 checks, recorded in [runs/signoff.csv](runs/signoff.csv); excerpt
  with the worst paths:
  [runs/signoff_excerpt_compact.txt](runs/signoff_excerpt_compact.txt); run
  record: [runs/compact.rst](runs/compact.rst)) on the layout of commit
  `306943b`, and the own checks pass on it. **Release 1.4 is commit
  `a84965a`**: in a clean clone with an empty HOME, `make signoff` gave
  SIGNOFF PASS for all five configurations (61 min 25 s; records compared;
  the DEF and GDS of releases 1.0, 1.1, the grade, the revision and the
  derivative byte for byte those of the working build), and
  `signoff run --release` passed for all five.
- **Release 1.3** adds the low-power revision `uist_tmc_lp`
  ([doc/release.rst](doc/release.rst)) for the next tape-out: release 1.1's
  RTL with 26 register clock gates (patches in `eco/lp/`, applied by make to
  a copy), synthesized and laid out anew in release 1.1's outline with the
  same pins and pin order (sign-off's `frozen` check against release 1.1's
  DEF). It draws **18.842 mW** at TT on the workload against release 1.1's
  21.507 mW (goal at most 19.35 mW), 150.7 mW for eight blocks against
  172.1 mW. Its configuration (`signoff/uist_tmc_lp.toml`, with the
  revision's own locked limits) gives **SIGNOFF PASS** (30 checks, recorded
  in [runs/signoff.csv](runs/signoff.csv); excerpt with the worst paths:
  [runs/signoff_excerpt_lp.txt](runs/signoff_excerpt_lp.txt); run record:
  [runs/lp_power.rst](runs/lp_power.rst)) on the layout of commit
  `cfc7266`, and the own checks pass on it. **Release 1.3 is commit
  `5f83183`**: in a clean clone with an empty HOME, `make signoff` gave
  SIGNOFF PASS for all four configurations (records compared; the DEF and
  GDS of releases 1.0, 1.1, the grade and the revision byte for byte those
  of the working build), and `signoff run --release` passed for all four.
- **Release 1.2** adds the 1.2288 GHz grade `uist_tmc_1229`
  ([doc/release.rst](doc/release.rst)): release 1.1's layout at 813.8 ps
  with 204 setup-critical cells swapped from LVT to SLVT on the routed
  database, pin for pin release 1.1, so the SoC can place either grade in
  the same slot. No cell is added, removed or moved and no wire changes
  (sign-off's `frozen` check, 204 cells resized). Its configuration
  (`signoff/uist_tmc_1229.toml`, with the grade's own locked limits) gives
  **SIGNOFF PASS** (30 checks, recorded in [runs/signoff.csv](runs/signoff.csv);
  excerpt with the worst paths:
  [runs/signoff_excerpt_1229.txt](runs/signoff_excerpt_1229.txt); run
  records: [runs/grade_1229.rst](runs/grade_1229.rst) and
  [runs/grade_sram.rst](runs/grade_sram.rst)) on the layout of commit
  `398b79e`, and the own checks pass on it. **Release 1.2 is commit
  `6c95084`**: in a clean clone with an empty HOME, `make signoff` gave
  SIGNOFF PASS for all three configurations (records compared; the DEF and
  GDS of releases 1.0 and 1.1 and of the grade byte for byte those of the
  working build), and `signoff run --release` passed for all three.
- **Release 1.1** is ECO 1 on the layout of release 1.0
  ([doc/release.rst](doc/release.rst)): a table write now clears only the
  read-on-change records of the set it writes, so the active set's macro is
  no longer read again after every write (review SR-4). The change is 43
  cells beside the record valid bits of `u_lut`, made by a script on the
  routed 1.0 database; no cell of release 1.0 moved, and ports, pins,
  outline and clock tree are unchanged. Its RTL, bench and case changes are
  patches in `eco/eco1/`, applied by make to a copy. The ECO's own sign-off
  configuration (`signoff/uist_tmc_eco1.toml`) gives **SIGNOFF PASS** (30
  checks, recorded in [runs/signoff.csv](runs/signoff.csv); excerpt with
  the worst paths: [runs/signoff_excerpt_eco1.txt](runs/signoff_excerpt_eco1.txt);
  run record: [runs/eco1.rst](runs/eco1.rst)) on the ECO layout of commit
  `cdec793`, and the own checks pass on it. **Release 1.1 is commit
  `900a6bc`**: in a clean clone with an empty HOME, `make signoff` gave
  SIGNOFF PASS for both configurations (records compared, same DEF and GDS
  byte for byte), and `signoff run --release` passed for both.
- **Release 1.0** is commit `5b71c0c`, signed off on the layout of commit
  `97902db` (SIGNOFF PASS, 30 checks in a clean clone, `--release` passed;
  [runs/signoff_excerpt.txt](runs/signoff_excerpt.txt)). `make signoff`
  still rebuilds its database and signs it off before the ECO.
- **Closed:** every target of the hand-off sheet on all five layouts, the
  revision's and the derivative's power goal, the derivative's die, and
  the active-set SRAM power on the frequent-write input (0 per mille on the
  release 1.1 netlist and the grade's, 800 on release 1.0's). **Open:** two
  usage limits of the table writes: the shadow-set SRAM power with frequent
  writes, and at the grade the active-set power of `SWAP` groups with two
  writes (below). The proof of the revision's RTL against release 1.1's
  reaches its answer only on an unloaded machine, so it stays out of
  `make signoff` (below).
- **Outline:** frozen at 151.200 x 94.500 um (1.600:1, 14,288 um2), 53.09%
  starting utilisation of the netlist of the RTL freeze (commit `763d23b`),
  for releases 1.0 to 1.3. The compact derivative's outline is its own
  target: 143.856 x 89.910 um (1.600:1, 12,934 um2) in the SoC's slot of at
  most 13,000 um2, with 59.28% of its free rows taken at the start.
- Figures below come from the sign-off runs of the release 1.0 layout
  (commit `97902db`), the ECO 1 layout (commit `cdec793`) and the grade's
  layout (commit `398b79e`), the revision's layout (commit `cfc7266`) and
  the derivative's layout (commit `306943b`) unless a row names another run. The runs so
  far: [runs/runs.rst](runs/runs.rst).

## Targets and results

The grade is judged on its own locked limits: the same targets with the
clock at 813.8 ps and the port budgets at the sheet's shares of it. The
low-power revision is judged on its own locked limits too: the block's
targets with a power goal of at most 19.35 mW at TT on the workload. The
compact derivative's locked limits are the revision's with the die at most
13,000 um2 in place of the block's outline.

| Target (hand-off sheet) | Limit | Release 1.0 | Release 1.1 | 1.2288 GHz grade (release 1.2) | Low-power revision (release 1.3) | Compact derivative (release 1.4) | Run |
|---|---|---|---|---|---|---|---|
| Setup, func, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | >= 0 at 889 ps (grade 813.8 ps) | +68.9 ps | +68.9 ps | +21.2 ps (margin reading +2.1 ps) | +37.8 ps (margin reading +10.7 ps) | +39.7 ps (margin reading +5.2 ps) | signoff slack; swap stage log |
| Hold, func, SS / TT / FF, 8 ps uncertainty | >= 0; FF >= +6 ps reserve | +32.1 / +19.5 / +12.4 ps | +32.1 / +19.5 / +12.4 ps | +32.1 / +19.5 / +12.4 ps | +31.7 / +18.4 / +10.6 ps | +33.8 / +19.1 / +11.9 ps | signoff slack, `make own-hold-reserve` |
| Scan shift at 100 MHz (setup at SS / hold at FF) | >= 0 | +5.58 ns / +12.4 ps | +5.58 ns / +12.4 ps | +5.58 ns / +12.4 ps | +5.55 ns / +10.6 ps | +5.60 ns / +11.9 ps | signoff slack |
| Clock skew / mean latency at SS / clock-pin slew at TT | report / report / 60 ps | 18.8 / 192.5 / 39.1 ps | 18.8 / 192.5 / 39.1 ps | 18.8 / 192.5 / 39.1 ps | 23.8 / 192.3 / 44.9 ps | 18.8 / 201.5 / 39.5 ps | signoff clocks |
| Port budgets and port-register skew | as the limits | pass, 8.7 ps | pass, 8.7 ps | pass (grade's budgets), 8.7 ps | pass, 16.2 ps | pass, 8.5 ps | signoff sdc, clocks |
| Scan chains | 24 of at most 400 | 24 of 173 to 174 flops, flush passes | the same | the same | 24 of 173 to 174 flops in clock-leaf order, flush passes | 24 of 173 to 174 flops in clock-leaf order, 20 spare flops off the chains, flush passes | `make own-chains`, `own-flush`, `plan-check` |
| Pin edges and orders | the specification's | pass | pass, unchanged (`frozen`) | pass, unchanged (`frozen`) | pass, unchanged against release 1.1 (`frozen`) | pass, edges and orders of release 1.3 (`frozen`) | `make plan-check`, signoff frozen |
| Latency, fixed | at most 20 cycles | 16 in every run, spread 0 | 16 in every run, spread 0 | 16 in every run, spread 0 | 16 in every run, spread 0 | 16 in every run, spread 0 | bench `latency_cycles` |
| Throughput | 1 sample a cycle | 1000 per mille | 1000 per mille | 1000 per mille | 1000 per mille | 1000 per mille | bench workload |
| Outline | 1.6:1 at 53% starting utilisation | 1.600:1 at 53.09% (62.0% routed), die 14,288 um2 | unchanged (`frozen`), 62.0% routed | unchanged (`frozen`), 62.0% routed | unchanged against release 1.1 (`frozen`), 59.6% routed | the slot, at most 13,000 um2: 1.600:1, die 12,934 um2, 59.28% of the free rows at the start, 65.5% routed | floorplan log, signoff placement, goals |
| Signal layers | M1 to M7, M8/M9 free | pass | pass | pass, every layer unchanged (`frozen`) | pass | pass | signoff routing, `make plan-check` |
| SLVT share | at most 25% of cells | 0.00% | 0.00% | 0.54% (204 cells) | 0.00% | 0.00% | `make own-slvt` |
| Static IR drop, per rail | at most 3% | 0.64% (4.5 mV) | 0.64% (4.5 mV) | 0.70% (4.9 mV) | 0.64% (4.5 mV) | 0.85% (5.9 mV) | signoff ir |
| Active-set SRAM power, each, workload | at most 2.5 mW | 1.79 mW worst (`u_lut.u_ram_b01`) | 1.78 mW (`u_lut.u_ram_b01`) | 1.93 mW (`u_lut.u_ram_b01`) | 1.78 mW (`u_lut.u_ram_b01`), equal to release 1.1 | 1.78 mW (`u_lut.u_ram_b01`), equal to release 1.3 | `make own-srampower` |
| Active-set SRAM, frequent-write input | at most 760 per mille (grade 717), 2.5 mW | 800 per mille, 2.55 mW: missed | 0 per mille, 0.13 mW | 0 per mille, 0.13 mW | 0 per mille, 0.13 mW, equal to release 1.1 | 0 per mille, 0.13 mW, equal to release 1.3 | macro clock count on the routed netlist (`make own-macro-clocks-*`) |
| Active-set SRAM, the search's worst `SWAP`, write, `SWAP` schedule | at most 760 per mille (grade 717), 2.5 mW | not run | 714 per mille, 2.29 mW | 714 per mille, 2.491 mW | not run; no SRAM enable changed | not run; no SRAM enable changed | macro clock count (`make own-macro-clocks-1229-swap-write-swap`) |
| Shadow-set SRAM power, each, workload | at most 0.3 mW | 0.16 mW worst (`u_lut.u_ram_a01`) | 0.16 mW | 0.16 mW | 0.16 mW | 0.16 mW | `make own-srampower` |
| Shadow-set SRAM, frequent-write input | 0.3 mW | 0.735 mW | 0.735 mW: usage limit, listed | 0.791 mW: usage limit, listed | 0.735 mW: usage limit, listed | 0.735 mW: usage limit, listed | macro clock count |
| Macro power, total | at most 11.2 mW | 2.73 mW | 2.71 mW | 2.87 mW | 2.71 mW | 2.71 mW | signoff goals |
| Power, TT, workload (one block) | report | 21.52 mW | 21.51 mW | 23.40 mW | 18.84 mW (goal at most 19.35 mW) | 19.16 mW (goal at most 19.35 mW) | signoff power |
| Stalled run equals unstalled run | bit-identical | pass (both equal the model) | pass | pass | pass; stall cases 12 of 12 (`make lp-stall-cases`) | pass; stall cases 4 of 4 on its routed netlist (`make compact-stall-cases`) | bench `stalls` seeds 1, 2 |
| Swap under traffic | new gain on the stated beat, no mixing | pass | pass | pass | pass | pass | bench `swap` |
| Size | about 50,000 placed cells (estimate) | 37,725 placed, 29,473 synthesized, `HORNER_STAGES = 2` | 37,768 placed (43 added), 28,749 synthesized from the patched RTL | 37,768 placed, 204 resized, 0 added or moved | 35,049 placed, 29,794 synthesized from the revision's RTL | 35,258 placed (240 spare cells), 29,794 synthesized: release 1.3's netlist | signoff placement, size, frozen |
| Spare cells (derivative) | about 20 clusters of ten gates and a flop | none | none | none | none | 20 clusters, 240 cells: 40 INVx2, 20 BUFx4f, 40 NAND2xp5, 40 NOR2xp33, 20 AOI22xp5, 20 OAI22xp5, 20 XOR2xp5, 20 SDFHx1, 20 TIELOx1 | `make compact-spares` |
| Coverage / mutants | 90% / the bars | 100% lines and branches / 30 of 30, 19 of 20 | 100% / 30 of 30, 19 of 20; clear-rule mutants 13 of 13 | as release 1.1, at 813.8 ps | 100% / 30 of 30, 19 of 20 | 100% / 30 of 30, 19 of 20 | signoff coverage, mutants; `make eco1-clear-mutants` |

## Open items and notes

- The compact derivative's spare flops hang on the ungated `core_clk` tree,
  whose registers lie along the west edge, so the tree builder gave 15 of
  them 8 leaf buffers of their own (0.031 mW); with the spare flops' own
  0.028 mW that is within the 0.19 mW left under the power goal. The
  derivative keeps 207 SDFHx4 flops against release 1.3's 119, and its
  hold buffers at SRAM inputs grew from 351 to 499
  ([runs/compact.rst](runs/compact.rst)).
- Sign-off's `structure` check reads constant outputs at the block's ports,
  so the spares' tied gates are no finding, and an `[[allow]]` entry for
  them matched nothing and failed the check. The derivative's configuration
  lists none; `make compact-spares` holds every spare's tied inputs and
  open outputs instead.
- The derivative's figures come from its first and only floorplan; its
  placement was not repeated at other seeds.
- The low-power revision's stages repair to the margin reading (the layout
  tool's crosstalk term alone) where release 1.0's repair to the tool's full
  aim, which reads setup 64 ps below sign-off. This gives back setup that the
  releases hold: +37.8 ps at SS against +68.9 ps, and hold at FF +10.6 ps
  against +12.4 ps, both within their limits. Taking flops back to the single
  drive, the plan's fifth measure, cost 0.26 to 0.38 mW in each form tried and
  is not in the flow; the revision still has 119 SDFHx4 and 330 SDFHx2 flops
  ([runs/lp_power.rst](runs/lp_power.rst)).
- Each measured share of the revision comes from one layout per setting at a
  fixed placement seed; the spread of placement itself was not measured, so
  a share under about 0.1 mW may lie within it. The records and held words of
  bank position 01 still load on 554 per mille of the workload's cycles
  (0.170 mW behind their gate), and the revision's synthesis of `u_index`
  draws 0.197 mW more than release 1.1's.
- The revision's timing models give `out_data` a minimum clock-to-output at
  FF 9 ps below release 1.1's (127.1 against 135.9 ps), and `in_tag` a hold
  requirement 20 ps above it; the integration notes list both for the SoC.
- A stalled packet that reloads a coefficient, scale or configuration
  register writes the value it already holds, so dropping `pipe_en` from
  those gates cannot show at the ports; the stall cases catch it only for
  the table pointer and the records. The proof of the revision's RTL
  against release 1.1's with the gates taken as enables covers the rest:
  `make lp-rtl-equiv` was EQUIVALENT after 705 s with nothing else running
  (commit `b728b97`), but ended without an answer after 1,965 s on a loaded
  machine, so `make signoff` does not run it (Uist-TMC verification plan,
  Low-power revision). The routed netlist is proved equal to the revision's
  RTL (`make lp-equiv`, sign-off's `equiv`).
- Shadow-set SRAM power with frequent table writes (review SR-4). Each table
  write clocks the shadow macro of its position, so writes to one position
  above about 56 per mille of cycles pass the 0.3 mW shadow-set limit by
  their energy alone. The frequent-write input (a write after every fourth
  sample) clocks it on 200 per mille, 0.735 mW, on both releases. No design
  change removes write energy; the integration notes give the write rate as
  a usage limit of the adaptation, and the item stands in `signoff/pending`
  under a project key, which the sign-off command does not read.
- At the 1.2288 GHz grade, `SWAP`, `TBL_Q`, `SWAP` groups with two writes
  between the swaps clock the active macro on 750 per mille (2.61 mW), and
  in turn with one-write groups on 733 per mille (2.55 mW), over the grade's
  717 per mille and 2.5 mW (within 760 and 2.5 mW at 889 ps). Both write on
  200 to 250 per mille of cycles. The grade's integration notes therefore
  count every table write to one position, between swaps too, against the
  grade's 51 per mille write-rate limit, within which the search's worst is
  571 per mille (2.02 mW). The item stands in `signoff/pending` under a
  project key, and `make grade-signoff` reports the 733 per mille case
  without holding it ([runs/grade_sram.rst](runs/grade_sram.rst)).
- The grade's margin reading (the layout tool's crosstalk term alone) is
  +2.1 ps at SS, where sign-off reads +21.2 ps; sign-off grounds the
  couplings, and the margin reading is what keeps room for crosstalk. The
  grade was signed off at 813.8 ps only. Its LEF equals release 1.1's but
  for the SLVTN and SLVTP implant obstructions
  ([runs/grade_1229.rst](runs/grade_1229.rst)).
- With release 1.1's rule, the model's read-rate search finds at most
  571 per mille on an active macro with writes within 56 per mille of
  cycles, and 714 (2.29 mW) at any write rate, from `SWAP`, table write,
  `SWAP` groups, whose write clocks the active set. These are search results;
  no bound on the read rate is derived (Uist-TMC specification, Read rate).
- The timing reading of the layout stages (the tool's aim at sign-off) reads
  setup at SS 64 ps below sign-off on the release 1.0 layout; the ECO stage
  times without it and agrees with sign-off within 3.4 ps
  ([runs/setup_reading.rst](runs/setup_reading.rst)). Release 1.0's stages
  are unchanged.
- The SRAM power limits are met on the bench's workload, which the search
  over noise and periodic patterns found to be the worst legal input without
  frequent writes (559 per mille on the busiest position in release 1.0; 554
  in release 1.1's workload, against the new search's 571 at the same write
  cap). That is a search, not a proof.
- Size: `HORNER_STAGES` is at its largest accepted value (2, fifth order) and
  the block places 37,725 cells, below the 50,000 estimate. The design is
  neither padded nor cut; the locked `cells` limit is unchanged.
- The platform ships no layout of `fakeram7_256x32`, so DRC and LVS take the
  macros as black boxes at their LEF pins. DRC ran on 36 of the die's 160
  windows. The SRAM timing view is typical only (10% derate).
- One mutant survives (`rtl/uist_tmc.sv:178`, the set bit at S1 inverted). It
  inverts the set at every later stage alike, so it only renames sets A and B;
  no port sequence can show it. It lies within the mutant bars.
- signoff's `rtl` check rests 1,233 of 12,896 compare points (inside
  `u_gain`'s multipliers) on 20,000 random cycles rather than a proof.
- `make test` proves the placed, scan-stitched netlist equal to the RTL in
  mode func with two chained proofs of the equivalence checker (RTL to the
  synthesized netlist, that to the placed one), in about 20 s on 4 threads.
  The claim rests on transitivity, and `scan_out` is left to the chain and
  flush checks ([tools/README.rst](tools/README.rst), Equivalence). The
  routed netlist is compared by signoff's `equiv` and `rtl` checks in
  `make signoff`, and `make eco1-equiv` and `make grade-equiv` prove the
  ECO's and the grade's routed netlists equal to the patched RTL with the
  same two proofs.
- The ECO stage's repair branch did not run, since the ECO left no timing
  miss. On a scratch copy with the period cut to 815 ps it mended setup
  (-8.5 to +0.6 ps) with 0 DRC markers, but 6 of its 15 resized cells moved,
  which sign-off's `frozen` placement rejects ([runs/eco1.rst](runs/eco1.rst)).
- `HORNER_STAGES = 1` is checked by unit simulation only; the bench cases are
  generated for the built value 2.
- Flat timing across a hierarchy does not apply: the block has one level.
  Flat timing of eight copies at the SoC was not run; the block keeps a 6 ps
  hold margin for it, and the integration notes give the hold slack left at
  every port register at FF.

## Using the repository

- Test command (what CI runs): `make test`. It runs the lock check, the
  model's unit tests, the case-file check, signoff's
  `lock,design,bench,coverage,mutants`, synthesis, floorplan and placement,
  signoff `--early` on the placed DEF, the plan check of the floorplan and
  placed design with its self-test on damaged copies, and the equivalence
  proof of the placed netlist against the RTL; then, for ECO 1 on its
  patched copy, the model's unit tests, the case-file check, signoff's
  `lock,design,bench,coverage,mutants` of `signoff/uist_tmc_eco1.toml` and
  the clear-rule mutants; then the grade's `lock,design` checks of
  `signoff/uist_tmc_1229.toml` (`grade-lock-design`); then, for the
  low-power revision, the check that its copy's bench, model and cases equal
  release 1.1's (`lp-copy-check`), the model's unit tests and signoff's
  `lock,design,bench,coverage,mutants` of `signoff/uist_tmc_lp.toml`
  (`lp-function`); then, for the compact derivative, signoff's
  `lock,design` of `signoff/uist_tmc_compact.toml`
  (`compact-lock-design`), its floorplan and placement (`compact-place`),
  signoff `--early` on its placed DEF (`compact-early`), and the plan check
  of its placed design against its own outline table with its self-test
  (`compact-plan-check-placed`, `compact-plan-self-test`). It ends with a line
  `N passed, N failed`, and each step prints its time. On commit
  `a84965a`, a clean clone with an empty HOME ran CI's entry (`make
  tools-check` and `make test THREADS=8`) in 557 s (23 passed): `function`
  59 s, `synth` 24 s, `place` 15 s, `early` 75 s, `plan-self-test` 29 s,
  `equiv` 21 s, `eco1-function` 68 s, `lp-function` 84 s, and for the
  derivative `compact-place` 35 s, `compact-early` 65 s and
  `compact-plan-self-test` 40 s; the rest under 10 s each.
- Everything to GDS, the views and the whole sign-off: `make signoff`.
  Stages, each with a checkpoint under `build/uist_tmc/`: `synth`,
  `floorplan`, `place`, `cts`, `route`, `finish`, `eco`, then `gds`, `views`,
  `signoff-run`, `own`, `views-check`, `plan-check` and the stall-enable and
  port-hold reports. Then ECO 1 (`make eco1-signoff`), under
  `build/uist_tmc_eco1/`: the patched copy (`eco1-source`), its synthesis
  (`eco1-synth`), the ECO stage on release 1.0's routed database (`eco1`),
  `eco1-gds`, `eco1-views`, the ECO's sign-off run, the own checks with the
  macro clock counts, `eco1-equiv`, the views and plan checks and the
  reports. Then the 1.2288 GHz grade (`make grade-signoff`), under
  `build/uist_tmc_1229/`: its design file (`grade-design`), the swap stage
  on release 1.1's routed database (`grade`), `grade-gds`, `grade-views`,
  the grade's sign-off run, the own checks with the macro clock counts at
  813.8 ps and the Liberty self-test, `grade-equiv`, the views and plan
  checks and the stall-enable, port-hold, margin and leakage reports. Then
  the low-power revision (`make lp-signoff`), under `build/uist_tmc_lp/`:
  the revision's copy (`lp-source`), its design file and synthesis
  (`lp-synth`), the block's floorplan, grid, placement, routing, fill and
  ECO stages with the revision's clock tree (`lp-layout`), `lp-gds`,
  `lp-views`, the revision's sign-off run, the own checks with the macro
  clock counts held equal to release 1.1's, `lp-equiv` and the RTL
  comparison with release 1.1, the views, LEF, plan and copy checks, the
  stall cases, the reports and the power by cell role
  (`lp-power-groups`). Then the compact derivative (`make compact-signoff`),
  under `build/uist_tmc_compact/`: the block's stages on release 1.3's
  netlist with the derivative's outline (`flow/compact_plan.tcl`) and spare
  cells (`flow/spares.tcl`) and release 1.3's clock tree and settings
  (`compact-layout`), `compact-gds`, `compact-views`, the derivative's
  sign-off run, the own checks with the macro clock counts held equal to
  release 1.3's and the spare-cell count with its self-test
  (`compact-own`), `compact-equiv`, the views and plan checks, the reports,
  the stall cases on its netlist and the power by cell role beside release
  1.3 (`compact-power-groups`). A stage reruns when the content of its
  inputs changes.
  `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a
  change that moves the figures; `SIGNOFF_ARGS=--release` runs the release
  bars. Both apply to all five configurations.
- Hand-off views, each from the database that sign-off judges: for
  release 1.0 `build/uist_tmc/eco/uist_tmc.gds` (merged by KLayout) and, in
  `build/uist_tmc/views/`, the LEF, Liberty at SS, TT and FF, the scan
  netlist, SPEF at each corner and the SDC of each mode; for release 1.1 the
  same under `build/uist_tmc_eco1/` (`eco1/uist_tmc.gds`, `views/`), and for
  the grade under `build/uist_tmc_1229/` (`swap/uist_tmc.gds`, `views/`),
  for the revision under `build/uist_tmc_lp/` (`eco/uist_tmc.gds`, `views/`),
  and for the derivative under `build/uist_tmc_compact/` (`eco/uist_tmc.gds`,
  `views/`). The LEF and Liberty of release 1.0 are committed in `views/`,
  those of release 1.1 in `views/1.1/`, the grade's in `views/1229/`, the
  revision's in `views/lp/` and the derivative's in `views/compact/`. Latency: 16 cycles. See
  [doc/integration.rst](doc/integration.rst).

## Tools

The project needs the `signoff` command (the sign-off), KLayout with its
Python module (`$PYTHON_EXE`), OpenROAD, Verilator, Python 3, make, and the
ASAP7 platform under `$FLOW_HOME`. Synthesis, place and route, simulation and
equivalence checking run through the tool layer in `tools/`:
[tools/README.rst](tools/README.rst) names the tools, their versions and
which one runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`uist_tmc` and `tmc_*`) |
| `tb/` | testbench, the project's SRAM and clock-gate models |
| `model/` | Python reference model, its tests, the case generator and the read-rate search |
| `tests/cases/` | bench stimulus and expected data, generated by `model/gen_cases.py` |
| `tests/lp/` | the low-power revision's stall cases, their generator and bench |
| `eco/` | patches of ECO 1 (`eco1/`) and of the low-power revision (`lp/`), applied by make to copies |
| `constraints/` | SDC for the modes `func` and `shift`, and the grade's func SDC at 813.8 ps |
| `flow/` | one Tcl script per stage of the layout flow |
| `tools/` | the tool layer: make include, synthesis script, layout hooks, simulator and equivalence commands |
| `mk/` | make fragments by area |
| `scripts/` | stamps, GDS merge, plan and views checks, reports, pictures, the project's own checks (`scripts/own/`) |
| `signoff/` | signoff configurations (release 1.0, ECO 1, the grade, the low-power revision, the compact derivative), the locked limits, IR feed points, open items |
| `views/` | release LEF and Liberty models (generated by `make views`; `1.1/`, `1229/`, `lp/` and `compact/` for the later releases) |
| `doc/` | specification, interface, integration notes, design review, verification plan, model, own checks, release |
| `runs/` | run table, run records, the sign-off record and report excerpts |
