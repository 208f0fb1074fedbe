Releases 1.0 to 1.2
===================

The releases built from the RTL before the port fault mends, as their
release runs left them. Each release is one commit; its figures come from
the runs named beside them, whose rows are in ``runs.csv``.

Release 1.2
-----------

Release 1.2 is built from commit 0e41c39, with the RTL before the port
fault mends. It puts 134 clusters of spare cells (3,752 cells) into the faster
grade's base layers and proves them with a first metal-only change. Level
``cps_fast`` became the faster grade with spares; release 1.1's faster grade
without them stays buildable (``make fast-gds FAST_SPARES=0``, in
``build/fast11``), and at commit 0e41c39 ``make signoff`` rebuilt it and
compared its views with those delivered in ``views/cps_fast_1.1``
(``make signoff-fast11``, which holds at that commit only). Its delivered
base of ``cps_fast`` was recorded in ``views/cps_fast/base_layers.txt``. The new level ``cps_meco``
clears the drop counters on read (interface specification, Cleared on
read) by a metal-only ECO on the routed ``cps_fast``: 95 spares rewired, 186
nets routed again, no cell added, removed, moved or resized, and only M2 to
M7 and V1 to V6 changed (`runs/09_metal_only_change.rst <09_metal_only_change.rst>`_).

Release 1.2's development sign-off runs, each a whole ``signoff run`` with 8
jobs, on the layouts that ``make fast-gds`` and ``make meco`` build from commit
89ae43f (the records and documents landed after it); the 1.0 levels and
release 1.1's faster grade are as released:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cps``, L6, 888 ps
     - ``cps_eco``, the ECO database, 888 ps
     - ``cps_fast``, faster grade with spares, 800 ps
     - ``cps_meco``, drop counters cleared on read, 800 ps
   * - Sign-off
     - SIGNOFF PASS, release run R3L on 0e41c39 (31 checks, 5 of 5 planted faults caught)
     - SIGNOFF PASS, release run R2E on 6fafba7
     - SIGNOFF PASS, release run R3F on 0e41c39 (32 checks, 10 of 10 planted faults caught, 16 of 16 recorded figures of record run S13 within 2%)
     - SIGNOFF PASS, record run M3 (30 checks, 14 figures recorded); run M2 passed its 30 other checks and failed ``record`` alone, for want of a recorded row; 10 of 10 planted faults caught in run FT2
   * - Own checks
     - pass (R3L)
     - pass (R2E)
     - pass (R3F): floorplan and scan with the spares, SLVT 6.8%, port-flop skew, scan shift, reset, pins and straps against L6
     - pass (M2): the checks of ``cps_fast`` on the change, its base against the record, and no netlist change outside the changed registers' cones
   * - Setup WNS, SS, func
     - +44.6 ps (R3L)
     - +19.0 ps (R2E)
     - +19.7 ps (R3F, S13)
     - +19.7 ps (M2); +56.9 ps into the changed registers in the flow (M1)
   * - Hold WNS, FF
     - +5.4 ps (R3L)
     - +10.0 ps (R2E)
     - +11.8 ps (R3F, S13)
     - +11.7 ps (M2); +46.8 ps into the changed registers in the flow (M1)
   * - Power on the workload, TT
     - 143.3 mW (R3L)
     - 143.2 mW (R2E)
     - 159.1 mW (R3F, S13)
     - 159.1 mW (M2)
   * - Static IR drop, VDD and VSS
     - 1.76%, 1.49% (R3L)
     - 1.76%, 1.49% (R2E)
     - 1.95%, 1.65% (R3F, S13)
     - 1.95%, 1.65% (M2)
   * - Port-flop skew
     - 10.8 ps of 44 ps (R3L)
     - 12.5 ps of 44 ps (R2E)
     - 14.8 ps of 40 ps (R3F, S13)
     - 14.8 ps of 40 ps (M2)
   * - Standard cells placed
     - 96,705
     - 99,046
     - 106,436, of them 3,752 spares and 9,431 hold buffers (F3)
     - the same cells, in the same places (base record)
   * - Cell area, utilization
     - 15,666.5 um2, 59.5%
     - 15,884 um2
     - 16,522.1 um2, 61.2% (S13)
     - the same
   * - Coverage, mutants
     - 100% lines, 99.0% branches; 27 of 30 and 20 of 20 (R3L)
     - the same (R2E)
     - 100% lines, 99.0% branches; 27 of 30 and 20 of 20 (R3F, S13)
     - 100% lines, 99.0% branches; 27 of 30 and 20 of 20 (run C1)
   * - Change
     - 
     - 2,527 cells added, 249 removed, 5,525 nets rerouted
     - 134 spare clusters added to release 1.1's flow
     - 95 spares rewired, 0 cells added, removed, moved or resized, 186 nets rerouted; M2 to M7 and V1 to V6 changed (run M1)
   * - Delivered views
     - ``views/cps``
     - ``views/cps_eco``
     - ``views/cps_fast``, base record ``views/cps_fast/base_layers.txt``; release 1.1's in ``views/cps_fast_1.1``, rebuilt equal by ``make fast11-check`` (R3F)
     - ``views/cps_meco``

