=============
Release notes
=============

Each release of ``l2re_top`` and its partition ``l2re_part`` is built from a
clean clone by ``make signoff`` and judged by the sign-off command. Each
figure below names the run that made it. The table of runs is in
``../runs/README.rst``, beside a record of each release run.

Release 1.5
===========

Release 1.5 is the commit tagged ``release-1.5``. It changes no RTL, test,
constraint or layout script. From a clean clone of commit 81972b6 with an
empty ``build/`` and no other run on the machine, ``make signoff THREADS=4
SIGNOFF_FLAGS=--release`` rebuilt the three revisions and judged the six
configurations with the release bars (run r9), and ``make handoff`` wrote the
three hand-offs. The layout and every figure are r8's, so r8's recorded
figures stand. The commits after 81972b6 change documents and records, and
add a bench test that was taken out again because the bench is a locked file
(run r10 failed the lock check), so every input of the sign-off runs is
81972b6's. The runs are in `r9_release.rst <../runs/r9_release.rst>`_.

Closed at 1.5
-------------

* The interface specification (Release commands and completions) defines D
  of the scope release bound as the number of pairs of a segment number and a
  sub-bank whose dirty bit is set, or whose store waits in an input register,
  when the release is accepted. It says that the partition sets a bit when it
  takes the store from its input register and that a record clears its bits
  when it is made, so a store taken while a request for its pair is still to
  be issued counts and is requested again. The specification's Stores section
  says that the record of a walk or an early flush clears the bits, and its
  Scope release bound section says how the bench counts D and why the bench's
  figure is never below the true overhead.
* The specification's Store rates section: with new pages of full sets on all
  four ports, the four ports together take one store per cycle, the link's
  limit, and the merge's order decides each port's share.
* The qualified crossing waiver of the frame register, in the six sign-off
  configurations, also names the frame's change after the ring side ends a
  request because the main domain dropped ready; the main side captures
  nothing until it is ready again, 64 ``clk`` cycles after its reset.
* The weakness listed at 1.4, that the id reads cut by a main reset could
  not show a bridge read data register that follows the register file in a
  reset, does not exist: the register files' read data registers are reset
  to 0, and probe runs of ``test=reset_main`` failed in the id reads on such
  a bridge and on one that clears its register (probe q1).
* SIGNOFF PASS with the release bars at ``l2re_part`` (29 passed),
  ``l2re_top`` (30), ``l2re_part_b0`` (30), ``l2re_top_b0`` (31),
  ``l2re_part_c0`` (30) and ``l2re_top_c0`` (31), each report with
  ``release: true`` and the record check passed; every own check and the
  21 + 2 fault cases passed (r9).

Open at 1.5
-----------

Every item open at 1.4 stays open (below), except the id reads' weakness,
which is closed above. In r9 the constraint audit of A0's
partition took 42 minutes against its 60-minute time-out and C0's 55 minutes
under its tripled time-out, with the three partitions side by side.

Release 1.4
===========

Release 1.4 is the commit tagged ``release-1.4``. It mends three faults of
release 1.3 in the RTL of both levels, so A0 was laid out again and B0 and C0
were made again from it by their ECO scripts, and it closes six gaps in the
documents. From a clean clone of commit 228bb5e with an empty ``build/`` and
no other run on the machine, ``make signoff THREADS=4 SIGNOFF_FLAGS=--record``
rebuilt the three revisions, judged the six configurations and recorded their
figures (run r8). The sign-off command refuses ``--release`` together with
``--record``, so the release bars were taken in a second run on the same build,
on commit 26e4aa6, which adds only the recorded figures: ``make signoff THREADS=4
SIGNOFF_FLAGS=--release`` passed all six with the release bars and exited 0.
The commits after 26e4aa6 change documents and records only. Both runs, the
trial layout v1 and the tests of the mends are in `r8_release.rst
<../runs/r8_release.rst>`_.

Closed at 1.4
-------------

* The writeback queue's output buffer takes the merge's record in the cycle
  in which the last stored record's read data arrives, behind that data, so
  one-segment records leave at one per cycle once the SRAMs have drained. A
  scope release of 229 dirty pairs in one sub-bank behind a 64-segment record
  ended at +336 against the bound of +269 and now has an overhead of 9 cycles.
