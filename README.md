# Alliston-CPS

Alliston-CPS is the coherent paste receive switchboard of the server
processor. Cores paste 64-byte lines to a window number on two ingress ports;
the block checks the window's credits, answers accept or reject within six
cycles, stages accepted lines in SRAM and pushes each one as a coherent
full-line write to the tail slot of the window's receive FIFO, through two
push ports behind a 2x2 crossbar. Consumers return credits on two return
ports, and configuration arrives as in-band packets on ingress 0. The block is
one flat level in ASAP7 at 1.125 GHz (888 ps), with 16 SRAM macros.

![Routed layout L6 of the frozen RTL (commit 48920bf), its 16 macros by function over the standard-cell density](doc/layout.png)

*Layout L6, drawn without its routing from the routed DEF by `scripts/pictures.py` (`make pictures`).*

## Targets and results

The RTL is frozen at commit 48920bf; from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outline was fixed from the frozen netlist in commit 3e97a1d. Figures below
are of layout L6, built from the frozen RTL with the scan chains stitched
in clock-tree leaf order (commit 7db76cf), and of sign-off runs S6 and S7 on
it: S6 recorded the figures (`make signoff SIGNOFF_FLAGS=--record` on a
clean clone of commit d985d94), and S7, `make signoff` on a clean clone of
commit e0d4c91, gave the same figures and the verdict
(runs/06_hold_buffers.rst, runs/signoff_excerpt.rst). Slack on paths through the SRAMs and register
files is an estimate, because the kit gives them typical timing views only;
power and IR drop are estimates too, with the macros' power taken from the
specification.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, own checks pass | SIGNOFF PASS (29 passed, 5 N/A); own checks all pass | run S7 |
| Throughput | 1 line per cycle (100%) | 100.0% | sign-off bench check, runs S6 and S7 |
| Response | within 6 cycles | exactly cycle 5 when uncontended, asserted in every run | bench, runs S6 and S7 |
| Credits never negative, return usable next cycle | | asserted in every run | bench, runs S6 and S7 |
| Size | about 48,000 instances | 79,636 cells at synthesis; 96,705 standard cells in L6, of them 7,307 hold buffers | run S6; runs/00_cell_count.rst |
| Setup, SS, func | 0 ps | +42.5 ps in the flow after routing; +44.6 ps in sign-off | L6, run S6 |
| Hold, FF | 0 ps | +6.3 ps in the flow; +5.4 ps in sign-off, func and shift | L6, run S6 |
| Sign-off slack, func and shift, SS/TT/FF | 0 ps | passed, 36 of 36 items | run S6 |
| Constraints and clocks | every endpoint timed, every exception with a reason | clocks, sdc, constrained and exceptions passed, 90,114 endpoints timed | run S6 |
| Port flops against the mean clock arrival | 5% (44 ps) | worst 11.1 ps (own check); 10.8 ps in sign-off | L6, run S6 |
| SLVT share | at most 32% | 1.2% of cells | own check `slvt`, run S6 |
| Outline | 2:1, 53%, fixed at RTL freeze | die 327.78 x 163.89 um (53,719.9 um2), core filled to 53.0% by the frozen netlist | own check `fpcheck`, run S6 |
| Pins | the stop's order, south edge | 1,468 pins south and 35 north in order | own check `fpcheck`, run S6 |
| Static IR drop | 3% per rail | VDD 1.76%, VSS 1.49% at 143.3 mW | run S6 |
| DRC, LVS | no error beyond a stock block's | DRC passed on the 113 of 561 windows that the command draws; LVS passed | run S6 |
| Routing | no violation | 0 violations, opens or shorts | run S6 |
| Power | | 143.3 mW on the workload, TT | run S6 |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | run S6 |
| Mutants | 85% of all, 70% in control | 90% (27 of 30) and 100% (20 of 20) | run S6 |

## Status

The frozen design is **signed off**: run S7, one `make signoff` from a
clean checkout of commit e0d4c91 without `--record`, ended SIGNOFF PASS for
`cps` (29 checks passed, 5 not applicable: frozen, antenna, rebuilt, levels,
faults) with an empty `signoff/pending`, and every own check passed
(floorplan and outline, SLVT share, port-flop skew, scan shift through the
16 chains, four-state reset). Layout L6 of that commit is the frozen
database that the late change starts from.

The late change (returns to disabled windows dropped and counted) is built
as an ECO on L6 by `make eco`: the patched RTL and bench are patches in
`eco/`, the change adds 2,527 cells with every start cell locked (one
resized cell moved), and outline, pins and macros are those of L6. Its
netlist passes the sign-off equivalence check against the patched RTL, its
layout passes the frozen check, the project's own checks
(`make own-checks-eco`: floorplan and scan, SLVT, port skew, scan shift,
reset, macros and pins against L6) and its flow timing after repair is
+8.3 ps setup and +10.4 ps hold. Its whole sign-off (`make signoff-eco`) has
not been run yet, so the ECO database is **not signed off**.

Open:

- The whole sign-off of the ECO database (its coverage and mutants passed
  in a run of their own, with the new run `drops`: 100% lines, 99.0%
  branches, mutants 90% and 100%), its hand-off views in a release, and
  release 1.0.
- Two points of the late change's specification: whether a disabling
  packet that also changes the FIFO size clamps held returns at the old or
  the new size, and in which cycles it folds held returns in.
- DRC has been judged only on the 113 of 561 windows that the command draws.
- The cell count is well above the plan's 48,000 instances (79,636 at
  synthesis); no unit or macro was cut.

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
each takes about two and a half hours. `SIGNOFF_FLAGS=--release` or
`--record` are passed to both runs. `make handoff` writes the hand-off views
of both databases, the frozen layout's to `build/flow/handoff` and the ECO's
to `build/flow/handoff_eco`: GDS, LEF abstract, Liberty timing models at the
slow and fast corners, netlist, SPEF, SDC of both modes and the pin order
file, identical for both. `make eco` builds the ECO database from the final
layout.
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
