m1: mutants that survived runs s3 and s4
========================================

The mutation check of s3 (partition) and s4 (top) passed its bars but left survivors::

    s3  29 of 30 caught, control 18 of 20: survivors 1, 98, 101
    s4  28 of 30 caught, control 16 of 20: survivors 2, 7, 90, 91, 104, 106

Each was traced to a behaviour of the specification that no bench run reached:

=====  ====================================================  ==========================================
no.    mutant                                                new check (run)
=====  ====================================================  ==========================================
1      victim's range compare, page bit 22 stuck at 0         victim pushed just above a range (range)
2      emptied way's valid bit stuck at 1                     kept ways, then a scope release within
                                                              D + 40 (range)
7      window edge decode, set bit 5 stuck at 0               windows starting and ending inside each
                                                              group of sets, both forms (range)
90     skid store's range flag inverted, partition 3          the stalled-release case on ports 1 to 3
                                                              (late_review)
91     victim pointer bit 3 stuck                             16 pages, then the 17th displaces the
                                                              oldest, read back through the registers
                                                              (registers)
104    walker's group change one cycle late                   240 sets of out-of-range pages within
                                                              16 + A (range)
106    merge starvation limit inverted                        a lone high key against 12 smaller keys
                                                              on every other port (credit)
=====  ====================================================  ==========================================

With the new checks, the same draw gives no survivor at the top (50 caught, 5 proved equivalent, 2 set
aside) and two at the partition (48 caught, 2 proved equivalent). Each new check was seen to fail on
its mutant's netlist, and the bench still passes at both levels (11 runs, 3.4 s and 4.7 s).

Two survivors remain, both in the ring bridge, and are listed here as known weaknesses of the bench:

* 98 makes the bridge's read-data hold follow the register for one ``clk`` cycle after the
  acknowledge rises. The ring side samples it at least 10 ns later, after two synchroniser stages, so
  no specified clock pair shows it.
* 101 ends the settle count after main reset at 56 cycles instead of 64. The bridge then still rejects
  every access within the specified 64-cycle window, because the request's own crossing adds more than
  8 cycles. Catching it needs a rule on the exact cycle at ``ring_in`` up to which a frame is
  rejected, which the specification does not give.

Two of the new bounds are tight: the 240-set range release takes 253 cycles against 256, and that
bound assumes the 16-entry buffer.
