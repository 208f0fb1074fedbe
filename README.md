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

## Port faults mended

The RTL of every level is mended for four faults at the ports. Three rules
of the interface specification failed: a staged line could be skipped by
the staging's read schedule and wait without bound, a first beat let in with
no free slot was answered late, and a CONFIG broken by another CONFIG's
first beat stopped port 0 (commit 34c9141). The write queue of that mend
then let a read packet be decided before its own line was written, and the
reply of a read credit or read status packet was lost, which stopped port 0
too; the reply now waits until its line has closed (commit dffeb4b). Bench
runs `line_wait`, `full_break`, `config_break` and `kept_read` check them
and pass at every level, and the four databases are built again from the
RTL of commit dffeb4b by their own scripts
([runs/10_port_faults.rst](runs/10_port_faults.rst)):

| Database | Level | Built by | Flow figures |
|---|---|---|---|
| L8, the frozen RTL, 888 ps | `cps` | `make gds` | setup +34.8 ps, hold +8.9 ps, 108,735 cells; SIGNOFF PASS in record run S19 |
| E3, L8 with the late change, 888 ps | `cps_eco` | `make eco` on L8 | setup +6.4 ps, hold +11.0 ps after routed repair; no start cell moved, 1,755 added; SIGNOFF PASS in record run S20 |
| F5, the faster grade with spares, 800 ps | `cps_fast` | `make fast-gds` | setup +20.3 ps, hold +10.7 ps, 122,765 cells, 4,116 of them spares; SIGNOFF PASS in record run S21 |
| M6, the drop counters cleared on read, 800 ps | `cps_meco` | `make meco` on F5 | 102 spares rewired, 207 nets routed again, base layers unchanged; setup +20.3 ps, hold +10.7 ps, no slew or capacitance miss; SIGNOFF PASS in record run S23 |

All four passed a whole record sign-off, and L8 its release run R4L; the
other three have had no release run yet (see Status below).

## Release 1.2

Release 1.2 is built from commit 0e41c39, with the RTL before the mends
above. It puts 134 clusters of spare cells (3,752 cells) into the faster
grade's base layers and proves them with a first metal-only change. Level
`cps_fast` became the faster grade with spares; release 1.1's faster grade
without them stays buildable (`make fast-gds FAST_SPARES=0`, in
`build/fast11`), and at commit 0e41c39 `make signoff` rebuilt it and
compared its views with those delivered in `views/cps_fast_1.1`
(`make signoff-fast11`, which holds at that commit only). The delivered
base of `cps_fast` is recorded in `views/cps_fast/base_layers.txt`, now
that of F5. The new level `cps_meco`
clears the drop counters on read (interface specification, Cleared on
read) by a metal-only ECO on the routed `cps_fast`: 95 spares rewired, 186
nets routed again, no cell added, removed, moved or resized, and only M2 to
M7 and V1 to V6 changed ([runs/09_metal_only_change.rst](runs/09_metal_only_change.rst)).
The pictures in `doc/` now show the layouts of the mended RTL.

Release 1.2's development sign-off runs, each a whole `signoff run` with 8
jobs, on the layouts that `make fast-gds` and `make meco` build from commit
89ae43f (the records and documents landed after it); the 1.0 levels and
release 1.1's faster grade are as released:

