# Alliston-CPS

Alliston-CPS is the coherent paste receive switchboard of the server
processor. Cores paste 64-byte lines to a window number on two ingress ports;
the block checks the window's credits, answers accept or reject within six
cycles, stages accepted lines in SRAM and pushes each one as a coherent
full-line write to the tail slot of the window's receive FIFO, through two
push ports behind a 2x2 crossbar. Consumers return credits on two return
ports, and configuration arrives as in-band packets on ingress 0. The block is
one flat level in ASAP7 at 1.125 GHz (888 ps), with 16 SRAM macros.

![Routed layout of the ECO database, its 16 macros by function over the standard-cell density](doc/layout_eco.png)

*The ECO database, the one to integrate, drawn without its routing from its
routed DEF by `scripts/pictures.py` (`make pictures
PICTURES_DEF=build/flow/eco_export/6_final.def`); layout L6 of the frozen
RTL, from which it was made, is in [doc/layout.png](doc/layout.png).*

## Release 1.0

Release 1.0 is built from commit 63a154e. The figures below come from
release run R1, except where the notes under the table say otherwise: one
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8` on a clean clone of
that commit with an empty build folder. It rebuilt both
databases from the RTL and ended SIGNOFF PASS for both: run R1E for the ECO
database (`cps_eco`) and run R1F for layout L6 (`cps`), each with its own
checks passed ([runs/signoff_excerpt.rst](runs/signoff_excerpt.rst),
[runs/07_eco_late_change.rst](runs/07_eco_late_change.rst)). The hand-off
views of both databases were built by `make handoff` on the same commit. CI
passed on commit 63a154e in 951 s.

## Targets and results

The RTL is frozen at commit 48920bf; from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outline was fixed from the frozen netlist in commit 3e97a1d. Layout L6 is
built from the frozen RTL with the scan chains stitched in clock-tree leaf
order (commit 7db76cf). The ECO database is L6 with the late change (returns
to disabled windows dropped and counted), made by `make eco` on the routed
L6. Flow figures are from the flow's final reports of the same run. Slack on
paths through the SRAMs and register files is an estimate, because the kit
gives them typical timing views only; power and IR drop are estimates too,
with the macros' power taken from the specification.

| Target | Limit | L6, frozen RTL (run R1F) | ECO database (run R1E) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, own checks pass | SIGNOFF PASS (29 passed, 5 N/A); own checks all pass | SIGNOFF PASS (30 passed, 4 N/A); own checks all pass |
| Throughput | 1 line per cycle (100%) | 100.0% | 100.0% |
| Response | within 6 cycles | exactly cycle 5 when uncontended, asserted in every bench run | the same |
| Credits never negative, return usable next cycle | | asserted in every bench run | the same |
| Returns to disabled windows | dropped and counted (the late change) | applied, as the frozen specification states | dropped and counted; bench run `drops`, 15 of 15 bench items |
| Size | about 48,000 instances | 79,636 cells at synthesis; 96,705 standard cells placed, 7,307 of them hold buffers | 80,284 cells at synthesis; 99,046 placed (2,527 added, 249 removed), 7,900 hold buffers |
| Setup, SS, func | 0 ps | +42.5 ps in the flow; +44.6 ps in sign-off | +8.4 ps in the flow; +19.0 ps in sign-off |
| Hold, FF | 0 ps | +6.3 ps in the flow; +5.4 ps in sign-off | +10.4 ps in the flow; +10.0 ps in sign-off |
| Sign-off slack, func and shift, SS/TT/FF | 0 ps | passed, 36 of 36 items | passed, 36 of 36 items |
| Constraints and clocks | every endpoint timed, every exception with a reason | passed; 90,114 endpoints timed, 2 exceptions, none excepting an endpoint | passed; 90,402 endpoints timed, 2 exceptions, none excepting an endpoint |
| Port flops against the mean clock arrival | 5% (44 ps) | 10.8 ps in sign-off; own check passes | 12.5 ps in sign-off; own check passes |
| SLVT share | at most 32% | 1.2% of cells | 1.9% of cells |
| Outline | 2:1, 53%, fixed at RTL freeze | die 327.78 x 163.89 um (53,719.9 um2), core filled to 53.0% by the frozen netlist | the same outline; sign-off's frozen check and the own check find every macro and pin in place |
| Pins | the stop's order, south edge | 1,468 pins south and 35 north in order | the same 1,505 pins; pin order file identical |
| Static IR drop | 3% per rail | VDD 1.76%, VSS 1.49% | VDD 1.76%, VSS 1.49% |
| DRC, LVS | no error beyond a stock block's | DRC passed on the 113 of 561 windows that the command draws; LVS passed | the same |
| Routing | no violation | 0 violations, opens or shorts | 0 violations, opens or shorts |
| Power | | 143.3 mW on the workload, TT | 143.2 mW on the workload, TT |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | 100% lines (773 of 773), 99.0% branches (299 of 302) |
| Mutants | 85% of all, 70% in control | 90% (27 of 30) and 100% (20 of 20) | 90% (27 of 30) and 100% (20 of 20) |
| ECO goals | at most 10 start cells moved, 2,900 added, 950 removed, 8,000 nets rerouted | | 1 moved, 2,527 added, 249 removed, 5,525 nets rerouted; goals 6 of 6 |

The hold buffer counts are from the flow logs of layout L6 and of the ECO
(runs L6 and E1, [runs/06_hold_buffers.rst](runs/06_hold_buffers.rst) and
[runs/07_eco_late_change.rst](runs/07_eco_late_change.rst)); the cell count
of L6 is broken down in [runs/00_cell_count.rst](runs/00_cell_count.rst).
The before-and-after table of the two runs, by mode and corner, is in
[runs/signoff_compare.rst](runs/signoff_compare.rst).

## Status

Both databases are **signed off** in release run R1 on commit 63a154e, with
an empty `signoff/pending`:

- The ECO database, which follows the current specification and is the one
  to integrate: SIGNOFF PASS for `cps_eco` (30 checks passed; not
  applicable: antenna, rebuilt, levels, faults). Its netlist is proved equal
  to the resynthesized patched RTL, and its outline, pins, pin order and
  macros are those of L6. Its own checks passed: floorplan and scan, SLVT
  share, port-flop skew, scan shift through the 16 chains, four-state reset,
  and its macros and pins against L6.
- Layout L6, the frozen design: SIGNOFF PASS for `cps` (29 checks passed;
  not applicable: frozen, antenna, rebuilt, levels, faults), with the same
  figures as its earlier runs S6 and S7, and every own check passed.

Open:

- DRC has been judged only on the 113 of 561 windows that the command draws,
  in each database.
- The cell count is well above the plan's 48,000 instances (79,636 cells at
  synthesis, 80,284 with the late change); no unit or macro was cut.
- The bench's reference model has no drain of held returns before a context
  write. When a drain runs before a packet that disables a window and raises
  its FIFO size, with the count and the held returns above the old size,
  the RTL clamps at the old size, as the specification allows, and the model
  would not (in a worked example it predicts 75 where the RTL gives 69). The
  run `drops` sends no such packet, and it checks the fold boundary between
  cycles r - 6 and r - 5 of a disable only through totals
  ([runs/07_eco_late_change.rst](runs/07_eco_late_change.rst), Weaknesses of
  the bench for the late change).
- Slack on paths through the macros, power and IR drop are estimates: the
  kit's SRAMs and register files have typical timing views and no power
  model ([doc/integration.rst](doc/integration.rst), Estimates).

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
change on its patched copy, then the flow through global placement with its
checks: constraints of every mode, equivalence of the placed netlist with the
RTL, early sign-off of the placed design, and the floorplan and scan check.

Other targets: `make bench` (every testbench run), `make model` (the protocol
and pipeline models, outside CI), `make synth`, `make place`,
`make timing-place`, `make pictures`, and from placement to GDS `make cts`,
`make groute`, `make route`, `make final`, `make gds`, with `make skew` for
the port flops' clock arrival and `make scan-check` and `make reset-check`
on a layout netlist. `make signoff` signs off both databases: it rebuilds
the frozen layout from the RTL to GDS and the ECO database from it, and for
each runs the project's own checks (floorplan and outline, SLVT share,
port-flop skew, scan shift, reset; for the ECO also its macros and pins
against the frozen layout) and the whole sign-off run, the ECO first
(`make signoff-eco`, summary in `build/signoff/summary_eco.rst`), then the
frozen design (`make signoff-frozen`, summary in `build/signoff/summary.rst`);
each took about 80 minutes in release run R1. `SIGNOFF_FLAGS=--release` or
`--record` are passed to both runs. `make handoff` writes the hand-off views
of both databases, the frozen layout's to `build/flow/handoff` and the ECO's
to `build/flow/handoff_eco`: GDS, LEF abstract, Liberty timing models at the
slow and fast corners, netlist, SPEF, SDC of both modes and the pin order
file, identical for both. `make views` copies the LEF, Liberty, SDC and pin
files of both to `views/`, where they are committed, and each level's
sign-off rebuilds its views and compares them with those copies. `make eco`
builds the ECO database from the final layout.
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
