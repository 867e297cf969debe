# PARAGONITE-L2RE

PARAGONITE-L2RE is the dirty-summary release engine of one L2 slice of a unified-memory GPU. It
records which 1 KB segments of which 64 KB pages hold dirty data, and at a kernel end, a scope fence
or a page migration it asks the slice's tag pipeline to write back exactly those segments. The top
level `l2re_top` holds the release sequencer, the four-way record merge, the 256-entry writeback
queue and the completion counters. Each of the slice's four sub-banks has its own summary partition
`l2re_part`, which is hardened once and placed four times. The block has ten SRAMs and is built in
ASAP7. Revision A0 runs at 960 MHz; revision B0 is to reach 1.0 GHz by a timing ECO on the routed
A0 database.

![Routed top: four partitions along the south edge, the top's logic and its two queue SRAMs above](doc/images/l2re_top.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst)
and the design review in [doc/design_review.rst](doc/design_review.rst).

## Status

Revision A0 (960 MHz) is built to GDS at both levels. The partition passes every sign-off check
(run s3, SIGNOFF PASS). The top passed every sign-off check in run s4, but it is **not signed off**:
its configuration now also holds the specification's release bound in the bench's duplicate-page case
(case 5 of the second plan review), which the design misses, so the top's verdict is OPEN with that
goal in `signoff/pending`. Revision B0 (1.0 GHz by timing ECO) is not built yet.

The SRAMs have typical timing views and no layout, so figures that rest on them (paths through the
SRAMs, power and IR drop) are estimates. Records of the runs are in [runs/](runs/README.rst).

## Targets and results

Figures come from the layout of commit 6d338c3, the sign-off configuration of commit ceb9ac8 and the runs named (see `runs/README.rst`). Times at SS,
0.63 V, 100 C with 5% OCV and 30 ps setup uncertainty; hold at SS, TT and FF with 8 ps.

| target | limit | partition | top | run |
|---|---|---|---|---|
| main clock, setup slack | 960 MHz (1041.6 ps), slack >= 0 | +42.5 ps | +49.4 ps | s3, s4 |
| hold slack, every corner | >= 0 | +7.7 ps | +11.5 ps | s3, s4 |
| flat timing, top with four partitions | slack >= 0 | | setup +35.6 ps, hold +8.5 ps | own check on s4's build |
| ring clock | 200 MHz, asynchronous | met | met | s3, s4 |
| port budgets (store 40%, release 50%, link 45%, ring 50%) | met at the mean clock arrival | met, port skew 16 ps | met, port skew 7 ps | s3, s4 |
| partition utilisation | 56% | 56.2% | n/a | own figures on s3's build |
| channels between partitions | 10 um at most | n/a | 5.42 um | own figures on f4 |
| SLVT share of cells | 28% at most | 0% | 0% | own figures on s3, f4 |
| static IR drop (3% per rail, shared) | partition 1.8%, top 1.2% | 0.32% | 0.78% | s3, s4 (estimate) |
| routing layers | partition to M6, top to M7 | met | met | s3, s4 |
| cells | about 20,000 per partition, 10,000 own at the top | 20,878 (`CB_DEPTH` 16) | 15,005 | synthesis in s3, s4 |
| store hits | one per cycle per sub-bank | 100% | | bench in s4 |
| new-page stores | one per two cycles | 50% | | bench in s4 |
| release to first request | 16 cycles | 11 | | bench in s4 |
| scope release overhead | D + 40 cycles | 11 | | bench in s4 |
| same, duplicate-page case (review case 5) | D + 40 cycles | **74 (miss)** | | bench in s4 |
| coverage | 90% lines and branches | 100%, 99.5% | 100%, 99.7% | s3, s4 |
| 1.0 GHz by ECO, at most 4% of cells changed | revision B0 | not built | not built | |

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
| `make signoff` | everything from a clean checkout, then the sign-off command on each level, the own checks and their fault cases |
| `make own-checks` | scan shift of every chain, four-state reset simulation, flat timing in both modes at slow and fast, utilisation, channels and SLVT share |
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
| `flow/` | constraints by mode (`flow/sdc`), the layout settings of each level and one script per stage |
| `scripts/` | the own checks |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs for the own checks |
| `tools/` | everything that names the installed tools |
