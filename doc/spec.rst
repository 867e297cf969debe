==============================
PARAGONITE-L2RE specification
==============================

PARAGONITE-L2RE is the dirty-summary release engine of one L2 slice of a
unified-memory GPU. It records which 1 KB segments of which 64 KB pages hold
dirty data. When a kernel ends, a scope fence is reached or a page migrates,
the engine asks the slice's tag pipeline to write back exactly the segments
that may be dirty, without a walk of the whole slice. The slice has four
sub-banks. Each sub-bank has its own summary partition, ``l2re_part``, which is
hardened once and placed four times (``u_part0`` to ``u_part3``). The top
level, ``l2re_top``, holds the release sequencer, the four-way record merge,
the writeback queue and the completion counters.

The block is built in ASAP7. Revision A0 runs the main clock at 960 MHz.
Revision B0 runs it at 1.0 GHz and differs from A0 only by a timing ECO on the
routed database.

The ports, the register map, the ring frame and the outcome of every
collision at the ports are given in the interface specification. The
integration notes say how you connect the block.

Function
========

Addresses
---------

A store carries a 40-bit sector address (one unit is a 32-byte sector). The
engine uses these fields of it.

============  ==========  =====  =============================================
field         bits        width  use
============  ==========  =====  =============================================
page          39 to 11    29     64 KB page
segment       10 to 5     6      1 KB segment within the page
sector        4 to 0      5      ignored
set           page 7..0   8      summary set
tag           page 28..8  21     summary tag
segment no.   39 to 5     35     names a segment in a writeback request
============  ==========  =====  =============================================

Stores
------

Each sub-bank's store port (``stN_valid``, ``stN_addr``, ``stN_ready``)
passes through the top without a register and enters the partition, which
registers it. A store sets one dirty bit, the bit of its segment, for its
page and its sub-bank. Bits are conservative. An ordinary L2 eviction does not
clear them, and only a writeback request of a release or an early flush does.

The partition has two store input registers. A registered store hits or
allocates in the coalescing buffer in one cycle, so the next store to the same
page merges into the entry that it found or made. A store that opens a new
page costs its port one bubble, which keeps new pages at one per two cycles at
most, the rate at which the summary takes displaced entries. Stores are taken
in the order of acceptance. The second input register exists because
``st_ready`` is registered. It is already high in the cycle after a store is
accepted, before the partition knows whether that store hits.

Coalescing buffer and victim buffer
-----------------------------------

The coalescing buffer has ``CB_DEPTH`` entries (16 planned, 8 to 24
accepted). Each entry holds a page, a 64-bit segment map and a valid bit. A
store that misses allocates the entry that a round-robin pointer names. If that
entry holds bits, it is displaced into the two-entry victim buffer, which holds
it until the summary update takes it. An entry without bits is simply
overwritten. A store never hits in the victim buffer, so a page can be held in
the victim buffer and in the coalescing buffer at once.

Summary and set-dirty vector
----------------------------

The summary is two-way set associative with 256 sets. Its tag SRAM
(``sram_256x64``) holds, for each way, a 21-bit tag, a valid bit and the
one-bit release epoch stamp, and for each set one replacement bit. Its bitmap
SRAM (``sram_256x128``) holds each way's 64-bit segment map.

The summary update takes one victim entry at a time. It reads the set in both
SRAMs, merges, and writes the set back. The result is a hit (the maps are
ORed), a fill of a free way, or the displacement of the way that the
replacement bit names. A displaced way leaves at once as an early flush
record, which requests writeback of its segments. A fill stamps the way with
the partition's epoch bit as it stands when the update is issued. A hit keeps
the way's stamp.

The set-dirty vector has one register for each set. A set's bit is set when an
update of that set is issued, and it is cleared by the walker when the set
keeps no valid way. A clear bit means that the set's SRAM rows are not valid,
so the SRAMs need no initialisation and an update of an unmarked set always
fills way 0 without using what it read.

