=================================
PARAGONITE-L2RE integration notes
=================================

``l2re_top`` is the dirty-summary release engine of one L2 slice and sits
beside the slice's tag pipeline. It takes the four sub-banks' stores, release
commands from the slice's control, and register frames on the chip's control
ring. It sends writeback requests to the tag pipeline over a credit link and
completions back to the slice's control. The top holds its own logic and two
SRAMs, and the four sub-bank partitions ``u_part0`` to ``u_part3``, which are
one hardened block, ``l2re_part``, placed four times. The block is built in
ASAP7 and is delivered in three revisions, A0 at 960 MHz, B0 at 1.0 GHz and
the speed grade C0 at 1.1 GHz. The ports are described in the interface
specification. Where this guide gives one figure, it holds for A0 and B0;
C0's own figures are in its section below, and the rest holds for C0 too.

Revisions A0 and B0
===================

The two revisions differ only in the period of the main clock in func mode and
in the cells that the timing ECO of B0 changed. You connect and tie them in
the same way.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - A0
     - B0
   * - ``clk`` in func mode
     - 1041.6 ps (960 MHz)
     - 1000 ps (1.0 GHz)
   * - database
     - the A0 flow to GDS (``make all``)
     - the routed A0 database after the timing ECO, run e5 (``make b0``)
   * - sign-off configurations
     - ``signoff/l2re_part.toml``, ``signoff/l2re_top.toml``
     - ``signoff/l2re_part_b0.toml``, ``signoff/l2re_top_b0.toml``
   * - setup slack at SS, partition and top
     - +55.9 ps, +100.8 ps
     - +43.4 ps, +80.0 ps
   * - hold slack, worst corner, partition and top
     - +10.3 ps, +10.5 ps
     - +10.3 ps, +10.5 ps

The slacks are those of the sign-off report of each configuration, which
gives SIGNOFF PASS at every level, in the release run r2 of release 1.1.

The ECO, run e5, worked on the routed A0 databases. The partition's round was
made once and serves all four placements, and the top's round followed with
the B0 views of the partition. The A0 layout keeps 50 ps of setup slack in
hand for B0, so at 1000 ps the partition started at +28.8 ps and the top at
+74.3 ps in the flow's timing, and neither round changed a cell. The count is
made against the final A0 DEF of the level with fill, taps and decaps left
out, and counts every resized, added, moved and removed instance, a resized
cell that legalisation moved under both, as the frozen check of the sign-off
does.

=============  ==========  =====  =======  =======  =====  =======  =====
level          A0 cells    added  removed  resized  moved  changed  share
=============  ==========  =====  =======  =======  =====  =======  =====
``l2re_part``  34,799      0      0        0        0      0        0%
``l2re_top``   17,273      0      0        0        0      0        0%
=============  ==========  =====  =======  =======  =====  =======  =====

The limit is 4% of a level's cells. No cell of either level is SLVT in either
revision. The figures come from ``build/l2re_part_b0/reports/eco_changes.txt``
and ``build/l2re_top_b0/reports/eco_changes.txt`` and from the count's log
beside them, and the frozen check of both B0 sign-off reports counts no added,
removed, resized or moved cell and no rerouted net either. In release 1.0 the
partition's round resized 206 cells, of which legalisation moved 66, and moved
2 more, 208 instances in all; the frozen check then gave 68 moved cells, which
the count now matches.

Everything else is the same in both revisions. The die areas and the
``PINS`` sections of the final DEFs of A0 and B0 are identical at both levels,
and so is the partition's abstract LEF. The frozen check of each B0 sign-off
report finds no change in the logic, the pins, the outline or the clock tree
against the routed A0 database, and its equivalence check, with ``scan_en``
at 0, proves every register and every output but ``scan_out`` equal to the
synthesised netlist. The supply nets and the places of the SRAMs and the
partitions are identical in the final DEFs of both revisions, and the B0 top
is judged with the supply feed points of A0. The final netlists of both
revisions hold the same scan flops and lock-up latches, and the scan shift
check finds the same chain lengths in both.

Revision C0
===========