| Figure | `cps`, L6, 888 ps | `cps_eco`, the ECO database, 888 ps | `cps_fast`, faster grade with spares, 800 ps | `cps_meco`, drop counters cleared on read, 800 ps |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, release run R3L on 0e41c39 (31 checks, 5 of 5 planted faults caught) | SIGNOFF PASS, release run R2E on 6fafba7 | SIGNOFF PASS, release run R3F on 0e41c39 (32 checks, 10 of 10 planted faults caught, 16 of 16 recorded figures of record run S13 within 2%) | SIGNOFF PASS, record run M3 (30 checks, 14 figures recorded); run M2 passed its 30 other checks and failed `record` alone, for want of a recorded row; 10 of 10 planted faults caught in run FT2 |
| Own checks | pass (R3L) | pass (R2E) | pass (R3F): floorplan and scan with the spares, SLVT 6.8%, port-flop skew, scan shift, reset, pins and straps against L6 | pass (M2): the checks of `cps_fast` on the change, its base against the record, and no netlist change outside the changed registers' cones |
| Setup WNS, SS, func | +44.6 ps (R3L) | +19.0 ps (R2E) | +19.7 ps (R3F, S13) | +19.7 ps (M2); +56.9 ps into the changed registers in the flow (M1) |
| Hold WNS, FF | +5.4 ps (R3L) | +10.0 ps (R2E) | +11.8 ps (R3F, S13) | +11.7 ps (M2); +46.8 ps into the changed registers in the flow (M1) |
| Power on the workload, TT | 143.3 mW (R3L) | 143.2 mW (R2E) | 159.1 mW (R3F, S13) | 159.1 mW (M2) |
| Static IR drop, VDD and VSS | 1.76%, 1.49% (R3L) | 1.76%, 1.49% (R2E) | 1.95%, 1.65% (R3F, S13) | 1.95%, 1.65% (M2) |
| Port-flop skew | 10.8 ps of 44 ps (R3L) | 12.5 ps of 44 ps (R2E) | 14.8 ps of 40 ps (R3F, S13) | 14.8 ps of 40 ps (M2) |
| Standard cells placed | 96,705 | 99,046 | 106,436, of them 3,752 spares and 9,431 hold buffers (F3) | the same cells, in the same places (base record) |
| Cell area, utilization | 15,666.5 um2, 59.5% | 15,884 um2 | 16,522.1 um2, 61.2% (S13) | the same |
| Coverage, mutants | 100% lines, 99.0% branches; 27 of 30 and 20 of 20 (R3L) | the same (R2E) | 100% lines, 99.0% branches; 27 of 30 and 20 of 20 (R3F, S13) | 100% lines, 99.0% branches; 27 of 30 and 20 of 20 (run C1) |
| Change | | 2,527 cells added, 249 removed, 5,525 nets rerouted | 134 spare clusters added to release 1.1's flow | 95 spares rewired, 0 cells added, removed, moved or resized, 186 nets rerouted; M2 to M7 and V1 to V6 changed (run M1) |
| Delivered views | `views/cps` | `views/cps_eco` | `views/cps_fast`, base record `views/cps_fast/base_layers.txt`; release 1.1's in `views/cps_fast_1.1`, rebuilt equal by `make fast11-check` (R3F) | `views/cps_meco` |

Spare capacity of each unit instance in release 1.2, from the floorplan and
scan check on the layout of run S13 (F4 and F5 have 28 clusters in staging 1, nine
in ingress 1 and seven in push 1; F5 has 32 in staging 0 and 11 in ingress 0): combinational spares within 30 um of the unit's flops
at the tenth percentile and the median, against the plan's 100 and 200 (plan,
Spare cells):

| Unit | Clusters (in the pin band) | Tenth percentile | Median |
|---|---|---|---|
| engine | 40 (1) | 118 | 207 |
| staging 0 | 26 (3) | 130 | 209 |
| staging 1 | 24 (11) | 133 | 207 |
| configuration | 6 (2) | 197 | 246 |
| ingress 0 | 10 (8) | 170 | 206 |
| ingress 1 | 8 (6) | 166 | 234 |
| push 0 | 6 (6) | 163 | 216 |
| push 1 | 6 (6) | 156 | 204 |
| context 0 | 2 (0) | 268 | 322 |
| context 1 | 2 (0) | 268 | 315 |
| reset | 2 (0) | 251 | 325 |
| crossbar | 2 (0) | 328 | 343 |

