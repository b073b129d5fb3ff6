=========================================
Hold padding by class
=========================================

This record counts the hold buffers of every level by the class of the end
that they pad, on release 1.0's signed-off layouts, and then on the layouts
of the flow that takes the surplus out. The counts come from
``make report-hold-cells`` (``checks/hold_cells.tcl``), which reads each
level's routed database with its extracted wires at one corner.

1. Release 1.0
==============

The report read the layouts that runs 36 to 40 signed off (base levels of
run 24, final slice and final top of run 30), at FF and again at SS
(``HOLD_CORNER=ss``). FF is the tighter corner for every class at every
level: the least slack of each class at SS lies 10.8 to 108.9 ps above its
figure at FF. The tables below are at FF. A buffer counts under a port
class (``in``, ``out``) when it stands in the chain of single-input buffers
behind an input or before an output; otherwise under the class of the
worst end that its output reaches through buffers. Stage is the first
stage database that holds an instance of that name. The ends' slack is
against the level's own constraints, so a port-facing input's 40 ps and a
hop's budget are already counted in. Surplus is the report's estimate of
the buffers that could go, the slowest first, while the end keeps the
level's eco margin (2 ps in the partitions, 5 ps at the top).

::

    hold buffers of slice (base) at 6_final, hold at ff: 4975, 396.1 um2, surplus 2362 (177.2 um2) above a 2 ps margin
      class                              buffers      um2  place    cts  route    eco   ends   min ps   med ps  surplus  sur. um2
      SRAM pin                              910     84.4      2    906      2      0    509     37.0     50.8      439      40.0
      functional                            479     33.3     66    117    296      0    334      4.4     32.5      442      30.4
      in chain_req_in                         2      0.2      0      2      0      0      2     30.5     38.3        0       0.0
      in chain_rx_in                       1252     96.0      5    840    407      0    485      8.2     38.5      532      41.2
      in chain_tx_count_in                    4      0.4      0      0      4      0      2     21.8     23.1        2       0.2
      in chain_tx_in                        284     23.0      1     32    251      0    168     11.6     23.4      178      13.0
      in ring_req_in                         75      6.2      4     59     12      0     43     18.3     28.4       31       2.0
      in ring_rsp_in                         47      4.2      0     47      0      0     34     18.9     32.1       13       1.0
      in rst_n                                2      0.2      0      2      0      0      1     19.0     19.0        0       0.0
      in scan_en                              2      0.1      0      1      1      0      2     26.2     43.7        2       0.1
      in scan_in                             17      1.5      0     16      1      0     12     11.5     24.1        4       0.3
      in shim_rx_ready                        2      0.2      0      0      2      0      1      3.9      3.9        0       0.0
      in shim_tx_am                           6      0.6      0      2      4      0      1     11.2     11.2        1       0.1
      in shim_tx_data                      1255    105.2      0    515    740      0    257      6.0     15.7      161      13.8
      out ring_rsp_out                       51      3.0      0      0     51      0     34     29.0     37.6       51       3.0
      out shim_rx_data                      167     12.3      0     20    147      0    101     28.2     37.6      134       9.8
      scan shift link                       420     25.2      0    201    219      0    319     15.2     25.1      372      22.2

    hold buffers of aligner (base) at 6_final, hold at ff: 2204, 157.7 um2, surplus 1429 (90.3 um2) above a 2 ps margin
      class                              buffers      um2  place    cts  route    eco   ends   min ps   med ps  surplus  sur. um2
      functional                            574     33.6      0    112    462      0    505      5.6     24.7      571      33.3
      in dec_am                               4      0.3      0      3      1      0      1     27.2     27.2        1       0.1
      in dec_am_pos                          31      2.6      0     26      5      0      9     24.3     26.5        8       0.7
      in dec_data                           928     80.8      0    800    128      0    320     15.1     27.9      225      18.8
      in ring_req_in                         20      1.2      0      0     20      0     13     25.5     34.2       20       1.2
      in ring_rsp_in                         11      0.6      0      0     11      0      7     29.6     33.2       11       0.6
      in scan_en                              1      0.1      0      1      0      0      1     25.5     25.5        1       0.1
      in scan_in                             29      2.2      0     21      7      1     16     10.7     23.5       15       1.1
      in spine_tx_in                        344     20.1      0      0    344      0    319     23.3     28.5      344      20.1
      out enc_data                          120      8.0      0     58     62      0     65     23.4     29.5       97       6.4
      scan shift link                       142      8.3      0     47     95      0    124     17.8     23.9      136       7.9

    hold buffers of courser (base) at 6_final, hold at ff: 621, 43.0 um2, surplus 346 (21.8 um2) above a 5 ps margin
      class                              buffers      um2  place    cts  route    eco   ends   min ps   med ps  surplus  sur. um2
      functional                              1      0.1      0      1      0      0      1     25.2     25.2        0       0.0
      in ahb_haddr                            9      0.5      0      9      0      0      9      5.3      6.5        0       0.0
      in ahb_hwdata                          32      2.3      0     32      0      0     32      6.1      7.7        0       0.0
      in ahb_hwrite                           1      0.1      0      1      0      0      1      6.3      6.3        0       0.0
      in fab_rst_n                            1      0.1      0      1      0      0      1      7.1      7.1        0       0.0
      in scan_in                              4      0.3      0      2      2      0      1     19.0     19.0        1       0.1
      partition pin ring_req_in              42      3.3      0     42      0      0     40     19.5     25.9       12       0.8
      partition pin spine_tx_count_in         2      0.1      0      2      0      0      2     32.2     33.0        2       0.1
      partition pin spine_tx_in             498     34.4      0    498      0      0    487     17.8     24.3      306      19.3
      scan shift link                        31      1.8      0     31      0      0     31     16.3     20.0       25       1.5

    hold buffers of slice (final) at 6_final, hold at ff: 5165, 383.6 um2, surplus 2310 (161.8 um2) above a 2 ps margin
      class                              buffers      um2  place    cts  route    eco   ends   min ps   med ps  surplus  sur. um2
      SRAM pin                              514     41.0      3    511      0      0    440     36.0     58.7      379      28.3
      clock gate enable                       1      0.1      0      0      1      0      1     29.9     29.9        1       0.1
      functional                            577     36.8     21    102    453      1    397      2.8     39.4      555      35.2
      in chain_req_in                         6      0.5      0      0      6      0      2     30.9     31.8        5       0.4
      in chain_rx_in                       1429    106.6     30    740    659      0    485      4.2     39.0      608      46.9
      in chain_tx_count_in                    4      0.3      0      4      0      0      2     43.6     43.7        2       0.2
      in chain_tx_in                        442     33.1      0    296    146      0    244     11.0     31.1      261      18.2
      in ring_req_in                        103      8.2      2     55     46      0     43     11.6     37.9       37       3.1
      in ring_rsp_in                         77      6.1      0     68      9      0     34     18.7     27.9       28       2.3
      in rst_n                                4      0.2      0      1      3      0      1     28.4     28.4        1       0.1
      in scan_en                              7      0.5      0      2      5      0      2     60.3     62.1        5       0.4
      in scan_in                             25      2.0      0     22      3      0     12     23.3     37.4       10       0.8
      in shim_rx_ready                        3      0.5      0      2      1      0      2      2.8      2.8        0       0.0
      in shim_tx_am                           6      0.5      0      3      3      0      1      6.5      6.5        0       0.0
      in shim_tx_data                      1516    120.0      0    569    913     34    257      1.7      7.5       41       3.1
      out ring_rsp_out                        4      0.2      0      3      1      0      4     26.0     29.4        4       0.2
      out shim_rx_data                       46      2.8      0     35     11      0     44     30.5     38.7       46       2.8
      scan shift link                       401     24.2      0    144    257      0    282      4.0     23.6      327      19.9

    hold buffers of courser (final) at 6_final, hold at ff: 177, 10.9 um2, surplus 125 (7.4 um2) above a 5 ps margin
      class                              buffers      um2  place    cts  route    eco   ends   min ps   med ps  surplus  sur. um2
      in ahb_haddr                            9      0.6      0      9      0      0      9      5.3      5.9        0       0.0
      in ahb_hwdata                          32      2.3      0     32      0      0     32      6.1      6.9        0       0.0
      in ahb_hwrite                           1      0.1      0      1      0      0      1      5.6      5.6        0       0.0
      in fab_rst_n                            1      0.1      0      1      0      0      1      8.4      8.4        0       0.0
      in scan_in                              3      0.2      0      2      1      0      1     24.5     24.5        2       0.1
      partition pin ring_req_in              27      1.6      0     27      0      0     25     20.3     24.3       27       1.6
      partition pin spine_tx_in              95      5.6      0     95      0      0     95     19.0     24.3       95       5.6
      scan shift link                         9      0.5      0      9      0      0      9     14.8     16.1        1       0.1

