r8: release 1.4, the mended queue, merge and ring bridge
=========================================================

Release 1.3 had three faults in the RTL, each reached by legal inputs inside the specification's
conditions. This record gives their causes, the tests that show them, the mends, the trial layout v1 that
checked the new layout's timing before the clean run, and the clean run r8 that signed release 1.4 off.
The mends change the RTL of both levels, so A0 was laid out again from the RTL, and B0 and C0 were made
again from it by their ECO scripts. No functional ECO or metal change was made, so no ECO script or patch
of a functional change exists for an earlier layout.

Faults and mends
----------------

Writeback queue pacing. The queue's output buffer took the merge's record directly only while the SRAMs
were empty and no read was pending. With the SRAMs down to their last record and the merge offering a record
each cycle, the port read the last record (the merge waited), then wrote the merge's record into the SRAMs
in the read's second cycle, then read it back. One-segment records behind a 64-segment record therefore
left at one per two cycles. The buffer now takes the read data and the merge's record, behind it, in the
same cycle (``rtl/top/l2re_writeback_queue.sv``).

Merge wait during a walk. The merge selected nothing while a partition that still owed its marker showed
no head. A walker that visits sets whose ways the first pass trimmed makes no record, so such a partition
showed no head for 11 to 14 cycles, and the other partitions' records waited. The wait is removed
(``rtl/top/l2re_merge.sv``). Heads of one page are still combined whenever they meet, and the bound never
relied on the combining, because D counts each sub-bank's copy of a segment.

Ring read across a main reset. The bridge cleared its read data in a main reset, also while a 1 of the
acknowledge was already in the ring-side synchroniser, and the node then returned the frame as served
with data 0. The read data register now has no reset and is loaded only with the acknowledge
(``rtl/common/l2re_ring_bridge.sv``, in all five nodes). The crossing waivers of scheme ``qualified``
named the whole node with the reason "read data held while the acknowledge is high", which was false
across a main reset. They now name only the frame register and the read data register, each with a
reason that holds across both resets, and the crossing check passed with them on v1's partition.

Tests
-----

Each test was run on release 1.3 with the new bench, then on the mended design (``signoff run
signoff/l2re_top.toml --only bench``):

========================================  ============================================  =============================
test                                      before the mend                               after
========================================  ============================================  =============================
workload, backed-up queue (D = 229)       last request at +336, FAIL                    overhead 9 cycles
workload, trimmed ways (D = 128)          last request at +189 with the queue mended,   overhead 17 cycles
                                          FAIL
reset_main, id reads cut by a main reset  node 0 served with data 0 at offset 14, FAIL  only the id or the error flag
========================================  ============================================  =============================

The backed-up queue case holds 150 one-segment pages of sub-bank 0 in the summary and a 64-segment page and
15 one-segment pages in its buffer. The trimmed-way case holds, in each sub-bank, 16 pages in a buffer
entry and a summary way between 16 pages of other sets. The id reads assert a main reset at every ``clk``
offset from the frame's entry to 20 cycles past its return, at every node.

After the mends the id reads came back served with the id 40, 34, 29, 26 and 47 times and with the error
flag 24, 30, 35, 38 and 22 times at nodes 0 to 4, over 64 or 69 offsets each. The bench figure
``release_overhead_cycles`` is the worst of the scope releases and is now 17 cycles, set by the
trimmed-way case (goal 40). The whole bench runs in about 10 s.

A trial mutation run of the top on the mended RTL left mutant 105 alive: ``'grant && group_last'`` stuck
at 0 in ``u_part2``'s walker, which loses one cycle at each group of sixteen sets. The 240-set aliasing
range release ran on all four ports at once, and while the merge waited for every walking partition the
slowest walker set the first request. Without the wait the fastest one does. The case now also runs on
each port alone: 253 cycles on every port against the bound of 256, and 268 with the mutant in every
walker. The next trial run left only survivor 90, as before.

Trial layout v1
---------------

v1 built A0, B0 and C0 from the mended RTL in the working tree with ``make c0 THREADS=4``, then the top's
feed points and ``make own-checks-c0``. The flow's own timing after extraction:

============================  ==========  ==========  ===============================================
level and revision            setup (ps)  hold (ps)   changes
============================  ==========  ==========  ===============================================
partition A0                  +41.4       +9.7        34,730 functional cells, 36 spare groups
partition B0                  +21.2       +9.7        1 instance
partition C0, round 2 of 80   +0.1        +9.7        1,238 + 80 = 1,318 instances (3.79%)
partition C0, round 2 of 120  +1.9        +9.5        1,238 + 120 = 1,358 instances (3.91%)
top A0                        +71.1       +9.5        17,412 functional cells, 28 spare groups
top B0                        +40.6       +9.5        0 instances
top C0                        +10.4       +9.5        306 instances (1.76%)
============================  ==========  ==========  ===============================================

