b1: node number into the ring domain
====================================

After the partition's clock tree, setup failed by 124 ps on one path::

    node_id[1] (clk input, 70% delay) -> u_ring_node.state[1] (ring_clk)
    slack -124.1 ps, bound 1041.6 ps by the clk to ring_clk maximum delay

The node number is an input timed against ``clk`` at the command link's budget, and the node compares
it with each ring frame in the ``ring_clk`` domain, so the crossing bound of one main period had to
absorb the input delay and the clock latency. The top ties ``node_id`` to a constant, so the fix bounds
it by the ring period, and the crossing check lists it as static.

=======================  =======  =======
figure                   b1       b2
=======================  =======  =======
setup WNS after tree     -124.1   +22.1
final setup WNS          n/a      +27.3
final hold WNS           n/a      +8.1
=======================  =======  =======

Run b2 routed with no violation and 55.6% utilisation. It also showed 831 hold buffers at the tree and
493 more at global route, most on scan paths.
