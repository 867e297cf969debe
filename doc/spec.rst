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
routed database. The speed grade C0 runs it at 1.1 GHz and differs from B0
only by timing ECO rounds on the routed B0 database.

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
clear them. Only the record of a walk or of an early flush clears them, when
the record is made, and a store taken after that keeps its bit for the next
release, even while the record's request is still to be issued.

The partition has two store input registers, the head and the skid behind it.
A store accepted at a clock edge is in the head in the next cycle, where it
hits or allocates in the coalescing buffer in that one cycle, so the next store
to the same page merges into the entry that it found or made. Stores are taken
in the order of acceptance. The skid exists because ``st_ready`` is
registered. It is already high in the cycle after a store is accepted, before
the partition knows whether that store hits, and the skid takes the store that
arrives meanwhile. ``st_ready`` is low for the cycle after a head that misses,
which is the one bubble of each new page, and whenever the skid will be full.

Coalescing buffer and victim buffer
-----------------------------------

The coalescing buffer has ``CB_DEPTH`` entries (16 planned, 8 to 24
accepted). Each entry holds a page, a 64-bit segment map and a valid bit. A
store that misses allocates the entry that a round-robin pointer names. If that
entry holds bits, it is displaced into the two-entry victim buffer, which holds
it until the summary update takes it. An entry without bits (left valid with an
empty map by a release) is overwritten and makes no victim. An allocation waits
while the victim buffer is full. A store never hits in the victim buffer, so a
page can be held in the victim buffer and in the coalescing buffer at once.

Summary and set-dirty vector
----------------------------

The summary is two-way set associative with 256 sets. Its tag SRAM
(``sram_256x64``) holds, for each way, a 21-bit tag, a valid bit and the
one-bit release epoch stamp, and for each set one replacement bit. Its bitmap
SRAM (``sram_256x128``) holds each way's 64-bit segment map.

The summary update takes one victim entry at a time. It reads the set in both
SRAMs, merges, and writes the set back. The result is a hit (the maps are
ORed), a fill of a free way, or the displacement of the way that the
replacement bit names. After every update the replacement bit points away
from the way that the update used. A displaced way whose page is also held
in the coalescing buffer or the victim buffer is folded into that entry (see
Displaced ways of buffered pages). Any other displaced way leaves at once as an
early flush record, which requests writeback of its segments. A fill stamps
the way with the partition's epoch bit as it stands when the update is issued.
A hit keeps the way's stamp, so older bits merged into it stay due for the
next scope walk.

The set-dirty vector has one register for each set. A set's bit is set when an
update of that set is issued, and it is cleared by the walker when the set
keeps no valid way. A clear bit means that the set's SRAM rows are not valid,
so the SRAMs need no initialisation and an update of an unmarked set reads the
set as empty. A mark and a clear of one set in the same cycle leave the set
marked.

Summary pipeline
----------------

Both SRAMs share one address and one port, and every access to the summary
goes through a pipeline of four stages. An operation is an update or a
walker visit.

=====  ========  ===========================================================
cycle  stage     work
=====  ========  ===========================================================
c      read      the arbiter grants the port, the SRAMs are read, an update
                 marks its set
c+1    register  the SRAM row is registered, or the row of a write two ahead
c+2    merge     the hit, fill or displacement of an update, or the ways that
                 a walker visit emits, and the records that they make
c+3    write     the new row is written, always for an update, and for a
                 walker visit only when it emits a way and the set keeps one
=====  ========  ===========================================================

The write of an operation always takes the port three cycles after its read
and never waits, because the arbiter serves a due write before any read. The
port choice therefore depends only on registers. The walker's and the
update's reads alternate when both wait. An update uses two port cycles (its
read and its write), and updates are issued at most every other cycle, so two
sets interleave. Back-to-back updates would write in back-to-back cycles and
block the two reads behind them.

A row that an operation has changed is forwarded from the write stage to a
later operation of the same set, one cycle behind (into its merge stage) or
two behind (into its register stage). An operation three or more behind reads
the SRAM after the write or, after an emptying, finds the set unmarked. Because every write lands in issue order or is
forwarded, a walker's write-back of a set can never land after the row of a
later update that merged into the same set.

The walker's emptying of a set counts as a changed row, although nothing is
written. An update that has read the set then receives an empty row, fills
with the current stamp and marks the set again. The walker's clear is dropped
if an update of the same set is in its register stage, and an update issued in
the cycle of the clear marks the set, which wins.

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
``2'b11``  scope release        as ``2'b00``, and sent to the partitions as
                                ``2'b00``
=========  ===================  ==============================================

A range does not wrap. When ``rel_first`` is above ``rel_last`` the range is
empty. Such a release is sent to the partitions as a walk that visits no set,
and it completes in its turn.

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

A walk in a partition runs in this order. The command's first cycle is the
cycle after the edge at which the partition captures ``cmd_valid``.

1. In the command's first cycle the partition issues no summary update and
   makes no allocation. Updates issued earlier complete, and their sets are
   already marked. A head store that hits merges into its entry as usual. A
   scope release toggles the partition's epoch bit at the end of that cycle.
2. At the end of the command's first cycle the first pass flags, among those
   in range, every coalescing-buffer entry that holds bits or took the merge
   of that cycle, every victim-buffer entry, and every store still waiting in
   an input register (a head that missed, and the skid behind it). From the
   next cycle it emits the flagged sources as records, one per cycle, in this
   order: the head, the skid, buffer entries from 0 up, victim entries 0
   and 1. A waiting store leaves as a one-segment record. The pass emits
   nothing in a cycle in which the summary pipeline's merge stage holds an
   operation or no record slot is free.
