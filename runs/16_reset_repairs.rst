=========================================================
Runs 49 to 56: repairs of the resets and their new layout
=========================================================

Two faults of release 1.0 were mended in the RTL, each with a bench test
that failed before the mend and passes after it in both revisions, and the
slice and the top of both revisions were laid out again and signed off. The
aligner's RTL and layout did not change.

1. Faults and tests
===================

=====================  ==========================================  ==============================  =====
Test                   What it drives                              Before the mend                 After
=====================  ==========================================  ==============================  =====
``short_core_reset``   core_rst_n pulses of 0.05 to 1.85 ns and    48 failures: stale marker       pass
                       of 3 and 4 cycles in full receive traffic,  slots and blocks at shim_rx1
                       and of 1 to 6 cycles in transmit traffic    to shim_rx3 at edge 11 after
                                                                   the release; TX_BLOCKS 367
                                                                   against 359 data slots
``fabric_reset_data``  a fall of fab_rst_n stepped over eight      5 failures: a fall between      pass
                       fab_clk cycles around a write to SCRATCH,   edges a and a + 1 writes
                       with HWDATA cleared at the fall             0x00000000
=====================  ==========================================  ==============================  =====

Both were run with `make bench` in both revisions at seeds 1 to 3 on the
RTL of commit 9fb7c0f (before) and of commit d3391df (after). They also
run in sign-off's bench, paired with ``core_reset`` and ``fabric_reset``.

The slice's chain stage registers took no reset, so bundles, requests and
counts in slices 0 to 2 moved on after a short reset to slices that had
already left it. Their valid bits, requests and counts now clear while the
slice's rst_n input is low. The AHB bridge captured the write data on the
edge after the address phase and sent the request on the next one, before
a fall of fab_rst_n in that cycle had passed its synchronizer. A third hold
state now waits two cycles after the capture.

With the bridge one cycle longer, ``stall`` failed: its receive checker had
no entry for the last blocks of an instance, which a slice offers when
the blocks dropped on overflow number 1 mod 4 (305 in this run). The
checker now takes those blocks from the spine file. On the old RTL the same
failure was reproduced by starting the test's traffic three or six core
cycles later.

2. Layout
=========

Run 49 laid out the slice and the top of both revisions with the mended
RTL, the top's scan rule of the next section and release 1.0's flow. The
base slice missed after its six eco rounds, where release 1.0's had met
after routing:

.. code-block:: text

   route    setup    -7.46 ps  hold    -2.53 ps
   round 6  setup    -2.08 ps  hold    -2.52 ps

The setup misses ran from shim_rx_ready into the output queue
(``u_rx.u_queue.head[2]``) and from shim_tx_data into the shim input
register, whose capture clock arrived 194 ps after the edge at SS against
245 ps at the reference register. The hold miss was
``u_rx.u_queue.count[0]`` (-2.5 ps at FF), whose setup and hold paths share
every cell, with 7.4 ps of setup beside it.

Run 50 tried a new eco step that trades sizes and thresholds on the cells of
the worst setup and hold paths, alone and in pairs, without the gate
buffers. It was not kept:

==================================================  ===============  ===============  ===================
Objective of the step                               Stage setup      Stage hold       Sign-off slack
==================================================  ===============  ===============  ===================
worst setup, and hold above 2 ps                    +0.06 ps         +1.71 ps         -0.65 / +2.57 ps
setup above 3 ps and hold above 2 ps                +0.06 ps         -0.81 ps         not run
setup and hold above 1 ps, both paths               +0.06 ps         +0.41 ps         not run
==================================================  ===============  ===============  ===================

Each variant stopped on the shim input ``u_tx.input_block[166]``, whose
delay cells left it at +0.06 ps, the same clock cause as above. Run 51 then
gave the base slice the clock buffers that the final revision's two shim
clock gates already have (runs 27 to 29), and the layout met:

=====================  ==================  ==================  ====================  ============
Level                  Eco setup (ps)      Eco hold (ps)       Routed utilization    Router DRC
=====================  ==================  ==================  ====================  ============
slice                  +1.77               +1.79               59.3 %                0
slice (final)          +2.09               +2.12               65.9 %                0
courser                +51.96              +5.10               63.0 %                0 (1,135 on
                                                                                     notch edges)
courser (final)        +36.13              +5.06               63.0 %                0 (1,135)
=====================  ==================  ==================  ====================  ============

The aligner's DEF after the eco stage is release 1.0's byte for byte (MD5
28f39892).

3. Checks
=========

The top's scan rule ``scan_no_end {*u_sync*stage1*}`` matched no flip-flop,
since no synchronizer instance is named u_sync. It is now
``{*_sync.stage1*}``, and the floorplan and scan check has an item
``chain_ends`` that fails a pattern matching no chained flop. On the placed
top of run 51:

.. code-block:: text

   FAIL chain_ends 1 patterns, 0 flops 1 problems, such as pattern *u_sync*stage1* matches no chained flop
   PASS chain_ends 1 patterns, 5 flops