What the tables show:

- Most buffers go in at the tree stage and on the global routes, not on the
  extracted wires (no eco buffer in the base slice, 35 in the final).
- The ends that they pad keep far more hold than their margin on the
  signed-off layout. The base slice's SRAM pins keep a median of 50.8 ps
  and at least 37.0 ps, chain_rx_in a median of 38.5 ps, the aligner's
  decoder bus 27.9 ps and its spine inputs 28.5 ps. The estimate of surplus
  is 177 um2 in the base slice, 162 um2 in the final slice and 90 um2 in
  the aligner.
- The surplus is not an error of the estimates. On the base slice's
  release layout, the SRAM write data ends read 6 ps less slack on
  placement estimates than on the extracted wires (41 pins), and on the
  tree stage's own database the same ends already kept 38 and 53 ps after
  that stage's repair. The repair pads with whole delay cells of 15 to
  55 ps each at FF with their load, HB4 cells first, and buffers a driver
  for the worst of its loads.
- The repair on global routes padded ends that met hold: in the aligner it
  found no end that missed and still put in 657 and 453 buffers to its
  5 ps margin; in the base slice 8 and 3 ends missed and it put in 599 and
  392.
- The shim data inputs keep a median of 15.7 ps (base) and 7.5 ps (final)
  above their 40 ps, so their padding is the port-facing budget itself,
  not surplus of the repair.

