=====================================================================
Runs 08 to 13: top grid cuts, clock pins, hold budget and scan order
=====================================================================

Runs 08 to 11 changed only the top's power grid and clock tree, run 12 the
order of the scan chains in every partition, and run 13 the top's last hold
repair. Runs 09, 10, 12 and 13 are `make signoff` from a clean clone of the
repository at THREADS=5, flows, whole sign-off of every level and the own
checks in one command. The
partitions' layouts came out identical in runs 09 and 10 (the same DEF, byte
for byte), with the same sign-off figures as runs 04 (slice) and 07
(aligner).

V6 cuts under the M8 straps (runs 08 and 09)
============================================

Run 07's top broke M6.W.2 (557 markers), because pdngen filled the whole
1.6 um height of each M8 strap with rows of V6 cuts and the M6 landing pads
grew as tall. The M5 to M8 stack now keeps six rows of cuts, which holds the
pads under the rule's 640 nm. Run 08 built the top alone with that change,
and its whole sign-off ended with the machine before its verdict. Run 09
built every level again from a clean clone and ran them all. The top's DRC
found neither M6.W.2 nor V7.M7.EN.1, and the sign-off asked for both rows to
go:

.. code-block:: text

   fail pending/rule/M6.W.2: nothing fails under the pending row courser:drc:rule/M6.W.2: remove the row
   fail pending/rule/V7.M7.EN.1: nothing fails under the pending row courser:drc:rule/V7.M7.EN.1: remove the row
   fail rule/M4.W.3: 8386 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (278.68, 232.70) in courser ...

M4.W.3 stands. Its first marker is a via4 pad of u_slice1's own grid,
4.5 um inside the slice, on an M4 supply stripe of its transmit payload
SRAM and as tall as the stripe (96 nm, four times the minimum width).

Partition clock pins (run 10)
=============================

The target check on run 09 read the slices' clock pins 38.3 ps ahead of the
aligner's at SS and 25.3 ps at FF. The top's tree builder balances a
partition pin by the longest clock path of its model. The partitions' views
(the same in runs 09 and 10) and the mean latency that run 10's abstracts
write beside them give these at SS:

==========  ======================  =====================  ==============
Partition   Mean register latency   Longest clock path     Difference
==========  ======================  =====================  ==============
aligner     210.4 ps                233.7 ps               23.3 ps
slice       215.3 ps                268.8 ps               53.5 ps
==========  ======================  =====================  ==============

(The longest path is taken at 40 ps of input slew.) The slices' pins were
therefore put about 30 ps earlier, although both partitions are built to one
mean latency. Each abstract now writes its registers' mean latency beside
each corner's view. The top's tree step reads copies of the views in which
both clock tree paths carry the partitions' average mean latency at that
corner, and the later stages read the views as written. Each partition pin
has a leaf buffer of its own, which is then sized toward the pins' mean
arrival at both corners, each miss weighed against its corner's share of
the skew budget.

==========================  ===================  ===================
Pins at the tree step       SS (ps)              FF (ps)
==========================  ===================  ===================
from the tree               188.9 to 197.2       115.1 to 125.1
after sizing                188.5 to 189.9       114.9 to 120.4
==========================  ===================  ===================

On the routed top the target check then read:

.. code-block:: text

   PASS clock_skew_ss 4.6ps (u_slice3/core_clk to u_slice0/core_clk)
   PASS clock_skew_ff 2.1ps (u_slice1/core_clk to u_slice3/core_clk)

The top's own registers now stand earlier than the partitions' registers on
average. At SS their mean arrival is 347.6 ps, while the pins (164 to 168 ps)
and the views' mean latencies (210 to 215 ps) put the partitions' at about
375 to 383 ps. In run 09 the top's 397.5 ps stood between the slices'
(376 to 382 ps) and the aligner's (409 ps). Flat timing across the
boundaries gained all the same: 51.5 ps of setup at SS against 46.5, and
20.5 ps of hold at FF against 18.0. The top's flow reached +51.1 ps of setup
and +5.5 ps of hold against +47.5 and +3.8 in run 09.

Hold budget of the hops (run 11, not kept)
==========================================

The slice's routed utilization (66.5 %) is over its 64 % ceiling, and its
6,727 hold cells hold 501 um2, or 4.9 points of its core. Run 10's flat
timing read 47 to 102 ps of hold at FF on every flip-flop to flip-flop hop
between levels, while the partitions pad every input to the hop budget of
-40 ps, which leaves the launching flip-flop's clock-to-output uncounted. It
is at least 22 ps at FF (the SLVT DFFHQNx1 with the sharpest clock and the
least load). Run 11 counted 20 ps of it on the hops and kept -40 ps on
inputs from the top's own ports. The slice's hold cells fell to 5,196 and its
routed utilization only to 65.9 %, still over the ceiling. The aligner
stayed at 62.4 %. The change was not kept, and flat timing was not run on
it.

Scan chains by clock leaf (run 12)
==================================

