=========================================
PARAGONITE-L2RE interface specification
=========================================

This is what you see at the ports and registers of ``l2re_top`` and
``l2re_part``. It is written to be verified from. The function behind it is in
the specification.

Conventions
===========

Every port is synchronous to ``clk`` unless the table names ``ring_clk``.
Every functional output is driven by a register, also the top's ``stN_ready``,
which passes straight from a partition register. The ring handshakes
(``ring_in_ready``, ``ring_out_valid``) are small decodes of the ring node's
state registers. No output depends on an input in the same cycle.

A valid/ready transfer happens in a cycle in which both are high at the rising
clock edge. The block never requires you to hold an input that it has not
accepted, so you may withdraw or change an offer while ready is low. On its
own outputs the block holds valid and the data stable from the cycle it asserts
valid until the transfer.

Every output but ``scan_out`` is 0 from the first clock edge after its
domain's reset input is asserted until its level leaves reset, and
``ring_in_ready`` falls as soon as ``ring_rst_n`` is asserted, without waiting
for an edge. ``scan_out`` follows the last flop of its chain. After that, a data output is meaningful
only in a cycle in which its valid is high. When a reset input rises, each
level leaves reset at the second or third rising edge of its clock, and its
registered outputs can change from the next edge on. The top and the four
partitions can leave reset one edge apart.

Ports of l2re_top
=================

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock, 1041.6 ps in A0, 1000 ps in B0
   * - ``rst_n``
     - in
     - 1
     - main reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously
   * - ``stN_valid`` (N = 0 to 3)
     - in
     - 1
     - a store of sub-bank N is offered
   * - ``stN_addr``
     - in
     - 40
     - its sector address
   * - ``stN_ready``
     - out
     - 1
     - the store port of sub-bank N can take a store
   * - ``rel_valid``
     - in
     - 1
     - a release command is offered
   * - ``rel_op``
     - in
     - 2
     - 0 scope, 1 range, 2 migration, 3 scope
   * - ``rel_first``, ``rel_last``
     - in
     - 29
     - first and last page of a range or migration, ignored for a scope
   * - ``rel_tag``
     - in
     - 4
     - returned with the completion
   * - ``rel_ready``
     - out
     - 1
     - a release can be taken
   * - ``cmp_valid``
     - out
     - 1
     - a release has completed
   * - ``cmp_tag``
     - out
     - 4
     - the completed release's tag
   * - ``cmp_ready``
     - in
     - 1
     - the completion is taken
   * - ``wb_valid``
     - out
     - 1
     - one writeback request in this cycle
   * - ``wb_seg``
     - out
     - 35
     - segment number, sector address bits 39 to 5
   * - ``wb_banks``
     - out
     - 4
     - sub-banks to probe, bit N for sub-bank N, never 0 with ``wb_valid``
   * - ``wb_epoch``
     - out
     - 2
     - epoch label of the request
   * - ``wb_link_up``
     - out
     - 1
     - the link is up, 0 in main reset
   * - ``wb_credit``
     - in
     - 1
     - pulse, one more request may be sent
   * - ``wb_done``
     - in
     - 1
     - pulse, one request of epoch ``wb_done_epoch`` is done
   * - ``wb_done_epoch``
     - in
     - 2
     - epoch of the done
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ``ring_clk``, frame offered to the ring
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``, the ring takes the frame, 0 in ring reset
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ``ring_clk``, frame leaving the ring
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``, the frame is taken
   * - ``scan_en``
     - in
     - 1
     - 0 in func mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - scan chains, 0 to 7 on ``clk`` and 8 on ``ring_clk``

Store ports
-----------

A store is accepted in a cycle in which ``stN_valid`` and ``stN_ready`` are
both high. ``stN_ready`` is registered. It is low for the cycle after a store
that opens a new page reaches the coalescing buffer, and while a store waits.
It can drop at any time, and the source must offer the store again.

=================================  =========================================
stores                             accepted at
=================================  =========================================
to pages held in the partition's   one per cycle, also during a release,
coalescing buffer                  unless a new-page store waits ahead
each opening a new page            one per two cycles outside walks, while
                                   the link's one request per cycle keeps
                                   up with the early flushes of all four
                                   sub-banks
=================================  =========================================

During a walk's first pass a store that opens a new page waits until the pass
ends, and the stores behind it wait too. For the rest of the walk the walker
shares the summary with the new pages, which can slow to about one per four
cycles. When the link has no credit, new pages stop once the partition's
buffers are full.

Release commands and completions
--------------------------------

A release is accepted in a cycle in which ``rel_valid`` and ``rel_ready`` are
both high. A release is outstanding from the cycle after its acceptance up to
and including the cycle in which its completion is taken at ``cmp_``.
Out of reset, ``rel_ready`` is high in a cycle exactly when at most two
releases are outstanding in it, so at most three are outstanding. It rises with
``wb_link_up`` at the third rising ``clk`` edge after ``rst_n`` rises (the
fourth if ``rst_n`` rises too close to an edge to be seen by it). Operation 3
is carried out as a scope release.