C0 differs from B0 in the period of the main clock in func mode (909.0909 ps,
1.1 GHz; scan shift and the ring clock as before) and in the cells that its
timing ECO rounds changed on the routed B0 databases (run e7, ``make c0``):
cells swapped to SLVT and a few sized, nothing added, moved or removed. You
connect and tie it as A0 and B0; the outline, pins, SRAMs, power grid and
clock trees are B0's.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - C0
   * - ``clk`` in func mode
     - 909.0909 ps (1/1.1 GHz)
   * - database
     - the routed B0 databases after the C0 rounds, run e7 (``make c0``)
   * - sign-off configurations
     - ``signoff/l2re_part_c0.toml``, ``signoff/l2re_top_c0.toml``
   * - setup slack at SS, partition and top
     - +12.3 ps, +14.9 ps
   * - hold slack, worst corner, partition and top
     - +8.7 ps, +10.5 ps
   * - SLVT share, partition and top
     - 3.5% (1,209 cells), 0.6% (100 cells)
   * - static drop, worst rail, partition and top
     - 0.336% (2.35 mV), 0.954% (6.68 mV), together 1.29% of the 3%
   * - power at the workload, typical corner
     - 19.46 mW a partition, 96.40 mW for the block

The figures are those of the sign-off report of each C0 configuration, which
gives SIGNOFF PASS at both levels, in the release run r3 of release 1.2.

=============  ========  =====  ==========  =======  =====  =======  =====  =====
level          round     start  swaps       sizes    added  moved    all    share
=============  ========  =====  ==========  =======  =====  =======  =====  =====
``l2re_part``  1         B0     1,162       92       0      0        1,254  3.60%
``l2re_part``  2         1      40          0        0      0        40     0.11%
``l2re_part``  1 and 2   B0     1,202       92       0      0        1,294  3.72%
``l2re_top``   1         B0     100         0        0      0        100    0.58%
=============  ========  =====  ==========  =======  =====  =======  =====  =====

The shares are of the B0 level's 34,799 and 17,273 cells; the limit is 4% for
all rounds together. The frozen check of both C0 sign-off reports counts the
same 1,294 and 100 resized cells, and no added, removed or moved one. The
partition's rounds were made once and serve all four placements; the top's
round read the partition's C0 views. The counts come from
``build/LEVEL_c0/reports/eco_changes*.txt``, in the hand-off under ``eco/``.

What differs in the views:

- The final netlists, DEFs and streams of both levels hold SLVT cells (names
  ending in ``_SL``). A flow that reads them needs the kit's SLVT LEF, Liberty
  and GDS beside the RVT and LVT ones; ``eco/c0.mk`` lists the files, and the
  C0 stream already holds their layouts.
- The partition's abstract LEF has B0's outline, pins and metal obstructions,
  and adds obstructions on the SLVT implant layers (``SLVTN``, ``SLVTP``) over
  the whole outline. Its Liberty views at the three corners are written from
  the C0 database and its extracted wires, one corner a session, as for A0
  and B0.
- The written constraints of func mode have ``clk`` at 909.0909 ps and the port
  delays at the same shares of that period (see Port budgets). Shift mode is
  unchanged.
- The hand-off holds each round's changed-instance report, all rounds against
  B0, and the profile of B0 against the C0 constraints that planned them.

Outline and pins
================

Both levels are rectangles. The sizes are the ``DIEAREA`` of the final DEFs,
whose unit is 1/1000 um.

=============  ===================  ===================  =============
level          die (um)             core (um)            die area
=============  ===================  ===================  =============
``l2re_top``   307.152 x 207.000    304.992 x 204.660    63,580.5 um2
``l2re_part``  72.160 x 150.160     69.984 x 147.960     10,835.5 um2
=============  ===================  ===================  =============

The core sizes are from the sign-off report of each level. The four
partitions stand in a row along the south edge of the top, all in orientation
``N``, with 5.168 um channels between them (final top DEF).

=============  ===========================
instance       origin in the top (um)
=============  ===========================
``u_part0``    (1.296, 4.320)
``u_part1``    (78.624, 4.320)
``u_part2``    (155.952, 4.320)
``u_part3``    (233.280, 4.320)
=============  ===========================

Pins of the top
---------------

The top has 410 signal pins and the two supplies. Every signal pin is a small
rectangle on the die edge, M5 on the north and south edges and M4 on the east
edge. There are no pins on the west edge. The positions
below are pin centres along the edge, from the final DEF of A0, which B0
shares.

