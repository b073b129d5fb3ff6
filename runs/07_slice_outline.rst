============================================================
Runs 16 to 19: the slice outline set by the final revision
============================================================

The final revision's slice was synthesized (16,223 cells, 5,950 flip-flops,
5,935 um2 with the SRAMs, against the base's 11,709 cells and 5,288 um2) and
placed and routed with the base's settings, constraints and seed, at 4
threads. Run 16 used the run 15 outline (64.896 x 160 um), run 18 the widest
that the die area limit of 11,200 um2 allows (69.936 x 160 um), and run 19
that width with the shim pins moved. Run 17 is the base in the wider
outline, and its whole sign-off of the aligner.

Run 16: the run 15 outline
==========================

The final placed at 67.4 %, and global routing stopped on congestion. The
router found 49 % of the die asking for more tracks than detailed routing
can fill, up to 173 % near (26.2, 123.1) um, and 1,492 nets that must leave
the area from (0.0, 126.0) to (28.5, 160.0) um across 1,007 tracks. The
router's own lines are kept with the tools (Courser-FXT Tools, section 6).

The test pattern units add 648 um2 of cells, 6.2 % of the slice core, more
than the 5 points that the plan kept between the base's 59 % and the
final's 64 %. The outline was widened to the limit.

Run 18: 69.936 um wide
======================

The final placed at 62.5 %, and global routing stopped again, now on 21 %
of the die, up to 148 % near (30.8, 130.0) um, with 1,409 nets for 972
tracks out of the same corner. That corner lies above the SRAM column on
the left edge. The chain and ring pins of the left edge above the column
and the shim pins of the top edge over the column share it, and their only
way into the logic is past the column's upper right corner, where the
transmit 64x21 stands. The shim pins now take only the top edge right of the
column, at closer steps (M5 every second track, M3 every third).

Run 19: shim pins right of the column
=====================================

The final's global route fitted (2,854 gcell edges over the adjusted
capacity, every one with free tracks) and detailed routing left no marker.
The base was built again with the same pins, and the top with both.

=====================================  ================  ================
Figure                                 Base, run 19      Final, run 19
=====================================  ================  ================
Slice outline                          69.936 x 160 um   69.936 x 160 um
Slice cells after routing              20,432            25,263
Slice cell area after routing          3,251.9 um2       3,974.8 um2
Slice utilization, placed              56.2 %            62.5 %
Slice utilization, routed              59.8 %            66.5 %
Slice hold buffers                     3,434             4,300
Slice setup / hold (flow, SS / FF)     +3.9 / +4.4 ps    +0.3 / +6.7 ps
Top setup / hold (flow, SS / FF)       +20.6 / +5.3 ps   +27.5 / +5.3 ps
=====================================  ================  ================

In run 17, with the slice widened but the shim pins over the column, the
base slice routed at 59.9 % with setup +3.1 ps and hold +2.3 ps, and the
aligner's whole sign-off passed with setup +14.1 ps and hold +5.4 ps.

What stays open
===============

The final revision routes at 66.5 % against the 64 % ceiling in the widest
outline that the limit allows, after three outlines (runs 16, 18 and 19).
The cause is the size of the test pattern units: two 256-bit compares with
their population counts and the four 256-bit pattern steps. A checker that
takes a block over two cycles, which the instance rate of about one block in
3.6 cycles allows, would halve the compare and count, but it is not built.
The top outline was drawn again for the wider slice: a 395.984 x 307 um box
(121,567 um2), less a 270.8 x 110 um notch (24.5 %).

Run 21: the final with the base's pins
======================================

Sign-off's frozen check on run 19's final slice found 13 pins moved from
the base's (core_clk, rst_n and the scan pins on the bottom edge), and the
top differed in 110 pins (the AHB side), because the pin placer sets those
from each revision's own netlist. The final's floorplan now draws every
signal pin on the base's shape, read from the base's floorplan DEF, and the
slice's pins then equal the base's in all 2,588. With those pins the final
slice placed at 62.6 %, passed its first global route and failed the second
one, after the repair on routes had added its hold buffers: 1,254 nets had
to leave the same corner across 1,039 tracks.

The final revision therefore has no layout inside the base outline with
the base's pins, which stays open in signoff/pending. The corner above the
SRAM column stays the limit: a placement that differs by 13 pins moves it
from routed (run 19) to overflow (run 21).
