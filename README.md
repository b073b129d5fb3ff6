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

The picture shows the routed top of run 19 with the five partitions as their
abstracts, drawn by `make picture` from the routed DEF. The final
revision's top of run 30 and its slice, placed and routed, are in
`doc/images/final_courser.png`, `doc/images/final_slice.png` and
`doc/images/final_slice_routed.png`.

Two revisions are built from one tree: the base, and the final revision,
which adds the PRBS31 test pattern units to every slice (Interface
Specification, section 9). `make` builds the base in `build/` and `make
REVISION=final` the final in `build/final`, on the base's aligner.

**Base revision.** Every level gives SIGNOFF PASS in one whole run of
`make signoff` from a clean clone (run 24, commit 2cb16b6): the aligner, the
slice and the top in turn, the top's `levels` check among its 29 passed
checks. The layout changes of the final revision leave the base alone:
rebuilt at commit cf0c5b3 every level's final DEF, and at commit 6ca5b6a
every level's DEF after the eco stage, is byte for byte run 24's. Of the own checks that `make signoff` runs afterwards, the floorplan
and scan, scan shift, reset and flat timing checks pass, and the target
check misses two items, both open in `signoff/pending`: the aligner's
routed utilization (60.6 % against 60 %), and the skew among the
partitions' clock pins at FF (6.6 ps against the 5.0 ps share of the
boundary budget that the check gives the pins; the flat check times the
hops themselves with +13.7 ps of hold across the boundaries).

**Final revision.** Its RTL, model and bench runs pass in both revisions,
and with every test pattern unit off it matches the base at every port in
every cycle of the base's bench runs (`make compare-revisions`, which CI
runs). Its slice routes inside the base's outline with all of its
2,588 pins and its four SRAMs at the base's place. Global placement holds
the corner above the SRAM column to 25 % of cells, and the clock tree gives
each SRAM and the two shim clock gates a clock buffer of their own, in the
final revision only (the run record "Runs 27 to 35"). The final slice gives
SIGNOFF PASS (run 33) with setup +1.3 ps and hold +0.4 ps, its frozen check
of ports, pins, pin order and outline against the base among the passed
checks. It routes at 66.4 % against the 64 % ceiling, which stays open in
`signoff/pending`. The final's top, rebuilt on that slice and the base's
aligner (run 30), gives SIGNOFF PASS (run 35, commit ca2ab01 with the
figures of `runs/signoff.csv`) with setup +77.1 ps, hold +4.8 ps and IR drop
0.97 %, its `levels` check reading the final slice's run 33 and the base
aligner's run 24, and it passes the macro placement check and the flat
timing check (+1.7 ps setup at SS, +2.7 ps hold at FF). The aligner GDS in
the final build is run 24's signed-off file: a restreamed copy of the same
DEF differed only in its GDS dates, and run 34 failed `levels` on it.

**Release 1.0 is declared at commit 0ea65bc.** Every level of both
revisions gave SIGNOFF PASS under `signoff run --release`, from one clean
checkout of that commit, one level after the other (runs 36 to 40, run
record "Runs 36 to 40: release 1.0"): aligner, slice, final slice, top and
final top, each top's `levels` check reading the partitions' release runs.
Each run compared its figures with `runs/signoff.csv` and passed, so the
figures below are those of runs 36 to 40 as well as of the runs they name.
The build they judged was brought up to date by `make` from the committed
files, and a clean clone built the same DEFs byte for byte (the base levels
through the eco stage, the final revision to GDS); sign-off itself was not repeated in that clone. The commits from
0ea65bc to 19fdfab change no file that sign-off reads: they mend the target check's
reading of the final revision's reports (8f7d041) and add the release's
records. Release 1.0 is built from a checkout of 0ea65bc with `make
handoff`. The commits after 19fdfab work toward release 1.1 and change
files that sign-off reads, starting with the die area goals, which the
specification raised to 11,760 um2 for the slice (73.5 x 160 um) and
11,500 um2 for the aligner (100 x 115 um); the top keeps 126,000 um2.

Work toward release 1.1 (run record "Hold padding by class") has so far
counted every level's hold buffers by the class of the end they pad
(`make report-hold-cells`, at FF or with `HOLD_CORNER=ss`) on release 1.0's
layouts, and tried a flow that pads only missing ends and trims the tree
stage's surplus (trial runs 41 to 46) with a 71.376 um slice (run 47: base
slice 57.3 %, final slice 63.7 %, aligner 60.0 % routed). The top did not
route in that outline (runs 47 and 48), so the committed flow and layouts are still
release 1.0's and the targets below are unchanged.

Open at the release, in `signoff/pending` as own-check misses with their
causes: the final slice's routed utilization
(66.4 % against 64 %), the aligner's (60.6 % against 60 %) and the base
top's partition clock pin skew at FF (6.6 ps against 5.0 ps; 1.9 ps in the
final top). The bench gaps and mutant survivors listed below are open too.

## Targets and results

