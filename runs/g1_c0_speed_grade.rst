g1 to g11, e6 and e7: speed grade C0 at 1.1 GHz
================================================

Revision C0 runs the main clock at 1.1 GHz (909.1 ps) and is made by timing ECO rounds on the routed B0
databases, under the rules of B0: at most 4% of a level's standard cells resized, added or moved in all
rounds together, counted as the frozen check counts them, and every other target unchanged. The port
budgets stay the same shares of the period (ports below). All runs here start from the B0 build of commit
7a52fb5 rebuilt in this work (its final DEFs are byte-identical to those of the build that release 1.1's
figures came from), on 4 threads.

Profile of B0 at 1.1 GHz (run g1)
---------------------------------

``make profile-c0`` (``eco/profile.tcl``) timed the routed B0 databases with their extracted wires
against the C0 constraints, at the slow corner for setup and at both corners for hold.

=============  =========  =======  ==========  =========  ==========
level          endpoints  failing  TNS (ps)    WNS (ps)   hold (ps)
=============  =========  =======  ==========  =========  ==========
``l2re_part``  10,774     935      -39,276.0   -62.1      +11.0
``l2re_top``   8,501      6        -36.8       -13.3      +11.4
=============  =========  =======  ==========  =========  ==========

Failing classes of the partition (worst path of each, levels of logic with the buffers and inverters
among them):

=================================  =====  =========  ======  ======  =====  ==================================================================
class                              ends   TNS (ps)   WNS     levels  bufs   worst path
=================================  =====  =========  ======  ======  =====  ==================================================================
u_buffer -> u_summary              6      -232.1     -62.1   15      2      ``g_entry[11].map_q[43]`` -> ``m_set_match_q[0]``
u_summary -> u_record_fifo         853    -37,500.1  -59.8   28      10     ``m_tag_row_q[10]`` -> ``entry_q[7][17]``
u_store_input -> u_store_input     5      -205.5     -51.1   19      9      ``head_page_q[15]`` -> ``head_segment_q[3]``
u_store_input -> u_summary         12     -414.1     -47.0   19      5      ``head_page_q[15]`` -> ``m_set_match_q[6]``
u_buffer -> u_buffer               19     -412.2     -46.3   20      0      ``g_entry[9].page_q[1]`` -> ``pending_q[9]``
own -> u_buffer                    5      -147.0     -37.7   23      2      ``walk_first_q[0]`` -> ``pending_q[15]``
u_buffer -> u_record_fifo          4      -135.7     -35.9   25      4      ``g_entry[12].page_q[11]`` -> ``entry_q[4][19]``
u_store_input -> u_buffer          21     -139.9     -27.3   14      6      ``head_page_q[15]`` -> ``g_entry[9].u_clock_gate`` enable
u_walker -> u_walker               3      -26.0      -15.0   20      1      ``above_q[0]`` -> ``group_bits_q[8]``
u_store_input -> u_victim          1      -14.5      -14.5   16      6      ``head_page_q[14]`` -> ``g_slot[0].u_map_gate`` enable
own -> u_walker                    3      -27.5      -11.5   18      1      ``walk_first_q[8]`` -> ``group_any_q[2]``
u_summary -> u_victim              2      -13.5      -8.2    19      3      ``m_set_q[5]`` -> ``pushed_fold_q[0]``
u_registers -> u_registers         1      -8.0       -8.0    24      5      ``count_q[2][6]`` -> ``count_q[2][31]``
=================================  =====  =========  ======  ======  =====  ==================================================================

Failing classes of the top:

