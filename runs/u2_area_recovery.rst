u2 to u13: the partition's area recovered in the locked outline
=================================================================

Release 1.0 (run f7) filled 59.1% of the partition's core outside the SRAMs, against the
specification's 56% within 2 points. The outline, pins, macro places, power grid and ``CB_DEPTH`` stay
as locked. These runs first account for the area and then recover it at its causes. The routed
partition of run f8 (commit bb98065) holds 4,503.0 um2 of cells, taps and clock tree, which is 54.6%,
at setup +51.2 ps and hold +10.3 ps in the flow's final timing.

Where the area went
-------------------

``make area-l2re_part`` (``scripts/area_table.tcl``) gives each cell of a routed partition a unit of
the RTL and a kind. Registers and clock gates keep their hierarchical names. Every other cell takes the
unit that holds most of the first registers, clock gates, SRAM inputs and output ports that it reaches
forward, and the step that added a cell is the first stage database from which its name stays to the
end. The first pass has no register of its own, so its logic counts with the units it feeds. The totals
equal the utilisation figure's cell area, taps included. The table ran on f5 (RTL freeze, rebuilt from
commit 6df7728 with the same figures as the recorded f5: 4,613.4 um2, setup +26.3 ps, hold +9.9 ps) and
on f7 (release 1.0, the build of commit b616858).

f5, um2:

=================  ======  =======  ===  ======  ====  =======  =======  =======  =======  =====  =========  =========  ====  ======
unit                 regs  lock-up  ICG   logic  tree  rep gpl  rep dpl  rep cts  rep grt  ports  hold scan  hold func  taps   total
=================  ======  =======  ===  ======  ====  =======  =======  =======  =======  =====  =========  =========  ====  ======
store_input          27.5                  29.3   0.3      3.7      0.6               0.5    0.5        1.6        7.7          71.8
coalescing_buffer   935.0           8.4   503.7  67.8     51.8     26.4      3.3      5.6    0.1       55.5        0.7        1658.1
victim_buffer        70.0           0.5   125.5   4.1      7.4      1.3      0.8                        3.9                    213.5
first_pass                                                                                                                       0.0
summary_update      214.8                 174.7   5.2     11.0      5.5      0.7      1.0               4.1        2.0         419.0
set_vector           93.3                  89.4   2.2      5.0      0.9      0.1      0.2    0.3        1.1                    192.5
walker               43.3           0.3   211.8   1.2      3.7      2.8      0.5      1.4    4.7        0.5       10.7         280.8
record_fifo         317.1                 730.7   8.1     63.0    184.2     16.4    103.5    7.0        1.5        3.5        1435.0
sram_arbiter          0.7                   2.8            0.5                                                    26.4          30.4
registers            83.5                  75.8   1.5      2.6      2.6                      0.1        0.1        0.4         166.6
ring_node            51.8                  29.8   1.7      1.6                               7.5        1.1        0.2          93.7
reset_sync            1.5                   0.2                                              0.1                                 1.8
glue                  0.7      2.0          0.5   0.3                                        0.7                                 4.3
physical                                                                                                                45.7    45.7
total              1839.3      2.0  9.2  1974.2  92.4    150.4    224.4     21.9    112.0   21.1       69.3       51.5  45.7  4613.4
=================  ======  =======  ===  ======  ====  =======  =======  =======  =======  =====  =========  =========  ====  ======


f7, um2:

=================  ======  =======  ===  ======  ====  =======  =======  =======  =======  =====  =========  =========  ====  ======
unit                 regs  lock-up  ICG   logic  tree  rep gpl  rep dpl  rep cts  rep grt  ports  hold scan  hold func  taps   total
=================  ======  =======  ===  ======  ====  =======  =======  =======  =======  =====  =========  =========  ====  ======
store_input          27.6                  29.9   0.5      3.8      0.8      0.3      0.1    0.6        1.4        8.2          73.2
coalescing_buffer   940.8           8.4   568.4  48.3     58.3     34.4      9.1     10.1              54.5        0.2        1732.5
victim_buffer        70.7           1.0   149.1   3.4      8.3      2.4      1.0      0.4               2.0                    238.4
first_pass                                                                                                                       0.0
summary_update      244.7                 218.0   5.0     16.6      4.2      1.7      0.7               4.8        6.9         502.5
set_vector           93.3                  84.0   2.5      6.0      0.6      0.8      0.1    0.4        1.9                    189.8
walker               43.4           0.3   211.4   0.6      3.4      2.2      0.7      0.7    4.7        0.4        8.5         276.2
record_fifo         317.1                 816.2   7.4     62.1    235.4     39.9     34.4    7.1        1.3        1.0        1521.9
sram_arbiter          0.7                   2.1            0.9      0.2                                           23.6          27.5
registers            83.5                  75.7   1.5      3.4      0.4               0.1    0.1                   0.3         164.9
ring_node            51.8                  29.9   2.0      1.4                               7.6        0.7        0.1          93.6
reset_sync            1.5                   0.2                                              0.1                                 1.8
glue                  0.7      2.0          0.4   0.4                                        0.7                   0.1           4.4
physical                                                                                                                45.7    45.7
total              1876.0      2.0  9.7  2185.1  71.7    164.3    280.6     53.5     46.6   21.5       67.0       48.8  45.7  4872.5
=================  ======  =======  ===  ======  ====  =======  =======  =======  =======  =====  =========  =========  ====  ======


