a1: C0's period at 1/1.1 GHz
============================

Run r4 left C0 without a verdict. The partition's constraint audit of func mode ran past the sign-off
command's time-out, and its log held 509 warnings STA-1010 (no common period of ``clk`` and ``ring_clk``).
C0's constraints gave ``clk`` 909.1 ps, which is 1.09999 GHz. Its nearest common period with the 5 ns ring
clock is 50,000 main periods, beyond the timer's search. At 1/1.1 GHz, eleven main periods equal two ring
periods (10 ns).

Commit babb1bd writes the period as ``1.0e6 / 1100.0`` ps in both levels' constraints, and 0.9090909 ns in
C0's design descriptions, the bench's period and both C0 sign-off configurations. Nothing else in the
constraints changed.

Cure on the existing database
-----------------------------

The constraint checks of the C0 partition were run alone on the C0 database of the development build,
whose final DEFs are byte-identical to r4's, before any rebuild:

.. code-block:: sh

   signoff run signoff/l2re_part_c0.toml --only clocks,sdc,constrained,exceptions -v -j 2 \
     -D build=build --out /var/cache/l2re/audit/part_c0_new          # at babb1bd, from 06:59

The written audit constraints show the new period (``create_clock -name clk -period 909.090942``, against
``909.100037`` in r4). The warning is gone, but the audit is not faster:

=========================================  ==========================  ==========================
figure                                     r4 (909.1 ps)               a1 (1/1.1 GHz)
=========================================  ==========================  ==========================
STA-1010 in the timing logs, SS/TT/FF      2 / 2 / 2                   0 / 0 / 0
STA-1010 in the func-mode audit log        509                         0
func-mode audit                            62 min, stopped at the      85 min (07:28 to 08:53),
                                           time-out (six runs side     alone until 08:29, then
                                           by side); 105 min in the    beside run r5
                                           rerun
shift-mode audit                           not finished in the rerun   83 min (08:53 to 10:16),
                                                                       beside runs r5 and r6, 0
                                                                       warnings
=========================================  ==========================  ==========================

The run took 11,797 s in all with two jobs, the two modes' audits one after the other. Every item of
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` passed, among them ``crossings`` (every path between
clocks is timed or bounded) and ``period`` at three corners. The four checks still failed on one item each,
``pending/*``, because the run read ``signoff/pending`` when it started, while it held C0's rows from r4:

.. code-block:: text

   FAIL  sdc          21 of 22 items passed, 11797 s
           fail pending/*: nothing fails under the pending row l2re_part_c0:sdc: remove the row

A0's func-mode audit in r4 (1041.6 ps, which has no exact common period with 5 ns either) logged 673
warnings STA-1010 and took 41 minutes with six runs side by side, as did B0's with none. The tops' audits
took 28 to 30 minutes, A0's and C0's with 844 warnings each. So the warning does not set the audit's time.

What the audit spends its time on
---------------------------------

The audit's table (``audit.tsv``) grows in this order: the written constraints, the clock pairs, then one
pass over all 319 ports before the constraints are applied, a second pass after, and the timed endpoints.
At C0 each port pass took about 40 minutes alone (the first from 07:37 to about 08:20). A timer session of
the project's own on the same C0 and B0 databases found the timing paths from five ports (``cmd_first[0]``,
``st_addr[1]``, ``ring_in_data[3]``, ``rec_credit``, ``st_valid``) in a few milliseconds at either revision,
so the paths from one port as such are not the cost. Why the port passes are slower at C0 than at A0 and B0
on the base with spares was not found. At release 1.2, without spares, the C0 audit ended inside the
60-minute time-out.

Outcome
-------

The period is kept, since it is the speed grade's own and removes the warning. No second cure was tried,
because no cause was found for one. ``patience = 3`` stays in both C0 configurations with its reason
rewritten: the audit alone runs past the command's own 60-minute time-out, so it would not end well
inside it. The seven C0 rows of ``signoff/pending`` were removed for the clean run (commit cddcdb8).
