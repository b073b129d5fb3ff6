=========================================
Runs 36 to 40: release 1.0
=========================================

Runs 36 to 40 are `signoff run --release` on all five levels of both
revisions, from one checkout of commit 0ea65bc, one level after the other
at the command's default thread count. Every level gave SIGNOFF PASS under
the release bars, with the figures of `runs/signoff.csv` compared, not
written.

1. Checkout and build
=====================

The runs were made in a clean work tree of commit 0ea65bc (no changed or
untracked file), with `build/` on the main build folder. `make handoff` and
`make REVISION=final handoff` first brought that folder up to date from the
committed files:

- The base top was built again from synthesis on, because its stage stamps
  had changed since its last build there. Its DEFs after the eco stage and
  final equal run 24's byte for byte (MD5 e603835a and d676f91a).
- The final top's GDS was streamed again from the same DEF.
- The aligner, the base slice and the final slice were not rebuilt. The
  aligner's GDS is run 24's signed-off file (SHA-256 e015f9da), as in run 35.

A clean clone of commit ca2ab01, whose flow inputs equal 0ea65bc's (the two
differ only in the README, `doc/`, `runs/` and `signoff/pending`), built
every base level through the eco stage in `.ci/run`, and then the final
revision to GDS with `make REVISION=final handoff`. Every DEF it made equals
the release build's byte for byte:

=====================  ==================  ==================
DEF                    Clean clone (MD5)   Release build (MD5)
=====================  ==================  ==================
aligner, after eco     28f39892            28f39892
slice, after eco       2c86493c            2c86493c
courser, after eco     e603835a            e603835a
final slice, eco       6fe84c4b            6fe84c4b
final slice, final     a28fa522            a28fa522
final courser, eco     f7dc175f            f7dc175f
final courser, final   5cc9f0ba            5cc9f0ba
=====================  ==================  ==================

Sign-off was not run in that clone, so no level was signed off on a build
made from an empty folder in this round.

2. Sign-off runs
================

A first attempt with `--release --record` was refused before any check
ran:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The runs below were then made with `--release` alone, in the order of the
table, partitions first, so that each top's levels check read the reports
of the partitions' release runs.

===  ==============  ============  ======  =========  ========  ========  ======  ========
Run  Configuration   Verdict       Time    Setup SS   Hold      Power     IR      Mutants
===  ==============  ============  ======  =========  ========  ========  ======  ========
36   aligner         PASS, 28      21 min  +14.1 ps   +5.4 ps   52.9 mW   0.21 %  28 of 30
37   slice           PASS, 29      12 min  +4.8 ps    +2.8 ps   48.0 mW   0.36 %  29 of 30
38   slice_final     PASS, 30      17 min  +1.3 ps    +0.4 ps   51.7 mW   0.36 %  29 of 30
39   courser         PASS, 30      44 min  +48.1 ps   +5.0 ps   253.7 mW  0.97 %  28 of 30
40   courser_final   PASS, 31      45 min  +77.1 ps   +4.8 ps   268.8 mW  0.97 %  28 of 30
===  ==============  ============  ======  =========  ========  ========  ======  ========

The number after PASS is the count of passed checks. Every report has
`"release": true`. The record check passed at every level (17 to 20
figures each), so each figure lies within 2 % of the one recorded from
runs 24, 33 and 35. The verdicts:

.. code-block:: text

   SIGNOFF PASS aligner: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slice-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS courser: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS courser-final: 31 passed; not applicable: antenna, rebuilt, faults

Not applicable, with the command's reasons: antenna (the kit has no
antenna rules), rebuilt (no committed view is listed), faults (no fault of
the project's own is listed), frozen at the base levels (their
configurations freeze nothing), macros at the aligner (it holds none), and
levels at the partitions (no partition inside them). At the tops, levels
read `build/signoff/aligner` and `build/signoff/slice` (base) and the same
aligner report with `build/final/signoff/slice` (final), each written by
runs 36 to 38 on the GDS that the top reads.