The first line is the check run with a copy of the flow that holds the old
pattern, the second with the committed flow.

The crossing waivers of the held address and of the core reset state now
give the clock ratios that they need: four core_clk periods shorter than two
fab_clk periods, and a fab_clk period under eight core_clk periods while
core_rst_n is asserted.

4. Sign-off
===========

Runs 52 to 56 are `make signoff SIGNOFF_OPTIONS=--record` and `make
REVISION=final signoff SIGNOFF_OPTIONS=--record` at THREADS=4 on the build
of run 51, at commit b5b5a47 (38 and 33 minutes). Every level gave SIGNOFF
PASS, and the figures went to `runs/signoff.csv`:

.. code-block:: text

   SIGNOFF PASS aligner: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS courser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS courser-final: 30 passed; not applicable: antenna, rebuilt, faults, record

===  ===============  ===========  ==========  ==========  =========  ========
Run  Level            Setup (ps)   Hold (ps)   Power (mW)  IR drop    Release
                                                                      1.0
===  ===============  ===========  ==========  ==========  =========  ========
52   aligner          +14.1        +5.4        52.9        0.21 %     the same
53   slice            +3.9         +1.4        47.2        0.36 %     +4.8 / +2.8
54   courser          +66.3        +5.6        250.8       1.05 %     +48.1 / +5.0
55   slice (final)    +5.8         +1.0        51.1        0.36 %     +1.3 / +0.4
56   courser (final)  +70.1        +5.2        266.1       0.97 %     +77.1 / +4.8
===  ===============  ===========  ==========  ==========  =========  ========

The own checks after sign-off:

.. code-block:: text

   PASS flat func ss setup WNS 30.4 ps TNS 0.0 ps, boundary 53.8 ps, inside levels 30.4 ps
   PASS flat func ff hold WNS 5.6 ps TNS 0.0 ps, boundary 18.5 ps, inside levels 5.6 ps
   PASS flat func ss setup WNS 4.7 ps TNS 0.0 ps, boundary 37.2 ps, inside levels 4.7 ps
   PASS flat func ff hold WNS 6.1 ps TNS 0.0 ps, boundary 16.9 ps, inside levels 6.1 ps
   FAIL utilization 60.6% (planned 60.0%) above 60.0 %
   PASS utilization 59.3% (planned 59.0%)
   FAIL utilization 65.9% (planned 59.0%) above 64.0 %
   PASS clock_skew_ss 3.8ps (u_slice0/core_clk to u_aligner/core_clk)
   PASS clock_skew_ff 3.5ps (u_slice0/core_clk to u_aligner/core_clk)
   FAIL clock_skew_ss 13.5ps (u_slice2/core_clk to u_slice0/core_clk) above 10.0 ps
   PASS clock_skew_ff 3.2ps (u_slice2/core_clk to u_slice0/core_clk)
   PASS macro_placement 4/4 macros as in the base
   PASS macro_placement 5/5 macros as in the base

The first two lines are the base, the next two the final. The scan shift
and reset simulations passed at every level of both revisions. The
floorplan check of the base, run in the same make, failed the base slice's
placed utilization (55.9 % outside 56.0 to 62.0 %), since its band still
ended 3 points below the routed target. With the band of commit 55eb1d7 it
passes at every level of both revisions on the same layouts.

The mutant check's survivors are those of the run record "Mutant
survivors" but one: the top's inverted write data enable of the AHB bridge
no longer survives, because ``fabric_reset_data`` sees the cleared HWDATA
that it copies.

CI's first clean-clone run of the final revision's flow (commit 55eb1d7)
stopped on the equivalence of the final slice's eco netlist, NOT-EQUIVALENT
with 572 registers without partner: the reference was read without the
final revision's macro. Commits 15967a6 and d9e5b14 pass the revision's
macros to the reference, and the final slice and top then proved
equivalent. A clean-clone `.ci/run` of commit d9e5b14 then passed in 25
minutes, and its DEFs after the eco stage equal those that runs 52 to 56
signed off, byte for byte (MD5 28f39892, 93be98be, 6c91f50c, 408da6c2 and
fc01d742 for the aligner, slice, top, final slice and final top).

5. Open
=======

- The final slice's routed utilization, 65.9 % against the 64 % ceiling.
- The aligner's routed utilization, 60.6 % against 60 %, unchanged.
- The skew among the final top's partition clock pins at SS, 13.5 ps
  against 10 ps: u_slice0's pin arrives at 190.6 ps at SS against 177.1 to
  184.9 ps at the other slices, and at FF within 3.2 ps of them. The
  tree's balancing of the pins was not tried again on this layout. The base
  top, which missed at FF in release 1.0 (6.6 ps), now passes at 3.5 ps.
- The eco step of run 50 was not kept, and the flow is release 1.0's but
  for the base slice's gate buffers.