The SRAM arbiter gives each SRAM one access per cycle. The walker and the
summary update alternate when both wait. The merged row of a write in flight
is forwarded to the next access to the same set, which uses it in place of
the data that it reads.
The walker's emptying of a set counts as a write in flight. An update that has
already read the set then receives an empty row, fills with the current stamp
and marks the set again, and its mark overrides the walker's clear.

Releases
--------

A release command (``rel_``) carries an operation, a first and a last page and
a 4-bit tag.

=========  ===================  ==============================================
``op``     operation            covers
=========  ===================  ==============================================
``2'b00``  scope release        every page
``2'b01``  range release        pages ``rel_first`` to ``rel_last`` inclusive
``2'b10``  migration            as a range release, and frees the entries
``2'b11``  scope release        as ``2'b00``
=========  ===================  ==============================================

A range does not wrap. When ``rel_first`` is above ``rel_last`` the range is
empty. Such a release walks nothing and still completes in its turn.

The top accepts a release while at least two of the four epochs are free. It
gives the release the open epoch, sends its walk to all four partitions, and
reports its completion on ``cmp_`` with its tag. Completions leave in command
order. Walks run one at a time. The top sends the next walk when all four
partitions show ``cmd_ready`` and every marker of the previous walk has
arrived.

Release ordering
----------------

This is the rule that the block exists to keep.

Every store accepted at a store port in a cycle before a release is accepted
at ``rel_``, and covered by that release, must be covered by a writeback
request issued after the store was accepted. That request must be done
(``wb_done``) before the release's completion leaves at ``cmp_``. A store
accepted in the same cycle as the release, or later, may be written back by
it, which costs bandwidth but is never wrong.

A walk in a partition runs in this order.

1. In the command's first cycle the partition stops issuing summary updates
   and allocations. Updates issued earlier complete, and their sets are
   already marked. A scope release toggles the partition's epoch bit at the end
   of that cycle.
2. The first pass starts in the same cycle. It emits as records, one per
   cycle, every coalescing-buffer entry, every victim-buffer entry and every
   store waiting in the two input registers, each if it is in range. A waiting
   store is emitted as a one-segment record and neither merges nor allocates
   between the start of the pass and its own emission. Afterwards it is taken
   as usual. An emitted victim-buffer entry is freed, because its bits have
   left as a record.
3. The pass clears only the bits that it emitted, so a store that merges into
   an entry in the cycle of its emission keeps its bit. A migration also frees
   the entries that it emits, except an entry into which a store merges in that
   cycle. That entry stays valid with only the new bit.
4. Also in the command's first cycle, the walker starts its search of the
   marked sets, masked to the command's set window. The window is set bits 7
   to 0 of the first page up to those of the last page, wrapping at 255, or all
   sets for a scope release or for a range of 256 pages or more. The walker
   visits the marked sets of the window in ascending order. Its SRAM reads
   start when the first pass has ended, so its records follow those of the
   pass.
5. Summary updates and allocations resume when the first pass has ended.
   Fills issued from then on carry the new epoch bit.
6. A scope walk emits and clears every valid way whose stamp differs from the
   new epoch bit, and leaves the ways stamped after the walk began. A range
   walk and a migration ignore the stamps and emit every valid way in range.
   Every emitted way is invalidated. Because every scope walk clears every way
   stamped before it, one stamp bit cannot alias.
7. After the walk's last record the partition sends exactly one marker.

Early flushes may be sent at any time, between the records of a walk too, and
always in the order in which they were made.

Epochs
------

The top has four epochs. A release holds one from acceptance until its
completion is taken at ``cmp_``. The open epoch is the one that the next
release will take. It is epoch 0 after reset and advances by one, modulo four,
with each accepted release.