The 259.1 um2 between them:

========================================  ===========
item                                      f7 - f5 um2
========================================  ===========
logic from synthesis                      +210.9
remapped gates of the repair steps        -79.2
repair buffers and inverters              +115.5
registers (summary update +29.9)          +36.7
clock tree                                -20.7
hold buffers                              -4.9
clock gates and port buffers              +0.9
total                                     +259.1
========================================  ===========

Four units take 269.7 um2 of it: the record FIFO (+86.9), the summary update (+83.5), the coalescing
buffer (+74.5) and the victim buffer (+24.8). The fold's logic lies in the last three, and its registered
decision in the summary update. The record FIFO grew in repair: the per-entry load enables of its eight
94-bit entries each drive a buffer tree of 27 to 82 cells, and these carry most of the repair buffers
after the scan enable's tree (204 buffers, 25.6 um2). Hold buffers changed little: 116 um2 at f7, of
which 67 um2 sit on scan links.

Trials
------

Each trial ran the partition from synthesis to the routed database at four threads, in a scratch copy
of the tree with the settings below, and was judged at global route (overflow, congestion report,
setup) and on the routed database. Utilisation is the own layout-figures check on the routed database.
Only the settings of u13 were committed.

=====  ==============================================================  ========  ======  ======  ======  ====  =====
run    settings (against release 1.0)                                  area um2  util    setup   hold    hold  DRC
                                                                                                         bufs
=====  ==============================================================  ========  ======  ======  ======  ====  =====
f7     release 1.0                                                     4,872.5   59.1%   +32.0   +9.5    1476  0
u2     xp and x1p cells allowed in synthesis and repair                4,465.3   54.1%   +33.6   +10.4   1612  2
u3     scan chains in clock-leaf order, nothing else                   4,866.9   59.0%   +29.4   +9.8    926   0
u4     u2, hold buffers for hold repair only, clock-leaf order         4,345.8   52.7%   +34.7   +10.5   770   0
u5     u4, setup margin 20 ps                                          4,469.1   54.2%   +32.9   +11.0   804   0
u6     u4, setup margin 40 ps                                          4,456.8   54.0%   +50.1   +10.5   802   0
u7     u4, setup margin 60 ps                                          4,493.4   54.5%   +37.9   +11.2   805   2
u8     u4, setup margin 80 ps                                          4,501.1   54.6%   +20.4   +10.8   855   2
u9     u6 in the stitched order                                        4,456.2   54.0%   +42.5   +10.5   1344  0
u10    u6, hold margin 6 ps                                            4,446.3   53.9%   +51.4   +10.8   781   0
u11    u6, hold margin 4 ps                                            4,438.8   53.8%   +49.7   +10.0   787   0
u12    u6, hold margin 5 ps, OAI31xp67 kept out                        4,501.4   54.6%   +22.1   +11.0   872   0
u13    u12 with setup margin 50 ps (committed; f8)                     4,503.0   54.6%   +51.2   +10.3   847   0
=====  ==============================================================  ========  ======  ======  ======  ====  =====

Setup and hold are the flow's final slacks in ps at the slow corner and the worst of slow and fast;
DRC is the router's count. Every trial routed globally without overflow.

Cells
-----

