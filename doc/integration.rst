=================================
PARAGONITE-L2RE integration notes
=================================

``l2re_top`` sits beside the tag pipeline of one L2 slice. It takes the four
sub-banks' stores, release commands from the slice's control, and register
frames on the chip's control ring. It sends writeback requests to the tag
pipeline over a credit link and completions back to the slice's control. The
ports are described in the interface specification.

Clocks
======

Connect ``clk`` to the slice clock (960 MHz in A0, 1.0 GHz in B0) and
``ring_clk`` to the control ring's 200 MHz clock. The two are asynchronous, and
the block assumes no phase relation between them. The ring ports are timed
against ``ring_clk`` and every other functional port against ``clk``. If your
ring clock is made by dividing a faster clock, bring the divided clock itself
to ``ring_clk`` and time the ring ports against it.

The block's port budgets are shares of the period, counted from the mean
arrival of the clock at the block's port registers. The insertion delay of
each clock is in the block's timing views. Your logic must fit in the rest of
the cycle.

=============================  =====  ==========================================
ports                          clock  block's share of the period
=============================  =====  ==========================================
``stN_*``                      clk    40%
``rel_*``, ``cmp_*``           clk    50%
``wb_*``                       clk    45%
``ring_in_*``, ``ring_out_*``  ring   50%
=============================  =====  ==========================================

In scan shift mode both clocks run at 200 MHz and ``scan_en`` is held at 1.

Power
=====

The supplies (``VDD``, ``VSS``) are on the top's M7 straps, which run across
the whole die. Connect your M8 grid to them, crossing each strap at least
every 30 um, as the block's drop analysis assumes. The block uses 3% of the
supply for its own static drop (1.8% in the partitions and 1.2% in the top),
so your grid must deliver the supply at the M7 straps within the rest of the
chip's budget. The block routes signals on M1 to M7 and has no pins above M7.

Ties
====

The top ties each partition's ``node_id`` to its number. You tie the
following.

==================================  ===========================================
port                                tie
==================================  ===========================================
``scan_en``                         0 in functional operation
``scan_in``                         0 when no tester drives it
``stN_valid`` of an unused          0
sub-bank
``rel_valid``                       0 if you send no releases
``cmp_ready``                       1 if you do not use completions, or releases
                                    stop after three
``ring_in_valid``                   0 if the ring is not connected
``ring_out_ready``                  1 if the ring is not connected
==================================  ===========================================

``wb_credit`` and ``wb_done`` must come from the tag pipeline. If they are tied
to 0, no request ever leaves and no release with dirty data completes.

Reset
=====

Each clock domain has its own reset, ``rst_n`` for ``clk`` and ``ring_rst_n``
for ``ring_clk``, active low. You can assert either one asynchronously and
release it at any time, because each level synchronises both resets. Hold a
reset for at least four cycles of its clock with that clock running. Outputs
take their reset values at the first clock edge after the reset is asserted.
When a reset input rises, each level leaves reset at the second or third edge
of its clock. The four partitions and the top can differ by one edge, so the
store ports may open one cycle apart.

Main reset alone
----------------

A main reset clears everything that the engine knows: the dirty bits in the
buffers, the set-dirty vector (and so the summary), the records, the queue,
the outstanding releases, the credits and all registers. A release that was
outstanding never completes. Reset the slice's dirty state with the engine, or
treat everything stored before the reset as dirty by other means.

==================================  ================  =========================
port                                during            after
==================================  ================  =========================
``stN_ready``                       0                 rises when partition N
                                                      leaves reset
``stN_valid``, ``stN_addr``         ignored           a store offered in the
                                                      first cycle of
                                                      ``stN_ready`` is taken
``rel_ready``                       0                 rises with ``wb_link_up``
``rel_valid`` and the command       ignored           a release offered then is
                                                      taken
``cmp_valid``                       0, a completion   only releases accepted
                                    not taken is      after the reset complete
                                    lost
