b3: top clock tree against the partitions
=========================================

The first top run used the partition views of b2. The top's registers were clocked about 107 ps after
the partitions' registers (457 ps against about 350 ps in flat timing), so 386 port registers lay more
than 52 ps from the mean arrival, and the boundary paths failed::

    u_part1/scan_out[4] -> u_part2/scan_in[4]   -91.2 ps (lock-up launch on the falling edge)
    st2_valid -> u_part2/st_valid               -52.0 ps
    rst_n -> u_reset_sync (recovery)            -36.6 ps

The tree builder had treated the partition clock pins as leaves with no insertion delay of their own.
The tree stage now reads the partitions' insertion from their views and balances the top's leaves
against it (run b4 and later).

====================  ======  ======
figure                b3      b4
====================  ======  ======
final setup WNS       -40.7   +40.8
final TNS             -75.3   0
flat hold WNS         -88.4   n/a
====================  ======  ======
