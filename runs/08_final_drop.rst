===========================================
Run 19: the final revision against the base
===========================================

The final revision (the PRBS31 drop) and the base were built from one tree
at commit 5ddc8dc and compared in the manner of the reference note on
comparing RTL revisions at a fixed tool setup and seed: the same
constraints, libraries, settings, outlines and placement seed, so that what
moves comes from the RTL. The final's layout of run 19 placed 13 of the
slice's pins and 110 of the top's apart from the base's, and with every pin
on the base's shape it did not route (run 21), so the final figures below
describe a layout that sign-off's frozen check would refuse.

==========================  =====================================================
Record                      Both builds
==========================  =====================================================
RTL                         commit c7a70ab; the final defines COURSER_FINAL
Constraints                 commit 77cd35e (hop budgets of run 15)
Tools and libraries         the versions in tools/README.rst; ASAP7 NLDM Liberty
                            of the platform, SS and FF, SRAM views typical only
Parameters                  LANES = 4; REVISION = 0 (base) or 1 (final)
Seed and threads            the placer's default seed, which the flow never sets;
                            4 threads
Outlines                    slice 69.936 x 160 um, top 395.984 x 307 um less a
                            270.8 x 110 um notch; the aligner's layout is shared
==========================  =====================================================

Timing
======

Figures are the flow's, after the repair on extracted wires, at SS for setup
and FF for hold, 5 % OCV.

==========================  ================  ================
Figure                      Base              Final
==========================  ================  ================
Slice setup WNS / TNS       +3.9 ps / 0       +0.3 ps / 0
Slice hold WNS              +4.4 ps           +6.7 ps
Top setup WNS / TNS         +20.6 ps / 0      +27.5 ps / 0
Top hold WNS                +5.3 ps           +5.3 ps
Flat setup at SS, func      +19.7 ps          +16.9 ps
Flat hold at FF, func       +5.3 ps           +5.2 ps
Flat hold, boundary         +13.7 ps          +14.8 ps
==========================  ================  ================

The flat check passes in both modes at SS and FF in both revisions. The hops
into the aligner, which the final's rebuilt top and slices repair against
the shared aligner's view, hold at FF:

==========================  ================  ================
Hop into the aligner        Base              Final
==========================  ================  ================
spine_tx_in                 +17.9 ps          +16.0 ps
ring_req_in                 +19.3 ps          +19.5 ps
spine_tx_count_in           +32.2 ps          +23.3 ps
rst_n                       +26.6 ps          +39.0 ps
ring_rsp_in                 +58.1 ps          +51.0 ps
==========================  ================  ================

The worst setup paths of both slices are shim port paths into the transmit
input register and out of the receive shim register, which run from the top
edge right of the SRAM column. In the final, the transmit generator's
multiplexer stands before that register, and the worst path is
shim_tx_data[220] to u_tx.input_block[220]. The slice's setup margin in
either revision is a few picoseconds, within the spread that a rebuild of
the same level gives (runs 14, 15 and 17 read -6.0, +3.2 and +3.1 ps before
and after small constraint and outline changes), so the difference is not
read as the drop's.

Area and utilization
====================

==========================  ================  ================
Figure                      Base              Final
==========================  ================  ================
Slice cells, synthesized    11,709            16,223
Slice flip-flops            5,388             5,950
Slice cells, routed         20,432            25,263
Slice cell area, routed     3,251.9 um2       3,974.8 um2
Slice utilization, placed   56.2 %            62.5 %
Slice utilization, routed   59.8 %            66.5 %
Slice hold buffers          3,434             4,300
Slice SLVT share            8.5 %             13.2 %
Top cells, routed           n/a               8,907
==========================  ================  ================

The final's slice misses the 64 % ceiling (signoff/pending). Its 866 more
hold buffers stand mostly inside the level (1,991 against 1,566).

Congestion
==========