* The merge selects in every cycle in which a head is shown and the queue has
  space, also while a walking partition shows no head. A scope release of 128
  pairs among trimmed ways in all four sub-banks ended at +189 against +168
  and now has an overhead of 17 cycles, the bench's worst.
* The ring bridge's read data register has no reset and loads only with the
  acknowledge, in all five nodes. An id read with a main reset at any
  ``clk`` offset now returns the id or the error flag; on 1.3 it could return
  served with data 0. The crossing waivers of scheme ``qualified`` name only
  the frame register and the read data register, each with a reason that
  holds across both resets.
* The 240-set aliasing range release also runs on each port alone, which
  kills the top's mutant 105 that the merge's old wait had hidden.
* SIGNOFF PASS at ``l2re_part`` (28 passed), ``l2re_top`` (29),
  ``l2re_part_b0`` (29), ``l2re_top_b0`` (30), ``l2re_part_c0`` (29) and
  ``l2re_top_c0`` (30) with the figures recorded, and 29, 30, 30, 31, 30 and 31 passed with
  the release bars on 26e4aa6, each report with ``release: true``.
  Every own check passed at A0, B0 and C0, and so did the 21 + 2 fault cases
  (r8).
* C0's partition rounds change 1,238 + 120 = 1,358 instances (3.91% of
  34,730), after round 2's limit was raised from 80 to 120 swaps, and the
  top's round 306 (1.76% of 17,412). The SLVT share is 3.6% of the
  partition's functional cells and 1.7% of the top's. Flat timing of C0 gives
  setup +1.9 ps in func mode at the slow corner and hold +9.5 ps at the fast
  corner (r8).
* The documents now state that an empty range is sent to the partitions as a
  walk that visits no set, that a write frame returns its data unchanged, from
  which cycle a credit and a request count in the top's status register, what
  a lost selection of the merge is, that ``ring_clk`` and ``ring_rst_n`` may
  idle with no ring connected, and that the new-page rate holds while the
  link keeps up with the early flushes of all four sub-banks.

The targets table of 1.4, with each figure's run, is in the README.

Open at 1.4
-----------

* C0's partition keeps +1.9 ps of setup in the flow's own timing and in flat
  timing (r8). Its rounds used 1,358 of the 1,389 instances that the 4%
  allows, so 31 remain for any later change of C0.
* The constraint audit of C0's partition still needs the tripled time-out: 66
  minutes of func mode in r8 beside the other partitions. The cause was not
  found.
* A0's constraints still give the timer's warning of no common period of
  ``clk`` and ``ring_clk`` (675 warnings STA-1010 in the partition's timing
  logs, 846 at the top), and A0's partition audit took 52
  minutes with three runs side by side, close to the 60-minute time-out (r8).
* The top's spares are 2.41% of its 17,412 functional cells, over the plan's
  1 to 2%, and the reach holds by 0.8 um in the partition and 2.24 um at the
  top (r8).
* The id reads cut by a main reset cannot show a read data register that
  follows the register file during the reset, because the bridge's register
  address is then 0, the id register. No mutant of the draw does this.
* Five mutants of the partition and one of the top survive; each is a
  survivor of 1.3 under a new number, listed with its reason in the run
  record.
* Every other item open at 1.3 stays open (below).

Release 1.3
===========

