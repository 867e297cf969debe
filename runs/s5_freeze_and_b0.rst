f5 to s8: the frozen RTL at both revisions
==========================================

The sent maps of the first pass (run c5) brought the partition to 25,314 cells, and at the old core of
65 x 131 um its placed cells filled 68%. The core is now 70 x 148 um, derived from c5's placed area at
56%, and the top grew to 307.15 x 207 um. In f5 both levels routed clean:

======================================  =========  =========
figure (flow's final timing, slow)      partition  top
======================================  =========  =========
setup WNS (ps)                          +26.3      +9.3
hold WNS (ps)                           +9.9       +5.9
cell area (um2), utilisation            4,613, 55.9%  2,998
channels between partitions (um)        n/a        5.17
======================================  =========  =========

The B0 round on f5 (e2) changed 161 partition cells (0.52%), but the top's round failed its count::

    changes: 19922 cells at the start, 416 added, 0 removed, 1132 resized, 33 moved
    FAIL 7.94% of the cells changed, over 4%

At 1000 ps the top's worst end was the chain link between two partitions (``u_part2/scan_in[3]``,
-6.8 ps), which no repair could reach, and repair at a 20 ps margin then worked on every merge and
sequencer path within 20 ps. The chain link is a half-cycle path from a lock-up latch that carries no
data while ``scan_en`` is 0, so the top's func mode now skips its setup check (shift mode times it in
full, and equivalence with the pins held proves the function unchanged). The top's round now repairs
to 5 ps. With both, the top A0 was rebuilt (f6: setup +39.2 ps, hold +8.2 ps) and its round changed 11
cells (0.05%, setup +5.5 ps, hold +8.2 ps at 1000 ps).

=================  =====  =======  =======  =====  =======  =====
level              added  removed  resized  moved  changed  SLVT
=================  =====  =======  =======  =====  =======  =====
l2re_part (e2)     0      0        161      0      0.52%    0%
l2re_top (e3)      0      0        11       0      0.05%    0%
=================  =====  =======  =======  =====  =======  =====

Sign-off, every check in both modes:

=====  ============  =======  ======  ======  =======================================================
run    level         setup    hold    power   verdict
=====  ============  =======  ======  ======  =======================================================
s5     l2re_part     +37.1    +9.9    17.7    SIGNOFF PASS (27 passed)
s6     l2re_top      +41.1    +7.7    88.1    28 passed; goals failed only on a pending row left
                                              over from case 5, which now passes (10 cycles)
s7     l2re_part_b0  +24.6    +9.8    18.1    SIGNOFF PASS (28 passed, frozen included)
s8     l2re_top_b0   +11.2    +7.7    90.2    SIGNOFF PASS (30 passed, frozen and levels included)
=====  ============  =======  ======  ======  =======================================================

Slack in ps, power in mW at the typical corner with the workload's activity (an estimate, since the
SRAMs have typical views only). The partition's mutation run in s5 left three survivors: the two ring
bridge mutants of m1 and a clock inverted at one sent-map entry's clock gate, which the bench does not
see and which is listed as a weakness.

After s8 the bench gained the tests of the sent-map review (t1). Its case of an early flush gives
``flush_release_overhead_cycles`` = 74 against the scope release's 40, a known miss now bounded by a
goal at both top configurations and listed in ``signoff/pending``. A run of lock, design, bench and goals
on each top shows it open.

The own checks ran on f5/f6 and on e2/e3. Scan shift (all 5,034 scan flops of the partition, all
23,919 of the top), the four-state reset simulation and the layout figures passed. Flat timing first
failed in func mode at the slow corner, at both revisions::

    flat: setup WNS -97.4 ps, TNS -612.3 ps      (A0)
    flat: setup WNS -118.3 ps, TNS -1134.6 ps    (B0)
    u_part0/u_set_vector.marked_q[125]$_SDFFE_PP0P_/SI  -97.45 (VIOLATED)

Every failing end was a scan input reached from a partition's ``scan_in``, the paths that the top's
func mode now skips. In the flat netlist those pins are hierarchical, so the constraint's ``-to`` did
not apply there. The flat check now skips setup through them in func mode, as the constraints intend,
and passes: func at slow +32.2 ps (A0) and +5.5 ps (B0), func at fast hold +5.9 ps, shift at both
corners. Its two fault cases still fail as they must.