3. A waiting store neither merges nor allocates until the pass has emitted it.
   It is then taken as usual, so its bit is set once more and a later release
   requests it again. Without this hold a waiting store could merge into an
   entry in the cycle in which the pass emits that entry, and the walk would
   miss it.
4. The pass clears only the bits that it emitted, so a store that merges into
   an entry in the cycle of its emission keeps its bit. A scope or range
   release leaves an emitted entry valid with an empty map. A migration frees
   the entries that it emits, except an entry into which a store merges in
   that cycle, which stays valid with only the new bit. An emitted
   victim-buffer entry is freed for every operation, because its bits have
   left as a record.
5. Also in the command's first cycle, the walker starts its search of the
   marked sets, masked to the command's set window, and visits the marked sets
   of the window in ascending order. Its SRAM reads start when the first pass
   has ended, so its records follow those of the pass.
6. Summary updates and allocations resume when the first pass has ended, and
   fills issued from then on carry the new epoch bit. Until then a store that
   opens a new page waits in the head.
7. A scope walk emits every valid way whose stamp differs from the new epoch
   bit, and leaves the ways stamped after the walk began. A range walk and a
   migration ignore the stamps and emit every valid way in range. Every
   emitted way is invalidated. Because every scope walk clears every way
   stamped before it, one stamp bit cannot alias.
8. The record of an emitted way leaves out the segments that the first pass
   of the same walk sent for the way's page from a coalescing-buffer entry or
   a victim-buffer entry, and a way with nothing left makes no record. The way
   is still invalidated, and the row write and the set-dirty vector are the
   same as for a way that is sent. If the row was forwarded from a write one
   cycle ahead (see Summary pipeline), the way is sent whole.
9. After the walk's last record the partition sends exactly one marker.

For point 8 each coalescing-buffer entry keeps a copy of the map that the pass
sent from it, and a sent flag. The flag is set when the pass emits the entry,
and cleared when the next walk starts, when a migration frees the entry, and
when the entry is reallocated. Each victim-buffer entry has a sent flag too.
Its page and map stay in the freed entry until the next push, and every push
clears both flags. A set flag therefore means that the page and map are those
that the pass sent in this walk, and every segment left out was requested
after the release was accepted. A store that merges into a buffer entry after
its emission sets a bit of the entry's map, not of the copy, so it stays for
the next release. A way can gain bits during the walk only from a victim of
its page. The pass has emitted and freed every victim in range, so only the
buffer entry of the page can make a new one, and that reallocates the entry
and pushes a victim, which clears the flags first. The set of each sent page
is compared with the visited set in the register stage, beside the SRAM read,
and the tags with the registered row in the merge stage, so no logic waits on
the SRAM output. A row forwarded into the merge stage may hold another page in
the way than the row that was compared, which is why it is sent whole.

The set match is registered in the register stage against the set that each
entry holds from the next cycle on, and the merge stage reads the entry's
page, sent map and flag as they stand. A reallocation changes the page and
clears the flag at the same edge, so a set flag always comes with the page and
map that the pass sent, and a way is never trimmed with the map of another
page. The victim flags need not clear when a walk starts, because a summary
way gains bits only through a push, and every push clears them. A migration
leaves the flag of an entry that it frees clear, so a page that a migration
sends from the buffer and from the summary is requested twice.

Displaced ways of buffered pages
--------------------------------

A summary update that displaces a way folds the way's map into a buffered copy
of the same page where it can, so that the page leaves once, by the next first
pass or by its own later displacement. The merge stage compares the displaced
way's page with every coalescing-buffer entry, both victim-buffer entries and
the victim that the summary issues in the same cycle, using the set match of
the register stage and the tag compare that walker visits already use. The map
goes to the first of these that holds the page and may take it:

1. the valid coalescing-buffer entry of the page,
2. victim-buffer entry 0, then entry 1, if it is full and not issued in this
   cycle,
3. the victim issued in this cycle, whose update then carries the way's map
   with its own.

A way that the running walk owes, past the command's first cycle, may fold only
into an entry that the first pass has flagged and not yet emitted. Owed means
that a scope walk would emit the way by its stamp, or that a range walk or a
migration covers its page. Any other entry leaves after the walk, so a fold
there would hide bits that the walk must send. A fold into a flagged entry
can only happen in the cycle after the first, when an update issued before the
command merges, because no update issues during the pass. The pass emits
nothing in a cycle in which the merge stage holds an operation, nor in the
cycle after a fold, so no emission falls between a fold's decision and its
write. The issued victim takes a
fold only of a way that is not owed, because its fill carries the current
stamp. Between walks, from reset on, and in the command's first cycle any of
the three may take the fold. A fold decided in the first cycle counts as bits
of the entry when the pass flags its sources, as a store's merge does.

If nothing can take the fold, the way leaves as an early flush record. During
a walk, past its first cycle, that record leaves out the segments that the
first pass of the walk sent for the page, by the sent maps and flags of point
8, and a way with nothing left makes no record. Otherwise it leaves whole.
The written row, the set-dirty vector and the new way are the same in every
case.

The merge stage only decides the fold. The entry takes the way's map in the
next cycle, from registers, so that the compares stay off the entries' clock
gates. In that cycle the head store neither merges nor allocates, because
the fold's map takes the path of a store's merge, the first pass emits
nothing, and no victim-buffer entry is issued while it takes a fold. A head
that waits so in the command's first cycle is flagged as a waiting store
(point 2). If a store reallocates the entry in the cycle of the decision, the
victim that it pushes takes the fold in the next cycle. An entry that is
reallocated without a victim has an empty map, and no such entry can hold a
page whose way is displaced: an entry is left empty only by a walk that
emitted it, that walk also sends or trims every summary way of the page that
it finds, and a new way of the page can only come from a victim that the
entry itself would push.

