Sign-off of the frozen RTL
==========================

Layout L5 is the first of the frozen RTL (commit 48920bf, unchanged since)
with the fixed outline and the denser upper power grid. It was built and
signed off by ``make signoff`` on commit 1bc4106, which ran the flow from
synthesis to GDS, the project's own checks and then
``signoff run signoff/cps.toml --out build/signoff/full -j 4``.

Changes from L4
---------------

- RTL: the slot order and free-slot changes in the staging (commits
  0132cc4 to 48920bf), which L4 lacked.
- Outline fixed at 327.78 x 163.89 um, 2:1, the cells and macros of the
  frozen netlist at 53.0% of the core (derivation in the plan, Floorplan).
- M7, M8 and M9 straps at 10.8 um instead of 21.6 um. In L4's sign-off
  analysis, VDD dropped 24.4 mV (3.48%) round the credit banks. A map of
  the worst drop per 10 um square placed 9 to 24 mV over the banks and the
  engine logic round them (x 130 to 200 um, y 40 to 100 um) and 1 to 6 mV
  elsewhere. By estimate, most of it was lateral: along the 0.288 um M6
  straps over up to 10.8 um to the next M7 strap, and along M7 to the next
  M8 strap. Halving the pitch of M7 to M9 quarters that part.

Flow
----

Every stage from synthesis to GDS took under a minute (4 threads, 8 for
detailed routing); the whole flow about five minutes.

=========  ========  ========  ==========================================
Stage      Setup     Hold      Notes
=========  ========  ========  ==========================================
place      +5.3 ps             ideal clocks, SLVT 10.2% of 89,900 cells
cts        +16.3     +5.0      12,142 hold buffers
groute     +40.3               2 gcell edges over their adjusted capacity,
                               by 2 tracks in all, with free tracks; 2,788
                               hold buffers
route      +48.6     +9.3      after repair on the routed wires (3,276
                               hold buffers); 0 router violations
=========  ========  ========  ==========================================

The final layout holds 108,277 standard cells (fill and taps aside), of
which 18,206 are hold buffers and 3,856 buffers of the ``scan_en`` tree;
cell area 32,138 um2 in the flow's count, 61.0% of the core.

Of the 18,206 hold buffers, 13,427 end at a scan flop's SI pin, counted
along each buffer chain in the final netlist: the chains are stitched by
location before the tree is built, so consecutive flops often sit on
different leaves of the tree, and their short QN to SI paths need delay at
the fast corner. Stitching each chain in leaf order after the tree would
leave most of them out; that has not been tried.

Own checks
----------

From ``build/signoff/own/results.txt``:

- fpcheck: PASS. Die 327.780 x 163.890 um, 2:1; synthesized cells and
  macros fill 53.0% of the core; placed utilization 61.0%; keep-outs clear;
  1,468 pins south and 35 north in order; 16 macros face their channels;
  16 chains of 1,287 to 1,288 flops hold all 20,605 scan flops; signals on
  M2 to M7.
- slvt: PASS, 0.6% of 108,277 cells (at most 32%). The repair on the
  routed wires traded most SLVT cells back for LVT.
- skew: PASS. Port registers against the mean arrival at 6_final, worst
  +14.9 ps (north pins, fast corner) and +14.4 ps (ingress 0, fast), limit
  44.4 ps; insertion 324.4 to 375.2 ps at the slow corner.
- scan: PASS. 16 chains flushed, 21,635 bits compared, in the simulator
  built by Verilator from the final netlist (405 s).
- reset: PASS. No control output unknown after reset (23 s).

Each check was also run on a broken copy of the final netlist and failed as
it should: ``make reset-check-selftest`` (a response flop out of reset:
``reset: FAIL edge 1: rsp0_valid is X``) and ``make scan-check-selftest``
with the scan inputs of two flops of chains 3 and 11 swapped at position
644 (``scan: FAIL chain 3: 614 of 1352 bits differ after 1288 cycles``).

Sign-off run S4
---------------

The whole run took 7,047 s and ended ``SIGNOFF FAIL``: 21 checks passed;
failed: gatesim, rtl, ir, clocks, sdc, constrained, exceptions, record.

=====  ======  ========  ========
Mode   Corner  Setup     Hold
=====  ======  ========  ========
func   SS      +56.6 ps  +23.8 ps
func   TT      +181.6    +12.8
func   FF      +239.1    +4.1
shift  SS      +5580     +23.8
shift  TT      +5694     +12.8
shift  FF      +5754     +4.1
=====  ======  ========  ========

- Paths that touch the SRAMs and register files are estimates, since the
  kit gives those macros typical timing views only, and so are power and
  drop, which take the macros' power from the specification's figures.
- gatesim, rtl, ir: every item passed; each failed only on a row of
  ``signoff/pending`` under which nothing failed any more (the test
  ``blocked`` on both netlists, the registers against the RTL, and the drop).
  The rows were removed.
