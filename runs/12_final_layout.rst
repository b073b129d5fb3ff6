=============================================================================
Runs 22, 23, 25 and 26: the final revision with every pin on the base's shape
=============================================================================

Run 21 placed the final revision's slice with every pin on the base's shape
and could not route it: after the repair on global routes, 1,254 nets had to
leave the corner above the SRAM column, from (0, 126) to (28.5, 160) um,
across 1,039 tracks. The corner is where the chain pairs of the left edge
(402 chain_rx_out and 148 chain_tx_in pins) reach the logic, and their only
way out is its right side. Counting the cells that global placement put
there (2_place.def of run 21 against the base's):

==================================  ============  ============
Cells in the corner                 Base          Final, run 21
==================================  ============  ============
All, without fill and taps          1,893         3,336
Receive chain registers             396           396
Port buffers                        507           518
Transmit word register              0             200
Transmit pattern checker (flops)    0             98
Transmit pattern generator (flops)  0             31
Receive queue entries               295           0
Unnamed logic                       599           1,919
==================================  ============  ============

In the base the transmit word register, which feeds the upper SRAM pair,
stood right of the column beside the shim input register. In the final the
transmit checker took that place beside the shim input register, and the
word register with the transmit generator's 256 XOR gates and multiplexers
moved into the corner, which took its cell density from about 40 % to 58 %.

Run 22: a density cap on the corner
===================================

Global placement was given a placement blockage over the corner, from the
core's left edge to the column's right edge and from 2 um above the upper
64x256 to the core's top, with a maximum density, and the blockage was lifted
after global placement (kept, it fails the placement check on the fixed end
caps under it). Both caps routed with no router marker and every pin on the
base's shape:

==========================  ====================  ====================
Run 22, final slice         Cap 40 %              Cap 25 %
==========================  ====================  ====================
Global route, second pass   3,904 edges over      4,009 edges over
                            adjusted capacity by  adjusted capacity by
                            4,171 tracks, none    4,567 tracks, none
                            over real capacity    over real capacity
Setup after the eco stage   +0.6 ps               -15.1 ps
Hold after the eco stage    +1.7 ps               +2.1 ps
Utilization, routed         65.7 %                66.3 %
==========================  ====================  ====================

Both ran on the drop's RTL of run 19 and the eco stage of two rounds. The
cap of 25 % was committed: its second global route was the one read first,
and the cap of 40 % was read only after run 23 had been built. That choice
was made on part of the figures.

In the cap-25 layout, the misses were the shim input paths into the
transmit input register and the paths from shim_rx_ready into the receive
queue's pointers and the receive generator's state. The worst,
shim_tx_data[78] to u_tx.input_block[78], missed setup by 15.1 ps with 24.4
ps of hold slack at FF behind eight hold buffers: the repair on global routes
had padded it for more hold than the extracted wires ask. shim_rx_ready
drove the enables of the receive generator's 31 state flip-flops besides the
queue's pointers and its clock gate.

Run 23: gated generator state and the trim of surplus padding
==============================================================

Two changes followed, each at one of those causes:

- The generators' state takes a gated clock (RTL, final revision only), so
  that shim_rx_ready drives one clock gate in place of 31 enables.
  Behaviour is unchanged: the final's bench runs, mutants and coverage pass
  (`signoff run signoff/slice_final.toml --only lock,design,bench,mutants,coverage`).
- Each repair round of the eco stage first takes surplus hold padding off
  the ends that miss setup: a hold buffer on the end's worst path is removed
  or swapped for a faster cell in a trial, kept only if the end's setup
  slack grows, its hold slack stays at the 2 ps margin and the level's worst
  hold slack gets no worse. The slice has six rounds. The base slice enters
  no round, and the aligner's round finds no end that misses setup, so the
  base's DEFs are unchanged (rebuilt in run 24's clone at commit cf0c5b3).