Between walks every valid way carries the current epoch bit, because the last
scope walk emitted every way stamped before it, so folded bits that return
to the summary through a victim fill keep the stamp that they had. A row
forwarded from the write one cycle ahead never has a way displaced. Only a
walker visit can be one cycle ahead of an update, and a visit that changes a
row empties at least one way of it.

The set window is taken from the first and the last page of the command.

=================================  ==========================================
tags (page bits 28 to 8)           sets searched
=================================  ==========================================
scope release                      all
first tag equal to last tag        set of the first page up to set of the
                                   last page (none if the first page is
                                   above the last)
last tag one above first tag       set of the first page up to 255, and 0 up
                                   to set of the last page
last tag two or more above first   all
first tag above last tag           none
=================================  ==========================================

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
yet arrived, or else the open epoch. A marker from N closes that oldest
release for N, and the top drops a marker that arrives while N owes none.
Because a partition's records precede its marker on one path in order, an
early flush of bits older than a release is always counted in that release or
an earlier one. An early flush labelled with the open epoch is counted in the
release that takes that epoch. Because a release is accepted only while two
epochs are free, at most three releases are outstanding and the open epoch
never belongs to one of them, so early flushes between releases cannot hold an
outstanding release. The release ordering rule is met by any request issued
after the store and done before the completion, whatever its label.

Merge, queue and issue
----------------------

The four-way merge takes the head record of each partition and selects the
smallest key, ordered by set and then by tag. Among equal keys the lowest
partition goes first. The heads whose page, label and map all equal those of
the selected head are combined with it into one record with a 4-bit sub-bank
mask. Heads of one page with different maps are not combined, so that a
request never names a sub-bank that did not store its segment. A record head
loses a selection in each cycle in which the merge selects a record that does
not include it. Its count starts again when the head is taken or its partition
shows no head. A head that has lost eight selections in a row is taken first.
If several have, the smallest key among them goes first, then the lowest
partition.

The merge selects a record in every cycle in which a record head is shown and
the queue has space, during a walk too. It does not wait for a partition that
shows no head, because such a partition can be visiting sets whose ways the
first pass has trimmed, and the other partitions' records would stall behind
it. The walkers visit the sets in ascending order, so records of one page from
several partitions often meet as heads. Markers are taken by the sequencer in any cycle,
return their record credit like any record, and never enter the queue. The
compares of the next heads are made one cycle ahead for every pair, and the
advance of each head picks the result, which keeps the 29-bit compares out of
the one-cycle select loop.

The writeback queue holds 256 records of 128 bits in two ``sram_256x64`` that
share one address. A queued record uses 99 bits (page 29, map 64, mask 4,
label 2). The queue is first in, first out. A four-entry output buffer takes
records directly from the merge only while the SRAMs hold no record that is
still to be read. This includes the cycle in which the last record's read data
arrives, when the buffer takes the read data and the merge's record behind it.
A read of the SRAMs wins the port whenever the output buffer has a free slot,
so the link stays busy while the merge waits. Once the SRAMs have drained, the
merge's records therefore reach the buffer at one per cycle, and the port never
alternates between writing and reading one record. When the queue is full the merge stops and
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
zero and every earlier release has completed. Its epoch is freed when the
completion is taken at ``cmp_``. A done for an epoch that has nothing
outstanding is counted in the done-error register and leaves the counter at
zero. The sequencer sends the next walk only after the merge has taken every
marker of the previous one.

The counters see every event one cycle late, through a register. This is safe,
because a record's marker reaches the labels at least one cycle after the
merge takes the record, and a record's last request and its count change in
the same cycle.

The record count has 9 bits. At most 262 records can be held in the top at
once (the merge's output register, 256 in the queue, 4 in the output buffer
and the one in the issue stage), so it cannot overflow. The request count has
16 bits. Only the tag pipeline bounds it, which gives the interface's limit of
65,535 requests of one epoch outstanding without their dones.

The writeback credit counter is zero after reset, counts a ``wb_credit`` pulse
only while ``wb_link_up`` is high, and stops at 255. A done also counts only
while ``wb_link_up`` is high.

Register ring
-------------

Control and status reach the block over a daisy-chained register ring in the
``ring_clk`` domain. It runs from ``ring_in_`` through the top's node (node 4)
and then ``u_part0`` to ``u_part3`` to ``ring_out_``, with valid and ready on
every hop. A node holds one frame at a time. It forwards a frame that is not
its own, and serves its own through a bridge to the ``clk`` domain, where its
registers are. The frame and the register maps are in the interface
specification.

The bridge uses a four-phase handshake on two levels, a request from the ring
side and an acknowledge from the main side, each passed through a two-flop
synchroniser. The ring side raises the request with the frame's fields held
stable. The main side strobes the registers once, captures the read data and
raises the acknowledge. The read data register is loaded only in that cycle and
is not cleared by a main reset, so a frame whose acknowledge is already on its
way to the ring side when the main domain enters reset is served with the data
that was read. The ring side then drops the request, and the main
side drops the acknowledge. A new access starts only when both are low. A
toggle handshake was not used, because it loses its state when only one side
is reset.

Each domain can be reset alone, and the bridge recovers from either.

* After a main reset the main side stays unready for 64 ``clk`` cycles. The
  ring side sees the main side unready through its synchroniser, serves a
  frame with the error flag, and withdraws a request made before the reset.
  The withdrawal takes at most four ring cycles and three ``clk`` cycles,
  about 23 ns with the ring clock at 200 MHz, against 64 ``clk`` cycles
  (64 ns in B0), so no request from before the reset is served late. A ring
  clock below about 70 MHz would need a longer wait.
