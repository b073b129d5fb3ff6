====================================================
Run 24: the base's whole sign-off from a clean clone
====================================================

Run 24 is `make -j2 THREADS=4 signoff SIGNOFF_OPTIONS=--record` in a clean
clone of commit 2cb16b6. The flow built every level again from the committed
files, and the DEFs of all three levels came out byte for byte those of run
19, from which runs 17 and 20 signed off. The aligner, the slice and the top
were then signed off in turn, in one clone, so the top read the GDS that the
aligner's own run had judged. Each level gave SIGNOFF PASS, and the top's
levels check passed within the whole run:

.. code-block:: text

   SIGNOFF PASS aligner: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS courser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================  ==============  ==============  ==============
Figure              Aligner         Slice           Top
==================  ==============  ==============  ==============
Setup at SS         +14.1 ps        +4.8 ps         +48.1 ps
Hold, worst corner  +5.4 ps         +2.8 ps         +5.0 ps
Static IR drop      0.21 %          0.36 %          0.97 %
Power               52.9 mW         48.0 mW         253.7 mW
Cell area           6,633 um2       3,252 um2       1,124 um2
Lines / branches    99.5 / 99.4 %   99.4 / 99.4 %   98.8 / 98.8 %
DRC windows         36 of 120       36 of 112       248 of 1,240
==================  ==============  ==============  ==============

The top's DRC ended 52 minutes and its LVS 39 minutes into its run. Its
220,249 markers lie in 16 rules that stock blocks break too, as in run 20.
The top's power reads
253.7 mW where run 20 read 200.8 mW on the same layout. The figure is a
sign-off estimate at its default activity. (Later finding, run record
"Runs 36 to 40": run 20 failed levels on the aligner and counted no aligner
power.)

The own checks that `make signoff` runs after sign-off passed but for two
items of the target check:

.. code-block:: text

   FAIL utilization 60.6% (planned 60.0%) above 60.0 %
   FAIL clock_skew_ff 6.6ps (u_slice0/core_clk to u_slice3/core_clk) above 5.0 ps

The aligner's utilization is a known miss (signoff/pending). The skew among
the partitions' clock pins at FF, 6.6 ps against the 5.0 ps share of the
boundary budget that the check gives the pins, had not been run on these
layouts before: CI runs no target check, and the README's list of the own
checks that passed on run 19 left it out. At SS the pins lie within 5.4 ps
of each other against 10 ps. The flat timing check, which times the hops
themselves, passed in the same run with +13.7 ps of hold across the
boundaries at FF. The miss stays open in signoff/pending; balancing the pins
means building the top again.