Release 1.2 is **not yet signed off as a release**. Its release runs are
one clean checkout of commit 0e41c39 per level with `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=LEVEL SIGNOFF_JOBS=8`, with only
records landing in between. Release run R3M of `cps_meco` ended SIGNOFF
PASS with 32 checks (10 of 10 planted faults caught, 16 of 16 recorded
figures within 2%, its views rebuilt), every own check passing, and the
faster grade rebuilt from the RTL equal to the base record (4,226 s,
[runs/signoff_excerpt.rst](runs/signoff_excerpt.rst)). Release run R3L of
`cps` ended SIGNOFF PASS with 31 checks (5 of 5 planted faults caught, 6 of
6 delivered views rebuilt, 16 of 16 recorded figures within 2%) and every
own check passing, with release 1.0's figures again (8,301 s). Release run
R3F of `cps_fast` ended SIGNOFF PASS with 32 checks (10 of 10 planted faults
caught, 6 of 6 views rebuilt, 16 of 16 recorded figures within 2%), every
own check passing and run S13's figures again, and release 1.1's faster
grade rebuilt without spares gave its six delivered views (`make
fast11-check`, 9,102 s in all). The run of `cps_eco` is still to be made. The development runs above passed, every own check passes on both new
layouts, and faults-only runs caught every planted fault of `cps_fast` and
`cps_meco` (runs FT1 and FT2, ten each). At that commit `signoff/pending`
was empty.

Closed in release 1.2:

- The faster grade has spares: 134 clusters of 26 combinational spares, a
  scan flop and a tie cell, placed by unit and held to the plan by the
  floorplan and scan check (counts by master and unit, inputs tied, outputs
  open, dont_touch, spare flops on ungated leaves and in no chain, reach).
- The delivered base is recorded, and the metal-only change's build stops on
  a start that differs from it (seen on a start with one cell moved).
- The first metal-only change is made on spares alone, with nothing changed
  outside the changed registers' cones (`make eco-cone-check` passes), its
  patch proved register by register before it is mapped, and its changed
  paths timed before and after.
- Release 1.1's faster grade rebuilds in its own folder with its delivered
  views (`make fast11-check`).
- The faster grade's hold margin at FF is +11.8 ps (it was +3.0 ps), since
  hold repair keeps 10 ps with spares.
- The flow stage and report behind each faster-grade figure are named, and
  the build was seen to repeat byte for byte at the pinned thread counts
  ([runs/08_faster_grade.rst](runs/08_faster_grade.rst), Flow figures and
  repeatability).

Open in release 1.2, besides the items of release 1.1 below:

- The release run of `cps_eco` on commit 0e41c39. Its last release run, R2E
  on 6fafba7, passed, and release run R3L rebuilt L6, the ECO's start, with
  its delivered views on 0e41c39; the ECO database itself has not been
  signed off on this commit.
- A reply is never pushed poisoned, so no counts that a read clears are lost
  to a poisoned reply (review row R31). The clear's term `run_q == RUN_IDLE`
  is redundant in the bench's reach, and a variant without it was not caught.
- The metal-only script has no hold fix: the change's paths kept +46.8 ps
  of hold at FF in the flow, so none was needed, and a spare buffer on a
  new path would be the means.
- The spares cost 400.5 um2 and, with the higher hold margin, about 1,900
  hold buffers and 1.2 mW on the workload; the accumulator group lost 20.8
  ps of setup in the flow against release 1.1.

## Release 1.1

Release 1.1 adds the faster grade, `cps_fast`: the function of the time
(the frozen RTL with the late change) at 1.25 GHz as a drop-in replacement for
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

