# Scrubbird-LDR

Scrubbird-LDR is the multipath loss discriminator and replay engine of a
four-port 800G RoCE SmartNIC. Each of four slice partitions (`ldr_slice`,
13 register-file macros) tracks 256 paths of one port: it stores a send stamp
per packet, matches ACK events in 16 lanes, filters RTT, ECN and reordering
per path, and decides losses against an adaptive threshold. The top
(`ldr_top`, 3 SRAMs) merges the slices' requests, looks up each path's
connection and sends 96-bit replay and probe requests on a credit-returned
stream. Kit: ASAP7, 1.05 GHz (952 ps), with a 1.10 GHz grade (909 ps) of the
base revision.

![Top routed: 2 x 2 hardened slices, the queue and table column east](doc/images/ldr_top_routed.png)

**Status: release 1.5. Both revisions are signed off at both levels at
1.05 GHz, as release 1.4 built them; the 1.10 GHz grade of the base revision
meets 909 ps at both levels but is not signed off, on a defect of the locked
bench.** Release 1.5 is the `make release` run of run 26, on a clean checkout
of commit 5db71de: all three grades built from RTL, the whole sign-off of each
with its release bars, the own checks of all three and their hand-offs from
the same build. `SIGNOFF PASS` for `ldr_slice`, `ldr_top`, `ldr_slice_eco` and
`ldr_top_eco`, whose synthesized netlists and final layouts are release 1.4's
byte for byte (`make check-grade`). `ldr_slice_fast` and `ldr_top_fast` pass
25 checks each, timing, drop, power, layout and equivalence among them, and
fail only the bench's random run with seed 11 and the checks that rerun it (and
the top's `levels`), which stand in `signoff/pending`: the bench's checker gives
up on a late but correct probe (`tb/README.rst`, section Known defect), and the
same runs fail at 1.05 GHz on other seeds. Every own check of all three grades
passes. See `runs/25_fast_grade.rst` and `runs/26_release.rst`. CI (`.ci/run`,
empty HOME, PATH of the system folders only) passed on a clean clone of 5db71de
(47 steps, 30 minutes; the fast levels' bench runs end open on the pending
rows); the commits after 5db71de change only documents, run records and the
layout pictures. Release
1.4 (run 24) is commit b7d5550 for its code, and release 1.3 (run 22) stays
buildable from commit 118cd8e.

## Targets and results

Figures of the base revision are from run 26 (`make release` on a clean
checkout of 5db71de, four threads), which repeats run 24's layouts byte for
byte: `build/signoff/ldr_slice` and `build/signoff/ldr_top` and the own
checks' logs; `runs/24_release.rst` keeps the report lines and
`runs/signoff.csv` the recorded figures.

