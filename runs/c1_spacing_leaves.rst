c1: a power stub under a partition, and slow clock leaves
=========================================================

The top routed with one violation, an M6 spacing fault between a top VDD stub at y 1.833 to 2.121 um
and the edge of ``u_part0`` at 2.16 um (x 68.28 to 68.46 um). The partitions now carry a 0.3 um halo in
the top's grid. A probe at the typical corner found two partition clock leaves at 103.8 ps (157.8 ps at
slow), a BUFx4 driving 21 and 17 registers, over the 60 ps limit. Leaf drivers are now sized up after
repair until every edge is under 70 ps at slow.

==============================  ======  ======
figure                          c1      f3
==============================  ======  ======
top router violations           1       0
slowest leaf edge, typical      103.8   47.1
partition utilisation           56.2%   55.9%
==============================  ======  ======