2. Trials at release 1.0's outlines, runs 41 to 46
===================================================

Each trial ran the layout stages from placement on (the tree stage on) in a
scratch tree of its own, with release 1.0's synthesis and floorplans,
at 4 threads (the aligner at 3 in runs 41 and 42). The figures are the eco
stage's on extracted wires (setup at SS, hold at FF) and the routed
utilization of the final stage; hold buffers are the instances named by
hold repair in the database after the eco stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from release 1.0
     - Level
     - Eco setup / hold
     - Routed
     - Hold buffers
   * - r1.0
     - release 1.0 (runs 30 and 19)
     - final slice
     - +0.64 / +2.21 ps
     - 66.4 %
     - 5,165
   * - r1.0
     -
     - base slice
     - +3.94 / +4.35 ps
     - 59.8 %
     - 4,975
   * - r1.0
     -
     - aligner
     - +9.09 / +5.64 ps
     - 60.6 %
     - 2,204
   * - 41
     - no hold repair at the tree stage; the repair on global routes pads missing ends only
     - final slice
     - routed: -12.85 / -69.51 ps; round 1 left 149 shorts
     - n/a
     - 1,579 after route
   * - 41
     -
     - aligner
     - +9.53 / +4.36 ps
     - not run
     - 1,011
   * - 42
     - tree stage and global routes pad missing ends only
     - final slice
     - -0.54 / +2.13 ps
     - 65.4 %
     - 3,456
   * - 42
     -
     - aligner
     - +13.91 / +2.48 ps
     - 60.0 %
     - 966
   * - 43
     - run 42 with the trim of surplus padding after the tree stage and after the repair on global routes (eco margin 2 ps)
     - final slice
     - -12.77 / +1.04 ps
     - 64.2 %
     - 2,266
   * - 43
     -
     - base slice
     - +1.29 / +1.99 ps
     - 58.4 %
     - 3,122
   * - 43
     -
     - aligner
     - +13.81 / +2.62 ps
     - 60.0 %
     - 942
   * - 43
     -
     - top
     - +71.14 / +5.08 ps
     - n/a
     - 109
   * - 44
     - run 43 without the trim after global routes, eco margin 5 ps
     - final slice
     - routed: -82.53 / +2.26 ps; round 1 left 1,212 shorts
     - n/a
     - n/a
   * - 44
     -
     - base slice
     - +3.24 / +1.24 ps
     - 59.1 %
     - 3,872
   * - 45
     - run 43 with the trim after global routes keeping 10 ps over the margin, eco margin 5 ps
     - final slice
     - round 1: -45.00 / -1.39 ps; stopped
     - n/a
     - n/a
   * - 46
     - run 44 in a 71.376 um slice
     - final slice
     - +2.88 / +1.96 ps
     - 63.7 %
     - 3,024

