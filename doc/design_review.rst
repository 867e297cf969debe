=============================
PARAGONITE-L2RE design review
=============================

Before design work began, the plan was given with the requirements to
reviewers who had no part in it. Each worked concrete cases through one kind of
failure (ordinary operation, limits and mode changes, and the budgets) and
reported only faults that a case could show. The plan was then fixed as the
tables say, and the specification holds the fixed rules. Each finding names the
bench run, model or script that covers it.

The bench runs are given by their ``test=`` names. ``make model`` runs the two
protocol models, and a model run is one of its runs, named as in the
specification's Protocol models section. The four-state reset check and the utilisation script are the
project's own scripts of those names.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Release R1 completes on its last marker, while partition 0 still holds a
       copy of R1's epoch for two more cycles and stamps an early flush of page
       P with it. The flush is counted in a release that has already
       completed, and R2, accepted before P was displaced, never waits for it.
     - serious
     - The top labels each record when the merge takes it, with the oldest
       release whose marker from that partition is still to come, or else the
       open epoch. Partitions carry no epoch.
     - ``test=review`` (early flush around the last marker with a later
       release outstanding), ``make model``
   * - 2
     - With all four epochs held, every early flush is labelled with the epoch
       that the next release would take, which is the oldest outstanding one.
       A stream of new-page stores then keeps that release from completing, and
       ``rel_ready`` stays low.
     - serious
     - A release is accepted only while two epochs are free, so the open epoch
       belongs to no outstanding release.
     - ``test=review`` (three releases outstanding, slow dones, continuous
       new-page stores), ``make model``
   * - 3
     - The victim buffer is full for lack of credit, and store S waits in the
       input register when a release arrives. The first pass emits the buffers
       but not S, which later fills a way with the new stamp that the scope
       walk skips.
     - serious
     - The first pass also emits a waiting store as a one-segment record. The
       store still allocates afterwards.
     - ``test=review`` (no credit, full victim buffer, store waiting),
       ``make model``
   * - 4
     - 256 single-segment stores to 256 consecutive pages leave 240 sets of
       one segment each. A read and a clearing write per set give one request
       per two cycles, about 511 cycles against 256 + 40.
     - serious
     - A set that the walk empties is cleared only in the set-dirty vector, and
       a row is written back only when a way stays. The walker reads one set
       per cycle.
     - ``test=workload`` (``release_overhead_cycles`` on a sparse scope
       release)
   * - 5
     - A migration of one page in set 255, with sets 0 to 254 marked by other
       pages, walks 510 cycles before its record. Counted step by step, the
       partition also needs 7 cycles to its first record where the budget
       gives 5.
     - serious
     - The search is masked to the command's set window and starts in the
       command's first cycle beside the first pass. Each marked set of the
       window that holds only pages out of range costs one cycle, which the
       specification states as the limit of the 16-cycle bound for ranges.
     - ``test=range`` (single-page migration with 255 other sets marked, range
       with aliasing sets)
   * - 6
     - The last record of R1 (segments 3 and 9) leaves the queued count when
       it enters the issue stage. Segment 3 issues and is done before the next
       credit, both counters read zero, and R1 completes before segment 9 is
       issued.
     - serious
     - The queued count is decremented when a record's last request leaves.
     - ``test=review`` (multi-segment last record, one credit at a time,
       immediate done), ``make model``
   * - 7
     - The platform's models of both SRAMs OR each write into the row. A first
       fill leaves every 0 bit unknown, a clearing write clears nothing, and
       the queue's second lap corrupts its pages.
     - serious
     - Each SRAM has the project's own overwrite model, unknown until written,
       named as the macro's model for sign-off.
     - every bench run, ``test=review`` (queue lapped twice), the four-state
       reset check
   * - 8
     - With the queue full, each freed output slot goes to a new record and
       the oldest records in the SRAMs are never read. In the merge, a head in
       set 250 loses almost every cycle to three partitions that stream lower
       sets, and its marker waits behind it.
     - serious
     - The queue is first in, first out, with the output buffer fed directly
       only while the SRAMs are empty and a read winning the port when a slot
       is free. A merge head that has lost eight selections in a row is taken
       first.
     - ``test=credit`` (starvation, then credit with skewed traffic, bounded
       wait for every record and marker)
   * - 9
     - A main reset alone with six requests outstanding lets the tag
       pipeline's six dones drive a counter below zero, so that epoch never
       completes again. Credits granted in the first cycles after reset are
       lost. The ring input takes frames while its domain is in reset.
     - serious
     - The registered output ``wb_link_up`` rises in the first cycle after the
       main reset. Credits and dones count only while it is high, and none are
       sent for requests from before the reset. Counters never go below zero
       and count an error instead. Every ring hop has valid and ready.
     - ``test=reset_main``, ``test=reset_ring``, each with an access in the
       first cycle after the reset ends
   * - 10
     - New pages at a 16 MB stride all fall into one set, and so do their
       round-robin victims. With reads blocked until the write lands, updates
       take three cycles and the port falls to one new page per three cycles.
     - serious
     - The merged row of a write in flight is forwarded to the next update of
       the same set, which skips its read.
     - ``test=workload`` (``store_new_page_rate_pct`` on a same-set stride and
       on spread pages)
   * - 11
     - Entry 7 (page P) is emitted and cleared in the same cycle in which a
       store to P hits it. If the clear wins, that bit is lost for every later
       release.
     - minor
     - The first pass clears only the bits that it emitted and keeps the
       incoming store's bit.
     - ``test=review`` (store hitting the entry being emitted)
   * - 12
     - 2,900 um2 of cells in a 60 x 120 um core less 2,107 um2 of macros is
       56.9%, and a depth of 24 adds about 274 um2 of scan flops.
     - minor
     - The core is sized from the first synthesis at the chosen depth, about
       61 x 120 um for 2,900 um2.
     - the utilisation script on the placed and the final partition

