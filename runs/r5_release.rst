r5: clean run at the new C0 period, stopped
===========================================

Run r5 was the clean run of commit cddcdb8 (C0's period at 1/1.1 GHz, record a1) in a clone beside the
project's shared folder, with an empty ``build/``, at four threads:

.. code-block:: sh

   make signoff THREADS=4 SIGNOFF_FLAGS=--record       # at cddcdb8, from 08:29

A0 and B0 built as in r4. C0's rounds, ranked again by their scripts at the new period, gave:

====================  =================================  ==========================================
round                 changes                            slack (flow's own timing, SS)
====================  =================================  ==========================================
partition, round 1    1,302 (1,197 swaps, 105 sizes)     -59.0 ps at the start, +10.0 ps estimated,
                                                         -8.3 ps routed (23 ends, 2 classes)
partition, round 2    40 swaps (its limit)               +0.0 ps estimated, 36 ends under 5 ps,
                                                         -0.2 ps routed (TNS -0.3 ps)
top, round 1          240 swaps (1.38%)                  +10.8 ps routed
====================  =================================  ==========================================

The partition's rounds changed 1,342 instances (3.86%). Flat timing of C0 in func mode at the slow corner,
run by hand on r5's databases with the project's script, failed at -0.2 ps (TNS -1.2 ps) on the same path
in each partition:

.. code-block:: text

   Startpoint: u_part3/u_buffer.g_entry[8].map_q[34]$_DFF_P_
   Endpoint: u_part3/u_summary.m_set_match_q[16]$_SDFFE_PP0P_
   ...
   -0.2   slack (VIOLATED)

The path still held 13 LVT cells that have an SLVT twin. Round 2 had stopped at its 40-swap limit with ends
under its margin, and the swapped cells' nets, priced on global routes, routed 0.2 ps slower than the
estimate. Since the own flat check would fail ``make signoff``, the run was stopped at 09:15 during its
partition sign-off, and no figure of it was recorded. Commit 94aeb6f raises round 2's limit to 80 swaps,
which keeps both rounds under 4% of the 34,799 functional cells (at most 1,391). The clean run r6 took it
from there.