* After a ring reset a node takes no frame for three ring cycles. Its
  synchronisers restart from 0 and would report a running main domain as down
  for two cycles.

Protocol models
===============

The release ordering rule is model-checked in two Murphi models for the Rumur
checker, which ``make model`` builds and runs outside CI. Each model is kept
at the smallest size at which the requests that matter can meet, so that every
state reachable at that size is searched.

Message model
-------------

The message model follows the messages between the store ports, the
partitions, the top and the tag pipeline: stores, release commands, walk
commands, records, markers, record credits, writeback requests, link credits,
dones and completions. The partitions are abstract. Each holds dirty bits, can
send any subset of a page's bits as an early flush at any time, and during a
walk must send every bit that it held when the walk began before its marker.
The top labels, joins, queues, issues and counts as this specification says.
One store and the release that must cover it are followed at a time, chosen
freely by the checker. The model reports an error when a covered store has no
request that was issued after it and done before the completion, when a
record is counted in a release after its last marker, when a count goes below
zero, when a completion leaves out of order, when a message arrives that the
state does not expect, on deadlock, and when some state has no path to every
release being complete.

Pipeline model
--------------

The pipeline model is one partition cycle by cycle, one rule per clock. The
inputs of a cycle are a store and its page, a walk command (scope, or a range
or migration of one page) and whether the store is the followed one. It holds
both store input registers with the registered ``st_ready``, the coalescing
buffer with its round-robin pointer and the sent flag of each entry, the victim
buffer with the pages that the pass sent from it, the summary rows with tags
and stamps, the set-dirty vector, the epoch bit, the summary pipeline with its
forwarding, the fold of displaced ways into buffered entries, and the
walker. The followed store carries a flag in whichever map
holds its bit. A way that the walker leaves out because the pass sent its page
counts as sent only if the pass sent it after the followed store was accepted.
The model reports an error when that bit is held nowhere and was never sent, when a walk sends its marker without a bit that was
accepted before the walk began and is in range, on deadlock, and when some
state has no path to the end of the walk.

Sizes and results
-----------------

=========================  =========================  ======================
item                       message model              pipeline model
=========================  =========================  ======================
partitions                 2                          1
pages                      1                          3 (2 in set 0, 1 in
                                                      set 1)
segments per page          2 in partition 0, 1 in     1
                           partition 1
summary                    abstract                   2 sets of 1 way
coalescing buffer          abstract                   2 entries
victim buffer              abstract                   2 entries
store input registers      abstract                   2
epochs                     3, accepted while 2 are    1 stamp bit
                           free
record slots and credits   1 per partition            not modelled
writeback queue and link   1 record, 1 request        none
=========================  =========================  ======================

Three epochs accepted while two are free keep the rule of the design, that
the open epoch never belongs to an outstanding release, with at most two
releases in flight. The liveness runs are cut further, because that check
takes about six times as long as the search: the message model to one segment
per page, and the pipeline model to one buffer entry and one victim entry.
These figures come from one run of ``make model`` with four threads, on the
model as of commit 3b8a42a.

================================  ===========  ========  ======
run                               states       time (s)  result
================================  ===========  ========  ======
``release_messages``              10,884,528   43        pass
``release_messages_liveness``     689,232      9         pass
``partition_pipeline``            7,464,693    101       pass
``partition_pipeline_liveness``   1,236,333    62        pass
================================  ===========  ========  ======

Each fix that the models check is also taken out once, and the run must then
fail with the error that the fix prevents. The whole target, these
counterexample runs included, takes about 12 minutes. Each counterexample is
replayed at the ports by the bench run ``test=counterexample``, and the one of
the sent flag by ``test=late_review``.

What the models leave out
-------------------------

* The message model has no page ranges, so every release covers every store.
  It has no resets, no ``wb_link_up``, no release tags (order is checked on
  the epochs), no register ring, and no queue SRAMs or output buffer.
* In the message model the merge may take heads in any order. The selection
  order and the starvation guard are not
  checked. The model also joins heads of equal page and label with the OR of
  their maps, where the design joins only equal maps.
* The pipeline model has one segment per page and one way per set, so the
  replacement bit is not exercised. Ranges are one page wide.
* The new-page bubble, the two stages of the set search and the split into two
  SRAMs are not modelled, and reads return their row in the next cycle.
* Record back-pressure is off in the passing pipeline runs, so pass records,
  walker records and the marker always leave. With it on the search runs past
  five minutes. One partial search with it on covered 38 million states in ten
  minutes without an error, and the write-order counterexample needs it.
* In the pipeline model an emitted waiting store retires without allocating.
  In the design it is then merged or allocated as usual, which sets its bit
  once more and can only add a request.
* With one segment per page the copy of the map that the pass sent is the
  sent flag alone. With one way per set and one-page ranges a changed row
  never holds another page of the walk in the compared way, so the rule that a
  forwarded row is sent whole is checked only by the bench. With two sets the
  walker has read both before a page can leave the buffer twice after the
  pass, so the clear of the victim-buffer flags at a push is never needed in
  the model, and taking it out does not fail.
* The model folds a displaced way with the page that the row holds, so the
  set compare against each entry's next page is checked only by the bench. It
  flags the first pass's sources as the pass reaches them, so a fold in the
  command's first cycle into an entry with an empty map is not modelled.
* At this size the walker reaches every set before an update issued after the
  pass can displace a way of it, so the rule that a way the walk owes folds
  only into an entry that the pass will still emit is never needed in the
  model, and taking it out does not fail, with the pages placed in either
  set. The bench covers it (``test=late_review``).

