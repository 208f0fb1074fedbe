# Alliston-CPS

Alliston-CPS is the coherent paste receive switchboard of the server
processor. Cores paste 64-byte lines to a window number on two ingress ports;
the block checks the window's credits, answers accept or reject within six
cycles, stages accepted lines in SRAM and pushes each one as a coherent
full-line write to the tail slot of the window's receive FIFO, through two
push ports behind a 2x2 crossbar. Consumers return credits on two return
ports, and configuration arrives as in-band packets on ingress 0. The block is
one flat level in ASAP7 at 1.125 GHz (888 ps), with 16 SRAM macros, and has
a faster grade at 1.25 GHz (800 ps) in the same outline and pins.

![Routed layout of the ECO database, its 16 macros by function over the standard-cell density](doc/layout_eco.png)

*The ECO database E3, drawn without its routing from its routed DEF by
`scripts/pictures.py` (`make pictures
PICTURES_DEF=build/flow/eco_export/6_final.def`); layout L8 of the frozen
RTL, from which it is made, is in [doc/layout.png](doc/layout.png), and the
faster grade with spares in
[doc/layout_fast_spares.png](doc/layout_fast_spares.png).*

## Targets and results

Four databases are delivered, each built from the RTL of commit dffeb4b by
its own script:

- L8, layout of the frozen RTL (`cps`, `make gds`), with the scan chains
  stitched in clock-tree leaf order;
- E3, the ECO database: L8 with the late change, returns to disabled
  windows dropped and counted (`cps_eco`, `make eco` on the routed L8);
- F5, the faster grade at 800 ps with spares, from the late change's RTL
  (`cps_fast`, `make fast-gds`);
- M6, the drop counters cleared on read by a metal-only change on the
  routed F5 (`cps_meco`, `make meco`).

