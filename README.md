# Scrubbird-LDR

Scrubbird-LDR is the multipath loss discriminator and replay engine of a
four-port 800G RoCE SmartNIC. Each of four slice partitions (`ldr_slice`,
13 register-file macros) tracks 256 paths of one port: it stores a send stamp
per packet, matches ACK events in 16 lanes, filters RTT, ECN and reordering
per path, and decides losses against an adaptive threshold. The top
(`ldr_top`, 3 SRAMs) merges the slices' requests, looks up each path's
connection and sends 96-bit replay and probe requests on a credit-returned
stream. Kit: ASAP7, 1.05 GHz.

![Top placed, 2 x 2 slices with the table and queue column](doc/images/ldr_top_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size. Clock trees, routing, GDS, the full sign-off run, the ECO and the hand-off
views are not done yet. RTL freeze is not declared.

## Targets and results

Figures are from the runs named in the last column (records in `runs/`). The
placement runs used the RTL of commit 2e6f09a, before the two small fixes to
the ready outputs and the credit count of commit b231d4e; the bench, coverage
and mutant figures are from commit 0246591.

| target | limit | slice | top | run |
|---|---|---|---|---|
| clock, slow corner | 952 ps | placed WNS +4.2 ps, TNS 0 (run 01); -2.3 ps, 28,456 cells on commit c469c2b (CI run, within the 48 ps allowed at placement) | placed WNS +50.3 ps, TNS 0 | runs 01, 02 |
| threshold next-value slack | at least 50 ps after routing | over 90 ps placed on `a4_thr`, 51.4 ps on its new compare register `a4_over_whole` (routing not run) | | run 04 |
| hold | 8 ps uncertainty, SS and FF | +10.8 ps ideal clocks, SS only | not measured | run 01 |
| utilization | 62% (slice) | 61.8% | 66.3% | runs 01, 02 |
| outline | slice 1.4:1 E-W, top 1 to 1.4, channels at most 12 um | core 128.8 x 94.0 um (1.37) | die 352.5 x 253.8 um (1.39), channels 9.99 um | runs 01, 02 |
| SLVT share | at most 28% | 22.0% | not measured | run 01 |
| cells | plan 62,000 slice, 25,000 top | 24,488 synthesized, 28,288 placed | 5,799 synthesized | runs 01, 02 |
| events per 1,000 cycles | at least 1000 | | 1000 (bench workload) | sign-off bench |
| request latency | at most 17 cycles | 7 in the slice | 11 | sign-off bench |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | CI run on commit c469c2b |
| coverage | 90% lines and branches | pass | pass | sign-off coverage |
| static IR drop | 0.5% slice, 2.5% top | not run | not run | |
| routing, DRC, LVS, antenna | clean | not run | not run | |

The slice synthesizes to 24,500 cells at 16 lanes, the most that the plan
accepts, against the plan's estimate of 62,000; the top's own logic is 5,800
against 25,000. Nothing was padded to reach the estimates, and the floorplans
are sized from the measured area.

## Open items

- Clock trees, routing, GDS and the whole sign-off run at both levels.
- The threshold's next-value path has its 50 ps after placement (run 04); the
  margin after routing is not measured yet.
- The project's own checks: scan shift through every chain, the four-state
  reset run, flat timing across the hierarchy, and the targets that sign-off
  does not measure.
- The ECN-aware ECO and the hand-off views of both revisions.

## Layout

- `rtl/`: the RTL, one module per file; `rtl/ldr_slice.f` and `rtl/ldr_top.f`
  give the order.
- `tb/`: the self-checking top-level bench and the memory models;
  `tb/README.rst` lists the runs.
- `model/`: Murphi models of the replay rules and the ACK pipeline, and the
  Python reference model; `tests/` holds its tests.
- `sdc/`: constraints by level and mode. `flow/`: layout scripts by level.
  `tools/`: the tool layer (see `tools/README.rst`).
- `signoff/`: sign-off configurations, with the locked limits.
- `doc/`: the plan, the interface specification, the design review, the
  floorplan notes, the model note and integration notes.
- `runs/`: the run table and records.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs lint, the reference-model tests, the reduced-lane bench, sign-off's
lock, design, bench, coverage and mutant checks at both levels, the flow at
full size through placement at both levels, early sign-off on the placed DEFs
and the floorplan check. Stages: `make synth-slice floorplan-slice place-slice
views-slice place-top`; `make model` runs the Murphi models (outside CI, needs
the Debian package rumur).

Tools needed: the installed sign-off command `signoff` (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, Python 3 with pytest, rumur, and the
ASAP7 platform of OpenROAD-flow-scripts.
