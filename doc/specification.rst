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

On receive the shim side of a slice loses a cycle for each word written to
its single-port receive SRAM, so with a backlog it passes about 0.74 blocks
per cycle while the decoder runs at its full rate, and one per cycle
otherwise.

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
in section 9 of the Courser-FXT Interface Specification. The final adds no
port, and the aligner and the top are the same in both revisions.

One RTL tree builds both revisions. The package courser_revision_pkg sets the
parameter REVISION to 1 when the macro COURSER_FINAL is defined and to 0
otherwise, and every part of the test pattern logic stands in a generate
block on REVISION. The base revision reads none of the test pattern sources,
and its slice and top netlists are the same, byte for byte, as before the
drop. ``make REVISION=final`` builds the final revision.

7.1 Units
---------

The table below gives the place of each unit in the slice.

==================  ==========================================  ==========================================
Unit                Place                                       Blocks it acts on
==================  ==========================================  ==========================================
Receive generator   Input of the shim register, behind the      Data slots loaded into the shim register
                    output queue                                while it is enabled
Receive checker     Output of the receive transcoder            Data slots as they enter the output queue
Transmit generator  Input of the write register, behind the     Data slots that were taken from the shim
                    reverse transcoder                          while it was enabled
Transmit checker    Shim input register                         Data slots taken from the shim
==================  ==========================================  ==========================================

A generator switches at the input of a register that the datapath already
has, so it adds no cycle, and with every unit disabled the slice behaves at
its ports as in the base revision. After an enabling write the receive
generator lets the data slot already in the shim register pass, and the
transmit generator replaces every data slot taken after the write. A
transmit pattern block enters the write register as four data 66b blocks.
After a disabling write each generator can still send one pattern block, the
one in the shim register or the one waiting in the shim input register.

7.2 Pattern generation
----------------------

A generator or a checker keeps 31 bits, the pattern bits just before its next
block, and makes the 256 bits that follow in one cycle. Squaring x^31 + x^28
+ 1 gives x^62 + x^56 + 1, so b(n) = b(n - 31s) xor b(n - 28s) holds for s =
1, 2, 4 and 8. Each bit takes the longest stride that stays inside the 287
bits of state and block, which costs one XOR gate a bit and leaves every bit
within four gates of the state. The last 31 bits of the block are the next
state. A generator starts from the 31 bits before b(0), 0x0E38E38E with
b(-31) in bit 0, so that its block 0 begins with the 31 ones of the seed.

7.3 Checker
-----------

The checker is a pipeline of three stages, listed below with the flip-flops
that each adds.

=======  ==================================================================  ==========
Stage    Work                                                                Flip-flops
=======  ==================================================================  ==========
Compare  Pattern bits from the reference, differences with the payload, 37   112, and
         counters of seven bits three full adders deep, match of all 256     31 for the
         bits, next reference                                                reference
Count    Three partial sums of up to 91, lock on a match after a loaded      21
         reference
Decide   Sum of the parts, fail at 32 or more, loss at the fourth failing    10
         block in a row
=======  ==================================================================  ==========

A lock found in the count stage applies at once to the block being compared,
so the block after the locking one is already compared with the free-running
reference and counted. A loss found in the decide stage stops the count of
the checked blocks behind it in the pipeline, up to two. Those blocks are
compared with the free-running reference and do not reload it, so a correct
pattern stream locks the checker again within the fourth checked block after
the loss. Disabling a checker clears its lock and drops the counts still in
its pipeline.

The error and lock-loss counters take the decide stage's result one cycle
later. Each keeps 32 bits, of which the low nine take the increment and the
upper 23 step on their carry.

In the final revision the receive transcoder's selects are decoded from the
flag SRAM's output and kept in seven flip-flops beside the read register,
where the SRAM path has time to spare. The transcoded block then arrives
earlier in the cycle, which the receive checker's compare stage needs. It
raised the ideal slack of the output queue's entries from 75.7 ps to 266.3
ps at synthesis.

7.4 Size and timing
-------------------

The table below compares the slice's synthesis in both revisions (SS, LVT,
ideal clocks, estimated wires).

=========================  ========  ========  ================
Figure                     Base      Final     Change
=========================  ========  ========  ================
Cells                      11,709    16,223    +4,514
Flip-flops                 5,388     5,950     +562 (+10.4 %)
Area with SRAMs (um2)      5,287.5   5,935.5   +648.0 (+12.3 %)
Standard-cell area (um2)   2,139.8   2,787.8   +648.0 (+30.3 %)
Worst ideal slack (ps)     -23.6     -14.1
=========================  ========  ========  ================

Trial builds with units left out put about 447 um2 in the two checkers,
129 um2 in the two generators and 72 um2 in the registers and counters. The
648 um2 are 6.2 % of the slice's 10,383 um2 core, against the five points
between the utilization targets of the base and the final revision.

The worst slack of both revisions lies on paths of the transmit read-ahead
and the registers, which the drop does not touch. The new paths with less than 60 ps of ideal slack are listed below.
Every other new path, the generators' multiplexers and the fail, loss and
lock decisions among them, has 60 ps or more.

=====================================================  ==========
Path                                                   Slack (ps)
=====================================================  ==========
Transmit error counter, low sum and carry              22.3
Receive checker, match of all 256 bits                 25.6
Lock-loss counters                                     30.4, 38.4
Receive error counter                                  30.6
Receive checker, seven-bit counters                    32.2
Transmit checker, seven-bit counters                   48.4
Receive checker, count stopped by a loss               55.8
=====================================================  ==========

The final's flip-flops join the slice's twelve scan chains, about 496 a chain.
The outlines, the macro placement and every pin of the base revision are
kept.
