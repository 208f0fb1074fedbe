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

*The ECO database, the one to integrate, drawn without its routing from its
routed DEF by `scripts/pictures.py` (`make pictures
PICTURES_DEF=build/flow/eco_export/6_final.def`); layout L6 of the frozen
RTL, from which it was made, is in [doc/layout.png](doc/layout.png), and
the faster grade in [doc/layout_fast.png](doc/layout_fast.png).*

## Release 1.1

Release 1.1 adds the faster grade, `cps_fast`: the current function (the
frozen RTL with the late change) at 1.25 GHz as a drop-in replacement for
layout L6, with L6's die, outline, signal pins, pin order file and M8 and M9
supply straps. It is a new layout from the late change's patched sources by
the frozen flow with the faster clock; no RTL, floorplan or clock-tree change
was needed ([runs/08_faster_grade.rst](runs/08_faster_grade.rst)). Release
1.1 also delivers the small hand-off views of every database in `views/`,
which each sign-off run compares with a fresh build, gives every own check
of `make signoff` a planted fault that a release run must see caught, and
signs off all three levels with one `make signoff`.

Release 1.1 is built from commit 6fafba7. Its release run is one clean
checkout of that commit per level,
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=LEVEL SIGNOFF_JOBS=8`,
with only records landing in between:

| Level | Release run | Verdict |
|---|---|---|
| `cps_fast`, the faster grade | R2F, 3,920 s | SIGNOFF PASS, 32 checks passed (7 of 7 planted faults caught, 16 of 16 recorded figures within 2%); own checks all pass |
| `cps_eco`, the ECO database | R2E, 3,709 s | SIGNOFF PASS, 32 checks passed (7 of 7 planted faults caught, 6 of 6 delivered views rebuilt, 16 of 16 recorded figures within 2%); own checks all pass; the figures of release run R1E again |
| `cps`, layout L6 | R2L, 3,736 s | SIGNOFF PASS, 31 checks passed (5 of 5 planted faults caught, 6 of 6 delivered views rebuilt, 16 of 16 recorded figures within 2%); own checks all pass; the figures of release run R1F again |

Each level ended SIGNOFF PASS with its own checks passing. The 1.0
levels gave the figures of release run R1 of release 1.0 (commit 63a154e)
again, so the table below names both runs. CI passed on commit 6fafba7 in
602 s.

## Targets and results

The RTL is frozen at commit 48920bf; from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outline was fixed from the frozen netlist in commit 3e97a1d. Layout L6 is
built from the frozen RTL with the scan chains stitched in clock-tree leaf
order (commit 7db76cf). The ECO database is L6 with the late change (returns
to disabled windows dropped and counted), made by `make eco` on the routed
L6. The faster grade is built by `make fast-gds` from the same patched RTL
at 800 ps. Flow figures are from the flow's final reports of the same run.
Slack on paths through the SRAMs and register files is an estimate, because
the kit gives them typical timing views only; power and IR drop are
estimates too, with the macros' power taken from the specification (scaled
by 888/800 for the faster grade).

| Target | Limit | L6, frozen RTL, 888 ps (runs R1F and R2L) | ECO database, 888 ps (runs R1E and R2E) | Faster grade, 800 ps (runs S11 and R2F) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, own checks pass | SIGNOFF PASS in release run R2L (31 passed, 3 N/A, 5 planted faults caught); own checks all pass | SIGNOFF PASS in release run R2E (32 passed, 2 N/A, 7 planted faults caught); own checks all pass | SIGNOFF PASS in release run R2F (32 passed, 2 N/A, 7 planted faults caught); own checks all pass |
| Throughput | 1 line per cycle (100%) | 100.0% | 100.0% | 100.0% |
| Response | within 6 cycles | exactly cycle 5 when uncontended, asserted in every bench run | the same | the same RTL as the ECO database |
| Credits never negative, return usable next cycle | | asserted in every bench run | the same | the same |
| Returns to disabled windows | dropped and counted (the late change) | applied, as the frozen specification states | dropped and counted; bench run `drops`, 15 of 15 bench items | the same, 15 of 15 bench items |
| Size | about 48,000 instances | 79,636 cells at synthesis; 96,705 standard cells placed, 7,307 of them hold buffers | 80,284 cells at synthesis; 99,046 placed (2,527 added, 249 removed), 7,900 hold buffers | 82,049 cells at synthesis; 100,961 placed, 7,668 hold buffers |
| Setup, SS, func | 0 ps | +42.5 ps in the flow; +44.6 ps in sign-off | +8.4 ps in the flow; +19.0 ps in sign-off | +29.0 ps in the flow; +23.0 ps in sign-off |
| Hold, FF | 0 ps | +6.3 ps in the flow; +5.4 ps in sign-off | +10.4 ps in the flow; +10.0 ps in sign-off | +5.1 ps in the flow; +3.0 ps in sign-off |
| Sign-off slack, func and shift, SS/TT/FF | 0 ps | passed, 36 of 36 items | passed, 36 of 36 items | passed, 36 of 36 items |
| Constraints and clocks | every endpoint timed, every exception with a reason | passed; 90,114 endpoints timed, 2 exceptions, none excepting an endpoint | passed; 90,402 endpoints timed, 2 exceptions, none excepting an endpoint | passed; 90,402 endpoints timed, 2 exceptions, none excepting an endpoint |
| Port flops against the mean clock arrival | 5% of the period | 10.8 ps of 44 ps in sign-off; own check passes | 12.5 ps of 44 ps; own check passes | 16.1 ps of 40 ps; own check passes |
| SLVT share | at most 32% | 1.2% of cells | 1.9% of cells | 7.9% of cells |
| Outline | 2:1, 53%, fixed at RTL freeze | die 327.78 x 163.89 um (53,719.9 um2), core filled to 53.0% by the frozen netlist | the same outline; sign-off's frozen check and the own check find every macro and pin in place | the same outline, pins and pin order in sign-off's frozen check; the own check finds every signal pin and the M8 and M9 supply straps as in L6 |
| Pins | the stop's order, south edge | 1,468 pins south and 35 north in order | the same 1,505 pins; pin order file identical | the same |
| Static IR drop | 3% per rail | VDD 1.76%, VSS 1.49% | VDD 1.76%, VSS 1.49% | VDD 1.95%, VSS 1.66% |
| DRC, LVS | no error beyond a stock block's | DRC passed on the 113 of 561 windows that the command draws; LVS passed | the same | the same |
| Routing | no violation | 0 violations, opens or shorts | 0 violations, opens or shorts | 0 violations, opens or shorts |
| Power | | 143.3 mW on the workload, TT | 143.2 mW on the workload, TT | 157.9 mW on the workload, TT |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | 100% lines (773 of 773), 99.0% branches (299 of 302) | the same sources, 100% lines and 99.0% branches |
| Mutants | 85% of all, 70% in control | 90% (27 of 30) and 100% (20 of 20) | 90% (27 of 30) and 100% (20 of 20) | 90% and 100% |
| Delivered views | equal to a fresh build | `views/cps`, `rebuilt` 6 of 6 items | `views/cps_eco`, `rebuilt` 6 of 6 items | `views/cps_fast`, `rebuilt` 6 of 6 items |
| ECO goals | at most 10 start cells moved, 2,900 added, 950 removed, 8,000 nets rerouted | | 1 moved, 2,527 added, 249 removed, 5,525 nets rerouted; goals 6 of 6 | |

The hold buffer counts are from the final netlists of L6, the ECO and the
faster grade (runs L6, E1 and F1, [runs/06_hold_buffers.rst](runs/06_hold_buffers.rst),
[runs/07_eco_late_change.rst](runs/07_eco_late_change.rst) and
[runs/08_faster_grade.rst](runs/08_faster_grade.rst)); the cell count
of L6 is broken down in [runs/00_cell_count.rst](runs/00_cell_count.rst).
The before-and-after table of L6 and the ECO, by mode and corner, is in
[runs/signoff_compare.rst](runs/signoff_compare.rst), and that of L6 and
the faster grade in the faster grade's run record.

## Status

Every database is **signed off** in the release runs of release 1.1 on
commit 6fafba7, with an empty `signoff/pending`:

- The faster grade is **signed off** in release run R2F on commit 6fafba7
  (SIGNOFF PASS for `cps_fast`, 32 checks passed; not applicable: antenna,
  levels), with its own checks passing: floorplan and scan, SLVT share,
  port-flop skew, scan shift through the 16 chains, four-state reset, and
  its signal pins and supply straps against L6. Its seven planted faults
  were caught, and its figures are those of record run S11.
- The ECO database is **signed off** again in release run R2E on commit
  6fafba7 (SIGNOFF PASS for `cps_eco`, 32 checks passed; not applicable:
  antenna, levels), with the figures of release 1.0, its delivered views
  rebuilt and its seven planted faults caught; every own check passes.
- Layout L6 is **signed off** again in release run R2L on commit 6fafba7
  (SIGNOFF PASS for `cps`, 31 checks passed; not applicable: frozen,
  antenna, levels), with the figures of release 1.0, its delivered views
  rebuilt and its five planted faults caught; every own check passes.

Closed in release 1.1: the hand-off views are delivered and rebuilt at
every level, each own check has a planted fault, and the hold buffers of L6
at functional D pins are traced ([runs/06_hold_buffers.rst](runs/06_hold_buffers.rst),
Hold buffers at functional D pins): 1,408 sit on register paths whose
capture clock arrives later, 1,651 on ingress and credit input paths, and
none on a short path or behind a macro; the 647 more than in L5 are extra
buffers from the repair after global route on the same paths.

Open:

- The ECO reached into frozen logic that the late change does not touch.
  Its netlist update rebuilt, among others, ingress 1's check-bit decode,
  putting three inverters and an XNOR (`eco22861`, `eco22862`, `eco23744`,
  `eco23745`) on the path from `u_ingress1.data_q[62]` to
  `u_ingress1.beat_check[0]`, and the ECO database's worst setup at SS fell
  from +44.6 to +19.0 ps. `make eco-cone-check` compares the two netlists
  and finds 3,311 of 6,287 differences outside the fan-in cones of the
  registers that the change alters. The next ECO must limit the netlist
  update to those cones and pass that check ([eco/README.rst](eco/README.rst),
  Scope of the netlist update); the 1.0 ECO database stays as released.
- Hold repair leaves more buffers than it needs on L6's register paths: 667
  of the 925 paths with a later capture clock would meet the 5 ps margin
  without theirs, and 30 of the buffers sit on setup paths that 800 ps would
  fail in L6's layout. The faster grade, a new layout, met setup with them.
- The faster grade's hold margin is small: +3.0 ps at FF in sign-off, into a
  data macro's write data, whose inputs need 50 ps of hold.
- DRC has been judged only on the 113 of 561 windows that the command draws,
  in each database.
- The cell count is well above the plan's 48,000 instances (79,636 cells at
  synthesis, 80,284 with the late change and 82,049 for the faster grade);
  no unit or macro was cut.
- The bench's reference model has no drain of held returns before a context
  write. When a drain runs before a packet that disables a window and raises
  its FIFO size, with the count and the held returns above the old size,
  the RTL clamps at the old size, as the specification allows, and the model
  would not (in a worked example it predicts 75 where the RTL gives 69). The
  run `drops` sends no such packet, and it checks the fold boundary between
  cycles r - 6 and r - 5 of a disable only through totals
  ([runs/07_eco_late_change.rst](runs/07_eco_late_change.rst), Weaknesses of
  the bench for the late change).
- Three mutants survive the bench in each level's run, 27 of 30 being
  caught: a staging push port's round-robin pointer bit, bank 0's read
  enable and bank 1's pending bit (run S11 lists them). None of them shows
  at the ports within the bench's runs.
- Slack on paths through the macros, power and IR drop are estimates: the
  kit's SRAMs and register files have typical timing views and no power
  model ([doc/integration.rst](doc/integration.rst), Estimates).

## Release 1.0

Release 1.0 is built from commit 63a154e: one
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8` on a clean clone of
that commit with an empty build folder rebuilt L6 and the ECO database from
the RTL and ended SIGNOFF PASS for both, run R1E for the ECO database
(`cps_eco`) and run R1F for layout L6 (`cps`), each with its own checks
passed ([runs/signoff_excerpt.rst](runs/signoff_excerpt.rst),
[runs/07_eco_late_change.rst](runs/07_eco_late_change.rst)). CI passed on
commit 63a154e in 951 s.

