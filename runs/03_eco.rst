==========================================================
Run 03: repair on extracted wires, port buffers, top ports
==========================================================

Run 02 ended with -55.2 ps of setup at SS in the slice and -63.4 ps in the
top. Run 03 found that neither came from the clock tree, as the record of
run 02 had supposed, but from hold repair that ran on estimates.

Slice
=====

Timed on run 02's final slice with the extracted wires, one corner a session,
the worst setup path (shim_tx_data[17] into u_tx.input_block[17]) carried five
hold buffers, 258 ps at SS, and still had 35.3 ps of hold slack at FF:

.. code-block:: text

   -40.0   85.8 ^ input external delay
    11.3   98.3 ^ hold19443/Y (HB1xp67_ASAP7_75t_L)
    22.0  120.3 ^ hold4366/Y (HB3xp67_ASAP7_75t_L)
    ...
           35.3   slack (MET)

Without the buffers the input needs about 65 ps of hold delay at FF, which
the delay cells give for about 170 ps at SS, against some 200 ps of setup
room. The route stage had kept 15 ps of hold in hand on the global-route
estimate, which read the same input 20 to 30 ps worse than the extraction,
and a last pass had let hold repair take setup slack on 1,279 ends. The
register clock arrivals were within 30 ps of the mean all along.

The fix is a stage between detailed routing and the final stage (eco). It
extracts the routed wires, repairs setup, repairs only the hold ends that
miss on the extracted wires, routes the changed nets again and extracts anew,
in up to two rounds. The route stage of the slice now keeps 5 ps of hold in
hand and no pass lets hold take setup.

Port buffers and top ports
==========================

The first sign-off run of the aligner (on run 02's layout) failed the
electrical check on 15 ports with no buffer, so every port now gets one
after the chains are stitched. At the top that put about 2,900 buffers, and
the rebuffers of timing-driven placement behind them, into the rows at the
ends of the strip above the slices, whose own rows are cut, and global
routing overflowed there (GRT-0116). A top port that meets only a partition
pin now keeps no buffer, since the partition buffers that pin inside.

The top's route stage then repaired 1,350 hold ends on the shim and encoder
outputs, again at the ends of the strip, and overflowed once more. These
outputs leave the top through its own ports, which it holds to a zero
minimum delay against its own mean clock arrival, and the partitions'
flip-flops reach that arrival up to 30 ps early at FF. The partitions now
give those outputs the hop's -40 ps minimum delay and pad them inside, where
they have rows. The top's route stage then found 148 hold ends.

Results
=======

The figures are the flow's own, after the eco stage, on typical-only SRAM
views, so they are estimates.

==========  =============  =============  ==================  ==============  ==========
Level       Setup at SS    Hold at FF     Router markers      Utilization     SLVT
==========  =============  =============  ==================  ==============  ==========
slice       +0.8 ps        +2.0 ps        0                   66.5 %          11.6 %
aligner     +3.1 ps        +10.7 ps       0                   64.9 %          0.3 %
courser     +4.0 ps        +6.4 ps        0 (1,136 on notch   49.6 %          0.0 %
                                          edges)
==========  =============  =============  ==================  ==============  ==========

The flat timing check on these layouts passed in both modes: +5.5 ps of
setup at SS and +7.1 ps of hold at FF in func mode, after the top's scan
ports were timed by their chains' clocks in shift mode and their setup made
false in func mode. The slice and aligner exceed their utilization targets
after routing (64 % and 60 %); both are listed as open. The target check also
found 89.5 ps between the aligner's clock pin and the slices' at SS, because
the aligner's own tree is 54 ps shorter than the slice's, which the next run
addresses.