.. list-table::
   :header-rows: 1
   :widths: 14 8 46 12 20

   * - edge
     - layer
     - pins
     - count
     - position (um)
   * - north
     - M5
     - ``scan_in[8:0]``
     - 9
     - x 2.03 to 3.76
   * - north
     - M5
     - ``wb_valid``, ``wb_seg[34:0]``, ``wb_banks[3:0]``, ``wb_epoch[1:0]``
     - 42
     - x 134.51 to 164.94
   * - north
     - M5
     - ``clk``, ``rst_n``, ``scan_en``
     - 3
     - x 157.16 to 158.89
   * - north
     - M5
     - ``cmp_valid``, ``cmp_tag[3:0]``, ``cmp_ready``
     - 6
     - x 196.04 to 199.60
   * - north
     - M5
     - ``rel_valid``, ``rel_op[1:0]``, ``rel_first[28:0]``,
       ``rel_last[28:0]``, ``rel_tag[3:0]``, ``rel_ready``
     - 66
     - x 199.79 to 215.92
   * - north
     - M5
     - ``wb_done_epoch[1:0]``, ``wb_done``, ``wb_link_up``, ``wb_credit``
     - 5
     - x 197.96 to 227.92
   * - north
     - M5
     - ``scan_out[8:0]``
     - 9
     - x 234.54 to 235.31
   * - south
     - M5
     - ``st0_valid``, ``st0_addr[39:0]``, ``st0_ready``
     - 42
     - x 2.08 to 70.81
   * - south
     - M5
     - ``st1_valid``, ``st1_addr[39:0]``, ``st1_ready``
     - 42
     - x 79.40 to 148.14
   * - south
     - M5
     - ``st2_valid``, ``st2_addr[39:0]``, ``st2_ready``
     - 42
     - x 156.73 to 225.47
   * - south
     - M5
     - ``st3_valid``, ``st3_addr[39:0]``, ``st3_ready``
     - 42
     - x 234.06 to 302.80
   * - east
     - M4
     - ``ring_out_valid``, ``ring_out_data[47:0]``, ``ring_out_ready``
     - 50
     - y 150.44 to 155.53
   * - east
     - M4
     - ``ring_rst_n``, ``ring_clk``
     - 2
     - y 155.63 and 159.08
   * - east
     - M4
     - ``ring_in_valid``, ``ring_in_data[47:0]``, ``ring_in_ready``
     - 50
     - y 155.05 to 160.14
   * - grid
     - M7
     - ``VDD``, ``VSS``
     - 2
     - straps across the die (see Power)

The bits of a bus are not in order along the edge, and some groups
interleave, so take each pin's place from the LEF of the hand-off. The pins of
store port N lie directly under the store pins of partition N. The
north edge holds 140 pins, the south edge 168 and the east edge 102.

Pins of the partition
---------------------

You place the partition only through the top, but its views are in the
hand-off. Its store port is on the south edge and every other signal pin on
the north edge, all on M5. Its supplies are 28 ``VDD`` and 28 ``VSS`` pin
shapes on its M6 straps, which the top's M7 straps meet.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - pins
     - edge
     - count
     - position (um)
   * - ``st_valid``, ``st_addr[39:0]``, ``st_ready``
     - south
     - 42
     - x 0.78 to 69.52
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - 100
     - x 2.70 to 19.69
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``node_id[1:0]``
     - north
     - 6
     - x 2.12 to 30.64
   * - ``rec_valid``, ``rec_marker``, ``rec_page[28:0]``, ``rec_map[63:0]``,
       ``rec_credit``
     - north
     - 96
     - x 20.84 to 40.43
   * - ``cmd_valid``, ``cmd_op[1:0]``, ``cmd_first[28:0]``,
       ``cmd_last[28:0]``, ``cmd_ready``
     - north
     - 62
     - x 33.61 to 63.37
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - north
     - 19
     - x 0.78 to 44.94

The positions come from the final DEF of the partition, A0 and B0 alike.

Clocks
======

Connect ``clk`` to the slice clock and ``ring_clk`` to the control ring's
200 MHz clock. The two are asynchronous, and the block assumes no phase
relation between them. The ring ports are timed against ``ring_clk`` and every
other functional port against ``clk``. If your ring clock is made by dividing
a faster clock, bring the divided clock itself to ``ring_clk`` and time the
ring ports against it.

===============  ============  ============  ============  ============
clock            func, A0      func, B0      func, C0      shift
===============  ============  ============  ============  ============
``clk``          1041.6 ps     1000 ps       909.0909 ps   5 ns
``ring_clk``     5 ns          5 ns          5 ns          5 ns
===============  ============  ============  ============  ============

In func mode ``scan_en`` is 0. In shift mode ``scan_en`` is held at 1 and
both clocks run at 200 MHz. Both clocks carry 30 ps of setup and 8 ps of hold
uncertainty in both modes, and every cell and net is derated by 5%, early and
late. The periods come from the constraints, ``flow/sdc/l2re_top.sdc`` and
``flow/sdc/l2re_part.sdc``, and from the clock tables of the sign-off
configurations.

Each level builds its own clock trees, and the top's ``clk`` tree also drives
the four partitions' clock pins. The mean arrival of each clock at the top's
own registers, which is the insertion delay that you balance against, is
given in the sign-off reports.

