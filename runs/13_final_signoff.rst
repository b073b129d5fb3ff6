===================================================================
Runs 27 to 35: the final revision's clock branches and its sign-off
===================================================================

The final slice of run 23 failed sign-off (run 26) on three checks: slack
(setup -4.4 ps on shim_rx_ready, hold -1.2 ps on the shim transmit inputs),
clocks (five shim port registers clocked up to 41.2 ps after the mean at
SS) and electrical (the shim_rx_ready port net joined logic past its port
buffer). All three came from the clock tree and the repair after it, not
from the logic.

1. Causes
=========

The two 64x21 SRAMs join the leaf net of their nearest ungated register
after the tree is built. Each SRAM clock pin takes 25 fF, and the wire to
it runs some 20 um from the registers. In the final slice the receive
flag SRAM joined clkbuf_leaf_82, which then drove 43.8 fF at an 80 ps slew
and clocked u_rx.outstanding[2], a shim port register, 41.2 ps after the
mean at SS. The transmit flag SRAM joined clkbuf_leaf_1, 54 fF, which also
drives the clock gates of the shim transmit input register
(u_tx.u_input_gate) and of the shim receive output register
(u_rx.u_queue.u_output_gate), 33 um away at the top edge.

The shim transmit inputs have a narrow window. On the extracted routes of
run 27, the path shim_tx_am to u_tx.input_marker needs 97 ps of delay at
FF for hold and may take 219 ps at SS for setup, a ratio of 2.26, while
the delay cells that pad it are 2.15 to 2.27 times slower at SS than at FF.
The width of that window depends on the capture register's clock. Its late
arrival at FF stood 22 ps past the mean in run 27 and 8 ps past it in the
base, which passed with 11.7 ps of hold and 23.5 ps of setup on the same
path.

The port buffer of shim_rx_ready was lost in the setup repair after the
tree, which rebuilt the first gate of the port's logic onto the port net.

2. Changes
==========

Three changes were made to the flow, and the first two apply to the final
revision only, through revision-keyed settings of the slice:

- Each SRAM gets a clock buffer of its own, of the leaf buffer's size,
  beside its nearest register's leaf buffer and on that buffer's input net.
- The two shim gates each get a clock buffer of their own (BUFx12f) beside
  their leaf buffer, on its input net.
- After each setup repair, every input port's loads other than buffers and
  inverters go behind a new port buffer. The eco trim also reads ends that
  are output ports, which run 27 reached first and stopped on.

The base revision builds as before. Its aligner's DEFs, after the eco stage
and final, rebuilt at commit 677aa4e, equal run 24's byte for byte.

3. Runs
=======

The runs below are the final slice, each with the changes of the runs
above it. Setup is at SS and hold at FF in the flow's extracted timing.

