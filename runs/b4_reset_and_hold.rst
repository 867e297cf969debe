b4: reset recovery and store-port hold at the top
=================================================

With the tree balanced, flat timing of the top and the four partitions failed only on the reset inputs
(recovery -119.9 ps into ``u_partN/u_reset_sync``), and the top missed hold by 3.6 ps on two store
address bits::

    st1_addr[32], st1_addr[6] -> u_part1   hold -3.6 ps (port 2 um under the partition pin)

The reset inputs' delay counted from the mean clock arrival, while their bound ignores latency, so the
latency was counted twice. They now count from the clock source. The store ports pass through the top
with no register and no room for a delay cell, so the partition's SDC asks for 20 ps more hold on its
store inputs (``-min -20``) and the partition pads them.

=======================  ======  ======
figure                   b4      c1
=======================  ======  ======
flat reset recovery      -119.9  met
top hold WNS             -3.6    +9.8
partition setup WNS      +29.1   +24.3
=======================  ======  ======
