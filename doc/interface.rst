==========================================
Courser-FXT Interface Specification
==========================================

Courser-FXT converts one 400GBASE-R port into four 100G FlexE instances and
back. This document gives what is seen at the ports and the registers, fully
enough to verify the block from. The plan (Courser-FXT Design Specification)
gives the structure behind it.

1. Conventions
==============

Bit 0 of every bus is the first bit on the line. A 66b block, a 257b block
and a 320-bit word are all written with bit 0 first. A cycle is one period of
the clock named; "edge N after X" counts rising edges strictly after the
event X, starting at 1. A signal is high in cycle c when it is sampled high by
the rising edge that ends cycle c.

2. Clocks and resets
====================

The following table lists the clock, reset and test ports of the top level.

=============  =====  ==============================================================
Port           Dir    Function
=============  =====  ==============================================================
core_clk       in     Datapath, partitions and register file; 709.2 ps (1.41 GHz)
fab_clk        in     AHB-Lite bridge only; 2.0 ns, asynchronous to core_clk
core_rst_n     in     Core domain reset, active low, asserted asynchronously
fab_rst_n      in     Fabric domain reset, active low, released on a fab_clk edge
scan_en        in     Scan shift enable, 0 in functional mode
test_mode      in     Test mode, 0 in functional mode
scan_in[N]     in     Scan chain inputs, N = SCAN_CHAINS of the level
scan_out[N]    out    Scan chain outputs
=============  =====  ==============================================================

Each level brings its own scan chains to its ports. The top's scan_in and
scan_out are the concatenation below, lowest bits first.

==========  ======  ===============
Level       Chains  Top scan bits
==========  ======  ===============
courser     4       3:0
aligner     16      19:4
u_slice0    12      31:20
u_slice1    12      43:32
u_slice2    12      55:44
u_slice3    12      67:56
==========  ======  ===============

2.1 Core reset
--------------

core_rst_n is synchronized in the top. While the core is in reset:

* words on dec_data are ignored,
* enc_valid, every shim_rx{i}_valid and every shim_tx{i}_ready are low,
  and are sampled low by the fourth core_clk edge after core_rst_n falls,
* enc_ready and shim_rx{i}_ready are ignored,
* every AHB access to a core register gets an ERROR response and is never
  performed later, and an access in flight when the reset asserts ends with
  ERROR unless the core had already performed it, in which case it may end
  OKAY (the reset then clears its effect),
* every register and counter returns to its reset value.

The core leaves reset in a fixed cycle after core_rst_n rises. The core ports
take their first transfer as follows.

====================  =============================================================
Port                  First transfer after core_rst_n rises
====================  =============================================================
dec_valid, dec_data   the word sampled by edge 5; words sampled by edges 1 to 4 are
                      dropped
enc_ready             the grant sampled by edge 5 is the first that is served
shim_tx{i}_ready      rises after edge 5, so the first block is taken by edge 6
shim_rx{i}_valid      low until data has crossed the block
====================  =============================================================

The fabric domain sees a copy of the core reset state through a synchronizer.
That copy stays asserted for at least 8 core_clk cycles after core_rst_n
falls, however short the pulse. It drops at most 8 core_clk cycles after the
core leaves reset, and at the rated clocks the fabric domain sees the core
running at most 8 fab_clk cycles after core_rst_n rises. Accesses before that
get ERROR, and every access whose address phase comes after it is performed.
The core takes requests only after the fabric domain has seen the copy
asserted, so fab_clk must run whenever core_rst_n is asserted and until the
fabric domain sees the core running. If no fab_clk edge samples the copy,
every later access to a core register waits without end, and only a core reset
with fab_clk running clears this. The core's register crossing is initialized
only by the core reset, so core_rst_n must be asserted after power-up.

2.2 Fabric reset
----------------

fab_rst_n resets the AHB-Lite bridge alone, and the core keeps running and
passing traffic. Its assertion passes two fab_clk synchronizer stages, so
the bridge is reset by the third fab_clk edge that samples fab_rst_n low,
and ahb_hreadyout is high and ahb_hresp low from the fourth such edge until
the release. The release takes effect at the first fab_clk edge that samples
fab_rst_n high, so an access whose address phase is sampled by that edge is
taken. A pulse that fewer than three edges sample does not reset the bridge.
An access in progress then runs to its end, and the first access after the
pulse may get wait states before it is taken.

