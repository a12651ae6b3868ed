Runs of Uist-TMC
================

This is the list of ``uist_tmc`` runs that decided something about the
block, failed ones included. Each row is one run, and its record gives the
report lines, the cause, the fix and the figures before and after. The
early runs kept no logs, so most of their figures are "not recorded". Rows
whose name starts with ``rerun`` were built again from the old commits on
2 threads to stand in for them, and every figure comes from the run of its
own row.

The columns read as follows.

* WNS: worst setup slack at SS in mode ``func`` at the last stage reached,
  in ps. The layout stages read timing as sign-off reads it, but with their
  own parasitics. A sign-off figure is marked as such.
* TNS: total negative slack in the same reading, in ps.
* Hold: worst hold slack over the SS, TT and FF corners, in ps. Placement
  does not time hold.
* Overflow: total overflow in the final congestion report of the last
  global route.
* DRC: markers of the router's check after detailed routing, or the
  violations of the sign-off DRC check.
* Area: standard-cell area in um2 as the legaliser gives it after the last
  repair, and the share of the core taken by cells, taps and macros (the
  legaliser's figure at placement, the design area after routing).
* Date: the commit's date for a recorded run, the day of the rerun for a
  rerun.

.. csv-table::
   :header: "Run", "Stage reached", "WNS", "TNS", "Hold", "Overflow", "DRC", "Area", "Commit", "Date", "Record"

   "trial-place", "placement", "+33 on plain tables, -97 read as sign-off", "not recorded", "n/a", "not recorded", "not routed", "not recorded, 32,297 cells", "8f0b06c, placement scripts from d410871", "2026-12-25", "`trial placement <trial_placement.rst>`__"
   "place-d060-s1", "placement", "-2.7", "not recorded", "n/a", "not recorded", "not routed", "not recorded", "d410871", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "place-d060-s2", "placement", "+17.2", "not recorded", "n/a", "not recorded", "not routed", "not recorded", "d410871", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "place-d060-s3", "placement", "+23.2", "not recorded", "n/a", "not recorded", "not routed", "not recorded", "d410871", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "place-d060-s4", "placement", "-3.0", "not recorded", "n/a", "not recorded", "not routed", "not recorded", "d410871", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "place-d060-s5", "placement", "+24.5", "not recorded", "n/a", "not recorded", "not routed", "not recorded", "d410871", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "place-d056", "placement", "10 to 20 below 0.60, seeds not recorded", "not recorded", "n/a", "not recorded", "not routed", "not recorded", "d410871", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "rerun-lut1-d060-s1", "placement", "+9.0", "0", "n/a", "0", "not routed", "4,764, 59.4%", "258625d with the synthesis of 73efcf3", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "rerun-lut1-d060-s2", "placement", "+18.3", "0", "n/a", "0", "not routed", "4,885, 60.3%", "258625d with the synthesis of 73efcf3", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "rerun-lut1-d060-s3", "placement", "+40.1", "0", "n/a", "0", "not routed", "5,021, 61.4%", "258625d with the synthesis of 73efcf3", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "rerun-lut1-d060-s4", "placement", "+22.6", "0", "n/a", "0", "not routed", "4,932, 60.7%", "258625d with the synthesis of 73efcf3", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "rerun-lut1-d060-s5", "placement", "+13.0", "0", "n/a", "0", "not routed", "4,838, 59.9%", "258625d with the synthesis of 73efcf3", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "rerun-lut1-d056-s1", "placement", "+29.5", "0", "n/a", "0", "not routed", "4,998, 61.2%", "258625d with the synthesis of 73efcf3", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "rerun-lut1-d056-s2", "placement", "+26.0", "0", "n/a", "0", "not routed", "4,921, 60.6%", "258625d with the synthesis of 73efcf3", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "rerun-lut1-d056-s3", "placement", "+26.4", "0", "n/a", "0", "not routed", "4,874, 60.2%", "258625d with the synthesis of 73efcf3", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "rerun-lut1-d056-s4", "placement, failed setup", "-5.4", "-6.9", "n/a", "0", "not routed", "4,786, 59.5%", "258625d with the synthesis of 73efcf3", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "rerun-lut1-d056-s5", "placement", "+32.8", "0", "n/a", "0", "not routed", "4,926, 60.6%", "258625d with the synthesis of 73efcf3", "2026-12-25", "`density and seed <density_seed.rst>`__"
   "sr2-before", "model search and bench, no layout", "no layout", "no layout", "no layout", "no layout", "no layout", "no layout", "7690d04", "2026-12-25", "`SR-2 <sr2_trapping.rst>`__"
   "sr2-after", "model search and bench, layout as trial-place", "as trial-place", "as trial-place", "as trial-place", "as trial-place", "as trial-place", "as trial-place", "8f0b06c (RTL), 9ab3dfc (model and cases)", "2026-12-25", "`SR-2 <sr2_trapping.rst>`__"
   "lut1-route", "finish", "not recorded", "not recorded", "not recorded", "not recorded", "not recorded", "not recorded", "258625d", "2026-12-25", "`SR-3 <sr3_held_words.rst>`__"
   "rerun-lut1-route", "finish", "+8.2", "0", "+7.8 (FF)", "0", "0", "5,245, 62.9%", "258625d with the synthesis of 73efcf3", "2026-12-25", "`SR-3 <sr3_held_words.rst>`__"
   "sr3-after", "synthesis, bench and mutants", "-69.2, synthesis estimate before repair", "-7,038.8, synthesis estimate", "n/a", "n/a", "n/a", "not placed", "894cc63", "2026-12-25", "`SR-3 <sr3_held_words.rst>`__"
   "lut3-route", "finish", "not recorded", "not recorded", "not recorded", "not recorded", "not recorded", "not recorded", "d3bc762", "2026-12-25", "`SR-3 <sr3_held_words.rst>`__"
   "rerun-lut3-route", "finish, placement failed setup", "+5.8 (placement -2.7)", "0 (placement -6.6)", "+7.7 (FF)", "0", "0", "5,386, 62.2%", "73efcf3", "2026-12-25", "`SR-3 <sr3_held_words.rst>`__, `first pass <first_pass.rst>`__"
   "first-pass", "sign-off, SIGNOFF PASS", "+70.6 sign-off, +8.8 route stage", "0", "+12.1 (FF) sign-off", "0", "0 sign-off, 0 router", "5,480, 62.3%", "763d23b", "2026-12-25", "`first pass <first_pass.rst>`__"
   "outline-53", "sign-off of a scratch configuration, all checks but record passed", "+69.0 sign-off, +12.0 route stage", "0", "+10.4 (FF) sign-off", "0", "0 sign-off, 0 router", "5,410, 62.5%", "e7996b0", "2026-12-25", "`outline at 53% <outline_53.rst>`__"
   "outline-53-grid", "sign-off of timing, layout and logic", "+68.9 sign-off, +4.9 route stage", "0", "+12.4 (FF) sign-off", "0", "0 router", "5,343, 62.0%", "3e04e91", "2026-12-25", "`outline at 53% <outline_53.rst>`__"

   "closure", "sign-off, SIGNOFF PASS, recorded", "+68.9 sign-off, +4.9 route stage", "0", "+12.4 (FF) sign-off", "0", "0 sign-off, 0 router", "5,343, 62.0%", "97902db", "2026-12-25", "`closure <closure.rst>`__"
   "closure-clean", "sign-off in a clean clone, SIGNOFF PASS, record compared; release run SIGNOFF PASS", "+68.9 sign-off", "0", "+12.4 (FF) sign-off", "0", "0 sign-off", "5,343, 62.0%", "97902db, clean clone", "2026-12-25", "`closure <closure.rst>`__"
   "release", "sign-off and release run in a clean clone, SIGNOFF PASS", "+68.9 sign-off", "0", "+12.4 (FF) sign-off", "0", "0 sign-off", "5,343, 62.0%", "5b71c0c, clean clone", "2026-12-25", "`closure <closure.rst>`__"
   "setup-reading", "timing of the release 1.0 database in scratch sessions", "+65.5 without the aim at sign-off (+4.9 with it), +68.9 sign-off", "0", "+12.5 (FF) without the aim, +12.4 sign-off", "n/a", "n/a", "5,343, 62.0%", "97902db", "2026-12-25", "`timing reading <setup_reading.rst>`__"
   "eco1", "ECO 1 stage and sign-off, SIGNOFF PASS, recorded", "+68.9 sign-off, +65.5 stage", "0", "+12.4 (FF) sign-off", "n/a (incremental)", "0 sign-off, 0 router", "5,348, 62.0%", "cdec793", "2026-12-25", "`ECO 1 <eco1.rst>`__"
   "release-1.1", "make signoff and both release runs in a clean clone, SIGNOFF PASS for 1.0 and ECO 1", "+68.9 sign-off", "0", "+12.4 (FF) sign-off", "n/a", "0 sign-off", "5,348, 62.0%", "900a6bc, clean clone", "2026-12-25", "`ECO 1 <eco1.rst>`__"
   "grade-before", "sign-off slack of release 1.1's layout at 813.8 ps (scratch configuration variable) and the swap stage's three readings", "-6.3 sign-off, -9.7 eco, -24.9 margin, -73.8 flow", "-8.5 sign-off (2 endpoints), -901.7 margin", "+12.4 (FF) sign-off", "n/a", "n/a", "5,348, 62.0%", "release 1.1 layout, grade SDC of 398b79e", "2026-12-25", "`grade, first attempt <grade_1229.rst>`__"
   "grade-swap-0ps", "swap stage, failed: target in the wrong unit, aimed at 0 ps", "0.0 margin", "0", "+12.5 (FF) eco", "n/a", "0 router", "5,348, 62.0%, 179 SLVT", "uncommitted, before 398b79e", "2026-12-25", "`grade, first attempt <grade_1229.rst>`__"
   "grade-signoff-1", "sign-off of the swap, failed exceptions (a lost reason comment) and record", "+21.2 sign-off", "0", "+12.4 (FF) sign-off", "n/a", "0 sign-off", "5,348, 62.0%, 204 SLVT", "uncommitted, before 398b79e", "2026-12-25", "`grade, first attempt <grade_1229.rst>`__"
   "grade-1229", "swap stage and sign-off, SIGNOFF PASS, recorded", "+21.2 sign-off, +17.4 eco, +2.1 margin", "0", "+12.4 (FF) sign-off", "n/a (no wire changed)", "0 sign-off, 0 router", "5,348, 62.0%, 204 SLVT (0.54%)", "398b79e", "2026-12-25", "`grade, first attempt <grade_1229.rst>`__"
   "grade-lock-scratch", "lock check of the grade with the block's limits included, scratch clone", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "556daeb with the grade's configuration of the working tree, edited", "2026-12-25", "`grade, first attempt <grade_1229.rst>`__"
   "grade-sram", "macro clock counts at 813.8 ps and the read-rate search at 51 per mille", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "grade layout of 398b79e, release 1.1 layout", "2026-12-25", "`SRAM power at the grade <grade_sram.rst>`__"
   "pre-release-1.2", "make signoff in a clean clone, SIGNOFF PASS for 1.0, ECO 1 and the grade, records compared", "+21.2 sign-off (grade)", "0", "+12.4 (FF) sign-off", "n/a", "0 sign-off", "5,348, 62.0%", "a4ca374, clean clone", "2026-12-25", "`grade, first attempt <grade_1229.rst>`__"
   "release-1.2", "make signoff, the three release runs and CI's test command in clean clones, SIGNOFF PASS for 1.0, ECO 1 and the grade", "+21.2 sign-off (grade), +68.9 (1.0, 1.1)", "0", "+12.4 (FF) sign-off", "n/a", "0 sign-off", "5,348, 62.0%", "6c95084, clean clone", "2026-12-25", "`grade, first attempt <grade_1229.rst>`__"
   "lp-try1", "scratch layout of the revision to the ECO stage, power run; missed 19.35 mW (20.230)", "-16.6 (block's aim)", "not recorded", "+8.9 (FF)", "6", "0 router", "not recorded", "working tree after d88de72 (RTL patch of 0b926a3, single-drive flops)", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "lp-b", "scratch layout, gates alone in the block's flow, power run (19.816)", "+9.1 (block's aim)", "0", "+6.2", "1", "0 router", "8,061 design area, 61%", "working tree after 44c5450", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "lp-a", "scratch layout, gates and sized tree, power run (19.975)", "+6.0 (block's aim)", "0", "+7.9", "2", "0 router", "8,166 design area, 62%", "working tree after d88de72", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "lp-d", "scratch layout, lp-try1 to the margin reading, power run (19.587)", "+11.2 (margin)", "0", "+7.8", "1", "0 router", "8,167 design area, 62%", "working tree after d88de72", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "lp-c", "scratch layout, lp-a to the margin reading, power and slack runs (19.414; sign-off setup +48.6, hold +9.7)", "+26.8 (margin)", "0", "+6.2 flow, +9.7 sign-off", "1", "0 router", "8,058 design area, 61%", "working tree after d88de72", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "lp-e", "scratch layout, lp-c with leaf-order chains, power run (19.208)", "+11.7 (margin)", "0", "+6.7", "10", "0 router", "7,950 design area, 60%", "working tree after d88de72", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "lp-f", "scratch layout, lp-e with power recovery, power run (19.294)", "+17.5 (margin)", "0", "+6.6", "20", "0 router", "7,962 design area, 60%", "working tree after d88de72", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "lp-h", "scratch layout, lp-e with single-drive flops after the tree, power run (19.587)", "+27.2 (margin)", "0", "+7.2", "8", "0 router", "8,013 design area, 60%", "working tree after f1b9ad6", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "lp-g", "scratch layout, lp-e with power priced, power run (18.842)", "+10.7 (margin)", "0", "+6.2", "5", "0 router", "7,893 design area, 60%", "working tree after f1b9ad6", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "lp-i", "scratch layout, lp-g with single-drive flops after the tree, power run (19.100)", "+23.3 (margin)", "0", "+6.3", "1", "0 router", "7,855 design area, 59%", "working tree after f1b9ad6, hooks of 3a78ad7", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "lp-j", "scratch layout, lp-g with the block's tree cells, power run (19.128)", "+1.7 (margin)", "0", "+7.1", "4", "0 router", "7,834 design area, 59%", "working tree after cfc7266", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "lp-k", "scratch layout, lp-g without the chain reorder, power run (18.997)", "+10.1 (margin)", "0", "+8.3", "3", "0 router", "7,905 design area, 60%", "working tree after cfc7266", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "lp", "make lp-layout and sign-off with --record, SIGNOFF PASS (18.842)", "+37.8 sign-off, +10.7 margin", "0", "+10.6 (FF) sign-off", "5", "0 sign-off, 0 router", "5,025, 59.6%", "cfc7266, rebuilt unchanged at 08cbe22", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "release-1.3", "make signoff, the four release runs and CI's test command in clean clones, SIGNOFF PASS for 1.0, ECO 1, the grade and the low-power revision", "+37.8 sign-off (revision), +21.2 (grade), +68.9 (1.0, 1.1)", "0", "+10.6 (FF) sign-off (revision)", "5 (revision)", "0 sign-off", "5,025, 59.6% (revision)", "5f83183, clean clone", "2026-12-25", "`low-power revision <lp_power.rst>`__"
   "compact-place", "floorplan and placement of the compact derivative with the report's global route, the go or no-go step: go", "+32.5 (placement, ideal clock)", "0", "n/a", "0", "not routed", "63.4% of the free rows (59.28% after the scan swap)", "working tree of 306943b", "2026-12-25", "`compact derivative <compact.rst>`__"
   "compact", "make compact-layout and sign-off with --record, SIGNOFF PASS (19.156 mW, die 12,934 um2)", "+39.7 sign-off, +5.2 margin", "0", "+11.9 (FF) sign-off", "0", "0 sign-off, 0 router", "5,066, 66.4% (65.5% of the free rows)", "306943b, unchanged at ef9d522", "2026-12-25", "`compact derivative <compact.rst>`__"
   "pre-release-1.4", "make signoff in a clean clone, SIGNOFF PASS for 1.0, ECO 1, the grade, the revision and the derivative, records compared", "+39.7 sign-off (derivative)", "0", "+11.9 (FF) sign-off (derivative)", "0 (derivative)", "0 sign-off", "5,066, 66.4% (derivative)", "ef9d522, clean clone", "2026-12-26", "`compact derivative <compact.rst>`__"
   "release-1.4", "make signoff, the five release runs and CI's test command in clean clones, SIGNOFF PASS for 1.0, ECO 1, the grade, the revision and the derivative", "+39.7 sign-off (derivative), +37.8 (revision), +21.2 (grade), +68.9 (1.0, 1.1)", "0", "+11.9 (FF) sign-off (derivative)", "0 (derivative)", "0 sign-off", "5,066, 66.4% (derivative)", "a84965a, clean clone", "2026-12-26", "`compact derivative <compact.rst>`__"
   "eco2-map1-scratch", "ECO 2 stage, first mapping weighted by wire length alone, scratch: new logic read +27.2 at SS (a NOR2xp33 behind 7.2 fF)", "+27.2 stage (new logic)", "0", "+9.3 (FF) stage", "n/a", "0 router", "5,066, 66.4%, 30 spares used", "uncommitted, before 8547aba", "2026-12-26", "`ECO 2 <compact_eco2.rst>`__"
   "eco2-map1", "make eco2-layout and sign-off with --record, SIGNOFF PASS; its SS timing model missed the out_ready budget at ideal edges by 31.5 ps (make eco2-views-check)", "+39.7 sign-off, +50.7 stage (new logic)", "0", "+8.7 (FF) sign-off", "n/a (metal only)", "0 sign-off, 0 router", "5,066, 66.4%, 30 spares used", "8547aba", "2026-12-26", "`ECO 2 <compact_eco2.rst>`__"
   "eco2-map2-scratch", "second mapping with !rst from the net at the set bit, scratch: its branch climbed to M7", "+197.4 stage (new logic)", "0", "+11.7 (FF) stage", "n/a", "0 router", "5,066, 66.4%, 30 spares used", "uncommitted, before 8db292b", "2026-12-26", "`ECO 2 <compact_eco2.rst>`__"
   "eco2", "make eco2-layout and eco2-signoff with --record, SIGNOFF PASS (19.160 mW; M6, M7, V5, V6 unchanged; 0 cells added, removed, moved or resized)", "+39.7 sign-off, +196.5 stage (new logic)", "0", "+11.9 (FF) sign-off", "n/a (metal only)", "0 sign-off, 0 router", "5,066, 66.4%, 30 spares used", "8db292b", "2026-12-26", "`ECO 2 <compact_eco2.rst>`__"
   "release-1.5", "make signoff, the six release runs and CI's test command in clean clones, SIGNOFF PASS for 1.0, ECO 1, the grade, the revision, the derivative and ECO 2", "+39.7 sign-off (ECO 2, derivative), +37.8 (revision), +21.2 (grade), +68.9 (1.0, 1.1)", "0", "+11.9 (FF) sign-off (ECO 2)", "n/a (metal only)", "0 sign-off", "5,066, 66.4% (ECO 2)", "3542f15, clean clone", "2026-12-26", "`ECO 2 <compact_eco2.rst>`__"

   "parity-1", "floorplan, placement (the go or no-go step: go, 61.97% of the free rows at the start) and layout of the parity derivative with release 1.4's floorplan; full sign-off, power missed (19.582)", "+52.3 sign-off, +26.7 placement", "0", "+13.0 (FF) sign-off", "0", "0 sign-off, 0 router", "5,180, 69.2% of the free rows", "working tree of 1cc7d06", "2026-12-26", "`parity derivative <parity.rst>`__"
   "parity-2", "scratch layout, row centred, power and slack runs (19.686)", "+47.6 sign-off", "0", "+11.2 (FF) sign-off", "0", "0 router", "not recorded", "working tree of 1cc7d06", "2026-12-26", "`parity derivative <parity.rst>`__"
   "parity-3", "scratch layout, rows stop 4 rows below the SRAM row, power and slack runs (19.425)", "+50.3 sign-off", "0", "+11.1 (FF) sign-off", "0", "0 router", "61.08% of the free rows at the start", "working tree of 1cc7d06", "2026-12-26", "`parity derivative <parity.rst>`__"
   "parity-4", "scratch layout, macro origins on the M5 pitch with 0.046 um pair gaps: routing failed", "n/a", "0", "n/a", "0", "3 router (M4 spacing between macros)", "60.40% of the free rows at the start", "working tree of 1cc7d06", "2026-12-26", "`parity derivative <parity.rst>`__"
   "parity-5", "scratch layout, as parity-4 with 0.142 um pair gaps, power and slack runs (19.463)", "+40.8 sign-off", "0", "+11.9 (FF) sign-off", "0", "0 router", "60.49% of the free rows at the start", "working tree of 1cc7d06", "2026-12-26", "`parity derivative <parity.rst>`__"
   "parity-6", "scratch layout, as parity-3 with a placement target of 0.70, power and slack runs (19.578)", "+41.0 sign-off", "0", "+10.1 (FF) sign-off", "0", "0 router", "61.08% of the free rows at the start", "working tree of 1cc7d06", "2026-12-26", "`parity derivative <parity.rst>`__"
   "parity", "make parity-layout and parity-signoff with --record, SIGNOFF OPEN on the power goal alone (19.425 mW, pending)", "+50.3 sign-off, +24.7 stage", "0", "+11.1 (FF) sign-off", "0", "0 sign-off, 0 router", "5,118, 67.4% of the free rows", "d619ee2", "2026-12-26", "`parity derivative <parity.rst>`__"
   "release-1.6", "make signoff, the seven release runs and CI's test command in clean clones: SIGNOFF PASS for 1.0, ECO 1, the grade, the revision, the derivative and ECO 2; the parity derivative SIGNOFF OPEN in make signoff and FAIL in its release run, on its power goal alone", "+50.3 sign-off (parity), +39.7 (ECO 2, derivative), +37.8 (revision), +21.2 (grade), +68.9 (1.0, 1.1)", "0", "+11.1 (FF) sign-off (parity)", "0 (parity)", "0 sign-off", "5,118, 67.4% of the free rows (parity)", "28ef75f, clean clone", "2026-12-26", "`parity derivative <parity.rst>`__"
   "parity-r1", "scratch copy of release 1.6's routed database, the recovery pass with cells within 60 ps of the worst paths held out and no closing round, power and slack runs (19.268)", "+37.5 sign-off, -8.1 stage", "0", "+10.8 (FF) sign-off", "0", "0 router", "not recorded", "working tree of e2f6a2e", "2026-12-26", "`parity power recovery <parity_power.rst>`__"
   "parity-r2", "as parity-r1 with the closing round: the recovery stage, power and slack runs (19.275)", "+42.0 sign-off, +0.8 stage", "0", "+10.8 (FF) sign-off", "0", "0 router", "not recorded", "working tree of e2f6a2e", "2026-12-26", "`parity power recovery <parity_power.rst>`__"
   "parity-7", "make parity-layout (the recovery stage on release 1.6's ECO stage database) and parity-signoff with --record, SIGNOFF PASS (19.275 mW)", "+42.0 sign-off, +0.8 stage", "0", "+10.8 (FF) sign-off", "0", "0 sign-off, 0 router", "5,076, 66.9% of the free rows", "a5cfa5d", "2026-12-26", "`parity power recovery <parity_power.rst>`__"
   "release-1.7", "make signoff, the seven release runs and CI's test command in clean clones: SIGNOFF PASS for all seven configurations; release 1.0's release run failed on routing when the out-of-memory killer ended a router tile with seven runs side by side, and passed alone", "+42.0 sign-off (parity), +39.7 (ECO 2, derivative), +37.8 (revision), +21.2 (grade), +68.9 (1.0, 1.1)", "0", "+10.8 (FF) sign-off (parity)", "0 (parity)", "0 sign-off", "5,076, 66.9% of the free rows (parity)", "bfe1ecd, clean clone", "2026-12-26", "`parity power recovery <parity_power.rst>`__"
   "parity-8", "make parity-layout (the scan-exit stage on release 1.7's recovered database: the two reset registers off the chains, 10 nets rerouted) and parity-signoff with --record, SIGNOFF PASS (19.275 mW); the scan exit check passes, and fails on release 1.7's netlist", "+42.0 sign-off, +0.8 stage", "0", "+10.8 (FF) sign-off", "0", "0 sign-off, 0 router", "5,076, 66.9% of the free rows", "a35e4ee", "2026-12-27", "`parity scan exit <parity_scan_exit.rst>`__"
   "release-1.7.1", "make signoff, the seven release runs and CI's test command in clean clones: SIGNOFF PASS for all seven configurations, the scan exit check passing on the parity derivative and its self-test failing release 1.7's netlist", "+42.0 sign-off (parity), +39.7 (ECO 2, derivative), +37.8 (revision), +21.2 (grade), +68.9 (1.0, 1.1)", "0", "+10.8 (FF) sign-off (parity)", "0 (parity)", "0 sign-off", "5,076, 66.9% of the free rows (parity)", "84ae787, clean clone", "2026-12-27", "`parity scan exit <parity_scan_exit.rst>`__"
.. Closure runs go on at the end of the table, one line and one record each.