=================================  =====  =========  ======  ======  =====  ==================================================================
class                              ends   TNS (ps)   WNS     levels  bufs   worst path
=================================  =====  =========  ======  ======  =====  ==================================================================
u_record_input2 -> u_merge         1      -13.3      -13.3   20      3      ``u_record_input2.next_valid`` -> ``u_merge.before_q[1]``
u_issue -> u_issue                 3      -21.1      -10.3   19      3      ``issue_map[3]`` -> ``issue_page[24]``
u_epoch_counters -> itself         1      -1.4       -1.4    20      0      ``requests[2][11]`` -> ``requests[2][15]``
u_record_input1 -> u_merge         1      -1.0       -1.0    23      3      ``u_record_input1.next_valid`` -> ``u_merge.before_q[3]``
=================================  =====  =========  ======  ======  =====  ==================================================================

Slack of every partition endpoint below zero, in 10 ps bins: -70: 1, -60: 174, -50: 493, -40: 171, -30:
52, -20: 17, -10: 27. At the top 3 endpoints lie in the -20 bin and 3 in the -10 bin, and 18 more within
10 ps above zero. No port path, no path through an SRAM and no path into or out of a partition fails at
either level, so no class is bounded by an SRAM's clock-to-output and setup or by a port budget. Flat timing
of the B0 netlists against the C0 constraints (own flat timing script, func mode) gave setup -62.1 ps
(TNS -157.2 ns, the partition's failing endpoints four times) at the slow corner and hold +8.0 ps at the
fast corner.

Reading the paths: the worst partition path (``u_summary -> u_record_fifo``) is built of LVT cells that
B0's flow already sized: of its 28 levels only the end register is RVT. 853 of the 935 failing endpoints
are the record FIFO's entry registers, each reached through its own last gate from a compare cone that is
shared by up to 381 of them; the paths of different endpoints run through different start registers of
the summary's tag row, so the shared cone is wide rather than one trunk. Launch and capture clocks differ
by 52.6 ps on that path, but the clock tree is frozen. The classes with few endpoints are deep logic of
the same kind. All of them can be closed by threshold swaps and sizing; none needs a new structure.

Plan: swap the cells that most failing paths share to SLVT first (a swap keeps footprint and pins, so no
cell moves and no wire changes, and the estimate is exact), then let the repair swap and size what is left,
and keep buffering, pin swaps, clones and the clock tree out of the moves. At the top, the same with fewer
swaps.

Trials of the partition's round (g2 to g9) and of the top's (g10)
-----------------------------------------------------------------

Each trial ran the round's repair step alone on the routed B0 database (``eco/c0_repair.tcl`` with the
settings in the table) and reports the slack at the round's own estimate: extracted wires for unchanged
nets, global routes for changed ones. Changes count resized, added and moved cells as the frozen check does;
the partition's budget is 1,391 (4% of 34,799), the top's 690 (4% of 17,273).

=====  =========================================================  =======  =======  ========  ===========
run    settings                                                   swaps    other    changes   WNS (ps)
=====  =========================================================  =======  =======  ========  ===========
g2     repair only, threshold swaps as its only move, margin 10   26       0        26        -61.5
g3     repair only, swaps and sizing, margin 10                   12       209      206       -50.1
g4     1,000 scripted swaps ranked by failing paths through the   1,161    96       1,257     +9.9
       cell, steps of 100, then repair
g5     as g4, ranked by the sum of the paths' misses              1,235    108      1,343     +10.1
g6     as g5, steps of 50                                         1,162    92       1,254     +9.9
g7     as g6, start registers may swap too                        1,191    138      1,329     +10.5
g8     as g7, margin 5, 1,100 swaps                               1,214    107      1,321     +5.2
g9     swaps only, up to 1,300, then repair by swaps only         1,422    70       1,492     +10.1
g10    top: as g8 with 600 swaps at most                          74       0        74        +6.2
=====  =========================================================  =======  =======  ========  ===========

For g2 and g3 the swaps and the other changes are the repair's own counts, in which a cell changed twice
counts twice. g2 and g3 ran before the round read the SLVT LEF into the database (the database keeps the
libraries it was built with), so their repair could swap only between RVT and LVT; they show the repair's
stopping rule, not the reach of SLVT. From g4 on, SLVT was available.

What they showed:

- The repair alone stops early (g2, g3): it prices the gain of each further step against its area and
  finds each step dearer than the slack it buys, and its threshold swaps go cell by cell along the worst
  path. Raising that price was not tried, since the cone is wide and the count, not area, binds; nor was
  the repair alone tried again once SLVT was loaded.
- Scripted swaps by shared misses (g4 to g6) reach the margin within the budget; steps of 50 let the
  ranking follow the changing worst paths and spent fewer cells than steps of 100 (g6 against g5).
- Swapping start registers (g7) gained nothing on setup and its faster clock-to-output cost 39 hold
  buffers, so registers stay out of the swaps.
- Swaps alone (g9) need 1,492 changes, over the budget: sizing a few cells on the widest nets is worth
  many swaps.
- The margin of 5 instead of 10 (g8) saved no changes.

Builds (e6, e7)
---------------

e6 (g7's settings, one round) routed to partition setup -3.1 ps and TNS -8.8 ps in the flow's final
timing, from +10.5 ps at the round's estimate: routing the 99 resized cells' nets took back 13.6 ps on the
record FIFO's entry registers. Its top round (100 swaps, 0.58% of the top's cells) routed to +10.6 ps. The
sign-off command's timing checks passed on e6's partition, but the own flat timing check failed at -3.1 ps,
so e6 was not kept. A second partition round on e6's routed result, swaps only with a 5 ps margin, reached
+3.0 ps with 10 swaps, +3.8 ps with 20 and +5.1 ps with 60 (trial g11), at the estimate that a swap leaves
exact.

e7 is the build kept: round 1 of the partition with g6's settings, round 2 with swaps only (40 at most,
steps of 10, margin 5 ps), and one top round as g10 with a 10 ps margin, reading the partition's C0 views.

Rounds of e7, by level
----------------------

Figures after each round's final extraction, in the flow's timing (slow corner for setup, worst of slow and
fast for hold), with the profile of the round's result (``make c0``: ``round1/profile``, ``profile``) and
the count against the round's start (``make c0-round-changes-LEVEL-N``). Swaps are changes of flavour only,
sizes changes of drive; the count of the frozen check calls both resized.

=============  =====  ======  =====  =====  =====  =====  ======  ======  ==============  ===================
level          round  swaps   sizes  added  moved  total  setup   hold    SLVT            still failing
=============  =====  ======  =====  =====  =====  =====  ======  ======  ==============  ===================
``l2re_part``  1      1,162   92     0      0      1,254  -1.7    +10.1   1,169 (3.4%)    6 ends, TNS -6.0 ps,
                                                                                          u_summary ->
                                                                                          u_record_fifo
``l2re_part``  2      40      0      0      0      40     +2.7    +10.1   1,209 (3.5%)    none
``l2re_top``   1      100     0      0      0      100    +5.8    +11.2   100 (0.6%)      none
=============  =====  ======  =====  =====  =====  =====  ======  ======  ==============  ===================

All rounds together changed 1,294 partition instances (3.72% of 34,799, limit 1,391) and 100 top instances
(0.58% of 17,273, limit 690); the frozen check of sign-off counts the same (r3). The top's round read the
partition's C0 views. The partition's first round was not timed flat: it was not a deliverable, and the
second round followed before the top's round. Flat timing of the final C0 netlists (``make
own-checks-c0``): func mode setup +2.7 ps at slow, hold +8.0 ps at fast; shift mode setup +680.6 ps at
slow, hold +8.0 ps at fast.

What each step gained against the plan: the first 500 swaps, all in the shared cones, took the partition's
TNS from -39.3 ns to -2.9 ns as planned, but left the worst endpoints (the u_buffer and u_store_input
classes, few endpoints each) at -50.8 ps, because their cells score low against the record FIFO's wide
cone; the next 500 scripted swaps and the repair's 162 swaps and 92 sizes closed them. Routing the sized cells' nets took
11.6 ps back (estimate +9.9 ps, routed -1.7 ps), which round 2 recovered with swaps that move no wire.