A range release and a migration cover pages ``rel_first`` to ``rel_last``
inclusive. If ``rel_first`` is above ``rel_last`` the release covers nothing
and completes in its turn.

For every store accepted in a cycle before a release was accepted, to a page
that the release covers, a request with that segment number and that
sub-bank's bit in ``wb_banks`` is issued after the store was accepted. Each
such request carries the release's epoch or that of an earlier release. Every
request of the release's epoch is done before its completion is offered.

Completions are offered in the order in which the releases were accepted,
with their tags. ``cmp_valid`` and ``cmp_tag`` hold until the completion is
taken, and ``cmp_valid`` is then low for at least one cycle, so completions
come at most one every two cycles. A release whose epoch has nothing
outstanding completes as soon as its markers have arrived and every earlier
release has completed.

The bounds, measured without contention (no other release outstanding, an
empty queue, credit throughout):

* The first request of a scope release is issued at most 16 cycles after the
  cycle in which the release is accepted.
* The first request of a range release or migration is issued at most
  16 + A cycles after it. A is the largest number, in any one partition, of
  sets of the release's set window whose summary ways hold pages, and only
  pages outside the range, when the walk starts. The set window is described
  in the specification.
* The last request of a scope release is issued at most D + 40 cycles after
  it. This also needs that no store is accepted until the last request.

D counts the dirty segments of each sub-bank separately. It is the number of
pairs of a segment number and a sub-bank whose dirty bit is set, or whose
store still waits in an input register, when the release is accepted. The
partition sets the bit when it takes the store from its input register. A
record clears the bits that it carries when it is made: a walk makes its
records after its release is accepted, and an early flush makes its record
when the summary displaces its way. A pair whose store is taken while a
request for it is still to be issued, for example during an earlier walk or
just before an early flush of its page leaves, therefore counts and is
requested again. Without such stores, D is the number of pairs stored before
the release with no request naming the pair issued between the store and the
release. A segment dirty in three sub-banks counts three times, even when one
request names all three. Stores to one segment of one sub-bank count once.

The bound also holds for a page that was stored, pushed out of the sub-bank's
coalescing buffer by newer pages and stored again before the release, also
when its summary way is displaced before or during the walk. The release then
requests each of its dirty segments once.

Writeback link
--------------

``wb_link_up`` rises with ``rel_ready`` at the third rising ``clk`` edge after
``rst_n`` rises (the fourth if ``rst_n`` rises too close to an edge), and falls
at the first edge after ``rst_n`` is asserted. ``wb_credit`` and ``wb_done``
are counted only in cycles in which ``wb_link_up`` is high, the first such
cycle included. The credit counter starts at 0, stops at 255, and each request
uses one. A credit pulse in cycle c allows ``wb_valid`` in cycle c + 2 at the
earliest. A credit that finds 255 credits held is lost, so you must not grant
more than 255 beyond the requests that you have received.

A request is one cycle with ``wb_valid`` high. At most one request leaves per
cycle. The requests of one record leave in ascending segment order. Otherwise
the order of requests is free, and a segment can be requested more than once.
A request names only pairs of a segment number and a sub-bank that were stored
at that sub-bank's port since the last main reset.

Each ``wb_done`` pulse answers one request of the epoch ``wb_done_epoch``
that appeared at ``wb_valid`` in the same cycle or an earlier one. A done in
the same cycle as a request of its epoch is counted against that request. A
done for an epoch that has no request outstanding is counted in the
done-error register and is otherwise ignored, so no counter goes below zero.
A done sent before its request is a fault of the sender, and whether it is
counted or taken as an error is free. After a main reset you must send no
credit and no done for requests issued before it. At most 65,535 requests of
one epoch may be outstanding without their dones.

Ports of l2re_part
==================

The partition's ports that also exist at the top have the same meaning there
(``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the ring ports and the scan
ports). ``st_valid``, ``st_addr`` and ``st_ready`` are the top's ``stN_``
ports of sub-bank N, passed through without a register.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - port
     - dir
     - width
     - meaning
   * - ``node_id``
     - in
     - 2
     - tied to N at the top for ``u_partN``, the ring node number
   * - ``st_valid``, ``st_addr``, ``st_ready``
     - in, in, out
     - 1, 40, 1
     - store port, as ``stN_`` at the top
   * - ``cmd_valid``
     - in
     - 1
     - one-cycle pulse from a top register, start a walk
   * - ``cmd_op``
     - in
     - 2
     - operation, coded as ``rel_op``
   * - ``cmd_first``, ``cmd_last``
     - in
     - 29
     - first and last page
   * - ``cmd_ready``
     - out
     - 1
     - registered, high out of reset while no walk is active
   * - ``rec_valid``
     - out
     - 1
     - registered, a record in this cycle
   * - ``rec_marker``
     - out
     - 1
     - the record is the end-of-walk marker
   * - ``rec_page``
     - out
     - 29
     - page of the record, 0 in a marker
   * - ``rec_map``
     - out
     - 64
     - segment map, bit k for segment k, 0 in a marker and never 0 otherwise
   * - ``rec_credit``
     - in
     - 1
     - pulse from a top register, one record slot freed
   * - ring ports
     - 
     - 
     - as at the top, one hop of the ring
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 9, 9
     - as at the top, ``scan_out`` is 0 until the flow stitches the chains