The RTL was frozen at commit 48920bf; from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
mends of commits 8017df8, 34c9141 and dffeb4b name the failing bench runs
`line_wait`, `full_break`, `config_break` and `kept_read`. The outline was
fixed from the frozen netlist in commit 3e97a1d and is kept. Layout L8 is
built from the mended frozen RTL with the scan chains stitched in
clock-tree leaf order. The ECO database E3 is L8 with the late change
(returns to disabled windows dropped and counted), made by `make eco` on the
routed L8. The faster grade F5 is built by `make fast-gds` from the same
patched RTL at 800 ps with spares, and M6 is the metal-only change on it.
Flow figures are from the flow's final reports, and own checks from `make
own-checks`, `own-checks-eco`, `own-checks-fast` and `own-checks-meco`.
Slack on paths through the SRAMs and register files is an estimate, because
the kit gives them typical timing views only; power and IR drop are
estimates too, with the macros' power taken from the specification (scaled
by 888/800 for the faster grade).

| Target | Limit | L8, frozen RTL, 888 ps | E3, ECO database, 888 ps | F5, faster grade, 800 ps | M6, cleared on read, 800 ps |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, own checks pass | SIGNOFF PASS in record run S19 (29 passed; not applicable: frozen, antenna, levels, faults, record); own checks all pass | SIGNOFF PASS in record run S20 (30 passed; not applicable: antenna, levels, faults, record); own checks all pass | SIGNOFF PASS in record run S21 (30 passed; not applicable: antenna, levels, faults, record); own checks all pass | SIGNOFF PASS in record run S23 (30 passed; not applicable: antenna, levels, faults, record); own checks all pass |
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
mends, are in their sections below and in the run records; those of the
databases of commit 34c9141 (L7, E2, F4 and M4, record runs S14 to S17) are
in [runs/10_port_faults.rst](runs/10_port_faults.rst).

## Status

No database of the mended RTL is signed off as a release yet. Each needs a
whole sign-off run with `--record` for its figures and then its release
run, one clean checkout of one commit per level with `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=LEVEL SIGNOFF_JOBS=8`. Record run S19 of `cps` on L8 ended SIGNOFF PASS with 29 checks and its own checks passing (3,722 s, [runs/signoff_excerpt.rst](runs/signoff_excerpt.rst)); record run S20 of `cps_eco` on E3 ended SIGNOFF PASS with 30 checks, its goals met and its own checks passing (4,182 s); record run S21 of `cps_fast` on F5 ended SIGNOFF PASS with 30 checks and its own checks passing (4,423 s); record run S22 of `cps_meco` on M5 ended SIGNOFF FAIL on `electrical` (slew
up to 0.527 ns and 27.2 fF on a hold buffer's net that the metal-only patch
had led to a far spare), and record run S23 on M6, built by the mended
patch, ended SIGNOFF PASS with 30 checks, its goals met and its own checks
passing (4,734 s). Release run R4L, a clean clone of commit f651068 with
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=frozen SIGNOFF_JOBS=8`,
rebuilt L8 from the RTL and ended SIGNOFF PASS for `cps` with 30 checks,
faults 5 of 5 and its 19 recorded figures equal, its own checks passing
(5,933 s). The clone stood outside the project's folder, so that run had
no locked limits to compare; the lock check alone on the same commit inside
the folder passed. The release runs of `cps_eco`, `cps_fast` and `cps_meco`
are still to be made. The lock check passes, and `tb/pending` is empty.

Open:

- `make eco-cone-check` passes on E3's netlist update, which keeps to the
  changed registers' cones, but fails on its final netlist: the timing
  repair after routing put 367 changes outside the cones (buffers, pins
  behind them, tie cells, scan inputs), none of them in logic
  ([eco/README.rst](eco/README.rst), The ECO on L8).
- No run reaches a read reply released before its kept line closes; a sweep
  of `kept_read` never saw one, and the reply's wait covers that case by
  reasoning on the RTL, not by a run.
- The bench does not reach a parked first beat whose header is still queued
  when its slot frees. The runs `park_late` and `slot_wrap` reach a parked
  beat decided before its slot frees on both ports, and a full staging 0
  that finds its one free slot by the search from slot 0.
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
with a summary in `build/signoff/`. At commit 0e41c39, the last whose RTL
builds it, `make signoff-fast11` rebuilds release 1.1's faster grade and
compares its views with `views/cps_fast_1.1`. `SIGNOFF_LEVELS` selects the levels (default `eco frozen fast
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
