# PARAGONITE-L2RE

PARAGONITE-L2RE is the dirty-summary release engine of one L2 slice of a unified-memory GPU. It
records which 1 KB segments of which 64 KB pages hold dirty data, and at a kernel end, a scope fence
or a page migration it asks the slice's tag pipeline to write back exactly those segments. The top
level `l2re_top` holds the release sequencer, the four-way record merge, the 256-entry writeback
queue and the completion counters. Each of the slice's four sub-banks has its own summary partition
`l2re_part`, which is hardened once and placed four times. The block has ten SRAMs and is built in
ASAP7. Revision A0 runs at 960 MHz; revision B0 reaches 1.0 GHz by a timing ECO on the routed A0
database.

![Routed top: the four partitions along the south edge with their SRAMs, the top's logic and its two queue SRAMs above, and the M7 supply straps](doc/images/l2re_top_overview.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst)
and the design review in [doc/design_review.rst](doc/design_review.rst).

## Release 1.0

Release 1.0 is commit e486ade: revision A0 at 960 MHz and revision B0 at 1.0 GHz, both levels. From a
clean clone of that commit with an empty `build/`, `make signoff` rebuilt both revisions and judged them
(SIGNOFF PASS at `l2re_part`, `l2re_top`, `l2re_part_b0` and `l2re_top_b0`, run r1), `make handoff` wrote
the hand-off of both revisions, and the sign-off command with `--release` then passed all four
configurations. The verdicts, report excerpts and the hand-off's manifests are in
[runs/r1_release.rst](runs/r1_release.rst). The slacks are those of the targets table below.

The RTL was frozen at commit e1facd6. One change followed for a failing sign-off goal: the fold of
displaced summary ways into buffered entries (commits 2e3b123 to 35053b8), which removes the early-flush
duplicate that the review of the sent maps found (`flush_release_overhead_cycles` 74 -> 10 cycles
against 40). See the specification's "Displaced ways of buffered pages" and the design review.

`signoff/pending` is empty. One target of the specification that the command does not judge is
missed, so release 1.0 does not meet every target, and `make signoff` ends with an error for it:

- The partition's utilisation is 59.1% of the locked outline against the target of 56% (within 2
  points), because the fold added logic and repair buffers after the outline was frozen (run records
  c6_fold and s9_fold_signoff). The own layout-figures check fails on it at both revisions. Meeting it
  needs about 89 um2 (1.8%) less standard-cell area in the locked outline. A trial that let the repair
  give slack back for area gained nothing (u1). Most of the 1,476 hold buffers sit on scan links between
  flops of different clock leaves, and a chain order that follows the leaves would save about 60 um2 of
  them (r1_release).

Known weaknesses that stand:

- The review's finding 3 (duplicates when stores during a walk reallocate an emitted entry) is not
  fixed; it lies outside the bound's conditions (design review).
- Mutants that no bench test kills, each listed with its reason in runs/s9_fold_signoff.rst: two in the
  ring bridge, the clock inversion at a sent-map clock gate, and three in the fold's logic, one of which
  is also the top's.
- The SRAMs have typical timing views only and no layout of their own. Paths through them are timed at
  every corner from the typical view with a 10% derate, and the power and IR-drop figures use the
  specification's macro power, so all three are estimates.
- The kit has one set of extraction rules, so the slow, typical and fast parasitics are equal.
- The pipeline model cannot show the need for the owed-fold restriction at its size; the bench covers it.

The hand-off of each revision, built by `make handoff` into `build/handoff/A0` and `build/handoff/B0`,
holds the top's GDS with the partitions merged and the partition's, the LEF abstracts, the timing views
at the slow, typical and fast corners, the final netlists, the parasitics of each corner, the written
constraints of both modes, B0's ECO reports and a manifest. The integration notes list each file with
the make target that builds it.

## Targets and results

Figures come from the runs named (see `runs/README.rst`), built from commit 74239e5; runs s13 to s16
(commit f7d2a5f) and the release run r1 (commit e486ade) rebuilt the same layouts and gave the same
figures. Times at SS,
0.63 V, 100 C with 5% OCV and 30 ps setup uncertainty; hold at SS, TT and FF with 8 ps.

