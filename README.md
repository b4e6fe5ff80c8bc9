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

![Top routed (`make image-top`, run 28, whose layout release 1.7 repeats byte for byte): 2 x 2 hardened slices, the queue and table column east](doc/images/ldr_top_routed.png)

**Status: release 1.7. Both revisions are signed off at both levels at 1.05 GHz.**
Release 1.7 is release 1.6's RTL and layouts with the register reset's
minimum stated as 8 cycles of `reg_clk` and four of `clk`, and the benches'
sweeps that show it (`runs/29_reset_minimum.rst`). It is the `make release`
run of run 30, on a clean checkout of commit 5395a3a: all three grades built
from RTL, the whole sign-off of each with its release bars, the own checks of
all three and the hand-offs from the same build. `SIGNOFF PASS` for
`ldr_slice`, `ldr_top`, `ldr_slice_eco` and `ldr_top_eco`, `lock` among the
checks, with every own check of the 1.05 GHz grade passing. The final DEFs and
netlists of all four are release 1.6's byte for byte (`runs/30_release.rst`).
The 1.10 GHz grade was built from the same RTL but is not signed off: its
slice meets 909 ps, and its top misses it by 20.4 ps on global routes. CI
(`.ci/run`, empty HOME, PATH of the system folders only) passed on a clean
clone of 5395a3a (49 steps, 51 minutes with the release running beside it);
the commits after it change only documents and run records. Release 1.6
(run 28) stays buildable from commit 338b274, release 1.5 (run 26) from
5db71de, release 1.4 (run 24) from b7d5550.

## Targets and results

Figures of the base revision are from run 30 (`make release` on a clean
checkout of 5395a3a, four threads): `build/signoff/ldr_slice` and
`build/signoff/ldr_top` and the own checks' logs; `runs/30_release.rst` keeps
the report lines and `runs/signoff.csv` the recorded figures.

