r3: release 1.2
===============

Release 1.2 was built in a clean clone of commit a51f2da beside the project's shared folder, with an
empty ``build/`` (a link to a new folder under ``/var/cache``), at four threads. ``make signoff`` ran
with ``--record``, so that C0's figures became the record. Commits 64c98b3 and c1fac76 add to a51f2da the hand-off of
C0's per-round change reports, that record, the C0 record g1 and the specification's C0 section, and
change no input of the build. The clone was then
brought to c1fac76, and the hand-off and the six release runs were made on the same build:

.. code-block:: sh

   make signoff THREADS=4 SIGNOFF_FLAGS=--record       # at a51f2da, 18:52 to 20:39
   git pull                                             # to c1fac76: runs/signoff.csv and documents
   make handoff THREADS=4
   signoff run signoff/l2re_part.toml --release -j 3 --out build/signoff/release_l2re_part
   signoff run signoff/l2re_top.toml --release -j 3 --out build/signoff/release_l2re_top
   signoff run signoff/l2re_part_b0.toml --release -j 3 -D build=build --out build/signoff/release_l2re_part_b0
   signoff run signoff/l2re_top_b0.toml --release -j 3 -D build=build \
     -D part_report=build/signoff/l2re_part_b0/report.json --out build/signoff/release_l2re_top_b0
   signoff run signoff/l2re_part_c0.toml --release -j 3 -D build=build --out build/signoff/release_l2re_part_c0
   signoff run signoff/l2re_top_c0.toml --release -j 3 -D build=build \
     -D part_report=build/signoff/l2re_part_c0/report.json --out build/signoff/release_l2re_top_c0

The six release runs ran side by side, three threads each.

Sign-off inside ``make signoff``
--------------------------------

.. code-block:: text

   l2re_part: SIGNOFF PASS l2re_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   l2re_top: SIGNOFF PASS l2re_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   l2re_part_b0: SIGNOFF PASS l2re_part_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   l2re_top_b0: SIGNOFF PASS l2re_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   l2re_part_c0: SIGNOFF PASS l2re_part_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   l2re_top_c0: SIGNOFF PASS l2re_top_c0: 30 passed; not applicable: antenna, rebuilt, faults, record
   make signoff exit 0

``record`` is not applicable in these runs because ``--record`` writes the figures instead of comparing
them. A0 and B0 wrote the same figures as in release 1.1 (``runs/signoff.csv`` unchanged in their rows),
and their final DEFs are byte-identical to those of release 1.1's build.

=============  =======  ======  ===========  ===========  ======  =======  ===
level          setup    hold    IR VDD       IR VSS       power   leakage  DRC
=============  =======  ======  ===========  ===========  ======  =======  ===
l2re_part      +55.9    +10.3   0.31%        0.32%        18.03   0.277    0
l2re_top       +100.8   +10.5   0.78%        0.84%        89.12   0.264    0
l2re_part_b0   +43.4    +10.3   0.32%        0.32%        18.44   0.277    0
l2re_top_b0    +80.0    +10.5   0.79%        0.87%        91.20   0.264    0
l2re_part_c0   +12.3    +8.7    0.33%        0.34%        19.46   0.297    0
l2re_top_c0    +14.9    +10.5   0.84%        0.95%        96.40   0.265    0
=============  =======  ======  ===========  ===========  ======  =======  ===

Slack in ps (setup at SS in func mode, hold the worst corner), drop of each rail in percent of the
supply, power and leakage in mW at the typical corner with the workload's activity; the top's power
counts its four partitions at their own runs' power, its leakage is that of its own cells. C0's worst
setup paths: ``u_buffer.g_entry[0].page_q[1]`` to ``u_store_input.head_segment_q[3]`` in the partition,
``u_record_input3.arrival[90]`` to ``u_merge.same_page_q[5]`` at the top. C0's partition hold (+8.7 ps
at FF, ``cmd_last[20]`` to ``walk_last_q[20]``) is 1.6 ps under B0's on the same path; the swapped
cells are faster at FF too. The frozen check counts 1,294 resized partition cells and 100 resized top
cells for C0 against B0, none added, removed or moved, and rerouted 3,173 and 328 nets; for B0 against
A0 it counts no change.

Own checks
----------

Every own check passed at the three revisions (lines from the run's log, with the revision, mode and
corner added in parentheses):