The top labels every record when the merge takes it from partition N. The
label is the epoch of the oldest accepted release whose marker from N has not
yet arrived, or else the open epoch. Because a partition's records precede its
marker on one path in order, an early flush of bits older than a release is
always counted in that release or an earlier one. An early flush labelled with
the open epoch is counted in the release that takes that epoch. Because a
release is accepted only while two epochs are free, at most three releases are
outstanding and the open epoch never belongs to one of them, so early flushes
between releases cannot hold an outstanding release.

Merge, queue and issue
----------------------

The four-way merge takes the head record of each partition and selects the
smallest key, ordered by set and then by tag. It combines the heads that have
an equal page and an equal label into one record with a 4-bit sub-bank mask. A
head that has lost eight selections in a row is taken first. Markers are taken
by the sequencer and never enter the queue.

The writeback queue holds 256 records of 128 bits in two ``sram_256x64`` that
share one address. A queued record uses 99 bits (page 29, map 64, mask 4,
label 2). The queue is first in, first out. A four-entry output buffer takes
records directly from the merge only while the SRAMs are empty. A read of the
SRAMs wins the port whenever the output buffer has a free slot, so the link
stays busy while the merge waits. When the queue is full the merge stops and
the partitions' record credits run out.

The issue stage expands the record at the head of the output buffer into one
request for each set bit of its map, lowest segment first, one request per
cycle while the credit counter is above zero. A request carries the segment
number, the sub-bank mask and the label.

Epoch counters and completion
-----------------------------

For each epoch the top counts records not yet fully issued, decremented when a
record's last request leaves, and requests issued but not done. A release
completes when all four of its markers have arrived, both of its counters are
zero and every earlier release has completed. A done for an epoch that has
nothing outstanding is counted in the done-error register and leaves the
counter at zero.

The writeback credit counter is zero after reset and holds up to 255 credits.
A credit counts only while ``wb_link_up`` is high, and so does a done.

Register ring
-------------

Control and status reach the block over a daisy-chained register ring in the
``ring_clk`` domain. It runs from ``ring_in_`` through the top's node (node 4)
and then ``u_part0`` to ``u_part3`` to ``ring_out_``, with valid and ready on
every hop. Each node serves the frames addressed to it through a bridge to the
``clk`` domain, where its registers are. The frame and the register maps are in
the interface specification.

Protocol models
---------------

The release ordering rule is model-checked in two small Murphi models that
``make model`` runs. The message model covers stores, release commands,
records, markers, requests, credits, dones and completions between two
partitions, the sequencer, the labelling, the epoch counters and the tag
pipeline. The pipeline model follows one partition cycle by cycle with all its
tables. Both check that no covered store is lost, that completions leave in
command order, that no counter goes below zero, and that every release
completes while credits and dones keep coming. Their sizes, what they leave
out and their counterexamples are described with the models. Each
counterexample is replayed by the bench run ``test=counterexample``.

Pipeline and timing
===================

Paths that set the clock
------------------------

The main clock period is 1041.6 ps in A0 and 1000 ps in B0. These paths set
it.

* The coalescing-buffer hit or allocate compares the registered store's page
  with every entry and updates the map in one cycle. It is estimated at about
  650 ps at the slow corner in RVT.
* The summary read-merge-write registers the SRAM output, merges it and writes
  it in the next cycle. One set costs three cycles (read, registered data,
  write), and two sets interleave, so the summary takes one update per two
  cycles. A second update of the same set takes the forwarded row.
* The next-marked-set search over 256 bits has two stages and finds one set
  per cycle.
* The four-way merge compares 29-bit keys among four heads and selects the
  next heads in a one-cycle loop. It is the top's critical path, estimated at
  about 967 ps in RVT, so the compares of the next heads are precomputed. It is
  the first path to watch for B0.
* The issue stage searches 64 bits for the next segment.

Every SRAM output is registered before use. The SRAMs have a typical timing
view only (218 ps clock to output, 50 ps setup), so every timing figure of a
path through an SRAM is an estimate.

Walker pipeline
---------------

Cycle 0 is the cycle in which the partition's command register holds the
command.

