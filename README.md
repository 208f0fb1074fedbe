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
are of layout L5, built from the frozen RTL by `make signoff` on commit
1bc4106, and of sign-off runs S4 and S5 on it (runs/05_signoff_frozen.rst). Slack
on paths through the SRAMs and register files is an estimate, because the
kit gives them typical timing views only; power and IR drop are estimates
too, with the macros' power taken from the specification. The
block is **not signed off**: `signoff/pending` lists what is open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 line per cycle (100%) | 100.0% | sign-off bench check, runs S4 and S5 |
| Response | within 6 cycles | exactly cycle 5 when uncontended, asserted in every run | bench, runs S4 and S5 |
| Credits never negative, return usable next cycle | | asserted in every run | bench, runs S4 and S5 |
| Size | about 48,000 instances | 79,652 cells at synthesis; 108,277 standard cells in L5, of them 18,206 hold buffers | `make synth`, L5; see runs/00_cell_count.rst |
| Setup, SS, func | 0 ps | +48.6 ps in the flow after routing; +56.6 ps in sign-off | L5, runs S4 and S5 |
| Hold, FF | 0 ps | +9.3 ps in the flow; +4.1 ps in sign-off, func and shift | L5, runs S4 and S5 |
| Sign-off slack, func and shift, SS/TT/FF | 0 ps | passed, 36 of 36 items | runs S4 and S5 |
| Constraints and clocks | every endpoint timed, every exception with a reason | clocks, sdc, constrained and exceptions passed, 90,114 endpoints timed | run S5 |
| Port flops against the mean clock arrival | 5% (44 ps) | worst 14.9 ps | `make skew` in `make signoff`, L5 |
| SLVT share | at most 32% | 0.6% of cells in L5 (10.2% after placement) | own check `slvt`, L5 |
| Outline | 2:1, 53%, fixed at RTL freeze | die 327.78 x 163.89 um (53,719.9 um2), core filled to 53.0% by the frozen netlist | own check `fpcheck`, L5 |
| Pins | the stop's order, south edge | 1,468 pins south and 35 north in order | own check `fpcheck`, L5 |
| Static IR drop | 3% per rail | VDD 1.76%, VSS 1.49% at 143.6 mW | runs S4 and S5 |
| DRC, LVS | no error beyond a stock block's | DRC passed on the 113 of 561 windows that the command draws; LVS passed | runs S4 and S5 |
| Routing | no violation | 0 violations, opens or shorts | runs S4 and S5 |
| Power | | 143.6 mW on the workload, TT | runs S4 and S5 |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | runs S4 and S5 |
| Mutants | 85% of all, 70% in control | 90% (27 of 30) and 100% (20 of 20) | run S5 (86.7% and 90% in run S4, before the new tests) |

## Status

Closed on L5: the function at the ports, coverage and mutants, slack in
both modes at SS, TT and FF, electrical limits, IR drop on both rails,
routing, LVS and the sampled DRC, equivalence of the final netlist, the
floorplan and outline, the pin order, 16 scan chains flushed by
`make scan-check`, and the four-state reset check, `make reset-check`.

Whole sign-off run S5 on L5 (`make signoff` on commit db84a78) passed 28
checks and failed one: the record of the main figures, `runs/signoff.csv`,
lacks the three figures of the timing audits, because the run that wrote it
left the audits out. That item stands in `signoff/pending`. The own checks
all passed in the same run.

Open:

- The audits' figures in `runs/signoff.csv` (a run of about 95 minutes
  with `--record` on the audits), then a whole run without a pending row.
- DRC has been judged only on the 113 of 561 windows that the command draws.
- About 18,000 hold buffers (17% of the cells), 13,427 of them on scan
  inputs, and a cell count well above the plan's 48,000 instances.
- The late change on returns to disabled windows is still to come.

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
testbench, coverage and mutants, then the flow through global placement with its
checks: constraints of every mode, equivalence of the placed netlist with the
RTL, early sign-off of the placed design, and the floorplan and scan check.

Other targets: `make bench` (every testbench run), `make model` (the protocol
and pipeline models, outside CI), `make synth`, `make place`,
`make timing-place`, `make picture`, and from placement to GDS `make cts`,
`make groute`, `make route`, `make final`, `make gds`, with `make skew` for
the port flops' clock arrival and `make scan-check` and `make reset-check`
on a layout netlist. `make signoff` rebuilds the layout from the RTL to GDS,
runs the project's own checks (floorplan and outline, SLVT share, port-flop
skew, scan shift, reset) and the whole sign-off run, and writes a summary to
`build/signoff/summary.rst`; it takes about two hours. `make handoff` writes the hand-off views of the
final layout to `build/flow/handoff`: GDS, LEF abstract, Liberty timing
models at the slow and fast corners, netlist, SPEF, the functional SDC and
the pin order file. `CREDIT_BANKS=2|4|8` selects the number
of credit banks (default 4).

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