==========================  ========================================
Run 23, final slice         Figure
==========================  ========================================
Global route, second pass   2,505 edges over adjusted capacity by
                            2,621 tracks, none over real capacity
Router markers              0
Setup on global routes      -48.3 ps
Setup after each round      -22.5, -15.7, -5.8, -11.2, -4.2, -4.2 ps
Hold after the rounds       +1.0 ps
Padding taken off           78 buffers removed, 310 made faster in
                            round 1; 15 and 63 in the five rounds after it
Standard cells, routed      24,357 (3,874 um2)
SLVT share                  11.7 %
Utilization, routed         65.5 %
Pins against the base       all 2,588 at the base's place
==========================  ========================================

The one end that still misses is shim_rx_ready to u_rx.u_queue.count[1],
by 4.2 ps at SS, through three hold buffers that other ends of
shim_rx_ready need. The shim transmit paths pass, but they share one cause
with it: the transmit input register's gated branch arrives 15.7 ps after
the level's mean register arrival at SS and 14.1 ps after it at FF on the
extracted routes (2.5 and 1.8 ps ahead of it on the tree's estimates, and 8
and 2 ps ahead of it in the base). Its clock gate stands 33 um from the
leaf buffer that drives it, on a net that also reaches three clock buffers,
the upper header SRAM and two other clock gates, and that wire takes 20 ps
at FF. The port delays count from the mean, so the lateness at FF is paid
for with hold padding, which costs about three times as much at SS.
Moving the gate to another tap of the ungated tree was tried in the eco
stage and found no tap nearer the mean once the wire was counted; that step
was not kept.

