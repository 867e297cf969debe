# PARAGONITE-L2RE

PARAGONITE-L2RE is the dirty-summary release engine of one L2 slice of a unified-memory GPU. It
records which 1 KB segments of which 64 KB pages hold dirty data, and at a kernel end, a scope fence
or a page migration it asks the slice's tag pipeline to write back exactly those segments. The top
level `l2re_top` holds the release sequencer, the four-way record merge, the 256-entry writeback
queue and the completion counters. Each of the slice's four sub-banks has its own summary partition
`l2re_part`, which is hardened once and placed four times. The block has ten SRAMs and is built in
ASAP7. Revision A0 runs at 960 MHz; revision B0 reaches 1.0 GHz by a timing ECO on the routed A0
database, and the speed grade C0 reaches 1.1 GHz by timing ECO rounds on the routed B0 databases.

![Routed top: the four partitions along the south edge with their SRAMs, the top's logic and its two queue SRAMs above, and the M7 supply straps](doc/images/l2re_top_overview.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst)
and the design review in [doc/design_review.rst](doc/design_review.rst).

## Release 1.3 (in progress)

Release 1.3 rebuilds the three revisions on a base that carries spare cells at both levels, so that a
functional fix after masks can be made in metal only. It is not signed off yet, and `release-1.2`
remains the released state. From a clean clone of commit 440ac26 with an empty `build/`, `make signoff`
laid A0 out again with the spares and made B0 and C0 again from the new base by `make b0` and `make c0`
(run r4, [runs/r4_release.rst](runs/r4_release.rst)). At this commit:

- `l2re_part` and `l2re_part_b0` give SIGNOFF PASS (r4).
- `l2re_part_c0` gave SIGNOFF FAIL in r4: its constraint audit of func mode ran past the command's
  60-minute time-out with six runs side by side, so `clocks`, `sdc`, `constrained` and `exceptions` failed
  unrun (its timing passed: setup +11.9 ps, hold +10.4 ps). The C0 configurations now triple the time-outs
  (`patience = 3`). The four items stand in `signoff/pending`.
- `l2re_top` and `l2re_top_b0` give SIGNOFF PASS (r4). `l2re_top_c0` failed only `levels`, because it
  reads the C0 partition's failed report, and so `make signoff` failed.
- Reruns of both C0 levels with the tripled time-outs did not close C0. The partition's rerun had passed
  every other check again and had no verdict after three hours, its constraint audit of func mode having
  taken about 105 minutes. The top's rerun, started before that report existed, failed `power`, `ir` and
  `levels` unrun for the missing partition report and passed everything else (r4). The cure is most likely in the C0 constraints, where `clk` and
  `ring_clk` have no common period (STA-1010); that would make C0's rounds again.
- `make handoff-A0 handoff-B0` wrote A0's and B0's hand-off with the spare lists. C0's hand-off, the
  release runs and the tag wait for C0's sign-off.
- Every own check passed at A0, B0 and C0 in r4: scan shift, four-state reset, flat timing, layout
  figures, spare cells and changed-cell counts, and all 21 + 2 fault cases of the own checks.

Figures of the new base (r4):

- Spare cells (specification, "Spare cells"): the partition holds 35 groups of 16 spares and 2 ties
  (630 cells, 1.81% of its 34,799 functional cells, 79.6 um2), the top 28 groups of 13 spares and 2 ties
  (420 cells, 2.42% of its 17,331 functional cells, 48.2 um2). A complete group lies within 19.20 um of
  every functional cell of the partition (limit 20 um) and within 27.43 um at the top (limit 30 um). The
  groups are placed by script after global routing's repair, denser over the risk units, and none lies in
  a channel or an SRAM's halo (own spare check).
- Every spare input is tied in its group, every output is open, no spare is in a scan chain or on the
  clock tree, and no B0 or C0 round changed a spare (own spare check at each revision; fault case
  `spare_input_open`). The partition's final netlists of A0, B0 and C0, spares in place, passed the
  sign-off's equivalence, and so did the tops'.
- The partition's utilisation is 55.6% with the spares and 54.6% without them, within 56% +/- 2. The
  spares and ties leak 0.066 uW in the partition and 0.041 uW at the top at the typical corner.
- Sign-off timing at A0 / B0 / C0: partition setup +53.2 / +40.7 / +11.9 ps and hold +9.9 / +9.9 /
  +10.4 ps; top setup +92.8 / +72.0 / +20.2 ps and hold +11.5 ps at each. Workload power at TT:
  18.03 / 18.44 / 19.46 mW for the partition and 89.11 / 91.19 / 96.40 mW for the block, as at 1.2.
- B0's round changes no instance. C0's rounds, ranked again on the new base, change 1,297 + 40 = 1,337
  partition instances (3.84% of 34,799) and 240 at the top (1.38% of 17,331), counted without the spares.
  SLVT share at C0: 3.6% of the partition's functional cells, 1.4% of the top's. Flat timing of C0 in func
  mode gives setup +1.0 ps at the slow corner and hold +9.4 ps at the fast corner.
- A layout stage that fails after writing its database no longer leaves it for make to take as up to
  date (`.DELETE_ON_ERROR`, shown in r4).
- A placement guide for the coalescing buffer and the store input beside the store pins shortened C0's
  worst path on the layout but overflowed global routing (run g12), so the base is placed without one.

Open at this commit, besides the sign-off above:

- The top's spares are 2.42% of its cells, over the plan's 1 to 2%: its cells lie in a strip 46 um high
  and 300 um long and in the row band under the partitions, and the reach of 30 um there takes 28 groups
  however small they are. The top's group is smaller than the partition's for that reason.
- The reach holds with 0.8 um to spare in the partition and 2.6 um at the top.
- C0's partition keeps +1.0 ps of setup in the flow's own timing and in flat timing, and 54 instances
  of the 4% remain.
- Every item open at 1.2 stays open, except the failed-stage rule (above).

The targets table below is still release 1.2's (r3).

## Release 1.2

Release 1.2 is commit c1fac76 (tag `release-1.2`): revisions A0 and B0 as released in 1.1, and the
speed grade C0 at 1.1 GHz (909.1 ps), both levels. From a clean clone of commit a51f2da with an empty
`build/`, `make signoff` rebuilt the three revisions and judged them, with the figures recorded
(`SIGNOFF_FLAGS=--record`), and exited 0: SIGNOFF PASS at `l2re_part`, `l2re_top`, `l2re_part_b0`,
`l2re_top_b0`, `l2re_part_c0` and `l2re_top_c0`, and every own check passed at every revision (run r3).
A0 and B0 rebuilt to the same final DEFs and recorded the same figures as in release 1.1. Commits
64c98b3 and c1fac76 add to a51f2da the hand-off of C0's per-round reports, C0's recorded figures and
documents, and change no input of the build. On c1fac76, `make handoff` wrote the hand-off of the three
revisions, and the sign-off command with `--release` passed all six configurations. The verdicts, the
hand-off and the release runs are in [runs/r3_release.rst](runs/r3_release.rst), the profile, trials and
rounds of C0 in [runs/g1_c0_speed_grade.rst](runs/g1_c0_speed_grade.rst).

Closed at 1.2:

- C0 signs off at 1.1 GHz at both levels: setup +12.3 ps in the partition and +14.9 ps at the top, hold
  +8.7 and +10.5 ps (r3). Every other target holds at C0's period, the port budgets at the same shares.
- The routed B0 databases, timed against the C0 constraints (`make profile-c0`, run g1), failed 935
  partition endpoints by up to 62.1 ps (TNS -39.3 ns), 853 of them the record FIFO's entries behind one
  wide compare cone, and 6 top endpoints by up to 13.3 ps. No port path and no path through an SRAM or
  a partition failed, so threshold swaps and sizing could close every class.
- The partition took two rounds, 1,254 and 40 instances (1,294 in all, 3.72% of 34,799: 1,202 threshold
  swaps to SLVT and 92 sizes), and the top one round of 100 swaps (0.58%). Nothing was added,
  moved or removed, and the frozen check of both C0 reports counts the same. SLVT share: 3.5% of the
  partition's cells, 0.6% of the top's.
- Power at the workload, typical corner, rises from B0 to C0 by the clock: 18.44 to 19.46 mW in the
  partition and 91.20 to 96.40 mW for the block; the partition's leakage from 0.277 to 0.297 mW (+7%)
  by the SLVT swaps, the top's own from 0.264 to 0.265 mW.
- `make handoff` writes C0's hand-off beside A0's and B0's, with each round's changed instances and the
  profile that planned them.

Open at 1.2:

- Every item open at 1.1 stays open (below).
- C0's partition keeps +2.7 ps of setup in the flow's own timing and in flat timing (+12.3 ps at
  sign-off): 97 instances of the 4% remain for any later change of C0.
- At 909.1 ps the timer finds no common period of `clk` and `ring_clk` (warning STA-1010); the crossings
  are bounded by their own maximum delays, so timing is not changed, but the sign-off's constraint audit of
  func mode runs longer.
- A layout stage that fails after writing its database leaves outputs that make then takes as up to date
  (seen once in this work, when a round's report folder was missing); the build has no rule to delete
  them.

## Release 1.1

Release 1.1 is commit b326143 (tag `release-1.1`): revision A0 at 960 MHz and revision B0 at 1.0 GHz,
both levels, with the partition's area recovered inside its locked outline. From a clean clone of
commit de6f381 with an empty `build/`, `make signoff` rebuilt both revisions and judged them, with the
figures recorded (`SIGNOFF_FLAGS=--record`), and exited 0: SIGNOFF PASS at `l2re_part`, `l2re_top`,
`l2re_part_b0` and `l2re_top_b0`, and every own check passed at both revisions (run r2). Commit b326143
adds the recorded figures and the records to that commit. On b326143, `make handoff` wrote the
hand-off of both revisions, and the sign-off command with `--release` passed all four configurations.
The verdicts and report excerpts are in [runs/r2_release.rst](runs/r2_release.rst), the area work in
[runs/u2_area_recovery.rst](runs/u2_area_recovery.rst).

Closed at 1.1:

- The partition's utilisation is 54.6% at A0 and at B0, within the target of 56% +/- 2 (own
  layout-figures check on r2). An area table by RTL unit and kind (`make area-l2re_part`) showed where
  release 1.0's 59.1% came from. The layout may now use the kit's `xp` and `x1p` cells, its hold
  buffers serve hold repair only, and the scan chains follow the clock leaves. The routed partition
  went from 4,872.5 to 4,503.0 um2, of which about 110 um2 buy 50 ps of setup slack kept in hand for B0.
- B0's timing round changes no instance at either level (run e5, and the frozen check of r2). The
  project's count now counts every resized, added, moved and removed instance as the frozen check
  does: release 1.0's round changed 208 partition instances, 66 of them resized and then moved.
- The partition's picture shows its SRAMs, its units, its straps and pins (below).
- The bench run of the freeze record is renamed t1, so run names are unique.

![Routed partition: the two SRAMs, the standard cells by RTL unit, the M5 and M6 supply straps and the pins](doc/images/l2re_part.png)

Open at 1.1, each unchanged since 1.0 unless said otherwise:

- The placed cell count is 156,469 for the top with its four partitions (17,273 + 4 x 34,799), 1.74
  times the specification's "about 90,000". Synthesis gives 27,414 cells per partition and 13,338 at
  the top against estimates of 20,000 and 10,000; the coalescing buffer's depth of 16 and the sent maps
  make the partition larger.
- The review's finding 3 (duplicates when stores during a walk reallocate an emitted entry) is not
  fixed; it lies outside the bound's conditions (design review).
- Mutants that no bench test kills, each listed with its reason in runs/s9_fold_signoff.rst: two in the
  ring bridge, the clock inversion at a sent-map clock gate, and three in the fold's logic, one of which
  is also the top's. Run r2 left the same six in the partition (mutants 11, 91, 102, 103, 108 and
  110) and the same one at the top (90).