| target | limit | slice | top |
|---|---|---|---|
| verdict, with release bars | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks, `levels` among them |
| setup, SS, every mode | >= 0 at 952 ps | +20.4 ps | +72.7 ps |
| hold, SS and FF | >= 0 | +10.4 ps (FF), +29.8 ps (SS) | +2.6 ps (FF), +23.5 ps (SS) |
| flat timing across the hierarchy | >= 0 | | setup +18.4 ps, hold +8.7 ps (FF), both modes |
| threshold next-value slack | >= 50 ps after routing | +122.0 ps (flow) | |
| utilization | 62% (slice) | 64.0% with the spares (60.1 to 64.2% allowed) | 66.3% |
| outline | slice 1.4:1 E-W, top 1 to 1.4, channels <= 12 um | die 136.5 x 98.3 um (1.389), 13,416 um2 | die 359.1 x 258.4 um (1.390), 92,788 um2, channels 9.94 and 9.72 um |
| SLVT share | <= 28% | 26.1% | 9.4% |
| spare cells | | 46 targeted groups (1,748 cells, 138 scan flops, 203 um2); late: 66 SLVT twins, 69 repair buffers, 46 delay cells, 8 sparse groups (282 cells, 23.2 um2) | 13 groups: 442 cells, 26 scan flops, 46.8 um2 |
| cells | plan 62,000 slice, 25,000 top | 25,851 logic, 34,767 placed | 5,674 synthesized, 12,133 placed |
| router violations, DRC, LVS | clean | 0, pass, pass | 0, pass, pass |
| static IR drop | 3% a rail, shared 0.5% slice, 2.5% top | 0.40% VDD, 0.42% VSS | 1.36% VDD, 1.57% VSS (slices' share included) |
| power (workload, TT) | | 128.9 mW | 541.9 mW |
| events per 1,000 cycles | >= 1000 | | 1000 |
| request latency | <= 17 cycles | | 11 |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | 28 of 30, 20 of 20 |
| coverage | 90% lines and branches | 100.0%, 100% | 99.7%, 100% |
| gate simulation, equivalence, RTL | pass | pass | pass |
| scan shift (own check) | every chain | 16 chains (196 to 227 flops) | 68 chains (the top's own up to 852 flops) |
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
copy. The base slice carries 46 targeted groups of spare cells (1,748 cells, 138
scan flops on existing clock leaves and chains) and, added in its last stage, the
late spares that a metal-only ECO needs: SLVT twins of 66 cells that the patch's
late paths start from, 69 repair buffers where release 1.3's repair put its
buffers, a delay cell beside each targeted group and a sparse layer of 8 groups
(floorplan notes, section Spare cells). The ECO is a hand patch on the spares
(`eco/spare_patch.sv`, `eco/README.rst`): its taps are found in the base
netlist by name, pin and value, synthesis maps it onto the spares' functions
against release 1.3's timing at the taps, and each gate and new register takes
a free spare near its nets. `make eco-slice-revision` reconnects the spares on
the base's routed slice. Repair then proposes buffers with every cell held, and
each proposal takes the nearest free spare of its function; the fill is put
back where it stood. `make eco-top-revision` takes the base top over with the
ECO slice, whose netlist does not change. Figures are from run 24 (release 1.4,
`runs/24_release.rst`):

| target | limit | ECO slice | ECO top |
|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks, `levels` among them |
| cells added, resized, moved | 0 (metal-only), within 200 and 400 | 0, 0, 0 | 0 (netlist unchanged) |
| base layers, ports, pins, order, outline, clock tree | unchanged | pass, no exception | pass |
| spares used | | 484 gates and 72 flops of the patch, 60 repair buffers | |
| setup, SS | >= 0 | +20.1 ps (flow +16.7 ps) | +73.8 ps; flat +18.0 ps |
| hold, FF | >= 0 | +10.6 ps | +2.2 ps |
| threshold next-value path (flow) | keep the base's margin | +36.5 ps (base +122.0 ps; release 1.3 +17.1 ps) | |
| nets rerouted, router violations, DRC, LVS | as few as the router allows, 0, pass, pass | 1,898 (release 1.3: 1,931), 0, pass, pass | 0, pass, pass |
| equivalence with the patched RTL | pass | pass (sign-off and own proof) | pass |
| bench, coverage | pass, 90% | pass, 100% / 100% | pass |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | |
| own checks (four-state netlist run, 8- and 4-lane benches, scan shift, frozen floorplan, flat timing) | pass | pass | pass |

The threshold next-value path keeps +36.5 ps of the base's +122.0 ps in the flow,
against release 1.3's +17.1 ps of +100.2 ps: the base now carries SLVT twins of
the hole depths' and `a4_over_whole`'s launching flops. The aim of keeping the
base's whole margin on the paths that the patch touches is not met.

![ECO slice routed (`make image-eco-slice`, run 24): 13 register files in two rows, the logic band between them, the spare groups in it](doc/images/ldr_slice_eco_routed.png)

### Speed grade 1.10 GHz

The base revision has a faster speed grade with the main clock at 909 ps at SS
(`make fast-TARGET` in `build/fast`, sign-off as `ldr_slice_fast` and
`ldr_top_fast`; plan, section Speed grade). RTL, bench, outline, layers,
memories, scan and the top's I/O delays are those of the 1.05 GHz grade, and
no RTL changed: the 43 ps came from repair aimed at 909 ps, from 14
`a4_rttvar` registers clocked two buffers late (useful skew, since they reach
no port) and from the top's tree balancing the slices at their registers' mean
insertion (`runs/25_fast_grade.rst`). The slice keeps 320 ps of its event
ports and 470 ps of its request ports, so its port delays are 559 and 409 ps.

Figures are from run 26 (`make release` on a clean checkout of 5db71de):
`build/signoff/ldr_slice_fast`, `build/signoff/ldr_top_fast` and the grade's
own checks' logs in `build/fast/signoff_logs`.

| target | limit | slice | top |
|---|---|---|---|
| verdict, with release bars | SIGNOFF PASS | FAIL: 25 passed, `bench`, `coverage`, `mutants`, `gatesim` pending on the bench defect | FAIL: 25 passed, the same four and `levels` pending |
| setup, SS, every mode | >= 0 at 909 ps | +14.9 ps | +4.3 ps |
| hold, SS and FF | >= 0 | +10.7 ps (FF), +33.5 ps (SS) | +7.8 ps (FF), +32.0 ps (SS) |
| flat timing across the hierarchy | >= 0 | | setup +11.5 ps, hold +9.2 ps (FF), both modes |
| utilization | 62% (slice) | 64.0% (60.1 to 64.2% allowed) | 66.3% |
| outline | as at 1.05 GHz | die 136.5 x 98.3 um, 13,416 um2 | die 359.1 x 258.4 um, 92,788 um2 |
| SLVT share | <= 28% | 25.7% | 10.2% |
| spare cells | | 46 targeted groups and 8 sparse groups (144 cells, 13.6 um2); no late ECO spares | 13 groups |
| router violations, DRC, LVS | clean | 0, pass, pass | 0, pass, pass |
| static IR drop | 0.5% slice, 2.5% top | 0.43% | 1.62% |
| power (workload, TT, 1.10 GHz) | | 133.0 mW | 558.7 mW |
| events per 1,000 cycles, request latency | >= 1000, <= 17 | | 1000, 11 |
| mutants, coverage | as at 1.05 GHz | no figure: the runs stop on the failing bench run (the RTL is the base's) | the same |
| equivalence, RTL | pass | pass | pass |
| own checks | pass | flat timing, targets, scan shift, four-state netlist run, equivalence, floorplan: all pass | |

![Fast slice routed (`make fast-image-slice`, run 26): the 1.05 GHz floorplan at 909 ps](doc/images/ldr_slice_fast_routed.png)

The grade is not signed off. The bench's random run with seed 11 fails at
909 ps on a bench defect: when a register write in flight gives the model two
outcomes for an ACK, the checker takes that path's requests loosely only for
1000 cycles after the path closes, and the top held the slice's probe, which
is the one the interface note asks for, 1036 to 4485 cycles in its queue. At
952 ps seeds 19, 32 and 38 of 11 to 50 fail the same way, so the defect is older
than the grade. The bench is locked and stays as it is, so `bench`,
`coverage`, `mutants` and `gatesim` of both fast levels, and the top's `levels`,
stand in `signoff/pending`. Every other check of both levels passes, and so
does every own check of the grade.

## Open items

- The 1.10 GHz grade is not signed off: the locked bench's random run with
  seed 11 fails at 909 ps on a checker defect (`tb/README.rst`, Known defect),
  and `bench`, `coverage`, `mutants` and `gatesim` of both fast levels and the
  fast top's `levels` stand in `signoff/pending`. The same defect fails seeds
  19, 32 and 38 of the random run at 1.05 GHz, which the sign-off bench does
  not name. The fix (a loose window tied to the port's output order) passed
  all 80 runs of a sweep in a trial copy, and is not applied, since the bench
  is locked.
- The fast top keeps +4.3 ps of setup at sign-off, on the event inputs into
  the slices, whose slice view's setup arc grew with the shorter tree of the
  fast slice.
- The fast grade's ECN revision is not built, and its base carries no late ECO
  spares (SLVT twins, repair buffers, delay cells), which a metal-only ECN
  change at 909 ps needs; that revision will need a fast base with them.

- The ECO keeps +36.5 ps of slack on the threshold's next value in the flow,
  where the base has +122.0 ps, against the aim of keeping the base's margin on
  the paths that the patch touches. The halved raise and the masks stand on
  spares up to 49 um from where the mapping aimed them.
- The top's hold at FF in its own run fell from +7.1 ps (release 1.3) to
  +2.6 ps in the base and +2.2 ps in the ECO revision, on the slices' new views
  and with the top's spares; flat timing, the reference, gives +8.7 ps.
- The patch is synthesized and mapped against release 1.3's times at its taps
  (`eco/patch_times.txt`), so that it maps onto the repair spares as release
  1.3's did. A later change of the base's timing at the taps is not followed by
  the patch until that file is written again from the new base.
- 23 of the base's 66 SLVT twins come from the paths of the first metal-only
  attempt, whose patch the flow no longer builds. They stay, at a cost in SLVT
  share (26.1% of the 28% allowed) and leakage.
- The sparse layer has no flops, since spare flops added to the routed base
  moved its clock tree (runs 23). A later fix outside the ECN change's units
  takes new state from the 66 flops of the targeted groups that the ECN change
  leaves free.
- A metal-only ECO cannot repair antennas, and sign-off finds no antenna rule in
  the kit, so an antenna on a rerouted net would not be seen (design review M4).
- The ECO top's `frozen` check keeps `netlist` and `logic`; a fix on the top's
  spares must change that configuration (design review M6).
- Spare flops are chosen beside one named base register rather than by the
  places of their inputs and readers (design review P7); some lie 57 um from
  that register.
- The map's slack estimate is coarse (-198 ps for a layout that met setup) and
  does not stop the flow; the layout's timing decides (design review P2).
- The ECO slice's mutants stand at the bar (26 of 30, 19 of 20) and the base's
  hold at 27 of 30 and 19 of 20, because sign-off counts no survivor as
  equivalent. No better test was found, and none at the ports can catch them. `a3_ecn_slot[15]` inverted, `a3_rttvar[7]` stuck at 0, bit 6 of
  `loop_pick` inverted in the variance update and (control) the send writer's
  `take` stuck at 1 change only state that no port shows, which
  `make state-cone-eco` and `make stamp-proof` prove. The core reset bypass's
  test mode stuck at 0 changes only register transfers that reach a slice in
  the first edges of a scan-mode reset, where the interface allows either
  outcome (Testbench, "State that no output shows"). The base's survivors are
  the same but `a3_ecn_slot[15]`, which the base lacks.
- THR_MIN above THR_MAX makes the clamp give THR_MIN where step 8 gives
  THR_MAX, in both revisions (design review, finding E1). The interface note
  forbids that setting; the frozen base keeps its clamp.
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
(`make equiv-slice equiv-top`), the floorplan check (`make check-floorplan`),
and the proofs that the surviving mutants' state reaches no port
(`make state-cone state-cone-eco stamp-proof`). The target check also fails if
any of the slice's SLVT twins for the ECO is not SLVT.
The ECO revision has its own set (`make own-checks-eco`): the patched
reference model's tests, the equivalence proof of the ECO netlist with the
patched RTL (on a copy that names each used spare flop after the register it
holds), scan shift through its chains, the four-state run on the patched
RTL and on the slice's final netlist (`make xprop-eco-netlist`), the 8- and
4-lane benches on the patched sources with an ECN phase (`make lanes-eco`), flat
timing, and a comparison of each level's outline, pins, macro placement and
supply wiring with the base layout (`make check-frozen-eco`), which sign-off's
frozen check does not separate from the cells that the ECO moves. CI runs the
lane benches and their bad input, and the hand patch's taps, mapping and
random-word check, which must fail against the base's own netlist. The netlist run needs the ECO layout, which
CI does not build, so it runs under `make signoff`, and its bad input
(`make xprop-eco-netlist-bad`) is run by hand. `make check-grade` (with the ECO
revision's checks) holds the synthesized netlists and the final layouts and
netlists of both 1.05 GHz revisions to release 1.4's, byte for byte
(`runs/release_1.4.sha256`); CI runs its bad input.

The 1.10 GHz grade has its own set (`make own-checks-fast`): flat timing in
both modes, the target checks at 909 ps (without the twins, which belong to
the 1.05 GHz base), scan shift, the four-state run on the slice's final
netlist (`make xprop-netlist`, bad input `make xprop-netlist-bad`, run by
hand), equivalence of each level's final netlist with its RTL, and the
floorplan check. The RTL proofs and the RTL's four-state run are the base's.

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
- `eco/`: the ECO revision's RTL and bench patches, its bench runs and its
  hand patch on the spare cells; `flow/eco/` holds the taps, mapping, layout
  and clean-up scripts.
- `signoff/`: sign-off configurations (one per level, with a file per
  revision, and `ldr_slice_fast` and `ldr_top_fast` for the 1.10 GHz grade,
  whose design files are in `designs/`), the locked limits and the pending
  list.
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

The 1.10 GHz grade runs any base target as `make fast-TARGET` in `build/fast`
(for example `make fast-eco-slice fast-views-slice fast-eco-top`), and
`make signoff-fast` builds it and runs sign-off on `ldr_slice_fast` and
`ldr_top_fast`; `make signoff` and `make release` include it, with
`make handoff REVISION=fast`. CI runs the grade's lock, design and bench
checks at both levels (the top's on a floorplan built from the placed fast
slice's views) and leaves its layouts, the rest of its sign-off and its own
checks to `make signoff`.

`.ci/run` installs the Debian packages of the shell tools and pytest where they
are missing, so a machine that has them needs no network, and it stops at once
when one of the installed EDA tools below is absent.

Tools needed: the installed sign-off command `signoff` (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and OpenSTA, KLayout with its Python module,
Verilator, Yosys and SymbiYosys (the state-cone and stamp proofs), Python 3
with pytest and NumPy, rumur, and the ASAP7 platform of OpenROAD-flow-scripts.