Release 1.3 is the commit tagged ``release-1.3``. It rebuilds the three
revisions on a base that carries spare cells at both levels, so that a
functional fix after masks can be made in metal only, and writes C0's main
period as 1/1.1 GHz. From a clean clone of commit 8ee75bc with an empty
``build/``, and with no other run on the machine,
``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` rebuilt A0, B0 and C0 and
judged the six configurations with the command's release bars (run r7,
`r7_release.rst <../runs/r7_release.rst>`_). The commits after 8ee75bc change
documents and records only, no input of the build.

Closed at 1.3
-------------

* SIGNOFF PASS at ``l2re_part`` (29 passed), ``l2re_top`` (30),
  ``l2re_part_b0`` (30), ``l2re_top_b0`` (31), ``l2re_part_c0`` (30) and
  ``l2re_top_c0`` (31), each with the release bars, in the one clean run r7.
  The record check compared every recorded figure and passed. Every own check
  passed at A0, B0 and C0, and so did the 21 + 2 fault cases (r7).
* Spare cells in the base layers of both levels (r4; r7 placed the same
  cells): the partition holds 35 groups of 16 spares and 2 ties (630 cells,
  1.81% of its 34,799 functional cells), the top 28 groups of 13 spares and 2
  ties (420 cells, 2.42% of its 17,331). A complete group lies within
  19.20 um of every functional cell of the partition and 27.43 um of the
  top's. No B0 or C0 round changed a spare.
* C0's main period is 1/1.1 GHz to full precision, and the C0 partition's
  constraint audit shows no STA-1010 (a1, r7; 509 in r4).
* C0's partition rounds change 1,302 + 80 = 1,380 instances (3.97% of
  34,799; round 1 1,197 threshold swaps and 105 sizes, round 2 80 swaps) and
  the top's round 240 swaps (1.38% of 17,331). The SLVT share is 3.7% of the
  partition's functional cells (3.5% after round 1) and 1.4% of the top's.
  C0 signs off with setup +12.1 ps and hold +9.2 ps in the partition and
  +16.9 and +11.5 ps at the top; flat timing of C0 gives setup +1.0 ps in
  func mode at the slow corner and hold +9.4 ps at the fast corner (r7).
* ``make handoff`` wrote the hand-off of A0, B0 and C0 with the spare lists
  on r7's build.
* A layout stage that fails after writing its database leaves nothing that
  make takes as up to date (``.DELETE_ON_ERROR``, r4).

The targets table of 1.3, with each figure's run, is in the README.

Open at 1.3
-----------

* A0's constraints still give the timer's warning of no common period of
  ``clk`` (1041.6 ps) and ``ring_clk`` (r7: 675 warnings STA-1010 in the
  partition's timing logs, 846 at the top). A0's partition audit took 52 minutes
  of func mode and 56 of shift mode with three runs side by side, close to
  the command's 60-minute time-out, which A0 does not stretch (r7).
* The top's spares are 2.42% of its 17,331 functional cells, over the plan's
  1 to 2%. Its cells lie in a strip 46 um high and 300 um long and in the row
  band under the partitions, and the reach of 30 um there takes 28 groups
  however small they are. The top's group is smaller than the partition's
  for that reason (r4, same in r7).
* The reach holds with 0.8 um to spare in the partition (19.20 um against
  20 um) and 2.6 um at the top (27.43 um against 30 um) (r4, same in r7).
* C0's partition keeps +1.0 ps of setup in the flow's own timing and in flat
  timing of func mode at the slow corner (r6, r7). Its rounds changed 1,380
  of the 1,391 instances that the 4% allows, so 11 remain for any later
  change of C0.
* The sign-off's constraint audit of C0's partition takes about 85 minutes of
  func mode and 83 of shift mode when run alone (run a1), against the
  command's 60-minute time-out. The C0 configurations therefore triple every
  time-out (``patience = 3``). The audit of A0 and B0 on the same base ends
  within the time-out. Why C0's is slower was not found: in the project's own
  timer session, paths from the ports that the audit names take
  milliseconds.
* ``make signoff`` needs the machine to itself: with release runs started
  beside its six runs, memory ran out and the kernel killed one (r6), and the
  partition audits of A0 and B0 under that load ran past their time-out.
* Every item open at 1.2 and 1.1 stays open (below), except the failed-stage
  rule, closed in r4.

History of 1.3
--------------

Run r4
~~~~~~

From a clean clone of commit 440ac26 with an empty ``build/``,
``make signoff`` laid A0 out again with the spares and made B0 and C0 again
from the new base by ``make b0`` and ``make c0`` (run r4, `r4_release.rst
<../runs/r4_release.rst>`_).

Sign-off after run r4:

* ``l2re_part`` and ``l2re_part_b0`` give SIGNOFF PASS (r4).
* ``l2re_part_c0`` gave SIGNOFF FAIL in r4. Its constraint audit of func mode
  ran past the command's 60-minute time-out with six runs side by side, so
  ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` failed unrun. Its
  timing passed (setup +11.9 ps, hold +10.4 ps). The C0 configurations now
  triple the time-outs (``patience = 3``). The four items stood in
  ``signoff/pending`` until run r6, for which the list was emptied.