Decisions
---------

The models had to settle these points. The rules are stated where they apply
in this specification, and the list collects them.

1. A record is labelled by the top when the merge takes it, and a marker from
   partition N closes the oldest outstanding release that has no marker from
   N. Any request issued after a store and done before the completion covers
   it, whatever its label.
2. Heads are joined only when page, label and map are equal, so that a
   request never names a sub-bank that did not store the segment. The message
   model joined heads of equal page and label with the OR of their maps.
3. The queued-record count of an epoch drops with the record's last request.
   An epoch is freed when ``cmp_ready`` takes the completion. A marker returns
   its record credit like any record. A walk command is sent only after the
   merge has taken every marker of the previous walk.
4. An update marks its set when it issues. Updates stop issuing from the
   command's first cycle, when the search first reads the set-dirty vector,
   and resume when the first pass ends. A fill is stamped with the epoch bit
   of its issue cycle.
5. The first pass emits the input registers first, then the buffer entries,
   then the victim entries. No store allocates during the pass. A store that
   waits in an input register when the walk begins is neither merged nor
   allocated until the pass emits it. A head that hits merges in the
   command's first cycle, and its entry is emitted by the pass.
6. A store that merges into an entry in the cycle of its emission keeps its
   bit, and a migration then keeps the entry with only that bit.
7. A walker visit that empties a set forwards an empty row to an update that
   has read the set, and that update's mark wins over the walker's clear.
8. A walker's write-back of a set must not land after the row of a later
   update that merged into the set, or the older row overwrites the newer one.
   The model drops the waiting write-back. The design never lets a write wait
   and forwards the row instead (see Summary pipeline).
9. Without the hold of point 5, a store that waited in an input register when
   the walk began can merge into an entry in the cycle in which the pass emits
   that entry, and the walk misses it.
10. On the SRAM port a due write goes first, and the walker's and the update's
    reads alternate when both wait. A buffer victim with an empty map is
    dropped, and a victim-buffer entry that the pass emits leaves the victim
    buffer.
11. A walker record leaves out what the pass of the same walk sent for the
    same page from the coalescing buffer or the victim buffer. If an entry kept its sent flag when it is
    reallocated during the walk, the walker would leave out the summary way of
    the entry's new page, whose bits the pass never sent.
12. A displaced way of a page that is also buffered folds into the buffered
    entry, and the head store waits in that cycle. During a walk an early flush
    leaves out what the pass sent for its page, as a walker record does.

Pipeline and timing
===================

Paths that set the clock
------------------------

The main clock period is 1041.6 ps in A0 and 1000 ps in B0. These paths set
it.

* The coalescing-buffer hit or allocate compares the registered store's page
  with every entry and updates the map in one cycle. It is estimated at about
  650 ps at the slow corner in RVT.
* The summary read-merge-write has four stages (read, register, merge,
  write), one more than first planned, so that the merge has a whole cycle
  after the registered SRAM row and the port choice never waits on merge
  logic. An update uses two port cycles, two sets interleave, and the summary
  takes one update per two cycles. An operation of the same set one or two
  behind takes the forwarded row.
* The next-marked-set search over 256 bits has two stages and finds one set
  per cycle.
* The four-way merge compares 29-bit keys among four heads and selects the
  next heads in a one-cycle loop. It is the top's critical path, estimated at
  about 967 ps in RVT, so the compares of the next heads are precomputed. It is
  the first path to watch for B0.
* The issue stage searches 64 bits for the next segment.
* An update's early flush, trimmed by the sent maps, enters the record FIFO
  from the merge stage. It takes the displaced way from the registered row,
  not the forwarded one, and a fold is written in the next cycle from
  registers, so that neither the forwarding mux nor the fold's compares reach
  the record FIFO or the buffer entries' clock gates. At 1000 ps this path
  set the partition's B0 repair (run c6).

Every SRAM output is registered before use. The SRAMs have a typical timing
view only (218 ps clock to output, 50 ps setup), so every timing figure of a
path through an SRAM is an estimate.

Walker pipeline
---------------

Cycle 0 is the command's first cycle, in which the partition's command
register holds the command.

=====  ======================================================================
cycle  walker
=====  ======================================================================
0      search stage 1: for each group of 16 sets, whether any marked set of
       the window is in it, registered. The first pass flags its sources.
1      search stage 2: the next group is chosen and its 16 masked bits are
       loaded. The first pass emits its first record.
2      the lowest loaded bit is picked and both SRAMs are read for that set
3      SRAM row registered (or the forwarded row), sent pages of the set
       found
4      ways compared with the window, the range and the stamp, and with the
       sent pages whose flag is set, records made without the segments that
       the pass sent
5      walker record on ``rec_valid``
=====  ======================================================================

From cycle 2 on each grant of the port picks the next loaded bit, one set read
per cycle, and the next group loads in the cycle of the last pick. Both
records of a set that yields two enter the record FIFO together, and a walker
read is granted only while two record slots are free. A set that the walk
empties is only cleared in the set-dirty vector, and a row is written back
only when the set keeps a way. Walker reads wait until the first pass has
ended, whose records come first. A first-pass record is on ``rec_valid`` two
cycles after the command's first cycle.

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
The bound for these releases is therefore 16 + A cycles, where A is the largest number of such
sets in any one partition. The bound for a range with no such set, such as a
single-page migration with 255 other sets marked by pages in other sets, is
16 cycles.

Scope release bound
-------------------

