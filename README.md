# Scrubbird-LDR

Scrubbird-LDR is the multipath loss discriminator and replay engine of a
four-port 800G RoCE SmartNIC. Each of four slice partitions (`ldr_slice`,
13 register-file macros) tracks 256 paths of one port: it stores a send stamp
per packet, matches ACK events in 16 lanes, filters RTT, ECN and reordering
per path, and decides losses against an adaptive threshold. The top
(`ldr_top`, 3 SRAMs) merges the slices' requests, looks up each path's
connection and sends 96-bit replay and probe requests on a credit-returned
stream. Kit: ASAP7, 1.05 GHz (952 ps).

![Top routed: 2 x 2 hardened slices, the queue and table column east](doc/images/ldr_top_routed.png)

**Status: the base revision is signed off; the design as a whole is not.**
Release 1.2 is the `make release` run of run 20, on a clean checkout of commit
9eca1a4: both revisions of both levels built from RTL, the whole sign-off of
each with its release bars, the own checks of both revisions, and the hand-off
of both revisions from the same build (the ECO hand-off taken again on
bd4fb3f, whose fuller list of ECO scripts changes no layout input). The base
revision passes everything again with the figures of release 1.0 (`SIGNOFF
PASS ldr_slice`, `SIGNOFF PASS ldr_top`, every own check). The ECN-aware ECO
revision is not signed off: its slice fails only the disturbance bound (1,258
cells changed against 1,000), with setup +17.0 ps and hold +11.7 ps; its top
fails only the level check, which follows the slice's run; every own check of
the ECO revision passes. The make flow rebuilt the layout of run 19 exactly,
without a stop by hand. See `runs/20_release.rst` and `signoff/pending`. CI
(`.ci/run`, empty HOME, PATH of the system folders only) passed on a clean
clone of 588cb8e (35 steps, 20 minutes); the commits after it change only
documents.

## Targets and results

Figures of the base revision are from run 20 (`make release` on a clean
checkout of 9eca1a4, four threads), which repeats those of runs 13 and 16
exactly: `build/signoff/ldr_slice` and `build/signoff/ldr_top` and the own
checks' logs; `runs/20_release.rst` keeps the report lines and
`runs/signoff.csv` the recorded figures.