* ``l2re_top`` and ``l2re_top_b0`` give SIGNOFF PASS (r4). ``l2re_top_c0``
  failed only ``levels``, because it reads the C0 partition's failed report,
  and so ``make signoff`` failed.
* Reruns of both C0 levels with the tripled time-outs did not close C0. The
  partition's rerun had passed every other check again and had no verdict
  after three hours, because its constraint audit of func mode took about 105
  minutes. The top's rerun, started before that report existed, failed
  ``power``, ``ir`` and ``levels`` unrun for the missing partition report and
  passed everything else (r4). The likely cure then was in the C0
  constraints, where ``clk`` and ``ring_clk`` had no common period (STA-1010);
  run a1 below took it, and C0's rounds were made again.
* ``make handoff-A0 handoff-B0`` wrote A0's and B0's hand-off with the spare
  lists. C0's hand-off, the release runs and the tag waited for C0's
  sign-off.
* Every own check passed at A0, B0 and C0 in r4: scan shift, four-state reset,
  flat timing, layout figures, spare cells and changed-cell counts, and all
  21 + 2 fault cases of the own checks.

Figures of the new base (r4):

* Spare cells (specification, "Spare cells"): the partition holds 35 groups
  of 16 spares and 2 ties (630 cells, 1.81% of its 34,799 functional cells,
  79.6 um2), the top 28 groups of 13 spares and 2 ties (420 cells, 2.42% of
  its 17,331 functional cells, 48.2 um2). A complete group lies within
  19.20 um of every functional cell of the partition (limit 20 um) and within
  27.43 um at the top (limit 30 um). The groups are placed by script after
  global routing's repair, denser over the risk units, and none lies in a
  channel or an SRAM's halo (own spare check).
* Every spare input is tied in its group, every output is open, and no spare
  is in a scan chain or on the clock tree. No B0 or C0 round changed a spare
  (own spare check at each revision, fault case ``spare_input_open``). The
  partition's final netlists of A0, B0 and C0, spares in place, passed the
  sign-off's equivalence, and so did the tops'.
* The partition's utilisation is 55.6% with the spares and 54.6% without
  them, within 56% +/- 2. The spares and ties leak 0.066 uW in the partition
  and 0.041 uW at the top at the typical corner.
* B0's round changes no instance. C0's rounds, ranked again on the new base,
  change 1,297 + 40 = 1,337 partition instances (3.84% of 34,799) and 240 at
  the top (1.38% of 17,331), counted without the spares. The SLVT share at C0
  is 3.6% of the partition's functional cells and 1.4% of the top's. Flat
  timing of C0 in func mode gives setup +1.0 ps at the slow corner and hold
  +9.4 ps at the fast corner.
* A layout stage that fails after writing its database no longer leaves it for
  make to take as up to date (``.DELETE_ON_ERROR``, shown in r4).
* A placement guide for the coalescing buffer and the store input beside the
  store pins shortened C0's worst path on the layout but overflowed global
  routing (run g12), so the base is placed without one.

Sign-off timing and workload power at the typical corner (r4), with power as
at 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - C0
   * - partition setup
     - +53.2 ps
     - +40.7 ps
     - +11.9 ps
   * - partition hold
     - +9.9 ps
     - +9.9 ps
     - +10.4 ps
   * - top setup
     - +92.8 ps
     - +72.0 ps
     - +20.2 ps
   * - top hold
     - +11.5 ps
     - +11.5 ps
     - +11.5 ps
   * - partition power
     - 18.03 mW
     - 18.44 mW
     - 19.46 mW
   * - block power
     - 89.11 mW
     - 91.19 mW
     - 96.40 mW