- The SRAMs have typical timing views only and no layout of their own. Paths through them are timed at
  every corner from the typical view with a 10% derate, and the power and IR-drop figures use the
  specification's macro power, so all three are estimates.
- The kit has one set of extraction rules, so the slow, typical and fast parasitics are equal.
- The pipeline model cannot show the need for the owed-fold restriction at its size; the bench covers it.
- The record FIFO's entry enables carry most of the partition's setup repair (run record u2); they were
  left as they are, since the target was met without an RTL change.
- Workload power rose by 0.5 to 0.8% against release 1.0 (table below), because the setup margin
  sizes cells up.

Release 1.0 (commit e486ade, run r1) met every target but the partition's utilisation.

The hand-off of each revision, built by `make handoff` into `build/handoff/A0` and `build/handoff/B0`,
holds the top's GDS with the partitions merged and the partition's, the LEF abstracts, the timing views
at the slow, typical and fast corners, the final netlists, the parasitics of each corner, the written
constraints of both modes, B0's ECO reports and a manifest. The integration notes list each file with
the make target that builds it.

## Targets and results

All figures come from run r3, the clean rebuild of release 1.2, except where another run is named (see
`runs/README.rst`); A0 and B0 gave the same figures in r2. Times at SS, 0.63 V, 100 C with 5% OCV and
30 ps setup uncertainty; hold at SS, TT and FF with 8 ps.

