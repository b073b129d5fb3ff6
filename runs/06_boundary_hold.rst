=====================================================
Runs 14 and 15: slice setup in CI and the hop budgets
=====================================================

Run 14 is CI's run of commit e99e793 (the SRAM landings and the new top
outline), built again on this machine with the same thread count (4), which
gave the same figures. The slice's routed gate failed on setup:

.. code-block:: text

   FAIL setup_slack -6.0ps@ss negative
   receive_blocks[0][30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  884.28  890.31   -6.03 (VIOLATED)

The path runs from chain_rx_in[30] through its input buffer and two hold
buffers (185 ps at SS) to a register whose clock arrives 40 ps before the
slice's reference pin. Its hold slack at FF was +36.4 ps. The ECO rounds
size cells only, and hold buffers are kept out of sizing, so nothing moved.
Sixteen more endpoints of the same two kinds (chain inputs and shim_rx
outputs, both hold-padded) had negative slack.

Cause
=====

Every partition input had a -40 ps minimum delay, estimated as 5 % of
300 ps of clock path on each side at FF plus 10 ps of spread. That estimate
counts again the OCV that each level's own view already holds, since each
level times its ports against a register's clock pin, derated early on one
side of a hop and late on the other. The budget now holds only what lies
between the levels, from run 14's trees at FF:

==========================  =======================  =============
Figure at FF (run 14)       Early                    Late
==========================  =======================  =============
Top tree to partition pins  89.0 to 93.7 ps          100.8 to 105.5 ps
Common trunk of the pins    60.7 ps                  68.9 ps
Aligner reference pin       122.2 ps                 141.4 ps
Slice reference pin         131.5 ps                 153.2 ps
Top spine registers         211.0 ps                 -
==========================  =======================  =============

The hops into the aligner are now repaired by their senders (the top's
spine registers, ring master and reset distribution, and each slice's ring
response), because the final revision keeps the aligner. The derivation and
the figure set for each hop class stand in the constraints' boundary budget.

Results
=======

Run 15 built every level again with the new budget at 4 threads. Every
routed gate passes, and the flat timing check passes in both modes at SS
and FF.

===============================  ===============  ===============
Figure                           Run 14           Run 15
===============================  ===============  ===============
Aligner setup / hold (flow)      +5.1 / +5.9 ps   +9.1 / +5.6 ps
Slice setup / hold (flow)        -6.0 / +3.7 ps   +3.2 / +2.6 ps
Top setup / hold (flow)          +48.0 / +5.2 ps  +55.6 / +7.1 ps
Aligner hold buffers             3,466            2,159
Slice hold buffers               4,271            4,386
Aligner routed utilization       61.8 %           60.6 %
Slice routed utilization         65.7 %           65.7 %
Flat hold at FF, boundary        not run          +17.7 ps
===============================  ===============  ===============

Hold buffers by the port they pad (`make report-hold-cells`):

==================  ===========  ===========
Aligner             Run 14       Run 15
==================  ===========  ===========
spine_tx_in         1,480        344
dec_data            951          928
ring_req_in         126          20
ring_rsp_in         97           11
inside the level    721          716
==================  ===========  ===========

==================  ===========  ===========
Slice               Run 14       Run 15
==================  ===========  ===========
chain_rx_in         1,160        971
chain_tx_in         507          372
ring_req_in         114          86
ring_rsp_in         99           75
shim_rx_data (out)  214          333
shim_tx_data        316          310
ring_rsp_out (out)  0            21
inside the level    1,818        2,187
==================  ===========  ===========

The flat check at FF lists the hops into the aligner as their own kinds:
spine_tx_in +17.7 ps, ring_req_in +19.7 ps, spine_tx_count_in +34.7 ps and
ring_rsp_in +63.9 ps. The hops into the slices keep more than they need:
chain_rx_in +61.7 ps and chain_tx_in +73.1 ps.

What stays open
===============

The slice's boundary inputs lost about 380 hold buffers, but the buffers
inside the level (the SRAM inputs and the shim_rx outputs) rose by about
500 between the two builds, so its utilization did not move. The decoder
bus keeps its -40 ps port budget, and its capture registers were not moved
to an early clock branch, so its 928 hold buffers stay. The partitions'
clock trees were not made shallower. No whole sign-off has run on run 15.