Run a1: C0's period
~~~~~~~~~~~~~~~~~~~

At 909.1 ps the timer found no common period of ``clk`` and ``ring_clk``
(509 warnings STA-1010 in r4's C0 partition audit). C0's main period is now
written as 1/1.1 GHz to full precision (909.0909 ps, 0.9090909 ns in the
designs, the bench and the sign-off configurations), so that eleven periods
of ``clk`` equal two of ``ring_clk``. Run a1, alone on the machine, judged
the C0 partition's clock and constraint checks at the new period: no
STA-1010, every item passed, func audit 85 minutes and shift audit 83
(`a1_c0_period.rst <../runs/a1_c0_period.rst>`_).

Run r5
~~~~~~

The clean run r5 (commit cddcdb8) was stopped in C0's rounds: at the new
period the partition's first round made 1,302 changes (1,197 threshold swaps
and 105 sizes) and its second, limited to 40 swaps, left the routed
partition at -0.2 ps, and flat timing of C0 failed by -0.2 ps. The second
round may now swap up to 80 cells (`r5_release.rst <../runs/r5_release.rst>`_).

Run r6
~~~~~~

The clean run r6 (commit 94aeb6f, ``SIGNOFF_FLAGS=--record``) gave SIGNOFF
PASS at ``l2re_part``, ``l2re_top``, ``l2re_part_b0``, ``l2re_part_c0`` and
``l2re_top_c0``. ``l2re_top_b0`` has no verdict: three release runs had been
started beside the six sign-off runs, memory ran out and the kernel killed
it, so ``make signoff`` failed. C0's rounds changed 1,302 + 80 = 1,380
partition instances (3.97% of 34,799, SLVT 3.7%) and 240 at the top (1.38%
of 17,331, SLVT 1.4%); the C0 partition signed off with setup +12.1 ps and
hold +9.2 ps, and flat timing of C0 gave +1.0 ps. C0's figures were recorded
(`r6_release.rst <../runs/r6_release.rst>`_).

Run r7
~~~~~~

