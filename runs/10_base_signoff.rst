=============================================
Runs 17 and 20: whole sign-off of the base
=============================================

Run 17 signed off the aligner from a clean clone at commit 8a50f29, on the
layouts of the wider outline. Its layout did not change after that: the
aligner's DEF of run 19 is byte for byte run 17's. Run 20 signed off the
slice and the top from a clean clone at commit edcda6e, on run 19's layouts
(the shim pins right of the SRAM column), each level in a run of its own, at
the command's default thread count.

.. code-block:: text

   SIGNOFF PASS aligner: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  levels       1 of 2 items passed, 0 s
           fail courser_aligner: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL courser (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

==================  ==========  ==========  ==========
Figure              Aligner     Slice       Top
==================  ==========  ==========  ==========
Setup at SS         +14.1 ps    +4.8 ps     +48.1 ps
Hold, worst corner  +5.4 ps     +2.8 ps     +5.0 ps
Static IR drop      0.21 %      0.36 %      0.97 %
Power               52.9 mW     48.0 mW     200.8 mW
Cell area           6,633 um2   3,252 um2   1,124 um2
Sign-off time       24 min      26 min      77 min
==================  ==========  ==========  ==========

The top's only failure is the levels check. Run 20 streamed the aligner's
GDS again in its own clone, and the stream differs from run 17's in 726
bytes although the DEF it comes from is the same, so no run of the aligner
had judged the file that the top read. The top's DRC ran on 248 of its
1,240 windows, and its 220,249 markers lie in 16 rules that stock blocks
break too.

The aligner was then signed off again in run 20's clone, on the GDS that the
top had read, and passed with the same figures. The top's levels check, run
alone afterwards, passed:

.. code-block:: text

   SIGNOFF PASS aligner: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  levels       2 of 2 items passed, 8 s

A whole run of the top after the aligner's was not made, so the top has no
single SIGNOFF PASS.