The final's top of run 23, built on that slice and the base's aligner with
every pin at the base's place, routed with setup +44.8 ps and hold +5.1 ps
in the flow's extracted timing, 8,838 cells and no router marker (1,135 on
pins of the notch's inner edges, as in the base). All 2,981 of its pins and
its five partitions stand where the base's do, and `make REVISION=final
check-macro-placement` passed at both levels. The flat timing check of the
final passed in both modes at SS and FF:

==========================  ================
Flat check, final, run 23   Worst slack
==========================  ================
func, setup at SS           +5.6 ps (boundary +44.1 ps)
func, hold at FF            +5.0 ps (boundary +19.4 ps)
shift, setup at SS          +982.1 ps
shift, hold at FF           +5.0 ps
==========================  ================

The hops into the aligner, which the final's top and slices repair against
the base aligner's view, hold at FF with spine_tx_in +19.6 ps, ring_req_in
+19.4 ps, spine_tx_count_in +40.7 ps, rst_n +55.8 ps and ring_rsp_in +66.6
ps. Flat timing finds no miss inside the slices: the slice's 4.2 ps miss is
against the shim port budget of its own constraints (420 ps of the cycle to
shim_rx_ready), and the top's real path to that pin leaves more.

On run 23's final layouts, `make REVISION=final check-floorplan check-scan
check-reset check-targets` passed the floorplan and scan checks (8, 11 and 12
items), the scan shift simulation through every chain (19, 15 and 71 items)
and the reset simulation (8 items at each level). The target check passed
the SLVT shares, the channels and the skew among the partitions' clock pins
(6.0 ps at SS, 2.4 ps at FF), and failed the slice's utilization (65.5 %
against 64 %), the aligner's (60.6 %, the base's layout), and the IR drop
shares, which read sign-off reports that the build folder of that run did
not hold.

Run 26: the final slice's sign-off
==================================

`signoff run signoff/slice_final.toml --record` ran on run 23's slice, in
run 24's clone at commit 6ca5b6a, with the base's DEF as the frozen start.
It passed 26 checks, among them frozen (ports, pins, pin order and outline
against the base), drc, lvs, ir, equiv, bench, mutants and coverage, and
failed three:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 167 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: shim_rx_ready
   FAIL  slack        34 of 36 items passed, 173 s
           fail setup/func/SS: -0.004445 ns (at least 0), shim_rx_ready to u_rx.u_queue.count[1]$_SDFF_PP0_/D; 2 of 12483 endpoints miss, by 0.00463 ns in all
           fail hold/func/FF: -0.001166 ns (at least 0), shim_tx_data[9] to u_tx.input_block[9]$_DFF_P_/D; 24 of 12483 endpoints miss, by 0.009734 ns in all
   FAIL  clocks       9 of 10 items passed, 1059 s
           fail port_skew/func/SS/core_clk: 0.041241 ns (at most 0.03546), u_rx.outstanding[2]$_SDFF_PP0_/CLK at 0.2744, mean 0.2331; 5 of 1775 port registers over
   SIGNOFF FAIL slice-final (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

The setup figure is the flow's within 0.2 ps; the hold misses, 1.2 ps at
worst, lie on the shim transmit inputs, where the flow read +1.0 ps. The
port buffer of shim_rx_ready was lost after the tree: on the placed DEF the
port drives its buffer alone, and from the tree stage on the setup repair
had connected a rebuilt gate (remap4836) to the port net itself. The port
skew check finds five shim port registers clocked more than 35.5 ps after
the mean at SS. Power reads 50.3 mW (base 48.0 mW), IR drop 0.36 %, lines
and branches 99.6 and 99.0 %, mutants 90.0 % (control 95.0 %). Four
mutants survive, which the mutants check notes while it passes:

- rtl/slice/courser_slice_prbs_counter.sv:23, the receive lock-loss
  counter's high_full inverted;
- rtl/common/courser_sram_64x256.sv:14, the transmit SRAM's write enable
  stuck at 1 (also a survivor of the base);
- rtl/slice/courser_slice_prbs_checker.sv:40, a term of the receive
  checker's first adder stage stuck at 1;
- rtl/slice/courser_slice_prbs_counter.sv:22, bit 12 of the transmit
  lock-loss counter inverted in its increment.

No better test was written for them in this run; they stay listed as the
bench's weaknesses.

The final's top was then signed off in the same clone (`signoff run
signoff/courser_final.toml --record`), with the base's top as the frozen
start. It passed 29 checks, frozen, drc (248 of 1,240 windows), lvs, slack,
clocks and electrical among them, and failed levels alone, because the
slice's own run had failed:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail courser_slice: /var/cache/so-base3/final/signoff/slice/report.json says FAIL
   SIGNOFF FAIL courser-final (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Its setup reads +46.1 ps at SS, hold +3.1 ps, IR drop 0.97 % and power
262.7 mW. The mutant check passed and noted five survivors: u_crossing's
acknowledge synchronizer (courser_crossing.sv:83) and u_ahb_slave's
wdata_enable (courser_ahb_slave.sv:154), as in the base, two bits of a
transmit lock-loss counter (courser_slice_prbs_counter.sv:22 and 35) and a
high bit of a shim block counter (courser_slice_counter.sv:18).

Run 25: the cap of 40 % again, on run 23's RTL and eco stage
=============================================================

With the gated generators and the trim, the cap of 40 % gave -6.6 ps of
setup on global routes (against -48.3 ps at 25 %), but hold read -80.6 ps
after detailed routing; the first eco round inserted 608 hold buffers, and
its detailed route still had 176 violations after 35 iterations. The run
was stopped there, and its cause was not looked into.

Not done
========

- The final slice misses setup by 4.4 ps and hold by 1.2 ps at sign-off,
  with a port buffer lost and five port registers clocked late, after three
  different attempts (runs 22, 23 and 25). It stays open in signoff/pending
  with those figures and the late transmit input branch as the cause of the
  timing misses. Building the gate's branch from a tap beside it, during the
  tree, is the next step, and it needs the final's tree only.
- The final's utilization, 65.5 % routed, misses the 64 % ceiling.