The RTL was frozen at commit 48920bf; an RTL change since then needs a
reason from a report, a review or a failing test, named in its commit. The
outline was fixed from the frozen netlist in commit 3e97a1d and is kept.
Flow figures are from the flow's final reports, and own checks from `make
own-checks`, `own-checks-eco`, `own-checks-fast` and `own-checks-meco`.
Slack on paths through the SRAMs and register files is an estimate, because
the kit gives them typical timing views only; power and IR drop are
estimates too, with the macros' power taken from the specification (scaled
by 888/800 for the faster grade).

| Target | Limit | L8, frozen RTL, 888 ps | E3, ECO database, 888 ps | F5, faster grade, 800 ps | M6, cleared on read, 800 ps |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS in a release run, own checks pass | SIGNOFF PASS in release run R4L (30 passed; not applicable: lock, frozen, antenna, levels; the lock checked apart); own checks all pass | SIGNOFF PASS in release run R4E (32 passed; not applicable: antenna, levels); own checks all pass | SIGNOFF PASS in release run R4F (32 passed; not applicable: antenna, levels); own checks all pass | SIGNOFF PASS in release run R4M (32 passed; not applicable: antenna, levels); own checks all pass |
| Throughput | 1 line per cycle (100%) | 100.0% (bench `workload`) | 100.0% | the same RTL as E3 | 100.0% |
| Response | within 6 cycles | exactly cycle 5 when uncontended, asserted in every bench run, a paste that breaks a line with every slot in use included (`full_break`) | the same | the same | the same |
| Staged lines | pushed exactly once, no push port waiting while a staging holds a line for it | bench `line_wait`: longest wait 10 cycles under irregular traffic and 949 under a backlog, no line later than the lines held ahead of it allow; every read reply pushed (`kept_read`, 24 of 24) | the same | the same | the same |
| Returns to disabled windows | dropped and counted (the late change) | applied, as the frozen specification states | dropped and counted; bench run `drops` | the same | the same, cleared on read |
| Size | about 48,000 instances | 90,259 cells at synthesis; 108,735 placed, 7,489 of them hold buffers | 91,045 at synthesis; 110,391 placed, 7,671 hold buffers | 93,985 at synthesis; 122,765 placed, 4,116 spares, 11,446 hold buffers | the same cells, in the same places |
| Setup, SS, func | 0 ps | +34.8 ps in the flow; +45.7 ps in sign-off (S19) | +6.4 ps in the flow; +20.3 ps in sign-off (S20) | +20.3 ps in the flow; +15.0 ps in sign-off (S21) | +20.3 ps in the flow; +15.3 ps in sign-off (S23) |
| Hold, FF | 0 ps | +8.9 ps in the flow; +7.0 ps in sign-off (S19) | +11.0 ps in the flow; +9.3 ps in sign-off (S20) | +10.7 ps in the flow; +12.0 ps in sign-off (S21) | +10.7 ps in the flow; +12.0 ps in sign-off (S23) |
| Port flops against the mean clock arrival | 5% of the period | 11.2 ps of 44.4 ps in sign-off (S19) | 15.7 ps of 44.4 ps in sign-off (S20) | 12.5 ps of 40 ps in sign-off (S21) | 12.4 ps of 40 ps in sign-off (S23) |
| SLVT share | at most 32% | 1.4% of cells (own check) | 1.8% of cells | 8.4% of cells | the same |
| Outline | 2:1, 53%, fixed at RTL freeze | die 327.78 x 163.89 um; the frozen netlist fills the core to 53.0% (floorplan check) | the same outline, macros and pins as L8 | the same outline, pins and supply straps as L8 | the same |
| Pins | the stop's order, south edge | 1,468 pins south and 35 north in order | the same 1,503 signal pins; pin order file identical | the same | the same |
| Static IR drop | 3% per rail | VDD 1.75%, VSS 1.49% (S19) | VDD 1.75%, VSS 1.49% (S20) | VDD 1.95%, VSS 1.65% (S21) | VDD 1.95%, VSS 1.65% (S23) |
| Power | | 145.1 mW on the workload, TT (S19) | 144.8 mW on the workload, TT (S20) | 164.0 mW on the workload, TT (S21) | 164.0 mW on the workload, TT (S23) |
| Routing | no violation | 0 violations; sign-off's routing check passes (S19) | 0; sign-off's routing check passes (S20) | 0; sign-off's routing check passes (S21) | 0; sign-off's routing check passes (S23) |
| Coverage | 90% lines and branches | 99.2% lines, 98.2% branches (S19) | 99.2% lines, 98.3% branches on the late change's RTL (S20) | 99.2% lines, 98.3% branches on the late change's RTL (S21) | 99.2% lines, 98.3% branches on the change's RTL (S23) |
| Mutants | 85% of all, 70% in control | 86.7% (26 of 30) and 100% (20 of 20) (S19) | 86.7% (26 of 30) and 100% (20 of 20) (S20) | 86.7% (26 of 30) and 100% (20 of 20) (S21) | 86.7% (26 of 30) and 100% (20 of 20) (S23) |
| ECO goals | at most 10 start cells moved, 2,900 added, 950 removed, 8,000 nets rerouted | | 0 moved, 1,755 added, 148 removed, 3,290 nets rerouted (S20, goals 6 of 6) | | none added, removed, moved or resized, and 208 nets rerouted, against its own limits of none and 250 (S23, goals 7 of 7) |

The figures of releases 1.0, 1.1 and 1.2, built from the RTL before the
port fault mends, are in [runs/11_releases.rst](runs/11_releases.rst).

## Status

Every level is signed off by a release run from a clean checkout: `cps_eco`
(E3), `cps_fast` (F5) and `cps_meco` (M6) by runs R4E, R4F and R4M on
commit db88715, and `cps` (L8) by run R4L on commit f651068, whose tree
differs from db88715 in documents and records alone. A release run is a clean clone, inside the
project's folder, of one commit per level with `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=LEVEL SIGNOFF_JOBS=8`, with only
records landing in between ([runs/signoff_excerpt.rst](runs/signoff_excerpt.rst)).
No item is pending: there is no `signoff/pending`, and `tb/pending` is
empty.

Open:

- The release runs are not all of one commit: `cps`'s run R4L was made on
  commit f651068, before the README was restated in db88715, and in a clone
  outside the project's folder, so its lock check was run apart on the same
  commit (and passed). A release run of `cps` on db88715 was not made.
- `make eco-cone-check` passes on E3's netlist update, which keeps to the
  changed registers' cones, but fails on its final netlist: the timing
  repair after routing put 367 changes outside the cones (buffers, pins
  behind them, tie cells, scan inputs), none of them in logic
  ([eco/README.rst](eco/README.rst), The ECO on L8).
- No run reaches a read reply released before its kept line closes; a sweep
  of `kept_read` never saw one, and the reply's wait covers that case by
  reasoning on the RTL, not by a run.
- The release runs predate the bench run `park_queued`. It has passed the
  sign-off command's bench check on the RTL of every level and its
  gate-level check on every level's synthesized and final netlists (runs
  G1L, G1E, G1F and G1M on commit e573600), but no release run or whole
  sign-off run of any level includes it, and its coverage and mutant
  checks ran on `cps` alone
  ([runs/12_parked_header.rst](runs/12_parked_header.rst), On the
  netlists).
- A parked first beat whose header is still queued when its slot frees is
  reached on ingress 0 only, by the run `park_queued`; on ingress 1 no run
  reaches it, and by reasoning on the RTL a header there waits one cycle at
  most ([runs/12_parked_header.rst](runs/12_parked_header.rst)). The runs
  `park_late` and `slot_wrap` reach a parked beat decided before its slot
  frees on both ports, and a full staging 0 that finds its one free slot by
  the search from slot 0.
- Four mutants survive the bench, 26 of 30 being caught, at the bar: bit 59
  of staging 0's free-slot round robin, bit 28 of the first level of its
  first-one tree, bank 0's read enable and bank 1's pending bit 19. The
  round robin bit, the read enable and the pending bit left every port of
  every bench run as it was in local copies of the RTL, apart from the
  unspecified words of poisoned lines for the round robin bit; bank 1's
  pending bit only stops drains of its higher windows, whose timing the
  specification leaves free, and the read enable changes only reads whose
  data no stage takes.
- DRC has been judged only on the 113 of 561 windows that the command
  draws (S19).
- The cell count is well above the plan's 48,000 instances (90,259 cells at
  synthesis for L8, 93,985 for the faster grade); no unit or macro was cut.
- The bench's reference model has no drain of held returns before a context
  write ([runs/07_eco_late_change.rst](runs/07_eco_late_change.rst),
  Weaknesses of the bench for the late change). At 8 credit banks the run
  `shared` finds no bank meeting among windows chosen for four banks.
- Hold repair's surplus buffers were traced on L6 only
  ([runs/06_hold_buffers.rst](runs/06_hold_buffers.rst)).
- The metal-only script has no hold fix; none was needed in M1, M4, M5 or
  M6. Its load check is an estimate from pin capacitance and the spanning
  tree, not an extracted value; the flow's final report and sign-off judge
  slew and capacitance.
- Slack on paths through the macros, power and IR drop are estimates: the
  kit's SRAMs and register files have typical timing views and no power
  model ([doc/integration.rst](doc/integration.rst), Estimates).
- Release 1.2 was never signed off as a release: its run of `cps_eco` on
  commit 0e41c39 was not made.

## Releases

Each release is one commit; its release runs and figures are in
[runs/11_releases.rst](runs/11_releases.rst).

| Release | Commit | Levels | Release runs |
|---|---|---|---|
| 1.0 | 63a154e | `cps` (L6), `cps_eco` | R1F and R1E, SIGNOFF PASS |
| 1.1 | 6fafba7 | adds `cps_fast`, the faster grade | R2L, R2E and R2F, SIGNOFF PASS |
| 1.2 | 0e41c39 | `cps_fast` with spares, adds `cps_meco` | R3L, R3F and R3M, SIGNOFF PASS; the run of `cps_eco` was not made |

Release 1.1's faster grade without spares is rebuilt and compared with its
views in `views/cps_fast_1.1` by `make fast11-check` (`make
signoff-fast11`), which runs at commit 0e41c39 only, the last whose RTL
built it; the target stays in the tree and no level or CI runs it.

## Documents

- [Design plan](doc/plan.rst): units, pipeline, memories, floorplan, clocking,
  sizes and margins
- [Interface specification](doc/interface.rst): ports, formats, registers,
  reset and the outcome where requests meet
- [Design review](doc/design_review.rst): the faults found in the plan, their
  fixes and the runs that cover them
- [Integration notes](doc/integration.rst)
- [Runs](runs/): the table of runs and a record of each run that decided
  something; the spares and the metal-only change in
  [runs/09_metal_only_change.rst](runs/09_metal_only_change.rst)
- [Hand-off views](views/README.rst) of every database, and the faster
  grade's base record
- [Tools](tools/README.rst): the tool of each step and its version

## Use

The test command, which CI runs on a clean checkout:

    make check

It runs the sign-off command's checks of the lock, design.json, the
testbench, coverage and mutants, the lock, design and testbench of the late
change on its patched copy, of the faster grade on its copy and of the
metal-only change on its copy, with `make fast-checks` (the faster grade's constraints differ from release 1.0's
in the clock period alone, and its RTL is the late change's). Then come the
flow through global placement with its checks (constraints of every mode,
equivalence of the placed netlist with the RTL, early sign-off of the placed
design, the floorplan and scan check), the early sign-off of the ECO level
and of the metal-only change on their synthesized netlists, and that of the
faster grade on its own global placement.

Other targets: `make bench` (every testbench run), `make model` (the protocol
and pipeline models, outside CI), `make synth`, `make place`,
`make timing-place`, `make pictures`, and from placement to GDS `make cts`,
`make groute`, `make route`, `make final`, `make gds`, with `make skew` for
the port flops' clock arrival, `make path-groups` for the setup endpoints
by path group, and `make scan-check` and `make reset-check` on a layout
netlist. `make fast-TARGET` runs any of these flow targets on the faster
grade, in `build/fast`. `make eco` builds the ECO database from the final
layout, taking only the changed registers' cones from the patched
synthesis, and `make eco-cone-check` compares its netlist with the frozen
layout's outside the changed registers' fan-in cones.

`make fast-gds FAST_SPARES=0` builds the faster grade without spares, as
release 1.1 had it, in `build/fast11`. `make meco` makes the metal-only change on the
routed faster grade: it stops unless the start's base layers equal
`views/cps_fast/base_layers.txt` (`make base-record` writes that record),
synthesizes the patched RTL onto the spares' masters, maps the changed
registers' cones onto free spares (`build/meco/flow/patch.txt`), and routes
the changed nets again; `make meco-paths` times the changed registers'
paths before and after, `make meco-layers` compares the two GDS files layer
by layer, and `make meco-bench` runs its testbench.

`make signoff` signs off every database: it rebuilds the frozen layout from
the RTL to GDS, the ECO database from it, the faster grade with spares from
the patched RTL and the metal-only change on it, and for each runs the project's own checks (floorplan and
outline, SLVT share, port-flop skew, scan shift, reset; for the ECO its
macros and pins against the frozen layout; for the faster grade its signal
pins and M8 and M9 supply straps against the frozen layout, and with spares
the spare plan; for the metal-only change its base against the record and
its netlist changes against the changed registers' cones), writes its
hand-off views and runs the whole sign-off: `make signoff-eco`,
`make signoff-frozen`, `make signoff-fast` and `make signoff-meco`, each
with a summary in `build/signoff/`. `SIGNOFF_LEVELS` selects the levels (default `eco frozen fast
meco`), and `SIGNOFF_FLAGS=--release` or `--record` is passed to each run.
A level takes one to two and a half hours with `SIGNOFF_JOBS=8`, as the
machine's speed allows.
`make handoff` writes the hand-off views of the four databases to
`build/flow/handoff`, `build/flow/handoff_eco`, `build/fast/handoff` and
`build/fast/handoff_meco`:
GDS, LEF abstract, Liberty timing models at the slow and fast corners,
netlist, SPEF, SDC of both modes and the pin order file, the same for all.
`make views` copies the LEF, Liberty, SDC and pin files to `views/`, where
they are committed, and each level's sign-off rebuilds its views and
compares them with those copies.
`CREDIT_BANKS=2|4|8` selects the number of credit banks (default 4).

## What it needs

- `signoff`, the sign-off command, on the path. Only its verdict SIGNOFF PASS
  signs the design off.
- OpenROAD-flow-scripts in `$FLOW_HOME` (default /opt/orfs/flow) with the
  ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which lists their versions and the
  step each one runs.
- For `make model`, the Debian package rumur and gcc.
- For `make meco`, the SMT solver z3 (Debian package z3), which proves the
  metal-only patch, and KLayout's Python module for `make meco-layers`.

`build/` holds every result; each stage redoes itself when the content of its
inputs changes.