A scope release issues one request per cycle while the link has credit. Its
last request leaves within D + 40 cycles of its acceptance. What D counts, and
the conditions under which the bound holds, are given once, in the interface
specification (Release commands and completions). Because D counts each
sub-bank's copy of a segment, a page dirty in several sub-banks whose heads
are not combined (their maps differ) stays within the bound.

The bound needs the queue to pass the merge's records on at one per cycle once
its SRAMs have drained, and the merge to go on while a walking partition shows
no head. The bench's figure ``release_overhead_cycles`` is the worst of its
scope releases, and two of them test these points: one-segment records in one
sub-bank behind a 64-segment record, and pages held in a buffer entry and a
summary way between sets whose ways the first pass trims, in all four
sub-banks. The bench counts D from its ports: a pair counts from its store
until the done of a request issued after that store, and the bench checks
that the release requests every pair that it counts. With no store after the
release is accepted, the release requests only pairs whose bits were set, so
the bench's D is at most the interface's and its figure is never below the
release's true overhead.

A page held in the coalescing buffer or the victim buffer and also in the
summary of one partition when the walk starts is requested once for each
segment, because the walker leaves out what the first pass sent for it (point
8 of Release ordering). The bench measures this case as the figure
``duplicate_release_overhead_cycles``. A page whose summary way is displaced
while the page is held in the coalescing buffer or the victim buffer is
requested once as well, because the way folds into the buffered entry (see
Displaced ways of buffered pages), and the bench measures this case, with the
displacement close to the release and long before it, as
``flush_release_overhead_cycles``. A store that still waits in an input
register when the walk starts leaves as a one-segment record, and the walker
can send its segment again, which costs at most two requests in a partition.

Store rates
-----------

Stores to buffered pages are accepted at one per cycle on each port, also
during a release. A head that hits merges even in the command's first cycle.
It waits one cycle only when a displaced summary way folds into the buffer in
that cycle.
A hit loses cycles at the start of a walk only when it waits in the skid
behind a new-page store, which is held until the first pass emits it.

Stores that each open a new page are accepted at one per two cycles on each
port, on spread pages and on pages that all fall into one set. Once the buffer
is full each new page displaces an entry, which costs the summary one update,
and updates issue at most every other cycle. The rate is therefore exactly the
requirement's, with no margin, and any port cycle that the updates lose shows
at the store port. It holds outside walks while the writeback link's one
request per cycle keeps up with the early flushes of all four sub-banks. A new
page of a full set displaces a summary way, which leaves as an early flush, and
the flushes of all four sub-banks share the link. With new pages of full sets
on all four ports and one segment in each displaced way, the four ports
together take one store per cycle, which is the link's limit, and the merge's
order decides the share of each port.

* During the first pass of a walk no allocation is made, so new-page stores
  wait for its length (about one cycle for each record that it emits, at most
  ``CB_DEPTH`` + 4 records).
* During the rest of the walk the walker's reads alternate with the updates,
  and new pages can fall to about one per four cycles while the walker reads.
* When the link stalls, new-page stores stop once the victim buffer and the
  record path are full, and the stores behind them wait.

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

In revision B0, ``clk`` is 1000 ps in func mode, and in C0 1/1.1 GHz
(909.0909 ps). C0's period is written to full precision, because eleven such
periods then equal two of ``ring_clk`` and the timer finds their common period.
In shift mode ``scan_en`` is held at 1 and both clocks run at 200 MHz. In func
mode ``scan_en`` is 0.

The setup uncertainty is 30 ps and the hold uncertainty 8 ps, on both clocks in
both modes. The derates are 5% early and late on cells and nets, and 10% on
the SRAMs, which have a typical view only. Timing is signed off at SS,
0.63 V, 100 C for setup and at FF for hold.

The only crossings between the clocks are in the ring bridges, which pass a
request level and an acknowledge level through two-flop synchronisers and hold
the data stable while a request is open. A third synchroniser carries the main
side's ready level to the ring side. Each crossing path is bounded to one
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
  A node serves frames with the error flag until its main domain has been out
  of reset for 64 ``clk`` cycles.
* A ring reset alone loses only the frames on the ring and an access that a
  bridge has open. The main domain, its registers and all traffic go on. A
  node takes no frame for three ring cycles after its ring domain leaves
  reset.

What each port does during and after each reset is in the integration notes.

Floorplan
=========

Partition
---------

The partition's core is 70 x 148 um and its die 72.16 x 150.16 um, about 1:2.
The outline is derived below from the placed cell area. Data enters at the
south edge and leaves at the north edge.

* The bitmap SRAM stands on the west edge of the core, mirrored (``MY``) so
  that its pins face east. The tag SRAM stands on the east edge, unmirrored
  (``R0``), with its pins facing west. Neither is rotated, because their pins
  are on M4. The bitmap SRAM's south edge is 22 um above the core's south
  edge and the tag SRAM's 43 um. A keep-out of 2 um surrounds each SRAM on every side that faces the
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

The top is a rectangle of 307.15 x 207 um. The four partitions stand in a
row along its south edge, ``u_part0`` in the west to ``u_part3`` in the east,
4.32 um above the die edge, with channels of 5.17 um between them (10 um at
most). The rows under the partitions hold the port buffers of the store ports.
A strip about 50 um high above them holds the top's own logic and its two
SRAMs.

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
``rst_n``, ``scan_*``
``ring_in_*``, ``ring_out_*``, ``ring_clk``,   east    M4
``ring_rst_n``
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
together 2,106.7 um2. For a placed cell area C, the core must be
C / 0.56 + 2,106.7 um2, so that the cells fill 56% of the core outside the
SRAMs.

