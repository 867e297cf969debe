r9 and r10: release 1.5, documents and one waiver reason
=========================================================

Release 1.5 changes no RTL, test, constraint or layout script. It corrects three statements of the
documents and the reason of one crossing waiver:

* Interface specification, Release commands and completions: D, the count in the scope release bound
  D + 40, is now the number of pairs of a segment number and a sub-bank whose dirty bit is set, or
  whose store waits in an input register, when the release is accepted. The text says when a bit is
  set and when a record clears it, so that a store taken while a request for its pair is still to be
  issued counts and is requested again. The specification's Stores section says the same, and its Scope
  release bound section says how the bench counts D from its ports and why its figure
  ``release_overhead_cycles`` is never below the true overhead (read from the bench's model; the
  bench was not changed).
* Specification, Store rates: with new pages of full sets on all four ports, the four ports together
  take one store per cycle, the link's limit, and the merge's order decides each port's share.
* The qualified crossing waiver of ``u_ring_node.frame`` in all six sign-off configurations also names
  the frame's change after the ring side ends a request because the main domain dropped ready, and why
  that is safe: the main side captures nothing until it is ready again, 64 ``clk`` cycles after its
  reset, when the ended request has dropped.

The sign-off configurations changed, so the release was judged again from a clean clone.

Run
---

A clean clone of commit 81972b6 (the documents and the waiver text) with an empty ``build/`` (a link to a
new folder under ``/var/cache``), no other run on the machine:

.. code-block:: sh

   make signoff THREADS=4 SIGNOFF_FLAGS=--release    # 07:15:29 to 08:49:55, exit 0
   make handoff THREADS=4                            # 08:50:33 to 08:53:11, exit 0

make rebuilt A0 from the RTL and B0 and C0 by their ECO scripts, ran the own checks and their fault
cases and the six sign-off runs with the release bars. The recorded figures of ``runs/signoff.csv``
(run r8) were not recorded again: the record check compared every figure with them and passed.

.. code-block:: text

   l2re_part: SIGNOFF PASS l2re_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   l2re_top: SIGNOFF PASS l2re_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   l2re_part_b0: SIGNOFF PASS l2re_part_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   l2re_top_b0: SIGNOFF PASS l2re_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   l2re_part_c0: SIGNOFF PASS l2re_part_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   l2re_top_c0: SIGNOFF PASS l2re_top_c0: 31 passed; not applicable: antenna, rebuilt, faults

Every report says ``release: true`` and its record check passed. The 21 own-check fault cases and the 2
of the report checks were each detected.

The layout is r8's: the DEF, the netlist and the SPEF of all six databases equal r8's once their date
lines are left out (compared with ``cmp`` after ``grep -v -i date``). The GDS files differ in bytes; their
content was not compared. Every sign-off figure of ``make release-figures`` equals r8's, and so do the
own checks' figures read from the log (flat timing, changed cells):

==============================================  ===========================
figure                                          r9
==============================================  ===========================
partition setup A0 / B0 / C0 (ps)               +43.2 / +30.7 / +10.6
partition hold A0 / B0 / C0 (ps)                +8.1 / +6.8 / +7.6
top setup A0 / B0 / C0 (ps)                     +73.7 / +51.0 / +17.0
top hold A0 / B0 / C0 (ps)                      +9.5 each
flat func setup at SS, A0 / B0 / C0 (ps)        +62.5 / +21.2 / +1.9
flat hold at FF, every revision (ps)            +9.5
B0 changes, partition / top                     1 / 0
C0 partition rounds                             1,238 + 120 = 1,358 (3.91%)
C0 top round                                    306 (1.76%)
partition power A0 / B0 / C0 (mW, TT)           18.03 / 18.44 / 19.47
block power A0 / B0 / C0 (mW, TT)               89.18 / 91.26 / 96.48
bench release_overhead_cycles                   17
mutants caught, partition all / control         96.7% / 80%
mutants caught, top all / control               100% / 95%
partition constraint audit, A0 / B0 / C0        2,545 s / 2,676 s / 3,310 s
top constraint audit, A0 / B0 / C0              938 s / 837 s / 962 s
==============================================  ===========================

The audits are the ``sdc`` check's seconds in each report, with the three partitions' runs side by
side: A0's partition took 42 minutes (52 in r8) against its 60-minute time-out, and C0's 55 minutes
(66 in r8) under its tripled time-out. Warnings STA-1010 in the timing logs (``timing/*/SS/*.log``):
A0 675 in the partition and 846 at the top, B0 and C0 none, as in r8. Memory was not sampled in this
run.

The hand-off wrote A0 (24 files), B0 (26) and C0 (31), each manifest naming commit 81972b6 as clean and
the sign-off reports with verdict PASS and ``release True``. The pictures in ``doc/images`` are r8's, of the same layout.
The commits after 81972b6 change documents and records only.

Probe q1: id reads against bad bridges
--------------------------------------

Release 1.4 listed a weakness found by reasoning: in a main reset the bridge's register address is 0,
the id register, so a bridge read data register that followed the register file during the reset would
still return the id, and the id reads of ``test=reset_main`` would not see it. Three copies of the
project's files (not the repository) ran the bench's ``test=reset_main`` alone, each with
``signoff run signoff/l2re_top.toml --only bench --out`` a folder of its own, with ``design.json``'s
list of runs cut to that test:

* Unchanged RTL: passed; the id reads came back served with the id 40, 34, 29, 26 and 47 times at
  nodes 0 to 4.
* A read data register that loads the register file also in a reset: FAIL at cycle 7259, node 0 id
  read with a main reset 14 cycles in came back served with 00000000.
* A read data register cleared in a reset (release 1.3's fault): the same FAIL at cycle 7259.

The register files' own read data registers (``rdata_q`` in the partition, ``reg_rdata`` at the top)
are reset to 0, so a bridge register that follows them in a reset holds 0, not the id. The weakness
does not exist, and the item is closed.

The copies also held a second part of the test, after the id reads: each node's scratch register,
written with a value unequal to the id and to 0, read with a main reset at every offset. It passed on the
unchanged RTL (after a mend of its own start, which had sent a write while a reset set for the id reads'
last read was still due), and with the id reads left out it failed on both bad bridges at cycle 7854
(node 0, reset 13 cycles in, served with 00000000).

Run r10: the scratch reads in the bench
---------------------------------------

The scratch reads were committed to the bench, and a clean clone of that commit (tree 3069bd3, now commit
7f2fc3f) ran ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` from 09:18. The layout came out as r9's
(the DEF of all six databases equal once their date lines are left out). All three partition runs failed
one check, the lock: ``1 of 5 locked files are missing or changed: tb/l2re_tb.sv``. Every other check of
the three partitions passed, with the record check passed. The bench is one of the locked files, so an
addition to it cannot be signed off; the run was stopped at 10:48 while the tops ran, and the next commit
takes the addition out again. The bench, and every other input of the sign-off runs, is again that of
81972b6, on which r9 passed.