Walk commands
-------------

The top sends a command only when it has seen ``cmd_ready`` high from all four
partitions and every marker of the previous walk has arrived. It sends the
same command to all four in the same cycle. ``cmd_ready`` falls no later than
the cycle after the command is captured and rises again only after the
partition has made the walk's marker, which can still wait for a credit. A
command with ``cmd_op`` 3 is walked as a scope release. The partition's first
walker record can appear on ``rec_valid`` five cycles after the first cycle in
which its command register holds the command, and a first-pass record two
cycles after it.

Record stream
-------------

The partition starts with six record credits after reset. Each record,
markers included, uses one. ``rec_valid`` is high in at most one cycle per
record and only while a credit is held. The top pulses ``rec_credit`` when it
frees a slot of its record FIFO for that partition, at most once per cycle.

A record ``{page, map}`` requests writeback of every segment k with
``map[k] = 1`` of that page for this sub-bank. Within a walk the partition
sends its first-pass records (coalescing buffer, victim buffer, waiting
stores), then its walker records, then exactly one marker. The walker's
records come in ascending set order and, within a set, by way. Early flushes
(ways displaced by the summary update) can come at any time, between a walk's
records too, and always in the order in which they were made.

Ring frame
==========

A frame has 48 bits.

=====  ========  ==============================================================
bits   field     meaning
=====  ========  ==============================================================
47     write     1 write, 0 read
46:44  node      0 to 3 for the partitions (``node_id``), 4 for the top
43:36  address   register address
35:4   data      write data, or read data after service
3      served    set by the node that served the frame
2      error     set with served when the node's main domain was in reset
1:0    zero      send 0, passed through unchanged
=====  ========  ==============================================================

Frames pass from ``ring_in`` to the top's node, then ``u_part0`` to ``u_part3``,
then to ``ring_out``. Each hop is a valid/ready transfer in ``ring_clk``. A node
serves a frame whose node number is its own and whose served bit is 0. It
forwards every other frame unchanged.

=====================================  ========================================
frame                                  result
=====================================  ========================================
write to a writable register           register written, data unchanged,
                                       served 1
write to a read-only or unknown        nothing written, data unchanged,
address                                served 1
read                                   data replaced by the register value,
                                       served 1, an unknown address reads 0
any access while the node's main       nothing done, data unchanged, served 1,
domain is in reset, or out of it for   error 1
less than 64 ``clk`` cycles
node number 5 to 7, or served already  passed through unchanged
=====================================  ========================================

Frames leave ``ring_out`` in the order in which they entered ``ring_in``. With
``ring_out_ready`` high and no other frame on the ring, a frame leaves within
64 ``ring_clk`` cycles of its transfer at ``ring_in``. Each node holds one frame
at a time.

A node serves a frame through a four-phase request and acknowledge handshake
with its ``clk`` domain. After a main reset ends, a node serves frames with the
error flag until its main domain has been out of reset for 64 ``clk`` cycles
and the ring side has seen it, which takes two or three more ring cycles. A
frame that reaches its node 100 ``clk`` cycles or more after the main reset
ends is served normally, with the ring clock at 200 MHz. After a ring reset a
node takes no frame for three ring cycles after its ring domain leaves
reset.

Registers
=========

Every register is 32 bits wide and in the ``clk`` domain. A main reset clears
every register to its reset value, and a ring reset leaves them all. The
counters count events since the last main reset and wrap at 32 bits.

Partition registers (nodes 0 to 3)
----------------------------------

=======  ========  ====  ====================================================
address  name      type  contents
=======  ========  ====  ====================================================
0x00     id        ro    bits 31:16 0x4C32, bits 15:8 ``CB_DEPTH``, bits 1:0
                         ``node_id``, other bits 0
0x01     stores    ro    stores accepted at the store port
0x02     allocs    ro    coalescing-buffer allocations
0x03     flushes   ro    early flush records made
0x04     records   ro    records sent on ``rec_``, markers excluded
0x05     walks     ro    walks done (markers sent)
0x06     entries   ro    valid coalescing-buffer entries now, 0 to
                         ``CB_DEPTH``, entries left with an empty map
                         by a release included
