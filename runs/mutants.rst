=====================
Mutant survivors
=====================

The sign-off command's mutant check was first run on the aligner
(``signoff run signoff/aligner.toml --only mutants -j 4``, 412 s), on the
top (``signoff run signoff/courser.toml --only mutants -j 4``, 669 s) and on
the slice through the top bench (``signoff run signoff/slice.toml --only
lock,design,bench,mutants -j 6``, 154 s for the mutants). All three met their
bars, with 14 survivors between them.

Each survivor was then read against the RTL and the benches. Where a test
could tell the mutant from the design, the bench got that test, and the
check was run again on every level with ``--only mutants -j 4``. The
survivors that remain change no output that the interface specification
defines, change power alone, or need more events than a bench run can give.

1. New tests
============

The following table lists the tests added for the survivors and what each
one catches. A test marked with a mutated copy was also run once against a
hand-edited copy of the RTL file in a scratch build, where it failed.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Bench run
     - Test
     - Catches
   * - aligner offsets
     - Every counter cleared by a write after the traffic, then read as zero
     - courser_aligner_counter.sv:20, clock gate enable without the reset
       and clear terms (RX_LOCK_LOSS keeps its count)
   * - aligner offsets_dense
     - A one-cycle reset after the traffic, then every register read at its
       reset value
     - the same mutant, caught in the check run by this test
   * - aligner errors
     - Invalid transmit blocks in all four instances (50, 126, 243 and 133)
       instead of instance 2 alone
     - courser_aligner_tx.sv:155, ``missing[1]`` stuck at 1 in the count of
       two missing blocks (TX_ERROR1 counts 3 for one block)
   * - top long_count
     - 54,000 random decoder words after one marker group and 54,000
       grants, with the shims idle. Both streams pause at 65,534 or 65,535
       data slots and at 65,536 or 65,537, and RX_BLOCKS, TX_BLOCKS,
       RX_DATA_SLOTS and TX_DATA_SLOTS are read each time
     - courser_counter.sv:52, ``low_almost`` compare constant with bit 0
       stuck at 1 or bit 1, 13 or 14 stuck at 0 (mutated copies)
   * - top grants
     - The receive shim of instance 0 raises ready only in the cycle after
       it sees an offer
     - courser_slice_rx_queue.sv:62, ``shim_valid`` stuck at 1 in the pop
       condition (the queue never offers, mutated copy)
   * - top stall
     - The receive shim of instance 0 pauses for 100 cycles, which the
       slice's buffer absorbs
     - courser_slice_rx.sv:90, ``outstanding < 3'(QUEUE_DEPTH)`` stuck at 1
       in u_slice0 (the queue takes more blocks than it holds, mutated copy
       in u_slice0 alone). The staggered shim starts catch it in the other
       slices.
   * - top registers
     - A write and two reads behind a transfer to another slave (HSEL low)
       whose data phase holds HREADY low for one to three cycles
     - courser_ahb_slave.sv:75, ``state[0] && ahb_hsel && ahb_hready`` stuck
       at 1, and HSEL or HREADY alone dropped from the term (mutated copies)

2. Survivors that remain
========================