Spare capacity of each unit instance in release 1.2, from the floorplan and
scan check on the layout of run S13 (F4 and F5 have 28 clusters in staging 1, nine
in ingress 1 and seven in push 1; F5 has 32 in staging 0 and 11 in ingress 0): combinational spares within 30 um of the unit's flops
at the tenth percentile and the median, against the plan's 100 and 200 (plan,
Spare cells):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clusters (in the pin band)
     - Tenth percentile
     - Median
   * - engine
     - 40 (1)
     - 118
     - 207
   * - staging 0
     - 26 (3)
     - 130
     - 209
   * - staging 1
     - 24 (11)
     - 133
     - 207
   * - configuration
     - 6 (2)
     - 197
     - 246
   * - ingress 0
     - 10 (8)
     - 170
     - 206
   * - ingress 1
     - 8 (6)
     - 166
     - 234
   * - push 0
     - 6 (6)
     - 163
     - 216
   * - push 1
     - 6 (6)
     - 156
     - 204
   * - context 0
     - 2 (0)
     - 268
     - 322
   * - context 1
     - 2 (0)
     - 268
     - 315
   * - reset
     - 2 (0)
     - 251
     - 325
   * - crossbar
     - 2 (0)
     - 328
     - 343

Release 1.2 was **not signed off as a release**: its run of ``cps_eco`` was
never made. Its release runs are
one clean checkout of commit 0e41c39 per level with ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=LEVEL SIGNOFF_JOBS=8``, with only
records landing in between. Release run R3M of ``cps_meco`` ended SIGNOFF
PASS with 32 checks (10 of 10 planted faults caught, 16 of 16 recorded
figures within 2%, its views rebuilt), every own check passing, and the
faster grade rebuilt from the RTL equal to the base record (4,226 s,
`runs/signoff_excerpt.rst <signoff_excerpt.rst>`_). Release run R3L of
``cps`` ended SIGNOFF PASS with 31 checks (5 of 5 planted faults caught, 6 of
6 delivered views rebuilt, 16 of 16 recorded figures within 2%) and every
own check passing, with release 1.0's figures again (8,301 s). Release run
R3F of ``cps_fast`` ended SIGNOFF PASS with 32 checks (10 of 10 planted faults
caught, 6 of 6 views rebuilt, 16 of 16 recorded figures within 2%), every
own check passing and run S13's figures again, and release 1.1's faster
grade rebuilt without spares gave its six delivered views (``make
fast11-check``, 9,102 s in all). The run of ``cps_eco`` was not made. The development runs above passed, every own check passed on both new
layouts, and faults-only runs caught every planted fault of ``cps_fast`` and
``cps_meco`` (runs FT1 and FT2, ten each). At that commit ``signoff/pending``
was empty.

Closed in release 1.2:

- The faster grade has spares: 134 clusters of 26 combinational spares, a
  scan flop and a tie cell, placed by unit and held to the plan by the
  floorplan and scan check (counts by master and unit, inputs tied, outputs
  open, dont_touch, spare flops on ungated leaves and in no chain, reach).
- The delivered base is recorded, and the metal-only change's build stops on
  a start that differs from it (seen on a start with one cell moved).