The hold cells of run 10 were traced back to where they sit. In the slice
2,517 of the 6,727 stood on scan links, flop to flop, and in the aligner
1,247. Every one of them was on a link between flops on two different
leaves of the tree (3,542 links in the slice, 4,393 in the aligner), and
none on the 1,757 and 6,093 links within a leaf, since a link between
leaves carries their skew. The chains are stitched by place after the first
global placement, before there is a tree. Once the tree is built, each chain
now takes its flops leaf by leaf. The flops of a leaf keep the order of the
stitch, and the leaves follow in the order in which the stitch first meets
them.

The table gives run 10 against run 12. The links are counted at the tree
step, and the hold cells in the final netlist.

==========  ========================  ======================  ===============
Level       Links between leaves      Hold cells on scan      Routed util.
==========  ========================  ======================  ===============
slice       3,612 to 533              2,517 to 394            66.5 to 64.9 %
aligner     4,395 to 608              1,247 to 145            62.4 to 61.8 %
==========  ========================  ======================  ===============

In run 12 the slice's other hold cells stand on its inputs (2,388, 198 um2),
its outputs (1,095) and its own paths (1,293). The aligner's stand mostly on
its inputs (3,347, 276 um2), 1,772 of them on the spine inputs and 1,246 on
the decoder bus. Both partitions stay over their targets.

Top hold on a scan input (run 13)
=================================

Both partitions passed sign-off in run 12, and the top failed one check:

.. code-block:: text

   fail hold/func/FF: -0.00169 ns (at least 0), scan_in[2] to u_spine.rx_blocks[131]$_DFF_P_/SI; 1 of 7945 endpoints miss, by 0.00169 ns in all

The eco stage had read that path at +1.2 ps and left it, because its rounds
ran only on a miss. A round now also runs while hold is under the level's
margin, and the top's margin is 5 ps. Run 13 padded the path with three hold
cells, and the partitions' layouts stayed as in run 12.

Results
=======

Setup is the worst at SS and hold the worst over both modes and corners.
Both partitions gave SIGNOFF PASS in runs 09, 10, 12 and 13.

==========  ======  ==============  ==========  ===========  =========  ============  ==========================
Level       Run     Setup at SS     Hold        IR drop      Coverage   DRC markers   Verdict
==========  ======  ==============  ==========  ===========  =========  ============  ==========================
aligner     10      +4.5 ps         +3.1 ps     0.23 %       99.5 /     0             SIGNOFF PASS
                                                             99.4 %
slice       10      +5.3 ps         +0.9 ps     0.35 %       99.4 /     0             SIGNOFF PASS
                                                             99.4 %
courser     09      +50.7 ps        +2.0 ps     1.07 %       98.8 /     8,386         SIGNOFF FAIL (drc, with
                                                             98.8 %                   two rows to remove)
courser     10      +84.0 ps        +3.0 ps     1.01 %       98.8 /     8,386         SIGNOFF OPEN (drc,
                                                             98.8 %                   M4.W.3 pending)
aligner     13      +5.8 ps         +6.0 ps     0.24 %       99.5 /     0             SIGNOFF PASS
                                                             99.4 %
slice       13      +6.8 ps         +0.6 ps     0.35 %       99.4 /     0             SIGNOFF PASS
                                                             99.4 %
courser     12      +80.3 ps        -1.7 ps     1.13 %       98.8 /     8,386         SIGNOFF FAIL (slack)
                                                             98.8 %
courser     13      +80.3 ps        +5.1 ps     1.13 %       98.8 /     8,386         SIGNOFF OPEN (drc,
                                                             98.8 %                   M4.W.3 pending)
==========  ======  ==============  ==========  ===========  =========  ============  ==========================

The partitions of run 12 and 13 are the same layouts, with the same figures.
The own checks of run 13 passed but for the partitions' routed utilization:

.. code-block:: text

   PASS flat func ss setup WNS 28.7 ps TNS 0.0 ps, boundary 48.4 ps, inside levels 28.7 ps
   PASS flat func ff hold WNS 5.4 ps TNS 0.0 ps, boundary 15.3 ps, inside levels 5.4 ps
   PASS clock_skew_ss 8.9ps (u_slice2/core_clk to u_slice0/core_clk)
   PASS clock_skew_ff 3.5ps (u_slice0/core_clk to u_slice3/core_clk)
   PASS ir_drop_total 1.480% (courser 1.135 + slice 0.345)
   FAIL utilization 61.8% (planned 60.0%) above 60.0 %
   FAIL utilization 64.9% (planned 59.0%) above 64.0 %

Run 10's own checks read 4.6 and 2.1 ps of pin skew, 20.5 ps of hold across
the boundaries and the routed utilization of 62.4 and 66.5 %. The top's
setup at sign-off rose from +50.7 ps (run 09) to +84.0 ps (run 10) and
stood at +80.3 ps in run 13.

Not run or not judged here: the SRAM views are typical only, so every
timing figure through them is an estimate, and the DRC deck of each run
sampled 304 of the top's 1,519 windows.
