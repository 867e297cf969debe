r4: release 1.3, spare cells in the base
========================================

Release 1.3 puts groups of spare cells into the base layers of both levels, lays A0 out again with them,
and makes B0 and C0 again from the new base by their own scripts. It was built in a clean clone of commit
440ac26 beside the project's shared folder, with an empty ``build/`` (a link to a new folder under
``/var/cache``), at four threads, with the figures recorded:

.. code-block:: sh

   make signoff THREADS=4 SIGNOFF_FLAGS=--record       # at 440ac26, from 01:33
   # at a98cec4 (patience = 3 for C0), in a clone whose build/ links to the same build:
   signoff run signoff/l2re_part_c0.toml --record -j 2 -D build=build --out build/signoff/l2re_part_c0_r2

An earlier clean run of commit 138fb68 was stopped at its sign-off step, because two fault cases of that
commit missed on the spare flops (below); 440ac26 mends the cases and changes no input of the build. A
development build in the main checkout gave byte-identical final DEFs of all six databases, and its own
checks passed there first.

Sign-off inside ``make signoff``
--------------------------------

.. code-block:: text

   l2re_part: SIGNOFF PASS l2re_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   l2re_part_b0: SIGNOFF PASS l2re_part_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   l2re_top: SIGNOFF PASS l2re_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   l2re_top_b0: SIGNOFF PASS l2re_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   l2re_top_c0: SIGNOFF FAIL l2re_top_c0 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail l2re_part: build/signoff/l2re_part_c0/report.json says FAIL
   make: *** [Makefile:390: signoff] Error 1
   l2re_part_c0: SIGNOFF FAIL l2re_part_c0 (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record
   ERROR sdc          0 of 1 items passed, 5426 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../l2re_part_c0/timing/func/SS/audit.log

The three partition runs took 45 to 90 minutes side by side. The C0 partition's constraint audit of func
mode ran 62 minutes under that load (509 warnings STA-1010, no common period of ``clk`` and ``ring_clk``
at 909.1 ps) and was stopped by the command, so its four constraint checks failed unrun; its timing
passed (setup +11.9 ps, hold +10.4 ps). The partition of C0 was judged again with ``patience = 3``
(``l2re_part_c0_r2``). The top of C0 failed only ``levels``, because it reads that partition
report, and ``make signoff`` therefore failed (exit 2 of the shell, make's error 1). Every own check and
fault case inside the target passed. The top of C0 is judged again with the rerun's partition report
(``l2re_top_c0_r2``).

Reruns of C0
------------

Both reruns were started from commit a98cec4 on the same build, the partition at 03:25 and the top at
04:30. By 05:50 the top had passed every check again but ``levels``, which waits for the partition's new
report, and the partition had passed its 25 other checks again but was still in the constraint audit of
func mode, which it began at 04:08. Its audit table then held 12,625 rows, against 23,791 in A0's
finished audit, and grew by under 700 rows in its last hour, so it would not end before the session did.
The partition's func-mode audit table was complete at 05:53 (23,791 rows, as
A0's), but the run had no verdict at 06:27. The top's rerun ended at 06:10 with SIGNOFF FAIL, 27 passed;
``power``, ``ir`` and ``levels`` failed unrun, because the partition's new report did not exist yet
(``macro.report: there is no file build/signoff/l2re_part_c0_r2/report.json``). It was started too early
and must be run again once the partition's rerun has a verdict. The audit passed at release 1.2 inside the 60-minute
time-out. Why it is slower on the base with spares was not found. Since ``clk`` and ``ring_clk`` are
asynchronous, a common period for them (or constraints that spare the timer the search) is the likely
cure, and it is a change of the C0 constraints, so C0's rounds would be made again.

Spare cells
-----------

The spare stage runs after global routing's repair. A first placement after detailed placement missed the
top's reach: the repair on global routes buffers long nets where no cell stood before, and six such buffers
at the north edge and at the west end of the channel had no group within 30 um (up to 37.3 um). After the
move every functional cell stands when the groups are planned, and only legalisation moves them.

=====================================  ======================  ======================
figure (own spare check and figures)   l2re_part               l2re_top
=====================================  ======================  ======================
groups                                 35                      28
spares and ties a group                16 + 2                  13 + 2
spares and ties                        560 + 70 = 630          364 + 56 = 420
share of the functional cells          1.81% of 34,799         2.42% of 17,331
area of spares and ties                79.6 um2                48.2 um2
farthest cell from a complete group    19.20 um (limit 20)     27.43 um (limit 30)
leakage of spares and ties, TT         0.066 uW                0.041 uW
utilisation with / without spares      55.6% / 54.6%           15.0% / 14.8% (no target)
inputs tied in their group             1,505                   980
outputs open                           560                     364
spares changed by B0 / C0              0 / 0                   0 / 0
=====================================  ======================  ======================

The partition placed 25 groups to cover every cell within 16.5 um and 10 more for the risk units' cells
within 15 um; the top 26 and 2 at 26 and 22 um. The top's share is over 2%, because its cells lie in a strip
46 um high and 300 um long and in the row band under the partitions, and covering them within 30 um takes
that many groups however few cells each covers. With the top's group cut to 13 spares the share fell from
2.75% to 2.42%.

Against release 1.2
-------------------

Sign-off figures of the partition (r3 for 1.2, r4 for 1.3), and the own checks' figures of both levels:

=============================================  ===========================  ===========================
figure                                         release 1.2 (r3)             release 1.3 (r4)
=============================================  ===========================  ===========================
partition setup A0 / B0 / C0 (ps)              +55.9 / +43.4 / +12.3        +53.2 / +40.7 / +11.9
partition hold A0 / B0 / C0 (ps)               +10.3 / +10.3 / +8.7         +9.9 / +9.9 / +10.4
partition IR drop A0 / B0 / C0 (VDD)           0.31% / 0.32% / 0.33%        0.315% / 0.321% / 0.336%
top setup A0 / B0 / C0 (ps)                    +100.8 / +80.0 / +14.9       +92.8 / +72.0 / +20.2
top hold A0 / B0 / C0 (ps)                     +10.5 / +10.5 / +10.5        +11.5 / +11.5 / +11.5
top IR drop A0 / B0 / C0 (VDD)                 0.78% / 0.79% / 0.84%        0.777% / 0.792% / 0.830%
block power A0 / B0 / C0 (mW, TT)              89.12 / 91.20 / 96.40        89.11 / 91.19 / 96.40
top's own leakage A0 / C0 (mW)                 0.264 / 0.265                0.263 / 0.265
partition power A0 / B0 / C0 (mW, TT)          18.03 / 18.44 / 19.46        18.03 / 18.44 / 19.46
partition leakage A0 / C0 (mW)                 0.277 / 0.297                0.277 / 0.297
partition placed cells                         34,799                       34,799 + 630 spares and ties
partition utilisation (own)                    54.6%                        55.6% (54.6% without spares)
top placed cells (own)                         17,273                       17,331 + 420 spares and ties
B0 changed instances, part / top               0 / 0                        0 / 0
C0 changed instances, partition                1,254 + 40 = 1,294 (3.72%)   1,297 + 40 = 1,337 (3.84%)
C0 changed instances, top                      100 (0.58%)                  240 (1.38%)
C0 SLVT share, partition / top                 3.5% / 0.6%                  3.6% / 1.4%
flat func setup at SS, A0 / B0 / C0 (ps)       +70.4 / +28.8 / +2.7         +73.5 / +31.9 / +1.0
flat hold at FF, every revision (ps)           +8.0                         +9.4
=============================================  ===========================  ===========================

The drop of 1.3 is the reports' figure ``ir_drop_pct``, which matches the VDD column of 1.2's README
table; 1.2's figures are those of that table.

The partition's functional cells are the same 34,799 as at 1.2: the flow up to global routing is unchanged,
so A0 places the same cells and the spare stage adds 630. The top's functional cells grew from 17,273 to
17,331, because the partition's new views change the top's repair.

C0's rounds were ranked again by their scripts on the new base. The partition's first round made 1,297
changes (1,196 threshold swaps and 101 sizes, two of them moved by legalisation) and its second 40 swaps:
1,337 in all, 3.84% of 34,799, so 54 instances of the 4% remain (1,254 + 40 at 1.2). The top's round made
240 swaps (1.38%), against 100 at 1.2. The partition's flow slack after the rounds is +1.0 ps and flat timing
of C0 in func mode at the slow corner gives +1.0 ps too.

Failing stage
-------------

Release 1.2 left open that a layout stage which fails after writing its database leaves that database, and
the next make takes it as up to date. The Makefile now declares ``.DELETE_ON_ERROR``. It was shown on the
partition's global placement in a scratch worktree, with ``error`` appended to
``flow/scripts/global_place.tcl`` after ``save_stage``:

.. code-block:: text

   ### without .DELETE_ON_ERROR (Makefile of 444e828)
   Error: global_place.tcl, 10 global_place.tcl: made to fail after its database was written
   make: *** [Makefile:158: build/l2re_part/4_global_place.odb] Error 1
   -rw-r--r-- 1 root root 18858972 00:06:16 build/l2re_part/4_global_place.odb
   ### make again, nothing changed
   (nothing is run: the stage's database is taken as up to date)

   ### with .DELETE_ON_ERROR, the stage made to fail
   make: *** [Makefile:160: build/l2re_part/4_global_place.odb] Error 1
   make: *** Deleting file 'build/l2re_part/4_global_place.odb'
   ### make again, nothing changed
   Error: global_place.tcl, 10 global_place.tcl: made to fail after its database was written (with the delete rule)
   make: *** Deleting file 'build/l2re_part/4_global_place.odb'
   ### script repaired, make again
   == l2re_part 4_global_place

Placement guide
---------------

Run g12 (its own record) tried a guide for the coalescing buffer and the store input beside the store pins
on the 1.2 base. It shortened C0's worst path on the layout but overflowed global routing, and its smaller
form lost slack, so the new base is placed without a guide.

Not run or not judged
---------------------

* The C0 partition's constraint audit of func mode ran past the command's 60-minute time-out in the
  clean run, with six sign-off runs and the own checks side by side, and ``clocks``, ``sdc``,
  ``constrained`` and ``exceptions`` failed unrun. Timing itself passed (setup +11.9 ps, hold +10.4 ps).
  Commit a98cec4 triples the command's time-outs for both C0 configurations and the partition was judged
  again alone (``l2re_part_c0_r2``); see the verdicts above for its result.
* ``make handoff-A0 handoff-B0`` ran on r4's build at 440ac26 (A0 24 files, B0 26, each with its two
  spare lists, manifests with verdict PASS for every file). The manifests say "with uncommitted
  changes", because the recorded figures were still uncommitted in that clone. C0's hand-off, the release
  runs (``--release``) and the tag ``release-1.3`` were not made, since C0 has no passing verdict.
* No metal-only fix was made with the spares here; their use is described in the specification and is
  the next job's.
* The two fault cases that missed: ``scan_link_open.sed`` tied the top's first scan input, which is now
  a spare flop's and tied already, and ``figures_slvt_swap.tcl`` stopped on a dont_touch spare
  (ODB-0368). Both now pass over the spares and were seen to be detected again.
* Everything listed as open at 1.2 and 1.1 that this record does not mention stays open.