An accepted access waits three fab_clk cycles before its request goes to the
core, unless it is taken on the edge that ends an OKAY response to an access
to a core register. Such an access waits three or four: four at fab_clk
periods of two core_clk periods, either one at periods between two and four
core_clk periods as the phase of the two clocks falls, and three at periods
above four core_clk periods. A fabric reset that takes effect before its
request goes cancels it, and it is not performed. This keeps a word
captured while the reset asserts from reaching the core. An access whose
request has gone to the core is performed exactly once with its own address
and data, and its response is dropped if the bridge has been reset
meanwhile. After a fabric reset the bridge starts no new core access until
that access has ended. An access that arrives in that time is held with
wait states and then performed.

3. Data formats
===============

3.1 66b block
-------------

Bits 1:0 are the sync header and bits 65:2 the payload, as in IEEE 802.3
clause 82. A data block has bit 0 = 0 and bit 1 = 1. A control block has
bit 0 = 1 and bit 1 = 0, and its block type field is payload bits 7:0
(block bits 9:2). Every block inside Courser-FXT has one of these two headers.

The error control block is a control block with block type 0x1E followed by
eight 7-bit control characters of value 0x1E. The idle control block has
block type 0x1E followed by eight 7-bit characters of value 0x00.

3.2 257b block
--------------

Four 66b blocks (block 0 first) are transcoded into one 257b block by the
method of IEEE 802.3 clause 91.5.2.5. The bit layout below is the one this
block uses and the testbench checks.

* All four blocks are data: bit 0 = 1, and bits 256:1 are the four 64-bit
  payloads, block 0 in bits 64:1.
* At least one control block: bit 0 = 0, bit 1+j = 1 if block j is a data
  block and 0 if it is a control block (j = 0 to 3), and bits 256:5 are the
  four payloads in order with payload bits 7:4 of the first control block
  removed (the second nibble of its block type field).

Reverse transcoding restores the removed nibble from the retained one with
the following table, which covers every block type of IEEE 802.3 clause 82.
A retained nibble of 0 restores 0x00. A 257b block with bit 0 = 0 and all
four flags 1 is not legal. It gives four data blocks of undefined content,
and alignment is kept.

========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Retained  0x1   0x2   0x3   0x4   0x5   0x6   0x7   0x8   0x9   0xA   0xB   0xC   0xD   0xE   0xF
Restored  0xE1  0xD2  0x33  0xB4  0x55  0x66  0x87  0x78  0x99  0xAA  0x4B  0xCC  0x2D  0x1E  0xFF
========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

On the 400G side, 66b block j of every data 257b block belongs to instance j.
On the shim side, a 257b block holds four consecutive 66b blocks of one
instance.

A pad block is the transcoding of four idle control blocks. The error
257b block used on transmit replaces each missing 66b block by the error
control block before transcoding.

3.3 400G slot stream
--------------------

The 400G message stream is a sequence of 257-bit slots. Slot positions count
from the first slot of an alignment-marker group:

==================  =====================================================
Slot position       Content
==================  =====================================================
0 to 7              Alignment-marker group, 2,056 bits, not scrambled
8 and 9             FlexE pad blocks, scrambled
10 to P-1           Data 257b blocks, scrambled
==================  =====================================================

P is 163,840 slots in service (4,096 codeword pairs of 40 slots). On transmit
P is the register TX_AM_PERIOD. On receive every group is marked by the
decoder, and a new group may start at any slot boundary.

The scrambler is the self-synchronizing scrambler of IEEE 802.3 clause 49.2.6
(x^58 + x^39 + 1), run over every bit of every pad and data slot in order,
and halted over the marker groups. Scrambled bit s(n) = d(n) xor s(n-39) xor
s(n-58), and the descrambler inverts it from the received bits alone. The
transmit scrambler starts from an all-zero state after core reset.

On transmit the marker group's 2,056 bits are sent as zeros. The encoder
overwrites them with the alignment markers, at the position given by enc_am
and enc_am_pos.

3.4 Instance stream
-------------------

Each shim stream carries 257b blocks of one instance. A marker period holds
Q blocks, of which blocks 0 to 4 are marker slots (20 66b marker positions)
and blocks 5 to Q-1 are data. Q is the register MARKER_PERIOD of the slice,
81,920 in service. The rates balance exactly when Q = P/2, so tests that
shorten P shorten Q with it.

