r6: release 1.3 clean run, B0 top lost to memory
================================================

Clean clone of commit 94aeb6f, empty ``build/``, ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` from
09:16. C0's main clock at 1/1.1 GHz (record a1), C0's second partition round allowed 80 swaps (record r5).

.. code-block:: text

   l2re_part: SIGNOFF PASS l2re_part: 28 passed
   l2re_top: SIGNOFF PASS l2re_top: 29 passed
   l2re_part_b0: SIGNOFF PASS l2re_part_b0: 29 passed
   l2re_top_b0: (no verdict: the run's main process was killed by the kernel, out of memory)
   l2re_part_c0: SIGNOFF PASS l2re_part_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   l2re_top_c0: SIGNOFF PASS l2re_top_c0: 30 passed; not applicable: antenna, rebuilt, faults, record
   make: *** [Makefile:390: signoff] Error 1

The C0 partition's constraint checks passed after 7,136 s with no STA-1010. C0 rounds: partition 1,302 +
80 = 1,380 (3.97% of 34,799), SLVT 3.7%, flow and flat setup +1.0 ps; top 240 (1.38%), SLVT 1.4%. C0
sign-off: partition setup +12.1 ps, hold +9.2 ps. Every own check and fault case in the log passed.

The B0 top's run was killed because three release runs had been started beside the six sign-off runs
(seven runs, memory exhausted). Those partition release runs of A0 and B0 also failed: their func-mode
audit passed the 60-minute time-out under that load. The B0 top was started again alone at the session's
end (``l2re_top_b0_r2``) and has no verdict in this record. The C0 partition's release run had no verdict
either. Release 1.3 is therefore not signed off, and no tag was made.
