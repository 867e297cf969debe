g12: a placement guide for the coalescing buffer and the store input
=====================================================================

C0's worst partition path in release 1.2 ran from ``u_buffer.g_entry[0].page_q[1]`` to
``u_store_input.head_segment_q[3]`` (run r3). The partition picture shows why it is long: the coalescing
buffer stands in two regions with the record FIFO between them, and the store input's page and control
registers sit far from the store pins on the south edge. Run g12 asked whether a placement guide that keeps
the buffer and the store input together beside the store pins shortens that path, judged at placement.

The runs rebuilt the partition of commit 444e828 (release 1.2, no spare cells) through detailed placement
at four threads, and timed each placed database with ideal clocks and placement parasitics at A0 (the
stage's own report) and against the C0 constraints. A global route of each placed database without a clock
tree, with the flow's layers and adjustment, judged congestion.

Where the path runs
-------------------

Without a guide, the buffer's 2,048 segment-map registers fill the south band and the channel between the
SRAMs (y 0 to 60 um), while its 464 page registers and its valid, pending, allocation and pointer
registers stand in the north at y 80 to 130 um. The store input's page and control registers are in the
north too (y 80 to 125 um), and only its 12 segment registers are in the south. The path starts in the
buffer's north group at (29.7, 126.5) um, runs east and south, and a repair buffer at (41.3, 90.6) um
drives a net of fanout 10 and 81 um down to the end register at (44.2, 30.1) um: 110.8 um from start to
end. In this rebuild the path had +96.0 ps at C0 after placement; the worst path was
``u_store_input.head_page_q[1]`` to ``head_pending_q`` at -39.1 ps, and 835 of the 851 failing endpoints
were record FIFO entries.

Guides
------

Each guide is an inclusive region (``odb::dbRegion_create`` with a group of the members) set before global
placement. Only registers and clock gates carry their unit's name, so the logic between them could not be
put in the group.

* v1: every ``u_buffer`` and ``u_store_input`` instance (2,688 cells, 976.9 um2) in the band below the
  SRAMs and the channel between them, sized to the placement density, kept through detailed placement.
* v2: the same, with the region removed after global placement, because the legaliser takes a region as a
  fence and moved cells up to 41.4 um in v1.
* v3: only the store input and the buffer's page, valid, pending, allocation and pointer registers and
  clock gates (624 cells) in a full-width strip along the south edge, removed after global placement.

=================================  =================  =================  ==================  =================
figure                             no guide           v1                 v2                  v3
=================================  =================  =================  ==================  =================
A0 placed WNS / TNS / hold (ps)    +93.4 / 0 / +18.8  +97.9 / 0 / +20.8  +104.8 / 0 / +20.9  +79.5 / 0 / +19.1
A0 after first legalisation (ps)   -3.2               -123.2             -42.8               -54.0
C0 placed WNS (ps)                 -39.1              -34.6              -27.7               -41.2
C0 placed TNS (ns)                 -20.1              -16.0              -10.0               -23.4
C0 failing endpoints               851                841                832                 880
C0 at global placement, WNS (ps)   -130.0             -282.2             -282.2              -218.1
the path at C0, placed (ps)        +96.0              +122.1             +102.2              +109.1
the path, start to end (um)        110.8              17.3               17.2                33.2
global placement wire length (um)  210,075            330,243            330,243             228,382
global route overflow              0                  not run            93,966              0
cell area after repair (um2)       4,229.0            4,326.7            4,356.7             4,283.6
=================================  =================  =================  ==================  =================

Result
------

The full guide shortens the path from 110.8 to 17 um, but the compare gates between the page registers
and the store input find no room in the region and go to the channel, so the path still runs 115 um along
its pins. The placement's wire length rises by 57%, and global routing overflows by 93,966 tracks
(``GRT-9012``: 41% of the die over capacity, up to 396% at the bitmap SRAM's corner). The placed slack of
v1 and v2 is better only because repair added about 700 more buffers and 2 to 3% of area. The smaller
guide v3 routes, but loses 14 ps at A0 and 2 ps of C0's worst slack and adds 29 failing C0 endpoints.
Neither guide is kept: the path is set by the fanout of the page compares, which spans the buffer, more
than by the distance to the store pins. Release 1.3 places the base again without a guide.

Not run: the clock tree, detailed routing and sign-off of the guided placements. Placed figures moved by
10 to 20 ps between runs that differed only after global placement (v1 and v2), so smaller differences are
not a placement result.