| target | limit | slice | top |
|---|---|---|---|
| verdict, with release bars | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks, `levels` among them |
| setup, SS, every mode | >= 0 at 952 ps | +17.7 ps | +62.9 ps |
| hold, SS and FF | >= 0 | +10.3 ps (FF), +31.3 ps (SS) | +8.8 ps (FF), +28.7 ps (SS) |
| flat timing across the hierarchy | >= 0 | | setup +11.1 ps, hold +8.7 ps (FF), both modes |
| threshold next-value slack | >= 50 ps after routing | +116.7 ps (flow) | |
| utilization | 62% (slice) | 64.1% with the spares (60.1 to 64.2% allowed) | 66.3% |
| outline | slice 1.4:1 E-W, top 1 to 1.4, channels <= 12 um | die 136.4 x 98.3 um (1.388), 13,406 um2 | die 359.0 x 258.4 um (1.389), 92,760 um2, channels 10.04 and 9.72 um |
| SLVT share | <= 28% | 26.6% | 6.9% |
| spare cells | | 46 targeted groups (1,748 cells, 138 scan flops, 203 um2); late: 254 SLVT twins, 69 repair buffers, 46 delay cells, 8 sparse groups (282 cells, 23.2 um2) | 13 groups: 442 cells, 26 scan flops, 46.8 um2 |
| cells | plan 62,000 slice, 25,000 top | 25,902 synthesized (25,612 logic), 34,448 placed | 5,787 synthesized, 12,562 placed |
| router violations, DRC, LVS | clean | 0, pass, pass | 0, pass, pass |
| static IR drop | 3% a rail, shared 0.5% slice, 2.5% top | 0.40% VDD, 0.42% VSS | 1.36% VDD, 1.57% VSS (slices' share included) |
| power (workload, TT) | | 128.8 mW | 541.2 mW |
| events per 1,000 cycles | >= 1000 | | 1000 |
| request latency | <= 17 cycles | | 11 |
| ACK cycles with fewer than 16 lanes | one cycle per group of LANES acknowledged packets (requirements) | missed: `ceil(16 / LANES)` cycles for every ACK (open items) | |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | 28 of 30, 20 of 20 |
| coverage | 90% lines and branches | 100%, 100% | 99.7%, 100% |
| gate simulation, equivalence, RTL | pass | pass | pass |
| scan shift (own check) | every chain | 16 chains (197 to 225 flops on `clk`, 65 on `reg_clk`) | 68 chains (the top's own up to 837 flops) |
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
late spares that a metal-only ECO needs: SLVT twins of 254 base cells on the
patch's late paths, 69 repair buffers where release 1.3's repair put its
buffers, a delay cell beside each targeted group and a sparse layer of 8 groups
(floorplan notes, section Spare cells). The ECO is a hand patch on the spares
(`eco/spare_patch.sv`, `eco/README.rst`): its taps are found in the base
netlist by name, pin and value, synthesis maps it onto the spares' functions
against the base's timing at the taps (`eco/patch_times.txt`), and each gate
and new register takes a free spare near its nets. `make eco-slice-revision`
reconnects the spares on the base's routed slice. Repair then proposes buffers
with every cell held, and each proposal takes the nearest free spare of its
function; the fill is put back where it stood. `make eco-top-revision` takes
the base top over with the ECO slice, whose netlist does not change. Figures
are from run 30 (release 1.7, `runs/30_release.rst`):

| target | limit | ECO slice | ECO top |
|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks, `levels` among them |
| cells added, resized, moved | 0 (metal-only), within 200 and 400 | 0, 0, 0 | 0 (netlist unchanged) |
| base layers, ports, pins, order, outline, clock tree | unchanged | pass, no exception | pass |
| spares used | | 488 gates and 72 flops of the patch; repair took no buffer | |
| setup, SS | >= 0 | +17.1 ps (flow +10.0 ps) | +63.0 ps; flat +11.1 ps |
| hold, FF | >= 0 | +10.2 ps | +8.8 ps |
| threshold next-value path (flow) | keep the base's margin | +45.4 ps (base +116.7 ps) | |
| nets rerouted, router violations, DRC, LVS | as few as the router allows, 0, pass, pass | 1,420, 0, pass, pass | 0, pass, pass |
| equivalence with the patched RTL | pass | pass (sign-off and own proof) | pass |
| bench, coverage | pass, 90% | pass, 100% / 100% | pass |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | |
| own checks (four-state netlist run, 8- and 4-lane benches, scan shift, frozen floorplan, flat timing) | pass | pass | pass |

The threshold next-value path keeps +45.4 ps of the base's +116.7 ps in the
flow. The aim of keeping the base's whole margin on the paths that the patch
touches is not met.

![ECO slice routed (`make image-eco-slice`, run 28, the same layout as release 1.7's): 13 register files in two rows, the logic band between them, the spare groups in it](doc/images/ldr_slice_eco_routed.png)

### Speed grade 1.10 GHz

The base revision has a faster speed grade with the main clock at 909 ps at SS
(`make fast-TARGET` in `build/fast`, sign-off as `ldr_slice_fast` and
`ldr_top_fast`; plan, section Speed grade). RTL, bench, outline, layers,
memories, scan and the top's I/O delays are those of the 1.05 GHz grade. The
43 ps came from repair aimed at 909 ps, from 14 `a4_rttvar` registers clocked
two buffers late (useful skew, since they reach no port) and from the top's
tree balancing the slices at their registers' mean insertion
(`runs/25_fast_grade.rst`). The slice keeps 320 ps of its event ports and 470 ps
of its request ports, so its port delays are 559 and 409 ps.

The grade is not signed off. Releases 1.6 and 1.7 (runs 28 and 30) built it
from the repaired RTL, with the same figures. The fast slice meets 909 ps (setup +12.8 ps, hold +11.3 ps at FF
and +38.5 ps at SS, 65.2% utilization, 133.2 mW, drop 0.43%) and passes its
bench, coverage (100%, 100%), mutants (27 of 30, 18 of 20) and gate-level runs,
the random run with seed 11 among them, but its recorded figures are release
1.5's, so `record` fails on its cell area (4,523.6 against 4,382.8 um2). The
fast top stops in its route stage: the event inputs into the slices
(`ack_data[294]` into `u_slice3`) miss 909 ps by 20.4 ps on global routes, so
the top is neither routed nor signed off at this grade. The pending rows of the
bench defect were taken out after run 28, since nothing failed under them
(commit 195292e).

The table gives release 1.5's figures (run 26, `make release` on a clean
checkout of 5db71de), which come from the RTL of that commit, before the
repairs.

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
| mutants, coverage | as at 1.05 GHz | no figure: the runs stopped on the failing bench run | the same |
| equivalence, RTL | pass | pass | pass |
| own checks | pass | flat timing, targets, scan shift, four-state netlist run, equivalence, floorplan: all pass | |

![Fast slice routed (`make fast-image-slice`, run 26): the 1.05 GHz floorplan at 909 ps, RTL of 5db71de](doc/images/ldr_slice_fast_routed.png)

In release 1.5 the bench's random run with seed 11 failed at 909 ps on a bench
defect (`tb/README.rst`, Known defect): the checker takes a path's requests
loosely only for 1000 cycles after the path closes, and the top held the
slice's correct probe 1036 to 4485 cycles in its queue.

## Open items

- Reduced lane count, a miss against the requirements, which ask that with
  `LANES` below 16 an ACK take one cycle per group of `LANES` acknowledged
  packets, so that at 4 lanes an ACK of one to four new packets takes one cycle. The design
  gives every ACK `ceil(16 / LANES)` cycles in the lanes (4 at 4 lanes, with
  `ack_ready` low for 3 cycles and a slice latency of 10), which is what the
  interface note, the plan and design review R12 state and what the
  reduced-lane bench checks. Which slots an ACK acknowledges anew is known only
  in the loop (A4), two stages after the lanes (A2), so a lane count that
  follows the ACK would need the path's window ahead of the lanes. It is not
  built. The signed-off design has 16 lanes, where every ACK takes one cycle.
- The 1.10 GHz grade is not signed off. With the repaired RTL its top misses
  909 ps by 20.4 ps on global routes, on the event inputs into the slices, and
  stops in its route stage. Its slice meets 909 ps and, in runs 28 and 30,
  failed only `record`, whose figures are release 1.5's. The grade's ECN
  revision is not built, and its base carries no late ECO spares (SLVT twins,
  repair buffers, delay cells), which a metal-only ECN change at 909 ps needs.
- The ECO keeps +45.4 ps of slack on the threshold's next value in the flow,
  where the base has +116.7 ps, against the aim of keeping the base's margin on
  the paths that the patch touches.
- The 69 repair spares stand where release 1.3's repair put its buffers. The
  present base was placed anew after the RTL repairs, so they no longer follow
  the patch's nets, and the ECO's repair took none of them.
- The SLVT twins rest on release 1.3's list carried to the new netlist by a
  match of the registers ahead and behind (21 cells, 5 of the old list without
  a twin) and on 180 cells of this layout's late patch paths. The patch's
  budget at the taps (`eco/patch_times.txt`) is this base's. A later change of
  the base's netlist needs both written again (`runs/27_repairs.rst`).
- `reg_rst_n` must last four cycles of `clk` as well as 8 cycles of `reg_clk`,
  because the bridge's `clk` side may still answer a transfer that the reset
  abandoned. With `clk` slower than 10 ns the pulse is therefore longer than
  40 ns. The sweeps fail at two cycles (slice port) and pass at four. Three
  cycles passed as well; four is reasoned to be the least with margin at the
  worst phase, not shown by a failing run at three (`runs/29_reset_minimum.rst`).
  Why the top's port passes at two cycles was not analysed.
- The first layout of the repaired slice had three shorts that sign-off's
  `lvs` found and the router did not report (`runs/27_repairs.rst`). Its cause
  was not found; the layouts of the release pass `lvs`.
- The sparse layer has no flops, since spare flops added to the routed base
  moved its clock tree (runs 23). A later fix outside the ECN change's units
  takes new state from the 66 flops of the targeted groups that the ECN change
  leaves free.
- A metal-only ECO cannot repair antennas, and sign-off finds no antenna rule in
  the kit, so an antenna on a rerouted net would not be seen (design review M4).
- The ECO top's `frozen` check keeps `netlist` and `logic`; a fix on the top's
  spares must change that configuration (design review M6).
- Spare flops are chosen beside one named base register rather than by the
  places of their inputs and readers (design review P7); some lie 55 um from
  that register.
- The map's slack estimate is coarse (-148 ps for a layout that met setup) and
  does not stop the flow; the layout's timing decides (design review P2).
- Mutant survivors, which sign-off counts as caught by none: in the slice
  `a3_rttvar[7]` stuck at 0, bit 6 of `loop_pick` inverted in the variance
  update, the core reset bypass's test mode stuck at 0, and (control) the send
  writer's `take` stuck at 1 and `a3_next_valid` stuck at 1 in the overrun
  compare; the ECO slice has these and `a3_ecn_slot[15]` inverted, and the top
  `|fall[15:14]` inverted in the filter's spread and bit 1 of `a2_count` stuck
  at 1. No better test was found. `a3_rttvar[7]`, `loop_pick`, `take` and
  `a3_ecn_slot[15]` change only state that no port shows, which
  `make state-cone-eco` and `make stamp-proof` prove, and the test mode changes
  only register transfers in the first edges of a scan-mode reset, where the
  interface allows either outcome (Testbench, "State that no output shows").
  `a3_next_valid` is low only on a path whose next-send word was never
  written, which no open path has, since an ACK opens a path only with a valid
  word; that is reasoned, not proved. The top's two were not analysed.
- THR_MIN above THR_MAX makes the clamp give THR_MIN where step 8 gives
  THR_MAX, in both revisions (design review, finding E1). The interface note
  forbids that setting.
- The register files draw 8.8 mW each in the workload (Liberty power plus the
  locked 3 mW) against the 3 mW the plan assumed.
- The first detailed route of the slice converged with one placement (0
  violations); the record of run 11 shows how sensitive that count is to the
  placement at the channel mouths.
- The bench's checker accepts the requests of a path with an uncertain outcome
  loosely only for 1000 cycles after the path closes (`tb/README.rst`, Known
  defect). On release 1.5's bench and RTL the random run failed on it with
  seeds 19, 32 and 38 at 1.05 GHz and 11 and 18 at 1.10 GHz; with the repairs
  and the new phases those five runs pass, but other seeds may still meet it.
  The fix lies in the locked reference package and is not applied.

## RTL freeze

The RTL was frozen at commit 1f28671. It has changed since only where a test or
the flow failed: the register bridge's handshake across `rst_n` and the window
check at the 2^23 wrap (commit 130884c, whose failing tests are the bench's new
phases of d79534b), and a `keep` on the reorder candidates, which the ECO's hand
patch taps (f56f575). Later RTL changes need a failing report, review finding
or test. At 62% utilization the slice die is 13,406 um2, and the top's die, set
by the slice array, is 92,760 um2.

## Own checks

Besides the sign-off command, CI and `make signoff` run the project's own
checks, each seen to fail on a bad input in `tests/cases/`: flat timing across
the hierarchy (`make flat-timing`), the targets that sign-off does not measure
(`make check-targets`), scan shift through every chain (`make scan-shift`), a
four-state run in which no control output is unknown after reset
(`make xprop`), the register reset at its minimum in every `reg_clk` cycle of
a transfer at the slice's port, with `clk` at 0.952 to 50 ns
(`make reg-reset-slice`, whose bad input is the old minimum of two `clk`
cycles), equivalence of each level's last netlist with its RTL
(`make equiv-slice equiv-top`), the floorplan check (`make check-floorplan`),
and the proofs that the surviving mutants' state reaches no port
(`make state-cone state-cone-eco stamp-proof`). The target check also fails if
any of the slice's SLVT twins for the ECO is not SLVT.
The ECO revision has its own set (`make own-checks-eco`): the patched
reference model's tests, the equivalence proof of the ECO netlist with the
patched RTL (on a copy that names each used spare flop after the register it
holds), scan shift through its chains, the four-state run on the patched
RTL and on the slice's final netlist (`make xprop-eco-netlist`), the 8- and
4-lane benches on the patched sources with an ECN phase (`make lanes-eco`), the
register reset sweep on the patched sources (`make reg-reset-eco`), flat
timing, and a comparison of each level's outline, pins, macro placement and
supply wiring with the base layout (`make check-frozen-eco`), which sign-off's
frozen check does not separate from the cells that the ECO moves. CI runs the
lane benches and their bad input, the register reset sweep, and the hand patch's taps, mapping and
random-word check, which must fail against the base's own netlist. The netlist run needs the ECO layout, which
CI does not build, so it runs under `make signoff`, and its bad input
(`make xprop-eco-netlist-bad`) is run by hand. `make check-grade` held the
synthesized netlists and the final layouts and netlists of both 1.05 GHz
revisions to release 1.4's, byte for byte (`runs/release_1.4.sha256`), up to
commit 5db71de; since the RTL repairs it is no longer among the own checks or
in CI.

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
  and clean-up scripts. Two generators of the base's spare lists stand outside
  the build: `scripts/eco_spare_sites.py` wrote the repair spares' places and
  the first twin list from the layouts of release 1.3 (commit 118cd8e), and
  `scripts/eco_twin_map.py` carried that list from the finish-stage netlist of
  commit 5db71de to the present one. `make eco-late-cells` lists the base cells
  on an ECO layout's late paths for the same list.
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
register reset sweep at the slice's port and its bad input, the four-state
reset run, the ECO revision's patched sources, model tests,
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