=====  ======================================================================
cycle  walker
=====  ======================================================================
0      first search stage on the masked set-dirty vector, first pass starts
1      second search stage gives the next marked set
2      read of both SRAMs for that set (or the forwarded row)
3      SRAM data registered
4      ways compared with the window, the range and the stamp, record made
5      record on ``rec_valid``
=====  ======================================================================

The walker reads one set per cycle. Both records of a set that yields two
enter the record FIFO together. A set that the walk empties is only cleared in
the set-dirty vector, and a row is written back only when the set keeps a way.
Cycle 2 waits until the first pass has ended, whose records come first.

First-request bound
-------------------

From the cycle in which a release is accepted to the cycle of its first
writeback request there are at most 16 cycles without contention. Without
contention means that no other release is outstanding, the queue and the
record paths are empty, and the credit counter is above zero.

======================================================  ======
step                                                    cycles
======================================================  ======
command path in the top (``rel_`` register, sequencer)  2
command into the partition                              2
partition to its first record (walker pipeline above)   5
record back to the top                                  2
merge and label                                         2
output buffer and issue                                 2
total, against the bound of 16                          15
======================================================  ======

The first record can also come from the first pass, which is faster.

For a range release or a migration the walker must look at every marked set of
the window before it finds one with a page in range. Each marked set of the
window whose valid ways hold only pages outside the range costs one cycle.
During a walk the merge also waits until every partition has shown a record or
its marker, so the slowest partition sets the pace. The bound for these
releases is therefore 16 + A cycles, where A is the largest number of such
sets in any one partition. The bound for a range with no such set, such as a
single-page migration with 255 other sets marked by pages in other sets, is
16 cycles.

Scope release bound
-------------------

A scope release issues one request per cycle while the link has credit, and
its last request leaves at most D + 40 cycles after the cycle in which it was
accepted. D is its number of dirty segments, counted as pairs of a segment
number and a sub-bank. A pair is dirty when a store to it was accepted before
the release and no request for it has been issued since that store. The bound
holds when no other release is outstanding, the queue is empty, credit never
runs out, and no store is accepted until the last request. A segment dirty in
several sub-banks counts once for each, so the number of requests can be below
D when the merge combines them.

A page held in the coalescing buffer and in the summary of one partition at
the time of the walk is emitted twice, by the first pass and by the walker.
Its segments held in both are then requested twice, and the release can exceed
the bound by their number. This is a known weakness of this revision (see the
design review).

Store rates
-----------

Stores to buffered pages are accepted at one per cycle on each port, also
during a release. The start of each walk can cost a port up to two cycles,
because the stores waiting in the input registers must be emitted before they
merge. Stores that each open a new page are accepted at one per two cycles on
each port, on spread pages and on pages that all fall into one set.
Both rates hold while the summary update and the record path keep up, which
they do while the writeback link has credit. When the link stalls, new-page
stores stop once the victim buffer and the record path are full, and the
stores behind them wait. During the first pass of a walk no allocation is
made, so new-page stores also wait for its length (about one cycle for each
record that it emits, at most ``CB_DEPTH`` + 4 records).

Clocking
========

The block has two clocks, which are asynchronous to each other.

============  ==========  ==========  =========================================
clock         func        shift       drives
============  ==========  ==========  =========================================
``clk``       1041.6 ps   5 ns        stores, walks, merge, queue, registers
``ring_clk``  5 ns        5 ns        the register ring and the bridges' ring
                                      side
============  ==========  ==========  =========================================

In revision B0, ``clk`` is 1000 ps in func mode. In shift mode ``scan_en`` is
held at 1 and both clocks run at 200 MHz. In func mode ``scan_en`` is 0.

The setup uncertainty is 30 ps and the hold uncertainty 8 ps, on both clocks in
both modes. The derates are 5% early and late on cells and nets, and 10% on
the SRAMs, which have a typical view only. Timing is signed off at SS,
0.63 V, 100 C for setup and at FF for hold.