0x07     scratch   rw    any value, reset 0
=======  ========  ====  ====================================================

Top registers (node 4)
----------------------

=======  =========  ====  ====================================================
address  name       type  contents
=======  =========  ====  ====================================================
0x00     id         ro    bits 31:16 0x4C54, other bits 0
0x01     accepted   ro    releases accepted at ``rel_``
0x02     completed  ro    completions taken at ``cmp_``
0x03     requests   ro    requests issued (cycles with ``wb_valid``)
0x04     errors     ro    dones for an epoch with nothing outstanding
0x05     status     ro    bit 0 ``wb_link_up``, bits 9:8 open epoch, bits 13:12
                          outstanding releases (0 to 3), bits 23:16 credits
                          held, other bits 0. A credit is held from the cycle
                          after its ``wb_credit`` pulse, and a request uses
                          its credit in its ``wb_valid`` cycle.
0x07     scratch    rw    any value, reset 0
=======  =========  ====  ====================================================

On the top, address 0x06 reads 0 and ignores writes. On both kinds of node,
every address from 0x08 up reads 0 and ignores writes.

Where requests meet
===================

This section gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free.

Two stores to one page
----------------------

Two stores to the same segment of a page on one port leave one dirty pair. A
request issued after the later store covers both. Two stores to different
segments of a page on one port set both bits of one entry, and both segments
are requested. A store in the cycle after another to the same page merges
into the entry that the first one found or made, at the full rate.

Two stores to one page in the same cycle on two ports are stores of two
sub-banks, so they make two pairs, held in two partitions. Whether the two are
requested in one request with both bits of ``wb_banks`` or in two requests is
free, and so is their order.

A store and the displacement of its page
-----------------------------------------

A displacement is caused by an allocation, so a partition never takes a store
to a page and displaces that page in the same cycle. A store to a page that
has left the coalescing buffer (victim buffer, summary update in flight,
summary, or early flush) allocates a new entry. Both holders keep their bits
and nothing is lost. When the summary displaces the page's way while the page
is buffered, the way's bits join the buffered entry and no early flush is
made.

An early flush request covers a store that was accepted before the request was
issued, like any other request.

A store and a walk
------------------

A store accepted in a cycle before the release was accepted is covered by
that release if its page is in range. A store accepted in the same cycle as
the release or later may be requested by it or by a later release, and the
choice is free. In particular a store that merges into a buffer entry in the
cycle in which the walk emits that entry, or that waits at the store port
while the walk starts, is requested again by a later release. If the release
is a migration, the entry that such a store merges into stays valid.

Records of one page from several partitions
-------------------------------------------

Records of equal page, equal label and equal segment map that are heads of
their partitions' streams in the same cycle are combined into one record with
several bits of ``wb_banks``. Records of one page with different maps are
never combined, so every sub-bank named in ``wb_banks`` stored that segment.
Otherwise each record gives its own requests. The walkers visit the sets in
ascending order, so walker records of one page often meet, but the merge does
not wait for them. Among heads of equal page the lowest
partition goes first. Whether two records of one page are combined, and the
order of the requests, is free. Records of one page from one partition are
never combined.

A release and an early flush
----------------------------

An early flush from partition N is labelled when the merge takes it, with the
oldest outstanding release whose marker from N has not yet arrived. If there
is none, it gets the open epoch, which the next release takes. In both cases
the release that must cover the flushed bits waits for the flush's requests.
An early flush made after N's marker of a release is not counted in that
release.

A release and another release
-----------------------------

Releases are taken in order, and each gets the open epoch. A release accepted
while an earlier walk runs waits for that walk's four markers before its own
walk starts. Completions are offered in acceptance order, so a release whose
requests are all done still waits for every earlier one.

A completion taken at ``cmp_`` frees its epoch at the next edge, and
``rel_ready`` is high in the next cycle if at most two releases are then
outstanding. A release and a completion in the same cycle leave the count
unchanged.

A done, a credit and a request in one cycle
-------------------------------------------

A done and a credit in one cycle are both counted. The credit raises the
credit counter and the done lowers its epoch's count of requests not done. A
request and a credit in one cycle use and add one credit, and the request
needs a credit that was pulsed two or more cycles before it. A done in the
same cycle as a request of its epoch is counted against that request, never as
an error.

Two ring frames to one register
-------------------------------

Frames are served in the order in which they entered the ring, so the later of
two writes to the scratch register wins, and a read after a write returns the
written value. A read of a counter in the same cycle as an event that it
counts returns the value before or after that event, and which one is free.
A frame that a node serves while its main domain enters or leaves reset is
served either normally or with the error flag and nothing done, never in part.
The effect of a write served just before a main reset is lost with the reset.