The first estimate was about 20,000 cells or 2,900 um2, which gave a core of
61 x 120 um. The first synthesis at ``CB_DEPTH`` 16 placed 3,360 um2 of cells
and taps (run p1), so the core grew to 65 x 131 um. The sent maps of the
first pass (run c5) then added 4,434 cells, and the placed cell area rose to
4,367 um2, which filled 68% of that core. The core is now 70 x 148 um. The
routed partition of run f5 has 4,613.4 um2 of cells, taps and clock tree,
which is 55.9% of the 8,248.1 um2 outside the SRAMs, and
4,613.4 / 0.56 + 2,106.7 = 10,345 um2 equals the core of 10,354.8 um2
within a row.

The keep-outs take about 400 um2 of the area outside the macros, so the
placer sees a density of about 59% where it may place.

The die adds 1.08 um on each side of the core for the pins and the outer
rails, which gives 72.16 x 150.16 um (10,835.5 um2).

Top outline
-----------

The width is the four partition dies, three channels of 5.17 um and an edge
of 1.30 um on the west side, 4 x 72.16 + 3 x 5.17 + 1.30 = 305.44 um, with an
east edge of 1.71 um where the width is rounded up to the 0.432 um grid, so
307.15 um. The height is 207 um: the 4.32 um gap at the south edge, which
holds the store ports' buffers, the 150.16 um partition die, a 5 um channel,
the strip of about 47 um for the queue SRAMs (42 um high) and the top's own
logic, and the north edge. The top's own logic came to 15,011 cells at
synthesis against the estimate of 10,000, and to 2,998 um2 placed and
routed (run f5). When the partition grows, the top grows by four times its
width and by its height.

Outlines at RTL freeze
----------------------

At RTL freeze the outlines are those above, derived from the routed cell
area at 56% utilisation: 72.16 x 150.16 um (10,835.5 um2) for the
partition's die and 307.15 x 207 um (63,580.5 um2) for the top's. They are
goals on ``die_area_um2`` in the limits.

The fold of displaced ways, which came after the freeze, added logic, timing
buffers and hold buffers, and the partition's routed cells filled 59.1% of the
core outside the SRAMs (run f7). The outline is locked, so the area was
recovered inside it: the flow may use the kit's smallest cells (``xp`` and
``x1p``), its hold buffers serve hold repair only, and the scan chains follow
the clock leaves. The routed partition now holds 4,503.0 um2, which is 54.6%
(run f8), with 50 ps of setup slack kept in hand for revision B0. The run
record u2_area_recovery gives the area by unit and kind before and after.

Pin counts
----------

The partition has 42 pins on its south edge and 283 on its north edge. At
70 um the north edge has room for them at a pitch of four M5 tracks. The top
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
  the top's 40% plus 5% (52 ps) for the top's port buffer and its 4 um of wire,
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

=========================================  =====  ======  =======  =======  ==========
partition ports                            clock  budget  A0       B0       C0
=========================================  =====  ======  =======  =======  ==========
``st_valid``, ``st_addr``, ``st_ready``    clk    45%     468.7    450.0    409.1 ps
``cmd_*``, ``node_id``, ``rec_credit``,    clk    70%     729.1    700.0    636.4 ps
``cmd_ready``, ``rec_*``
``ring_in_*``, ``ring_out_*``              ring   50%     2,500    2,500    2,500 ps
``scan_in``, ``scan_out``                  chain  30%     312.5    300.0    272.7 ps
=========================================  =====  ======  =======  =======  ==========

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
them, every 21.6 um along each strap.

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
Once the clock tree stands, each chain keeps its flops but takes them in an
order in which the flops of one clock leaf follow each other, so that only a
link from one leaf to the next sees clock skew and may need a hold buffer.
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

Spare cells
===========

Both levels carry groups of spare cells in their base layers, so that a
functional fix after masks can be made in metal only. The spares are placed
once, in A0, and B0 and C0 inherit them unchanged.

Kinds
-----

A group holds, for each function that a fix of this design's logic needs, the
cell that the level's own netlist uses most for it, in RVT. The kit has no mux
cell, so a 2:1 mux is built from the AO22 and one of the group's inverters on
the select, as synthesis builds the design's own muxes from AO and OAI cells.

=========  =====================  =========  =====  ==================================================
kind       cell                   partition  top    why it is there
=========  =====================  =========  =====  ==================================================
``inv``    ``INVx2``              2          2      polarity fixes, the mux select, XNOR from XOR
``buf``    ``BUFx2``              1          1      delay or drive on a rerouted net
``nand2``  ``NAND2xp5``           2          1      any two-input function with the inverters
``nor2``   ``NOR2xp33``           1          1      the same, for an OR of enables
``aoi21``  ``AOI21xp5``           1          1      a gated term added to an enable or a select
``oai21``  ``OAI21xp5``           1          1      the same, inverted
``aoi22``  ``AOI22xp5``           1          1      a two-way select or a masked compare bit
``oai22``  ``OAI22xp5``           1          1      the level's most used cell (its muxes)
``xor2``   ``XOR2xp5``            1          1      a compare bit or a parity
``xnor2``  ``XNOR2xp5``           1          0      a compare bit, the partition's most used XOR kind
``mux2``   ``AO22x1``             1          1      a 2:1 mux
``sdff``   ``SDFHx1``             2          1      a new register bit, the level's scan flop
``rdff``   ``DFFASRHQNx1``        1          1      a bit behind a reset, the level's reset flop kind
``tielo``  ``TIELOx1``            1          1      holds every input of the group low
``tiehi``  ``TIEHIx1``            1          1      holds the flop's active-low set and reset high
=========  =====================  =========  =====  ==================================================

