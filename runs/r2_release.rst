r2: release 1.1
===============

Release 1.1 was built in a clean clone of commit de6f381 beside the project's shared folder, with an
empty ``build/`` (a link to a new folder under ``/var/cache``), at four threads. ``make signoff`` ran
with ``--record``, so that the figures of the recovered layout became the record. Commit b326143 adds
that record and the documents to de6f381 and changes no input of the build. The clone was then brought
to b326143, and the hand-off and the four release runs were made on the same build:

.. code-block:: sh

   make signoff THREADS=4 SIGNOFF_FLAGS=--record       # at de6f381
   git pull                                             # to b326143: runs/signoff.csv and documents
   make handoff THREADS=4
   signoff run signoff/l2re_part.toml --release -j 4 --out build/signoff/release_l2re_part
   signoff run signoff/l2re_top.toml --release -j 4 --out build/signoff/release_l2re_top
   signoff run signoff/l2re_part_b0.toml --release -j 4 -D build=build --out build/signoff/release_l2re_part_b0
   signoff run signoff/l2re_top_b0.toml --release -j 4 -D build=build \
     -D part_report=build/signoff/l2re_part_b0/report.json --out build/signoff/release_l2re_top_b0

A first start of ``make signoff`` at 13:04 stopped when the machine's disk filled with earlier builds'
sign-off folders (``OSError: [Errno 28] No space left on device`` in the partition's bench). Its
build was deleted, the space freed, and the run above started again from an empty ``build/`` at
13:28. It ended at 14:36 with exit 0.

Sign-off inside ``make signoff``
--------------------------------

.. code-block:: text

   l2re_part: SIGNOFF PASS l2re_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   l2re_top: SIGNOFF PASS l2re_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   l2re_part_b0: SIGNOFF PASS l2re_part_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   l2re_top_b0: SIGNOFF PASS l2re_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   make signoff exit 0

``record`` is not applicable in these runs because ``--record`` writes the figures instead of comparing
them ("19 figures were written to runs/signoff.csv, not compared"). The release runs below compare them.

=============  =======  ======  ===========  ===========  ======  ===
level          setup    hold    IR VDD       IR VSS       power   DRC
=============  =======  ======  ===========  ===========  ======  ===
l2re_part      +55.9    +10.3   0.31%        0.32%        18.0    0
l2re_top       +100.8   +10.5   0.78%        0.84%        89.1    0
l2re_part_b0   +43.4    +10.3   0.32%        0.32%        18.4    0
l2re_top_b0    +80.0    +10.5   0.79%        0.87%        91.2    0
=============  =======  ======  ===========  ===========  ======  ===

Slack in ps (setup at SS, hold the worst corner), drop of each rail in percent of the supply, power in
mW at the typical corner with the workload's activity, the top's with its four partitions. Against
release 1.0 (r1) the setup slack rose from +38.3, +40.4, +17.8 and +16.4 ps, hold stayed near 10 ps,
and power rose from 17.89, 88.67, 18.29 and 90.73 mW, by 0.5 to 0.8%. The frozen check of both B0
runs counted no added, removed, resized or moved cell and no rerouted net.

Own checks
----------

Every own check passed at both revisions (lines from the run's log, with the revision, mode and corner
added in parentheses):

.. code-block:: text

   scan: the chains hold all 5134 scan flops
   scan: the chains hold all 24319 scan flops
   reset: passed, no control output unknown in 40 cycles after reset
   flat: setup WNS 70.4 ps, TNS 0.0 ps, hold WNS 25.1 ps, TNS 0.0 ps        (A0, func, slow)
   flat: setup WNS 253.3 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps        (A0, func, fast)
   flat: setup WNS 28.8 ps, TNS 0.0 ps, hold WNS 25.1 ps, TNS 0.0 ps        (B0, func, slow)
   figures: cells 4503.0 um2, core 10354.8 um2, macros 2106.7 um2, utilisation 54.6%
   figures: cells 2614.8 um2, core 62419.7 um2, macros 44746.7 um2, utilisation 14.8%
   own-check faults: all 18 faults detected
   changes: 0 instances changed, 0.00% of the start's cells (at most 4%)

The figures lines are the same at B0, and both levels have no SLVT cell. The three fault cases of
commit b6d9ca5 (area table, partition picture, release figures) came after this run and were run on
the build of f8 in the working checkout (all detected), not in r2.

Hand-off
--------

.. code-block:: text

   manifest: 22 files of revision A0, commit b3261438341d9a511bdb6965dca3fd2090b0a452 (clean)
   manifest: 24 files of revision B0, commit b3261438341d9a511bdb6965dca3fd2090b0a452 (clean)

Each manifest names the report of ``make signoff`` that judged each database, all with verdict PASS.

Release verdicts
----------------

The four release runs ran side by side from 14:50 to 15:29 and ended in SIGNOFF PASS with
``"release": true`` in their reports:

.. code-block:: text

   SIGNOFF PASS l2re_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2re_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS l2re_part_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS l2re_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

Here ``record`` compared every figure with the record of b326143 and passed, and ``lock`` found none of
the five locked files (both limits, the bench, its reference model and the clock-gate model) missing or
changed. A few items of the release reports:

.. code-block:: text

   l2re_part     setup/func/SS  0.055907 ns (at least 0), cmd_op[0] to walk_op_q[0]$_SDFFE_PP0P_/D
   l2re_part     hold/func/FF   0.01026 ns (at least 0), cmd_last[20] to walk_last_q[20]$_SDFFE_PP0P_/D
   l2re_top      setup/func/SS  0.10081 ns (at least 0), rel_valid to u_sequencer.release_first[0][27]$_SDFFE_PP0P_/D
   l2re_top      hold/func/FF   0.010459 ns (at least 0), ring_in_data[27] to u_ring_node.frame[27]$_SDFFE_PP0P_/D
   l2re_part_b0  setup/func/SS  0.043427 ns (at least 0), cmd_op[0] to walk_op_q[0]$_SDFFE_PP0P_/D
   l2re_part_b0  frozen         logic 0 changes, pins 0 changes, outline 0 changes
   l2re_top_b0   setup/func/SS  0.080013 ns (at least 0), rel_valid to u_sequencer.release_first[0][27]$_SDFFE_PP0P_/D
   l2re_top_b0   frozen         logic 0 changes, pins 0 changes, outline 0 changes

What was not run here: CI (``.ci/run`` with an empty ``HOME``) ran on a clean clone of 7d3f5a6, whose
build inputs equal de6f381's, and passed; it was not run on b326143 itself.
