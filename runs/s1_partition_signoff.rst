s1: first whole sign-off run of the partition
=============================================

The sign-off command ran every check on the routed partition of f2 (36 minutes with eight jobs). It
failed four checks::

    FAIL  structure    unread_input: st_addr[0] to st_addr[4]
    FAIL  crossings    node_id[1] (asynchronous) to u_ring_node.state[1] (ring_clk)
    FAIL  electrical   port_buffers: 125 ports meet logic with no buffer or pad between
    ERROR record       runs/signoff.csv has no row for l2re_part

The sector bits are never read by design and are now listed. The node number is tied at the top and is
now a static crossing. The placement stage now buffers every switching port. The record row is written
once the run passes. Slack (+45.3 ps setup, +5.3 ps hold), clocks, sdc, constrained, exceptions, drc,
lvs, routing, ir, power, gatesim, coverage, mutants (three survivors), equiv and rtl passed.
The SRAMs have typical views only and no layout, so paths through them, their power and the drop are
estimates.
