# Alliston-CPS

Alliston-CPS is the coherent paste receive switchboard of the server
processor. Cores paste 64-byte lines to a window number on two ingress ports;
the block checks the window's credits, answers accept or reject within six
cycles, stages accepted lines in SRAM and pushes each one as a coherent
full-line write to the tail slot of the window's receive FIFO, through two
push ports behind a 2x2 crossbar. Consumers return credits on two return
ports, and configuration arrives as in-band packets on ingress 0. The block is
one flat level in ASAP7 at 1.125 GHz (888 ps), with 16 SRAM macros.

![Routed layout of commit c534b52](doc/layout.png)

## Targets and results

Figures name the commit of the RTL they were measured on. The routed layout
and the whole sign-off run are of commit c534b52, an earlier RTL than the
current one; the current RTL has been taken through placement only. The
block is **not signed off**: `signoff/pending` lists what is open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 line per cycle (100%) | 100.0% | bench run `workload`, sign-off bench check, commit c4065bf |
| Response | within 6 cycles | exactly cycle 5 when uncontended, asserted in every run | bench, commit c4065bf |
| Credits never negative, return usable next cycle | | asserted in every run | bench, commit c4065bf |
| Size | about 48,000 instances | 79,652 cells at synthesis, 87,824 after placement (4 credit banks, 16 macros) | `make synth`, `make timing-place`, commit 7c139be; see runs/00_cell_count.rst |
| Setup at placement, SS, func | WNS no worse than -44 ps | WNS -14.6 ps, TNS -39.0 ps | `make timing-place`, commit 7c139be |
| Setup after routing, SS, func | 0 ps | +50.2 ps (layout L3), +17.6 ps (L4) in the flow; +33.2 ps in sign-off on L4 | runs/03_route.rst, runs/04_signoff.rst, commit c534b52 |
| Hold after routing, FF | 0 ps | +7.3 ps (L3), +7.9 ps (L4) in the flow; +6.4 ps in sign-off on L4 | runs/03_route.rst, runs/04_signoff.rst, commit c534b52 |
| Sign-off slack, func and shift, SS/TT/FF | 0 ps | passed, 36 of 36 items, on L2 and on L4 | runs/04_signoff.rst |
| Port flops against the mean clock arrival | 5% (44 ps) | worst 10.7 ps (L4) | `make skew`, commit c534b52 |
| SLVT share | at most 32% | 8.2% of cells after placement | commit 7c139be |
| Outline | 2:1, 53% | trial, from the netlist at each floorplan: 326.70 x 164.43 um die for commit 7c139be | not frozen |
| Pins | the stop's order, south edge | checked by `make fpcheck` | CI |
| Static IR drop | 3% per rail | 3.48% on VDD at 156 mW in sign-off's analysis of layout L4; VSS not reported; 8.0% and 7.5% in the flow's own analysis | runs/04_signoff.rst, open |
| DRC, LVS | no error beyond a stock block's | LVS passed on L2; DRC failed on L2 at the grid's via stacks; on L4 its first ten windows held none of those markers, the rest unchecked | runs/04_signoff.rst, open |
| Routing | no violation | 0 router violations; sign-off routing check passed on L4 | runs/03_route.rst, runs/04_signoff.rst |
| Power | | 156 mW on the workload, layout L4 | sign-off power check |
| Coverage | 90% lines and branches | passed | sign-off coverage check, commit c4065bf |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 18 of 20 caught | sign-off mutants check, commit c4065bf |

## Status

Closed: the function at the ports (every bench run passes and the line rate
is 100%), coverage and mutants, the three protocol and pipeline model checks,
placement timing of the current RTL at the slow corner, the pin order, 16 scan
chains of equal length, flushed by `make scan-check`, and the four-state
reset check, `make reset-check`, both on the placed netlist of commit
c534b52.

Open, and listed in `signoff/pending` where sign-off sees them:

- The routed layout and the whole sign-off run are of commit c534b52; the RTL
  has changed since (free slots and slot order in the staging), so the
  netlist checks against the current RTL fail on that layout until it is
  routed again.
- Static IR drop on VDD is 3.48% in sign-off's analysis of layout L4,
  against 3%.
- DRC at the grid's via stacks was fixed in layout L4 but checked only on its
  first ten windows, and no whole sign-off run has reached its verdict: the
  run on L2 was stopped at 86 minutes with the machine's memory nearly full.
- The clocks, sdc, constrained and exceptions checks have run only early, on
  the placed design.
- RTL freeze, the fixed outline, and the late change on returns to disabled
  windows are still to come.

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
testbench and mutants, then the flow through global placement with its
checks: constraints of every mode, equivalence of the placed netlist with the
RTL, early sign-off of the placed design, and the floorplan and scan check.

Other targets: `make bench` (every testbench run), `make model` (the protocol
and pipeline models, outside CI), `make synth`, `make place`,
`make timing-place`, `make picture`, and from placement to GDS `make cts`,
`make groute`, `make route`, `make final`, `make gds`, with `make skew` for
the port flops' clock arrival and `make scan-check` and `make reset-check`
on a layout netlist. `CREDIT_BANKS=2|4|8` selects the number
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
