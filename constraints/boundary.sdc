# ------------------------------------------------------------------------------
# boundary.sdc   Budget of a hop between hardened levels
# ------------------------------------------------------------------------------

# Every partition input is captured in a flip-flop and every output is driven
# from one, so a hop between two levels splits one core cycle at SS three ways.
#
#   Part of the hop                                       ps
#   709.2 period less 25 setup uncertainty             684.2
#   driving level, clock pin to output pin             250.0
#   receiving level, input pin to flip-flop, setup     300.0
#   top level, the rest                                134.2
#
# The top's share holds about 55 ps of OCV on the unshared clock path (about
# 550 ps a side at SS, 5 % each way), 20 ps between the levels' mean clock
# arrivals and about 60 ps of wire and repeaters. That covers a 12 um channel
# and the ring's run of up to 200 um on M6 from the aligner to u_slice0.
set hop_input_max  384.2
set hop_output_max 434.2

# Hold across a hop is left to the receiving level. About 300 ps of unshared
# clock path a side at FF, 5 % early on one side and late on the other, costs
# 30 ps, and the levels' mean arrivals may differ by 10 ps more. The launching
# flip-flop's clock-to-output (24 ps at FF) is not counted, and stays as margin
# for the abstracts. Every partition input therefore gets 40 ps of hold buffers.
set hop_input_min  -40.0
set hop_output_min   0.0

# A partition output that leaves the top through a port of its own (the shim
# streams and the encoder bus) meets no flip-flop of the top. The top holds
# it to its port's budget against its own mean arrival, which the partitions'
# flip-flops reach up to 30 ps early at FF, and the top has no rows above the
# slices for hold buffers. Such outputs therefore carry the hop's 40 ps of
# hold inside the partition.
set port_output_min -40.0
