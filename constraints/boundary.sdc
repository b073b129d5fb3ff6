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

# Hold across a hop is repaired once. Each level's view already counts 5 %
# of OCV between its own reference pin and its registers, early on one side
# and late on the other, so the budget holds only what lies between the
# levels: the top's tree to the two pins less their common trunk, the two
# levels' reference arrivals, and for a sender in the top its register's
# clock arrival and least clock-to-output (30 ps). In run 14 at FF the top's
# tree reached the partition pins at 89 to 94 ps early and 101 to 106 ps
# late, the reference arrivals were 122 to 141 ps (aligner) and 132 to 153 ps
# (slice), and the top's spine registers 211 ps. The least input minimum each
# hop allows is then:
#
#   Hop                                    Repaired by         Allowed   Set
#   top spine registers to u_slice0        receiving slice      +8 ps   -15 ps
#   aligner to u_slice0                    receiving slice     +10 ps   -15 ps
#   slice to slice                         receiving slice     +20 ps   -15 ps
#   top, u_slice0 to the aligner           sending level         -      +30 ps
#   slice ring response out                sending slice        -7 ps   -30 ps
#
# The 23 ps kept on each is for the top's tree, which the final revision
# builds again and which can move the top's registers by 10 ps or more.
#
# The aligner is built once for both revisions, so the hops into it are
# repaired by their senders: the top's spine registers, ring master and reset
# distribution against the aligner's timing view, and every slice's ring
# response from its own output budget. The aligner's +30 ps covers its
# registers' spread about its mean (19 ps), the 10 % of its reference arrival
# that its own view counts (13 ps) and its hold time and uncertainty (14 ps),
# less the shortest input wire and buffer, so it pads almost none of them.
set hop_input_min      -15.0
set hop_output_min       0.0
set aligner_input_min   30.0
set ring_response_min  -30.0

# The decoder bus, the encoder bus and the shim streams face the top's own
# ports, whose minimum delays are locked. A partition output that leaves the
# top meets no flip-flop of the top. The top holds it to its port's budget
# against its own mean arrival, which the partitions' flip-flops reach up to
# 30 ps early at FF, and the top has no rows above the slices for hold
# buffers. Such pins therefore keep 40 ps of hold inside the partition.
set port_input_min  -40.0
set port_output_min -40.0