The following survivors stay, each for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Level
     - Survivor
     - Reason
   * - aligner
     - courser_aligner_rx.sv:92, reset of ``scrambled[0]`` lost
     - Only a reset of one cycle leaves a stale slot kind, which updates the
       descrambler history once before lock. The two pad slots refill the
       history before the first data slot, so only spine_rx_out block bits
       with their valid bits low change, and those are undefined.
   * - aligner
     - courser_clock_gate.sv:12, SE pin of a counter's gate stuck at 1
     - The gate only adds clock edges in cycles where the counter's enable
       is low and it keeps its value, so power alone changes.
   * - aligner
     - courser_aligner_counter.sv:20, ``increment != '0`` stuck at 1 in the
       gate enable of TX_DATA_SLOTS
     - The same: the counter is clocked in every cycle and adds zero.
   * - aligner
     - courser_aligner_rx_offset.sv:80, ``position >= FIRST_DATA`` stuck at
       0 in ``position_next``
     - At most four words in a row hold one slot start, so the position
       passes 10 by at most five and never wraps. Positions 11 to 15 decode
       as data like 10, so no output changes.
   * - aligner
     - courser_aligner_counter.sv:38, saturation value bit 10 stuck at 0
     - Needs 2^32 events.
   * - slice
     - courser_sram_64x256.sv:14, ``we_in`` of the transmit payload SRAM
       stuck at 1
     - Every read then also writes the word register into the address it
       reads. The read still returns the stored word, and that address is
       written again before it is read next, so no output changes.
   * - courser
     - courser_crossing.sv:83, acknowledge synchronizer output stuck at 0 in
       the release wait
     - ``release_wait`` ends one fabric cycle early, but ``request_free``
       still waits for the acknowledge to fall, so only the next access can
       start one cycle sooner. The number of wait states is not specified.
   * - courser
     - courser_ahb_slave.sv:154, write data enable inverted
     - The held write data is then copied in every cycle but the first of
       the data phase, and is right from the cycle in which the request
       rises. AHB-Lite holds HWDATA through the wait states, and the core
       copies it before the access ends, so only a master that breaks the
       protocol could show it.
   * - courser
     - courser_slice_counter.sv:18, TX_SHIM_BLOCKS bit 21 stuck at 0
     - Needs 2^21 blocks from one shim, over 2.1 million cycles at one block
       per cycle.

3. Check runs after the new tests
=================================

The check was run again on every level after the new tests, each with
``--only mutants -j 4`` and its own output folder. The draw did not change,
because the RTL did not. The table below gives the survivors before and
after.

=========  ======  =====  ===================================  =======
Level      Before  After  Caught now by                        Time
=========  ======  =====  ===================================  =======
aligner    7       5      offsets_dense, errors                289 s
slice      2       1      grants                               173 s
courser    5       3      long_count, registers                616 s
=========  ======  =====  ===================================  =======

One mutant survived an intermediate run. courser_slice_rx.sv:90 in
u_slice0 had been caught by the stall run only through the timing of its
staggered shim starts, and it survived once when the slow transmit shim
shifted that timing. The receive pause of instance 0 now catches it by
design. Every level still meets its bars.

4. Final revision
=================

4.1 Survivors of run 26
-----------------------

The final revision's sign-off (run 26) drew its own mutants. The slice
passed the mutant check at 90.0 % (control 95.0 %) and the top met its bars,
with the survivors below.

=======  =========================================  ===========================================
Level    Survivor                                   Mutation
=======  =========================================  ===========================================
slice    courser_slice_prbs_counter.sv:23           high_full of the receive lock-loss counter
                                                    inverted
slice    courser_slice_prbs_counter.sv:22           count[12] of the transmit lock-loss counter
                                                    inverted at the input of its increment
slice    courser_slice_prbs_checker.sv:40           in group 26 of the receive checker, one
                                                    input of a carry term stuck at 1
slice    courser_sram_64x256.sv:14                  write enable of the transmit SRAM stuck at
                                                    1, as in the base
courser  courser_slice_prbs_counter.sv:22           high_step[1] of u_slice3's transmit
                                                    lock-loss counter inverted
courser  courser_slice_prbs_counter.sv:35           count[9] of u_slice1's transmit lock-loss
                                                    counter stuck at 0 while it holds
courser  courser_slice_counter.sv:18                TX_SHIM_BLOCKS bit 21 of u_slice3 stuck at 0
courser  courser_crossing.sv:83                     as in the base (section 2)
courser  courser_ahb_slave.sv:154                   as in the base (section 2)
=======  =========================================  ===========================================

The counter mutants act only once a lock-loss count passes 511 and the low
nine bits carry, which no earlier bench run reached without a preload.

4.2 Lock-loss run
-----------------

The bench run prbs_lock_loss reaches these counts with real traffic. Every
transmit shim offers a PRBS31 stream in groups of eight blocks. The first
four blocks of a group are clean and the last four carry 32 or more bit
errors, at random over half or a quarter of the payload, and the first
errored block of every sixteenth group carries exactly 32. The encoder is
looped back to the decoder, so the receive checker of each slice sees the
same data slots as its transmit checker. By the interface specification
(section 9.4) each group then costs each checker exactly one loss of lock,
every errored block is counted in full, and the clean blocks relock it
before the next group. Each lock-loss counter must read the number of groups
and each error counter the number of bits the shim flipped, and both
checkers must be locked at the end.

