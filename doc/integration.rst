==============================
Courser-FXT Integration Notes
==============================

Courser-FXT is delivered as one hard block, courser, with two kinds of
hardened partition inside it: courser_aligner, placed once, and
courser_slice, placed four times. This note gives what chip integration needs
to place, connect, time and test the block. Port behaviour is given in the
Courser-FXT Interface Specification.

1. Views
========

The hand-off holds, for each level, the GDS, the final netlist, the
parasitics and the constraints of both modes, and for each partition its LEF
and its Liberty views. ``make handoff`` writes them to ``build/handoff``,
and ``make REVISION=final handoff`` the final revision's to
``build/final/handoff``. Release 1.0 is the views built from commit 0ea65bc,
whose five levels passed ``signoff run --release`` (runs 36 to 40). The
table below lists the files of each level.

==========================  ======================================================
File                        Content
==========================  ======================================================
6_final.gds                 Layout, streamed from the final database
6_final.v                   Final netlist, scan chains stitched
6_final.spef                Parasitics extracted from the final layout
LEVEL.sdc                   Flow constraints, scan_en and test_mode free
LEVEL_func.sdc              Functional mode, scan_en and test_mode held at 0
LEVEL_shift.sdc             Scan shift mode, every clock at 10 ns
LEVEL.lef                   Abstract of a partition (aligner and slice only)
LEVEL_ss.lib                Partition timing at SS, 0.63 V, 100 C
LEVEL_ff.lib                Partition timing at FF
LEVEL_tt.lib                Partition timing at TT, for the top's typical corner
LEVEL_CORNER_latency.txt    Mean clock latency of a partition's registers in ps
==========================  ======================================================

The SRAM macros (fakeram7_64x256 and fakeram7_64x21) have a typical timing
view only, so every timing figure that passes through them is an estimate,
and sign-off applies a 10 % derate to them in place of 5 %.

2. Placement
============

The block is an L, a 395.984 x 307 um bounding box less a 270.8 x 110 um
notch at the lower left. The port's FEC block fills the notch,
and the decoder and encoder buses cross the notch's two inner edges: the
decoder bus on the vertical edge and the encoder bus on the horizontal edge.
The shim streams leave on the top edge, each above its own slice, and the
AHB-Lite, clock, reset and scan pins are on the right edge. Power is taken on
M8 and M9, and signals route on M1 to M7 only.

3. Clocks and resets
====================

core_clk runs at 1.41 GHz (709.2 ps) and fab_clk at 500 MHz. The two are
asynchronous. core_rst_n may be asserted at any time and must be asserted
after power-up, because the register crossing is initialized only by it.
fab_rst_n must be released on a fab_clk edge, as AHB requires, and may be
asserted at any time. fab_clk must run whenever core_rst_n is asserted and
until the fabric domain sees the core running, or every later access to a
core register waits without end until a core reset with fab_clk running. The
register crossing works for fab_clk periods between about two and eight
core_clk periods (2.0 ns against 709.2 ps in service).

The core ports take their first transfer at the fifth core_clk edge after
core_rst_n rises. The switch's timestamp correction may take the latencies
below as fixed.

====================================================  ========
Path                                                  Cycles
====================================================  ========
Decoder word with a slot's last bit to the aligner's  6
spine output
Aligner's spine input to the encoder word with the    11
slot's first bit
enc_ready to the word it grants (ready latency L)     24
====================================================  ========

4. Port budgets
===============

Input and output delays count from the mean clock arrival at the block's
port registers, as the sign-off modes set them. The table below gives the
budgets that the block meets.

============================  ==============  ================
Ports                         Clock           Budget, in / out
============================  ==============  ================
dec_*, enc_*                  core_clk        250 ps
shim_*                        core_clk        320 ps
ahb_*, fab_rst_n              fab_clk         1.1 ns
scan_*, test_mode (shift)     both at 10 ns   25 % of period
============================  ==============  ================

