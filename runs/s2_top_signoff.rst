s2 to s4: the top's sign-off
============================

s2 was the first whole sign-off run of the top, on the layout of f3 with the partition of s1. It
failed five checks::

    FAIL   crossings   rst_n, ring_rst_n (asynchronous) to u_part0 to u_part3 reset pins
    FAIL   equiv       macros: u_part0/scan_in[0] to u_part3/scan_in[8] differ
    FAIL   electrical  port_buffers: 164 ports meet logic with no buffer or pad between
    ERROR  levels      no report of l2re_part under build/signoff
    ERROR  power, ir   need the partition's run (same cause)

The two resets go to the partitions unsynchronised, and each partition releases them through its own
reset synchronisers, which its own run checks. They are now a crossing of their own. The layout
threads the top's scan segment in ahead of partition 0, so the partitions' scan inputs differ from the
RTL's. They feed only scan inputs, which are held off with ``scan_en`` at 0, and are now listed with
the inserted scan. The 164 ports are the store ports (``stN_*``), whose port buffers the placement
stage used to take off, because with the partitions 2 um above the south edge there was no row for
them beneath the partitions (a buffer in the strip above cost 114 to 150 ps).

In f4 the partitions stand 4.32 um above the south edge. The rows beneath hold the port buffers,
which the placer puts right under each partition pin.

==========================  ===========  ===========
figure                      f3 (no buf)  f4 (buffered)
==========================  ===========  ===========
top setup WNS, flow final   +54.5        +45.9
top hold WNS, flow final    +11.1        +12.5
top sign-off setup          n/a          +49.4
top sign-off hold           n/a          +11.5
==========================  ===========  ===========

s3 repeated the partition's run in a fresh checkout, which rebuilt the partition exactly (same
figures as s1 within 3 ps: setup +42.5 ps, hold +7.7 ps) and passed every check. s4 then ran every
check on the top of f4 and gave SIGNOFF PASS (29 passed, none failed)::

    PASS  slack        48 of 48 items passed
    PASS  electrical   13 of 13 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  levels       1 of 1 items passed
    figures: setup_slack_ns=0.049421 hold_slack_ns=0.011475 power_mw=86.915 die_area_um2=54665
    SIGNOFF PASS l2re_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

After s4 the top's configuration got a goal on the bench's figure
``bench_duplicate_release_overhead_cycles``, the release bound in the duplicate-page case of the
second plan review (case 5), which the design misses (74 cycles against 40). With it the top is open,
not signed off: a run of lock, design, bench and goals gives ``open: goals``, and the miss is listed
in ``signoff/pending``.

The own checks ran on the same build (make own-checks) and passed: scan shift through all 3,974 scan
flops of the partition and all 19,679 of the top, the four-state reset simulation, flat timing (func
at slow: setup +35.6 ps, func at fast: hold +8.5 ps; widest port register 8.0 ps from its clock's
mean), and the layout figures (partition utilisation 56.2%, channels 5.42 um, SLVT 0% at both levels).
The SRAMs have typical views only and no layout, so paths through them, their power and the drop are
estimates.