The run follows prbs_traffic in one bench run, because the lists hold twelve
runs already. Sign-off's bench takes 520 groups, which carry the low nine
bits once. ``make REVISION=final bench`` runs it with ``+loss_groups=4100``,
so that the counters pass bit 12.

=============  ======  =========  ===========================
Groups         Losses  Cycles     Simulator time (top bench)
=============  ======  =========  ===========================
520            520     14,945     2.9 s
4,100          4,100   106,953    16.6 s at 4,160 groups
=============  ======  =========  ===========================

The run test=prbs_traffic,prbs_lock_loss takes 4.4 s, 3.0 s more than
prbs_traffic alone, so the twelve runs take about 42 s against the 40 s
that sign-off's bench check aims at, and that check will note it. The 4,100
groups stay out of sign-off's list, because the gate simulation repeats
every run eight times.
A later draw on bits 10 to 12 of a lock-loss counter would therefore be
caught by ``make bench`` but could survive sign-off's check.

4.3 Mutated copies
------------------

Each survivor of section 4.1 that the run can reach was applied by hand to
a scratch copy of the RTL, in the instance that the check had drawn, and
the run was built with the sign-off's simulator. The run fails under every
one of them and passes on the clean RTL.

=========================================  ===========  ==============================================
Mutant                                     Instance     Result of prbs_lock_loss at 520 groups
=========================================  ===========  ==============================================
courser_slice_prbs_counter.sv:23           u_slice0 rx  RX_PRBS_LOCK_LOSS reads 511
courser_slice_prbs_counter.sv:22, bit 12   u_slice0 tx  TX_PRBS_LOCK_LOSS reads 4,616
courser_slice_prbs_checker.sv:40           u_slice0 rx  RX_PRBS_ERRORS reads 199,806, expected 198,894
courser_slice_prbs_counter.sv:22, bit 1    u_slice3 tx  TX_PRBS_LOCK_LOSS reads 1,544
courser_slice_prbs_counter.sv:35           u_slice1 tx  TX_PRBS_LOCK_LOSS reads 8
=========================================  ===========  ==============================================

The checker mutant changes the count of group 26 only when two or three of
payload bits 182 to 184 differ, at most one of bits 185 to 187 does, and
the adder of bit 188 and the two low sums has no carry. No counted block of
the earlier runs was of that kind, since the mutant survived them, and the
random errored blocks of the new run hold many.

4.4 Check runs after the new run
--------------------------------

The check was run again on both levels with the same draw, with
``signoff run signoff/slice_final.toml --only mutants -j 4 --out
build/so_mut_slice`` and ``signoff run signoff/courser_final.toml --only
mutants -j 4 --out build/so_mut_top``. The slice passed at 96.7 % (29 of
30) and 100 % in control logic (20 of 20), the top at 93.3 % (28 of 30) and
95 % (19 of 20). The run test=prbs_traffic,prbs_lock_loss caught mutants 12,
18 and 91 of the slice and 31 and 103 of the top. The table below gives the
survivors before and after.

=========  ======  =====  ===================================  =======
Level      Before  After  Caught now by                        Time
=========  ======  =====  ===================================  =======
slice      4       1      prbs_traffic,prbs_lock_loss          220 s
courser    5       3      prbs_traffic,prbs_lock_loss          651 s
=========  ======  =====  ===================================  =======

4.5 Survivors that remain
-------------------------

courser_sram_64x256.sv:14, courser_crossing.sv:83 and
courser_ahb_slave.sv:154 stay for the reasons of section 2.
courser_slice_counter.sv:18 needs 2^21 data blocks from one transmit shim.
The shim delivers at most 0.311 blocks a cycle at the full line rate, so
that takes 6.7 million cycles, about 20 minutes of the top bench at the
5,000 to 6,500 cycles a second it runs at, and no test was written for it.
