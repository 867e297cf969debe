f1 to f3: the balance step at the top's tree
============================================

The partitions' registers came 25 to 35 ps before the top's. In f1 the tree stage put one BUFx4 at each
partition clock pin when the gap passed 25 ps, and it overshot (f2: partitions at 406 to 413 ps against
the top's 389 ps), which cost hold::

    f2  l2re_top  hold WNS -4.5 ps, TNS -48.9 ps (u_part2/st_addr[38] and other store pins)
    f2  flat func/fast  hold -4.3 ps at wb_seg[1]

One buffer moves the pins by 35 to 45 ps, and the tree estimate is about 15 ps early against
extraction, so the threshold is now 40 ps. In f3 no buffer was needed.

=======================  ======  ======  ======
figure                   f1      f2      f3
=======================  ======  ======  ======
top setup WNS            +44.6   +42.9   +54.5
top hold WNS             +3.1    -4.5    +11.1
flat hold, func/fast     +1.2    -4.3    +6.4
widest port register     34.7    n/a     19.6
=======================  ======  ======  ======

The threshold rests on these three runs only.
