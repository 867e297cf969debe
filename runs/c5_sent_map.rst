c5: partition with the maps sent by the first pass
==================================================

The fix of the second review's case 5 gives each of the 16 coalescing-buffer entries a 64-bit copy of
the map that the first pass sent, a sent flag and its own clock gate, and each victim-buffer entry a
sent flag. The summary update matches the sent pages' sets in its register stage and their tags against
the registered row in its merge stage, and selects the sent map of each way there. All three builds
below ran synthesis and placement on the unchanged floorplan (65 x 131 um core): the RTL before the
change, with the buffer entries only, and with the victim-buffer entries as well.

==============================  ========  ==============  ==============
figure                          before    buffer entries  victim entries
==============================  ========  ==============  ==============
synthesized cells               20,880    24,905          25,314
registers                       3,984     5,040           5,044
synthesized area (um2)          5,002.9   5,681.5         5,724.7
placed setup WNS (ps)           +50.3     +52.1           +49.7
placed hold WNS, ideal (ps)     +21.5     +23.4           +17.2
placed cell area (um2)          3,433     4,295           4,367
placed utilisation              53.6%     67.1%           68.2%
==============================  ========  ==============  ==============

The new logic is not among the 30 worst placed paths of the last build. These stay the walker's group
load and the paths into the buffer entries' pending flags::

    49.7  19 levels  u_walker.above_q[8] -> u_walker.group_bits_q[11]
    50.0  21 levels  walk_last_q[2] -> u_buffer.pending_q[5]
    50.4  21 levels  u_buffer.g_entry[0].page_q[0] -> u_buffer.pending_q[0]

The floorplan check fails on utilisation, 68.2% against the target of 56%, so the outline has to be
regrown from this synthesis before the clock tree. A first version that compared the tags on the SRAM
output in the register stage placed at +60.3 ps, but it put logic behind the SRAM's typical-only timing
and needed 112 more registers, so the merge-stage compare was kept.

Not run: the clock tree, routing, sign-off of the partition, and the top with the new partition views.