Every cell is the ``_ASAP7_75t_R`` variant. A partition group holds 16 spares
and 2 ties, a top group 13 spares and 2 ties. The top's group is smaller,
because its cells lie in a strip 46 um high and 300 um long and in a row band
under the partitions, which need many groups to be reached.

Number and reach
----------------

A complete group must lie within 20 um of every functional standard cell of
the partition and within 30 um at the top. The distance runs, Manhattan, from
the cell's centre to the far corner of the group's bounding box, so the whole
group is within it. Functional cells are all standard cells but the spares,
their ties, taps and fill. The share of spares and ties should be about 1 to
2% of the functional cells.

The groups are placed in a stage of their own after global routing and its
repair, before detailed routing, so that every functional cell stands. The
repair at global routing buffers long nets where no cell stood before (at the
top along the north edge and at the west end of the channel), so groups placed
earlier missed the reach there. ``flow/scripts/spare_sites.py`` reads the
functional cells and the SRAMs, partitions, halos and channels by query, and
covers every cell within a placing reach (16.5 um in the partition, 26 um at
the top), which leaves room for the group's own extent of about 3 x 2 um and
for legalisation. The groups are then legalised among the placed cells, and
the nets of the cells that legalisation moved are routed again globally. The cells of the units that the design
review and the run records mark as risks get a group within a tighter reach
(15 um and 22 um): in the partition the coalescing buffer with its compares,
the victim buffer and fold, the walker, the record FIFO and the store input,
and at the top the merge, the sequencer and the writeback issue. No group
stands on an SRAM or a partition, in a halo or in a channel, which at the top
are the gaps between the partitions and the channel above their row.

At release 1.3 the partition holds 35 groups (630 cells, 1.81% of its 34,799
functional cells) and the top 28 groups (420 cells, 2.42% of 17,331), run r4.
The top exceeds 2%, because its reach of 30 um over the strip and the row band
needs that many groups however few cells they cover. Utilisation counts the
spares, and the partition stays within its band with them (55.6%, 54.6%
without them).

Connection
----------

* Every input of a spare is tied to the ``TIELOx1`` of its group, except the
  set and reset of the reset flop, which are tied to the group's ``TIEHIx1``.
  Every output is open.
* The spares are placed after scan stitching and their scan inputs are tied,
  so no spare is in a scan chain, and the tree's reordering of the chains
  follows the chains' own links.
* The clock pins of the spare flops are tied low, so the flops are not on the
  clock tree and add no load or skew to it. A ``dont_touch`` flop on the tree
  would also stop the tree builder.
* The spares, their ties and the tie nets are ``dont_touch``, so timing
  repair, hold repair and the B0 and C0 rounds leave them alone, and fill
  goes around them.
* The 4% rule of B0 and C0 is counted against the functional cells, without
  the spares and their ties, and no round may resize, move, connect or remove a
  spare.

Names
-----

Every spare, tie and tie net starts with ``spare_``, then its group and kind:
``spare_g07_nand2_1`` is the second NAND2 of group 7, ``spare_g07_tielo_0``
and ``spare_g07_tiehi_0`` are its ties, and ``spare_g07_lo_0`` and
``spare_g07_hi_0`` their nets.

Using a spare
-------------

A metal-only fix disconnects the spare's inputs from the tie net, connects
them and the output to the fix's nets, and routes the changed nets in metal
only. A spare gate needs nothing more.

A spare flop also needs a clock. You cut its clock pin from the tie and
connect it to the nearest leaf net of the clock tree, whose buffer then
drives one more sink (about 0.6 fF). Its ``SE`` and ``SI`` can stay tied, which
leaves the flop out of scan, or join a chain by metal. The fix's frozen check
must then list that leaf net and the flop as a change of the clock tree, and
the fix is judged again for skew and slew at the port registers.

RTL freeze
==========

The RTL was frozen at commit e1facd6, which brought in the sent maps of the
first pass, and both levels were built from it to GDS at the outlines given
under "Outlines at RTL freeze". One change followed, for a failing sign-off
goal: the scope release bound was missed by 34 cycles when a buffered page's
summary way left as an early flush (design review, review of the sent maps,
finding 1). The fold of displaced ways (commits 2e3b123, 3b8a42a and c7fd355)
fixes it, and both revisions were rebuilt from it at the same outlines. From
here on an RTL change needs a reason from a sign-off report, a review finding
or a failing test. A change asked for as an ECO is made as a patch of the ECO
revision, so that the frozen RTL still rebuilds A0.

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
as utilisation less the spare cells and their ties, with every resized, added,
moved or removed instance counted once over all rounds. Every other target still holds, SLVT included. Each round
is proved equivalent to the RTL, signed off again with its own configuration
and a table of the frozen items, and its count of changed instances is
recorded.

The ECO must recover 41.6 ps on every path that is closer than that to the A0
limit. You keep the ECO small by designing every path for 1000 ps from the
start and by closing A0 with that margin where it is cheap.

Speed grade C0
==============

C0 raises the main clock to 1.1 GHz (909.0909 ps) in func mode by timing ECO
rounds on the routed B0 databases of both levels, under the rules of B0: the
same items are frozen, all rounds together may change at most 4% of a level's
standard cells, counted as for B0 against the B0 database, and every other
target holds at the C0 period, the port budgets at the same shares of it. Scan
shift and the ring clock stay at 200 MHz.

The rounds may swap cells to LVT or SLVT within the 28% share and size them; a
swap or upsizing that breaks hold at FF is repaired with the hold cells inside
the same count. Each round is proved equivalent to the RTL with scan held off
and signed off again with its own configuration, whose frozen table starts at
B0's routed database. A0 and B0 are built and signed off as before.
