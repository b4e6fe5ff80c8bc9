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

**Status: not signed off as a whole.** The slice is signed off; the top needs a
whole sign-off run on its new grid. Both levels run from RTL to GDS at full size. The whole sign-off run of `ldr_slice` says
`SIGNOFF PASS` (run 08). The top's run 09 passed 28 checks, `levels` among them, and failed only the static drop on VSS (2.62% against 2.5%). Run 10 closes it in the top's grid (1.63% VSS, 1.41% VDD), judged so far by the placement, macros, grid, routing, slack, power and drop groups. RTL freeze is declared at commit 1f28671
(see below). The ECN-aware ECO is not done. The hand-off views of the base
revision are built by `make handoff`, and those of the ECO revision are not.

## Targets and results

Figures are from the whole sign-off runs (`signoff run signoff/ldr_slice.toml`
and `signoff/ldr_top.toml`, with `--record`) on the layouts that `make
eco-slice views-slice eco-top` built at four threads from commit 53b1261; the
RTL and flow inputs are unchanged up to the commit that adds this README.
Records are in `runs/` (08 slice, 09 top; 06 and 07 are the first runs);
`runs/signoff.csv` holds the recorded figures. The top's static drop is from
run 10, whose grid and bumps changed after run 09 and which ran the placement,
macros, grid, routing, slack, power and drop groups only, without `--record`.

| target | limit | slice | top | run |
|---|---|---|---|---|
| setup, SS, every mode | >= 0 at 952 ps | +1.5 ps | +41.8 ps | 08, 09 |
| hold, SS and FF | >= 0 | +12.0 ps (FF) | +9.3 ps | 08, 09 |
| flat timing across the hierarchy | >= 0 | | setup +0.6 ps, hold +10.1 ps (FF), both modes | 10 |
| threshold next-value slack | >= 50 ps after routing | +97.7 ps | | 08 |
| utilization | 62% (slice) | 62.1% | 66.3% | 08, 09 |
| outline | slice 1.4:1 E-W, top 1 to 1.4, channels <= 12 um | die 136.5 x 98.3 um (1.389, within 1.382 to 1.414), 13,416 um2 | die 359.1 x 258.4 um (1.39), channels 9.94 and 9.72 um | 08, 09 |
| SLVT share | <= 28% | 25.8% | 9.7% | 08, 09 |
| clock insertion / skew | balanced across levels | 295 ps / 28 ps | 510 ps / 28 ps; slices' flops 14 to 23 ps early at SS, 2 to 7 ps late at FF | 08, 09 |
| cells | plan 62,000 slice, 25,000 top | 25,851 logic, 32,137 placed | 5,778 logic, 11,698 placed | 08, 09 |
| router violations, DRC, LVS | clean | 0, pass, pass | 0, pass, pass | 08, 09 |
| static IR drop | 0.5% slice, 2.5% top | 0.42% VDD, 0.46% VSS | 1.41% VDD, 1.63% VSS | 08, 10 |
| power | | 128.6 mW, 114.2 mW of it in the register files | 540.6 mW, each slice at its own run's power | 08, 09 |
| events per 1,000 cycles | >= 1000 | | 1000 | sign-off bench |
| request latency | <= 17 cycles | | 11 | sign-off bench |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | 28 of 30, 20 of 20 | 08, 09 |
| coverage | 90% lines and branches | 100%, 100% | 99.7%, 100% | 08, 09 |
| gate simulation, equivalence | pass | pass | pass | 08, 09 |
| scan shift | every chain | 16 chains | 68 chains | own check, 09 |

The slice synthesizes to 25,900 logic cells at 16 lanes, the most that the
plan accepts, against the plan's estimate of 62,000; the top's own logic is
5,800 against 25,000. Nothing was padded to reach the estimates, and the
floorplans are sized from the measured area.

## Open items

- The top's whole sign-off run on the grid of run 10.
- Flat setup inside slice 1 has +0.6 ps on the top of run 10, against +3.8 ps
  before, after the clock tree was rebuilt on the new grid.
- The slice's VSS drop keeps 8% of margin, at the two filter macros, and its
  first detailed route still meets about 150 violations at two channel mouths,
  which one clean-up round clears; a larger netlist change may need more room.
- The register files draw 8.8 mW each in the workload (Liberty power plus the
  locked 3 mW) against the 3 mW the plan assumed.
- The ECN-aware ECO and the hand-off views of its revision.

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
- `signoff/`: sign-off configurations, the locked limits and the pending list.
- `doc/`: the plan, the interface specification, the design review, the
  floorplan notes, the model note and integration notes.
- `runs/`: the run table and records, and the recorded sign-off figures.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs lint, the reference-model tests, the reduced-lane bench, the
four-state reset run, sign-off's lock, design, bench, coverage and mutant
checks at both levels, the flow at full size to GDS at both levels, sign-off's
early constraint and tap checks on each placed level (`make early-slice
early-top`), sign-off's placement, macro, grid, routing, constraint and slack
checks on both routed
levels (a failure that `signoff/pending` does not list fails CI), the
equivalence proofs, scan shift, flat timing and the target checks, each with
its bad input. Stages: `make synth-slice floorplan-slice place-slice cts-slice
route-slice finish-slice eco-slice views-slice` and the same with `-top`.
`make signoff` builds both levels and runs the whole sign-off on the slice,
then the top, then the own checks. `make handoff REVISION=base` collects each level's
hand-off views (GDS, abstract, Liberty and SPEF per corner, netlist, SDC per
mode, pin order per edge and ECO files) under `build/handoff/base/`, as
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