On receive, a marker slot is sent with shim_rx{i}_am high and data all zero.
On transmit, every block with shim_tx{i}_am high is dropped, whatever its
data. The transmit side does not check the marker period.

3.5 Chain slot
--------------

The spine between the aligner and the slices carries bundles of four slots,
one for each instance. A slot is 134 bits.

=======  ========================================
Bits     Content
=======  ========================================
65:0     66b block 0 (the earlier)
131:66   66b block 1
132      valid of block 0
133      valid of block 1
=======  ========================================

Slot k of a bundle is bits 134k+133:134k. A 2-bit count gives the number of
data slots (0 to 2) that a transmit request asks for.

4. Top-level ports
==================

4.1 Decoder interface
---------------------

The decoder interface is valid only and can't be held.

================  =====  =========================================================
Port              Dir    Function
================  =====  =========================================================
dec_valid         in     dec_data holds a word of the message stream
dec_data[319:0]   in     Message word, bit 0 first
dec_am            in     The word holds the first bit of an alignment-marker group
dec_am_pos[8:0]   in     Position in the word of that bit, 0 to 319
================  =====  =========================================================

The aligner is out of lock after reset and drops every word until the first
dec_am, which locks it without counting a lock loss. A dec_am at any slot
boundary in the word starts a marker group there. A dec_am anywhere else
counts a lock loss (RX_LOCK_LOSS), drops the slot that was being collected and
starts a marker group at the new position. The period between groups is not
checked, and dec_am is ignored while dec_valid is low. The descrambler's
history is kept across a lock loss, because the two pad slots refill it
before the first data slot.

4.2 Encoder interface
---------------------

enc_ready is a grant with a fixed ready latency L = 24 cycles. A word is sent
in cycle t exactly when enc_ready was high in cycle t - L, and the encoder
takes every such word. L is counted from the enc_ready pin to enc_data and
includes the round trip through the slices.

================  =====  =========================================================
Port              Dir    Function
================  =====  =========================================================
enc_ready         in     Grant for the word L cycles later
enc_valid         out    enc_data holds a word
enc_data[319:0]   out    Message word, bit 0 first
enc_am            out    The word holds the first bit of a marker group
enc_am_pos[8:0]   out    Position in the word of that bit
================  =====  =========================================================

enc_am_pos has a meaning only in a word with enc_am high, and enc_data,
enc_am and enc_am_pos have none while enc_valid is low. The first word after
core reset starts with a marker group at bit 0. Words
are cut from one continuous slot stream, so their content does not depend on
the grant pattern, except where an instance runs short (section 6.3).

4.3 Shim interface
------------------

There are four receive and four transmit streams, i = 0 to 3. A block moves
when valid and ready are both high.

========================  =====  ============================================
Port                      Dir    Function
========================  =====  ============================================
shim_rx{i}_valid          out    A 257b block of instance i is offered
shim_rx{i}_ready          in     The shim takes it
shim_rx{i}_data[256:0]    out    The block
shim_rx{i}_am             out    The block is a marker slot
shim_tx{i}_valid          in     A 257b block of instance i is offered
shim_tx{i}_ready          out    The slice takes it
shim_tx{i}_data[256:0]    in     The block
shim_tx{i}_am             in     The block is a marker slot
========================  =====  ============================================

A block that is offered stays offered, unchanged, until it is taken. The
slice keeps this rule on receive and expects it of the shim on transmit.
shim_rx{i}_ready acts in the cycle in which it is sampled, so a slice can pass
one block per cycle. At LANES = 4 a slice offers up to one block per cycle.
The shim may hold shim_rx{i}_ready low until it sees shim_rx{i}_valid, and
raise it in the next cycle.

4.4 AHB-Lite interface
----------------------

The slave follows AMBA 3 AHB-Lite. Only 32-bit accesses to word addresses are
supported.

=================  =====  =====================================================
Port               Dir    Function
=================  =====  =====================================================
ahb_hsel           in     Slave select
ahb_haddr[11:0]    in     Byte address
ahb_htrans[1:0]    in     IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite         in     Write when high
ahb_hsize[2:0]     in     Must be 2 (32 bits)
ahb_hburst[2:0]    in     Ignored; each beat is a single access
ahb_hprot[3:0]     in     Ignored
ahb_hmastlock      in     Ignored
ahb_hwdata[31:0]   in     Write data, in the data phase
ahb_hready         in     Previous transfer has ended
ahb_hreadyout      out    Low for wait states
ahb_hresp          out    ERROR when high, two-cycle response
ahb_hrdata[31:0]   out    Read data
=================  =====  =====================================================