=================  =========  =========  =========
mean arrival       SS         TT         FF
=================  =========  =========  =========
``clk``, A0        451.4 ps   313.1 ps   235.4 ps
``clk``, B0        451.4 ps   313.0 ps   235.4 ps
``ring_clk``       274.7 ps   197.8 ps   153.4 ps
=================  =========  =========  =========

For ``ring_clk`` in B0 the typical figure is 197.7 ps. Inside a partition,
whose tree starts at its own clock pin, ``clk`` arrives at 289.3 ps at SS and
``ring_clk`` at 70.2 ps (sign-off report of ``l2re_part``). The timing views
count each clock's insertion delay into their arcs.

Port budgets
============

The port budgets are the share of the period that the block leaves to your
logic outside it. They are written as input and output delays, which count
from the mean arrival of the port's clock at the level's registers, not from
the clock pin. An input must therefore arrive at the port no later than its
share of the period after the clock edge reaches the block's registers, and
an output is captured by your register with its share of the period before
the next edge. The block's own paths take the rest, less the 30 ps of setup
uncertainty. The minimum delays are 0, so the block's outputs change no
earlier than the clock edge at its registers, and your inputs must not change
before it either.

.. list-table::
   :header-rows: 1
   :widths: 32 10 10 12 12 12 12

   * - ports
     - clock
     - share
     - func, A0
     - func, B0
     - func, C0
     - shift
   * - ``stN_valid``, ``stN_addr``, ``stN_ready``
     - ``clk``
     - 40%
     - 416.6 ps
     - 400.0 ps
     - 363.6 ps
     - 2,000 ps
   * - ``rel_*``, ``cmp_*``
     - ``clk``
     - 50%
     - 520.8 ps
     - 500.0 ps
     - 454.6 ps
     - 2,500 ps
   * - ``wb_*``
     - ``clk``
     - 45%
     - 468.7 ps
     - 450.0 ps
     - 409.1 ps
     - 2,250 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 50%
     - 2,500 ps
     - 2,500 ps
     - 2,500 ps
     - 2,500 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 10% func, 30% shift
     - 104.2 ps
     - 100.0 ps
     - 90.9 ps
     - 1,500 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 10% func, 30% shift
     - 500 ps
     - 500 ps
     - 500 ps
     - 1,500 ps

The shares are those of the constraints and of the port tables of the sign-off
configurations. In func mode the scan ports carry no data and are kept
constrained only. The reset inputs are the exception to the mean arrival.
``rst_n`` and ``ring_rst_n`` have an input delay of 50% of their clock counted
from the clock source, a bound of one period from the port to the reset
synchronisers, and no hold check, because they are asserted asynchronously.

The timer finds the mean arrival only once the clock tree is built. In the
constraints that it writes, every port delay therefore names a reference pin,
the clock pin of the register that lies nearest the mean at every corner.
These pins are internal, so the written constraints read only against the
netlist of their level.

=============  ========  ======================================================
level          clock     reference pin
=============  ========  ======================================================
top, A0        clk       ``u_record_input3.queue[0][81]$_SDFFE_PP0P_/CLK``
top, B0        clk       ``u_record_input3.queue[0][27]$_SDFFE_PP0P_/CLK``
top            ring_clk  ``u_ring_node.frame[46]$_SDFFE_PP0P_/CLK``
partition, A0  clk       ``u_record_fifo.entry_q[6][61]$_DFFE_PP_/CLK``
partition, B0  clk       ``u_record_fifo.entry_q[3][17]$_DFFE_PP_/CLK``
partition      ring_clk  ``u_ring_node.frame[40]$_DFFE_PP_/CLK``
=============  ========  ======================================================

These are the pins in the constraints as read by the sign-off timer, in the
sign-off report folder of each configuration, and they are the same in func
and shift mode. Every register on a port path lies within 5% of the period of
the mean. At SS the widest is 14.8 ps off at the top and 22.4 ps (A0) or
22.6 ps (B0) in the partition, against 52.1 ps in A0 and 50 ps in B0 (clock
check of the sign-off reports). The partition's own budgets are derived from
the top's in the specification, section Port budgets.

Power
=====

The supplies ``VDD`` and ``VSS`` enter the block only on the top's M7 straps.
The straps run from the south edge to the north edge over the whole die, the
partitions included, and meet the partitions' M6 supply pins and the top's
own M6 straps. The block routes on M1 to M7 and has nothing above M7.

==========================  ==============================================
item                        value
==========================  ==============================================
strap layer and direction   M7, north to south
strap width                 0.544 um
pitch of each net           10.8 um
``VSS`` straps              29, at x = 3.080 + 10.8 k um (k = 0 to 28)
``VDD`` straps              28, at x = 3.752 + 10.8 k um (k = 0 to 27)
short pair                  ``VDD`` at x = 75.728 um and ``VSS`` at
                            x = 76.432 um, in the channel between
                            ``u_part0`` and ``u_part1``, up to y = 158.7 um