The reviewers also checked and found sound the address fields and widths
(tag row 47 of 64 bits, queue entry 99 of 128), the SRAM sizes and pin edges
against the LEF, the orientations, the one-bit epoch stamp for serialised scope
walks, the coalescing-buffer path at about 650 ps, the top outline and pin
counts, the split of the drop limit, and the nine scan chains with their
lock-up latches. They estimated the four-way merge loop at about 967 ps in RVT,
which makes it the first path to watch in revision B0.

Second review
=============

A second reading of the plan and the requirements gave five more cases, all
fixed in the RTL. Each is covered by a directed test in ``test=late_review``
and by the model run named in the table, which takes the fix out and must then
fail. Cases 1 to 4 are also replayed as protocol model scenarios in
``test=counterexample``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix
     - status and cover
   * - 1
     - A scope release toggles the epoch bit. One cycle before the command
       arrives, the summary update reads unmarked set 3 for a displaced page
       with old stores. The search samples the vector, finds set 40 and moves
       up. Two cycles later the update fills set 3 with the old stamp and
       marks it, but the walker never comes back, and the first pass no longer
       holds the page. The release completes without it, and the next scope
       release takes the way for new.
     - serious
     - A set is marked when its update is issued, and no update is issued from
       the command's first cycle until the first pass ends. A fill's stamp is
       taken at issue.
     - fixed in the RTL. ``test=late_review``, ``test=counterexample``, model
       run ``pipeline_mark_at_fill``
   * - 2
     - During a scope walk the walker reads set 9, which holds only page P
       with the old stamp. The update then reads set 9 to add segment 5 of P.
       The walker emits P and clears the mark without a write, so no
       forwarding applies. The update hits P in its stale row and writes it
       back, but the set stays unmarked and segment 5 is never written back.
     - serious
     - The walker's emptying of a set counts as a changed row. An update that
       has read the set receives an empty row, fills with the current stamp,
       and its mark overrides the walker's clear.
     - fixed in the RTL. ``test=late_review``, ``test=counterexample``, model
       run ``pipeline_emptying_not_forwarded``
   * - 3
     - With no credit, store A to a new page waits in the input register.
       Because ``st_ready`` is registered, store B is accepted in the next
       cycle and has no place. A second register alone does not help, because
       the first pass emits only one waiting store, and B allocates after the
       pass without a request.
     - serious
     - The store input has two registers, the head and the skid, and the
       first pass emits both waiting stores. Neither merges nor allocates
       between the start of the pass and its own emission.
     - fixed in the RTL. ``test=late_review``, ``test=counterexample``, model
       run ``pipeline_pass_one_register``
   * - 4
     - A migration emits entry 5 (page P, segment 1) in the same cycle in
       which a store to segment 2 of P hits it. The new bit is kept, but the
       migration frees the entry, so the bit sits in an invalid entry that no
       pass emits and the next allocation overwrites.
     - serious
     - A migration frees an entry only if no store merges into it in that
       cycle. Otherwise the entry stays valid with only the new bit.
     - fixed in the RTL. ``test=late_review``, ``test=counterexample``, model
       run ``pipeline_migration_frees_merged``
   * - 5
     - On one sub-bank with a 16-entry buffer, page P's 64 segments are stored,
       P is displaced into the summary by 16 other pages, and its 64 segments
       are stored again. With 80 dirty segments the release may take 120
       cycles, but the first pass emits P and 15 pages (79 requests) and the
       walker emits P again and the displaced page (65), so 144 requests
       leave. Sixteen such pages add 1,024 cycles. A page held in one
       sub-bank's buffer and another's summary can also be requested twice.
       Tests on fresh pages pass.
     - serious
     - Each buffer entry keeps the map that the first pass sent from it, and
       a flag that holds until the next walk starts or the entry is freed or
       reallocated. Victim-buffer entries keep theirs until the next push. A
       walker record leaves out what the pass sent for the same page, and a
       way with nothing left makes no record. A row forwarded from the write
       one cycle ahead is sent whole. In the case above the walker sends only
       the displaced page, so 80 requests leave. A page of two sub-banks is
       requested once for each, as D counts it.
     - fixed in the RTL. ``test=late_review`` holds the release to D + 40
       cycles and requests, checks that every dirty pair is requested once
       (``duplicate_release_overhead_cycles`` 10, was 74), and covers stores
       to a sent page during the walk, its reallocation, a second release at
       once, range, migration, a forwarded row and a page that waits in the
       victim buffer. Model run ``pipeline_sent_kept_on_allocate``.

