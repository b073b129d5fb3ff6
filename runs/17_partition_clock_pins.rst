================================================================
Runs 57 to 59: the final top's partition clock pins on its wires
================================================================

The layout of run 51 left the final revision's top over the target check's
share of the boundary budget for the skew among the partitions' clock pins
at SS. The eco stage now sizes the pins' leaf buffers again on the extracted
wires where the pins miss their shares, and the final revision was laid out
again and signed off. No other level's layout changed.

1. The miss
===========

The target check on the final top of run 51 (commit b5b5a47):

.. code-block:: text

   NOTE clock_arrival_ss u_aligner/core_clk     168.9 to   192.4 ps, middle   180.6 ps
   NOTE clock_arrival_ss u_slice0/core_clk      178.4 to   202.8 ps, middle   190.6 ps
   NOTE clock_arrival_ss u_slice1/core_clk      173.1 to   196.6 ps, middle   184.9 ps
   NOTE clock_arrival_ss u_slice2/core_clk      165.5 to   188.7 ps, middle   177.1 ps
   NOTE clock_arrival_ss u_slice3/core_clk      170.2 to   194.3 ps, middle   182.3 ps
   FAIL clock_skew_ss 13.5ps (u_slice2/core_clk to u_slice0/core_clk) above 10.0 ps
   PASS clock_skew_ff 3.2ps (u_slice2/core_clk to u_slice0/core_clk)

Each pin has a leaf buffer of its own. The clock paths to the pins at SS,
read on the final database of run 51 with the SS views alone (a scratch
session that was not kept), share the root and the level below it, and
differ from the third level on. Delays are of the falling edge, the
reports' longest:

==========  ====================  ================  ==============  ================
Pin         Levels 3 and 4        Leaf buffer       Leaf load (fF)  Leaf delay (ps)
==========  ====================  ================  ==============  ================
u_aligner   BUFx8, BUFx12f        BUFx12f           5.6             35.4
u_slice0    BUFx12f, BUFx8        BUFx4             6.5             45.0
u_slice1    BUFx12f, BUFx8        BUFx12            9.6             36.1
u_slice2    BUFx12f, BUFx12f      BUFx12f           8.5             32.8
u_slice3    BUFx12f, BUFx12f      BUFx6f            8.7             37.6
==========  ====================  ================  ==============  ================

The tree stage sizes the leaf buffers on placement estimates, each toward
the pins' mean arrival at SS and FF with the FF miss counted double (its
share is 5 ps against 10). On the estimates it left the pins 8.0 ps apart
at SS (203.7 to 211.7 ps) and 5.7 ps at FF, and u_slice0 kept a BUFx4; on
the extracted wires that buffer is 7.4 to 12.2 ps slower than the other
leaves at SS, and 0.2 to 5.6 ps at FF (24.7 ps against 19.1 to 24.5 ps).

2. The mend
===========

Commit 52843af adds a step to the eco stage, ahead of its repair rounds.
It reads the pins' arrivals on the extracted wires, one corner's scene at a
time; in a trial on run 51's routed top they equalled the target check's,
which loads one corner alone, to 0.1 ps. Where the spread at either corner
exceeds its share, each leaf buffer in turn takes the size of the tree's
pin buffer list that gives the least skew over both corners, each spread
counted against its share, until a pass over the pins changes none. The
resized buffers are then legalized and their nets routed again, and the
wires are extracted anew.

Run 57 is `make handoff` and `make REVISION=final handoff` at THREADS=4 at
commit 52843af, which redid every level from the floorplan, since the
procedures that read the pins moved from the tree stage into a file of
their own. The final top's eco log:

