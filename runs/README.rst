Runs
====

Each row is one build of both levels or of one level, in the order made. Times are in ps at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, after extraction unless the stage
says otherwise. Hold is the worst of the slow and fast corners. Area is the placed standard-cell area,
taps and clock tree included, fill excluded. The records below explain each run that decided something.

=====  =========  ============  ========  ========  =======  ========  =====  ========  ================
run    level      stage         WNS       TNS       hold     overflow  DRC    area um2  record
=====  =========  ============  ========  ========  =======  ========  =====  ========  ================
p1     l2re_part  placed        +54.5     0         -4.2     n/a       n/a    3,360     p1_first_placement
p1     l2re_top   placed        +58.7     0         +16.1    n/a       n/a    3,617     p1_first_placement
b1     l2re_part  clock tree    -124.1    -124.1    +10.1    n/a       n/a    n/a       b1_node_id_bound
b2     l2re_part  final         +27.3     0         +8.1     0         0      3,561.6   b1_node_id_bound
b3     l2re_top   final         -40.7     -75.3     +11.1    0         1      n/a       b3_top_balance
b4     both       final         +29.1     0         -3.6     0         0      n/a       b4_reset_and_hold
c1     both       final         +24.3     0         +9.8     0         1      n/a       c1_spacing_leaves
f1     both       final         +25.4     0         +1.2     0         0      n/a       f_balance_step
f2     both       final         +34.4     0         -4.5     0         0      3,575.9   f_balance_step
f3     l2re_top   final         +54.5     0         +11.1    0         0      n/a       f_balance_step
s1     l2re_part  sign-off      +45.3     0         +5.3     0         0      3,538     s1_partition_signoff
s2     l2re_top   sign-off      +43.5     0         +10.6    0         n/a    2,939     s2_top_signoff
f4     l2re_top   final         +45.9     0         +12.5    0         0      3,039     s2_top_signoff
s3     l2re_part  sign-off      +42.5     0         +7.7     0         0      3,561     s2_top_signoff
s4     l2re_top   sign-off      +49.4     0         +11.5    0         0      2,982     s2_top_signoff
m1     both       bench         n/a       n/a       n/a      n/a       n/a    n/a       m1_mutant_survivors
c5     l2re_part  placed        +49.7     0         +17.2    n/a       n/a    4,367     c5_sent_map
e1     both       B0 final      +14.0     0         +7.7     0         0      n/a       e1_first_b0_eco
f5     l2re_part  final         +26.3     0         +9.9     0         0      4,613     s5_freeze_and_b0
f5     l2re_top   final         +9.3      0         +5.9     0         0      2,998     s5_freeze_and_b0
e2     l2re_part  B0 final      +18.3     0         +9.9     0         0      n/a       s5_freeze_and_b0
e2     l2re_top   B0 final      -5.4      -5.4      +5.9     0         0      n/a       s5_freeze_and_b0
f6     l2re_top   final         +39.2     0         +8.2     0         0      n/a       s5_freeze_and_b0
e3     l2re_top   B0 final      +5.5      0         +8.2     0         0      n/a       s5_freeze_and_b0
s5     l2re_part  sign-off      +37.1     0         +9.9     0         0      4,568     s5_freeze_and_b0
s6     l2re_top   sign-off      +41.1     0         +7.7     0         0      2,952     s5_freeze_and_b0
s7     l2re_part  B0 sign-off   +24.6     0         +9.8     0         0      4,569     s5_freeze_and_b0
s8     l2re_top   B0 sign-off   +11.2     0         +7.7     0         0      2,952     s5_freeze_and_b0
t1     l2re_top   bench         n/a       n/a       n/a      n/a       n/a    n/a       s5_freeze_and_b0
c6     l2re_part  final         +32.0     0         +9.5     0         0      4,873     c6_fold
f7     l2re_part  final         +32.0     0         +9.5     0         0      4,873     f7_top_flat_timing
f7     l2re_top   final         +30.8     0         +12.5    0         0      3,040     f7_top_flat_timing
e4     l2re_part  B0 final      +5.3      0         +9.5     0         0      n/a       s9_fold_signoff
e4     l2re_top   B0 final      +5.8      0         +12.5    0         0      n/a       s9_fold_signoff
s9     l2re_part  sign-off      +38.3     0         +9.7     0         0      4,827     s9_fold_signoff
s10    l2re_top   sign-off      +40.4     0         +11.0    0         0      2,936     s9_fold_signoff
s11    l2re_part  B0 sign-off   +17.8     0         +9.8     0         0      4,830     s9_fold_signoff
s12    l2re_top   B0 sign-off   +16.4     0         +11.7    0         0      2,936     s9_fold_signoff
s13    l2re_part  sign-off      +38.3     0         +9.7     0         0      4,827     s9_fold_signoff
s14    l2re_top   sign-off      +40.4     0         +11.0    0         0      2,936     s9_fold_signoff
s15    l2re_part  B0 sign-off   +17.8     0         +9.8     0         0      4,830     s9_fold_signoff
s16    l2re_top   B0 sign-off   +16.4     0         +11.7    0         0      2,936     s9_fold_signoff
u1     l2re_part  final         +27.0     0         +8.9     0         0      4,872     r1_release
r1     l2re_part  sign-off      +38.3     0         +9.7     0         0      4,827     r1_release
r1     l2re_top   sign-off      +40.4     0         +11.0    0         0      2,936     r1_release
r1     l2re_part  B0 sign-off   +17.8     0         +9.8     0         0      4,830     r1_release
r1     l2re_top   B0 sign-off   +16.4     0         +11.7    0         0      2,936     r1_release
u2     l2re_part  final         +33.6     0         +10.4    0         2      4,465     u2_area_recovery
u3     l2re_part  final         +29.4     0         +9.8     0         0      4,867     u2_area_recovery
u4     l2re_part  final         +34.7     0         +10.5    0         0      4,346     u2_area_recovery
u5     l2re_part  final         +32.9     0         +11.0    0         0      4,469     u2_area_recovery
u6     l2re_part  final         +50.1     0         +10.5    0         0      4,457     u2_area_recovery
u7     l2re_part  final         +37.9     0         +11.2    0         2      4,493     u2_area_recovery
u8     l2re_part  final         +20.4     0         +10.8    0         2      4,501     u2_area_recovery
u9     l2re_part  final         +42.5     0         +10.5    0         0      4,456     u2_area_recovery
u10    l2re_part  final         +51.4     0         +10.8    0         0      4,446     u2_area_recovery
u11    l2re_part  final         +49.7     0         +10.0    0         0      4,439     u2_area_recovery
u12    l2re_part  final         +22.1     0         +11.0    0         0      4,501     u2_area_recovery
u13    l2re_part  final         +51.2     0         +10.3    0         0      4,503     u2_area_recovery
f8     l2re_part  final         +51.2     0         +10.3    0         0      4,503     u2_area_recovery
f8     l2re_top   final         +90.3     0         +11.2    0         0      2,615     u2_area_recovery
e5     l2re_part  B0 final      +28.8     0         +10.3    0         0      n/a       u2_area_recovery
e5     l2re_top   B0 final      +73.6     0         +11.2    0         0      n/a       u2_area_recovery
r2     l2re_part  sign-off      +55.9     0         +10.3    0         0      4,457     r2_release
r2     l2re_top   sign-off      +100.8    0         +10.5    0         0      2,557     r2_release
r2     l2re_part  B0 sign-off   +43.4     0         +10.3    0         0      4,457     r2_release
r2     l2re_top   B0 sign-off   +80.0     0         +10.5    0         0      2,557     r2_release
g1     l2re_part  B0 at C0      -62.1     -39,276   +11.0    n/a       n/a    n/a       g1_c0_speed_grade
g1     l2re_top   B0 at C0      -13.3     -36.8     +11.4    n/a       n/a    n/a       g1_c0_speed_grade
g2     l2re_part  C0 trial      -61.5     n/a       n/a      n/a       n/a    n/a       g1_c0_speed_grade
g3     l2re_part  C0 trial      -50.1     n/a       +11.0    n/a       n/a    n/a       g1_c0_speed_grade
g4     l2re_part  C0 trial      +9.9      0         +11.0    0         n/a    n/a       g1_c0_speed_grade
g5     l2re_part  C0 trial      +10.1     0         +11.0    0         n/a    n/a       g1_c0_speed_grade
g6     l2re_part  C0 trial      +9.9      0         +11.0    0         n/a    n/a       g1_c0_speed_grade
g7     l2re_part  C0 trial      +10.5     0         +9.2     0         n/a    n/a       g1_c0_speed_grade
g8     l2re_part  C0 trial      +5.2      0         +9.2     0         n/a    n/a       g1_c0_speed_grade
g9     l2re_part  C0 trial      +10.1     0         +9.2     0         n/a    n/a       g1_c0_speed_grade
g10    l2re_top   C0 trial      +6.2      0         +11.4    0         n/a    n/a       g1_c0_speed_grade
e6     l2re_part  C0 final      -3.1      -8.8      +9.2     0         0      n/a       g1_c0_speed_grade
e6     l2re_top   C0 final      +10.6     0         +11.2    0         0      n/a       g1_c0_speed_grade
g11    l2re_part  C0 trial      +5.1      0         +9.2     0         n/a    n/a       g1_c0_speed_grade
e7     l2re_part  C0 round 1    -1.7      -6.0      +10.1    0         0      n/a       g1_c0_speed_grade
e7     l2re_part  C0 final      +2.7      0         +10.1    0         0      4,502     g1_c0_speed_grade
e7     l2re_top   C0 final      +5.8      0         +11.2    0         0      2,615     g1_c0_speed_grade
r3     l2re_part  sign-off      +55.9     0         +10.3    0         0      4,457     r3_release
r3     l2re_top   sign-off      +100.8    0         +10.5    0         0      2,557     r3_release
r3     l2re_part  B0 sign-off   +43.4     0         +10.3    0         0      4,457     r3_release
r3     l2re_top   B0 sign-off   +80.0     0         +10.5    0         0      2,557     r3_release
r3     l2re_part  C0 sign-off   +12.3     0         +8.7     0         0      4,456     r3_release
r3     l2re_top   C0 sign-off   +14.9     0         +10.5    0         0      2,557     r3_release
g12    l2re_part  placed        +93.4     0         +18.8    0         n/a    4,229     g12_placement_guide
r4     l2re_part  sign-off      +53.2     0         +9.9     0         0      4,537     r4_release
r4     l2re_part  B0 sign-off   +40.7     0         +9.9     0         0      4,537     r4_release
r4     l2re_part  C0 sign-off   +11.9     0         +10.4    0         0      4,536     r4_release
r4     l2re_top   sign-off      +92.8     0         +11.5    0         0      2,602     r4_release
r4     l2re_top   B0 sign-off   +72.0     0         +11.5    0         0      2,602     r4_release
r4     l2re_top   C0 sign-off   +20.2     0         +11.5    0         0      2,602     r4_release
a1     l2re_part  C0 audit      n/a       n/a       n/a      n/a       n/a    n/a       a1_c0_period
r5     l2re_part  C0 final      -0.2      -0.3      +10.5    0         0      n/a       r5_release
r5     l2re_top   C0 final      +10.8     0         +13.0    0         0      n/a       r5_release
r6     l2re_part  sign-off      +53.2     0         +9.9     0         0      4,537     r6_release
r6     l2re_part  B0 sign-off   +40.7     0         +9.9     0         0      4,537     r6_release
r6     l2re_part  C0 sign-off   +12.1     0         +9.2     0         0      4,536     r6_release
r6     l2re_top   sign-off      +92.8     0         +11.5    0         0      2,602     r6_release
r6     l2re_top   C0 sign-off   +16.9     0         +11.5    0         0      2,602     r6_release
r7     l2re_part  sign-off      +53.2     0         +9.9     0         0      4,537     r7_release
r7     l2re_part  B0 sign-off   +40.7     0         +9.9     0         0      4,537     r7_release
r7     l2re_part  C0 sign-off   +12.1     0         +9.2     0         0      4,536     r7_release
r7     l2re_top   sign-off      +92.8     0         +11.5    0         0      2,602     r7_release
r7     l2re_top   B0 sign-off   +72.0     0         +11.5    0         0      2,602     r7_release
r7     l2re_top   C0 sign-off   +16.9     0         +11.5    0         0      2,602     r7_release
v1     l2re_part  final         +41.4     0         +9.7     0         0      n/a       r8_release
v1     l2re_part  C0 final      +1.9      0         +9.5     0         0      n/a       r8_release
v1     l2re_top   final         +71.1     0         +9.5     0         0      n/a       r8_release
v1     l2re_top   C0 final      +10.4     0         +9.5     0         0      n/a       r8_release
r8     l2re_part  sign-off      +43.2     0         +8.1     0         0      4,498     r8_release
r8     l2re_part  B0 sign-off   +30.7     0         +6.8     0         0      4,498     r8_release
r8     l2re_part  C0 sign-off   +10.6     0         +7.6     0         0      4,498     r8_release
r8     l2re_top   sign-off      +73.7     0         +9.5     0         0      2,612     r8_release
r8     l2re_top   B0 sign-off   +51.0     0         +9.5     0         0      2,612     r8_release
r8     l2re_top   C0 sign-off   +17.0     0         +9.5     0         0      2,612     r8_release
r9     l2re_part  sign-off      +43.2     0         +8.1     0         0      4,498     r9_release
r9     l2re_part  B0 sign-off   +30.7     0         +6.8     0         0      4,498     r9_release
r9     l2re_part  C0 sign-off   +10.6     0         +7.6     0         0      4,498     r9_release
r9     l2re_top   sign-off      +73.7     0         +9.5     0         0      2,612     r9_release
r9     l2re_top   B0 sign-off   +51.0     0         +9.5     0         0      2,612     r9_release
r9     l2re_top   C0 sign-off   +17.0     0         +9.5     0         0      2,612     r9_release
q1     l2re_top   bench         n/a       n/a       n/a      n/a       n/a    n/a       r9_release
r10    l2re_part  sign-off      +43.2     0         +8.1     0         0      4,498     r9_release
=====  =========  ============  ========  ========  =======  ========  =====  ========  ================

Trial rows (C0 trial) give the round's estimate before routing, on extracted wires for unchanged nets and
global routes for changed ones. In rows of both levels the figures are the partition's, except the top's hold in b4 and f2, which set
the row's hold. DRC is the router's count; the sign-off DRC deck was first run in s1.