- The first metal-only change is made on spares alone, with nothing changed
  outside the changed registers' cones (``make eco-cone-check`` passes), its
  patch proved register by register before it is mapped, and its changed
  paths timed before and after.
- Release 1.1's faster grade rebuilds in its own folder with its delivered
  views (``make fast11-check``).
- The faster grade's hold margin at FF is +11.8 ps (it was +3.0 ps), since
  hold repair keeps 10 ps with spares.
- The flow stage and report behind each faster-grade figure are named, and
  the build was seen to repeat byte for byte at the pinned thread counts
  (`runs/08_faster_grade.rst <08_faster_grade.rst>`_, Flow figures and
  repeatability).

Open in release 1.2, besides the items of release 1.1 below:

- The release run of ``cps_eco`` on commit 0e41c39. Its last release run, R2E
  on 6fafba7, passed, and release run R3L rebuilt L6, the ECO's start, with
  its delivered views on 0e41c39; the ECO database itself has not been
  signed off on this commit.
- A reply is never pushed poisoned, so no counts that a read clears are lost
  to a poisoned reply (review row R31). The clear's term ``run_q == RUN_IDLE``
  is redundant in the bench's reach, and a variant without it was not caught.
- The metal-only script has no hold fix: the change's paths kept +46.8 ps
  of hold at FF in the flow, so none was needed, and a spare buffer on a
  new path would be the means.
- The spares cost 400.5 um2 and, with the higher hold margin, about 1,900
  hold buffers and 1.2 mW on the workload; the accumulator group lost 20.8
  ps of setup in the flow against release 1.1.

Release 1.1
-----------

Release 1.1 adds the faster grade, ``cps_fast``: the function of the time
(the frozen RTL with the late change) at 1.25 GHz as a drop-in replacement for
layout L6, with L6's die, outline, signal pins, pin order file and M8 and M9
supply straps. It is a new layout from the late change's patched sources by
the frozen flow with the faster clock; no RTL, floorplan or clock-tree change
was needed (`runs/08_faster_grade.rst <08_faster_grade.rst>`_). Release
1.1 also delivers the small hand-off views of every database in ``views/``,
which each sign-off run compares with a fresh build, gives every own check
of ``make signoff`` a planted fault that a release run must see caught, and
signs off all three levels with one ``make signoff``.

Release 1.1 is built from commit 6fafba7. Its release run is one clean
checkout of that commit per level,
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=LEVEL SIGNOFF_JOBS=8``,
with only records landing in between:

.. list-table::
   :header-rows: 1

   * - Level
     - Release run
     - Verdict
   * - ``cps_fast``, the faster grade
     - R2F, 3,920 s
     - SIGNOFF PASS, 32 checks passed (7 of 7 planted faults caught, 16 of 16 recorded figures within 2%); own checks all pass
   * - ``cps_eco``, the ECO database
     - R2E, 3,709 s
     - SIGNOFF PASS, 32 checks passed (7 of 7 planted faults caught, 6 of 6 delivered views rebuilt, 16 of 16 recorded figures within 2%); own checks all pass; the figures of release run R1E again
   * - ``cps``, layout L6
     - R2L, 3,736 s
     - SIGNOFF PASS, 31 checks passed (5 of 5 planted faults caught, 6 of 6 delivered views rebuilt, 16 of 16 recorded figures within 2%); own checks all pass; the figures of release run R1F again

Each level ended SIGNOFF PASS with its own checks passing. The 1.0
levels gave the figures of release run R1 of release 1.0 (commit 63a154e)
again. CI passed on commit 6fafba7 in
602 s.

Release 1.0
-----------

Release 1.0 is built from commit 63a154e: one
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a clean clone of
that commit with an empty build folder rebuilt L6 and the ECO database from
the RTL and ended SIGNOFF PASS for both, run R1E for the ECO database
(``cps_eco``) and run R1F for layout L6 (``cps``), each with its own checks
passed (`runs/signoff_excerpt.rst <signoff_excerpt.rst>`_,
`runs/07_eco_late_change.rst <07_eco_late_change.rst>`_). CI passed on
commit 63a154e in 951 s.