From a clean clone of commit 8ee75bc with an empty ``build/``, started at
the beginning of a session with no other run on the machine,
``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` ran from 15:21 to 18:45
(3 h 24 min) and exited 0, with SIGNOFF PASS and the release bars at all six
configurations. Its final DEFs are byte for byte those of r6. The C0
partition's constraint audit took 89 minutes of func mode and 82 of shift
mode, beside the other two partitions' runs, and passed inside its tripled
time-out. Used memory peaked at 35.7 GiB of 47 (`r7_release.rst
<../runs/r7_release.rst>`_).

Release 1.2
===========

Release 1.2 is commit c1fac76 (tag ``release-1.2``). It holds revisions A0
and B0 as released in 1.1, and the speed grade C0 at 1.1 GHz (909.1 ps), both
levels. From a clean clone of commit a51f2da with an empty ``build/``,
``make signoff`` rebuilt the three revisions and judged them, with the figures
recorded (``SIGNOFF_FLAGS=--record``), and exited 0. It gave SIGNOFF PASS at
``l2re_part``, ``l2re_top``, ``l2re_part_b0``, ``l2re_top_b0``,
``l2re_part_c0`` and ``l2re_top_c0``, and every own check passed at every
revision (run r3). A0 and B0 rebuilt to the same final DEFs and recorded the
same figures as in release 1.1. Commits 64c98b3 and c1fac76 add to a51f2da the
hand-off of C0's per-round reports, C0's recorded figures and documents, and
change no input of the build. On c1fac76, ``make handoff`` wrote the hand-off
of the three revisions, and the sign-off command with ``--release`` passed all
six configurations. The verdicts, the hand-off and the release runs are in
`r3_release.rst <../runs/r3_release.rst>`_, the profile, trials and rounds of
C0 in `g1_c0_speed_grade.rst <../runs/g1_c0_speed_grade.rst>`_.

Closed at 1.2
-------------

* C0 signs off at 1.1 GHz at both levels, with setup +12.3 ps in the partition
  and +14.9 ps at the top, and hold +8.7 and +10.5 ps (r3). Every other target
  holds at C0's period, the port budgets at the same shares.
* The routed B0 databases, timed against the C0 constraints
  (``make profile-c0``, run g1), failed 935 partition endpoints by up to
  62.1 ps (TNS -39.3 ns), 853 of them the record FIFO's entries behind one
  wide compare cone, and 6 top endpoints by up to 13.3 ps. No port path and no
  path through an SRAM or a partition failed, so threshold swaps and sizing
  could close every class.
* The partition took two rounds, 1,254 and 40 instances (1,294 in all, 3.72%
  of 34,799: 1,202 threshold swaps to SLVT and 92 sizes), and the top one
  round of 100 swaps (0.58%). Nothing was added, moved or removed, and the
  frozen check of both C0 reports counts the same. The SLVT share is 3.5% of
  the partition's cells and 0.6% of the top's.
* Power at the workload, typical corner, rises from B0 to C0 with the clock,
  from 18.44 to 19.46 mW in the partition and from 91.20 to 96.40 mW for the
  block. The partition's leakage rises from 0.277 to 0.297 mW (+7%) by the
  SLVT swaps, the top's own from 0.264 to 0.265 mW.
* ``make handoff`` writes C0's hand-off beside A0's and B0's, with each
  round's changed instances and the profile that planned them.

Open at 1.2
-----------

* Every item open at 1.1 stays open (below).
* C0's partition keeps +2.7 ps of setup in the flow's own timing and in flat
  timing (+12.3 ps at sign-off). 97 instances of the 4% remain for any later
  change of C0.
* At 909.1 ps the timer finds no common period of ``clk`` and ``ring_clk``
  (warning STA-1010). The crossings are bounded by their own maximum delays, so
  timing is not changed, but the sign-off's constraint audit of func mode runs
  longer.
* A layout stage that fails after writing its database leaves outputs that
  make then takes as up to date (seen once in this work, when a round's report
  folder was missing). The build has no rule to delete them.

Targets and results at 1.2
--------------------------

All figures come from run r3, the clean rebuild of release 1.2, except where
another run is named. A0 and B0 gave the same figures in r2. Times are at SS,
0.63 V, 100 C with 5% OCV and 30 ps setup uncertainty, hold at SS, TT and FF
with 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - target
     - limit
     - partition A0 / B0 / C0
     - top A0 / B0 / C0
   * - main clock, setup slack
     - A0 960 MHz (1041.6 ps), B0 1.0 GHz (1000 ps), C0 1.1 GHz (909.1 ps),
       >= 0
     - +55.9 / +43.4 / +12.3 ps
     - +100.8 / +80.0 / +14.9 ps
   * - worst setup path
     -
     - ``cmd_op[0]`` to ``walk_op_q[0]`` (A0, B0),
       ``u_buffer.g_entry[0].page_q[1]`` to
       ``u_store_input.head_segment_q[3]`` (C0)
     - ``rel_valid`` to ``u_sequencer.release_first[0][27]`` (A0, B0),
       ``u_record_input3.arrival[90]`` to ``u_merge.same_page_q[5]`` (C0)
   * - hold slack, every corner
     - >= 0
     - +10.3 / +10.3 / +8.7 ps
     - +10.5 / +10.5 / +10.5 ps
   * - B0 ECO changes
     - at most 4% of cells per level
     - 0 instances (e5)
     - 0 instances (e5)
   * - C0 changes, per round
     - at most 4% of cells per level, all rounds
     - 1,254 + 40 = 1,294 instances, 3.72% (e7)
     - 100 instances, 0.58% (e7)
   * - flat timing, both modes, slow and fast
     - slack >= 0
     -
     - A0 setup +70.4, hold +8.0 ps, B0 setup +28.8, hold +8.0 ps, C0 setup
       +2.7, hold +8.0 ps (own check)
   * - ring clock
     - 200 MHz, asynchronous
     - met
     - met
   * - port budgets (store 40%, release 50%, link 45%, ring 50%)
     - met at the mean clock arrival
     - met
     - met
   * - widest port register from its clock's mean
     - 5% of the period (52.1 / 50.0 / 45.5 ps)
     - 7.3 / 7.3 ps, ``scan_lockup_4`` (FF), 7.8 ps,
       ``u_record_fifo.rec_q[26]`` (C0, SS)
     - 12.0 / 12.0 / 12.1 ps, ``u_issue.wb_seg[1]``
   * - partition utilisation
     - 56% +/- 2
     - 54.6% / 54.6% / 54.6% (own figures)
     - n/a
   * - channels between partitions
     - 10 um at most
     - n/a
     - 5.17 um
   * - SLVT share of cells
     - 28% at most
     - 0% / 0% / 3.5%
     - 0% / 0% / 0.6%
   * - static IR drop, VDD and VSS
     - partition 1.8%, top 1.2% per rail
     - VDD 0.31 / 0.32 / 0.33%, VSS 0.32 / 0.32 / 0.34%
     - VDD 0.78 / 0.79 / 0.84%, VSS 0.84 / 0.87 / 0.95%
   * - routing layers
     - partition to M6, top to M7
     - met
     - met
   * - placed standard cells
     - about 90,000 for the block
     - 34,799 (all revisions)
     - 17,273 own, 156,469 with 4 partitions (**1.74x**)
   * - synthesized cells
     - about 20,000 per partition, 10,000 own at the top
     - 27,414
     - 13,338
   * - power at the workload, typical corner
     -
     - 18.03 / 18.44 / 19.46 mW (r1: 17.89 / 18.29)
     - 89.12 / 91.20 / 96.40 mW with the partitions (r1: 88.67 / 90.73)
   * - leakage in that power
     -
     - 0.277 / 0.277 / 0.297 mW
     - 0.264 / 0.264 / 0.265 mW, the top's own cells
   * - die area at RTL freeze
     - 10,836 um2 partition, 63,581 um2 top
     - 10,835.5 um2
     - 63,580.5 um2
   * - store hits
     - one per cycle per sub-bank
     - 100%
     -
   * - new-page stores
     - one per two cycles
     - 50%
     -
   * - release to first request
     - 16 cycles
     - 11
     -
   * - scope release overhead
     - D + 40 cycles
     - 11
     -
   * - same, page in buffer and summary
     - D + 40 cycles
     - 10
     -
   * - same, displaced way of a buffered page (early flush)
     - D + 40 cycles
     - 10
     -
   * - coverage
     - 90% lines and branches
     - 100% / 99.6%
     - 100% / 99.7%

``make release-figures`` printed the placed cells, worst paths, drops, port
registers, power and leakage from the six sign-off reports of r3. The port
register distance is the worst over the corners of func mode. The mutation
runs of r2 caught 96.7% of the partition's draw (75% of its control draw) and
100% of the top's (95%). The six survivors of the partition and the one of
the top are those of s9, each listed with the reason that no specified
behaviour shows it (s9_fold_signoff).

Release 1.1
===========

Release 1.1 is commit b326143 (tag ``release-1.1``). It holds revision A0 at
960 MHz and revision B0 at 1.0 GHz, both levels, with the partition's area
recovered inside its locked outline. From a clean clone of commit de6f381 with
an empty ``build/``, ``make signoff`` rebuilt both revisions and judged them,
with the figures recorded (``SIGNOFF_FLAGS=--record``), and exited 0. It gave
SIGNOFF PASS at ``l2re_part``, ``l2re_top``, ``l2re_part_b0`` and
``l2re_top_b0``, and every own check passed at both revisions (run r2).
Commit b326143 adds the recorded figures and the records to that commit. On
b326143, ``make handoff`` wrote the hand-off of both revisions, and the
sign-off command with ``--release`` passed all four configurations. The
verdicts and report excerpts are in `r2_release.rst
<../runs/r2_release.rst>`_, the area work in `u2_area_recovery.rst
<../runs/u2_area_recovery.rst>`_.

Closed at 1.1
-------------

* The partition's utilisation is 54.6% at A0 and at B0, within the target of
  56% +/- 2 (own layout-figures check on r2). An area table by RTL unit and
  kind (``make area-l2re_part``) showed where release 1.0's 59.1% came from.
  The layout may now use the kit's ``xp`` and ``x1p`` cells, its hold buffers
  serve hold repair only, and the scan chains follow the clock leaves. The
  routed partition went from 4,872.5 to 4,503.0 um2, of which about 110 um2
  buy 50 ps of setup slack kept in hand for B0.
* B0's timing round changes no instance at either level (run e5, and the
  frozen check of r2). The project's count now counts every resized, added,
  moved and removed instance as the frozen check does. By that count release
  1.0's round changed 208 partition instances, 66 of them resized and then
  moved.
* The partition's picture shows its SRAMs, its units, its straps and pins
  (below).
* The bench run of the freeze record is renamed t1, so run names are unique.

.. figure:: images/l2re_part.png
   :alt: Routed partition

   Routed partition: the two SRAMs, the standard cells by RTL unit, the M5
   and M6 supply straps and the pins.

Open at 1.1
-----------

Each item is unchanged since 1.0 unless said otherwise.

* The placed cell count is 156,469 for the top with its four partitions
  (17,273 + 4 x 34,799), 1.74 times the specification's "about 90,000".
  Synthesis gives 27,414 cells per partition and 13,338 at the top against
  estimates of 20,000 and 10,000. The coalescing buffer's depth of 16 and the
  sent maps make the partition larger.
* The review's finding 3 (duplicates when stores during a walk reallocate an
  emitted entry) is not fixed. It lies outside the bound's conditions (design
  review).
* Mutants that no bench test kills, each listed with its reason in
  ``../runs/s9_fold_signoff.rst``: two in the ring bridge, the clock inversion
  at a sent-map clock gate, and three in the fold's logic, one of which is
  also the top's. Run r2 left the same six in the partition (mutants 11, 91,
  102, 103, 108 and 110) and the same one at the top (90).
* The SRAMs have typical timing views only and no layout of their own. Paths
  through them are timed at every corner from the typical view with a 10%
  derate, and the power and IR-drop figures use the specification's macro
  power, so all three are estimates.
* The kit has one set of extraction rules, so the slow, typical and fast
  parasitics are equal.
* The pipeline model cannot show the need for the owed-fold restriction at its
  size. The bench covers it.
* The record FIFO's entry enables carry most of the partition's setup repair
  (run record u2). They were left as they are, since the target was met
  without an RTL change.
* Workload power rose by 0.5 to 0.8% against release 1.0 (table of 1.2,
  above), because the setup margin sizes cells up.

Hand-off
--------

The hand-off of each revision, built by ``make handoff`` into
``build/handoff/A0`` and ``build/handoff/B0``, holds the top's GDS with the
partitions merged and the partition's, the LEF abstracts, the timing views at
the slow, typical and fast corners, the final netlists, the parasitics of each
corner, the written constraints of both modes, B0's ECO reports and a
manifest. The integration notes list each file with the make target that
builds it.

Release 1.0
===========

Release 1.0 is commit e486ade (run r1, `r1_release.rst
<../runs/r1_release.rst>`_). It met every target but the partition's
utilisation, which the own layout-figures check measured at 59.1% against 56%
+/- 2 at A0 and at B0, so ``make signoff`` ended with exit 2. Every level gave
SIGNOFF PASS, and so did the four release runs (r1):

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - IR drop
     - power
   * - ``l2re_part``
     - +38.3 ps
     - +9.7 ps
     - 0.315%
     - 17.9 mW
   * - ``l2re_top``
     - +40.4 ps
     - +11.0 ps
     - 0.774%
     - 88.7 mW
   * - ``l2re_part_b0``
     - +17.8 ps
     - +9.8 ps
     - 0.321%
     - 18.3 mW
   * - ``l2re_top_b0``
     - +16.4 ps
     - +11.7 ps
     - 0.789%
     - 90.7 mW

Setup is at SS, hold at the worst corner, the drop is that of the worst rail,
and power is at the typical corner with the workload's activity. The B0 ECO
resized 206 cells and moved 2 in the partition (0.63%) and resized 7 at the
top (0.04%), with no SLVT cell (r1).
