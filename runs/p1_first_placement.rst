p1: first placement of both levels
==================================

The first synthesis of the full RTL at ``CB_DEPTH`` 16 gave 20,643 cells (3,961 registers) in the
partition and 13,666 cells (3,791 registers) in the top's own logic, with the partitions as black boxes.
The partition's placed cells took 3,360 um2 against the plan's 2,900, so the core was grown from
61 x 120 um to 65 x 131 um to reach 56% after the clock tree and repair. The top grew with it to
287.7 x 190 um, with 5.4 um channels.

========================  =========  ========
figure                    l2re_part  l2re_top
========================  =========  ========
setup WNS, placed (ps)    +54.5      +58.7
hold WNS, ideal (ps)      -4.2       +16.1
utilisation               52.5%      15.9%
SLVT share                0%         0%
========================  =========  ========

Clocks were ideal. The worst partition path ran from a buffer entry's page to its pending flag
(18 levels) and the worst top path through the epoch counters (19 levels). ``CB_DEPTH`` stays at 16,
which is nearest to the estimate of 20,000 cells a partition. The top is about 50% over its estimate of
10,000 cells, mostly in the four record inputs, whose depth follows from the six record credits.
