f7: the top rebuilt on the folded partition, and two flat-timing failures
=========================================================================

The partition with the fold of displaced ways (35053b8) gave new views, and the top was rebuilt on them
with unchanged settings. The top's own timing passed (final setup +35.2 ps, hold +11.0 ps), but flat timing
of the whole hierarchy failed twice, each time on a path that the top's layout cannot see through the
partitions' views.

The first failure was the reset input at the slow corner::

    flat: setup WNS -8.0 ps                 (A0, func mode, slow)
    rst_n -> 10 slew-repair buffers -> u_part0/u_reset_sync.stage2/RESETN   arrives 1076.0, needs 1068.0

The reset's bound ignores clock latency, while a partition's view checks its synchroniser against the
partition's own clock latency, so the top saw ample slack on a 550 ps wire. The top's constraints now give
the wire from rst_n to each partition's pin 30% of the period. The rebuilt top reaches the synchroniser at
803 ps, with 265 ps to spare.

The second was hold at the top's writeback outputs at the fast corner::

    flat: hold WNS -0.7 ps (A0), -1.3 ps (B0)     wb_seg[19] (output), min output delay 0

A port's budget counts from the mean clock arrival over the block's registers. Flat timing includes the
partitions' registers, which at the fast corner clock up to 40 ps after the top's, while the slow corner is
balanced within 16 ps. A hold margin of 25 ps everywhere did not reach these outputs, because the top's
layout times them from its own registers, and put hold buffers on input paths instead: B0 then failed flat
setup by 5.1 ps at cmp_ready -> u_sequencer.rel_ready. The layout now asks 40 ps more hold at the main
clock's outputs only, through a setting that sign-off and flat timing do not read.

=============================  ==========  ==========  ==========  ==========
flat timing                    A0 before   A0 after    B0 before   B0 after
=============================  ==========  ==========  ==========  ==========
func, slow, setup (ps)         -8.0        +30.8       -28.8       +5.3
func, fast, hold (ps)          -0.7        +9.5        -1.3        +9.5
shift, fast, hold (ps)         -0.7        +9.5        -1.3        +9.5
top final setup, flow (ps)     +35.2       +30.8       +7.6        +5.8
top ECO changes                n/a         n/a         279         7
=============================  ==========  ==========  ==========  ==========

"Before" gives each check's first failing figure: setup, the top of 35053b8 as first rebuilt (its B0 flat
setup failed on the reset path too), and hold, the build with the reset budget. "After" is 74239e5, the
build that was signed off.