An access is taken when ahb_hsel, ahb_hready and htrans NONSEQ or SEQ are
sampled high together. IDLE and BUSY get a zero-wait OKAY. The following
accesses get a two-cycle ERROR response and change nothing: any size other
than 2, an address with bits 1:0 not zero, an address outside the map of
section 7, a register that the node at that address does not have, and any
access while the core is in reset. Every other access is carried to the core
and ended with wait states, at most 40 fab_clk cycles at the rated clocks. A
write takes effect in the core before its response.

5. Partition ports
==================

Partitions take a synchronous active-low reset rst_n, driven from a top
register, and every partition input is captured in a flip-flop.

5.1 courser_aligner
-------------------

==================================  ======  =============================================
Port                                Dir     Function
==================================  ======  =============================================
core_clk, rst_n                     in      Clock and synchronous reset
dec_valid, dec_data, dec_am,        in      Decoder interface (section 4.1)
dec_am_pos
enc_ready                           in      Encoder grant
enc_valid, enc_data, enc_am,        out     Encoder interface (section 4.2)
enc_am_pos
spine_rx_out[535:0]                 out     Receive bundle, slot k for instance k
spine_req_out[1:0]                  out     Transmit request, data slots wanted
spine_tx_in[535:0]                  in      Transmit bundle, slot k from instance k
spine_tx_count_in[1:0]              in      Count carried back with the bundle
ring_req_in[42:0], ring_req_out     in/out  Register ring requests
ring_rsp_in[33:0], ring_rsp_out     in/out  Register ring responses
scan_en, test_mode, scan_in,        in/out  Scan
scan_out
==================================  ======  =============================================

5.2 courser_slice
-----------------

=============================  ======  ===================================================
Port                           Dir     Function
=============================  ======  ===================================================
core_clk, rst_n                in      Clock and synchronous reset
chain_rx_in[535:0]             in      Receive bundle, slot 0 is this slice's
chain_rx_out[401:0]            out     Slots 1 to 3 of chain_rx_in, moved down by one
chain_req_in[1:0]              in      Transmit request travelling out
chain_req_out[1:0]             out     The same, one cycle later
chain_tx_in[401:0]             in      Transmit bundle from farther slices
chain_tx_count_in[1:0]         in      Count carried with it
chain_tx_out[535:0]            out     This slice's slot in slot 0, the rest moved up
chain_tx_count_out[1:0]        out     The count, one cycle later
ring_req_in, ring_req_out      in/out  Register ring requests
ring_rsp_in, ring_rsp_out      in/out  Register ring responses
shim_rx_valid, _ready,         out/in  Receive instance stream (section 4.3)
_data[256:0], _am
shim_tx_valid, _ready,         in/out  Transmit instance stream
_data[256:0], _am
scan_en, test_mode, scan_in,   in/out  Scan
scan_out
=============================  ======  ===================================================

Each slice adds exactly one cycle on chain_rx, chain_req and chain_tx. The
top ties chain_rx_in slots that no slice feeds and chain_tx_in of u_slice3 to
zero, and loops chain_req_out of u_slice3 into its chain_tx_count_in.

6. Stream behaviour
===================

6.1 Receive
-----------

Each data slot yields one 66b block for each instance. The aligner puts up to
two such blocks per cycle on spine_rx_out, the earlier in block 0 of the slot,
with the same valid bits in all four slots. The latency from the cycle in
which dec_data holds the last bit of a data slot to the cycle in which its
blocks are on spine_rx_out is 6 cycles for every slot at every offset. Block
contents are undefined where their valid bits are low.

Each slice keeps its instance's blocks in a 256-block buffer, which includes
the blocks in the output queue and the shim register. After reset it
offers nothing until the first block has arrived. From then on it offers a
257b block on shim_rx when the next position of its marker period is a
marker slot, or when it holds four blocks for a data position, and the first
block offered is marker slot 0. A block that arrives with the buffer full is
dropped and counted in RX_OVERFLOW. When nothing is queued ahead of it, a
block is offered within 24 cycles of the decoder word that completes its
slot.

