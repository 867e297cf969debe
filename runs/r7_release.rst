r7: release 1.3, the clean run
==============================

Clean clone of commit 8ee75bc, an empty ``build/`` (a link to a new folder under ``/var/cache``), started
at the beginning of a session with no other sign-off run, layout or timer session on the machine:

.. code-block:: sh

   make signoff THREADS=4 SIGNOFF_FLAGS=--release     # 15:21:34 to 18:45:53, exit 0
   make handoff THREADS=4                             # afterwards, on the same build

The release bars were taken in the same six runs (``--release``), so this one run serves as the release runs
too. It ran without ``--record``: the record check compared every recorded figure with ``runs/signoff.csv``
(r4's A0 and B0 figures, r6's C0 figures) and passed at every level. The final DEFs of all six databases are
byte for byte those of r6 (same checksums), so every layout figure equals r6's.

Verdicts
--------

.. code-block:: text

   l2re_part: SIGNOFF PASS l2re_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   l2re_top: SIGNOFF PASS l2re_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   l2re_part_b0: SIGNOFF PASS l2re_part_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   l2re_top_b0: SIGNOFF PASS l2re_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   l2re_part_c0: SIGNOFF PASS l2re_part_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   l2re_top_c0: SIGNOFF PASS l2re_top_c0: 31 passed; not applicable: antenna, rebuilt, faults

Each report says ``release: true``. Every own check passed at A0, B0 and C0 (scan shift of all 9 chains at
each level, four-state reset, flat timing in both modes at slow and fast, layout figures, spare cells,
changed-cell counts), and so did the 21 fault cases of the own checks and the 2 of the report checks
("failed as expected" each).

Times and memory
----------------

=========================================  =============================================
step                                       time (r7)
=========================================  =============================================
layout, B0 and C0 rounds, views            15:21 to 15:37, 16 min
three partition runs side by side          15:37 to 17:29, 112 min (A0 and B0 to 16:53)
C0 partition audit, func / shift mode      15:59 to 17:29 / 17:21, 89 / 82 min
A0 partition audit, func / shift mode      15:57 to 16:49 / 16:53, 52 / 56 min
three top runs and the own checks          17:29 to 18:45, 76 min
whole run                                  3 h 24 min
=========================================  =============================================

The C0 partition's audit ran past the command's 60-minute time-out again and passed only because the C0
configurations triple it (``patience = 3``); A0's took up to 56 minutes with three runs side by side, close
to its time-out. Used memory, sampled every 20 s with ``free``, peaked at 36,505 MiB (35.7 GiB of 47) at
17:33, when the three top runs and the own checks started.

Against releases 1.2 (r3) and the stopped run r6
------------------------------------------------

