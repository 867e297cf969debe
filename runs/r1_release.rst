r1: release 1.0
===============

Release 1.0 was built from commit e486ade in a clean clone with an empty ``build/`` (a link to a new
folder under ``/var/cache``), at four threads, in this order: ``make signoff``, ``make handoff``, then the
sign-off command with ``--release`` on each configuration, each with its own ``--out``:

.. code-block:: sh

   make signoff THREADS=4
   make handoff THREADS=4
   signoff run signoff/l2re_part.toml --release -j 4 --out build/signoff/release_l2re_part
   signoff run signoff/l2re_top.toml --release -j 4 --out build/signoff/release_l2re_top
   signoff run signoff/l2re_part_b0.toml --release -j 4 -D build=build --out build/signoff/release_l2re_part_b0
   signoff run signoff/l2re_top_b0.toml --release -j 4 -D build=build \
     -D part_report=build/signoff/l2re_part_b0/report.json --out build/signoff/release_l2re_top_b0

The four release runs ran side by side after the hand-off. The top's configurations read the
partition's report of ``make signoff``, which judged the same database.

Release verdicts
----------------

All four release runs ended in SIGNOFF PASS with ``"release": true`` in their reports (verdict lines as
printed):

.. code-block:: text

   SIGNOFF PASS l2re_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2re_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS l2re_part_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS l2re_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

The lock check compared the limits with the locked ones and passed (``PASS lock 2 of 2`` at the
partition, ``1 of 1`` at the top). A few lines of the partition's and of B0's top:

.. code-block:: text

   l2re_part     PASS  slack        48 of 48 items passed, 820 s
   l2re_part     PASS  ir           2 of 2 items passed, 1737 s
   l2re_part     PASS  drc          3 of 3 items passed, 1801 s
   l2re_part     PASS  goals        1 of 1 items passed, 0 s
   l2re_top_b0   PASS  frozen       4 of 4 items passed, 97 s
   l2re_top_b0   PASS  slack        48 of 48 items passed, 746 s
   l2re_top_b0   PASS  levels       1 of 1 items passed, 0 s
   l2re_top_b0   PASS  goals        7 of 7 items passed, 0 s

The release runs gave the same slack, drop and power as the runs of ``make signoff`` below. The runs took
from 06:43 to 07:37 side by side, after 2 h 46 min for ``make signoff`` and 2 min for ``make handoff``.

Sign-off inside ``make signoff``
--------------------------------

=============  =======  ======  ========  ======  ===  ==========================================
level          setup    hold    IR drop   power   DRC  verdict
=============  =======  ======  ========  ======  ===  ==========================================
l2re_part      +38.3    +9.7    0.315%    17.9    0    SIGNOFF PASS (29 passed)
l2re_top       +40.4    +11.0   0.774%    88.7    0    SIGNOFF PASS (30 passed)
l2re_part_b0   +17.8    +9.8    0.321%    18.3    0    SIGNOFF PASS (30 passed)
l2re_top_b0    +16.4    +11.7   0.789%    90.7    0    SIGNOFF PASS (31 passed)
=============  =======  ======  ========  ======  ===  ==========================================

Slack in ps (setup at SS, hold the worst corner), drop of the worst rail, power in mW at the typical
corner with the workload's activity. These equal runs s9 to s16, so the clean rebuild at four threads
repeated the layouts. The B0 ECO again resized 206 cells and moved 2 in the partition (0.63%) and
resized 7 at the top (0.04%), with no SLVT cell.

``make signoff`` ended with exit 2 for one reason only: the own layout-figures check failed on the
partition's utilisation, 59.1% against 56% within 2 points, at A0 and at B0. Every other own check
passed at both revisions: scan shift of all chains (5,134 flops in the partition, 24,319 through the
top), the four-state reset simulation, flat timing in both modes at slow and fast (A0 setup +30.8 ps,
hold +9.5 ps), channels of 5.17 um, the SLVT share and the changed-cell counts. Every own check's fault
case failed as it must (18 cases).

Hand-off
--------

``make handoff`` wrote 22 files for A0 and 24 for B0 (372 MB each), with manifests that name commit
e486ade as clean and the reports above as the judges of each database:

.. code-block:: text

   commit: e486aded3274d9d41fab48b2000ad5b1aa234255 (clean)
   signoff: l2re_part judged by build/signoff/l2re_part/report.json (sign-off 1.6d, run l2re_part, verdict PASS, release False)
   signoff: l2re_top judged by build/signoff/l2re_top/report.json (sign-off 1.6d, run l2re_top, verdict PASS, release False)

Against the hand-off built before the release from the working build (the layouts of runs s13 to s16),
every file has the same checksum except the four GDS files, which have the same size and differ only in the streams' date
stamps (1,496 bytes in the partition's, all in the library and structure date records).

Utilisation
-----------

The partition's cell area is 4,872.5 um2 in 8,248.1 um2 outside the SRAMs. A trial in a scratch build
(u1, not part of the release) let setup repair give slack beyond the target back for area: the area
stayed at 4,872.1 um2 (59.1%) and the final setup slack fell from +32.0 to +27.0 ps, so that setting was
dropped. Of the 1,476 hold buffers (116 um2), 887 sit in front of scan inputs. On the 4,599 scan links
from flop to flop in the routed partition, the 1,918 links whose two flops share a clock leaf carry no
hold buffer, and the 2,681 that join two leaves carry 782. A chain order that follows the clock leaves
would take out most of those, about 60 um2, which is short of the 89 um2 that 58% needs on its own.

What was not run
----------------

The DRC deck ran on the sampled windows that the command chooses, and ASAP7 has no LVS deck, so the
GDS's wires and vias were traced to the cells' pins without device extraction. The SRAMs have no
layout and typical views only.