| target | limit | partition A0 / B0 / C0 | top A0 / B0 / C0 |
|---|---|---|---|
| main clock, setup slack | A0 960 MHz (1041.6 ps), B0 1.0 GHz (1000 ps), C0 1.1 GHz (909.1 ps), >= 0 | +55.9 / +43.4 / +12.3 ps | +100.8 / +80.0 / +14.9 ps |
| worst setup path | | `cmd_op[0]` to `walk_op_q[0]` (A0, B0); `u_buffer.g_entry[0].page_q[1]` to `u_store_input.head_segment_q[3]` (C0) | `rel_valid` to `u_sequencer.release_first[0][27]` (A0, B0); `u_record_input3.arrival[90]` to `u_merge.same_page_q[5]` (C0) |
| hold slack, every corner | >= 0 | +10.3 / +10.3 / +8.7 ps | +10.5 / +10.5 / +10.5 ps |
| B0 ECO changes | at most 4% of cells per level | 0 instances (e5) | 0 instances (e5) |
| C0 changes, per round | at most 4% of cells per level, all rounds | 1,254 + 40 = 1,294 instances, 3.72% (e7) | 100 instances, 0.58% (e7) |
| flat timing, both modes, slow and fast | slack >= 0 | | A0 setup +70.4, hold +8.0 ps; B0 setup +28.8, hold +8.0 ps; C0 setup +2.7, hold +8.0 ps (own check) |
| ring clock | 200 MHz, asynchronous | met | met |
| port budgets (store 40%, release 50%, link 45%, ring 50%) | met at the mean clock arrival | met | met |
| widest port register from its clock's mean | 5% of the period (52.1 / 50.0 / 45.5 ps) | 7.3 / 7.3 ps, `scan_lockup_4` (FF); 7.8 ps, `u_record_fifo.rec_q[26]` (C0, SS) | 12.0 / 12.0 / 12.1 ps, `u_issue.wb_seg[1]` |
| partition utilisation | 56% +/- 2 | 54.6% / 54.6% / 54.6% (own figures) | n/a |
| channels between partitions | 10 um at most | n/a | 5.17 um |
| SLVT share of cells | 28% at most | 0% / 0% / 3.5% | 0% / 0% / 0.6% |
| static IR drop, VDD and VSS | partition 1.8%, top 1.2% per rail | VDD 0.31 / 0.32 / 0.33%, VSS 0.32 / 0.32 / 0.34% | VDD 0.78 / 0.79 / 0.84%, VSS 0.84 / 0.87 / 0.95% |
| routing layers | partition to M6, top to M7 | met | met |
| placed standard cells | about 90,000 for the block | 34,799 (all revisions) | 17,273 own; 156,469 with 4 partitions (**1.74x**) |
| synthesized cells | about 20,000 per partition, 10,000 own at the top | 27,414 | 13,338 |
| power at the workload, typical corner | | 18.03 / 18.44 / 19.46 mW (r1: 17.89 / 18.29) | 89.12 / 91.20 / 96.40 mW with the partitions (r1: 88.67 / 90.73) |
| leakage in that power | | 0.277 / 0.277 / 0.297 mW | 0.264 / 0.264 / 0.265 mW, the top's own cells |
| die area at RTL freeze | 10,836 um2 partition, 63,581 um2 top | 10,835.5 um2 | 63,580.5 um2 |
| store hits | one per cycle per sub-bank | 100% | |
| new-page stores | one per two cycles | 50% | |
| release to first request | 16 cycles | 11 | |
| scope release overhead | D + 40 cycles | 11 | |
| same, page in buffer and summary | D + 40 cycles | 10 | |
| same, displaced way of a buffered page (early flush) | D + 40 cycles | 10 | |
| coverage | 90% lines and branches | 100% / 99.6% | 100% / 99.7% |