What the trials showed:

- Padding only the ends that miss, at the tree stage and on global routes
  (run 42), took a third of the final slice's hold buffers and the
  aligner's 60.6 % to 60.0 % (59.97 % from its area report: 6,561.0 um2 of
  cells and 43.0 um2 of taps in 11,011.9 um2).
- Without any repair at the tree stage (run 41) the final slice's repair on
  global routes could not take hold back (-69.5 ps on the routed wires),
  and the eco stage's first round ended with shorts.
- The trim at the tree stage removed 34 to 244 buffers and made 240 to
  1,207 smaller in each level (5.7 to 52.1 um2, run 43; on release 1.0's own tree-stage
  database of the base slice it removed 596 and made 962 smaller, 73.7 um2,
  and took setup there from -1.2 to +1.7 ps).
- The same trim after the repair on global routes saved another 2.6 to
  77.7 um2 (run 43), but it trims to the estimates' margin, and on the extracted wires
  the eco stage then padded registers whose other paths are long: in run
  43 the final slice's u_rx.u_queue.count[1] took two hold buffers behind a
  path from shim_rx_ready and missed setup by 12.8 ps after six rounds.
  Keeping 10 ps over the margin (run 45) did not mend it, and run 44's
  final slice, without that trim, missed setup by 82.5 ps on its routed
  wires in 69.936 um and its first eco round ended with shorts. The flow
  keeps the trim at the tree stage alone.
- With the padding trimmed, the worst hold ends stand at the eco margin.
  Where padding would cost setup, the eco repair leaves the end under it
  (base slice u_rx.outstanding[1] at 1.24 ps in run 44, final slice
  u_rx.u_queue.count[1] at 1.96 ps in run 46).

Two more trials, a final slice at 71.376 um with the trim after global
routes keeping 10 ps and the aligner with the chosen flow, were stopped at
the tree stage when the main build (run 47) took the chosen flow and
outline; they have no figures and no run number.

3. Run 47: the chosen flow and the 71.376 um slice
===================================================

Run 47 built every base level and the final slice from synthesis on, at
4 threads (two levels side by side), with the flow of run 46 (the tree
stage and the repair on global routes pad only ends that miss, the tree
stage's padding is trimmed, the repair on extracted wires aims at 5 ps)
and the slice widened to 71.376 um, the top drawn again round it (box
401.6 x 307 um, notch 275.12 x 110 um, every origin and the encoder pins
moved with the slices).

===========  ==========================  =========  ===========================
Level        Eco setup / hold            Routed     Tree-stage trim
===========  ==========================  =========  ===========================
base slice   +2.98 / +4.28 ps            57.3 %     223 out, 1,315 smaller,
                                                    48.1 um2
aligner      +1.72 / +5.40 ps            60.0 %     40 out, 281 smaller, 7.0 um2
final slice  +2.88 / +1.96 ps            63.7 %     81 out, 827 smaller, 25.2 um2
top          detailed route did not      n/a        n/a
             close
===========  ==========================  =========  ===========================

The base slice lands inside the plan's 57 to 59 %, and the final slice
under its 64 % ceiling. The aligner's setup after the eco stage fell from
+9.09 ps (release 1.0) to +1.72 ps; its cause was not read.

The top's detailed route ended with 1,175 violations after nine rounds
(670 shorts, 479 end-of-line spacings, 24 metal spacings), 40 of them left
as markers, and the stage failed. The first violations of its report stand
on M5 at y = 110 um between x = 157.9 and 159.5 um, where the encoder pins
on the notch's top edge now begin (152.8 um plus the 4.32 um shift); the
router names fixed pins and supply wires as the cause. In release 1.0 the same pins began at
152.8 um and routed. Run 48 built the top again from its floorplan with
the encoder pins beginning at 152.8 um, on run 47's partitions: its route
still failed, with 30 markers besides 1,135 on the pins of the die's inner
edges, among them two on M6 at x = 163.0 um, y = 296.5 um, in the channel
between u_slice2 and u_slice1. The cause was not traced further.

Because the top does not route, neither the flow change nor the new
outlines are in the committed flow: the committed flow is still release
1.0's, and the committed layouts are release 1.0's. The base placed at
54.8 % in the wider slice, under the floorplan check's band of 56 to 62 %,
which that check states on the placed design for a routed target; the
check was not changed.