Global routing of both slices ends with every gcell edge inside its real
capacity. The base has 1,039 edges over the router's adjusted capacity by
1,121 tracks and the final 2,854 by 3,078. The final's hottest tile lies at
the SRAM column's upper right corner, (27.93, 127.11) um, at 27 of 19
adjusted tracks, where the base's is in the logic at (43.32, 102.60) um, at
22 of 18. The top is the same in both, with one or two edges over.

==========================  ================  ================
Slice wire length           Base (um)         Final (um)
==========================  ================  ================
M2                          31,472            45,125
M3                          84,859            102,406
M4                          61,084            74,782
M5                          66,900            76,339
M6                          35,213            47,908
Total                       279,530           346,563
==========================  ================  ================

.. list-table::
   :header-rows: 1

   * - Base slice, placed
     - Final slice, placed
   * - .. image:: ../doc/images/slice.png
     - .. image:: ../doc/images/final_slice.png

Run 30: the signed-off final slice against the base
=====================================================

Run 30 rebuilt the final revision at commit 677aa4e with every pin and
macro on the base's place (run records 12 and 13). It is no longer the
same flow as the base's: three settings of the slice apply to the final
revision alone, the density cap over the corner above the SRAM column in
global placement and the clock buffers of the SRAMs and of the two shim
clock gates. The RTL of the drop is that of commit 9f77515, the base's is
unchanged, and tools, libraries, constraints, parameters, seed and threads
are as above. The base's figures are run 19's layout, which run 24 signed
off, and the final's are run 30's, which run 33 signed off.

==============================  ==================  ==================
Slice                           Base                Final
==============================  ==================  ==================
Setup WNS / TNS, sign-off       +4.8 ps / 0         +1.3 ps / 0
Hold WNS, sign-off              +2.8 ps             +0.4 ps
Setup WNS, flow, after eco      +3.9 ps             +0.6 ps
Hold WNS, flow, after eco       +4.4 ps             +2.2 ps
Cells, routed                   20,432              25,550
Cell area, routed               3,251.9 um2         3,966.9 um2
Utilization, placed             56.2 %              62.3 %
Utilization, routed             59.8 %              66.4 %
Hold buffers                    4,975               5,165
SLVT share of cells             8.5 %               15.7 %
Edges over adjusted capacity    1,039 by 1,121      2,983 by 3,472
                                tracks              tracks
Hottest tile, tracks            22 of 18 at         50 of 42 at
                                (43.32, 102.60) um  (46.74, 159.03) um
Power, workload at TT           48.0 mW             51.7 mW
IR drop, VSS                    0.36 %              0.36 %
==============================  ==================  ==================

The worst setup end moved from the shim paths to chain_rx_in[399] into
receive_blocks[2][131], at +1.3 ps, because the shim gates' own clock
buffers now clock the shim registers near the mean, and the worst hold end
is shim_tx_data[32] into u_tx.input_block[32], whose window between hold at
FF and setup at SS is 2.26 to 1 (run record 13). Both slacks lie within the
spread of a few picoseconds that a rebuild of one level gives (runs 14, 15
and 17), so their difference is not read as the drop's. The final's hottest
tile now lies at the top edge among the shim pins, where the two gates'
registers and their ports meet. Every gcell edge of both stays inside its
real capacity.

==========================  ================  ================
Slice wire length, routed   Base (um)         Final (um)
==========================  ================  ================
M2                          31,472            50,839
M3                          84,859            104,986
M4                          61,084            72,972
M5                          66,900            80,147
M6                          35,213            55,790
Total                       279,530           364,737
==========================  ================  ================

.. list-table::
   :header-rows: 1

   * - Base slice, routed (run 19)
     - Final slice, routed (run 30)
   * - .. image:: ../doc/images/slice_routed.png
     - .. image:: ../doc/images/final_slice_routed.png

Not run on both
===============

Power and static IR drop come from sign-off, which ran on the base alone.
The final's whole sign-off and its scan and reset simulations on the layout
were not run. Macro placement equals the base's in the final's slice (4 of 4)
and top (5 of 5), by `make REVISION=final check-macro-placement`.
