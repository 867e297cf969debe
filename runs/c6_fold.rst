c6: fold of displaced ways into buffered entries
================================================

The review of the sent maps found that a page whose summary way left as an early flush while the page was
also in the coalescing buffer was requested twice, and the bench measured the scope release at D + 74
cycles against D + 40. The fix folds a displaced way into a buffered entry of its page (specification,
Displaced ways of buffered pages). The rule was reviewed before the RTL and then built in four steps,
each judged on a partition build to the final database at 960 MHz and on the B0 timing ECO's start at
1000 ps. Trials ran in their own build folders from the same scripts.

=====================================  ========  =========  ==========  ==========  ==========  ==========
figure                                 before    first      head       registered  registered  covered
                                       (f5, s5)  fold       waits      fold        row         compare
                                                 (trial)    (2e3b123)  (3b8a42a)   (c7fd355)   (35053b8)
=====================================  ========  =========  ==========  ==========  ==========  ==========
synthesized cells                      25,314    28,973     25,777      27,459      26,499      26,239
registers                              5,044     5,044      5,044       5,144       5,144       5,144
synthesized area (um2)                 5,724.7   6,158.9    5,862.9     6,006.5     5,907.0     5,890.2
placed utilisation (floorplan check)   n/a       60.0%      56.2%       n/a         n/a         n/a
final setup WNS at 960 MHz (ps)        +26.3     not routed +13.1       +24.7       +25.5       +32.0
final utilisation                      55.9%     not routed 59.8%       62.1%       60.6%       59.1%
B0 ECO start at 1000 ps, WNS (ps)      -9.4      n/a        -19.8       -16.7       -16.1       -9.6
B0 ECO start, TNS (ps)                 -44.7     n/a        -1,803      -774        -168        -17.6
B0 repair result (ps)                  +20.5     n/a        -17.1       -8.5        +4.0        +7.3
B0 final after routing (ps)            +18.3     n/a        -17.3       -13.2       -0.7        +5.3
=====================================  ========  =========  ==========  ==========  ==========  ==========

The first version ORed the way's map into each entry beside a store's merge, which cost 1,024 gates and
3,659 cells. Making the head store wait in a cycle with a fold let the fold use the merge path's shared
bits, and the cells fell back to 463 over the frozen RTL. That version still wrote the fold in the merge
stage, so the tag compares drove the entries' clock gates and the head store's consume path, and the B0
repair stalled at the first entry clock-gate enable::

    0 | ... | -19.826 | -19031.3 | 1166 | u_buffer.g_entry\[2\].u_clock_gate.u_icg/ENA

Writing the fold from registers one cycle later (100 flops) moved the worst ends to the record FIFO, which
took the early flush through the summary's forwarding mux::

    u_summary.w_valid_q -> (forward compare, row mux, tag compare, displacement, fold choice,
                            trimmed map) -> u_record_fifo.entry_q[5][69]/D      -16.7 ps at 1000 ps

Because a forwarded row never has a way displaced, the next step takes the displacement from the
registered row, gated by the forward compare. The router's repair then stopped 8 to 17 ps short with its
default weighting of area against slack, and ``tools/eco_repair_hook.tcl`` lets it size further for the
partition only; with it the repair reached +4.0 ps, but the B0 route left one record-FIFO end at -0.7 ps,
which the own flat timing check failed. The record's valid still ORed the 64 bits of the trimmed map
behind the way select. The last step takes it from the per-way compare that walker records use, and the
B0 partition then closed at +5.3 ps in the flow. The last column is the build that was signed off (runs
f7 and e4). The B0 figures of 2e3b123 and 3b8a42a are with the repair's default weighting, the later ones
with the hook.

The utilisation of the frozen outline rises from 55.9% to 59.1% in the signed-off build (f7), against 60.6%
at c7fd355, where the breakdown was 216 um2 of logic, 124 um2 of timing buffers and 35 um2 of hold buffers
more than at freeze. The outline is locked, so the partition misses the 56% target by 3.1 points, and the
own layout figures check fails on it. The hold buffers sit mostly on scan inputs between flops of
different clock leaves (1,265 of 1,965 ended on an SI pin at c7fd355).

The bench's new cases (``test=late_review``, progress lines "fold review") were each seen to fail on a
scratch mutant of the first committed fold (2e3b123): the set compare on the old page, owed ways folding
into any entry, the issued victim taking an owed way, the head store not waiting, a victim slot not taking
the fold, the issued update dropping it, and the flush left untrimmed. A mutant that trims early flushes
outside walks too survived and is believed equivalent, because a sent flag outlives a walk only until the
next push, and a summary way of that page can only be filled from a push. That was argued, not proved.

Not run on the trials: sign-off, and the top with the trials' partition views.