The only crossings between the clocks are in the ring bridges, which pass a
request and an acknowledge toggle through two-flop synchronisers and hold the
data stable while a request is open. Each crossing path is bounded to one
``clk`` period with its hold check removed. The reset inputs reach only the
reset synchronisers, and they are bounded in the same way.

Clock gates, behind the ``l2re_clock_gate`` wrapper, gate the buffer entries,
the walker and the queue's output buffer. Their test enable is ``scan_en``.

Reset
=====

Each clock domain has its own reset, active low and asserted asynchronously:
``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``. Each level
synchronises both resets itself with ``l2re_reset_sync``, and every other
register has a synchronous reset on the synchronised signal, because the
ASAP7 scan flops have no asynchronous reset. A reset must be held for at least
four cycles of its clock with the clock running. Every register then holds its
reset value from the first clock edge after the reset input falls. The SRAMs
are not cleared, and they need not be.

When a reset input rises, each level leaves reset at the second or third rising
edge of its clock (the synchroniser), and its registered outputs leave their
reset values at the next edge. The top and the four partitions have their own
synchronisers and can leave reset one edge apart. The handshakes between them
tolerate that.

Each domain can be reset alone.

* A main reset alone clears every dirty bit that the engine holds (buffers,
  set-dirty vector, records, queue), every outstanding release, the credits,
  the epoch counters and all the registers. Stores accepted before it are
  forgotten, so you must treat their data as dirty by other means, normally by
  resetting the slice with the engine. The ring keeps running, and a frame
  addressed to a node in main reset comes back served with the error flag.
* A ring reset alone loses only the frames on the ring and an access that a
  bridge has open. The main domain, its registers and all traffic go on.

What each port does during and after each reset is in the integration notes.

Floorplan
=========

Partition
---------

The partition is about 1:2, with a first core estimate of 61 x 120 um, resized
from the first synthesis at the chosen buffer depth (see below). Data enters at
the south edge and leaves at the north edge.

* The bitmap SRAM stands on the west edge of the core, mirrored (``MY``) so
  that its pins face east. The tag SRAM stands on the east edge, unmirrored
  (``R0``), with its pins facing west. Neither is rotated, because their pins
  are on M4. Both have their south edges about 24 um above the core's south
  edge. A keep-out of 2 um surrounds each SRAM on every side that faces the
  core.
* The summary update, the set-dirty vector and the walker sit between the two
  SRAMs.
* The store input registers and the coalescing buffer fill the south band,
  where the stores arrive.
* The record output, the ring node, the registers and the command and record
  interface registers fill the north band.

===================================  ======  =================================
pins                                 edge    layer
===================================  ======  =================================
``st_valid``, ``st_addr``,           south   M5
``st_ready``
``clk``, ``rst_n``, ``ring_clk``,    north   M5
``ring_rst_n``, ``node_id``,
``cmd_*``, ``rec_*``, ``ring_*``,
``scan_*``
supplies                             grid    M6
===================================  ======  =================================

Top
---

The top is a rectangle of about 270 x 180 um. The four partitions stand in a
row along its south edge, ``u_part0`` in the west to ``u_part3`` in the east,
2 um above the die edge, with channels of about 5 um between them (10 um at
most). A strip about 55 um high above them holds the top's own logic and its
two SRAMs.

* The four-way merge sits at the centre of the strip. The two queue SRAMs
  stand on either side of it with their pins facing it, the western one
  mirrored (``MY``), the eastern one unmirrored (``R0``), neither rotated.
* The issue stage and the release sequencer sit at the north centre beside the
  ``wb_``, ``rel_`` and ``cmp_`` pins.
* The ring node sits at the east end beside the ring pins.
* Each partition's interface registers and record input FIFO sit directly
  above its north edge.

=============================================  ======  =======================
pins                                           edge    layer
=============================================  ======  =======================
``stN_valid``, ``stN_addr``, ``stN_ready``     south   M5, directly under
                                                       partition N's store pins
