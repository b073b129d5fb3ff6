==================
Courser-FXT Runs
==================

Each row is one run of the flow on one level, with its figures at the last
stage it reached. Setup is at SS and hold at FF, both with 5 % OCV, and the
SRAM views are typical only, so the figures are estimates. Area is the
standard cell area without fill, decap and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Area (um2)
   * - 01
     - slice
     - final
     - +2.9
     - 0
     - -11.5
     - 0
     - 0
     - 2,667 (placed)
   * - 01
     - aligner
     - final
     - n/a
     - n/a
     - -7.5
     - 0
     - 0
     - 6,288 (placed)
   * - 01
     - courser
     - route
     - -227.6 (placed)
     - -3,491 (placed)
     - n/a
     - 0
     - 71
     - 1,065 (placed)
   * - 02
     - slice
     - final
     - -55.2
     - -10,892
     - -7.4
     - 0
     - 0
     - 3,426
   * - 02
     - aligner
     - final
     - +14.2
     - 0
     - +3.7
     - 0
     - 0
     - 6,841
   * - 02
     - courser
     - final
     - -63.4
     - -1,846
     - +6.4
     - 0
     - 0 (1,136 on notch edges)
     - 1,118
   * - 03
     - slice
     - final
     - +0.8
     - 0
     - +2.0
     - 0
     - 0
     - 3,449
   * - 03
     - aligner
     - final
     - +3.1
     - 0
     - +10.7
     - 0
     - 0
     - 6,959
   * - 03
     - courser
     - final
     - +4.0
     - 0
     - +6.4
     - 0
     - 0 (1,136 on notch edges)
     - 1,012
   * - 04
     - slice
     - final, signed off
     - +0.8 (sign-off +5.3)
     - 0
     - +2.0 (sign-off +0.9)
     - 0
     - 0
     - 3,449
   * - 04
     - aligner
     - final, signed off
     - +4.7 (sign-off +8.7)
     - 0
     - +2.7 (sign-off +2.9)
     - 0
     - 0
     - 6,990
   * - 04
     - courser
     - final
     - +36.2
     - 0
     - +4.4
     - 0
     - 0 (1,136 on notch edges)
     - 1,012
   * - 05
     - courser
     - final
     - +35.9
     - 0
     - +3.2
     - 0
     - 0 (1,135 on notch edges)
     - 1,080
   * - 06
     - aligner
     - final
     - -0.2
     - -0.2
     - +3.2
     - 0
     - 0
     - not kept (63.6 % routed)
   * - 06
     - courser
     - final
     - +52.0
     - 0
     - +4.6
     - 0
     - 0 (1,135 on notch edges)
     - 1,080
   * - 07
     - aligner
     - final
     - +2.9
     - 0
     - +3.7
     - 0
     - 0
     - 6,830
   * - 07
     - courser
     - final
     - +46.6
     - 0
     - +5.5
     - 0
     - 0 (1,135 on notch edges)
     - 1,098
   * - 08
     - courser
     - final
     - +47.6
     - 0
     - +3.8
     - 0
     - 0 (1,135 on notch edges)
     - not kept (machine replaced)
   * - 09
     - aligner
     - final, signed off
     - +2.9 (sign-off +4.5)
     - 0
     - +3.7 (sign-off +3.1)
     - 0
     - 0
     - 6,830
   * - 09
     - slice
     - final, signed off
     - +0.8 (sign-off +5.3)
     - 0
     - +2.1 (sign-off +0.9)
     - 0
     - 0
     - 3,449
   * - 09
     - courser
     - final
     - +47.5 (sign-off +50.7)
     - 0
     - +3.8 (sign-off +2.0)
     - 0
     - 0 (1,135 on notch edges)
     - 1,097
   * - 10
     - aligner
     - final, signed off (as run 09)
     - +2.9 (sign-off +4.5)
     - 0
     - +3.7 (sign-off +3.1)
     - 0
     - 0
     - 6,830
   * - 10
     - slice
     - final, signed off (as run 09)
     - +0.8 (sign-off +5.3)
     - 0
     - +2.1 (sign-off +0.9)
     - 0
     - 0
     - 3,449
   * - 10
     - courser
     - final, sign-off open (M4.W.3)
     - +51.1 (sign-off +84.0)
     - 0
     - +5.5 (sign-off +3.0)
     - 0
     - 0 (1,135 on notch edges)
     - 1,092
   * - 11
     - aligner
     - final (trial, not kept)
     - +4.9
     - 0
     - +6.1
     - 0
     - 0
     - 6,824
   * - 11
     - slice
     - final (trial, not kept)
     - +0.9
     - 0
     - +2.1
     - 0
     - 0
     - 3,388
   * - 11
     - courser
     - final (trial, not kept)
     - +42.7
     - 0
     - +4.6
     - 0
     - 0 (1,135 on notch edges)
     - 1,096
   * - 12
     - aligner
     - final, signed off
     - +5.1 (sign-off +5.8)
     - 0
     - +5.9 (sign-off +6.0)
     - 0
     - 0
     - 6,766
   * - 12
     - slice
     - final, signed off
     - +3.5 (sign-off +6.8)
     - 0
     - +2.0 (sign-off +0.6)
     - 0
     - 0
     - 3,287
   * - 12
     - courser
     - final, sign-off failed (hold)
     - +48.7 (sign-off +80.3)
     - 0
     - +1.2 (sign-off -1.7)
     - 0
     - 0 (1,135 on notch edges)
     - 1,092
   * - 13
     - aligner
     - final, signed off (as run 12)
     - +5.1 (sign-off +5.8)
     - 0
     - +5.9 (sign-off +6.0)
     - 0
     - 0
     - 6,766
   * - 13
     - slice
     - final, signed off (as run 12)
     - +3.5 (sign-off +6.8)
     - 0
     - +2.0 (sign-off +0.6)
     - 0
     - 0
     - 3,287
   * - 13
     - courser
     - final, sign-off open (M4.W.3)
     - +48.7 (sign-off +80.3)
     - 0
     - +5.2 (sign-off +5.1)
     - 0
     - 0 (1,135 on notch edges)
     - 1,092
   * - 14
     - aligner
     - routed, CI gate
     - +5.1
     - 0
     - +5.9
     - 0
     - 0
     - 6,766
   * - 14
     - slice
     - routed, CI gate failed
     - -6.0
     - -40.7
     - +3.7
     - 0
     - 0
     - 3,367
   * - 14
     - courser
     - routed
     - +48.0
     - 0
     - +5.2
     - 0
     - 0 (1,135 on notch edges)
     - 1,092
   * - 15
     - aligner
     - final
     - +9.1
     - 0
     - +5.6
     - 0
     - 0
     - 6,633
   * - 15
     - slice
     - final
     - +3.2
     - 0
     - +2.6
     - 0
     - 0
     - 3,371
   * - 15
     - courser
     - final
     - +55.6
     - 0
     - +7.1
     - 0
     - 0 (1,135 on notch edges)
     - 1,105
   * - 16
     - slice (final)
     - global route, congestion
     - n/a
     - n/a
     - n/a
     - 49 % of the die
     - n/a
     - 3,539 (placed)
   * - 17
     - slice
     - final
     - +3.1
     - 0
     - +2.3
     - 0
     - 0
     - 3,262
   * - 18
     - slice (final)
     - global route, congestion
     - n/a
     - n/a
     - n/a
     - 21 % of the die
     - n/a
     - 3,539 (placed)
   * - 19
     - slice
     - final
     - +3.9
     - 0
     - +4.4
     - 0
     - 0
     - 3,252
   * - 19
     - courser
     - routed
     - +20.6
     - 0
     - +5.3
     - 0
     - 0 (1,135 on notch edges)
     - n/a
   * - 19
     - slice (final)
     - final
     - +0.3
     - 0
     - +6.7
     - 0
     - 0
     - 3,975
   * - 19
     - courser (final)
     - final, hand-off views
     - +27.5
     - 0
     - +5.3
     - 0
     - 0 (1,135 on notch edges)
     - 1,094
   * - 20
     - slice
     - sign-off, SIGNOFF PASS
     - +4.8
     - 0
     - +2.8
     - 0
     - 0
     - 3,252
   * - 21
     - slice (final)
     - global route after repair, congestion
     - n/a
     - n/a
     - n/a
     - 1,254 nets for 1,039 tracks
     - n/a
     - 3,549 (placed)
   * - 22
     - slice (final), corner capped at 40 %
     - final
     - +0.6
     - 0
     - +1.7
     - 0
     - 0
     - 65.7 % utilization
   * - 22
     - slice (final), corner capped at 25 %
     - final
     - -15.1
     - -141.8
     - +2.1
     - 0
     - 0
     - 66.3 % utilization
   * - 23
     - slice (final), cap 25 %, gated generators, trim of padding
     - final
     - -4.2
     - -4.2
     - +1.0
     - 0
     - 0
     - 3,874
   * - 23
     - courser (final)
     - final, hand-off views
     - +44.8
     - 0
     - +5.1
     - 0
     - 0 (1,135 on notch edges)
     - 1,093
   * - 24
     - all three levels (base), clean clone
     - sign-off, SIGNOFF PASS at every level
     - +14.1, +4.8, +48.1
     - 0
     - +5.4, +2.8, +5.0
     - 0
     - 0
     - 6,633, 3,252, 1,124
   * - 25
     - slice (final), cap 40 % on run 23's RTL and eco stage
     - eco round 1, stopped
     - -3.3 (routed)
     - n/a
     - -80.6 (routed)
     - 0
     - 176 after 35 router iterations
     - n/a
   * - 26
     - slice (final)
     - sign-off, SIGNOFF FAIL (slack, clocks, electrical)
     - -4.4
     - -4.6
     - -1.2
     - 0
     - 0
     - 3,874
   * - 26
     - courser (final)
     - sign-off, SIGNOFF FAIL (levels, from the slice)
     - +46.1
     - 0
     - +3.1
     - 0
     - 0
     - 1,093
   * - 27
     - slice (final), SRAM clock buffers and port buffers restored
     - eco round 1, stopped
     - -51.3 (routed)
     - n/a
     - +4.6 (routed)
     - 0
     - 884 after 27 router iterations
     - n/a
   * - 28
     - slice (final), and the input gate's clock buffer
     - final
     - -7.9
     - -8.3
     - +2.0
     - 0
     - 0
     - n/a
   * - 29
     - slice (final), and the output gate's clock buffer
     - final
     - +0.6
     - 0
     - +2.2
     - 0
     - 0
     - 3,967
   * - 29
     - slice (final)
     - sign-off, slack, clocks and electrical only, all pass
     - +1.3
     - 0
     - +0.4
     - 0
     - 0
     - 3,967
   * - 30
     - slice (final), run 29 rebuilt at commit 677aa4e
     - final
     - +0.6
     - 0
     - +2.2
     - 0
     - 0
     - 3,967
   * - 30
     - courser (final)
     - final
     - +43.3
     - 0
     - +5.1
     - 0
     - 0
     - 1,111
   * - 31
     - slice (final)
     - sign-off, SIGNOFF FAIL (record)
     - +1.3
     - 0
     - +0.4
     - 0
     - 0
     - 3,967
   * - 32
     - slice (final)
     - sign-off with --record, stopped after its first checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 33
     - slice (final)
     - sign-off, SIGNOFF PASS
     - +1.3
     - 0
     - +0.4
     - 0
     - 0
     - 3,967
   * - 34
     - courser (final)
     - sign-off, SIGNOFF FAIL (levels, the aligner GDS's dates)
     - +77.1
     - 0
     - +4.8
     - 0
     - 0
     - 1,111
   * - 35
     - courser (final)
     - sign-off, SIGNOFF PASS
     - +77.1
     - 0
     - +4.8
     - 0
     - 0
     - 1,111
   * - 36
     - aligner
     - release sign-off, SIGNOFF PASS
     - +14.1
     - 0
     - +5.4
     - 0
     - 0
     - 6,633
   * - 37
     - slice
     - release sign-off, SIGNOFF PASS
     - +4.8
     - 0
     - +2.8
     - 0
     - 0
     - 3,252
   * - 38
     - slice (final)
     - release sign-off, SIGNOFF PASS
     - +1.3
     - 0
     - +0.4
     - 0
     - 0
     - 3,967
   * - 39
     - courser
     - release sign-off, SIGNOFF PASS
     - +48.1
     - 0
     - +5.0
     - 0
     - 0
     - 1,124
   * - 40
     - courser (final)
     - release sign-off, SIGNOFF PASS
     - +77.1
     - 0
     - +4.8
     - 0
     - 0
     - 1,111
   * - 41
     - slice (final)
     - eco round 1 (trial; its extraction failed on 149 shorts)
     - -12.9 (routed)
     - not read
     - -69.5 (routed)
     - not read
     - 149 shorts
     - n/a
   * - 41
     - aligner
     - eco (trial)
     - +9.5
     - 0
     - +4.4
     - not read
     - 0
     - not read
   * - 42
     - slice (final)
     - final (trial)
     - -0.5
     - -1
     - +2.1
     - not read
     - 0
     - 3,863
   * - 42
     - aligner
     - final (trial)
     - +13.9
     - 0
     - +2.5
     - not read
     - 0
     - 6,567
   * - 43
     - slice (final)
     - final (trial)
     - -12.8
     - -67
     - +1.0
     - not read
     - 0
     - 3,730
   * - 43
     - slice
     - final (trial)
     - +1.3
     - 0
     - +2.0
     - not read
     - 0
     - 3,090
   * - 43
     - aligner
     - final (trial)
     - +13.8
     - 0
     - +2.6
     - not read
     - 0
     - 6,561
   * - 43
     - courser
     - eco (trial)
     - +71.1
     - 0
     - +5.1
     - not read
     - 0
     - not read
   * - 44
     - slice (final)
     - eco round 1 (trial; its extraction failed on 1,212 shorts)
     - -82.5 (routed)
     - not read
     - +2.3 (routed)
     - not read
     - 1,212 shorts
     - n/a
   * - 44
     - slice
     - final (trial)
     - +3.2
     - 0
     - +1.2
     - not read
     - 0
     - 3,168
   * - 45
     - slice (final)
     - eco round 1 (trial, stopped)
     - -45.0
     - not read
     - -1.4
     - not read
     - 0
     - n/a
   * - 46
     - slice (final), 71.376 um
     - final (trial)
     - +2.9
     - 0
     - +2.0
     - not read
     - 0
     - 3,814
   * - 47
     - slice, 71.376 um
     - final
     - +3.0
     - 0
     - +4.3
     - not read
     - 0
     - not read
   * - 47
     - aligner
     - final
     - +1.7
     - 0
     - +5.4
     - not read
     - 0
     - not read
   * - 47
     - slice (final), 71.376 um
     - final
     - +2.9
     - 0
     - +2.0
     - not read
     - 0
     - 3,814
   * - 47
     - courser, 401.6 x 307 um
     - route (failed: 1,175 router violations, 40 markers)
     - n/a
     - n/a
     - n/a
     - not read
     - 1,175
     - n/a
   * - 48
     - courser, 401.6 x 307 um, encoder pins from 152.8 um
     - route (failed: 30 markers besides 1,135 on inner-edge pins)
     - n/a
     - n/a
     - n/a
     - not read
     - 30 markers
     - n/a
   * - 49
     - slice, chain stage reset
     - eco (missed after six rounds)
     - -2.1
     - -2.5
     - -2.5
     - 0
     - 0
     - not read
   * - 49
     - slice (final), chain stage reset
     - final
     - +2.1
     - 0
     - +2.1
     - 0
     - 0
     - 3,915
   * - 50
     - slice, eco step on sizes and thresholds
     - eco (trial, not kept; sign-off slack -0.65 / +2.57 ps)
     - +0.1
     - 0
     - +1.7
     - 0
     - 0
     - not read
   * - 51
     - slice, shim gate clock buffers
     - final
     - +1.8
     - 0
     - +1.8
     - 0
     - 0
     - 3,189
   * - 51
     - courser
     - final
     - +52.0
     - 0
     - +5.1
     - 0
     - 0 (1,135 on notch edges)
     - 1,108
   * - 51
     - courser (final)
     - final
     - +36.1
     - 0
     - +5.1
     - 0
     - 0 (1,135 on notch edges)
     - 1,113
   * - 52
     - aligner
     - sign-off, SIGNOFF PASS
     - +14.1
     - 0
     - +5.4
     - 0
     - 0
     - 6,633
   * - 53
     - slice
     - sign-off, SIGNOFF PASS
     - +3.9
     - 0
     - +1.4
     - 0
     - 0
     - 3,189
   * - 54
     - courser
     - sign-off, SIGNOFF PASS
     - +66.3
     - 0
     - +5.6
     - 0
     - 0
     - 1,108
   * - 55
     - slice (final)
     - sign-off, SIGNOFF PASS
     - +5.8
     - 0
     - +1.0
     - 0
     - 0
     - 3,915
   * - 56
     - courser (final)
     - sign-off, SIGNOFF PASS
     - +70.1
     - 0
     - +5.2
     - 0
     - 0
     - 1,113
   * - 57
     - courser (final), pin buffers sized on extracted wires
     - final
     - +38.5
     - 0
     - +5.1
     - 0
     - 0 (1,135 on notch edges)
     - 1,113
   * - 58
     - slice (final)
     - sign-off, SIGNOFF PASS
     - +5.8
     - 0
     - +1.0
     - 0
     - 0
     - 3,915
   * - 59
     - courser (final)
     - sign-off, SIGNOFF PASS
     - +70.1
     - 0
     - +5.2
     - 0
     - 0
     - 1,113
