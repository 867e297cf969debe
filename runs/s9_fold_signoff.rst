s9 to s12: sign-off of both revisions with the fold
===================================================

Both levels were rebuilt from commit 74239e5 (RTL of 35053b8) with ``make all`` and ``make b0`` at four
threads, and each configuration was run once in full with ``--record``:

=====  ============  =======  ======  ======  =========================================
run    level         setup    hold    power   verdict
=====  ============  =======  ======  ======  =========================================
s9     l2re_part     +38.3    +9.7    17.9    SIGNOFF PASS (28 passed)
s10    l2re_top      +40.4    +11.0   88.7    SIGNOFF PASS (29 passed, levels included)
s11    l2re_part_b0  +17.8    +9.8    18.3    SIGNOFF PASS (29 passed, frozen included)
s12    l2re_top_b0   +16.4    +11.7   90.7    SIGNOFF PASS (30 passed, frozen and levels included)
=====  ============  =======  ======  ======  =========================================

Slack in ps, power in mW at the typical corner with the workload's activity (an estimate, since the
SRAMs have typical views only). The goals on ``die_area_um2`` pass at both levels (10,836 and 63,581
um2 as reported), and every bench figure holds on the merged bench, ``flush_release_overhead_cycles``
at 10 cycles.

The B0 ECO (run e4) resized 206 cells and moved 2 in the partition (0.63% of 32,953) and resized 7 at
the top (0.04% of 19,804). No cell is SLVT at either level or revision. The partition's repair ran with
the hook that lets it spend more area per picosecond (``tools/eco_repair_hook.tcl``, run c6).

Own checks, on f7 and e4 after the last top rebuild: scan shift through all 9 chains of the partition
(5,134 scan flops) and of the top (24,319 with the four partitions), the four-state reset simulation,
flat timing in both modes at both corners (A0: setup +30.8 ps, hold +9.5 ps; B0: setup +5.3 ps, hold
+9.5 ps), channels of 5.17 um, SLVT 0%, and the changed-cell counts pass at both revisions. The layout
figures check fails on the partition's utilisation, 59.1% against 56% (run c6), at both revisions.

The partition's mutation run left six survivors, of which three are new with the fold. None shows in
behaviour that the specification gives, for these reasons:

* 11, the clock inverted at the clock gate of entry 6's sent map. That register then loads at the
  falling edge of the emission cycle instead of at its end, with the same value, since its enable and
  data come only from registers. Its only reader, the merge stage, masks it with the entry's sent flag,
  which is clear in the emission cycle and set from the next edge on. Traces of four bench runs with the
  mutant were equal to the original's cycle for cycle. Only scan shift, for which the RTL has no chains,
  would show it.
* 91, the walk condition taken off the empty-flush test. Outside a walk a displaced way could only be
  judged empty against stale sent flags. A buffer entry with a set flag is valid, so its page folds
  instead, and a stale victim flag for a page outlives the walk only while no victim of that page has
  been pushed, which is the only way a summary way of that page can be filled after the walk sent it.
* 103, the issued update taking a fold that a buffer or victim entry also takes. The way's bits are then
  held twice. A scope or range walk trims the second copy by the sent map, and a migration, which frees
  the entry without a flag, requests both copies, which the specification allows for a migration.
* 110, the forward compare taken off the displacement. An update one cycle behind a walker visit of its
  set could then flush or fold a way that the visit already sent. Such an update comes only from stores
  accepted during the walk, outside the scope release bound's conditions, and the extra requests are
  never wrong.
* 102 and 108, the ring bridge's read-data hold and settle count, as in run m1.

The top's mutation runs (s10, s12) left two survivors. 90 is the partition's 110, seen in u_part1. 31
held one buffer entry's pass flag as in range (u_part1 entry 4), and no test showed it, because the only
range test with a page above the range put that page in entry 0. The bench now runs a range release with
every entry of every partition above the range (commit 9e8d6ae), which fails on that mutant with four
requests above the range. The B0 partition's draw (s11) also left a fold into buffer entry 13 unwritten alive, because the fold
scenarios reached only a few entries. A scenario that folds a displaced way into each of the sixteen
entries (commit f7d2a5f) fails on that mutant with 16 pairs not written back.

With both new tests every configuration was run again in full with ``--record`` (runs s13 to s16, commit
f7d2a5f, the same layouts). Each gave SIGNOFF PASS with the figures of s9 to s12. Their mutation runs left
only the survivors listed above (11, 91, 102, 103, 108 and 110 in the partition, 90 at the top), and 31
and the entry-13 mutant were caught.
