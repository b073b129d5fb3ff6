==========================
Courser-FXT Design Review
==========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review of the plan and the
requirements added cases C1 to C4. The table below gives each fault found, its
severity, the fix now in the plan, and the test or run that covers it. The
benches named are the top testbench (courser_tb) and the aligner testbench
(courser_aligner_tb), with their runs given as plusargs.

1. Findings
===========

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The decoder delivers the stream scrambled after transcoding. Decoding
       straight after marker removal corrupts every block, and removing pads
       before descrambling breaks the block after each pad pair.
     - high
     - Descrambler after marker removal and before pad removal. Scrambler
       after transcoding and pad insertion, before marker insertion, with only
       its 58-bit state in a loop.
     - Stimulus scrambled by the reference model, blocks after each pad pair
       included (courser_tb +test=workload, courser_aligner_tb every run).
       Placed timing of the scrambler loop at SS.
   * - R2
     - A ready latency counted as the aligner's own latency plus one sends
       words before their blocks return from the slices.
     - high
     - enc_ready is a grant with a fixed ready latency L = 24 from the pin,
       round trip included (Interface Specification, section 4.2).
     - Encoder model that grants in a varying pattern and fails on a word
       without its grant (courser_tb, courser_aligner_tb).
   * - R3
     - A fabric reset with a register write on the ring, or in the window
       where the core copies the held address, loses or corrupts the access;
       a core reset clears read data before it is sampled.
     - high
     - Tagged handshake, held address and data without reset, each side
       starts only after seeing the other idle; fabric reset: performed once
       or not at all; core reset: ERROR, never performed later.
     - courser_tb +test=fab_reset (edge stepped across one fab_clk period
       with an access in flight) and +test=core_reset.
   * - R4
     - Shared prefetch buffers in the top let a staggered shim start starve
       one instance while its slice holds data.
     - high
     - Each slice keeps its own read-ahead buffer, popped by the passing
       transmit bundle, and marks its own slot invalid when empty.
     - courser_tb +test=stall (staggered starts, one shim stalled for 500
       cycles).
   * - R5
     - A two-stage synchronizer on fab_rst_n loses the access in the first
       cycle after release, and the ERROR response during core reset needs a
       core reset copy in fab_clk.
     - medium
     - fab_rst_n released on its own fab_clk edge; core reset state
       synchronized into fab_clk; first accepting cycles specified.
     - courser_tb +test=fab_reset and +test=core_reset (access in the first
       cycle after each reset).
   * - R6
     - With scan_en held at 1 in the flow's shift timing, gated registers get
       no hold repair.
     - medium
     - The flow SDC leaves scan_en and test_mode free; only the sign-off
       modes hold them.
     - Sign-off slack in mode shift at FF, at every level.
   * - R7
     - The PRBS31 drop adds flip-flops that would need new chains and pins.
     - medium
     - Chain count of each level set from the final revision's flip-flop
       estimate, and every scan port declared in the base RTL.
     - Scan check on the base and final netlists; scan shift simulation.
   * - R8
     - The slice's SRAM pin band held too few read registers and hold
       buffers, and the 64x21 fitted in no pin gap.
     - high
     - 12 um pin-side band; each 64x21 stacked with its partner in one column
       on the left edge.
     - Slice placement with its picture and the floorplan check in CI.
   * - R9
     - The aligner's height was not pinned, leaving a 24 um channel and 5 um
       of edge above the notch for the encoder bus.
     - medium
     - Aligner at y = 12 to 127: 12 um channels and 17 um of edge above the
       notch.
     - Floorplan check in CI (channel widths, pin sides).
   * - R10
     - About 300 ps of clock path that is not common costs over 30 ps of hold
       at FF on the boundary hops.
     - medium
     - Partition inputs, and partition outputs that leave through top ports,
       with -40 ps minimum delays that cover the loss. Both partitions built
       to one mean latency (233 ps at SS). The top's tree balances the
       partitions' clock pins on their mean latency, and each pin's leaf
       buffer is sized toward the pins' mean arrival at SS and FF. No
       separate trunk was built for the spine registers.
     - Flat timing check at SS and FF in both modes (run 03: +7.1 ps of hold
       at FF, +26.3 ps on paths across partition boundaries; run 13: +15.3
       ps across the boundaries). Target check on the pins (run 13: 8.9 ps
       at SS, 3.5 ps at FF).
   * - R11
     - The final revision rebuilds the top and the slices but not the
       aligner. With every hop repaired on its receiving side, a rebuilt top
       that launches its spine registers earlier at FF leaves the aligner's
       inputs short of hold, and no level may repair them.
     - high
     - Hops into the aligner (the top's spine registers, ring master and
       reset distribution, and every slice's ring response) are repaired on
       their sending side against the aligner's timing view. The aligner
       takes them with a +30 ps minimum delay and the slice's ring response
       leaves with -30 ps (Courser-FXT constraints, boundary budget).
     - Flat timing check at SS and FF in both modes, with the crossings into
       the aligner listed as their own kinds; hold buffers counted by the
       port they pad (run 15).
   * - R12
     - Utilization was planned on placed figures and judged after routing,
       which adds about 4 points of hold buffers and routing repair to the
       slice, so the final revision did not fit the slice outline at 64 %.
     - high
     - Utilization judged on the routed layout. Boundary hold budgets cut to
       the built trees' need (R11 and run 15). The slice widened to 69.936
       um, the widest that 70 x 160 um allows, where the base routes at
       59.8 % and the final at 66.5 %, over its 64 % (run 19, open). The
       decoder bus's capture registers are not on an early clock branch.
     - Target check on the routed layouts of both revisions; the final
       slice in three outlines (runs 16, 18 and 19).
   * - R13
     - Clocking the decoder capture registers (word_data) early at FF cuts
       the padding on dec_data, but word_data feeds window_current through a
       plain 320-bit copy, which then loses the same hold, so the aligner's
       928 decoder-bus buffers reappear one stage in.
     - high
     - An early branch moves the copy stage with it, and no area is counted
       from it until measured. No early branch was built: the decoder bus's
       ends kept a median of 27.9 ps above their constraint at FF in
       release 1.0, surplus of the tree stage's repair, which trial runs
       42 to 46 took out instead; that change is not in the flow yet.
     - Hold buffers by class on the aligner's routed layout, before and
       after (run record "Hold padding by class"); sign-off hold at FF.
   * - R14
     - A port register's own clock branch buys at most about half of the
       40 ps that port-facing pins keep: the sign-off clocks window for port
       registers is 35.5 ps, it was missed at SS once (shim registers
       41.2 ps late, run 26), and an offset at FF is 1.5 to 1.8 times larger
       at SS.
     - high
     - Branches sized at SS against the 35.5 ps window and checked at both
       corners. No port register was given a branch of its own.
     - Sign-off clocks check at every level.
   * - R15
     - Cutting the port-facing 40 ps to release 1.0's offset leaves no
       margin for the final revision's rebuilt top, whose mean register
       arrival, the reference of the locked port budgets, moved by 50 ps
       between two runs.
     - high
     - Every port-facing pin keeps a stated margin for the top's tree. The
       port-facing minimum delays stay at -40 ps.
     - Flat timing and sign-off hold at FF on the final top; hold cells by
       class, where the shim data inputs keep a median of 15.7 ps (base)
       and 7.5 ps (final) above the 40 ps.
   * - R16
     - The slice-to-slice hop (+20 ps allowed) was taken as the budget of
       chain_rx_in, but u_slice0's chain_rx_in is fed by the top's spine
       registers (+8 ps) and its ring_req_in by the aligner (+10 ps), and
       one slice view serves all four instances. Release 1.0's flat
       boundary hold is +13.7 ps.
     - high
     - Each slice input takes the budget of its tightest instance, and
       surplus is read from release 1.0's flat timing. The hop minimum
       delays stay as in release 1.0 (-15 ps in, +30 ps into the aligner).
     - Flat timing check at FF in both revisions, by hop class.
   * - R17
     - The area steps could not reach the final slice's 262 um2: SL and L
       cells have the same sizes, so a Vt change gives no area; the chains
       are already ordered leaf by leaf; the hop class is about 120 um2 at
       most; and the SRAM inputs need the macro's own hold.
     - high
     - The padding work is counted from each class's measured surplus, and
       the outlines are then set from the measured routed area, with the
       slice limit raised to 11,760 um2 and the aligner's to 11,500 um2.
     - Hold cells and area by class; the target check on both revisions'
       routed layouts; the die area goals at sign-off.
   * - F9
     - Hold padding: the base slice routed with 4,975 hold buffers
       (396 um2), the final with 5,165, most put in at the tree stage and
       by margin passes on global routes that padded ends which met hold.
     - high
     - The tree stage and the repair on global routes pad only ends that
       miss, and the tree stage's padding is trimmed to its margin. Tried
       in runs 41 to 47; not yet in the flow, because the top did not
       route in run 47.
     - Run record "Hold padding by class" (runs 41 to 47).
   * - F10
     - Port-facing pins keep 40 ps of hold inside the partitions because the
       top's port budgets count from the top's own mean register arrival
       (224.6 ps at FF in the final top, against 99.5 to 114.6 ps at the
       partitions' clock pins).
     - medium
     - Kept as R15 asks; no change this round.
     - Hold cells by class (the port classes keep their 40 ps).
   * - F11
     - The final revision had flow settings of its own, so the drop record
       compared two flows as well as two RTL trees.
     - medium
     - Open: the SRAM clock buffers and the corner cap are still the
       final's alone. The shim gates' clock buffers serve both revisions
       since run 51.
     - None yet.
   * - F12
     - The Design Specification's floorplan section still gave the first
       outline.
     - medium
     - Open: the section is to be written again from the layouts of
       release 1.1.
     - None yet.
   * - F13
     - The final slice signed off with +1.3 ps of setup and +0.4 ps of hold,
       and the base top's partition clock pin skew at FF stayed open
       (6.6 ps against 5.0 ps).
     - medium
     - Open. Run 47 aimed the partitions' repair on extracted wires at
       5 ps of hold; not yet in the flow. The slices sign off with +1.4 and
       +1.0 ps of hold (runs 53 and 58). The eco stage sizes the top's pin
       buffers again on the extracted wires where the pins miss their
       shares: the base top's pin skew is 3.8 ps at SS and 3.5 ps at FF,
       the final top's 4.7 and 2.3 ps.
     - Target check after runs 52 to 54 and 59.
   * - F14
     - A core reset shorter than three core_clk cycles left bundles,
       requests and counts in the slices' chain stages, which took no reset:
       shim_rx1 to shim_rx3 offered blocks from before the reset, and
       TX_BLOCKS counted more than the data slots sent after it.
     - high
     - The chain stages' valid bits, requests and counts clear while the
       slice's rst_n is low.
     - courser_tb +test=short_core_reset (failed before the fix, run 49).
   * - F15
     - A fall of fab_rst_n between a write's address phase and the capture
       of its data let the request go before the reset acted, so a master
       cleared by the reset wrote zero.
     - high
     - The wait before the request counts two cycles from the capture of
       the write data (C3).
     - courser_tb +test=fabric_reset_data (failed before the fix, run 49).
   * - F16
     - The top's rule that no scan chain ends on a synchronizer's first
       stage named u_sync, which no instance holds, so it never acted.
     - medium
     - The rule matches every first stage, and the floorplan and scan
       check fails a rule that matches nothing.
     - Floorplan and scan check, item chain_ends (run 51).
   * - F4
     - The shim pins over the SRAM column shared the corner above it with the
       left edge's chain pairs, whose only way into the logic passes the
       column's upper right corner. The final revision's global route
       overflowed there (1,409 nets for 972 tracks, run 18).
     - high
     - Shim pins on the top edge right of the column only, at closer steps.
     - The final slice's routing with no marker (run 19).
   * - F5
     - With every pin on the base's shape, the final slice's global
       placement moved the transmit word register and the transmit
       generator into the corner above the SRAM column, and the repair on
       global routes found 1,254 nets for 1,039 tracks out of it (run 21).
     - high
     - The final revision's global placement holds the corner to 25 % of
       cells; the base has no cap and keeps its signed-off layout.
     - The final slice's routing with no marker and every pin at the base's
       place (runs 22 and 23).
   * - F6
     - The repair on global routes pads some port inputs for more hold than
       the extracted wires ask, and those ends then miss setup (the final
       slice's shim_tx_data[78]: -15.1 ps of setup beside 24.4 ps of hold
       slack at FF, run 22).
     - medium
     - The eco rounds take surplus padding off ends that miss setup, in
       trials that keep hold at the margin.
     - The final slice's eco rounds (run 23: -45.4 to -4.2 ps; run 29, with
       the clock buffers of F7: -46.3 to +0.6 ps in two rounds).
   * - F7
     - The final slice's transmit input register's gated branch arrives
       14.1 ps after the mean register arrival at FF on the extracted routes,
       though 1.8 ps ahead of it on the tree's estimates: its clock gate
       stands 33 um from the leaf buffer that drives it. The shim ports
       count from the mean, so the lateness is paid for in hold padding.
     - high
     - In the final revision, the shim input and output gates and each SRAM
       get a clock buffer of their own beside their leaf buffer, on its
       input net.
     - The final slice's sign-off (run 33): setup +1.3 ps, hold +0.4 ps,
       port registers within 17.0 ps of the mean (run record of runs 27 to
       33).
   * - F8
     - The skew among the partitions' clock pins at FF is 6.6 ps against the
       5.0 ps share of the boundary budget that the target check gives the
       pins; the check had not been run on these layouts before run 24.
     - low
     - Closed: the base top's pins are 3.5 ps apart at FF since run 51,
       and the eco stage sizes the pin buffers again on the extracted wires
       where the pins miss their shares (final top 2.3 ps at FF and 4.7 ps
       at SS, run 57).
     - Target check in `make signoff` after runs 54 and 59.
   * - F1
     - The slice's grid landed on the SRAMs' 96 nm M4 supply bars with pads
       as tall as the bars, an even multiple of the 24 nm M4 width. The
       slice's own DRC leaves shapes on a macro's pins to the macro, but the
       top reads the slice from its GDS and flagged every pad (M4.W.3).
     - high
     - One row of cuts on each landing, in a block via with a 72 nm M4 pad
       inside the bar.
     - DRC and LVS of the slice and of the top.
   * - F2
     - The top outline kept the first plan's 368 um notch, drawn for 96 um
       slices, and left a band about 120 x 197 um with no cell left of
       u_slice3.
     - medium
     - Outline derived again from the measured slices: 375.68 x 307 um box,
       notch 255.68 x 110 um, u_slice3 8 um from the left edge.
     - Floorplan check in CI, the routed gate of the top.
   * - F3
     - Every partition input carried a 40 ps hold budget estimated from 300
       ps of unshared clock path, which double counts the OCV that each
       level's own view already holds. Hold buffers on the boundary took
       setup from the slice's chain inputs and shim outputs (-6.0 ps at SS
       in run 14).
     - high
     - Budget of each hop class from the built trees (R11).
     - Routed gate of each level, flat timing check (run 15).
   * - C1
     - A fabric reset of one fab_clk edge while a read to u_slice3 is on the
       ring, followed at once by a write: the old acknowledge completes the
       write without performing it, or the bus hangs.
     - high
     - After a fabric reset no new core access starts until the core has
       answered every request it was sent (Interface Specification,
       section 2.2).
     - courser_tb +test=fab_reset, short-reset case.
   * - C2
     - With no start fill, the shim's five marker slots after reset empty the
       transmit buffer and a healthy instance gets error blocks.
     - high
     - A slice answers requests with data only once its buffer holds
       TX_START_FILL blocks, after reset and after running empty.
     - courser_tb +test=start_fill (shim paced at the instance rate).
   * - C3
     - fab_rst_n asserted just before the edge that captures a write captures
       a mixed data word, which the running core then performs.
     - high
     - Assertion synchronized by two fab_clk stages; an accepted access waits
       at least three fab_clk cycles, two of them after the write data is
       captured, and a reset that takes effect before the request goes
       cancels it.
     - courser_tb +test=fab_reset, edge stepped across one fab_clk period,
       and +test=fabric_reset_data, with HWDATA cleared at the fall.
       Simulation cannot show a partial capture, so the cancel window is the
       cover.
   * - C4
     - A core reset pulse shorter than a fab_clk period is missed by the
       fabric side, which then waits forever for an acknowledge.
     - high
     - The fabric copy of the core reset state is held for at least 8
       core_clk cycles, which fab_clk samples while it runs at a period
       under eight core_clk periods (Integration Notes, section 3).
     - courser_tb +test=core_reset, 0.8 ns pulse during a register access.