6.2 Transmit
------------

For each granted encoder word the aligner finds the slots whose first bit
lies in that word (one or two) and sends the number of data slots among them
on spine_req_out. Each slice, when a bundle passes it on the way back, offers
that many blocks from its read-ahead buffer in its slot and then drops them.
The aligner transcodes the blocks of each data slot, block j from instance j,
inserts pads and marker groups and scrambles. The latency from the cycle in
which a block is on spine_tx_in to the cycle in which enc_data holds the
first bit of its 257b slot is 11 cycles for every slot. A 66b block is taken
as a control block when its bit 0 is 1. The request for
the slots of the word granted in cycle c is on spine_req_out in cycle c + 3,
and the bundle comes back on spine_tx_in in cycle c + 13, ten cycles later.

A slice takes a shim block when its buffer has room for it. Blocks with
shim_tx{i}_am high are dropped.

6.3 Start fill and underflow
----------------------------

After reset, and after it has run empty (a request found fewer blocks than it
asked for), a slice answers requests with data only once its transmit buffer
holds TX_START_FILL blocks (48 at reset). Until then, and whenever it holds
fewer blocks than a request asks for, it marks the missing blocks invalid,
and the blocks it holds go to the earlier slots of the request. The fill is
compared with TX_START_FILL as it stands, and a slice that has started stays
started until a request finds it short, even if the value is raised. A block
taken from shim_tx{i} can answer a request within 8 cycles.

The aligner sends the error control block in place of each invalid block, so
only that instance is disturbed. A slice counts each invalid block in
TX_UNDERFLOW once it has started for the first time after reset, refills
after running empty included, and the aligner counts the error blocks of each
instance in TX_ERROR{i}. Both also count the error block of a slot whose
first bits were sent in an encoder word when no later grant arrived to
complete it.

7. Registers
============

The map is divided into nodes of 256 bytes by haddr[11:8]. Each node has up
to 64 registers at haddr[7:2]. Addresses 0x600 to 0xFFF belong to no node.

========  ===========  =====================
Offset    Node         Reached over
========  ===========  =====================
0x000     top          local
0x100     aligner      ring, hop 0
0x200     u_slice0     ring, hop 1
0x300     u_slice1     ring, hop 2
0x400     u_slice2     ring, hop 3
0x500     u_slice3     ring, hop 4
========  ===========  =====================

Counters are 32 bits and saturate at 0xFFFFFFFF. A write of any value clears
a counter. When events and a clearing write fall in the same cycle, the
events are counted, so the counter reads 1 (or 2 where two events can fall in
one cycle). A write to a read-only register is ignored and answered OKAY.
Register bits beyond a field's width read as zero.

7.1 Top registers
-----------------

========  ============  ====  ===========  ==============================================
Offset    Name          Type  Reset        Function
========  ============  ====  ===========  ==============================================
0x000     ID            RO    0x43465801   Block identifier and revision
0x004     SCRATCH       RW    0x00000000   Free for software
0x008     RX_BLOCKS     CNT   0            Data slots dealt to the slices
0x00C     TX_BLOCKS     CNT   0            Data slots returned by the slices, counted
                                           as TX_DATA_SLOTS (section 7.2)
========  ============  ====  ===========  ==============================================

7.2 Aligner registers
---------------------

========  ==============  ====  ===========  ==============================================
Offset    Name            Type  Reset        Function
========  ==============  ====  ===========  ==============================================
0x00      STATUS          RO    0            Bit 0: receive locked
0x04      TX_AM_PERIOD    RW    163840       P in slots (bits 19:0), 40 to 2^20 - 1 in
                                             multiples of 40; smaller values are not
                                             checked and must not be written
0x08      RX_LOCK_LOSS    CNT   0            dec_am away from the slot boundary
0x0C      RX_AM_GROUPS    CNT   0            Marker groups received
0x10      RX_DATA_SLOTS   CNT   0            Data slots extracted
0x14      TX_DATA_SLOTS   CNT   0            Data slots sent
0x20      TX_ERROR0       CNT   0            Error blocks sent for instance 0
0x24      TX_ERROR1       CNT   0            Error blocks sent for instance 1
0x28      TX_ERROR2       CNT   0            Error blocks sent for instance 2
0x2C      TX_ERROR3       CNT   0            Error blocks sent for instance 3
========  ==============  ====  ===========  ==============================================