``cmp_ready``                       ignored
``wb_valid``                        0                 nothing until a credit
``wb_link_up``                      0                 1 from the third rising
                                                      edge after ``rst_n``
                                                      rises
``wb_credit``, ``wb_done``          ignored           counted while
                                                      ``wb_link_up`` is 1
ring ports                          run on            unchanged
==================================  ================  =========================

The ring domain is not reset. While the main domain is in reset, and for
64 ``clk`` cycles after, a frame addressed to any node comes back served with
the error flag and nothing done.
A frame being served when the main reset is asserted or released comes back
either served normally or with the error flag, never half done, and the effect
of a write served just before the reset is lost with it.

Restarting the writeback link
-----------------------------

``wb_link_up`` tells the tag pipeline that the engine has been reset. The tag
pipeline must do the following.

1. When ``wb_link_up`` is 0, drop every request received before, and send no
   credit and no done for them, not even later.
2. When ``wb_link_up`` rises, grant its free request buffer depth, at most 255,
   as ``wb_credit`` pulses, one per cycle. A pulse in the first cycle in which
   ``wb_link_up`` is 1 counts.
3. From then on, pulse ``wb_credit`` once for each request buffer slot that it
   frees, and ``wb_done`` with the request's ``wb_epoch`` once for each request
   that it has finished.

A done that matches nothing outstanding is counted in the top's done-error
register (address 0x04) and otherwise ignored, so the counters can never be
driven below zero by a late done.

Ring reset alone
----------------

A ring reset loses every frame on the ring and any access that a bridge had
open. Such an access may or may not have been done. Nothing else changes. The
registers keep their values, and stores, releases and the writeback link run
on.

==================================  ================  =========================
port                                during            after
==================================  ================  =========================
``ring_in_ready``                   0                 rises three ring cycles
                                                      after the top's ring
                                                      domain leaves reset, and
                                                      a frame offered then is
                                                      taken
``ring_in_valid``,                  ignored
``ring_in_data``
``ring_out_valid``                  0                 only frames taken after
                                                      the reset leave
``ring_out_ready``                  ignored
every ``clk`` port                  runs on           unchanged
==================================  ================  =========================

No register is accessed after a ring reset unless a frame asks for it.

Register ring
=============

The ring carries 48-bit frames from ``ring_in`` through the top's node
(node 4) and the partitions (nodes 0 to 3) to ``ring_out``. Every hop is a
valid/ready transfer on ``ring_clk``, and ``ring_in_ready`` is decoded from
the top node's registers.
Drive ``ring_in_valid`` and ``ring_in_data`` from registers on ``ring_clk`` and
keep within the 50% budget.

To access a register, send a frame with the write bit, the node number, the
register address, the write data (or 0 for a read) and the served, error and
low bits at 0. The frame comes back at ``ring_out`` with the served bit set and,
for a read, the register's value in bits 35 to 4. Frames come back in the
order sent, so you can match them by order. A frame that comes back with the
served bit clear was addressed to a node that does not exist. A frame with
the error bit set found its node in main reset or just out of it, and you may
send it again 100 ``clk`` cycles after the main reset has ended.

You may send frames back to back. With ``ring_out_ready`` high, a frame comes
back within 64 ``ring_clk`` cycles when it is alone on the ring. A node serves
a frame by crossing into ``clk`` with a four-phase request and acknowledge
handshake through two-flop synchronisers, so most of this time is the
crossings. A frame that a node only forwards passes it in a cycle or two.

Scan
====

The block has nine scan chains. Chains 0 to 7 are on ``clk`` and chain 8 is on
``ring_clk``. In shift mode, hold ``scan_en`` at 1 and run both clocks at
200 MHz. Each chain runs through the top's own flops and then through
``u_part0`` to ``u_part3``, with a lock-up latch at the end of each level's
segment, so you need no lock-up latch of your own at ``scan_in`` or
``scan_out``. The synchronisers are not on any chain, and the clock gates are
open while ``scan_en`` is 1. The scan stitch step reports the length of each
chain.