======  ==============================  ============  ============  =================
Run     Change                          After route   After eco     Eco rounds
======  ==============================  ============  ============  =================
23      none (run 26's layout)          -45.4 / -1.1  -4.2 / +1.0   6
27      SRAM buffers, port buffers      -51.3 / +4.6  not routed    1, 884 router
                                                                    violations
28      and the input gate's buffer     -33.6 / +1.0  -7.9 / +2.0   6
29      and the output gate's buffer    -46.3 / +2.6  +0.6 / +2.2   2
======  ==============================  ============  ============  =================

After the tree, the SRAM buffers took hold from -11.6 ps (TNS -1,525 ps) to
-1.7 ps (TNS -18.5 ps) in run 27. On its extracted routes the input gate's
registers were still late, and the first eco round took off or sped up 384
hold cells, resized 319 cells for setup and then inserted 216 hold buffers.
The detailed route of that round left 884 violations after 27 iterations,
and extraction refused the layout (RCX-0577), so run 27 stopped.

With the input gate's own buffer (run 28), the input registers' clock came
within 1.5 ps of the mean at FF, and the eco rounds stopped at -7.9 ps on
shim_rx_ready to u_rx.u_queue.count[2]. With the output gate's buffer as
well (run 29), the eco stage met setup and hold in two rounds. Run 30 is
run 29 rebuilt in the main build from commit 677aa4e, with the same DEF
after the eco stage and final (MD5 6fe84c4b and a28fa522).

==========================  ==============  ==============  ==============
Final slice                 Run 23          Run 29          Base, run 19
==========================  ==============  ==============  ==============
Standard cells, routed      24,357          25,550          20,432
Standard cell area          3,874 um2       3,967 um2       3,252 um2
Hold buffers                4,270           5,165           4,975
SLVT share of cells         11.7 %          15.7 %          8.5 %
Utilization, routed         65.5 %          66.4 %          59.8 %
Router markers              0               0               0
==========================  ==============  ==============  ==============

On run 29's slice, `signoff run signoff/slice_final.toml --only
slack,clocks,electrical` passed all three (3 passed, 17 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 256 s
   PASS  slack        36 of 36 items passed, 257 s
   PASS  clocks       10 of 10 items passed, 1029 s
   figures: period_ns=0.7092 setup_slack_ns=0.001338 hold_slack_ns=0.000377

The worst setup is chain_rx_in[399] to receive_blocks[2][131] at +1.3 ps,
the worst hold shim_tx_data[32] to u_tx.input_block[32] at +0.4 ps, and
the worst port register is 17.0 ps from the mean at FF (receive_blocks[3][48]),
against 35.5 ps.

4. The final top on run 30's slice
==================================

Run 30 also rebuilt the final's top on the new slice views and the base's
aligner (whose DEFs the run rebuilt unchanged). The top routed with setup
+43.3 ps and hold +5.1 ps in the flow's extracted timing, and entered no
eco round. On run 30's layouts `make REVISION=final check-macro-placement
check-flat-timing check-floorplan check-scan check-reset` passed:

==========================  ===============================================
Check, final, run 30        Result
==========================  ===============================================
Macro placement             slice 4 of 4, top 5 of 5 as in the base
Flat, func, setup at SS     +1.7 ps (boundary +43.4 ps)
Flat, func, hold at FF      +2.7 ps (boundary +14.1 ps)
Flat, shift, setup at SS    +969.7 ps
Flat, shift, hold at FF     +2.7 ps
Floorplan and scan          8, 11 and 12 items (aligner, slice, top)
Scan shift simulation       19, 15 and 71 items
Reset simulation            8 items at each level
==========================  ===============================================

The flat check's worst ends lie inside the slices, where hold reads 2.7 ps
against the slice's own +0.4 ps at sign-off.

5. Sign-off of the final slice
==============================

Run 31 was `signoff run signoff/slice_final.toml -j 4` on run 30's slice,
at commit 677aa4e. It passed 29 checks, frozen, slack, clocks, electrical,
drc, lvs, ir, gatesim and mutants among them, and failed record alone,
because the committed figures were run 26's:

.. code-block:: text

   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 3966.9, recorded as 3874.2 (within 77.5)
           fail power_mw: 51.724, recorded as 50.297 (within 1.01)
           fail wire_length_um: 3.6478e+05, recorded as 3.2675e+05 (within 6.54e+03)
   SIGNOFF FAIL slice-final (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Run 32 repeated it with --record, which renews runs/signoff.csv, and was
stopped early to take in the bench's new lock-loss run (runs/mutants.rst,
section 4). Run 33 is that sign-off, `signoff run signoff/slice_final.toml
-j 6 --record`, at commit 0c599aa with the new run in the bench list:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=3966.9 wire_length_um=3.6478e+05 power_mw=51.724 period_ns=0.7092 setup_slack_ns=0.001338 hold_slack_ns=0.000377 ...
   SIGNOFF PASS slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order or outline
against the base's database. The table below gives run 33's main figures
beside the base slice's sign-off (run 24).

==========================  ==================  ==================
Sign-off figure             Base, run 24        Final, run 33
==========================  ==================  ==================
Setup at SS                 +4.8 ps             +1.3 ps
Hold, worst corner          +2.8 ps             +0.4 ps at FF
Worst port register skew    17.7 ps at SS       17.0 ps at FF
Power, workload at TT       48.0 mW             51.7 mW
IR drop, VSS                0.36 %              0.36 %
Lines / branches covered    99.4 / 99.4 %       99.6 / 99.0 %
Mutants caught              29 of 30, control   29 of 30, control
                            20 of 20            20 of 20
==========================  ==================  ==================

The one mutant left is courser_sram_64x256.sv:14, the transmit SRAM's write
enable stuck at 1, which is also the base's and is argued in
runs/mutants.rst. The rtl check notes that 36 of its 19,719 compare points,
the receive checker's partial sums (u_rx.g_checker.u_checker.summed_part),
rest on 20,000 random cycles rather than a proof, as in run 26.

6. Sign-off of the final top
============================

Run 34 was `signoff run signoff/courser_final.toml -j 8 --record` on run
30's top at commit ca2ab01. It passed 29 checks and failed levels on the
aligner alone ("no run of its own has judged this GDS"): the main build's
aligner GDS had been streamed again from the same DEF after run 24, and 968
bytes of GDS dates differed from the file that run 24's aligner sign-off
judged. Run 24's GDS and its aligner report were put in the build, and run
35 repeated the sign-off:

.. code-block:: text

   PASS  levels       2 of 2 items passed, 0 s
   figures: ... power_mw=268.77 period_ns=0.7092 setup_slack_ns=0.077068 hold_slack_ns=0.004818 ...
   SIGNOFF PASS courser-final: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is +77.1 ps on dec_data[266] into the aligner, hold +4.8 ps at FF,
IR drop 0.89 % (VDD) and 0.97 % (VSS). Power read 215.8 mW in run 34 and
268.8 mW in run 35 on the same layout. (Later finding, run record "Runs 36
to 40": run 34 failed levels on the aligner and counted no aligner power.)

7. Not done
===========

- The final slice routes at 66.4 %, 0.9 points above run 23, against the
  64 % ceiling. The clock buffers added 7 cells, and most of the growth is
  hold buffers (5,165 against 4,270) and the larger SLVT share (15.7 %
  against 11.7 %) that the repair took to close setup.
- Hold at sign-off is +0.4 ps on shim_tx_data[32], against +2.2 ps in the
  flow's extracted timing, so the eco margin of 2 ps left less than a
  picosecond. The window of the shim transmit inputs, not the margin, is the
  limit.
- The clock buffers of the SRAMs and shim gates are final-only settings, so
  the two revisions no longer run exactly the same flow settings.
