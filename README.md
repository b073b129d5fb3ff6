# Courser-FXT

Courser-FXT is the FlexE-over-400GBASE-R instance transcoder and pad inserter
of one switch port. It sits between the port's RS(544,514) decoder and
encoder and a FlexE shim built for 100G instances. On receive it finds the
257b blocks at any bit offset, removes the alignment-marker groups,
descrambles, removes the FlexE pad blocks and deals the four interleaved 100G
instances to four instance slices, which restore the 100GBASE-R marker slots,
transcode again and feed the shim. Transmit is the mirror image. It is built
in ASAP7 at 1.41 GHz as a top level (courser), one aligner partition and an
instance slice placed four times, with 16 SRAM macros in all.

![Routed top level](doc/images/courser.png)

The picture shows the routed top of run 51 with the five partitions as their
abstracts, drawn by `make picture` from the routed DEF. The final
revision's top of run 57 and its slice, placed and routed, are in
`doc/images/final_courser.png`, `doc/images/final_slice.png` and
`doc/images/final_slice_routed.png`.

Two revisions are built from one tree: the base, and the final revision,
which adds the PRBS31 test pattern units to every slice (Interface
Specification, section 9). `make` builds the base in `build/` and `make
REVISION=final` the final in `build/final`, on the base's aligner.

**Not signed off.** By the requirements, the design is signed off when one
whole run of `make signoff` gives SIGNOFF PASS at every level and the
project's own checks pass. The sign-off command passes at every level of
both revisions, but the target check, one of the own checks, misses two
items, both open in `signoff/pending`:

- the aligner's routed utilization, 60.6 % against the 60 % target;
- the final slice's routed utilization, 65.9 % against the 64 % ceiling.

Every level gives SIGNOFF PASS: the aligner, the slice and the top in one
whole run of `make signoff` (runs 52 to 54, run record "Runs 49 to 56"),
and the final slice and the final top in one of `make REVISION=final
signoff` (runs 58 and 59, run record "Runs 57 to 59"), each top's `levels`
check reading the partitions' runs. The base's layouts are those of run 51,
which run 57 rebuilt byte for byte at commit 52843af. The final revision's
are those of run 57, whose slice is run 51's byte for byte and whose top's
eco stage sized three of the partitions' clock pin buffers again on the
extracted wires. The slice and the top carry two repairs of the RTL: the
slice's chain stages clear their valid bits, requests and counts in reset,
so a core reset of any width leaves nothing in the chain, and the AHB bridge
counts its wait from the capture of the write data, so a fabric reset
during a write's data phase cancels the write. A bench test for each
(`short_core_reset`, `fabric_reset_data`) failed before the repair and
passes after it in both revisions. The aligner's DEF after the eco stage is
release 1.0's byte for byte. The final revision's slice routes inside the
base's outline with all of its pins and its four SRAMs at the base's place,
and its frozen check against the base passes.

Of the own checks that `make signoff` runs afterwards, the floorplan and
scan, scan shift, reset and flat timing checks pass in both revisions, the
final's macro placement check passes, and the target check passes every
item but the two above. The skew among the partitions' clock pins is 3.8 ps
at SS and 3.5 ps at FF in the base top and 4.7 and 2.3 ps in the final top,
against shares of 10 and 5 ps of the boundary budget. The floorplan check
ran in runs 52 to 54 before its placed band was mended and failed the base
slice's placed 55.9 %; run again at commit 55eb1d7 on the same layouts, it
passes at every level. A clean-clone `.ci/run` of commit 83f82e0 passed in
33 minutes and built, byte for byte, the DEFs after the eco stage that runs
52 to 54, 58 and 59 signed off. No layout of release 1.0 or later uses an ECO script
or metal patch outside the flow's own stages, so none is kept aside.