The dont-use list of both levels and of synthesis held out every ``xp`` and ``x1p`` cell, the kit
flow's stock setting, with no reason of this design's. With them, synthesis maps the partition to
5,483 um2 (macros included) instead of 5,890, and the logic of the routed partition falls from 2,185 to
1,714 um2. The global-route congestion report of f8 lists 9 gcell edges over the adjusted capacity,
each with free tracks, against 5 in f7. The router left two M2 end-of-line keep-out markers beside an
OAI31xp67 next to a scan flop in u2, u7 and u8 (``route_drc_final.rpt``: "pins or wires hemmed in by
obstructions or supply wires"), so OAI31xp67 stays out at both levels and in synthesis. No other cell
showed in a report.

The kit's hold buffers (HB1xp67 to HB4xp67) are slow by design. They are kept out of synthesis and of
setup and design repair, and hold repair alone may use them. In a trial of u2 with the clock-leaf order,
where they were free everywhere, the port buffering took an HB1xp67 for a scan input. Hold repair picks them by itself: at the fast
corner, with 10 ps input slew and 1.44 fF load (Liberty tables), they give the most delay for their area.

============  ========  ========  ==========  ========
cell          area um2  FF delay  ps per um2  SS delay
============  ========  ========  ==========  ========
HB1xp67 RVT   0.0583    14.8 ps   254         28.3 ps
HB2xp67 RVT   0.0729    21.7 ps   298         42.2 ps
HB3xp67 RVT   0.0875    29.4 ps   336         57.8 ps
HB4xp67 RVT   0.1021    37.8 ps   370         74.8 ps
BUFx2 RVT     0.0729    16.7 ps   229         31.6 ps
BUFx4 RVT     0.1021    22.2 ps   217         41.2 ps
============  ========  ========  ==========  ========

Most hold misses need 5 to 20 ps, which one HB1xp67 gives at 80% of a BUFx2's area. The 847 hold
buffers of f8 take 53.5 um2, against 1,476 buffers and 115.9 um2 in f7.

Scan order
----------

``flow/scripts/scan_order.tcl`` runs in the clock-tree stage once the tree stands. Each chain keeps its
flops, scan input and lock-up latch, but flops on one clock leaf follow each other, and the groups
follow the chain's loop by their centres, each walked from the member nearest the last flop. In f8,
links across leaves fell from 3,077 to 774 in the partition and from 2,010 to 219 at the top, and the
chains' link length went from 10.8 to 13.1 mm in the partition and from 15.2 to 7.6 mm at the top. A
first order by each group's mean place in the chain cost 120 ps of setup before repair, because a flop's
output then drove a long scan wire as well as its logic; the walk by centres took that back.

Alone (u3), the order took 550 hold buffers off but saved only 5.6 um2, since its links were 52% longer
(10.7 to 16.3 mm) and cost setup repair. With the kit's hold buffers it saves no area either (u6 against u9) but takes 540 cells off.
It is kept for those cells and for hold: a link within a leaf needs no buffer whatever the tree's skew.
The scan-shift simulation of every chain passed on f8 and e5 (5,134 flops in the partition, 24,319
through the top), and ``make equiv-final`` proved the routed partition netlist equivalent to the RTL
with scan held off (EQUIVALENT).

Hold margin
-----------

The flow's final hold slack against sign-off's, in ps:

==================  ==========  ========  =====
run pair            flow final  sign-off  diff
==================  ==========  ========  =====
f5 / s5 partition   +9.9        +9.9      0.0
f6 / s6 top         +8.2        +7.7      -0.5
f7 / s9 partition   +9.5        +9.7      +0.2
f7 / s10 top        +12.5       +11.0     -1.5
e4 / s11 partition  +9.5        +9.8      +0.3
e4 / s12 top        +12.5       +11.7     -0.8
==================  ==========  ========  =====

Sign-off read at most 1.5 ps less than the flow, and detailed routing took up to 1 ps from the slack
after repair at global route. Flat timing of the top with four partitions read hold +9.5 ps at the fast
corner in f7, against the partition's +9.7 ps alone at sign-off (s9). The margin above the 8 ps uncertainty is therefore 5 ps at
both levels, against 10 before. The repair also pads endpoints that meet hold narrowly, so the final
hold slack of every trial stayed near 10 ps and the margin moved only 10 to 18 um2 (u6, u10, u11).

Setup margin
------------

The recovered cells leave room under the target, so A0's repair keeps setup slack in hand for B0,
whose period is 41.6 ps shorter. A margin of 40 or 50 ps gave about +50 ps on the routed database;
60 and 80 ps overshot and ended lower (u7, u8), and u12 ended at +22.1 ps where the same settings with
50 ps gave +51.2 ps, so the repair's outcome does not rise steadily with the margin. The margin costs
about 110 um2 of repair. With it, B0's round at 1.0 GHz finds setup +28.8 ps in the partition and
+74.3 ps at the top, and changes no cell (e5).

Logic and repair at their sources
---------------------------------

No RTL changed. With the target met, the fold's 211 um2 and the record FIFO's enable trees were left
as they are, so the function and the locked bench stay exactly those of release 1.0.

After
-----

f8, um2:

=================  ======  =======  ===  ======  ====  =======  =======  =======  =======  =====  =========  =========  ====  ======
unit                 regs  lock-up  ICG   logic  tree  rep gpl  rep dpl  rep cts  rep grt  ports  hold scan  hold func  taps   total
=================  ======  =======  ===  ======  ====  =======  =======  =======  =======  =====  =========  =========  ====  ======
store_input          27.8                  24.2   0.3      1.0      0.6      0.4      0.9    2.3        0.2        4.2          62.0
coalescing_buffer   940.8           8.4   439.0  62.9     66.2     31.3     20.9     26.6              24.6        3.0        1623.7
victim_buffer        70.7           1.0   119.3   5.4      9.8      5.7      1.5      0.9               0.6        0.6         215.7
first_pass                                                                                                                       0.0
summary_update      245.1                 172.9   7.5     14.5      4.4      3.6      2.0               0.8        0.1         450.9
set_vector           93.3                  60.5   2.8      9.3      0.7      0.7                        0.2                    167.6
walker               43.2           0.3   173.7   1.1      6.8      2.7      0.8      1.1    4.8        0.4        1.2         236.2
record_fifo         317.1                 644.1   8.5     74.7    144.9    117.2    124.6    7.0        1.3        0.1        1439.6
sram_arbiter          0.7                   2.9            4.8      0.9               0.3                         14.8          24.4
registers            83.5                  54.8   2.3      2.4      0.3      0.1      0.6    0.2        0.2        0.1         144.4
ring_node            51.8                  21.9   2.3      2.3      0.1                      7.3        0.7                     86.5
reset_sync            1.5                   0.2                                              0.1                                 1.8
glue                  0.7      2.0          0.1   0.5                                 0.1    0.7        0.2        0.1           4.4
physical                                                                                                                45.7    45.7
total              1876.3      2.0  9.7  1713.7  93.7    191.8    191.6    145.4    157.1   22.5       29.2       24.3  45.7  4503.0
=================  ======  =======  ===  ======  ====  =======  =======  =======  =======  =====  =========  =========  ====  ======


=========  ======  ======  ======
kind           f7      f8  change
=========  ======  ======  ======
regs       1876.0  1876.3    +0.3
lock-up       2.0     2.0     0.0
ICG           9.7     9.7     0.0
logic      2185.1  1713.7  -471.4
tree         71.7    93.7   +22.0
rep gpl     164.3   191.8   +27.6
rep dpl     280.6   191.6   -89.0
rep cts      53.5   145.4   +91.9
rep grt      46.6   157.1  +110.5
ports        21.5    22.5    +1.0
hold scan    67.0    29.2   -37.8
hold func    48.8    24.3   -24.6
taps         45.7    45.7     0.0
total      4872.5  4503.0  -369.5
=========  ======  ======  ======

The partition's utilisation is 54.6% at A0 and, with no cell changed, at B0. The top, which has no
utilisation target, holds 2,614.8 um2 of its own cells against 2,994.2 in f7.

B0's changed cells
------------------

In release 1.0 the sign-off's frozen check counted 68 moved cells in the partition where the
project's count gave 2. A comparison of the A0 and B0 DEFs found 206 resized cells, 68 moved ones and
66 that were both: legalisation moved 66 resized cells, which the frozen check counts as moved too,
and which ``eco/count_changes.tcl`` counted only as resized. It now counts every resized, added, moved
and removed instance as the check does, and gives the number of instances changed. Release 1.0's round
thus changed 208 partition instances (0.63%). In e5 it changes none at either level.

Not done
--------

- The setup repair of the record FIFO (461 of the partition's 686 um2 of repair cells at f8, much of
  it on the entries' load enables) was not attacked at its source, since the target was met without it.
- The table's unit of a shared cell is a structural estimate: 652 cells of f7 were decided by a
  tie-break on their drivers.
