# PARAGONITE-L2RE

PARAGONITE-L2RE is the dirty-summary release engine of one L2 slice of a unified-memory GPU. It
records which 1 KB segments of which 64 KB pages hold dirty data, and at a kernel end, a scope fence
or a page migration it asks the slice's tag pipeline to write back exactly those segments. The top
level `l2re_top` holds the release sequencer, the four-way record merge, the 256-entry writeback
queue and the completion counters. Each of the slice's four sub-banks has its own summary partition
`l2re_part`, which is hardened once and placed four times. The block has ten SRAMs and is built in
ASAP7. Revision A0 runs at 960 MHz; revision B0 reaches 1.0 GHz by a timing ECO on the routed A0
database.

![Routed top: four partitions along the south edge, the top's logic and its two queue SRAMs above](doc/images/l2re_top.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst)
and the design review in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL was frozen at commit e1facd6. One change followed for a failing sign-off goal: the fold of
displaced summary ways into buffered entries (commits 2e3b123 to 35053b8), which removes the early-flush
duplicate that the review of the sent maps found (`flush_release_overhead_cycles` 74 -> 10 cycles
against 40). The rule was reviewed before the RTL; see the specification's "Displaced ways of buffered
pages" and the design review. Both revisions are built to GDS at both levels from that RTL at the locked
outlines: A0 at 960 MHz, and B0 at 1.0 GHz by a timing ECO on the routed A0 databases (`make b0`,
scripts in `eco/`).

Sign-off: SIGNOFF PASS at `l2re_part` (runs s9 and s13), `l2re_top` (s10, s14), `l2re_part_b0` (s11,
s15) and `l2re_top_b0` (s12, s16); s13 to s16 repeat the first four with the bench's last two tests.
`signoff/pending` is empty. The own checks pass on both revisions except one: the
partition's utilisation is 59.1% of the locked outline against the target of 56%, because the fold added
logic and repair buffers after the outline was frozen (run records c6 and s9_fold_signoff). That miss
stays open.

The SRAMs have typical timing views and no layout, so figures that rest on them (paths through the
SRAMs, power and IR drop) are estimates. Records of the runs are in [runs/](runs/README.rst).

## Targets and results

Figures come from the runs named (see `runs/README.rst`), built from commit 74239e5; runs s13 to s16
(commit f7d2a5f, the same layouts) gave the same figures. Times at SS,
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
| `make picture-LEVEL` | the layout picture of a level |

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
| `flow/` | constraints by mode (`flow/sdc`), the layout settings of each level and one script per stage |
| `scripts/` | the own checks |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs for the own checks |
| `tools/` | everything that names the installed tools |
