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

The picture shows the routed top of run 13 with the five partitions as their
abstracts, drawn by `make picture` from the routed DEF.

**The top level is not signed off.** Run 13, the last whole `make signoff`,
gave SIGNOFF PASS for the aligner and the slice and SIGNOFF OPEN for the top
on DRC rule M4.W.3 alone. Since then the slice's SRAM supply landings take a
72 nm M4 pad inside the 96 nm bars, and `signoff run --only drc,lvs` passed
on the slice and on the top with it. The top outline was derived again from
the measured slices: a 375.68 x 307 um bounding box (115,334 um2) less a
255.68 x 110 um notch (24 % of the box), with u_slice3 8 um from the left
edge. That outline passed the floorplan check and the routed gate (setup
+48.0 ps at SS, hold +5.2 ps at FF in the flow's own report), but no whole
sign-off has run on it yet, so the tables below still give run 13 and its
outline. The routed utilization of the two partitions stays open. The
final revision (the PRBS31 drop) has its RTL, built with `make
REVISION=final` and described in section 7 of the design specification, but
no layout yet.

## Targets and results

The figures below come from the runs named in the last column, which are
recorded in `runs/`. Sign-off figures come from `signoff run` on each level
(`build/signoff/LEVEL/report.json`, with the main figures kept in
`runs/signoff.csv`, which `signoff run --record` writes). All timing rests on the SRAMs' typical-only views, which
sign-off derates by 10 % each way, so it is an estimate in that respect.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5 % OCV | 709.2 ps, slack >= 0 | sign-off: aligner +5.8 ps, slice +6.8 ps, top +80.3 ps; flat: +28.7 ps (+48.4 ps across partition boundaries) | run 13, sign-off and flat timing check |
| Hold at SS and FF | slack >= 0 | sign-off, worst corner: aligner +6.0 ps, slice +0.6 ps, top +5.1 ps; flat: +5.4 ps (+15.3 ps across boundaries) at FF | run 13 |
| Fabric clock | 500 MHz | met in the top's func mode at sign-off | run 13, sign-off |
| Scan shift | 100 MHz | met in every level's shift mode at sign-off | run 13, sign-off |
| Port budgets | 250, 320, 1,100 ps | in the SDCs; sign-off's sdc and clocks checks pass at every level | run 13, sign-off |
| SLVT share | at most 28 % of cells | aligner 0.3 %, slice 10.3 %, top 0.1 % | run 13, target check |
| Utilization | slice 64 % (about 59 % base), aligner 60 % | placed: slice 60.6 %, aligner 59.0 %; routed: slice 64.9 %, aligner 61.8 % (open) | runs 11 to 13, floorplan and target checks |
| Channels between partitions | at most 12 um | 12.0 um | run 13, target check |
| Partition clock pins at the top | one common insertion target | built to 233 ps at SS; pin skew 8.9 ps at SS and 3.5 ps at FF (bounds 10 and 5 ps) | run 13, target check |
| Static IR drop | 3 % per rail (2.5 % top, 0.5 % partitions) | aligner 0.24 %, slice 0.35 %, top 1.13 % | run 13, sign-off |
| Routing layers | partitions M1-M6, top M1-M7, power M8-M9 | as required | floorplan check, sign-off's routing check |
| DRC and LVS | no class of error beyond a stock block's | aligner and slice pass; the top's only rule is M4.W.3 at the slices' SRAM supply stripes (8,386 markers, open with a 'tool:' row); LVS passes at every level | run 13, sign-off |
| Throughput, each direction | at least 400 Gb/s | rx 413.1, tx 408.8 Gb/s | top bench, `+test=workload` |
| Aligner latency, constant | at most 11 cycles | rx 6, tx 11, no spread | aligner bench, every run |
| Encoder ready latency | fixed | 24 cycles | both benches |
| Coverage | 90 % of lines and branches | aligner 99.5 / 99.4 %, slice 99.4 / 99.4 %, top 98.8 / 98.8 % | sign-off |

## Outlines and RTL freeze

The RTL is frozen at commit `b68a425` (the top counter's flags), the last
change to `rtl/`. No report of runs 03 to 13 called for another RTL change,
and coverage runs in CI from this freeze on. The outlines below are those of
the freeze. Utilization counts cells, taps and macros over the core area
after routing, as the flow's area report and the target check do. Sign-off
counts the top's die and core by their bounding box (149,816 and 148,953
um2), which gives it 36.3 %.

| Level | Die (um) | Die (um2) | Core (um) | Core (um2) | Utilization, routed | Run |
|---|---|---|---|---|---|---|
| courser_aligner | 98 x 115 | 11,270 | 96.876 x 113.670 | 11,012 | 61.8 % (placed 59.0 %) | run 13 |
| courser_slice | 64.896 x 160 | 10,383 | 63.774 x 158.760 | 10,125 | 64.9 % (placed 60.6 %) | run 13 |
| courser | 488 x 307 L, less a 368 x 110 notch | 109,336 | 486.918 x 305.910 L, less a 368.010 x 110.160 notch | 108,413 | 49.9 % | run 13 |

## Size

The plan's cell counts were estimates that the first synthesis replaces. The
table below gives both. LANES is 4, which gives the slice count nearest its
estimate (LANES = 2 gives 10,934 cells and LANES = 3 gives 11,397). No logic
was added or removed to approach an estimate.

| Level | Estimate | Synthesized (run 13) | Placed and routed (run 13) |
|---|---|---|---|
| courser_aligner | 55,000 | 33,230 | 39,893 |
| courser_slice, each of four | 58,000 | 11,705 | 21,012 |
| courser, own cells | 25,000 | 3,143 | 8,733 |
| Whole design | 310,000 | 83,193 | |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and
`coverage` checks at every level, then the flow at full size through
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
level's sign-off figures to `runs/signoff.csv`. Run 09 took 41 minutes this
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
| `prbs_saturation` | Counters loaded near 2^32 through the design's hierarchy, then saturation at 0xFFFFFFFF (`make bench` only) |

The final design descriptions pair `prbs_pattern` and `prbs_checker` in one
run (`+test=prbs_pattern,prbs_checker`), because sign-off takes at most
twelve runs.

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