- ir: VDD 1.76% (12.3 mV, at a bank 3 macro), VSS 1.49% (10.4 mV, at a
  bank 2 macro), at 143.6 mW on the workload; 3.48% on VDD in L4. Macro
  power is the specification's estimate.
- clocks, sdc, constrained, exceptions: the timing audit of mode ``func``
  at SS had not finished after 60 minutes, the default time-out, and all
  four checks that read it failed on the time-out. The audit traces the
  paths of each port in turn on the extracted layout. The configuration
  now sets ``patience = 3``.
- record: ``runs/signoff.csv`` had no row yet.
- drc: passed, 0 violations, on 113 of the die's 561 windows that the
  command draws; 69,157 markers lie in 14 rules that stock blocks break
  too. The other 448 windows were not checked.
- lvs passed (SRAMs as their LEF pins, metal traced to cell pins, no device
  extraction on ASAP7); routing passed (0 violations, 0 opens and shorts,
  nothing above M7 for signals); equivalence of the final netlist with the
  synthesized one passed with ``scan_en`` held at 0.
- coverage: lines 100% (761 of 761), branches 99.0% (295 of 298).
- mutants: 86.7% (26 of 30, at least 85) and 90% in control (18 of 20).
  Survivors: a round-robin pointer bit stuck at 1 in staging 1's pick for
  push 1; bank 0's read enable stuck at 1 (extra reads, which change no
  value at the ports); a pending bit of bank 1 stuck at 1 in its group
  summary; an address bit of a constant-address write of staging 1's slot
  states; in control, a close hit of slot 10 stuck at 1 and the reset term
  of staging 0's ``read_second_q``.

Tests for the surviving mutants
-------------------------------

Three of the six survivors change what the ports show, and the bench now
catches them (commits 56c4045 to 164febe, ``tb/cps_runs_pkg.sv`` only):

- Slot 10's close hit (control): the framing run sends 130 accepted lines a
  port whose second beat comes 10 to 13 cycles after the decision, so every
  slot takes one. The mutant pushes a line with the wrong poison code.
- The slot-state address bit: the framing run then holds both push ports
  until each ingress stops, which must happen with 128 lines held. The
  mutant leaks a slot of staging 1 and stops at 127.
- The reset term of ``read_second_q`` (control): the reset run resets the
  block with staging 0 full, after which the staging error counters must
  read 0. The mutant counts a word and counter 8 reads 1.

The other three show nothing at the ports. The round-robin pointer bit only
reorders lines on push 1, whose order the interface specification leaves
free. Bank 0's read enable held on adds reads whose data no stage uses.
Bank 1's pending bit held on changes only when returns are folded into the
counts, which the specification leaves open and which no outcome depends
on. With the new bench,
``signoff run signoff/cps.toml --only lock,design,bench,coverage,mutants``
passed with 27 of 30 mutants caught (90%, two more proved equivalent) and
20 of 20 in control.
- Other figures: power 143.6 mW (macros 103.6, clock 10.3, leakage 2.2);
  wire length 992,446 um; cell area 16,453 um2 in sign-off's count of
  placed cells; line rate 100%.

Timing audits with three times the time-out
-------------------------------------------

With ``patience = 3``, the four checks passed on L5 in a run of their own,
``signoff run signoff/cps.toml --only sdc,exceptions,clocks,constrained
--out build/signoff/audit -j 4`` (commit d4c001d), in 5,684 s::

    PASS  exceptions   3 of 3 items passed, 5680 s
    PASS  constrained  19 of 19 items passed, 5682 s
    PASS  clocks       10 of 10 items passed, 5682 s
    PASS  sdc          20 of 20 items passed, 5684 s
    figures: timed_endpoints=90114 exceptions=2 excepted_endpoints=0

The record of the main figures, ``runs/signoff.csv``, was written by
``signoff run signoff/cps.toml --only bench,size,placement,routing,power,slack
--record`` on the same layout. With these, every check of the command has
now passed on L5, though not yet in one whole run. A second draw of DRC
windows (``--seed 2``) was started and stopped early to free memory for the
whole run beside it, so DRC still rests on the 113 windows of run S4.

Sign-off run S5
---------------

``make signoff`` on commit db84a78 (the same layout, the new bench, empty
``signoff/pending``, ``patience = 3``) ran every own check again (all pass)
and the whole sign-off run, which ended::

    FAIL  record       12 of 13 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, timed_endpoints
    SIGNOFF FAIL cps (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, the four timing audits included (7,398 s), with
the same slack, drop and power as S4, DRC on its 113 windows with no
violation, and mutants at 27 of 30 and 20 of 20. The record's twelve other
figures matched. The missing three (``timed_endpoints`` 90,114,
``exceptions`` 2, ``excepted_endpoints`` 0) come from the audits, which the
recording run left out; the row ``cps:record:listed`` in
``signoff/pending`` holds them until a run with ``--record`` on the audits
writes them, after which a whole run can give its verdict without a pending
row.