| target | limit | partition | top | run |
|---|---|---|---|---|
| A0 main clock, setup slack | 960 MHz (1041.6 ps), slack >= 0 | +38.3 ps | +40.4 ps | s9, s10 |
| A0 hold slack, every corner | >= 0 | +9.7 ps | +11.0 ps | s9, s10 |
| B0 main clock, setup slack | 1.0 GHz (1000 ps), slack >= 0 | +17.8 ps | +16.4 ps | s11, s12 |
| B0 hold slack | >= 0 | +9.8 ps | +11.7 ps | s11, s12 |
| B0 ECO changes | at most 4% of cells per level | 206 resized, 2 moved, 0.63% | 7 resized, 0.04% | e4 |
| flat timing, both modes, slow and fast | slack >= 0 | A0 setup +30.8, hold +9.5 ps; B0 setup +5.3, hold +9.5 ps | | own check on f7, e4 |
| ring clock | 200 MHz, asynchronous | met | met | s9 to s12 |
| port budgets (store 40%, release 50%, link 45%, ring 50%) | met at the mean clock arrival | met | met | s9 to s12 |
| partition utilisation | 56% | **59.1% (miss)** | n/a | own figures on f7 |
| channels between partitions | 10 um at most | n/a | 5.17 um | own figures on f7 |
| SLVT share of cells | 28% at most, both revisions | 0% | 0% | own figures on f7, e4 |
| static IR drop (3% per rail, shared) | partition 1.8%, top 1.2% | met | met | s9 to s12 (estimate) |
| routing layers | partition to M6, top to M7 | met | met | s9 to s12 |
| cells | about 20,000 per partition, 10,000 own at the top | 26,237 (`CB_DEPTH` 16) | 15,038 | synthesis in s9, s10 |
| die area at RTL freeze | 10,836 um2 partition, 63,581 um2 top | 10,835.5 um2 | 63,580.5 um2 | s9, s10 |
| store hits | one per cycle per sub-bank | 100% | | bench |
| new-page stores | one per two cycles | 50% | | bench |
| release to first request | 16 cycles | 11 | | bench |
| scope release overhead | D + 40 cycles | 11 | | bench |
| same, page in buffer and summary | D + 40 cycles | 10 | | bench |
| same, displaced way of a buffered page (early flush) | D + 40 cycles | 10 | | bench |
| coverage | 90% lines and branches | met | met | s9, s10 |

Not in the table: the partition's cell count is 31% over the estimate because of the sent maps and the
fold, and the top's own logic is 50% over its estimate. The partition's mutation runs (s13, s15) leave six
survivors and the top's (s14, s16) one, each listed with the reason that no specified behaviour shows it:
two in the ring bridge, the clock inversion at a sent-map clock gate, and three in the fold's logic, one
of which is also the top's (s9_fold_signoff).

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
| `make signoff` | everything from a clean checkout, then the sign-off command on each level, the own checks and their fault cases, and revision B0 (`make signoff-b0`) |
| `make b0` | revision B0: the timing ECO on the routed A0 databases, the B0 views and the changed-cell count |
| `make own-checks` | scan shift of every chain, four-state reset simulation, flat timing in both modes at slow and fast, utilisation, channels and SLVT share |
| `make own-checks-b0` | the same own checks on revision B0, with its changed-cell counts |
| `make own-check-faults` | each own check on its bad inputs in `tests/cases/`; each must fail |
| `make model` | the two Murphi protocol models (outside CI) |
| `make handoff` | the hand-off of both revisions (`make handoff-A0`, `make handoff-B0`): streams, abstracts, timing views, netlists, parasitics, constraints, B0's ECO reports and a manifest; run it after `make signoff`, whose reports the manifest names |
| `make picture-LEVEL` | the layout picture of a level |
| `make overview-l2re_top` | the overview picture above |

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
| `eco/` | the timing ECO of revision B0 |
| `handoff/` | the hand-off's extraction, constraints and manifest scripts |
| `flow/` | constraints by mode (`flow/sdc`), the layout settings of each level and one script per stage |
| `scripts/` | the own checks |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures (`runs/signoff.csv`) |
| `tests/cases/` | bad inputs for the own checks |
| `tools/` | everything that names the installed tools |