``rel_*``, ``cmp_*``, ``wb_*``, ``clk``,       north   M5
``rst_n``, ``ring_clk``, ``ring_rst_n``,
``scan_*``
``ring_in_*``, ``ring_out_*``                  east    M4
supplies                                       grid    M7
=============================================  ======  =======================

Derived sizes and margins
=========================

Utilisation
-----------

Utilisation is the area of all placed standard cells, taps and the clock tree
included and fill and decap excluded, over the core area less the macros. It
is measured on the placed and on the final database. The target for the
partition is 56%. The top has no utilisation target, because its size is set
by the row of partitions.

Partition outline
-----------------

The SRAMs take 16.72 x 84 um (1,404.5 um2) and 16.72 x 42 um (702.2 um2),
together 2,106.7 um2. The first estimate of the partition is about 20,000
cells, about 2,900 um2 after the clock tree and repair. The core area less the
macros must then be 2,900 / 0.56 = 5,179 um2, so the core must be 7,285 um2.
At a height of 120 um that is 60.7 um wide, rounded up to 61 x 120 um, which
gives 55.6%. A core of 60 x 120 um would give 56.9%.

The outline is resized from the first synthesis. For a placed cell area C, the
core is (C / 0.56 + 2,106.7) um2 at a height of 120 um. A depth of 24 adds
about 274 um2 of scan flops, which gives about 64.8 x 120 um.

The keep-outs take about 400 um2 of the area outside the macros, so the
placer sees a density of about 60% where it may place.

The partition's die adds 0.5 um on each side of the core for its pins, so the
first die is 62 x 121 um.

Top outline
-----------

The width is the four partition dies, three channels and an edge on each
side: 4 x 62 + 3 x 5 + 2 x 3.5 = 270 um. The height is the 2 um gap at the
south edge, the partition die, the strip and a north edge: 2 + 121 + 55 + 2 =
180 um. The strip holds the queue SRAMs (42 um high, 46 um with their
keep-outs) and the top's own logic, about 10,000 cells or about 1,450 um2.
When the partition grows, the top grows by four times its width.

Pin counts
----------

The partition has 42 pins on its south edge and 283 on its north edge. At
61 um the north edge has room for them at a pitch of four M5 tracks. The top
has 168 store pins on its south edge, 142 pins on its north edge and 100 ring
pins on its east edge.

Port budgets
------------

The top's port budgets are shares of the period of the port's clock. Inputs
have a minimum delay of 0. The budgets count from the mean clock arrival at
the registers.

==============================================  =====  ======  ===============
top ports                                       clock  budget  A0
==============================================  =====  ======  ===============
``stN_*``                                       clk    40%     416.6 ps
``rel_*``, ``cmp_*``                            clk    50%     520.8 ps
``wb_*``                                        clk    45%     468.7 ps
``ring_in_*``, ``ring_out_*``                   ring   50%     2,500 ps
==============================================  =====  ======  ===============

The partition's budgets are derived from these.

* The store port passes through the top with no register. The partition gets
  the top's 40% plus 5% (52 ps) for the top's port buffer and its 2 um of wire,
  so ``st_valid`` and ``st_addr`` have an input delay of 45% and ``st_ready``
  an output delay of 45%.
* ``cmd_*``, ``node_id`` and ``rec_credit`` are driven by top flops and
  captured by partition flops, and ``rec_*`` and ``cmd_ready`` the other way
  round. Each level may use 30% of the period, so the partition's input and
  output delays are 70%. The remaining 40% is for the wire between the pins
  and the skew between the two clock trees.
* The ring ports keep 50% of ``ring_clk``, as at the top.
* Each scan chain ends in a lock-up latch that launches on the falling edge, so
  ``scan_in`` and ``scan_out`` get 30% of their chain's clock.

