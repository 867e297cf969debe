e1: first timing ECO of revision B0 at 1.0 GHz
===============================================

This first round ran on the A0 layout of s3 and s4, before the sent maps of the first pass went in.
The frozen A0 was rebuilt afterwards, and its round is recorded in s5_freeze_and_b0.

The routed A0 databases were timed with the B0 constraints (main clock 1000 ps, port budgets as shares
of it) before any change. At the partition, the ECO's own timer, with the A0 SPEF at the slow and fast
corners, found two ends that missed, both in the coalescing buffer's pending flags::

    u_buffer.pending_q[7]$_SDFFE_PP0P_/D   -6.0 ps  (from u_buffer.g_entry[7].page_q[1], 22 gates)
    u_buffer.pending_q[1]$_SDFFE_PP0P_/D   -1.9 ps

Sign-off's timer read the same A0 partition at +0.9 ps, too narrow to hand over. The top met setup by
23 ps in its own logic, but sign-off failed it on the A0 partition view, whose minimum period is over
1000 ps::

    fail min_period/func/SS: -0.005999 ns (at least 0), u_part0/clk; 4 of 4 endpoints miss

The round on the partition (``make b0``) repaired setup to a margin of 20 ps by sizing alone. It
resized 13 cells on the pending-flag cones and kept every other cell in place: nine threshold swaps
(seven to LVT, two back to RVT), three larger drives and one smaller one. It
added no buffer. Hold stayed at 8.5 ps, above the 5 ps at which the round repairs it, so no hold
buffer went in. Past +5.7 ps the repair found no move that paid for its area, and the rerouted nets
took 3.8 ps of that once extracted. The 57 nets on the resized cells were routed again with no
violation, and the router moved the wires of 203 nets in all. The new partition views lifted the
top's minimum period, and the top's round found nothing under its margin, so its database equals
A0's and only its stream (with the B0 partition) is new.

Changed cells
-------------

=========  ============  =====  =======  =======  =====  =========  =====
level      A0 cells      added  removed  resized  moved  changed    SLVT
=========  ============  =====  =======  =======  =====  =========  =====
l2re_part  24,224        0      0        13       0      0.05%      0%
l2re_top   20,305        0      0        0        0      0.00%      0%
=========  ============  =====  =======  =======  =====  =========  =====

Fill and taps are not counted. The limit is 4% a level and round.

Results at 1000 ps
------------------

==========================================  ==========  ==========
figure (ps)                                 A0 layout   B0 layout
==========================================  ==========  ==========
partition setup WNS, ECO timer              -6.0        +1.9
partition setup, sign-off (SS)              +0.9        +14.0
partition hold, sign-off (FF)               +7.7        +7.7
top setup, sign-off (SS)                    +28.6       +28.8
top hold, sign-off (FF)                     +11.5       +11.5
top minimum period at u_part0/clk           -6.0        met
flat setup WNS, func at slow                -6.0        +1.9
flat hold WNS, func at fast                 +8.5        +8.5
==========================================  ==========  ==========

The ECO timer's figure after the round is the final stage's, after extraction. The A0 columns of
sign-off come from runs of the slack check alone on the A0 databases with the B0 limits. Flat timing
(``make flat-timing-b0``) passed in both modes at both corners. Its setup figure is the partition's
pending flag in each copy. The project's own checks passed on the B0 databases and netlists too: the
layout figures (partition utilisation 56.2%, channels 5.42 um, no SLVT cell), the scan shift through
every chain of both levels, and the four-state reset simulation of the top.

Sign-off
--------

Every check of both B0 configurations passed but two. Neither level has rows in ``runs/signoff.csv``,
so ``record`` fails at both, and the top's ``levels`` check then fails on the partition's report::

    SIGNOFF FAIL l2re_part_b0 (not signed off): 28 passed; failed: record; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL l2re_top_b0 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

The same runs with ``--record``, from a copy of the checkout with the B0 files and on the same
databases, passed at both levels::

    SIGNOFF PASS l2re_part_b0: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS l2re_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

``runs/signoff.csv`` in the repository holds no B0 rows yet. ``make signoff-b0
SIGNOFF_B0_FLAGS=--record`` writes them, the partition first. The build folder must reach the runs by a
path relative to the project: a run lists only inputs within it, and with an absolute path the top's
``levels`` check found no run that had judged the partition's GDS.

The ``[frozen]`` table of each level compares with A0's routed checkpoint before fill, since the top's
final layout equals A0's and the check refuses a start that equals its result. The pending flags keep
the partition's setup the narrowest of B0, at +14 ps in sign-off and +1.9 ps in the flow's own timer.
The layout stream writes its date into the GDS, so a partition streamed again needs its sign-off run
again before the top's.
