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

**Status: not signed off.** Both levels run from RTL to GDS at full size, and
the whole sign-off command has run on both. The slice fails `routing`, `lvs`
and `ir`; the top fails `ir`, `drc` (four markers inside each slice copy from
the slice's router violations) and `levels` (the slice is not passed). Every
failing item is listed in `signoff/pending` with its figure. RTL freeze is
declared at commit 1f28671 (see below). The ECN-aware ECO and the hand-off
views of both revisions are not done.

## Targets and results

Layout and sign-off figures are from the whole sign-off runs (`signoff run
signoff/ldr_slice.toml` and `signoff/ldr_top.toml`, with `--record`) on the
layouts that `make eco-slice views-slice eco-top` built from commit 6fdc29c;
the RTL and flow inputs are unchanged up to the commit that adds this README.
Records are in `runs/` (06 slice, 07 top); `runs/signoff.csv` holds the
recorded figures.

| target | limit | slice | top | run |
|---|---|---|---|---|
| setup, SS, every mode | >= 0 at 952 ps | +3.8 ps | +32.3 ps | 06, 07 |
| hold, SS and FF | >= 0 | +10.4 ps (FF) | +8.9 ps | 06, 07 |
| flat timing across the hierarchy | >= 0 | | setup +2.2 ps, hold +9.3 ps (FF), both modes | 07 |
| threshold next-value slack | >= 50 ps after routing | +84.7 ps | | 06 |
| utilization | 62% (slice) | 62.1% | 66.3% | 06, 07 |
| outline | slice 1.4:1 E-W, top 1 to 1.4, channels <= 12 um | core 132.2 x 96.1 um (1.38), die 13,416 um2 | die 359.1 x 258.4 um (1.39), channels 10.15 and 9.72 um | 06, 07 |
| SLVT share | <= 28% | 25.9% | 6.2% | 06, 07 |
| clock insertion / skew | balanced across levels | 268 ps / 31 ps | 466 ps / 24 ps; slices' flops 0 to 26 ps off the top's mean | 06, 07 |
| cells | plan 62,000 slice, 25,000 top | 25,851 logic, 32,071 placed | 5,785 logic, 109,189 all levels | 06, 07 |
| router violations | 0 | 150 (open) | 0 | 06, 07 |
| DRC, LVS | clean | DRC pass (sampled windows), LVS 16 shorts (open) | DRC 4 V4 markers inside the slices (open), LVS pass | 06, 07 |
| static IR drop | 0.5% slice, 2.5% top | 1.09% VDD, 0.89% VSS (open) | 2.57% VDD, 2.87% VSS (open) | 06, 07 |
| power | | 128.4 mW, 114.2 mW of it in the register files | 539.9 mW | 06, 07 |
| events per 1,000 cycles | >= 1000 | | 1000 | sign-off bench |
| request latency | <= 17 cycles | | 11 | sign-off bench |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | 28 of 30, 20 of 20 | run 05 |
| coverage | 90% lines and branches | 100%, 100% | 99.7%, 100% | 06, 07 |
| gate simulation, equivalence | pass | pass | pass | 06, 07 |
| scan shift | every chain | 16 chains | 68 chains | own check |

The slice synthesizes to 25,900 logic cells at 16 lanes, the most that the
plan accepts, against the plan's estimate of 62,000; the top's own logic is
5,800 against 25,000. Nothing was padded to reach the estimates, and the
floorplans are sized from the measured area.

## Open items

- Slice routing does not converge: 142 violations after the ECO, at the
  register files' pin ends and in two congested spots of the band. They give
  the slice's LVS shorts and the V4 markers that the top's DRC sees inside
  each slice.
- Static drop: the register files draw 8.8 mW each in the workload (Liberty
  power plus the locked 3 mW), against the 3 mW the plan assumed, and the
  slice's grid below its M5 pins and the top's feed over the slices are not
  sized for it.
- The slice's DRC passed on the windows that the deck sampled; the top's run
  found markers inside the slices on others.
- The ECN-aware ECO and the hand-off views of both revisions.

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
placement, macro, grid, routing, constraint and slack checks on both routed
levels (a failure that `signoff/pending` does not list fails CI), the
equivalence proofs, scan shift, flat timing and the target checks, each with
its bad input. Stages: `make synth-slice floorplan-slice place-slice cts-slice
route-slice finish-slice eco-slice views-slice` and the same with `-top`.
`make signoff` builds both levels and runs the whole sign-off on the slice,
then the top, then the own checks. `make model` runs the Murphi models
(outside CI, needs the Debian package rumur).

Tools needed: the installed sign-off command `signoff` (the project's
sign-off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and OpenSTA, KLayout with its Python module,
Verilator, Python 3 with pytest, rumur, and the ASAP7 platform of
OpenROAD-flow-scripts.