TX_DATA_SLOTS counts every data slot, error blocks included, between its
grant and the word that sends its first bit.

TX_AM_PERIOD is read within 8 cycles after the grant of the word that holds
a marker group's first bit, and sets the distance to the next group.
The first group is sent with the first granted word, so a value written
before the first grant applies from the start.

7.3 Slice registers
-------------------

========  ==============  ====  ===========  ==============================================
Offset    Name            Type  Reset        Function
========  ==============  ====  ===========  ==============================================
0x00      STATUS          RO    0            Bits 8:0 receive fill, the 66b blocks taken
                                             from the spine and not yet taken by the
                                             shim. Bits 24:16 transmit fill, the 66b
                                             blocks written to the transmit buffer and
                                             not yet sent toward the aligner. Bit 31
                                             high while the slice answers requests
                                             with data.
0x04      MARKER_PERIOD   RW    81920        Q in 257b blocks (bits 19:0), 20 to 2^20 - 1
0x08      TX_START_FILL   RW    48           Start fill in 66b blocks (bits 7:0), 8 to 200
0x0C      RX_OVERFLOW     CNT   0            66b blocks dropped with the buffer full
0x10      RX_SHIM_BLOCKS  CNT   0            Data 257b blocks taken by the shim
0x14      TX_SHIM_BLOCKS  CNT   0            Data 257b blocks taken from the shim
0x18      TX_UNDERFLOW    CNT   0            66b blocks marked invalid after start
========  ==============  ====  ===========  ==============================================

MARKER_PERIOD is read as each marker slot 0 is prepared, up to eight blocks
before the shim takes it, so a value written before the first receive block
arrives applies from the start.

The final revision adds the test pattern registers below to each slice
(section 9). In the base revision these offsets are registers that the node
does not have, and an access to them ends with ERROR, which is how software
tells the two revisions apart. The ID register is the same in both.

========  =================  ====  =====  ===========================================
Offset    Name               Type  Reset  Function
========  =================  ====  =====  ===========================================
0x1C      PRBS_SELECT        RW    0      Bit 0 receive generator, bit 1 receive
                                          checker, bit 4 transmit generator, bit 5
                                          transmit checker (1 = enabled)
0x20      PRBS_STATUS        RO    0      Bit 0 receive checker locked, bit 4
                                          transmit checker locked
0x24      RX_PRBS_ERRORS     CNT   0      Bit errors seen by the receive checker
                                          while locked
0x28      RX_PRBS_LOCK_LOSS  CNT   0      Losses of lock of the receive checker
0x2C      TX_PRBS_ERRORS     CNT   0      Bit errors seen by the transmit checker
                                          while locked
0x30      TX_PRBS_LOCK_LOSS  CNT   0      Losses of lock of the transmit checker
========  =================  ====  =====  ===========================================

The error counters count up to 256 bit errors in a cycle. They follow the
counter rules above, so a clearing write in a cycle that counts errors leaves
that cycle's count.

8. Register ring
================

The top's register block sends each core access around the ring and waits for
its response. Only one access is on the ring at a time. A request is 43 bits
and a response 34.

=========  ========  =============================================
Field      Bits      Content
=========  ========  =============================================
valid      42        Request present (one cycle)
write      41        Write when high
hop        40:38     Nodes still to pass
addr       37:32     Register index, haddr[7:2]
wdata      31:0      Write data
=========  ========  =============================================

=========  ========  =============================================
Field      Bits      Content
=========  ========  =============================================
valid      33        Response present (one cycle)
error      32        No such register
rdata      31:0      Read data, zero for a write
=========  ========  =============================================

A node performs a request that arrives with hop 0 and sends its response on
ring_rsp_out. It passes any other request on with hop one lower, and passes
responses from farther nodes on unchanged. Each node adds a fixed number of
cycles, two on each way. The order of the nodes is the top, the aligner,
then u_slice0 to u_slice3.

9. PRBS31 test pattern
======================

The final revision has, in each slice and for each direction, a PRBS31
generator and checker on the 257b instance stream. They serve a field test
of the link between two switch ports, or of one port looped back, without
traffic from the shim. The base revision has neither. With every generator
and checker disabled, the final revision behaves as the base revision, cycle
for cycle, at every port.