## Documents

- [Design plan](doc/plan.rst): units, pipeline, memories, floorplan, clocking,
  sizes and margins
- [Interface specification](doc/interface.rst): ports, formats, registers,
  reset and the outcome where requests meet
- [Design review](doc/design_review.rst): the faults found in the plan, their
  fixes and the runs that cover them
- [Integration notes](doc/integration.rst)
- [Runs](runs/): the table of runs and a record of each run that decided
  something
- [Tools](tools/README.rst): the tool of each step and its version

## Use

The test command, which CI runs on a clean checkout:

    make check

It runs the sign-off command's checks of the lock, design.json, the
testbench, coverage and mutants, the lock, design and testbench of the late
change on its patched copy and of the faster grade on its copy, with
`make fast-checks` (the faster grade's constraints differ from release 1.0's
in the clock period alone, and its RTL is the late change's). Then come the
flow through global placement with its checks (constraints of every mode,
equivalence of the placed netlist with the RTL, early sign-off of the placed
design, the floorplan and scan check), the early sign-off of the ECO level
on its synthesized netlist and that of the faster grade on its own global
placement.

Other targets: `make bench` (every testbench run), `make model` (the protocol
and pipeline models, outside CI), `make synth`, `make place`,
`make timing-place`, `make pictures`, and from placement to GDS `make cts`,
`make groute`, `make route`, `make final`, `make gds`, with `make skew` for
the port flops' clock arrival, `make path-groups` for the setup endpoints
by path group, and `make scan-check` and `make reset-check` on a layout
netlist. `make fast-TARGET` runs any of these flow targets on the faster
grade, in `build/fast`. `make eco` builds the ECO database from the final
layout, and `make eco-cone-check` compares its netlist with L6's outside the
changed registers' fan-in cones.

`make signoff` signs off every database: it rebuilds the frozen layout from
the RTL to GDS, the ECO database from it and the faster grade from the
patched RTL, and for each runs the project's own checks (floorplan and
outline, SLVT share, port-flop skew, scan shift, reset; for the ECO its
macros and pins against the frozen layout; for the faster grade its signal
pins and M8 and M9 supply straps against the frozen layout), writes its
hand-off views and runs the whole sign-off: `make signoff-eco`,
`make signoff-frozen` and `make signoff-fast`, each with a summary in
`build/signoff/`. `SIGNOFF_LEVELS` selects the levels (default
`eco frozen fast`), and `SIGNOFF_FLAGS=--release` or `--record` is passed
to each run. A level takes about 50 to 80 minutes with `SIGNOFF_JOBS=8`.
`make handoff` writes the hand-off views of the three databases to
`build/flow/handoff`, `build/flow/handoff_eco` and `build/fast/handoff`:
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

`build/` holds every result; each stage redoes itself when the content of its
inputs changes.
