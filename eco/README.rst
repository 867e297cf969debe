Revision B0 timing ECO
======================

Revision B0 runs the main clock at 1.0 GHz (1000 ps), where A0 runs it at 960 MHz (1041.6 ps). B0 is made
by a timing ECO on the routed A0 databases of both levels, so its function, floorplan, pins, macros, power
grid and clock tree are those of A0. A round may size cells, add buffers and move the cells that it
changes, up to 4% of the standard cells of a level, fill and taps not counted. One round of the partition
serves all four of its placements in the top. Every other target of A0 holds unchanged in B0.

The constraints carry both revisions. ``flow/sdc/l2re_part.sdc`` and ``flow/sdc/l2re_top.sdc`` read the
revision from the Tcl or environment variable ``L2RE_REVISION`` (``A0`` when unset, or ``B0``), and only
the main clock's period in func mode depends on it. The A0 flow never sets the variable, so A0 builds as
before.

Building B0
-----------

Build both levels with::

    make b0

The target first brings the A0 databases up to date, then repairs and routes the partition, writes its
views, repairs the top against those views, streams both levels and counts the changed cells. Like the
A0 flow, each stage is redone only when the content of one of its inputs changes, so a change to
``eco/route.tcl`` redoes the route and what follows it, and a new partition reruns the top's round.

=========================  ===================================================================
Target                     What it makes
=========================  ===================================================================
``b0``                     both levels of B0, with their changed-cell counts
``b0-l2re_part``           the partition's database, stream, views and count
``b0-l2re_top``            the top's database, stream and count
``views-b0``               the partition's B0 LEF and its Liberty at each corner
``b0-changes-LEVEL``       the count of changed cells against A0, and the SLVT share
``flat-timing-b0``         flat timing of the top and its four partitions in each mode and corner
``signoff-b0``             sign-off of both levels, then flat timing
``clean-b0``               removes the B0 build folders, and leaves A0 alone
=========================  ===================================================================

The results of a level stand in ``BUILD/LEVEL_b0``: the checkpoints, ``final/`` with the database, DEF,
netlist, SPEF and GDS, ``views/`` for the partition, ``logs/`` and ``reports/``.

Steps of a round
----------------

==========================  ===========================  ==========================================
Step                        Script                       Result
==========================  ===========================  ==========================================
Repair                      ``eco/repair.tcl``           ``eco_1_repair.odb``
Detailed route              ``eco/route.tcl``            ``eco_2_route.odb``
Fill, final database        ``flow/scripts/final.tcl``   ``final/LEVEL.odb``, ``.def``, ``.v``,
and extraction                                           ``.spef`` and ``10_final.odb``
Stream                      ``flow/scripts/stream.py``   ``final/LEVEL.gds``
Partition views             ``flow/scripts/views.tcl``   ``views/l2re_part.lef`` and one Liberty
                                                         file for each corner
Changed cells               ``eco/count_changes.tcl``    ``reports/eco_changes.txt``
==========================  ===========================  ==========================================

The repair reads the final A0 database of the level with its extracted SPEF at the slow and the fast
corner, and the B0 constraints. It takes out the fill and opens the global routes for incremental edits,
so that untouched nets keep their extracted wires and only changed nets are priced on global routes. Setup
is repaired to a margin of 20 ps by sizing and buffering alone: pin swaps, cloned gates and the removal of
buffers would change the logic's form, and the last step of the repair may change the clock tree. Hold is
repaired to 5 ps only where an end has fallen below that, because the routed A0 partition holds about
8 ps at the fast corner and the repair would otherwise pad every narrow end. The cells that the repair
did not change are locked while the changed ones are legalised, and placed again afterwards. Each net on
a changed cell loses its wires, and the incremental global route then routes those nets.

The detailed route loads the wires that are left and routes only the nets without wires. Fill,
extraction, the stream and the views are the A0 flow's own steps, run on the B0 database with the B0
constraints. Each view is written in a session of its own at one corner, from the constraints without
input drivers, as for A0.

The count compares the components of the A0 and B0 final DEFs. A cell that is new, gone, of another
master, or in another place or orientation counts once. The count fails when more than 4% of the A0
level's standard cells changed, or when more than 28% of the B0 cells are SLVT, and it lists every change
in ``reports/eco_changes.txt``. The spare cells and their ties (names starting with ``spare_``) are left
out of the count's base and of the SLVT share, and the count fails on any of them that a round resized,
moved, added or removed. The spare check (``make spares-check-LEVEL-b0``, ``-c0``) also compares every
spare's pins and nets with A0's list, so a round that connected a spare fails there.

Sign-off
--------

``signoff/l2re_part_b0.toml`` and ``signoff/l2re_top_b0.toml`` hold the limits of A0 with the main clock
at 1.0 ns, judge the B0 databases, and pass ``L2RE_REVISION = B0`` to the constraints in each mode. Their
``[frozen]`` table compares the B0 layout with the routed A0 checkpoint before fill and keeps the logic,
the pins, the outline and the clock tree. The design files ``designs/l2re_part_b0.json`` and
``design_b0.json`` give the bench the 1.0 ns clock (``+period_ns=1.0``).

Both configurations read the build folder from the variable ``build`` (``build`` by default), and the top
reads the partition's report from ``part_report``. The folder must be given relative to the project,
because a run lists only the inputs within it, and the top's ``levels`` check looks for the partition's
GDS among the inputs of the partition's run. For a build elsewhere, run for example::

    signoff run signoff/l2re_part_b0.toml -D build=../cache/build --out ../cache/build/signoff/l2re_part_b0
    signoff run signoff/l2re_top_b0.toml -D build=../cache/build \
      -D part_report=../cache/build/signoff/l2re_part_b0/report.json --out ../cache/build/signoff/l2re_top_b0