9.1 Pattern
-----------

The pattern is the PRBS31 sequence of the polynomial x^31 + x^28 + 1, not
inverted:

    b(n) = b(n-31) xor b(n-28)    for n >= 31

The seed is b(0) to b(30) all ones, so the sequence starts with 31 ones
followed by 28 zeros, and b(59) = 1.

The pattern fills the 256 payload bits of all-data 257b blocks (section 3.2).
Block k of the pattern has bit 0 = 1 and carries b(256k + m - 1) in bit m,
for m = 1 to 256, so that the pattern is in line order within each block and
across blocks. Through reverse transcoding, 66b block j of pattern block k
carries b(256k + 64j) to b(256k + 64j + 63) in payload bits 0 to 63.

9.2 Where the pattern applies
-----------------------------

Only data slots of the instance stream take part. A marker slot (am high)
passes unchanged, is not replaced by a generator, is not checked and does not
advance a generator or checker. Every other block is a data slot, whatever
its header.

==========  ==========================================================================
Unit        Action
==========  ==========================================================================
Receive     Replaces each data slot sent on shim_rx{i} by the next pattern block.
generator   The pattern advances one block for each data slot that the shim takes.
Receive     Checks the data slots that the slice would send on shim_rx{i} with its
checker     receive generator disabled, in order, as they enter the slice's output
            queue, ahead of the shim.
Transmit    Replaces each data slot taken from shim_tx{i} by the next pattern block
generator   before the slice reverse-transcodes it toward the aligner.
Transmit    Checks the data slots taken from shim_tx{i}, in the order taken.
checker
==========  ==========================================================================

A receive generator thus sends the pattern to the shim whatever the line
carries, and a transmit generator sends it toward the line at the rate at
which the shim delivers blocks. Generator and checker of one direction are
independent, so the receive checker also sees the line's pattern while the
receive generator replaces it toward the shim. The slice's counters of shim
blocks, overflow and underflow count as in the base revision.

9.3 Generator
-------------

A generator that is enabled starts at pattern block 0 with the seed. Each data
slot is either replaced whole or passed whole. After a write that enables a
generator, at most two data slots taken after the write's response may still
pass unchanged, and every later data slot is replaced, in pattern order from
block 0. After a write that disables it, at most two data slots taken after
the response may still carry the pattern, and every later data slot passes
unchanged. Enabling it again starts again from block 0. Core reset disables
it.

9.4 Checker
-----------

The checker keeps a 31-bit reference and compares the 256 payload bits of
each checked block with the 256 pattern bits that follow the reference. The
header bit is not compared.

While unlocked, the checker loads its reference from each checked block, as
that block's last 31 payload bits (bits 256:226, in line order). A block
whose last 31 payload bits are all zero is never loaded from, so a stream of
zero payloads never locks it. The checker locks on a checked block whose
payload equals exactly the 256 pattern bits that follow the reference loaded
from the checked block before it. It therefore locks on the second block of
any correct pattern stream, at any phase of the pattern.

While locked, the reference runs free. It advances by 256 bits for each
checked block and is never loaded from the received bits, so a line bit
error is counted once. The number of payload bits that differ from the
reference, 0 to 256, is added to the error counter for each checked block
after the one that locked it.

A checked block with 32 or more bit errors fails. The checker loses lock at
the fourth failing block in a row, whose errors are still counted, and the
lock-loss counter then counts one. It is unlocked from the next checked block
on and counts no errors until it locks again. Because the loss is decided
from counted errors, up to two checked blocks after the loss may still be
compared with the free-running reference. A correct pattern stream therefore
locks it again within the fourth checked block after the loss.

A checker that is enabled starts unlocked. Disabling it unlocks it at once,
counts no loss of lock and leaves its counters as they are. Core reset
unlocks it and clears its counters.

9.5 Field test
--------------

A test of one direction of a link enables the transmit generator of a slice
at one end and the receive checker of the same instance at the other, waits
for PRBS_STATUS to show lock, clears RX_PRBS_ERRORS and reads it at the end
of the test interval. The bit error ratio is that count over 256 times the
number of data slots received in the interval (RX_SHIM_BLOCKS, when the shim
takes every block). A loss of lock during the interval, seen in
RX_PRBS_LOCK_LOSS, means the count is not valid. The receive generator with
the transmit checker tests the shim's path the same way.