What the checks left out, from their notes: the tops' DRC ran its deck on
248 of the die's 1,240 windows, and 220,249 markers there lie in 16 rules
that stock blocks break too, which sign-off does not judge; ASAP7 has no
LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and
extracted no device; activity for power comes from a run without cell
delays, so glitch power is left out. The top-level mutant survivors are
courser_crossing.sv:83, courser_ahb_slave.sv:154 and, in both tops,
courser_slice_counter.sv:18, as in runs 24 and 35 (run record "Mutant
survivors").

3. Power of the tops
====================

The top's power check counts each partition with the power of its own
sign-off run and adds the top's own cells, as its notes say:

.. code-block:: text

   note: each courser_aligner counts with the 52.95 mW of its own run
   note: each courser_slice counts with the 47.99 mW of its own run

The earlier spread of the top's power on one layout (200.8 mW in run 20
against 253.7 mW in run 24, and 215.8 mW in run 34 against 268.8 mW in run
35) has this cause. Runs 20 and 34 failed the levels check on the aligner,
whose GDS at hand no run of its own had judged, and their power is lower
by 52.9 and 53.0 mW, which is the aligner's own 52.9 mW. Runs 39 and 40
read the same figures as runs 24 and 35. The final top's 15.0 mW over the
base's is the four final slices' 3.7 mW each (14.9 mW) and 0.1 mW of the
top's own cells.

4. Own checks
=============

After the five runs, `make signoff signoff_configs=` ran the own checks of
`make signoff` for each revision without repeating the sign-off runs:

======================  ==================================  ==================================
Check                   Base                                Final
======================  ==================================  ==================================
Floorplan and scan      pass, every level                   pass, every level
Scan shift simulation   pass, every chain                   pass, every chain
Reset simulation        pass, RTL and netlist               pass, RTL and netlist
Flat timing, func       +19.7 ps setup SS, +5.3 ps hold FF  +1.7 ps setup SS, +2.7 ps hold FF
Target check            2 misses (below)                    see below
======================  ==================================  ==================================

The base's target check misses the aligner's routed utilization (60.6 %
against 60 %) and the skew of the partitions' clock pins at FF (6.6 ps
against 5.0 ps), both open in the pending list.

The final's target check failed its IR drop items as well, because it
looked for reports named slice and courser where the final revision's are
named slice-final and courser-final, and a failing target check stopped
make before the macro placement check. Commit 8f7d041 mended both: the
check takes each report's name from its configuration and, in a top's
report, the DEF of its own build, and `make signoff` runs every own check
after one has failed. Run at 8f7d041 on the same build and reports, the
final's target and macro placement checks gave:

.. code-block:: text

   FAIL utilization 60.6% (planned 60.0%) above 60.0 %
   PASS ir_drop_share 0.210% (run on this 6_final.def)
   FAIL utilization 66.4% (planned 59.0%) above 64.0 %
   PASS ir_drop_share 0.360% (run on this 6_final.def)
   PASS ir_drop_share 0.969% (run on this 6_final.def)
   PASS ir_drop_total 1.329% (courser 0.969 + slice 0.360)
   PASS clock_skew_ss 5.1ps (u_slice3/core_clk to u_slice1/core_clk)
   PASS clock_skew_ff 1.9ps (u_slice0/core_clk to u_slice2/core_clk)
   PASS macro_placement 4/4 macros as in the base
   PASS macro_placement 5/5 macros as in the base

The two utilization misses are the open rows of the pending list. The
mended name test was seen to fail on bad input: `make REVISION=final
check-targets-broken`, whose stand-in reports carry the base's names, gave
"is not a report of slice-final" and "is not a report of courser-final".

5. Open at the release
======================

- The final slice's routed utilization, 66.4 % against the 64 % ceiling.
- The aligner's routed utilization, 60.6 % against 60 %.
- The skew of the base top's partition clock pins at FF, 6.6 ps against
  the 5.0 ps share that the target check gives them (1.9 ps in the final
  top).
- The bench gaps and survivors listed in the README.