=========================================  =====  ======  =======  ==========
partition ports                            clock  budget  A0       B0
=========================================  =====  ======  =======  ==========
``st_valid``, ``st_addr``, ``st_ready``    clk    45%     468.7    450.0 ps
``cmd_*``, ``node_id``, ``rec_credit``,    clk    70%     729.1    700.0 ps
``cmd_ready``, ``rec_*``
``ring_in_*``, ``ring_out_*``              ring   50%     2,500    2,500 ps
``scan_in``, ``scan_out``                  chain  30%     312.5    300.0 ps
=========================================  =====  ======  =======  ==========

The flat timing of the whole hierarchy checks the real paths across the
boundary in place of these budgets.

Threshold voltages
------------------

At most 28% of a level's cells may be SLVT, in both revisions. The share is
counted over the same cells as utilisation. Synthesis maps to RVT first and to
LVT where needed, and to SLVT only where these fail. Because an ECO round may
change at most 4% of a level's cells, revision A0 must stay at or below 24%
SLVT, so that B0 stays within the limit even if every changed cell becomes
SLVT. The lower A0 stays, the more of the ECO's changes can be swaps to SLVT.

Power grid and IR drop
======================

A partition's grid has followpin rails on M1 and M2, straps on M5 and M6 at a
pitch that the drop limit sets, and its supply pins on the M6 straps. The SRAMs' M4
supply pins connect to the M5 straps over them. The top adds M7 straps across
the whole die, which meet the partitions' M6 pins and its own M6 straps. The
top is fed at points on its M7 straps where the chip's M8 grid would cross
them, every 30 um along each strap.

The static drop limit of 3% of the supply on each rail is shared between the
levels, because their drops add. A partition's drop is counted from its M6
pins and may be 1.8%. The top's drop is counted from its feed points to its
own cells and to the partitions' pins and may be 1.2%. At the typical supply of
0.7 V these are 12.6 mV and 8.4 mV. The drop is computed with 5 mW for each
``sram_256x128`` and 3 mW for each ``sram_256x64`` added to the cells' power
from the workload's activity. The partition gets the larger share because its
cells and macros are dense and it has only two strap layers.

Scan
====

Each level has eight scan chains in ``clk`` (chains 0 to 7) and one in
``ring_clk`` (chain 8). The flops of a level are split evenly among its chains
of each clock, and each chain is stitched by location after global placement.
The two-flop synchronisers and the reset synchronisers are not in any chain,
so no chain ends on a synchroniser's first stage.

Each level's segment of a chain ends in a lock-up latch on its own clock tree.
A chain therefore crosses from one clock tree to another only through a latch.
At the top, chain i runs from ``scan_in[i]`` through the top's own segment and
then through ``u_part0`` to ``u_part3`` in this order to ``scan_out[i]``.

In the RTL the top wires ``scan_in[i]`` to ``u_part0.scan_in[i]`` and each
partition's ``scan_out[i]`` to the next one's ``scan_in[i]``. A partition ties
its ``scan_out`` to 0 and leaves ``scan_in`` unread until the flow stitches it.
``scan_en`` drives only the clock gates' test enable in the RTL, and the flow
gives it a buffer tree.

Revision B0
===========

After RTL freeze and A0 sign-off, a timing ECO script runs on each level's
routed A0 database and raises the main clock to 1000 ps. The partition's round
is made once and serves all four placements. The top's round follows with the
new partition views.

These items are frozen: the function and the RTL, the floorplan and the
outlines, the pins, the macros and their placement, the power grid and the
clock tree. An ECO round may resize, add or move standard cells on data paths.
At most 4% of a level's standard cells may change, counted over the same cells
as utilisation, with every resized, added, moved or removed instance counted
once over all rounds. Every other target still holds, SLVT included. Each round
is proved equivalent to the RTL, signed off again with its own configuration
and a table of the frozen items, and its count of changed instances is
recorded.

The ECO must recover 41.6 ps on every path that is closer than that to the A0
limit. You keep the ECO small by designing every path for 1000 ps from the
start and by closing A0 with that margin where it is cheap.