``make signoff-b0`` runs both in this order for the build folder that make was given, then flat timing.
The first run of each configuration needs ``--record`` (``make signoff-b0 SIGNOFF_B0_FLAGS=--record``) to
write its rows in ``runs/signoff.csv``. The stream writes its date into the GDS, so a partition that is
streamed again needs its own run again before the top's.

Revision C0 timing ECO
======================

Revision C0 is a faster speed grade of the same design: the main clock runs at 1.1 GHz (909.0909 ps) in func
mode, with the scan shift and the ring clock unchanged. It is made by timing ECO rounds on the routed B0
databases of both levels under the same rules as B0: function, floorplan, pins, macros, power grid and
clock tree stay, and all rounds together may resize, add or move at most 4% of a level's standard cells,
counted as the frozen check counts them. A0 and B0 are built and signed off as before; C0 only reads
their results.

The constraints take ``L2RE_REVISION=C0``. The C0 stages add the kit's SLVT cells (LEF, Liberty of each
corner, GDS) to the RVT and LVT cells that A0 and B0 use, and only C0 reads them (``eco/c0.mk``).

Building C0
-----------

::

    make c0              # both levels, with each round's changed cells and profile
    make profile-c0      # the routed B0 databases timed against the C0 constraints
    make own-checks-c0   # scan shift, four-state reset, flat timing, figures and counts of C0
    make signoff-c0      # sign-off of both levels, then the own checks

=================================  ============================================================
Target                             What it makes
=================================  ============================================================
``c0``                             both levels of C0
``profile-c0``                     ``BUILD/LEVEL_c0/profile_b0/``: B0 timed at C0, by path class
``c0-changes-LEVEL``               changed cells of all rounds against B0, and the SLVT share
``c0-round-changes-LEVEL-N``       changed cells of round N against its start
``views-c0``                       the partition's C0 LEF and Liberty at each corner
``flat-timing-c0``                 flat timing of the C0 top and partitions, both modes, slow and fast
``own-checks-c0``                  the own checks on C0
``signoff-c0``                     sign-off of both C0 levels, then the own checks
``clean-c0``                       removes the C0 build folders
=================================  ============================================================

Profile
-------

``eco/profile.tcl`` times a routed database with its extracted wires against another revision's
constraints and groups the failing endpoints by path class: the start unit and the end unit (the first
part of the register's name, or ``own`` for a level's own registers), with ports by group and paths from
or to an SRAM or a partition apart. For each class it gives the endpoints, their total negative slack, the
worst path with its levels of logic and buffers, and the delay of any macro on it; it also writes the
slack distribution of all endpoints in 10 ps bins and the worst path of each class in full. It fails when
it cannot read a path end. Each C0 round is profiled again after its final extraction
(``BUILD/LEVEL_c0/round1/profile``, and ``BUILD/LEVEL_c0/profile`` for the last round).

Rounds
------

A round (``eco/c0_repair.tcl``) reads the routed database of the round before it (round 1: B0's final
database) with its extracted wires at the slow and fast corners, and:

1. swaps cells to SLVT on failing paths: each pass takes the worst path to every endpoint under the
   round's setup margin at the slow corner, scores each combinational cell on them by the sum of the
   paths' misses, and swaps the highest scores, up to the pass's step, until no endpoint is under the
   margin or the round's limit is reached; registers, clock gates and the level's dont-use cells stay;
2. lets the repair swap thresholds and size cells on what still fails, where the round names these moves
   (no buffering, pin swaps, clones, buffer removal or clock tree changes);
3. repairs hold with the hold cells where an end fell below 5 ps;
4. legalises the changed cells around the locked others, removes the wires of nets on cells that changed
   footprint or place (a threshold swap keeps the cell's pins, so its nets keep their wires), and routes
   those nets globally.

The round is then routed (``eco/route.tcl``, as for B0), filled and extracted (``flow/scripts/final.tcl``,
which adds the SLVT fillers when the database holds SLVT cells). The last round writes ``final/``, an
earlier one ``roundN/final/``.

=======  ===========  ===========  =======  ===================  =========================================
level    round        limit        step     margin               moves after the swaps
=======  ===========  ===========  =======  ===================  =========================================
part     1            1,000 swaps  50       10 ps                threshold swaps and sizing
part     2            120 swaps    10       5 ps                 none
top      1            300 swaps    50       10 ps                threshold swaps and sizing
=======  ===========  ===========  =======  ===================  =========================================

Round 2 of the partition mends what routing of round 1's resized cells took back; its swaps move no wire,
so its estimate is its routed result. The top's round reads the partition's C0 views.

Sign-off
--------

``signoff/l2re_part_c0.toml`` and ``signoff/l2re_top_c0.toml`` hold the A0 limits with the main clock at
0.9090909 ns in func mode and pass ``L2RE_REVISION = C0`` to the constraints. Their ``[frozen]`` start is
B0's routed checkpoint before fill (``eco_2_route.def``). The design files ``designs/l2re_part_c0.json``
and ``design_c0.json`` give the bench the 0.9090909 ns clock. As for B0, the build folder is passed relative to
the project (``-D build=...``) and the top reads the partition's C0 report (``-D part_report=...``).