===========================================  ==========================  =============================  ==========================
figure                                       release 1.2 (r3)            r6                             release 1.3 (r7)
===========================================  ==========================  =============================  ==========================
verdicts, part A0 / B0 / C0                  PASS / PASS / PASS          PASS / PASS / PASS             PASS / PASS / PASS
verdicts, top A0 / B0 / C0                   PASS / PASS / PASS          PASS / none (killed) / PASS    PASS / PASS / PASS
release bars                                 separate runs, all PASS     not taken (failed under load)  in the same runs, all PASS
C0 period                                    909.1 ps                    909.09 ps (1/1.1 GHz)          909.09 ps (1/1.1 GHz)
partition setup A0 / B0 / C0 (ps)            +55.9 / +43.4 / +12.3       +53.2 / +40.7 / +12.1          +53.2 / +40.7 / +12.1
partition hold A0 / B0 / C0 (ps)             +10.3 / +10.3 / +8.7        +9.9 / +9.9 / +9.2             +9.9 / +9.9 / +9.2
top setup A0 / B0 / C0 (ps)                  +100.8 / +80.0 / +14.9      +92.8 / n/a / +16.9            +92.8 / +72.0 / +16.9
top hold A0 / B0 / C0 (ps)                   +10.5 / +10.5 / +10.5       +11.5 / n/a / +11.5            +11.5 / +11.5 / +11.5
flat func setup at SS, A0 / B0 / C0 (ps)     +70.4 / +28.8 / +2.7        +73.5 / +31.9 / +1.0           +73.5 / +31.9 / +1.0
flat hold at FF, every revision (ps)         +8.0                        +9.4                           +9.4
C0 partition rounds                          1,254 + 40 = 1,294 (3.72%)  1,302 + 80 = 1,380 (3.97%)     1,302 + 80 = 1,380 (3.97%)
C0 top round                                 100 (0.58%)                 240 (1.38%)                    240 (1.38%)
C0 SLVT share, partition / top               3.5% / 0.6%                 3.7% / 1.4%                    3.7% / 1.4%
partition power A0 / B0 / C0 (mW, TT)        18.03 / 18.44 / 19.46       18.03 / 18.44 / 19.47          18.03 / 18.44 / 19.47
block power A0 / B0 / C0 (mW, TT)            89.12 / 91.20 / 96.40       89.11 / n/a / 96.40            89.11 / 91.19 / 96.40
partition IR drop A0 / B0 / C0 (worst rail)  0.32% / 0.32% / 0.34%       0.315% / 0.321% / 0.336%       0.315% / 0.321% / 0.336%
top IR drop A0 / B0 / C0 (worst rail)        0.84% / 0.87% / 0.95%       0.777% / n/a / 0.830%          0.777% / 0.792% / 0.830%
partition utilisation with / without spares  54.6% (no spares)           55.6% / 54.6%                  55.6% / 54.6% (C0 55.5%)
functional cells, partition / top            34,799 / 17,273             34,799 / 17,331                34,799 / 17,331
spares and ties, partition / top             none                        630 / 420                      630 / 420
spare share, partition / top                 n/a                         1.81% / 2.42%                  1.81% / 2.42%
spare reach, partition / top (um)            n/a                         19.20 / 27.43                  19.20 / 27.43
spare leakage, partition / top (uW, TT)      n/a                         0.066 / 0.041                  0.066 / 0.041
spares changed by B0 / C0                    n/a                         0 / 0                          0 / 0
C0 partition constraint audit                inside 60 min               ended 7,136 s into the run     89 min func, 82 min shift
STA-1010 in the C0 partition audit           warned (r4: 509)            0                              0
whole run                                    not in its record           (killed)                       3 h 24 min
===========================================  ==========================  =============================  ==========================

The IR drops of 1.2 are the worst rail of its README table; 1.3's are the reports' ``ir_drop_pct``, which
is the worst rail too. r6's top B0 figures are missing because its run was killed; r4 had given the same
figures as r7. The C0 partition's round 1 alone changed 1,302 instances (1,197 threshold swaps, 105 sizes,
3.74%, SLVT 3.5%) and its round 2 80 threshold swaps (0.23%); the top's round 240 swaps. The flow's own
timing after the rounds: partition setup +1.0 ps, hold +10.6 ps; top setup +10.8 ps, hold +13.0 ps.

Warnings STA-1010 (no common period of ``clk`` and ``ring_clk``) counted in each run's timing logs
(``timing/*/SS/*.log``): A0 675 in the partition and 846 at the top, B0 and C0 none at either level. A0's
period of 1041.6 ps keeps them; its audits passed inside the 60-minute time-out.

Hand-off
--------

``make handoff THREADS=4`` ran on r7's build, in the same clean clone, from 18:56 to 19:00 with nothing
else running, and exited 0. It wrote the hand-off of A0 (24 files), B0 (26) and C0 (31), each with the two
levels' spare lists; C0's holds each round's changed instances and the profile that planned them. Each
manifest names commit 8ee75bc as clean and the sign-off report that judged each database and the views,
with verdict PASS and ``release True``:

.. code-block:: text

   manifest: 24 files of revision A0, commit 8ee75bcc1232638045dd89e35c0aaffb2b24e128 (clean)
   manifest: 26 files of revision B0, commit 8ee75bcc1232638045dd89e35c0aaffb2b24e128 (clean)
   manifest: l2re_part judged by build/signoff/l2re_part_c0/report.json, verdict PASS
   manifest: l2re_top judged by build/signoff/l2re_top_c0/report.json, verdict PASS
   manifest: views judged by build/signoff/l2re_top_c0/report.json, verdict PASS
   manifest: 31 files of revision C0, commit 8ee75bcc1232638045dd89e35c0aaffb2b24e128 (clean)

The layout pictures, made again on the same build (``make overview-l2re_top overview-l2re_part
picture-l2re_top``), are byte for byte the committed ones.