Protocol models
===============

The two protocol models were run after the second review, with every fix of
both reviews in. They found two more hazards, which the specification's rules
now prevent. Each model run named below takes the fix out and must then fail.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Pages A and B share set 0. A range walk of B reads set 0, emits B and
       must write back the row that keeps A. While that write-back waits for
       the port behind record back-pressure, an update merges segment 1 of A
       into set 0 and writes its row. The older walker row then lands over it,
       and segment 1 is lost for every later release.
     - serious
     - The older row must never land after the newer one. In the RTL a write
       takes the port three cycles after its read and never waits, because a
       due write goes before any read, and a changed row is forwarded to an
       operation of the same set one or two cycles behind.
     - ``test=counterexample`` (older walker write-back), model run
       ``pipeline_walker_write_after_update``
   * - 2
     - A store to page P waits in an input register when a walk begins, and P
       is in a buffer entry. If the waiting store may merge before its own
       emission, it can merge into P's entry in the cycle in which the pass
       emits that entry. The new bit stays in the entry, the store no longer
       waits, and the walk sends neither.
     - serious
     - A store that waits in an input register when the walk begins neither
       merges nor allocates until the pass has emitted it. A head that hits
       in the command's first cycle merges then, and its entry is flagged for
       the pass.
     - ``test=counterexample`` (waiting store merging into an entry as it is
       emitted), model run ``pipeline_waiting_store_merges``

Review of the sent maps
=======================