With a limit of 80, the partition's round 2 stopped at its limit with 34 ends still under its 5 ps
margin. With 120 it stopped with 12 under 5 ps and routed at +1.9 ps, so the limit is now 120 (the 4%
allows 1,389 instances). Flat timing of C0 then gave setup +1.9 ps in func mode at the slow corner and
hold +9.5 ps at the fast corner, and every own check of C0 passed. The top's feed points equal
``signoff/l2re_top.power.toml``.

Surviving mutants
-----------------

The partition's draw in r8 leaves five survivors, the same in A0, B0 and C0, and the top's draw one. Each
is a mutant that was listed before (runs s9 and m1) under a new number, because the draw numbers every
mutant in order and the read-data survivor of the ring bridge is no longer drawn:

* 11, the clock inverted at the clock gate of entry 6's sent map (s9's 11).
* 91, the walk condition taken off the empty-flush test (s9's 91).
* 102, the issued update taking a fold that a buffer or victim entry also takes (s9's 103).
* 107, bit 3 of the bridge's settle count inverted after main reset (s9's 108, m1's 101).
* 109, the forward compare taken off the displacement (s9's 110), which the top's draw also leaves as
  its 90.

Their reasons stand as written in s9 and m1. None of them is in the logic that this change mended. The
id reads have one weakness: in a main reset the bridge's register address is cleared to 0, the id
register, so a read data register that followed the register file during a reset instead of holding
would still return the id. No mutant of the draw does this, and the bench does not test it. (Shown
wrong at release 1.5: the register files' read data registers are reset to 0, and the id reads fail on
such a bridge; probe q1 in the record of r9 and r10.)

Clean run r8
------------

Clean clone of commit 228bb5e, an empty ``build/`` (a link to a new folder under ``/var/cache``), with no
other run on the machine:

.. code-block:: sh

   make signoff THREADS=4 SIGNOFF_FLAGS="--release --record"   # 01:56:36 to 02:11, refused
   make signoff THREADS=4 SIGNOFF_FLAGS=--record               # 02:11:49 to 03:56:00, exit 0

The first command built A0, B0 and C0 and ran every own check, and then the sign-off command refused
all six runs: "CI and releases compare figures with the record; write it in a run of your own". The
second reused the layout, which make found up to date, and judged the six configurations with the figures
recorded. The final DEFs of all six databases are byte for byte v1's after its round 2 of 120, so every
figure of the flow's own timing above holds for r8.

.. code-block:: text

   l2re_part: SIGNOFF PASS l2re_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   l2re_top: SIGNOFF PASS l2re_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   l2re_part_b0: SIGNOFF PASS l2re_part_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   l2re_top_b0: SIGNOFF PASS l2re_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   l2re_part_c0: SIGNOFF PASS l2re_part_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   l2re_top_c0: SIGNOFF PASS l2re_top_c0: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check passed at A0, B0 and C0, and so did the 21 fault cases of the own checks and the 2 of the
report checks. The figures were committed as 26e4aa6, which changes nothing else.

=========================================  =============================================
step                                       time (r8, record run)
=========================================  =============================================
layout, B0 and C0 rounds, views            01:56 to 02:11, 15 min (first command)
three partition runs side by side          02:12 to 03:18, 66 min (A0 and B0 to 03:04)
C0 / A0 partition audit                    3,952 s (66 min) / 3,148 s (52 min)
three top runs and the own checks          03:18 to 03:56, 38 min
=========================================  =============================================

Used memory, sampled every 20 s with ``free``, peaked at 34,046 MiB (33.2 GiB of 47) at 02:14, as the
three partition runs started.

Against release 1.3 (r7)
------------------------

==============================================  ===========================  ===========================
figure                                          release 1.3 (r7)             r8
==============================================  ===========================  ===========================
partition setup A0 / B0 / C0 (ps)               +53.2 / +40.7 / +12.1        +43.2 / +30.7 / +10.6
partition hold A0 / B0 / C0 (ps)                +9.9 / +9.9 / +9.2           +8.1 / +6.8 / +7.6
top setup A0 / B0 / C0 (ps)                     +92.8 / +72.0 / +16.9        +73.7 / +51.0 / +17.0
top hold A0 / B0 / C0 (ps)                      +11.5 each                   +9.5 each
flat func setup at SS, A0 / B0 / C0 (ps)        +73.5 / +31.9 / +1.0         +62.5 / +21.2 / +1.9
flat hold at FF, every revision (ps)            +9.4                         +9.5
B0 changes, partition / top                     0 / 0                        1 / 0
C0 partition rounds                             1,302 + 80 = 1,380 (3.97%)   1,238 + 120 = 1,358 (3.91%)
C0 top round                                    240 (1.38%)                  306 (1.76%)
C0 SLVT share, partition / top                  3.7% / 1.4%                  3.6% / 1.7%
partition power A0 / B0 / C0 (mW, TT)           18.03 / 18.44 / 19.47        18.03 / 18.44 / 19.47
block power A0 / B0 / C0 (mW, TT)               89.11 / 91.19 / 96.40        89.18 / 91.26 / 96.48
partition IR drop A0 / B0 / C0 (worst rail)     0.315% / 0.321% / 0.336%     0.315% / 0.321% / 0.336%
top IR drop A0 / B0 / C0 (worst rail)           0.777% / 0.792% / 0.830%     0.774% / 0.789% / 0.827%
partition utilisation with / without spares     55.6% / 54.6%                55.1% / 54.1%
functional cells, partition / top               34,799 / 17,331              34,730 / 17,412
synthesized cells, partition / top              27,414 / 13,338              27,515 / 13,647
spares and ties, partition / top                630 (35 groups) / 420 (28)   648 (36 groups) / 420 (28)
spare share, partition / top                    1.81% / 2.42%                1.87% / 2.41%
spare reach, partition / top (um)               19.20 / 27.43                19.20 / 27.76
spare leakage, partition / top (uW, TT)         0.066 / 0.041                0.068 / 0.041
bench release_overhead_cycles                   11                           17
bench release_first_request_cycles              11                           10
mutants caught, partition all / control         96.7% / 75%                  96.7% / 80%
mutants caught, top all / control               100% / 95%                   100% / 95%
C0 partition audit (func)                       89 min                       66 min
==============================================  ===========================  ===========================

The sign-off figures are those of the reports (``make release-figures`` on r8's reports); the flat
timing, utilisation and spare figures come from the own checks in the same run. The worst setup paths are
``cmd_first[6]`` to ``walk_first_q[6]`` in the partition at A0 and B0 and
``u_summary.m_tag_row_q[37]`` to ``u_record_fifo.entry_q[4][23]`` at C0; at the top ``st2_addr[13]`` to
``u_part2/st_addr[13]`` at A0, ``u_registers.completed_count[2]`` to ``completed_count[31]`` at B0 and
``cmp_ready`` to ``u_sequencer.outstanding[0]`` at C0.

Release run
-----------

On the same build, in the same clone, after the recorded figures were committed as 26e4aa6:

.. code-block:: sh

   make signoff THREADS=4 SIGNOFF_FLAGS=--release    # 04:03:28 to 05:45:24, exit 0
   make handoff THREADS=4                            # 05:49 to 05:52, exit 0

make found the layout up to date and ran the own checks and the six sign-off runs again, with the release
bars. Every report says ``release: true``, and the record check compared every recorded figure and
passed.

.. code-block:: text

   l2re_part: SIGNOFF PASS l2re_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   l2re_top: SIGNOFF PASS l2re_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   l2re_part_b0: SIGNOFF PASS l2re_part_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   l2re_top_b0: SIGNOFF PASS l2re_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   l2re_part_c0: SIGNOFF PASS l2re_part_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   l2re_top_c0: SIGNOFF PASS l2re_top_c0: 31 passed; not applicable: antenna, rebuilt, faults

Every own check and the 21 + 2 fault cases passed again. The partition runs took 04:04 to 05:06 (A0 and
B0 to 04:51), with audits of 2,854 s in A0 and 3,725 s in C0, and the tops ran to 05:45. Used memory
peaked at 33,853 MiB at 04:06. Warnings STA-1010 in the timing logs (``timing/*/SS/*.log``): A0 675 in
the partition and 846 at the top, B0 and C0 none.

The hand-off wrote A0 (24 files), B0 (26) and C0 (31), each manifest naming commit 26e4aa6 as clean and
the sign-off reports with verdict PASS and ``release True``. The layout pictures in ``doc/images`` were
made again from this build (``make overview-l2re_top overview-l2re_part picture-l2re_top``).