.. code-block:: text

   scan: the chains hold all 5134 scan flops                                (each revision)
   scan: the chains hold all 24319 scan flops                               (each revision)
   reset: passed, no control output unknown in 40 cycles after reset        (each revision)
   flat: setup WNS 70.4 ps, TNS 0.0 ps, hold WNS 25.1 ps, TNS 0.0 ps        (A0, func, slow)
   flat: setup WNS 253.3 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps        (A0, func, fast)
   flat: setup WNS 28.8 ps, TNS 0.0 ps, hold WNS 25.1 ps, TNS 0.0 ps        (B0, func, slow)
   flat: setup WNS 236.5 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps        (B0, func, fast)
   flat: setup WNS 2.7 ps, TNS 0.0 ps, hold WNS 25.0 ps, TNS 0.0 ps         (C0, func, slow)
   flat: setup WNS 190.9 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps        (C0, func, fast)
   flat: setup WNS 680.6 ps, TNS 0.0 ps, hold WNS 25.0 ps, TNS 0.0 ps       (C0, shift, slow)
   flat: setup WNS 839.1 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps        (C0, shift, fast)
   figures: cells 4503.0 um2, core 10354.8 um2, macros 2106.7 um2, utilisation 54.6%   (A0, B0)
   figures: cells 4502.0 um2, core 10354.8 um2, macros 2106.7 um2, utilisation 54.6%   (C0)
   figures: 1209 of 34799 cells SLVT, 3.5%                                  (C0 partition)
   figures: 100 of 17273 cells SLVT, 0.6%                                   (C0 top)
   own-check faults: all 20 faults detected
   own-check faults: all 2 faults of the report checks detected
   changes: 0 instances changed, 0.00% of the start's cells (at most 4%)   (B0, both levels)
   changes: 1254 instances changed, 3.60% of the start's cells (at most 4%) (C0 partition, round 1)
   changes: 40 instances changed, 0.11% of the start's cells (at most 4%)   (C0 partition, round 2)
   changes: 1294 instances changed, 3.72% of the start's cells (at most 4%) (C0 partition, all rounds)
   changes: 100 instances changed, 0.58% of the start's cells (at most 4%)  (C0 top)

Shift mode's flat timing of A0 and B0 gave setup +686.6 and +836.6 ps and hold +25.1 and +8.0 ps at slow
and fast. The top's figures line (utilisation 14.8%, channels 5.17 um) is the same at every revision.
The two report fault cases (release figures without the drop check, without the leakage figure) ran
after the six sign-off runs.

Hand-off and release runs
-------------------------

``make handoff`` (at c1fac76) wrote the three hand-offs and their manifests, each naming c1fac76 with a
clean tree and the sign-off report that judged every database:

.. code-block:: text

   manifest: 22 files of revision A0, commit c1fac76eae444b7698ae312edb317d7049e39fd5 (clean)
   manifest: 24 files of revision B0, commit c1fac76eae444b7698ae312edb317d7049e39fd5 (clean)
   manifest: 29 files of revision C0, commit c1fac76eae444b7698ae312edb317d7049e39fd5 (clean)

Each level of each revision was judged by its own report with verdict PASS. C0's hand-off holds the
per-round change reports (``eco/l2re_part_round1.txt``, ``round2``, ``l2re_top_round1.txt``), the counts of
all rounds against B0 and the B0 profile at C0.

The six release runs compared the recorded figures (``record``: 21 of 21 items passed in each) and found
nothing open:

.. code-block:: text

   SIGNOFF PASS l2re_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2re_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS l2re_part_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS l2re_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS l2re_part_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS l2re_top_c0: 31 passed; not applicable: antenna, rebuilt, faults

The first release run of ``l2re_top_c0`` ended without a verdict: with six runs side by side the machine
ran out of memory, and the kernel stopped the run's main process (out-of-memory kill of a 4.6 GB process,
at 20:45 in the kernel log) after its ``grid`` check. It was started again alone at 22:07 with eight
threads and the same arguments, in its own folder, and passed at 22:27. The partition's C0 release run,
side by side with the others, took 6,295 s to its last check; the constraint audit is the longest step of
a C0 run: at 909.1 ps the timer finds no common period of ``clk`` and ``ring_clk``
(STA-1010, once per crossing path) before the crossings' own maximum delays take over.