The fix of the second review's case 5 changes the release ordering, so it was
reviewed again in the same way, from the requirements and the specification
alone. The bench runs named below were added for these findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Page P is stored in all 64 segments, displaced into a full summary set
       X, and stored again in all 64 segments. A store to a new page of set X
       then displaces a buffer entry of set X, whose update displaces P's way,
       and P leaves as an early flush of 64 segments. The first pass of the
       next scope release sends P's buffer entry again, because only walker
       records leave out what the pass sent. 64 segments are requested twice
       and the release exceeds D + 40 by up to 34 cycles. The same holds when
       the flush happens long before the release: D then no longer counts P,
       but the pass still sends its 64 segments.
     - serious
     - A displaced way whose page is buffered folds into the buffered entry
       and makes no record (Displaced ways of buffered pages). The rule had
       its own review, below.
     - ``test=late_review`` measures it as
       ``flush_release_overhead_cycles``, 74 cycles before the fold and 10
       after it, with the flush close to the release and long before it.
   * - 2
     - A store that still waits in an input register when a walk starts is
       emitted by the pass and then allocates the entry that the pointer
       names, which clears that entry's flag for page P. The walker then
       sends P's summary way whole.
     - minor
     - None needed under the bound's conditions: with credit and an empty
       queue the victim buffer drains before the walk, so no store waits in
       an input register at the walk's first cycle. With stores accepted
       after the release, the duplicates are outside the bound.
     - ``test=late_review`` (stream of new pages up to the release; prints
       a figure only if the duplication appears)
   * - 3
     - Victim entry 0 holds (P, s) at the walk's first cycle and is emitted.
       A new store to (P, s) allocates, fifteen new pages follow, and the
       sixteenth pushes (P, s) out again into a victim entry. If the walker
       trimmed s with entry 0's old flag, the new store would be lost for the
       next release.
     - serious if reachable
     - Already handled: every push clears both victim entries' flags, so the
       walker sends P's way whole.
     - ``test=late_review`` (the scoreboard checks the next release)
   * - 4
     - The specification does not say that the set match, the page, the sent
       map and the flag pass from the register stage to the merge stage
       together. A build that reads the entry again in the merge stage could
       trim with the map of a page reallocated in between.
     - minor
     - The RTL registers them together, and the specification now says so
       (Release ordering, after point 8).
     - specification
   * - 5
     - A migration sets an entry's flag at emission and frees the entry in the
       same cycle; the victim flags are not said to clear when the next walk
       starts.
     - minor
     - Both are harmless as built. A migration leaves the flag of an entry
       that it frees clear, and every push clears the victim flags. The
       specification now says so (Release ordering, after point 8).
     - specification

Review of the fold
==================

The fold of displaced ways changes the release ordering, so the proposed rule
was reviewed before the RTL, from the requirements and the specification's
partition and release-ordering sections alone. The reviewer worked cases
through stores merging in the fold's cycle, second displacements, the cycles
around a walk's start, range walks and migrations, the sent maps, the pointer's
entry, the issued victim, resets and stamps, and reported five faults.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Page Q (set 45, tag T) is in summary set 45 and in buffer entry 5, which
       the pointer names. An update of set 45 is in its register stage, where
       its set matches entry 5. In that cycle a store to X (set 46, the same
       tag T) reallocates entry 5 and pushes Q to the victim buffer. In the
       merge stage the update displaces Q's way, whose tag still matches
       entry 5, and Q's bits fold into X. Q's segments are never requested.
     - serious
     - The register stage compares the update's set with the set that each
       entry holds from the next cycle on, so the match follows the
       reallocation, and the pushed victim is compared with Q.
     - ``test=late_review`` (fold across a reallocation of the same tag)
   * - 2
     - Stores during scope release R1, after its pass, fill Q's way with the
       new stamp and reopen Q in the buffer. An update then displaces Q's way
       after the pass, which the proposed rule sent whole as an early flush,
       and R2's pass sends Q's entry again.
     - moderate
     - A way that the walk does not owe (a scope walk's newly stamped way, or
       a page outside a range walk) folds at any time. Only an owed way is
       limited to entries that the pass will still emit.
     - ``test=late_review`` (displacement after the pass, then a second
       release)
   * - 3
     - Stores during a walk reallocate an entry that the pass emitted. Its
       sent flag clears, so a walker record or early flush of its page later
       in the same walk is sent whole, and segments are requested twice by
       that release.
     - moderate
     - None. It needs stores accepted during the release, which the scope
       release's bound excludes, and the duplicate requests are never wrong.
     - not covered, outside the bound's conditions
   * - 4
     - One-cycle windows still sent a buffered page's way whole: the proposed
       rule kept the pointer's entry out of a fold whenever its map was
       empty, and an entry allocated in the register-stage cycle was not
       compared.
     - minor
     - The pointer needs no exception: an entry that a store reallocates in
       the fold's decision cycle pushes its victim, which takes the fold, and
       an entry reallocated without a victim cannot hold a displaced way's
       page (specification, Displaced ways of buffered pages). The head store
       waits in the cycle in which the fold is written. The second window
       closes with the fix of finding 1.
     - ``test=late_review`` (stores racing the fold)
   * - 5
     - Wording: "between walks" left the time after reset open; the rule that
       a forwarded row is sent whole can never apply to an update; a fold
       into a flagged, not yet emitted entry can only happen in the cycle
       after the first; the scope release bound still named the known miss.
     - minor
     - The specification now says "from reset on", states why a forwarded
       row never has a way displaced (only a walker visit can be one cycle
       ahead, and a visit that changes a row empties a way), states the one
       cycle, and drops the known miss.
     - specification