.. code-block:: text

   eco: partition clock pins at ss routed: 180.6 190.6 184.8 177.1 182.2 ps
   eco: partition clock pins at ff routed: 113.0 114.9 112.1 111.6 114.4 ps
   eco: clkbuf_leaf_3_core_clk takes BUFx3_ASAP7_75t_L for u_slice0/core_clk, skew cost 0.786
   eco: clkbuf_leaf_2_core_clk takes BUFx10_ASAP7_75t_L for u_slice1/core_clk, skew cost 0.769
   eco: clkbuf_leaf_1_core_clk takes BUFx6f_ASAP7_75t_L for u_slice2/core_clk, skew cost 0.549
   eco: clkbuf_leaf_3_core_clk takes BUFx12_ASAP7_75t_L for u_slice0/core_clk, skew cost 0.468
   eco: partition clock pins at ss after resizing 3 buffers: 180.6 184.0 183.9 179.3 181.1 ps
   eco: partition clock pins at ff after resizing 3 buffers: 113.0 112.1 111.2 111.9 113.5 ps

The pins are listed as u_aligner, then u_slice0 to u_slice3. The stage's
timing:

.. code-block:: text

   route    setup    36.13 ps  hold     4.64 ps
   pins     setup    38.45 ps  hold     4.64 ps
   round 1  setup    38.45 ps  hold     5.06 ps
   final    setup    38.45 ps  hold     5.06 ps

The router left no marker but the 1,135 on pins of the die's inner edges,
as in run 51, and the top's standard cell area is 1,112.6 um2 (8,911
cells). Every other level's DEF after the eco stage is the one signed off
in runs 52 to 56, byte for byte: MD5 28f39892 (aligner), 93be98be (slice),
6c91f50c (top) and 408da6c2 (final slice). The base top's pins were within
their shares on its extracted wires (176.3 to 180.1 ps at SS, 111.3 to
114.8 ps at FF), so the step changed nothing there. The final top's DEF
after the eco stage has MD5 72a9f5fd.

3. Sign-off
===========

Runs 58 and 59 are `make REVISION=final signoff SIGNOFF_OPTIONS=--record`
at THREADS=4 on the build of run 57, at commit 52843af (42 minutes):

.. code-block:: text

   SIGNOFF PASS slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS courser-final: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's levels check read the final slice's run 58 and the aligner's run
52, as in run 56.

===  ===============  ===========  ==========  ==========  =========
Run  Level            Setup (ps)   Hold (ps)   Power (mW)  IR drop
===  ===============  ===========  ==========  ==========  =========
58   slice (final)    +5.8         +1.0        51.1        0.36 %
59   courser (final)  +70.1        +5.2        266.1       0.97 %
===  ===============  ===========  ==========  ==========  =========

Both equal runs 55 and 56 in these figures; the top's worst paths lie
inside the top, away from the resized buffers. In `runs/signoff.csv` the
final top's cell area, power and wire length moved in their last digit.

The own checks that the same make ran afterwards:

.. code-block:: text

   PASS flat func ss setup WNS 4.7 ps TNS 0.0 ps, boundary 39.4 ps, inside levels 4.7 ps
   PASS flat func ff hold WNS 6.1 ps TNS 0.0 ps, boundary 16.9 ps, inside levels 6.1 ps
   FAIL utilization 60.6% (planned 60.0%) above 60.0 %
   FAIL utilization 65.9% (planned 59.0%) above 64.0 %
   PASS clock_skew_ss 4.7ps (u_slice2/core_clk to u_slice0/core_clk)
   PASS clock_skew_ff 2.3ps (u_slice1/core_clk to u_slice3/core_clk)
   PASS macro_placement 4/4 macros as in the base
   PASS macro_placement 5/5 macros as in the base

The floorplan and scan, scan shift and reset checks passed at every level,
and the make ended with exit status 2 for the two utilization items. The
setup across the boundaries rose from +37.2 to +39.4 ps.

A clean-clone `.ci/run` of commit 83f82e0 passed in 33 minutes, and its
DEFs after the eco stage equal run 57's byte for byte at every level of
both revisions (the final top's MD5 72a9f5fd).

4. Open
=======

- The aligner's routed utilization, 60.6 % against 60 %, unchanged.
- The final slice's routed utilization, 65.9 % against 64 %, unchanged.
- The base revision was not signed off again at commit 52843af; its DEFs
  after the eco stage are those of runs 52 to 54 byte for byte.
