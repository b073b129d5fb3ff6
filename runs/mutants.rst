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

4. Final revision, run 26
=========================

The slice's sign-off on the final revision (run 26) drew its own mutants and
passed the mutant check at 90.0 % (control 95.0 %) with four survivors. No
test has been written for them yet, so each stands as a weakness of the
bench:

=============================================  ===========================================
Survivor                                       Mutation
=============================================  ===========================================
courser_slice_prbs_counter.sv:23               the receive lock-loss counter's high_full
                                               inverted
courser_sram_64x256.sv:14                      the transmit SRAM's write enable stuck at 1,
                                               as in the base
courser_slice_prbs_checker.sv:40               a term of the receive checker's first adder
                                               stage stuck at 1
courser_slice_prbs_counter.sv:22               bit 12 of the transmit lock-loss counter
                                               inverted in its increment
=============================================  ===========================================

The two counter mutants act only once a lock-loss count passes 511, when
the low nine bits carry, which no bench run that sign-off draws reaches; the saturation run, which preloads
the counters, runs under `make bench` only. Why the checker's adder mutant
survives the checker runs was not looked into.

The final's top (run 26) passed its mutant check with five survivors:
courser_crossing.sv:83 (the acknowledge synchronizer's second stage stuck at
0 in release_wait) and courser_ahb_slave.sv:154 (wdata_enable inverted),
both also survivors of the base, two bits of a transmit lock-loss counter
(courser_slice_prbs_counter.sv:22 and 35) and bit 21 of a transmit shim
block counter (courser_slice_counter.sv:18), which no bench run counts up
to. No test was written for them in this run.