feed lines                  your M8, every 21.6 um from y = 10.8 um to
                            y = 205.2 um (ten lines)
feed points                 287 for ``VDD``, 297 for ``VSS``
==========================  ==============================================

The strap settings are those of the top's layout settings
(``flow/l2re_top.tcl``), and the positions and points those of the final top
DEF and of ``signoff/l2re_top.power.toml``. ``make power-l2re_top`` finds the
points on the final top database and writes them to
``build/l2re_top/final/power_sources.toml``. The file in ``signoff/`` is a
copy of it, which the sign-off of both revisions reads.

The drop analysis feeds each strap where an M8 line of your grid crosses it,
every 21.6 um. Each full-height strap is fed at ten points, and the short pair
at seven. Connect your M8 grid to every one of these crossings. If your M8
lines lie elsewhere, the figures below do not hold. Set ``chip_strap_pitch``
and ``chip_strap_offset`` in the top's layout settings to your grid, run
``make power-l2re_top``, copy the new points into
``signoff/l2re_top.power.toml`` and run the top's sign-off again.

The static drop limit of 3% per rail is shared between the block's two
levels, because their drops add. A partition's drop is counted from its M6
pins and the top's from the feed points to its own cells and to the
partitions' pins. The analysis holds every feed point at the ideal supply.

=============  ======================  ======================  ======================  ======================
level          limit                   A0                      B0                      C0
=============  ======================  ======================  ======================  ======================
``l2re_part``  1.8% (12.6 mV)          0.315% (2.21 mV)        0.321% (2.25 mV)        0.336% (2.35 mV)
``l2re_top``   1.2% (8.4 mV)           0.838% (5.87 mV)        0.872% (6.10 mV)        0.954% (6.68 mV)
together       3.0%                    1.15%                   1.19%                   1.29%
=============  ======================  ======================  ======================  ======================

The limits are ``ir_drop_pct`` of ``signoff/l2re_part.limits.toml`` and
``signoff/l2re_top.limits.toml`` (the B0 configurations repeat them), in mV at
the typical supply of 0.7 V. The drops are the worst rail of the ``ir`` check
in the sign-off report of each level and revision of run r2, and of run r3
for C0 (``VSS`` at both levels), at the tag SRAM of the partition and at a clock leaf buffer beside
the queue SRAMs of the top. They are estimates, because the SRAMs'
power rests on a typical view (see SRAMs).

The limits give the whole 3% to the block, so none of it is left to the chip.
The drop in your grid up to the feed points comes on top of the block's drop
and belongs to your own budget. The block uses about 1.2% of its 3% today, but
only the limits are signed off, so plan on the full 3%. The sign-off reports
give the block's power as 89.1 mW in A0 and 91.2 mW in B0 at the typical
corner with the testbench's workload, each partition counted with its own
18.0 mW (A0) or 18.4 mW (B0). These too are estimates.

SRAMs
=====

The block has ten SRAMs, all macros of the ASAP7 kit, which the project
reaches through its own wrappers (``sram_256x64``, ``sram_256x128``).

.. list-table::
   :header-rows: 1
   :widths: 20 16 44 10

   * - kit macro
     - size (um)
     - instances
     - count
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``u_queue.u_queue_high.u_macro`` (mirrored, ``FN``) and
       ``u_queue.u_queue_low.u_macro`` (``N``) of the top's writeback queue,
       and ``u_tag_sram.u_macro`` (``N``) of the summary tags in each
       partition
     - 2 + 4
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``u_bitmap_sram.u_macro`` (mirrored, ``FN``) of the summary bitmaps
       in each partition
     - 4

The sizes come from the kit's LEF and the instances and orientations from the
final DEFs. No SRAM is rotated, because their pins are on M4.

For simulation use the project's behavioural models,
``rtl/models/fakeram_256x64.sv`` and ``rtl/models/fakeram_256x128.sv``. A write
replaces the row, a read gives the row after the clock edge that takes the
address, and ``rd_out`` is unknown after a write cycle, after a cycle without
``ce_in``, and for a row never written. The sign-off configurations name them as the macros' models.
Do not use the kit's behavioural model, which ORs each write into the row.

The kit gives these macros a Liberty view at the typical corner only
(0.7 V, 25 C), with a flat 218 ps from clock to output, 50 ps of setup and
50 ps of hold. It has no layout for them. These results rest on that view and
are estimates:

* Slow and fast timing of every path into or out of an SRAM. The constraints
  derate the SRAM cells by 10% (``set_timing_derate -early 0.90`` and
  ``-late 1.10`` on ``*/fakeram*``) in place of corner views, against 5% on
  every other cell and net.
* Hold at the SRAM pins, checked at the fast corner against the typical
  50 ps, and the SRAMs' minimum period.
* The power of the SRAMs and therefore the static drop. Each SRAM counts with
  what its Liberty gives at the workload's activity (about 2.7 mW in A0) plus
  ``macro_mw`` of the limits, 5 mW for each ``fakeram_256x128`` and 3 mW for
  each ``fakeram_256x64``. In the partition the SRAMs take 13.4 mW of its
  18.0 mW in A0 and 13.6 of 18.4 mW in B0 (sign-off report of each
  configuration), and the worst drops of both levels lie at SRAMs.
* Layout. The SRAMs are empty cells in the block's GDS, and DRC and the
  connectivity check took them as their LEF pins.

When you place real SRAMs of this size, check their pins against the kit's
LEF, and time, analyse for power and drop, and check the layout again with
their own views.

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
``ring_clk``, ``ring_rst_n``        may be left idle, at either level, if the
                                    ring is not connected
==================================  ===========================================

``wb_credit`` and ``wb_done`` must come from the tag pipeline. If they are tied
to 0, no request ever leaves and no release with dirty data completes.
``scan_out`` is driven by the last flop of each chain in every mode, so leave
it open or ignore it outside shift mode.

Reset
=====

Each clock domain has its own reset, ``rst_n`` for ``clk`` and ``ring_rst_n``
for ``ring_clk``, active low. You can assert either one asynchronously and
release it at any time, because each level synchronises both resets with its
own two-flop synchroniser. Hold a reset for at least four cycles of its clock
with that clock running (the specification, section Reset). Outputs take their
reset values at the first clock edge after the reset is asserted. When a reset input rises, each level leaves
reset at the second or third rising edge of its clock, and its registered
outputs leave their reset values at the next edge. The four partitions and the
top can differ by one edge, so the store ports may open one cycle apart.

Main reset alone
----------------

A main reset clears everything that the engine knows: the dirty bits in the
buffers, the set-dirty vector (and so the summary), the records, the queue,
the outstanding releases, the credits and all registers. A release that was
outstanding never completes. Reset the slice's dirty state with the engine, or
treat everything stored before the reset as dirty by other means.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - port
     - during
     - after
   * - ``stN_ready``
     - 0
     - 1 from the first edge after partition N leaves reset, the third or
       fourth rising edge after ``rst_n`` rises
   * - ``stN_valid``, ``stN_addr``
     - ignored
     - a store offered in the first cycle of ``stN_ready`` is taken
   * - ``rel_ready``
     - 0
     - rises with ``wb_link_up``
   * - ``rel_valid`` and the command
     - ignored
     - a release offered then is taken
   * - ``cmp_valid``, ``cmp_tag``
     - 0, a completion not taken is lost
     - only releases accepted after the reset complete
   * - ``cmp_ready``
     - ignored
     -
   * - ``wb_valid``, ``wb_seg``, ``wb_banks``, ``wb_epoch``
     - 0
     - 0 until the first request, which needs a credit
   * - ``wb_link_up``
     - 0
     - 1 from the third rising edge after ``rst_n`` rises (the fourth if
       ``rst_n`` rises too close to an edge)
   * - ``wb_credit``, ``wb_done``, ``wb_done_epoch``
     - ignored
     - counted while ``wb_link_up`` is 1
   * - ring ports
     - run on
     - unchanged

