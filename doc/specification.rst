=====================================
Courser-FXT Design Specification
=====================================

Courser-FXT sits between the RS(544,514) decoder and encoder of one 400GBASE-R
switch port and a FlexE shim that is built for 100G instances. On receive it
finds the 257b blocks in the decoder's message words, removes the
alignment-marker groups, descrambles, removes the FlexE pad blocks, undoes the
256b/257b transcoding and deals the 66b blocks of the four interleaved 100G
instances to four instance slices. Each slice restores the 100GBASE-R marker
slots, transcodes again and gives 257b blocks to the shim. Transmit is the
mirror image. The block is built in ASAP7 at 1.41 GHz. Ports, formats and
registers are given in the Courser-FXT Interface Specification.

1. Function
===========

1.1 Receive
-----------

The aligner's receive path is a pipeline that never stalls, because the
decoder can't be held. Its stages are listed below in order.

=====  ==============================  ================================================
Step   Unit                            Work
=====  ==============================  ================================================
1      Input register                  Captures the 320-bit word, dec_am and its position
2      Offset update                   Next slot start = offset + 320 - 257 x slots taken
3      Extraction shifter              Two 257-bit slots from a 640-bit window, two stages
4      Marker removal                  Drops the eight slots of each marker group
5      Descrambler                     x^58 + x^39 + 1, feed-forward
6      Pad removal                     Drops the two slots after each marker group
7      Reverse transcoders (two)       One 257b block into four 66b blocks each
8      Deal                            66b block j of each 257b block to instance j
=====  ==============================  ================================================

The offset update is the only loop in the path, and no data passes through
it. The offset register is replicated so that each copy drives one part of the
shifter's select tree. Pads are scrambled with the data, so they are removed
only after descrambling, or the descrambler would lose 58 bits of history.

Each slice gathers its instance's blocks into words of four, writes them to
its receive SRAM pair, reads them back, inserts the five marker slots of each
marker period, transcodes and drives the shim through a skid register.

1.2 Transmit
------------

A slot scheduler in the aligner works out, for each granted encoder word,
which slots start in it and whether each is a marker slot, a pad or data. It
sends the number of data slots along the chain as a request. Each slice pops
that many blocks from its read-ahead buffer as the returning bundle passes
it, so every instance gives one block to each data slot. The aligner then
transcodes, inserts pads, scrambles, inserts the marker groups and cuts
320-bit words from a three-slot window. Only the scrambler's 58-bit state is
in a loop, and its input terms are computed a stage ahead.

Each slice reverse-transcodes the shim's blocks, drops its marker slots,
writes words of four blocks to its transmit SRAM pair and refills a small
read-ahead buffer from it. A slice that can't supply a requested block marks
it invalid, and the aligner sends an error control block for that instance
alone.

1.3 Register access
-------------------

The AHB-Lite slave runs on fab_clk. Each access to a core register crosses to
core_clk by a tagged request and acknowledge, and the core's register block
sends it around a ring of nodes in the aligner and the four slices. A request
carries a hop count that each node decrements, and the node at which it
reaches zero performs it.

2. Rates and sizes
==================

The decoder delivers 401.5625 Gb/s of message bits. At 1.41 GHz this is 284.8
bits per cycle, so dec_valid is high on 89 % of cycles on average and on every
cycle in a burst. A burst carries 320/257 = 1.245 slots per cycle, so the
aligner extracts up to two slots per cycle.

One codeword pair carries 10,280 message bits, which is exactly 40 slots. A
marker group starts every 4,096 pairs (P = 163,840 slots) and fills eight
slots, and two pad slots follow it. Each 100G instance needs five marker
slots every 81,920 of its own 257b blocks (Q). Over two 400G marker periods
each instance receives 2 x (P - 10) = 327,660 66b blocks, and one instance
period holds 4 x (Q - 5) = 327,660, so the rates balance exactly when
Q = P / 2. The slices' 256-block buffers then absorb only the phase between
the two patterns.

Every data slot takes one block from each instance, so an instance receives
at most two 66b blocks per cycle and 1.108 on average. The spine carries two
66b lanes per instance in each direction. The sizing parameter LANES sets the
slice's shim side: four lanes move one 257b block per cycle (372 Gb/s), two
lanes one every two cycles (186 Gb/s), against a 103 Gb/s instance.

3. Latency
==========

The switch corrects timestamps by a fixed PCS delay, so both directions have
a constant latency through the aligner, at most 11 cycles. The table below
gives the latencies as built.

=========  ================================================================  ======
Direction  Measured from and to                                              Cycles
=========  ================================================================  ======
Receive    Decoder word holding a slot's last bit to its blocks on the       6
           aligner's spine output
Transmit   Block on the aligner's spine input to the encoder word holding     11
           its slot's first bit
Grant      enc_ready to the word it grants (ready latency L)                 24
=========  ================================================================  ======

The transmit request leaves the aligner three cycles after the grant and
returns ten cycles later: one cycle in the top's spine register on each way,
four slices out and four back at one cycle each.

4. Clocks, resets and modes
===========================

Every register of the datapath and of the partitions is on core_clk. Only the
AHB-Lite bridge is on fab_clk.

==========  =======================  ===========  ===========
Clock       Domain                   func         shift
==========  =======================  ===========  ===========
core_clk    Datapath and registers   709.2 ps     10 ns
fab_clk     AHB-Lite bridge          2.0 ns       10 ns
==========  =======================  ===========  ===========