| target | limit | slice | top |
|---|---|---|---|
| verdict, with release bars | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks, `levels` among them |
| setup, SS, every mode | >= 0 at 952 ps | +24.8 ps | +77.0 ps |
| hold, SS and FF | >= 0 | +16.0 ps (FF), +34.6 ps (SS) | +10.7 ps (FF), +36.9 ps (SS) |
| flat timing across the hierarchy | >= 0 | | setup +16.8 ps, hold +11.2 ps (FF), both modes |
| threshold next-value slack | >= 50 ps after routing | +110.4 ps (sign-off), +95.7 ps (flow) | |
| utilization | 62% (slice) | 62.0% (60.1 to 64.2% allowed) | 66.3% |
| outline | slice 1.4:1 E-W, top 1 to 1.4, channels <= 12 um | die 136.5 x 98.3 um (1.389), 13,416 um2 | die 359.1 x 258.4 um (1.390), 92,788 um2, channels 9.94 and 9.72 um |
| SLVT share | <= 28% | 25.9% | 8.1% |
| clock insertion / skew (clk, SS) | balanced across levels | 277.5 ps / 17.3 ps | 453.3 ps / 22.8 ps; slices' flops 6 to 12 ps early at SS, 1 to 13 ps late at FF (flat) |
| cells | plan 62,000 slice, 25,000 top | 25,851 logic, 31,963 placed | 5,766 logic, 12,163 placed; 109,170 over all levels |
| router violations, DRC, LVS | clean | 0, pass, pass | 0, pass, pass |
| static IR drop | 3% a rail, shared 0.5% slice, 2.5% top | 0.40% VDD, 0.42% VSS | 1.35% VDD, 1.57% VSS (slices' share included) |
| power (workload, TT) | | 128.6 mW, 114.2 mW of it in the register files | 540.4 mW |
| events per 1,000 cycles | >= 1000 | | 1000 |
| request latency | <= 17 cycles | | 11 |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | 28 of 30, 20 of 20 |
| coverage | 90% lines and branches | 100%, 100% | 99.7%, 100% |
| gate simulation, equivalence, RTL | pass | pass | pass |
| scan shift (own check) | every chain | 16 chains | 68 chains |
| first detailed route (flow) | converges | 0 violations, no clean-up round | 0 |

The slice synthesizes to 25,900 logic cells at 16 lanes, the most that the
plan accepts, against the plan's estimate of 62,000; the top's own logic is
5,800 against 25,000. Nothing was padded to reach the estimates, and the
floorplans are sized from the measured area. Figures that rest on the register
files' and SRAMs' typical-only models (power, drop, their timing arcs) are
estimates.

### ECO revision

The ECO revision adds ECN_LIMIT (register 0x00A), leaves ECN-echoed slots out
of the reordering sample, and halves the threshold's rising step on paths whose
ECN fraction exceeds the limit (`doc/interface.rst`, section "ECO revision").
The RTL, model and bench changes are patches in `eco/` that make applies to a
copy; `make eco-slice-revision` puts the change on the base's routed slice and
`make eco-top-revision` takes the base top over with the ECO slice. The base
threshold cone stays in place and the halved result is selected in front of
its registers, by a compare that starts at registers (run 15). The patch's
cells are placed near their nets outside the base's keep-outs, and repair may
change only the patch's cells, the drivers of its nets and those nets. The
top's own netlist does not change: sign-off's frozen check finds no change of
its ports, netlist, logic or clock tree. Repair works with every base cell
locked first, then frees the drivers of the patch's nets within their
footprints, and only for what is left lets base cells shift; new cells keep
out of the full corner below `u_filter_m1`, and a last stage bypasses buffers
on late paths and gives the drivers of slew pins and the registers that launch
late paths the SLVT cell of their own footprint (run 19). Figures are from run
20 (release 1.2, `runs/20_release.rst`, sign-off with the release bars on a
clean checkout of 9eca1a4), whose ECO layout equals that of run 19:

| target | limit | ECO slice | ECO top |
|---|---|---|---|
| verdict | SIGNOFF PASS | not signed off: fails goals (cells changed) only, 29 pass | not signed off: fails levels (the slice's run) only, 30 pass |
| setup, SS | >= 0 | +17.0 ps (flow +0.1 ps; release 1.1: +9.1 ps) | top paths +77.0 ps; minimum period at the slice's clock pin +0.05 ps (the view is written from the flow's extraction) |
| hold, FF | >= 0 | +11.7 ps | +5.2 ps |
| threshold next-value path (flow) | >= 0 after the ECO | +39.5 ps (base +95.7 ps) | |
| cells added or resized | <= 1,000 a slice, <= 200 resized | 1,258 (1,148 added, 110 resized) | 0 (netlist unchanged) |
| cells moved | <= 400 a slice | 88 | 0 |
| patch (derived) | hand count about 450 with 72 flops | 666 cells and 72 flops | |
| router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| slew pins | 0 | 0 | |
| equivalence with the patched RTL | pass | pass (sign-off and own proof) | pass (netlist unchanged) |
| bench, coverage | pass, 90% | pass (16 of 16 items, 12 runs), 100% / 100% | pass |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | |
| four-state run on the netlist, 8- and 4-lane benches (own checks) | pass | pass, pass | |
| scan shift, frozen outline/pins/macros/supply (own checks) | pass | pass, pass | pass |
| flat timing (own check) | >= 0 | +0.22 ps setup at SS, +11.21 ps hold at FF (flow extraction) | |

The late paths run from `a3_hit` through the copied cone of the stored
reordering depth, 28 cells deep, beside the corner below `u_filter_m1` where
the base's M2 to M4 are full. Each repair round on the routed wires lost more
slack on its rerouted nets than it won (run 19: -37.0 ps to -86.8 ps), so the
flow keeps a round only when it gains. The last stage closes them without
rerouting more than 16 nets: buffer bypasses took the flow's figure from
-46.4 ps to -39.9 ps, and SLVT twins of five launching registers, `a3_hit`
first, to +0.1 ps.

![ECO slice routed (`make image-eco-slice`, the layout of runs 19 and 20): 13 register files in two rows, the logic band between them](doc/images/ldr_slice_eco_routed.png)

## Open items

- The ECO revision is not signed off. In release 1.2 (run 20) its slice
  changes 1,258 cells against the bound of 1,000 and passes everything else,
  and its top passes everything but the level check, which reads the slice's
  run. The rows stand in `signoff/pending`. Setup of the ECO slice holds by
  only 0.1 ps on the flow's extraction, from which its timing views are
  written, so the top meets the minimum period at the slice's clock pin by
  0.05 ps.
- The disturbance stays over 1,000 cells changed whenever timing is met, after
  the attempts that `runs/20_release.rst` lists: the patch alone is 738 cells
  (666 plus 72 flops), since the base revision does not carry the ECN-echo
  bitmap in slot order, a third of it the copied cone of the stored reordering
  depth, and repair of the new cones on the frozen base adds 290 to 490 (runs
  15 to 20; in run 20, 158 of the cells it added are buffers on base nets
  that feed the patch). The
  requirement's 200 cells is further off still.
- THR_MIN above THR_MAX makes the clamp give THR_MIN where step 8 gives
  THR_MAX, in both revisions (design review, finding E1). The interface note
  now forbids that setting; the frozen base keeps its clamp.
- The register files draw 8.8 mW each in the workload (Liberty power plus the
  locked 3 mW) against the 3 mW the plan assumed.
- The first detailed route of the slice converged with one placement (0
  violations); the record of run 11 shows how sensitive that count is to the
  placement at the channel mouths.

## RTL freeze

The RTL is frozen at commit 1f28671. The last changes, each asked for by a
check: the reset bypass on kit cells (crossing search), the table write flag
qualified by the register strobe (crossing search), and the register bridge's
read data held through `rst_n` (a failing bench case, run 05). Later RTL
changes need a failing report, review finding or test. At freeze, 62%
utilization gives a slice die of 13,416 um2; the top's die, set by the slice
array, is 92,788 um2 at 66%.

## Own checks

Besides the sign-off command, CI and `make signoff` run the project's own
checks, each seen to fail on a bad input in `tests/cases/`: flat timing across
the hierarchy (`make flat-timing`), the targets that sign-off does not measure
(`make check-targets`), scan shift through every chain (`make scan-shift`), a
four-state run in which no control output is unknown after reset
(`make xprop`), equivalence of each level's last netlist with its RTL
(`make equiv-slice equiv-top`) and the floorplan check (`make check-floorplan`).
The ECO revision has its own set (`make own-checks-eco`): the patched
reference model's tests, the equivalence proof of the ECO netlist with the
patched RTL, scan shift through its chains, the four-state run on the patched
RTL and on the slice's final netlist (`make xprop-eco-netlist`), the 8- and
4-lane benches on the patched sources with an ECN phase (`make lanes-eco`), flat
timing, and a comparison of each level's outline, pins, macro placement and
supply wiring with the base layout (`make check-frozen-eco`), which sign-off's
frozen check does not separate from the cells that the ECO moves. CI runs the
lane benches and their bad input. The netlist run needs the ECO layout, which
CI does not build, so it runs under `make signoff`, and its bad input
(`make xprop-eco-netlist-bad`) is run by hand.

## Layout

- `rtl/`: the RTL, one module per file; `rtl/ldr_slice.f` and `rtl/ldr_top.f`
  give the order.
- `tb/`: the self-checking top-level bench, the scan and reset benches, and
  the memory and cell models; `tb/README.rst` lists the runs.
- `model/`: Murphi models of the replay rules and the ACK pipeline, and the
  Python reference model; `tests/` holds its tests and the checks' bad inputs.
- `sdc/`: constraints by level and mode. `flow/`: layout scripts by level.
  `scripts/`: CI and the own checks. `tools/`: the tool layer (see
  `tools/README.rst`).
- `eco/`: the ECO revision's RTL and bench patches and its bench runs;
  `flow/eco/` holds its derivation, layout and clean-up scripts.
- `signoff/`: sign-off configurations (one per level, with a file per
  revision), the locked limits and the pending list.
- `doc/`: the plan, the interface specification, the design review, the
  floorplan notes, the model note and integration notes.
- `runs/`: the run table and records, and the recorded sign-off figures.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs lint, the reference-model tests, the reduced-lane bench, the
four-state reset run, the ECO revision's patched sources, model tests,
four-state run and bench, sign-off's lock, design, bench, coverage and mutant
checks at both levels, the flow at full size to GDS at both levels, sign-off's
early constraint and tap checks on each placed level (`make early-slice
early-top`), sign-off's placement, macro, grid, routing, constraint and slack
checks on both routed
levels (a failure that `signoff/pending` does not list fails CI), the
equivalence proofs, scan shift, flat timing and the target checks, each with
its bad input. Stages: `make synth-slice floorplan-slice place-slice cts-slice
route-slice finish-slice eco-slice views-slice` and the same with `-top`.
`make signoff` builds both revisions of both levels and runs the whole
sign-off of each with its release bars (`-D variant=eco` selects the ECO
revision's configuration), then the own checks; `make release` adds the
hand-off of both revisions from the same build. The ECO revision's stages are
`make eco-rtl eco-synth eco-derive eco-slice-revision eco-views-slice
eco-top-revision`; the base revision's RTL and scripts stay as they are.
`make handoff REVISION=base` and `REVISION=eco` collect each level's hand-off
views (GDS, abstract, Liberty and SPEF per corner, netlist, SDC per mode, pin
order per edge and ECO files) under `build/handoff/`, as
`doc/integration.rst` describes. `make model` runs the Murphi models
(outside CI, needs the Debian package rumur).

`.ci/run` installs the Debian packages of the shell tools and pytest where they
are missing, so a machine that has them needs no network, and it stops at once
when one of the installed EDA tools below is absent.

Tools needed: the installed sign-off command `signoff` (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and OpenSTA, KLayout with its Python module,
Verilator, Python 3 with pytest, rumur, and the ASAP7 platform of
OpenROAD-flow-scripts.