Every port is driven from or captured in a flip-flop in the level that owns
it, except shim_rx{i}_ready, which steers the slice's output register in the
cycle in which it is sampled.

5. Test
=======

Scan shift runs at 100 MHz on both clocks with scan_en and test_mode at 1.
Every flip-flop except the two of the core reset synchronizer is on a chain.
The top's scan_in and scan_out buses are the concatenation of the levels'
chains, four of the top's own, sixteen of the aligner's and twelve of each
slice's, in the order of the Interface Specification, section 2.

6. Clock insertion, power and IR drop
=====================================

Each partition's tree is built to a mean register latency of 233 ps at SS
from its clock pin, and the top's tree drives each partition pin by the mean
latency that the partition's timing view gives (LEVEL_CORNER_latency.txt).
The table below gives the mean clock arrival at each level's registers from
its own clock port, its power on the workload run at TT and its worst static
IR drop, all as sign-off measured them. A partition's figures are its own,
and the top's power counts the partitions' copies too.

==========================  ===============  ==========  ========  ======
Level, revision             Mean arrival,    Power       IR drop   Run
                            SS / FF (ps)     (mW)        (%)
==========================  ===============  ==========  ========  ======
courser_aligner, both       218.4 / 131.9    52.9        0.21      52
courser_slice, base         227.0 / 138.7    47.2        0.36      53
courser_slice, final        241.4 / 145.2    51.1        0.36      55
courser, base               387.5 / 239.9    250.8       1.05      54
courser, final              399.3 / 244.8    266.1       0.97      56
==========================  ===============  ==========  ========  ======

The IR drop limits are 0.5 % in a partition and 2.5 % at the top, within the
block's 3 % per rail. The top's figures were taken with ideal feeds at the M9
pins, and is to be checked again with the package's bumps. The top's power is
its own cells' power plus each partition's power from the partition's own
sign-off run, as the notes of the power check say. The final top reads
15.3 mW more than the base, close to the four final slices' 3.9 mW each.

7. Revisions
============

Two revisions are delivered. The base revision is the transcoder alone. The
final revision adds to each slice a PRBS31 generator and checker for each
direction, for a field test of the link. Both have the same outline, ports,
pin positions and macro placement, and the same aligner layout, so either
drops into the same place. ``make`` builds the base revision's views in
``build/handoff`` and ``make REVISION=final`` the final revision's in
``build/final/handoff``. The final's slice and top keep every pin and macro
of the base (run 51), and the final slice gives SIGNOFF PASS with sign-off's
frozen check of its ports, pins, pin order and outline against the base
(run 55). The final's top is built on that slice; the README gives the
state of its sign-off.

The final revision adds no port. Its registers sit on each slice's ring node,
at the offsets below within the slice's window (0x200 for u_slice0 up to
0x500 for u_slice3). In the base revision these offsets answer ERROR.

======  ==================  ==================================================
Offset  Register            Use
======  ==================  ==================================================
0x1C    PRBS_SELECT         Enables of the receive and transmit generators and
                            checkers
0x20    PRBS_STATUS         Lock of each checker
0x24    RX_PRBS_ERRORS      Bit errors counted by the receive checker
0x28    RX_PRBS_LOCK_LOSS   Losses of lock of the receive checker
0x2C    TX_PRBS_ERRORS      Bit errors counted by the transmit checker
0x30    TX_PRBS_LOCK_LOSS   Losses of lock of the transmit checker
======  ==================  ==================================================

A field test of one direction of a link enables the transmit generator of a
slice at one end and the receive checker of the same instance at the other,
waits for lock, clears the error counter and reads it at the end of the
interval. The bit error ratio is that count over 256 times the number of data
slots received in the interval. A loss of lock in the interval makes the
count invalid. The Interface Specification, section 9, gives the pattern,
the lock rules and the exact register fields.