Setup uncertainty is 25 ps and hold uncertainty 8 ps on both clocks in both
modes. The two clocks are asynchronous, and the only paths between them are
the handshake, which passes through two-stage synchronizers, and the held
address and data, which are stable whenever the far side samples them.

core_rst_n is synchronized in the top, and the partitions receive the
synchronized reset from a top register as a plain synchronous input. No
partition register has an asynchronous reset, because no ASAP7 scan
flip-flop has one. The reset synchronizer's two flip-flops are the only ones
with an asynchronous reset and the only ones off the scan chains.

The modes are func (scan_en and test_mode at 0) and shift (both at 1, every
clock at 10 ns). The flow's own SDC leaves scan_en and test_mode free, since
the timer passes no clock edge through an ICG whose test enable is held at 1,
and a held enable would hide the gated registers' shift paths from hold
repair.

5. Floorplan
============

The die is an L. The port's FEC block fills a 368 x 110 um notch at the lower
left, and the rest of the outline follows from the notch, the aligner and the
12 um margins and channels. The plan's first outlines were sized for the
estimated cell counts. The first synthesis gave far fewer cells (run 01 in
the runs record), so the partitions were sized again to their utilization
targets, counted as cells, taps and macros over the core. The table below
gives the outlines as built in run 02.

====================  ============================================  ==============
Object                Place                                         Size (um)
====================  ============================================  ==============
Die                   L, bounding box 488 x 307, notch 368 x 110    109,336 um2
courser_aligner       x = 379.872, y = 12.096 to 127.096            96 x 115
u_slice3 to u_slice0  Upper arm, every 76.896 um, u_slice0 at       64.896 x 160
                      x = 351.072, y = 139.008 to 299.008
Top logic region      Right edge, beside u_slice0                   72 wide
Encoder turn strip    Between the notch (y = 110) and the slices    29 high
====================  ============================================  ==============

The aligner keeps the plan's place, 12 um from the notch's vertical edge and
12 um below the slices, which leaves 17 um of its left edge above the notch
for the encoder bus. The slices stand in a row with 12 um channels, so the
left end of the upper arm, about 108 um wide, holds no partition. The
decoder bus enters on the notch's vertical edge and crosses 12 um into the
aligner. The encoder bus leaves the notch's top edge, in reverse order so
that its wires do not cross, and reaches the aligner's left edge above the
notch. The spine leaves the aligner's top edge and turns into u_slice0's
right edge. A 12 um channel holds about 500 horizontal tracks on M2, M4 and
M6, and the spine needs about 1,100 wires, so the spine runs through the
slices as a registered chain rather than in a channel.

In each slice the two 64x256 SRAMs (33.25 x 46.8 um) and their 64x21
partners (5.51 x 11.2 um) stand in one column on the left edge, centred in
height, each 64x21 above its 64x256, mirrored so that their M4 pins face the
logic. A 12 um band on the pin side holds the read registers and the SRAM
input hold buffers and no other logic. The chain and ring pins share the
47 um of left edge below and above the column, each output at the height of
the input it feeds on the next slice, and the 520 shim pins use the whole top
edge.

The placed slice and aligner of run 02 are shown below, drawn by
``make picture`` from their placed DEFs.

.. image:: images/slice.png
   :width: 30%

.. image:: images/aligner.png
   :width: 45%

6. Physical targets
===================

The following targets apply at every level unless the level is named.

=======================  ==========================================
Target                   Value
=======================  ==========================================
Setup                    SS, 0.63 V, 100 C, 5 % OCV
Hold                     SS and FF, 5 % OCV
SLVT share               28 % of cells at most, LVT base
Utilization              slice 64 % with the final drop (59 % base),
                         aligner 60 %
Channels                 12 um at most
Static IR drop           3 % per rail: 2.5 % top, 0.5 % in each
                         partition
Routing layers           partitions M1 to M6, top M1 to M7, power on
                         M8 and M9
Scan chains              about 850 flip-flops or fewer in the base
                         revision
=======================  ==========================================

The IR-drop limit is split because the drops of the levels add. IR analysis
takes 7 mW for each 64x256 SRAM and 1.5 mW for each 64x21.

7. Final revision
=================

The final revision adds a PRBS31 generator and checker for each direction to
every slice, on its 257b instance stream, with their registers on the slice's
ring node. The pattern, the registers and the checker's lock rules are given
in section 9 of the Courser-FXT Interface Specification. One RTL tree builds
both revisions: the parameter REVISION of courser and courser_slice is 0 for
the base and 1 for the final, and the base revision has no test pattern logic.
The final adds no port, and the aligner is the same in both.

On receive, the generator and checker stand at the output of the slice's
transcoder, ahead of the shim's skid register. On transmit, they stand at the
shim input register, ahead of the reverse transcoder. Each unit handles at
most one 257b block a cycle. A generator keeps a 31-bit state and makes the
next 256 pattern bits from it in one cycle. A checker compares the block with
the 256 bits that follow its reference in the cycle that it takes it, and adds
the number of differing bits to its counter in the next cycle, through a
pipelined population count.

The final's flip-flops join the slice's twelve scan chains. The outlines, the
macro placement and every pin of the base revision are kept.