The figures below come from the runs named in the last column, which are
recorded in `runs/`. Sign-off figures come from `signoff run` on each level
(`build/signoff/LEVEL/report.json`, with the main figures kept in
`runs/signoff.csv`, which `signoff run --record` writes). Run 24 is the
base's whole sign-off from a clean clone, on layouts byte for byte those of
run 19, and gave the same figures as runs 17 and 20 (the top's power
aside: run 20 left out the aligner's, run record "Runs 36 to 40"). The
final revision's layouts are those of run 30, signed off in runs 33 and 35
and again, with the base, in release runs 36 to 40. All timing
rests on the SRAMs' typical-only views, which sign-off derates by 10 % each
way, so it is an estimate in that respect.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5 % OCV | 709.2 ps, slack >= 0 | sign-off: aligner +14.1 ps, slice +4.8 ps, top +48.1 ps; final slice +1.3 ps, final top +77.1 ps; flat: base +19.7 ps, final +1.7 ps | sign-off runs 24, 33 and 35 and release runs 36 to 40, flat timing check on runs 19 and 30 |
| Hold at SS and FF | slack >= 0 | sign-off, worst corner: aligner +5.4 ps, slice +2.8 ps, top +5.0 ps; final slice +0.4 ps, final top +4.8 ps; flat at FF: base +5.3 ps (+13.7 ps across boundaries), final +2.7 ps (+14.1 ps) | runs 19 and 24, sign-off runs 33 and 35, release runs 36 to 40 and the flat timing check after them |
| Hops into the aligner (repaired by their senders) | hold >= 0 at FF | flat, base and final: spine_tx_in +17.9 and +14.1 ps, ring_req_in +19.3 and +18.2 ps, ring_rsp_in +58.1 and +64.6 ps | layouts of runs 19 and 30, flat timing check after release runs 36 to 40 |
| Fabric clock | 500 MHz | met in the top's func mode at sign-off | run 24 |
| Scan shift | 100 MHz | met in every level's shift mode at sign-off | run 24 |
| Port budgets | 250, 320, 1,100 ps | in the SDCs; sign-off's sdc and clocks checks pass at every level | runs 17 and 20 |
| Utilization, routed | slice 64 % with the final (about 59 % base), aligner 60 % | base slice 59.8 %, final slice 66.4 % (open), aligner 60.6 % (open) | runs 19 and 30, target check |
| Channels between partitions | at most 12 um | 12.0 um | run 19, floorplan check |
| Static IR drop | 3 % per rail (2.5 % top, 0.5 % partitions) | aligner 0.21 %, slice 0.36 %, top 0.97 %, the same in the final revision | runs 17 and 20, sign-off; release runs 36 to 40 |
| Routing layers | partitions M1-M6, top M1-M7, power M8-M9 | as required | floorplan check, sign-off's routing check |
| DRC and LVS | no class of error beyond a stock block's | pass at every level; the top's DRC ran on 248 of its 1,240 windows | runs 17 and 20, sign-off |
| Throughput, each direction | at least 400 Gb/s | rx 413.1, tx 408.8 Gb/s in both revisions | top bench, `+test=workload` |
| Aligner latency, constant | at most 11 cycles | rx 6, tx 11, no spread, in both revisions | aligner bench, every run |
| Encoder ready latency | fixed | 24 cycles | both benches |
| Coverage | 90 % of lines and branches | aligner 99.5 / 99.4 %, slice 99.4 / 99.4 %, top 98.8 / 98.8 %; final slice 99.6 / 99.0 %, final top 99.0 / 98.7 % | runs 17 and 20, sign-off; release runs 36 to 40 |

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
| courser_slice | 69.936 x 160 | 11,190 | 10,922 | base 59.8 % (placed 56.2 %), final 66.4 % (placed 62.3 %) | runs 19 and 30 |
| courser | 395.984 x 307 box less a 270.8 x 110 notch (24.5 % of the box) | 121,567 box, 91,779 L | | | run 19 |

## Size

The plan's cell counts were estimates that the first synthesis replaces. The
table below gives both. LANES is 4, which gives the slice count nearest its
estimate (LANES = 2 gives 10,934 cells and LANES = 3 gives 11,397). No logic
was added or removed to approach an estimate.

| Level | Estimate | Synthesized, base | Synthesized, final | Routed, base (run 19) | Routed, final (run 30) |
|---|---|---|---|---|---|
| courser_aligner | 55,000 | 33,230 | the base's | 38,554 | the base's |
| courser_slice, each of four | 58,000 | 11,705 | 16,275 | 20,432 | 25,550 |
| courser, own cells | 25,000 | 3,143 | 3,143 | 9,354 | 9,115 |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and
`coverage` checks at every level of both revisions, then `make
compare-revisions`, then the flow at full size through
detailed routing and the repair on extracted wires (the eco stage) at every
level, the equivalence check of each routed netlist against the RTL, the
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
pattern runs, listed below. `make compare-revisions` runs the base's 17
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
