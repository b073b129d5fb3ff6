=================================================
Runs 04 to 07: common latency and whole sign-off
=================================================

Runs 04 to 07 took every level through a whole ``signoff run``, the
partitions first. Each step below was called for by a report of the run
before it.

Common partition latency (run 04)
=================================

The target check on run 03 read the aligner's clock pin 65 ps later than the
slices' at SS. The aligner's registers had a mean latency of 179 ps and the
slice's 233 ps, and the top's tree builder balanced the pins against the
partitions' models. The clock tree step now puts buffers ahead of a
partition's root until its mean latency lies within half a buffer of 233 ps
at SS. The aligner got three (225.2 ps), the slice none. Both partitions then
passed sign-off whole:

.. code-block:: text

   SIGNOFF PASS aligner: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top hold and port buffers (runs 04 and 05)
==========================================

The top's route stage, with 10 ps of hold in hand and narrow ends padded,
put 1,201 hold buffers on shim and encoder outputs that had 47 ps of hold to
spare once extracted (single FF corner, extracted wires). They stood at the
ends of the strip above the slices, and the ECO stage's setup repair then
buffered those paths and left the incremental route with 333 shorts, which
stopped the extraction. The top's route stage now keeps 2 ps and pads only
ends that miss, and the ECO stage's setup repair only sizes cells.

The top's first whole run then failed three checks:

.. code-block:: text

   fail port_buffers: 2473 ports meet logic with no buffer or pad between: dec_am, ...
   fail slew/func/SS: 1 pins over; worst u_slice1/chain_rx_in[464] 0.3271 ns (at most 0.3143)
   fail unlisted/func: 64 crossings with no [[crossing]] entry: scan_in[67] (asynchronous) ...

Run 03 had taken the buffers off top ports that meet only a partition pin,
because the rows above the slices were cut and the buffers piled up at the
ends of the strip. In run 05 those rows stay, and every top port keeps its
buffer. The slew miss was a tie 90 um from its slice pin, since the channels
have no rows, and the ECO stage of the top now repairs slew and capacitance
on the extracted wires first. The scan_in findings follow from the setup
false path in func mode, and have an entry with its reason.

Run 05's whole top run failed the constrained check on one path, from
scan_in[3] (timed against core_clk) to the first flip-flop of the fab_clk
chain, whose bound the func-mode false path had removed, and the ir check:

.. code-block:: text

   fail crossings/func: core_clk to fab_clk: no bound on the paths to u_crossing.reset_echo$_DFF_P_/SI
   fail drop/VDD: 3.2106 % (at most 2.5), 22.5 mV at u_aligner (427.851, 69.519)
   fail drop/VSS: 2.9874 % (at most 2.5), 20.9 mV at u_aligner (427.851, 69.263)

The partial DRC of that run also showed 17,656 V6 spacing markers in the
top's own area, from the via stack between the M5 and M8 straps. In run 06
the top's chain 3 ports count from fab_clk in every mode, the M7 straps
stand 5.4 um apart and the M8 and M9 straps 10.8 um (half their first
pitch), and the M5 to M8 stack has its cuts 78 nm apart.

Aligner outline and hold margin (runs 06 and 07)
================================================

Port buffers took the aligner's placed utilization from 58.6 % to 60.2 %,
over the 60 % target, and the floorplan check in CI failed. The aligner is
now 98 um wide in place of 96, which gives 59.0 % at placement. Its route
stage still kept 15 ps of hold in hand, so its spine inputs took up to five
hold cells and ended 0.2 ps short of setup on the flow's extraction, which
CI's routed gate failed. Run 07 keeps 5 ps there, as the slice does, and the
eco stage repaired the rest.

Results
=======

Each level's last whole run is below; the slice's layout did not change after
run 04 (its GDS and RTL are the ones that the top's levels check accepted).
Setup is the worst at SS and hold the worst over both modes and corners.

==========  ======  ==============  ==========  ===========  =========  ============  =================
Level       Run     Setup at SS     Hold        IR drop      Coverage   DRC markers   Verdict
==========  ======  ==============  ==========  ===========  =========  ============  =================
aligner     07      +4.5 ps         +3.1 ps     0.23 %       99.5 /     0             SIGNOFF PASS
                                                             99.4 %
slice       04      +5.3 ps         +0.9 ps     0.35 %       99.4 /     0             SIGNOFF PASS
                                                             99.4 %
courser     07      +50.6 ps        +3.8 ps     0.98 %       98.8 /     8,771         SIGNOFF FAIL (drc)
                                                             98.8 %
==========  ======  ==============  ==========  ===========  =========  ============  =================

The top's DRC found three rules that stock blocks do not break:

.. code-block:: text

   fail rule/M4.W.3: 8165 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (226.84, 164.45) ...
   fail rule/M6.W.2: 557 of 'Max. vertical width of M6 : 640nm' at (422.04, 132.14) ...
   fail rule/V7.M7.EN.1: 49 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (416.83, 297.52) ...
   SIGNOFF FAIL courser (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

The M6 markers are the landing pads of the M5 to M8 via stack, which take
the height of the 1.6 um M8 straps. The V7 markers lie at the ends of M7
straps beside the slices; their cause has not been found. The M4 markers lie
on the pin shapes of the fakeram SRAMs inside the slices (one at 29.6 um
into u_slice2, 4 um inside its receive payload SRAM). The slice's own run
counts the same shapes among the rules that stock blocks break (72 markers
in its sampled windows) and passes, while the top judges them against stock
blocks without SRAMs, so that row is open with a 'tool:' reason. All three
stand open.
The flat timing check on run 07 read +22.7 ps of setup at SS and +5.2 ps of
hold at FF in func mode (+46.2 and +19.1 ps on paths across partition
boundaries). The target check failed on the routed utilization of both
partitions and on 37.6 ps of skew between the partitions' clock pins at SS,
while, counted with their own mean latency, their registers stand within about 23 ps of the top's own mean arrival.