**Release 1.0 is declared at commit 0ea65bc** (run record "Runs 36 to 40:
release 1.0") and is built from a checkout of that commit with `make
handoff`. Its slice and top lack the two repairs above. The commits after
19fdfab raise the die area goals to the specification's new limits, 11,760
um2 for the slice (73.5 x 160 um) and 11,500 um2 for the aligner (100 x 115
um); the outlines below are still release 1.0's. The hold padding study
toward release 1.1 (run record "Hold padding by class", runs 41 to 48) is
not in the committed flow.

The bench gaps and mutant survivors listed below are open too.

## Targets and results

The figures below come from the runs named in the last column, which are
recorded in `runs/`. Sign-off figures come from `signoff run` on each level
(`build/signoff/LEVEL/report.json`, with the main figures kept in
`runs/signoff.csv`, which `signoff run --record` wrote in runs 52 to 54, 58
and 59).
All timing rests on the SRAMs' typical-only views, which sign-off derates
by 10 % each way, so it is an estimate in that respect.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5 % OCV | 709.2 ps, slack >= 0 | sign-off: aligner +14.1 ps, slice +3.9 ps, top +66.3 ps; final slice +5.8 ps, final top +70.1 ps; flat: base +30.4 ps, final +4.7 ps | sign-off runs 52 to 54, 58 and 59, flat timing check after them |
| Hold at SS and FF | slack >= 0 | sign-off, worst corner: aligner +5.4 ps, slice +1.4 ps, top +5.6 ps; final slice +1.0 ps, final top +5.2 ps; flat at FF: base +5.6 ps (+18.5 ps across boundaries), final +6.1 ps (+16.9 ps) | sign-off runs 52 to 54, 58 and 59, flat timing check after them |
| Hops into the aligner (repaired by their senders) | hold >= 0 at FF | flat, base and final: spine_tx_in +18.5 and +16.9 ps, ring_req_in +18.7 and +23.9 ps, ring_rsp_in +56.9 and +58.1 ps | layouts of runs 51 and 57, flat timing check after runs 52 to 54 and 59 |
| Fabric clock | 500 MHz | met in the top's func mode at sign-off | runs 54 and 59 |
| Scan shift | 100 MHz | met in every level's shift mode at sign-off | runs 52 to 54, 58 and 59 |
| Port budgets | 250, 320, 1,100 ps | in the SDCs; sign-off's sdc and clocks checks pass at every level | runs 52 to 54, 58 and 59 |
| Utilization, routed | slice 64 % with the final (about 59 % base), aligner 60 % | base slice 59.3 %, final slice 65.9 % (open), aligner 60.6 % (open) | runs 51 and 57, target check |
| Skew among the partitions' clock pins at the top | 10 ps at SS, 5 ps at FF (shares of the boundary budget) | base 3.8 / 3.5 ps, final 4.7 / 2.3 ps | runs 51 and 57, target check after runs 54 and 59 |
| Channels between partitions | at most 12 um | 12.0 um | run 51, floorplan check |
| Static IR drop | 3 % per rail (2.5 % top, 0.5 % partitions) | aligner 0.21 %, slice 0.36 % in both revisions, top 1.05 %, final top 0.97 %, the tops with ideal feeds at the M9 pins, to be checked again with the package's bumps | runs 52 to 54, 58 and 59, sign-off |
| Routing layers | partitions M1-M6, top M1-M7, power M8-M9 | as required | floorplan check, sign-off's routing check |
| DRC and LVS | no class of error beyond a stock block's | pass at every level; the top's DRC ran on 248 of its 1,240 windows | runs 52 to 54, 58 and 59, sign-off |
| Throughput, each direction | at least 400 Gb/s | rx 413.1, tx 408.8 Gb/s in both revisions | top bench, `+test=workload` |
| Aligner latency, constant | at most 11 cycles | rx 6, tx 11, no spread, in both revisions | aligner bench, every run |
| Encoder ready latency | fixed | 24 cycles | both benches |
| Coverage | 90 % of lines and branches | aligner 99.5 / 99.4 %, slice 99.5 / 99.4 %, top 98.8 / 98.8 %; final slice 99.6 / 99.1 %, final top 99.0 / 98.7 % | runs 52 to 54, 58 and 59, sign-off |

## Outlines

The slice outline is the widest that release 1.0's 11,200 um2 limit
allowed, because the final revision routed above 64 % in every outline
tried (runs 16 to 19). The specification now allows 11,760 um2 for the
slice and 11,500 um2 for the aligner; the outlines below are still those
of release 1.0.
Utilization counts cells, taps and macros over the core area after routing,
as the flow's area report and the target check do.

| Level | Die (um) | Die (um2) | Core (um2) | Utilization, routed | Run |
|---|---|---|---|---|---|
| courser_aligner | 98 x 115 | 11,270 | 11,012 | 60.6 % (placed 58.9 %) | runs 15 to 19 |
| courser_slice | 69.936 x 160 | 11,190 | 10,922 | base 59.3 % (placed 55.9 %), final 65.9 % (placed 62.3 %) | run 51 |
| courser | 395.984 x 307 box less a 270.8 x 110 notch (24.5 % of the box) | 121,567 box, 91,779 L | | | run 19 |

## Size

The plan's cell counts were estimates that the first synthesis replaces. The
table below gives both. LANES is 4, which gives the slice count nearest its
estimate (LANES = 2 gives 10,934 cells and LANES = 3 gives 11,397). No logic
was added or removed to approach an estimate.

| Level | Estimate | Synthesized, base | Synthesized, final | Routed, base (run 51) | Routed, final (run 57) |
|---|---|---|---|---|---|
| courser_aligner | 55,000 | 33,230 | the base's | 38,554 | the base's |
| courser_slice, each of four | 58,000 | 11,681 | 16,252 | 19,613 | 24,563 |
| courser, own cells | 25,000 | 3,146 | 3,146 | 8,977 | 8,911 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and
`coverage` checks at every level of both revisions, then `make
compare-revisions`, then the flow at full size through
detailed routing and the repair on extracted wires (the eco stage) at every
level of both revisions, the equivalence check of each routed netlist against the RTL, the
early sign-off of each placed level, and the project's own checks: the
floorplan and scan check of each placed level, the gate on each routed level
(unconstrained endpoints, constraints that match nothing, macros, supplies,
unrouted nets, and router markers or negative slack that `signoff/pending`
does not list), the scan shift simulation through every chain and the
four-state reset simulation. `make` alone rebuilds every result and the
hand-off views (GDS, netlist, SPEF and SDC of each level, LEF and Liberty of
each partition) from the committed files. `make signoff` runs the whole
sign-off of every level, then the own checks that sign-off does not make:
floorplan and scan, scan shift, reset, flat timing across the hierarchy
(`make check-flat-timing`) and the design targets on the final layouts
(`make check-targets`). With `SIGNOFF_OPTIONS=--record` it also writes each
level's sign-off figures to `runs/signoff.csv`. With
`SIGNOFF_OPTIONS=--release` it applies the release bars, which compare the
figures with that file and refuse `--record` in the same run. Run 09 took 41 minutes this
way from a clean clone, at THREADS=5 on a 15-core machine.

`make bench` runs every run of the top and aligner benches on the
simulator, and `make bench REVISION=final` adds the final revision's test
pattern runs, listed below. Among the top's runs, `short_core_reset` pulses
core_rst_n for 0.05 ns to six cycles in full traffic and checks that no
shim offers data from before the reset and that TX_BLOCKS counts only the
data slots sent after it, and `fabric_reset_data` steps a fall of fab_rst_n
across a write to SCRATCH with the master clearing HWDATA at the fall.
`make compare-revisions` runs the base's 19
bench runs on both revisions with a trace of every port in every cycle, and
fails unless the traces are equal.

| Run | What it checks |
|---|---|
| `prbs_pattern` | Generators and checkers on from reset: pattern blocks from block 0 at both shims, checker counts of the streams behind the generators |
| `prbs_checker` | Both checkers' error and lock-loss counts against the model's, read-only status, clearing, disabling and enabling |
| `prbs_enable` | Generators switched in mid-traffic within two data slots of the write's response, from block 0 again, and every unit off after a core reset |
| `prbs_traffic` | Encoder looped to decoder, receive shim paced at the instance rate, transmit buffer from a start fill of 8: no error, loss, overflow or underflow |
| `prbs_lock_loss` | Encoder looped to decoder, every transmit shim sending groups of four clean and four errored pattern blocks: both checkers' lock-loss and error counts exact on every slice, past a carry of the lock-loss counters' low nine bits (520 groups; 4,100 under `make bench`, past bit 12) |
| `prbs_saturation` | Counters loaded near 2^32 through the design's hierarchy, then saturation at 0xFFFFFFFF (`make bench` only) |

The final design descriptions pair `prbs_pattern` with `prbs_checker` and
`prbs_traffic` with `prbs_lock_loss` in one run each, because sign-off takes
at most twelve runs.

The bench has these known gaps:

- A clearing write in the same cycle as a counted event is not tested.
- Saturation at 2^32 is reached only through the preload under `make
  bench`, which sign-off's bench, also run on the gate netlist, can't use.
- `prbs_enable` checks the switch within two data slots, not the exact slot.
- Sign-off's run takes the lock-loss counters to 520, so bits 10 to 12 are
  carried only under `make bench`, and bit 21 of TX_SHIM_BLOCKS
  (2^21 blocks, about 6.7 million cycles) in no run. It survives the top's
  mutant check.
- `short_core_reset` restarts the same stream after every pulse, uses
  sub-cycle pulses on receive only, and checks transmit through TX_BLOCKS,
  TX_DATA_SLOTS and the encoder model, not block by block.
- `fabric_reset_data` runs with the bus idle, so its write is never held
  behind an earlier core access, and no fall comes within 0.2 ns of an edge.
- The pattern functions of the bench package do not write back a reference
  argument that is a module variable in the simulator that sign-off runs,
  so the transmit shim model keeps its pattern state in a local loop.

The project needs, on the PATH, the `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout (pictures and the GDS merge), Verilator
and Python 3.11. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `aligner/`, `slice/`, `top/` |
| `tb/` | Aligner bench, top bench, the behavioural SRAM models, the port trace of the revision comparison (`record/`) and the counter preload (`preload/`) |
| `model/` | Python reference model, bit-exact at block level |
| `tests/cases/` | Vectors written by `tests/cases/generate.py` from the model |
| `constraints/` | SDC of each level: flow, func and shift |
| `flow/` | Layout scripts, one per stage, and each level's settings and floorplan |
| `tools/` | Tool commands, the synthesis script and the tool versions |
| `checks/` | The project's own checks: floorplan and scan, routed gates, scan and reset simulation, flat timing, design targets |
| `signoff/` | Sign-off configurations, locked limits and the open items |
| `doc/` | Design and interface specifications, design review, integration notes |
| `runs/` | Table of runs, the record of each deciding run, sign-off figures and report excerpts |