The values are those of the reset branches of the RTL (``rtl/top`` and the
partition's store input). The four-state reset simulation of the own checks
finds no control output unknown after both resets, on the final netlists of
both revisions.

The ring domain is not reset. While the main domain is in reset, and for
64 ``clk`` cycles after, a frame addressed to any node comes back served with
the error flag and nothing done. A frame being served when the main reset is
asserted or released comes back either served normally or with the error flag,
never half done, and the effect of a write served just before the reset is
lost with it.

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

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - port
     - during
     - after
   * - ``ring_in_ready``
     - 0, at once, because it is decoded from the synchronised reset, whose
       clear is asynchronous
     - 1 three ring cycles after the top's ring domain leaves reset, from the
       fifth rising ``ring_clk`` edge after ``ring_rst_n`` rises (the sixth if
       it rises too close to an edge). A frame offered then is taken.
   * - ``ring_in_valid``, ``ring_in_data``
     - ignored
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - 0
     - only frames taken after the reset leave
   * - ``ring_out_ready``
     - ignored
     -
   * - every ``clk`` port
     - runs on
     - unchanged

The values are those of the ring node's reset and settling count in the RTL
(``rtl/common/l2re_ring_node.sv``). ``ring_out_*`` come from the ring node of
``u_part3``, which holds them at 0 from its own first ring edge. No register
is accessed after a ring reset unless a frame asks for it.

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
crossings. A frame that a node only forwards passes it in a cycle or two. The
frame and the registers are given in the interface specification, sections
Ring frame and Registers.

Scan
====

The block has nine scan chains. Chains 0 to 7 are on ``clk`` and chain 8 is on
``ring_clk``, and no chain passes from one clock to the other. In shift mode,
hold ``scan_en`` at 1 and run both clocks at 200 MHz. The clock gates are open
while ``scan_en`` is 1, and the synchronisers and reset synchronisers are on no
chain.

Chain i runs from ``scan_in[i]`` through the top's own segment, then through
``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in this order, to
``scan_out[i]``. In the RTL the top wires ``scan_in`` to ``u_part0`` and each
partition's ``scan_out`` to the next one's ``scan_in``, and the layout threads
the top's own segment in ahead of ``u_part0``. Within each level the flops of
each clock are split evenly among its chains and stitched by location after
global placement. Once the clock tree stands, each chain is put in an order in
which the flops of one clock leaf follow each other, with the same flops, scan
input and lock-up latch, so that only the links from one leaf to the next see
clock skew.

=====  ============  ===========  ===============  ======
chain  clock         top segment  each partition   length
=====  ============  ===========  ===============  ======
0      ``clk``       466          635              3,006
1      ``clk``       466          635              3,006
2      ``clk``       466          635              3,006
3      ``clk``       467          635              3,007
4      ``clk``       466          635              3,006
5      ``clk``       466          635              3,006
6      ``clk``       466          635              3,006
7      ``clk``       467          636              3,011
8      ``ring_clk``  53           53               265
=====  ============  ===========  ===============  ======

The segments are the counts of the scan stitch step in the logs of each level
(``build/l2re_top/logs/5_scan_stitch.log`` and
``build/l2re_part/logs/5_scan_stitch.log``). The chains hold 24,319 scan flops
in all, 3,783 of the top and 5,134 in each partition, which are the ``SDFH*``
cells of the final netlists of both revisions. The scan shift simulation of
the own checks found these lengths on the final netlists of A0 and of B0. A
chain's length is its number of shift cycles.

Each level's segment of a chain ends in a lock-up latch, ``scan_lockup_i`` of
that level, clocked by the chain's clock on that level's own tree. It is
transparent while its clock is low, so it passes the last bit at the falling
edge and holds it through the next rising edge, where the next segment on
another tree samples it. Each chain therefore has five lock-up latches in
series, one per level, and a chain crosses from one clock tree to another only
through a latch. The flow places ``DLLx1_ASAP7_75t_R``, and timing repair
resized some of them.

=============  ======================  ===============
level          cell                    chains
=============  ======================  ===============
``l2re_top``   ``DLLx1_ASAP7_75t_R``   2, 5, 7, 8
``l2re_top``   ``DLLx2_ASAP7_75t_R``   0, 1, 3, 4, 6
``l2re_part``  ``DLLx1_ASAP7_75t_R``   0 to 6 and 8
``l2re_part``  ``DLLx1_ASAP7_75t_L``   7
=============  ======================  ===============

The cells are those of the final netlists, the same in A0 and B0. Because
``scan_out`` leaves through a latch, the flop that takes it in your chain
needs no lock-up latch of its own. The first flop of the top's segment samples
``scan_in`` at the rising edge, so if your chain reaches it from another clock
tree, end your chain in a lock-up latch. Each flop passes its inverted output
to the next, so a chain of odd length (chains 3, 7 and 8) gives back its input
pattern inverted. The scan shift simulation checks that polarity on every
chain.

Hand-off
========

The three revisions are handed off as files, built by ``make handoff`` (all
three), ``make handoff-A0``, ``make handoff-B0`` or ``make handoff-C0`` into
``build/handoff/A0/``, ``build/handoff/B0/`` and ``build/handoff/C0/``. C0's
files are made in the same way from the C0 databases (``make c0``,
``make views-c0`` and the top's view stages of ``make handoff-C0``), with
the C0 constraints and the SLVT cells' Liberty. The targets first bring the
databases of the revision up to date through the targets named below, and
then copy or write each file.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - file
     - contents
     - made by (A0, B0)
   * - ``gds/l2re_top.gds``
     - the top's layout with the four partitions merged in, the SRAMs as
       empty cells
     - ``make gds-l2re_top``, ``make b0-l2re_top``
   * - ``gds/l2re_part.gds``
     - the partition's layout, the SRAMs as empty cells
     - ``make gds-l2re_part``, ``make b0-l2re_part``
   * - ``lef/l2re_part.lef``
     - abstract of the partition
     - ``make views-l2re_part``, ``make views-b0``
   * - ``lef/l2re_top.lef``
     - abstract of the top
     - the top's view stages of ``make handoff-A0`` and ``make handoff-B0``
   * - ``lib/l2re_part_{slow,typical,fast}.lib``
     - timing views of the partition, one corner per session, written from
       the constraints without input drivers
     - ``make views-l2re_part``, ``make views-b0``
   * - ``lib/l2re_top_{slow,typical,fast}.lib``
     - timing views of the top, written in the same way with the partition's
       views
     - the top's view stages of ``make handoff-A0`` and ``make handoff-B0``
   * - ``netlist/l2re_top.v``, ``netlist/l2re_part.v``
     - final netlists, the top instantiating ``l2re_part`` four times
     - ``make final-l2re_top`` and ``make final-l2re_part``, ``make b0``
   * - ``spef/l2re_top_{slow,typical,fast}.spef``,
       ``spef/l2re_part_{slow,typical,fast}.spef``
     - parasitics of each corner, each extracted in a session of its own
     - ``make handoff-A0``, ``make handoff-B0``
   * - ``sdc/l2re_top_{func,shift}.sdc``, ``sdc/l2re_part_{func,shift}.sdc``
     - constraints of each mode as written by the timer after it has read the
       project's, with the reference pins of the port budgets
     - ``make handoff-A0``, ``make handoff-B0``
   * - ``eco/l2re_top_round1.txt``, ``eco/l2re_part_round1.txt``
     - B0 only, the changed-instance report of the ECO round, run e5
     - ``make b0-changes-l2re_top``, ``make b0-changes-l2re_part``
   * - ``eco/LEVEL_roundN.txt``, ``eco/LEVEL_all_rounds.txt``,
       ``eco/LEVEL_profile.txt``
     - C0 only: the changed-instance report of each round against its
       start and of all rounds against B0, and the profile of B0 against
       the C0 constraints, run e7
     - ``make c0-round-changes-LEVEL-N``, ``make c0-changes-LEVEL``,
       ``make profile-c0``
   * - ``spares/l2re_top_spares.tsv``, ``spares/l2re_part_spares.tsv``
     - the spare cells and their ties of each level: instance, cell, group,
       lower-left corner in um, orientation and the net of each pin
     - ``make spares-check-LEVEL-a0`` (``-b0``, ``-c0``)
   * - ``manifest.txt``
     - each file with its size and SHA-256, the commit, and the sign-off
       report that judged it
     - ``make handoff-A0``, ``make handoff-B0``

The slow corner is the kit's SS Liberty, typical its TT and fast its FF, each
with the SRAMs' typical view. ASAP7 has one set of extraction rules, so the
three SPEF files of a level carry the same RC. Slow is named for max RC and
fast for min RC by convention only. The timing views leave out the input
drivers, so your tool adds the driver of each input itself. The partition's
files serve all four placements in the top.

Spare cells
-----------

Each level carries groups of spare cells for a metal-only fix, named
``spare_gNN_KIND_I`` with their ties ``spare_gNN_tielo_0`` and
``spare_gNN_tiehi_0`` (specification, "Spare cells"). The lists in
``spares/`` give every one of them with its place. The lists of A0, B0 and C0
are equal, because no timing round may change a spare, and the spare check of
``make own-checks-b0`` and ``make own-checks-c0`` compares them with A0's.

A metal-only fix may use any spare and its group's ties: it cuts the spare's
inputs from the tie net and connects them and the output to the fix's nets.
A spare flop's clock pin must then go to the nearest leaf net of the clock
tree, and that change of the tree must be listed in the fix's frozen check. A
fix may not move, resize or remove a spare or any other cell, since that needs
new base layers. Each partition placement carries its own copy of the
partition's spares, so a fix inside ``l2re_part`` applies to all four.

Sign-off of each level took the SRAMs as their LEF pins in DRC and in the
connectivity check. ASAP7 has no LVS deck, so the metal and vias of the GDS
were traced to the cells' pins and no devices were extracted, and the DRC deck
ran on a sample of the die's windows (36 of 128 in the partition, 131 of 651
at the top, in the sign-off reports of A0 in run r2). Markers of the rules that stock
blocks of the kit break too were not judged. The manifest names the sign-off
runs of ``make signoff`` that judged the databases. The release runs, made
with the command's release option after the hand-off, are recorded in the
run records of release 1.1 (r2) and release 1.2 (r3).
