# PARAGONITE-L2RE

PARAGONITE-L2RE is the dirty-summary release engine of one L2 slice of a unified-memory GPU. It
records which 1 KB segments of which 64 KB pages hold dirty data, and at a kernel end, a scope fence
or a page migration it asks the slice's tag pipeline to write back exactly those segments. The top
level `l2re_top` holds the release sequencer, the four-way record merge, the 256-entry writeback
queue and the completion counters. Each of the slice's four sub-banks has its own summary partition
`l2re_part`, which is hardened once and placed four times. The block has ten SRAMs and is built in
ASAP7. Revision A0 runs at 960 MHz. Revision B0 reaches 1.0 GHz by a timing ECO on the routed A0
database, and the speed grade C0 reaches 1.1 GHz by timing ECO rounds on the routed B0 databases.
Both levels carry spare cells in their base layers, so that a functional fix after masks can be made
in metal only.

![Routed top: the four partitions along the south edge, the top's logic and queue SRAMs above](doc/images/l2re_top_overview.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst),
the design review in [doc/design_review.rst](doc/design_review.rst), the history of every release in
[doc/release_notes.rst](doc/release_notes.rst) and every run in [runs/README.rst](runs/README.rst).

## Release state

Release 1.5 is the commit tagged `release-1.5`. It changes no RTL, test, constraint or layout script:
it corrects three statements of the documents (what D of the scope release bound counts, the store
rate with new pages of full sets on all four ports, and how the bench counts D) and the reason of the
frame register's crossing waiver in the six sign-off configurations. From a clean clone of commit
81972b6 with an empty `build/` and no other run on the machine, `make signoff THREADS=4
SIGNOFF_FLAGS=--release` rebuilt the three revisions and judged the six configurations with the
release bars (run r9). It gave r8's layout and figures again, so the figures recorded by r8 stand.
The commits after 81972b6 change documents and records, and add a bench test that was taken out
again because the bench is a locked file (run r10 failed the lock check), so the bench and every
other input of the sign-off runs are 81972b6's. The record is
[runs/r9_release.rst](runs/r9_release.rst); release 1.4's faults, mends and run are in
[runs/r8_release.rst](runs/r8_release.rst) and the release notes.

Closed at 1.5:

- The interface specification defines D as the pairs of a segment number and a sub-bank whose dirty
  bit is set, or whose store waits in an input register, when the release is accepted, and says when a
  record clears the bits, so that a store taken while a request for its pair is still to be issued
  counts and is requested again. The specification's Stores and Scope release bound sections agree.
- The specification's Store rates section gives the four-port figure for new pages of full sets as one
  store per cycle for the four ports together, shared by the merge's order.
- The frame register's qualified crossing waiver also names the frame's change after the ring side
  ends a request because the main domain dropped ready, and why that is safe.
- The weakness listed at 1.4, that the id reads cut by a main reset could not show a bridge read
  data register that follows the register file during the reset, does not exist: the register files'
  own read data registers are reset to 0, so such a bridge returns 0. Probe runs of the bench's
  `test=reset_main` on a bridge that follows the register file in reset, and on one that clears its
  register in reset, both failed in the id reads (run record r9).
- SIGNOFF PASS at all six configurations with the release bars in r9: `l2re_part` (29 passed),
  `l2re_top` (30), `l2re_part_b0` (30), `l2re_top_b0` (31), `l2re_part_c0` (30) and `l2re_top_c0`
  (31), each report with `release: true` and the record check passed. Every own check and all
  21 + 2 fault cases passed. `make handoff` wrote A0, B0 and C0, each manifest naming 81972b6 as
  clean (r9).

Open at 1.5:

- C0's partition keeps +1.9 ps of setup in the flow's own timing and in flat timing (r8, r9). Its
  rounds used 1,358 of the 1,389 instances that the 4% allows, so 31 remain for a later change of C0.
- The sign-off's constraint audit of C0's partition needs the tripled time-out (`patience = 3`): it
  took 55 minutes in r9 beside the other partitions (66 in r8, 89 in r7). The cause was not found.
- A0's constraints still give the timer's warning of no common period of `clk` (1041.6 ps) and
  `ring_clk` (r9: 675 warnings STA-1010 in the partition's timing logs, 846 at the top). A0's
  partition audit took 42 minutes in r9 and 52 in r8 with three runs side by side, against the
  command's 60-minute time-out, which A0 does not stretch.
- The top's spares are 2.41% of its functional cells, over the plan's 1 to 2%, because a reach of
  30 um over its long strip of cells takes 28 groups (r8, r9).
- The spare reach holds by 0.8 um in the partition and 2.2 um at the top (r8, r9).
- Open since 1.0 and 1.1, each explained in the release notes: the placed cell count is 1.74 times
  the specification's "about 90,000"; the design review's finding 3 (duplicates when stores during
  a walk reallocate an emitted entry) is not fixed; five mutants of the partition and one of the top
  survive, each with its reason; the SRAMs have typical timing views only, so their timing, power
  and drop are estimates; the kit's one set of extraction rules makes the corners' parasitics equal;
  the pipeline model cannot show the need for the owed-fold restriction at its size; the record
  FIFO's entry enables carry most of the partition's setup repair; workload power rose 0.5 to 0.8%
  against release 1.0 with the setup margin.

## Targets and results

Figures from run r8, the clean run of release 1.4, unless another run is named; run r9, the clean run
of release 1.5, gave every figure of the table again from the same layout ([runs/README.rst](runs/README.rst)).
Functional cells and spare cells are counted apart: cell counts, shares and the 4% rule use the
functional cells. Times are at SS, 0.63 V, 100 C with 5% OCV and 30 ps setup uncertainty, hold at SS,
TT and FF with 8 ps.

| target | limit | partition A0 / B0 / C0 | top A0 / B0 / C0 |
|---|---|---|---|
| main clock, setup slack | A0 960 MHz (1041.6 ps), B0 1.0 GHz (1000 ps), C0 1/1.1 GHz (909.09 ps), >= 0 | +43.2 / +30.7 / +10.6 ps | +73.7 / +51.0 / +17.0 ps |
| worst setup path | | `cmd_first[6]` to `walk_first_q[6]` (A0, B0); `u_summary.m_tag_row_q[37]` to `u_record_fifo.entry_q[4][23]` (C0) | `st2_addr[13]` to `u_part2/st_addr[13]` (A0); `u_registers.completed_count[2]` to `u_registers.completed_count[31]` (B0); `cmp_ready` to `u_sequencer.outstanding[0]` (C0) |
| hold slack, every corner | >= 0 | +8.1 / +6.8 / +7.6 ps | +9.5 / +9.5 / +9.5 ps |
| B0 ECO changes | 4% of functional cells per level | 1 instance | 0 instances |
| C0 changes, all rounds | 4% of functional cells per level | 1,238 + 120 = 1,358 instances, 3.91% of 34,730 | 306 instances, 1.76% of 17,412 |
| SLVT share of functional cells | 28% at most | 0% / 0% / 3.6% (3.3% after round 1) | 0% / 0% / 1.7% |
| flat timing, both modes, slow and fast (own check) | slack >= 0 | | func setup at SS +62.5 / +21.2 / +1.9 ps; hold at FF +9.5 ps in every revision; shift setup +699 ps or more |
| ring clock | 200 MHz, asynchronous | met | met |
| port budgets (store 40%, release 50%, link 45%, ring 50%) | met at the mean clock arrival | met | met |
| widest port register from its clock's mean | 5% of the period (52.1 / 50.0 / 45.5 ps) | `clk` 20.7 / 20.7 / 20.9 ps, `u_registers.events_q[0]` (SS); `ring_clk` 2.2 ps, `scan_lockup_8` (TT) | `clk` 11.3 / 11.3 / 11.4 ps, `u_issue.wb_seg[4]` (SS); `ring_clk` 1.1 ps, `u_ring_node.frame[3]` (SS) |
| utilisation with spares (own figures) | 56% +/- 2 | 55.1% in every revision | 15.1% (no target) |
| utilisation without spares | | 54.1% in every revision | 14.8% |
| channels between partitions | 10 um at most | n/a | 5.17 um |
| static IR drop, VDD and VSS | partition 1.8%, top 1.2% per rail | VDD 0.31 / 0.32 / 0.33%, VSS 0.32 / 0.32 / 0.34% | VDD 0.77 / 0.79 / 0.83%, VSS 0.77 / 0.78 / 0.82% |
| routing layers | partition to M6, top to M7 | met | met |
| placed functional cells | about 90,000 for the block | 34,730 (34,739 in C0) | 17,412 own; 156,332 with 4 partitions (**1.74x**) |
| spare cells and ties | 1 to 2% of functional cells (plan) | 36 groups, 576 + 72 = 648, 1.87% | 28 groups, 364 + 56 = 420, **2.41%** |
| spare reach | partition 20 um, top 30 um | 19.20 um | 27.76 um |
| spare leakage, typical corner | | 0.068 uW | 0.041 uW |
| synthesized cells | about 20,000 per partition, 10,000 own at the top | 27,515 | 13,647 |
| power at the workload, typical corner | | 18.03 / 18.44 / 19.47 mW | 89.18 / 91.26 / 96.48 mW with the partitions |
| leakage in that power | | 0.276 / 0.276 / 0.295 mW | 0.263 / 0.263 / 0.265 mW, the top's own cells |
| die area at RTL freeze | 10,836 um2 partition, 63,581 um2 top | 10,835.5 um2 | 63,580.5 um2 |
| store hits | one per cycle per sub-bank | 100% | |
| new-page stores | one per two cycles | 50% | |
| release to first request | 16 cycles | 10 | |
| scope release overhead, worst of the bench's scope releases | D + 40 cycles | 17 | |
| same, one-segment records behind a 64-segment record | D + 40 cycles | 9 | |
| same, pages in buffer and summary among trimmed ways, four sub-banks | D + 40 cycles | 17 | |
| same, page in buffer and summary | D + 40 cycles | 9 | |
| same, displaced way of a buffered page (early flush) | D + 40 cycles | 10 | |
| coverage, lines / branches | 90% | 100% / 99.6% | 100% / 99.7% |
| mutants caught, all / control | 85% / 70% | 96.7% / 80% | 100% / 95% |

`make release-figures` prints the placed cells, worst paths, drops, port registers, power and leakage
from the six sign-off reports; the other layout figures come from the own checks in `make signoff`'s
log. With the spares, 159,344 cells are placed (1.77x). The surviving mutants, five in the partition
and one at the top, are each listed with the reason that no specified behaviour shows them
([runs/r8_release.rst](runs/r8_release.rst)).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage and mutants at the top;
lock, design, bench and coverage on the partition), the partition's flow through scan stitching with
the placed design gate and the floorplan and scan check, their fault cases, equivalence of that
netlist to the RTL, and the early sign-off of both levels. It takes about 25 minutes on 4 threads.

`make signoff THREADS=4` builds the three revisions from a clean checkout and judges every level:
the layout takes about 15 minutes, the three partitions' sign-off runs side by side about 1 h 10 min,
and the three tops' with the own checks about 40 minutes (run r8; 1 h 50 min and 1 h 15 min in r7).
It needs the machine to itself: its peak was 33.2 GiB of the machine's 48 GiB with three sign-off
runs side by side (r8), and with three more runs beside them memory ran out and the kernel killed one
(r6). `SIGNOFF_FLAGS=--release` judges the release bars in the same six runs, and `--record` records
the figures. The sign-off command takes only one of the two in a run, so after a change that moves
the figures, record them first and take the release bars in a second run.

| target | what it does |
|---|---|
| `make all` | both levels to GDS, the partition's views, the top's supply feed points |
| `make signoff` | clean build of A0, B0 and C0, sign-off of each level, own checks of every revision and their fault cases |
| `make b0`, `make c0`, `make profile-c0` | B0's ECO on routed A0; C0's rounds on routed B0; routed B0 timed at C0's clock, by path class |
| `make own-checks`, `own-checks-b0`, `own-checks-c0` | scan shift, four-state reset, flat timing, layout figures, spares and changed cells of each revision |
| `make own-check-faults` | each own check on its bad inputs in `tests/cases/`; each must fail |
| `make model` | the two Murphi protocol models (outside CI) |
| `make handoff` | the hand-off of A0, B0 and C0 (`handoff-A0`, `-B0`, `-C0`) with its manifest, after `make signoff` |
| `make picture-LEVEL`, `overview-LEVEL` | the layout pictures |
| `make area-l2re_part`, `equiv-final` | the routed partition's area by RTL unit, its equivalence to the RTL |
| `make release-figures`, `report-faults` | the table's layout figures from the six reports, and their fault cases |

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
| `rtl/` | SystemVerilog of the top, the partition, shared units and SRAM models |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the release messages and the partition pipeline |
| `flow/` | constraints by mode (`flow/sdc`), the layout settings of each level and one script per stage |
| `eco/` | B0's timing ECO and C0's rounds |
| `handoff/` | the hand-off's scripts and manifest |
| `scripts/` | the own checks |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `runs/` | the table of runs, the records and the recorded sign-off figures (`runs/signoff.csv`) |
| `tests/cases/` | bad inputs for the own checks |
| `tools/` | everything that names the installed tools |