`make release-figures` prints the placed cells, worst paths, drops, port registers, power and leakage
from the six sign-off reports of a build. The port register distance is the worst over the corners of func mode.
The mutation runs of r2 caught 96.7% of the partition's draw (75% of its control draw) and 100% of the
top's (95%); the six survivors of the partition and one of the top are those of s9, each listed with the
reason that no specified behaviour shows it (s9_fold_signoff).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage and mutants at the top;
lock, design, bench and coverage on the partition), the partition's flow through scan stitching with the placed
design gate and the floorplan and scan check, their fault cases, equivalence of that netlist to the
RTL, and the early sign-off of both levels. It takes about 20 minutes on 4 threads.

Other targets:

| target | what it does |
|---|---|
| `make all` | both levels to GDS, the partition's views, the top's supply feed points |
| `make signoff` | everything from a clean checkout, all three revisions, then the sign-off command on each level (the revisions side by side), the own checks of every revision and their fault cases; `SIGNOFF_FLAGS=--record` records the figures |
| `make b0` | revision B0: the timing ECO on the routed A0 databases, the B0 views and the changed-cell count |
| `make c0` | speed grade C0: the rounds on the routed B0 databases, the C0 views, each round's changed cells and profile |
| `make profile-c0` | the routed B0 databases timed against the C0 constraints, by path class |
| `make own-checks` | scan shift of every chain, four-state reset simulation, flat timing in both modes at slow and fast, utilisation, channels and SLVT share |
| `make own-checks-b0` | the same own checks on revision B0, with its changed-cell counts |
| `make own-checks-c0` | the same own checks on C0, with its changed-cell counts |
| `make own-check-faults` | each own check on its bad inputs in `tests/cases/`; each must fail |
| `make model` | the two Murphi protocol models (outside CI) |
| `make handoff` | the hand-off of the three revisions (`make handoff-A0`, `handoff-B0`, `handoff-C0`): streams, abstracts, timing views, netlists, parasitics, constraints, the ECO reports of B0 and C0 and a manifest; run it after `make signoff`, whose reports the manifest names |
| `make picture-LEVEL` | the layout picture of a level |
| `make overview-l2re_top`, `make overview-l2re_part` | the overview pictures above |
| `make area-l2re_part` | the routed partition's cell area by RTL unit and kind (`make area-diff-l2re_part AREA_BASE=...` compares two) |
| `make equiv-final` | equivalence of the routed partition netlist to the RTL |
| `make release-figures` | the targets table's layout figures from the six sign-off reports |
| `make report-faults` | the fault cases of the release figures, on the sign-off reports |

Set `THREADS` (default 4) to pin the thread count; a run repeats exactly at a fixed count. Keep
`build/` out of the checkout, for example as a link to a folder under `/var/cache`.

## Tools needed

- `signoff`, the machine's sign-off command, which judges every level. Only its SIGNOFF PASS counts
  as signed off.
- Synthesis, placement and routing, simulation and equivalence checking: the tools, their versions
  and which one runs each step are listed in [tools/README.rst](tools/README.rst), and every
  tool-specific command stays in `tools/`.
- KLayout for the GDS merge and the pictures, Verilator (through the sign-off command), and the
  Debian package `rumur` for `make model`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the top (`rtl/top`), the partition (`rtl/part`) and shared units and wrappers (`rtl/common`); SRAM models in `rtl/models` |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the release messages and the partition pipeline |
| `eco/` | the timing ECO of revision B0 and the rounds of C0 |
| `handoff/` | the hand-off's extraction, constraints and manifest scripts |
| `flow/` | constraints by mode (`flow/sdc`), the layout settings of each level and one script per stage |
| `scripts/` | the own checks |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures (`runs/signoff.csv`) |
| `tests/cases/` | bad inputs for the own checks |
| `tools/` | everything that names the installed tools |
