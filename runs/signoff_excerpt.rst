Sign-off excerpts
=================

Record run S20 of the ECO database (E3, ``make eco`` on L8): ``make
signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on commit 99954df (with
README edits not yet committed), 18:11 to 19:23 (4,182 s). The own checks
passed::

    fpcheck: PASS
    slvt: PASS 1.8% of 110391 cells, at most 32%
    skew: PASS every port register within 44.4 ps of the mean
    scan: PASS build/flow/eco_export/6_final.v [287 s]
    reset: PASS build/flow/eco_export/6_final.v [10 s]
    frozen: PASS 16 macros and 1505 pins in their frozen places

The sign-off command wrote its figures to ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  size         2 of 2 items passed, 63 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 133 s
    PASS  placement    4 of 4 items passed, 138 s
    PASS  bench        15 of 15 items passed, 152 s
    PASS  design       14 of 14 items passed, 258 s
    PASS  equiv        6 of 6 items passed, 367 s
    PASS  coverage     3 of 3 items passed, 400 s
    PASS  frozen       3 of 3 items passed, 543 s
    PASS  lvs          7 of 7 items passed, 834 s
    PASS  crossings    2 of 2 items passed, 978 s
    PASS  parasitics   3 of 3 items passed, 1051 s
    PASS  electrical   13 of 13 items passed, 1051 s
    PASS  slack        36 of 36 items passed, 1055 s
    PASS  corners      11 of 11 items passed, 1055 s
    PASS  grid         7 of 7 items passed, 1084 s
    PASS  gatesim      24 of 24 items passed, 1267 s
    PASS  power        3 of 3 items passed, 1312 s
    PASS  rtl          7 of 7 items passed, 1550 s
    PASS  ir           2 of 2 items passed, 1679 s
    PASS  macros       19 of 19 items passed, 1694 s
    PASS  drc          3 of 3 items passed, 1754 s
    PASS  mutants      2 of 2 items passed, 1892 s
    PASS  exceptions   3 of 3 items passed, 3415 s
    PASS  clocks       10 of 10 items passed, 3417 s
    PASS  constrained  19 of 19 items passed, 3417 s
    PASS  sdc          20 of 20 items passed, 3418 s
    PASS  routing      6 of 6 items passed, 3737 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       7 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cps_eco: 30 passed; not applicable: antenna, levels, faults, record

Setup +20.3 ps at SS, hold +9.3 ps at FF, 144.8 mW, IR drop 1.75% of VDD
and 1.49% of VSS, port-flop skew 15.7 ps of 44.4 ps, lines 99.2% and
branches 98.3% covered, mutants 26 of 30 and 20 of 20. Goals: 0 start cells
moved, 1,755 added, 148 removed, 3,290 nets rerouted, and one line a cycle
in the bench.

Record run S19 of the frozen design (L8, ``make gds`` on the RTL of commit
dffeb4b): ``make signoff-frozen SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on
commit cbb3ef3 (with the metal-only change's views and picture not yet
committed), 17:01 to 18:10 (3,722 s). The own checks passed::

    fpcheck: PASS
    slvt: PASS 1.4% of 108735 cells, at most 32%
    skew: PASS every port register within 44.4 ps of the mean
    scan: PASS build/flow/export/6_final.v [205 s]
    reset: PASS build/flow/export/6_final.v [7 s]

The sign-off command wrote its 14 figures to ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  size         2 of 2 items passed, 34 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 52 s
    PASS  placement    4 of 4 items passed, 92 s
    PASS  bench        15 of 15 items passed, 94 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  crossings    2 of 2 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  grid         7 of 7 items passed, 392 s
    PASS  lvs          7 of 7 items passed, 516 s
    PASS  electrical   13 of 13 items passed, 864 s
    PASS  parasitics   3 of 3 items passed, 866 s
    PASS  slack        36 of 36 items passed, 868 s
    PASS  corners      11 of 11 items passed, 868 s
    PASS  macros       19 of 19 items passed, 870 s
    PASS  gatesim      24 of 24 items passed, 876 s
    PASS  power        3 of 3 items passed, 904 s
    PASS  rtl          7 of 7 items passed, 943 s
    PASS  drc          3 of 3 items passed, 1097 s
    PASS  ir           2 of 2 items passed, 1170 s
    PASS  mutants      2 of 2 items passed, 1222 s
    PASS  exceptions   3 of 3 items passed, 3073 s
    PASS  clocks       10 of 10 items passed, 3074 s
    PASS  constrained  19 of 19 items passed, 3074 s
    PASS  sdc          20 of 20 items passed, 3076 s
    PASS  routing      6 of 6 items passed, 3401 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       5 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cps: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +45.7 ps at SS, hold +7.0 ps at FF, 145.1 mW, IR drop 1.75% of VDD
and 1.49% of VSS, port-flop skew 11.2 ps of 44.4 ps, lines 99.2% and
branches 98.2% covered, mutants 26 of 30 and 20 of 20.

Record run S17 of the metal-only change (M4, the drop counters cleared on
read by spares on F4): ``make signoff-meco SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8`` on commit 8366d9c, 12:44 to 13:52 (4,051 s). The own checks
passed::

    fpcheck: PASS 
    slvt: PASS 3.0% of 120079 cells, at most 32%
    skew: PASS every port register within 40.0 ps of the mean
    scan: PASS build/fast/meco_export/6_final.v [222 s]
    reset: PASS build/fast/meco_export/6_final.v [7 s]
    frozen: PASS die, 1503 signal pins, 2 supply pins and 90 supply wires on M8 and M9 as in the frozen layout
    base: PASS the base layers equal the record views/cps_fast/base_layers.txt
    cones: PASS eco_cone_check: PASS all 360 differences lie inside the cones of 64 changed registers [9 s]

The sign-off command wrote its 14 figures to ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  size         2 of 2 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 84 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  bench        15 of 15 items passed, 123 s
    PASS  design       14 of 14 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  frozen       5 of 5 items passed, 286 s
    PASS  equiv        6 of 6 items passed, 372 s
    PASS  grid         7 of 7 items passed, 403 s
    PASS  lvs          7 of 7 items passed, 616 s
    PASS  crossings    2 of 2 items passed, 689 s
    PASS  gatesim      24 of 24 items passed, 818 s
    PASS  power        3 of 3 items passed, 875 s
    PASS  macros       19 of 19 items passed, 1002 s
    PASS  ir           2 of 2 items passed, 1070 s
    PASS  electrical   13 of 13 items passed, 1080 s
    PASS  parasitics   3 of 3 items passed, 1085 s
    PASS  slack        36 of 36 items passed, 1088 s
    PASS  corners      11 of 11 items passed, 1088 s
    PASS  rtl          7 of 7 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 1287 s
    PASS  mutants      2 of 2 items passed, 1433 s
    PASS  exceptions   3 of 3 items passed, 3450 s
    PASS  clocks       10 of 10 items passed, 3451 s
    PASS  constrained  19 of 19 items passed, 3452 s
    PASS  sdc          20 of 20 items passed, 3453 s
    PASS  routing      6 of 6 items passed, 3695 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       10 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cps_meco: 30 passed; not applicable: antenna, levels, faults, record

Setup +24.0 ps at SS, hold +7.2 ps at FF, 162.6 mW, IR drop 1.95% of VDD
and 1.65% of VSS, port-flop skew 10.1 ps of 40 ps. Goals: 0 cells added,
removed, moved or resized, 200 nets rerouted (at most 250), and one line a
cycle in the bench.

Record run S16 of layout L7: ``make signoff-frozen SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8`` on commit 58739c8 (3,477 s), own checks all passing::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  size         2 of 2 items passed, 40 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 72 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  bench        15 of 15 items passed, 90 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  crossings    2 of 2 items passed, 175 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  lvs          7 of 7 items passed, 589 s
    PASS  parasitics   3 of 3 items passed, 707 s
    PASS  electrical   13 of 13 items passed, 707 s
    PASS  slack        36 of 36 items passed, 710 s
    PASS  corners      11 of 11 items passed, 710 s
    PASS  gatesim      24 of 24 items passed, 740 s
    PASS  rtl          7 of 7 items passed, 1001 s
    PASS  power        3 of 3 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 1258 s
    PASS  macros       19 of 19 items passed, 1329 s
    PASS  ir           2 of 2 items passed, 1413 s
    PASS  mutants      2 of 2 items passed, 1434 s
    PASS  exceptions   3 of 3 items passed, 2830 s
    PASS  clocks       10 of 10 items passed, 2831 s
    PASS  constrained  19 of 19 items passed, 2831 s
    PASS  sdc          20 of 20 items passed, 2832 s
    PASS  routing      6 of 6 items passed, 3108 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       5 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cps: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +36.8 ps at SS, hold +8.1 ps at FF, 145.4 mW, IR drop 1.76% of VDD
and 1.49% of VSS, port-flop skew 12.4 ps of 44.4 ps.

Record run S15 of the ECO database (E2, the late change on L7 with its
netlist update kept to the cones): ``make signoff-eco SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8`` on commit 04ed3ec, 08:40 to 09:37 (3,394 s). The own checks
passed::

    fpcheck: PASS 
    slvt: PASS 2.9% of 110903 cells, at most 32%
    skew: PASS every port register within 44.4 ps of the mean
    scan: PASS build/flow/eco_export/6_final.v [253 s]
    reset: PASS build/flow/eco_export/6_final.v [7 s]
    frozen: PASS 16 macros and 1505 pins in their frozen places

The sign-off command wrote its 14 figures to ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 71 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  bench        15 of 15 items passed, 140 s
    PASS  design       14 of 14 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 288 s
    PASS  equiv        6 of 6 items passed, 383 s
    PASS  frozen       3 of 3 items passed, 400 s
    PASS  parasitics   3 of 3 items passed, 645 s
    PASS  electrical   13 of 13 items passed, 646 s
    PASS  slack        36 of 36 items passed, 650 s
    PASS  corners      11 of 11 items passed, 651 s
    PASS  crossings    2 of 2 items passed, 711 s
    PASS  grid         7 of 7 items passed, 736 s
    PASS  lvs          7 of 7 items passed, 786 s
    PASS  gatesim      24 of 24 items passed, 996 s
    PASS  rtl          7 of 7 items passed, 1032 s
    PASS  power        3 of 3 items passed, 1061 s
    PASS  ir           2 of 2 items passed, 1345 s
    PASS  macros       19 of 19 items passed, 1418 s
    PASS  drc          3 of 3 items passed, 1424 s
    PASS  mutants      2 of 2 items passed, 1607 s
    PASS  exceptions   3 of 3 items passed, 2652 s
    PASS  constrained  19 of 19 items passed, 2654 s
    PASS  clocks       10 of 10 items passed, 2654 s
    PASS  sdc          20 of 20 items passed, 2654 s
    PASS  routing      6 of 6 items passed, 3010 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       7 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cps_eco: 30 passed; not applicable: antenna, levels, faults, record

Setup +26.1 ps at SS and hold +8.1 ps at FF; 145.1 mW on the workload at TT;
static IR drop 1.76% of VDD and 1.49% of VSS; port-flop skew 12.0 ps of
44.4 ps; 110,903 cells placed, 18,147.5 um2 of standard cells; ECO goals
met with 0 start cells moved, 1,766 added, 139 removed and 3,233 nets
rerouted; 98.5% of lines and 97.0% of branches covered, 26 of 30 mutants
caught and 19 of 20 in control logic.

Record run S14 of the faster grade with spares (F4, rebuilt from the mended
RTL): ``make signoff-fast SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on commit
a53853b, 07:33 to 08:38 (3,923 s). The own checks passed::

    fpcheck: PASS 
    slvt: PASS 3.0% of 120079 cells, at most 32%
    skew: PASS every port register within 40.0 ps of the mean
    scan: PASS build/fast/export/6_final.v [256 s]
    reset: PASS build/fast/export/6_final.v [7 s]
    frozen: PASS die, 1503 signal pins, 2 supply pins and 90 supply wires on M8 and M9 as in the frozen layout

The sign-off command wrote its 14 figures to ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  size         2 of 2 items passed, 45 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 99 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  bench        15 of 15 items passed, 129 s
    PASS  design       14 of 14 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  frozen       3 of 3 items passed, 424 s
    PASS  crossings    2 of 2 items passed, 597 s
    PASS  coverage     3 of 3 items passed, 662 s
    PASS  grid         7 of 7 items passed, 757 s
    PASS  gatesim      24 of 24 items passed, 777 s
    PASS  lvs          7 of 7 items passed, 808 s
    PASS  parasitics   3 of 3 items passed, 844 s
    PASS  electrical   13 of 13 items passed, 844 s
    PASS  corners      11 of 11 items passed, 847 s
    PASS  slack        36 of 36 items passed, 847 s
    PASS  rtl          7 of 7 items passed, 1114 s
    PASS  power        3 of 3 items passed, 1150 s
    PASS  macros       19 of 19 items passed, 1327 s
    PASS  drc          3 of 3 items passed, 1450 s
    PASS  ir           2 of 2 items passed, 1501 s
    PASS  mutants      2 of 2 items passed, 1564 s
    PASS  exceptions   3 of 3 items passed, 3219 s
    PASS  clocks       10 of 10 items passed, 3220 s
    PASS  constrained  19 of 19 items passed, 3220 s
    PASS  sdc          20 of 20 items passed, 3221 s
    PASS  routing      6 of 6 items passed, 3527 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       10 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cps_fast: 30 passed; not applicable: antenna, levels, faults, record

Setup +26.7 ps at SS and hold +7.2 ps at FF; 162.6 mW on the workload at TT;
static IR drop 1.95% of VDD and 1.65% of VSS; port-flop skew 10.1 ps of 40
ps; 120,079 cells placed, 18,850.2 um2 of standard cells; 98.5% of lines and
97.0% of branches covered, 26 of 30 mutants caught and 19 of 20 in control
logic. An earlier start of the same run was stopped by the kernel for lack
of memory after its coverage check, while a CI run went on beside it.

Release 1.2, release run R3F of the faster grade with spares: ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS="fast fast11" SIGNOFF_JOBS=8``
on a clean clone of commit 0e41c39 with an empty build folder, 11:40 to
14:12 (9,102 s, on the host of run R3L). The flow rebuilt L6 and the
faster grade with spares from the RTL, and the own checks passed::

    fpcheck: PASS 
    slvt: PASS 6.8% of 106436 cells, at most 32%
    skew: PASS every port register within 40.0 ps of the mean
    scan: PASS build/fast/export/6_final.v [388 s]
    reset: PASS build/fast/export/6_final.v [12 s]
    frozen: PASS die, 1503 signal pins, 2 supply pins and 90 supply wires on M8 and M9 as in the frozen layout

The sign-off command ran with ``--release``, its ten faults planted::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 6 s
    PASS  size         2 of 2 items passed, 110 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 162 s
    PASS  bench        15 of 15 items passed, 188 s
    PASS  design       14 of 14 items passed, 215 s
    PASS  crossings    2 of 2 items passed, 383 s
    PASS  equiv        6 of 6 items passed, 458 s
    PASS  frozen       3 of 3 items passed, 755 s
    PASS  gatesim      24 of 24 items passed, 973 s
    PASS  coverage     3 of 3 items passed, 1069 s
    PASS  placement    4 of 4 items passed, 1188 s
    PASS  grid         7 of 7 items passed, 1270 s
    PASS  lvs          7 of 7 items passed, 1345 s
    PASS  macros       19 of 19 items passed, 1533 s
    PASS  parasitics   3 of 3 items passed, 1654 s
    PASS  electrical   13 of 13 items passed, 1654 s
    PASS  corners      11 of 11 items passed, 1660 s
    PASS  slack        36 of 36 items passed, 1661 s
    PASS  mutants      2 of 2 items passed, 1837 s
    PASS  power        3 of 3 items passed, 1847 s
    PASS  rtl          7 of 7 items passed, 1903 s
    PASS  ir           2 of 2 items passed, 2410 s
    PASS  drc          3 of 3 items passed, 2595 s
    PASS  exceptions   3 of 3 items passed, 5976 s
    PASS  constrained  19 of 19 items passed, 5978 s
    PASS  clocks       10 of 10 items passed, 5978 s
    PASS  sdc          20 of 20 items passed, 5981 s
    PASS  routing      6 of 6 items passed, 6555 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 768 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cps_fast: 32 passed; not applicable: antenna, levels

Its summary gives run S13's figures again: setup +19.7 ps (func, SS), hold
+11.8 ps (FF, both modes), 159.1 mW, IR drop 1.95% on VDD and 1.65% on
VSS, port-flop skew 14.8 ps, 106,436 cells placed on 16,522.1 um2.
Release 1.1's faster grade was then rebuilt without spares in its own
folder and its views compared with those delivered::

    fast11-check: cps_top.lef equals the delivered view
    fast11-check: cps_top_slow.lib equals the delivered view
    fast11-check: cps_top_fast.lib equals the delivered view
    fast11-check: cps_top_func.sdc equals the delivered view
    fast11-check: cps_top_shift.sdc equals the delivered view
    fast11-check: cps_top.pins equals the delivered view
    fast11-check: PASS release 1.1's faster grade rebuilds its 6 delivered views

Release 1.2, release run R3L of layout L6: ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=frozen SIGNOFF_JOBS=8`` on a clean
clone of commit 0e41c39 with an empty build folder, 09:15 to 11:33 (8,301
s, on a new host with 15 cores at 2.0 GHz, where the same steps took about
twice as long as in run R2L). The flow rebuilt L6 from the RTL, and the own
checks passed::

    fpcheck: PASS 
    slvt: PASS 1.2% of 96705 cells, at most 32%
    skew: PASS every port register within 44.4 ps of the mean
    scan: PASS build/flow/export/6_final.v [377 s]
    reset: PASS build/flow/export/6_final.v [20 s]

The sign-off command ran with ``--release``, its five faults planted::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  size         2 of 2 items passed, 77 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 98 s
    PASS  design       14 of 14 items passed, 140 s
    PASS  placement    4 of 4 items passed, 185 s
    PASS  bench        14 of 14 items passed, 193 s
    PASS  crossings    2 of 2 items passed, 293 s
    PASS  coverage     3 of 3 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 392 s
    PASS  grid         7 of 7 items passed, 762 s
    PASS  lvs          7 of 7 items passed, 1065 s
    PASS  gatesim      22 of 22 items passed, 1228 s
    PASS  parasitics   3 of 3 items passed, 1258 s
    PASS  electrical   13 of 13 items passed, 1258 s
    PASS  slack        36 of 36 items passed, 1262 s
    PASS  corners      11 of 11 items passed, 1262 s
    PASS  power        3 of 3 items passed, 1726 s
    PASS  rtl          7 of 7 items passed, 1827 s
    PASS  macros       19 of 19 items passed, 2444 s
    PASS  drc          3 of 3 items passed, 2502 s
    PASS  mutants      2 of 2 items passed, 2600 s
    PASS  ir           2 of 2 items passed, 2604 s
    PASS  exceptions   3 of 3 items passed, 5860 s
    PASS  constrained  19 of 19 items passed, 5861 s
    PASS  clocks       10 of 10 items passed, 5861 s
    PASS  sdc          20 of 20 items passed, 5864 s
    PASS  routing      6 of 6 items passed, 6522 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 863 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cps: 31 passed; not applicable: frozen, antenna, levels

Its summary gives release 1.0's figures again: setup +44.6 ps and hold
+5.4 ps (func, SS and FF), 143.3 mW, IR drop 1.76% on VDD and 1.49% on VSS,
port-flop skew 10.8 ps, 96,705 cells placed.

Release 1.2, release run R3M of the metal-only change: ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=meco SIGNOFF_JOBS=8`` on a clean
clone of commit 0e41c39 with an empty build folder, 06:07 to 07:17 (4,226
s). The flow rebuilt L6 and the faster grade with spares from the RTL, whose
base equalled the record, made the change, and the own checks passed::

    fpcheck: PASS 
    slvt: PASS 6.8% of 106436 cells, at most 32%
    skew: PASS every port register within 40.0 ps of the mean
    scan: PASS build/fast/meco_export/6_final.v [226 s]
    reset: PASS build/fast/meco_export/6_final.v [7 s]
    frozen: PASS die, 1503 signal pins, 2 supply pins and 90 supply wires on M8 and M9 as in the frozen layout
    base: PASS the base layers equal the record views/cps_fast/base_layers.txt
    cones: PASS eco_cone_check: PASS all 352 differences lie inside the cones of 64 changed registers [10 s]

The sign-off command ran with ``--release``, its ten faults planted::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  size         2 of 2 items passed, 45 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 96 s
    PASS  placement    4 of 4 items passed, 96 s
    PASS  bench        15 of 15 items passed, 118 s
    PASS  design       14 of 14 items passed, 158 s
    PASS  grid         7 of 7 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  frozen       5 of 5 items passed, 296 s
    PASS  lvs          7 of 7 items passed, 627 s
    PASS  crossings    2 of 2 items passed, 690 s
    PASS  macros       19 of 19 items passed, 810 s
    PASS  electrical   13 of 13 items passed, 873 s
    PASS  parasitics   3 of 3 items passed, 874 s
    PASS  slack        36 of 36 items passed, 877 s
    PASS  corners      11 of 11 items passed, 877 s
    PASS  power        3 of 3 items passed, 912 s
    PASS  gatesim      24 of 24 items passed, 933 s
    PASS  rtl          7 of 7 items passed, 1010 s
    PASS  ir           2 of 2 items passed, 1168 s
    PASS  drc          3 of 3 items passed, 1317 s
    PASS  mutants      2 of 2 items passed, 1339 s
    PASS  exceptions   3 of 3 items passed, 2830 s
    PASS  clocks       10 of 10 items passed, 2831 s
    PASS  constrained  19 of 19 items passed, 2831 s
    PASS  sdc          20 of 20 items passed, 2832 s
    PASS  routing      6 of 6 items passed, 3052 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 422 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cps_meco: 32 passed; not applicable: antenna, levels

Release 1.1, release run R2L of layout L6: ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=frozen SIGNOFF_JOBS=8`` on a clean
clone of commit 6fafba7 with an empty build folder, 00:08 to 01:11
(3,736 s). The flow rebuilt L6 from the RTL, the own checks passed, and the
sign-off command ran with ``--release``, its five faults planted::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 41 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 82 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  crossings    2 of 2 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  lvs          7 of 7 items passed, 528 s
    PASS  placement    4 of 4 items passed, 640 s
    PASS  grid         7 of 7 items passed, 646 s
    PASS  electrical   13 of 13 items passed, 653 s
    PASS  parasitics   3 of 3 items passed, 657 s
    PASS  slack        36 of 36 items passed, 659 s
    PASS  corners      11 of 11 items passed, 659 s
    PASS  gatesim      22 of 22 items passed, 692 s
    PASS  power        3 of 3 items passed, 894 s
    PASS  rtl          7 of 7 items passed, 932 s
    PASS  ir           2 of 2 items passed, 1106 s
    PASS  macros       19 of 19 items passed, 1115 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1224 s
    PASS  exceptions   3 of 3 items passed, 2537 s
    PASS  clocks       10 of 10 items passed, 2538 s
    PASS  constrained  19 of 19 items passed, 2538 s
    PASS  sdc          20 of 20 items passed, 2539 s
    PASS  routing      6 of 6 items passed, 2815 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 469 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cps: 31 passed; not applicable: frozen, antenna, levels

Release 1.1, release run R2E of the ECO database: ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=eco SIGNOFF_JOBS=8`` on a clean clone
of commit 6fafba7 with an empty build folder, 23:06 to 00:08 (3,709 s). The
flow rebuilt L6 from the RTL and the ECO database from it, the own checks
passed, and the sign-off command ran with ``--release``, its seven faults
planted::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  size         2 of 2 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 84 s
    PASS  bench        15 of 15 items passed, 110 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  design       14 of 14 items passed, 170 s
    PASS  crossings    2 of 2 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  frozen       3 of 3 items passed, 341 s
    PASS  placement    4 of 4 items passed, 352 s
    PASS  lvs          7 of 7 items passed, 582 s
    PASS  gatesim      24 of 24 items passed, 707 s
    PASS  macros       19 of 19 items passed, 809 s
    PASS  parasitics   3 of 3 items passed, 816 s
    PASS  electrical   13 of 13 items passed, 816 s
    PASS  slack        36 of 36 items passed, 819 s
    PASS  corners      11 of 11 items passed, 819 s
    PASS  power        3 of 3 items passed, 837 s
    PASS  rtl          7 of 7 items passed, 932 s
    PASS  ir           2 of 2 items passed, 1073 s
    PASS  mutants      2 of 2 items passed, 1223 s
    PASS  drc          3 of 3 items passed, 1223 s
    PASS  exceptions   3 of 3 items passed, 2502 s
    PASS  clocks       10 of 10 items passed, 2503 s
    PASS  constrained  19 of 19 items passed, 2503 s
    PASS  sdc          20 of 20 items passed, 2504 s
    PASS  routing      6 of 6 items passed, 2693 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 438 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cps_eco: 32 passed; not applicable: antenna, levels

Release 1.1, release run R2F of the faster grade: ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=fast SIGNOFF_JOBS=8`` on a clean clone
of commit 6fafba7 with an empty build folder, 21:59 to 23:05 (3,920 s). The
flow rebuilt L6 and the faster grade from the RTL, the own checks passed,
and the sign-off command ran with ``--release``, its seven faults planted::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  size         2 of 2 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 79 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  bench        15 of 15 items passed, 112 s
    PASS  design       14 of 14 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  frozen       3 of 3 items passed, 248 s
    PASS  crossings    2 of 2 items passed, 623 s
    PASS  grid         7 of 7 items passed, 637 s
    PASS  lvs          7 of 7 items passed, 643 s
    PASS  parasitics   3 of 3 items passed, 830 s
    PASS  electrical   13 of 13 items passed, 830 s
    PASS  slack        36 of 36 items passed, 833 s
    PASS  corners      11 of 11 items passed, 834 s
    PASS  gatesim      24 of 24 items passed, 871 s
    PASS  macros       19 of 19 items passed, 902 s
    PASS  rtl          7 of 7 items passed, 931 s
    PASS  power        3 of 3 items passed, 956 s
    PASS  ir           2 of 2 items passed, 1182 s
    PASS  drc          3 of 3 items passed, 1285 s
    PASS  mutants      2 of 2 items passed, 1330 s
    PASS  exceptions   3 of 3 items passed, 2713 s
    PASS  clocks       10 of 10 items passed, 2714 s
    PASS  constrained  19 of 19 items passed, 2714 s
    PASS  sdc          20 of 20 items passed, 2715 s
    PASS  routing      6 of 6 items passed, 2886 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 407 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cps_fast: 32 passed; not applicable: antenna, levels

Record run S11 of the faster grade, ``signoff run signoff/cps_fast.toml
--record -j 8`` on commit ad883aa with the layout that ``make fast-gds``
built (run F1), 20:41 to 21:29::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  size         2 of 2 items passed, 41 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 79 s
    PASS  bench        15 of 15 items passed, 119 s
    PASS  crossings    2 of 2 items passed, 169 s
    PASS  design       14 of 14 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  coverage     3 of 3 items passed, 304 s
    PASS  frozen       3 of 3 items passed, 427 s
    PASS  grid         7 of 7 items passed, 473 s
    PASS  parasitics   3 of 3 items passed, 659 s
    PASS  electrical   13 of 13 items passed, 660 s
    PASS  placement    4 of 4 items passed, 666 s
    PASS  slack        36 of 36 items passed, 666 s
    PASS  corners      11 of 11 items passed, 666 s
    PASS  lvs          7 of 7 items passed, 766 s
    PASS  gatesim      24 of 24 items passed, 892 s
    PASS  rtl          7 of 7 items passed, 1043 s
    PASS  power        3 of 3 items passed, 1070 s
    PASS  macros       19 of 19 items passed, 1176 s
    PASS  ir           2 of 2 items passed, 1263 s
    PASS  drc          3 of 3 items passed, 1360 s
    PASS  mutants      2 of 2 items passed, 1362 s
    PASS  exceptions   3 of 3 items passed, 2528 s
    PASS  constrained  19 of 19 items passed, 2529 s
    PASS  clocks       10 of 10 items passed, 2530 s
    PASS  sdc          20 of 20 items passed, 2530 s
    PASS  routing      6 of 6 items passed, 2881 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cps_fast: 30 passed; not applicable: antenna, levels, faults, record

Release run R1, from ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``
on a clean clone of commit 63a154e with an empty build folder: the flow
rebuilt layout L6 and the ECO database, and the sign-off command ran on
each with ``--release``. The ECO database (``cps_eco``, run R1E, 11:29 to
12:47)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 78 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 131 s
    PASS  bench        15 of 15 items passed, 147 s
    PASS  design       14 of 14 items passed, 184 s
    PASS  crossings    2 of 2 items passed, 288 s
    PASS  equiv        6 of 6 items passed, 418 s
    PASS  coverage     3 of 3 items passed, 443 s
    PASS  frozen       3 of 3 items passed, 664 s
    PASS  electrical   13 of 13 items passed, 1085 s
    PASS  parasitics   3 of 3 items passed, 1092 s
    PASS  slack        36 of 36 items passed, 1107 s
    PASS  corners      11 of 11 items passed, 1108 s
    PASS  placement    4 of 4 items passed, 1116 s
    PASS  lvs          7 of 7 items passed, 1214 s
    PASS  gatesim      24 of 24 items passed, 1253 s
    PASS  grid         7 of 7 items passed, 1333 s
    PASS  power        3 of 3 items passed, 1721 s
    PASS  rtl          7 of 7 items passed, 2068 s
    PASS  ir           2 of 2 items passed, 2202 s
    PASS  macros       19 of 19 items passed, 2226 s
    PASS  drc          3 of 3 items passed, 2234 s
    PASS  mutants      2 of 2 items passed, 2306 s
    PASS  exceptions   3 of 3 items passed, 4133 s
    PASS  clocks       10 of 10 items passed, 4135 s
    PASS  constrained  19 of 19 items passed, 4135 s
    PASS  sdc          20 of 20 items passed, 4137 s
    PASS  routing      6 of 6 items passed, 4671 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cps_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Layout L6 (``cps``, run R1F, 12:56 to 14:20)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 62 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  structure    7 of 7 items passed, 82 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 112 s
    PASS  crossings    2 of 2 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  lvs          7 of 7 items passed, 730 s
    PASS  grid         7 of 7 items passed, 797 s
    PASS  equiv        6 of 6 items passed, 839 s
    PASS  placement    4 of 4 items passed, 895 s
    PASS  gatesim      22 of 22 items passed, 1049 s
    PASS  macros       19 of 19 items passed, 1162 s
    PASS  parasitics   3 of 3 items passed, 1247 s
    PASS  electrical   13 of 13 items passed, 1247 s
    PASS  slack        36 of 36 items passed, 1252 s
    PASS  corners      11 of 11 items passed, 1252 s
    PASS  power        3 of 3 items passed, 1272 s
    PASS  rtl          7 of 7 items passed, 1369 s
    PASS  ir           2 of 2 items passed, 1612 s
    PASS  drc          3 of 3 items passed, 1766 s
    PASS  mutants      2 of 2 items passed, 1870 s
    PASS  exceptions   3 of 3 items passed, 4493 s
    PASS  clocks       10 of 10 items passed, 4495 s
    PASS  constrained  19 of 19 items passed, 4495 s
    PASS  sdc          20 of 20 items passed, 4497 s
    PASS  routing      6 of 6 items passed, 5025 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of both passed (``build/signoff/own_eco/results.txt`` and
``build/signoff/own/results.txt``); the record of the late change in
``runs/`` gives them in full.


Whole run S7 on layout L6 (frozen RTL, commit 48920bf), from ``make signoff``
on a clean clone of commit e0d4c91, without ``--record``, with
``patience = 3``; the sign-off command ran from about 05:40 to 07:31, and
the flow and own checks before it took about 35 minutes. Its verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 91 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  design       14 of 14 items passed, 114 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 294 s
    PASS  crossings    2 of 2 items passed, 316 s
    PASS  grid         7 of 7 items passed, 328 s
    PASS  equiv        6 of 6 items passed, 686 s
    PASS  lvs          7 of 7 items passed, 1152 s
    PASS  bench        14 of 14 items passed, 1950 s
    PASS  coverage     3 of 3 items passed, 2319 s
    PASS  electrical   13 of 13 items passed, 2465 s
    PASS  parasitics   3 of 3 items passed, 2469 s
    PASS  corners      11 of 11 items passed, 2475 s
    PASS  slack        36 of 36 items passed, 2476 s
    PASS  rtl          7 of 7 items passed, 2722 s
    PASS  power        3 of 3 items passed, 3135 s
    PASS  macros       19 of 19 items passed, 3634 s
    PASS  gatesim      22 of 22 items passed, 3724 s
    PASS  ir           2 of 2 items passed, 4314 s
    PASS  drc          3 of 3 items passed, 6485 s
    PASS  mutants      2 of 2 items passed, 6891 s
    PASS  exceptions   3 of 3 items passed, 7515 s
    PASS  constrained  19 of 19 items passed, 7517 s
    PASS  clocks       10 of 10 items passed, 7517 s
    PASS  sdc          20 of 20 items passed, 7520 s
    PASS  routing      6 of 6 items passed, 7855 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the same ``make signoff`` (``build/signoff/own/results.txt``)::

    fpcheck: PASS 
    slvt: PASS 1.2% of 96705 cells, at most 32%
    skew: PASS every port register within 44.4 ps of the mean
    scan: PASS build/flow/export/6_final.v [429 s]
    reset: PASS build/flow/export/6_final.v [18 s]

Slack in ps from the run's summary (``build/signoff/summary.rst``), setup and
hold at each mode and corner: func SS +44.6 / +19.6, TT +183.5 / +12.6, FF
+233.7 / +5.4; shift SS +5584.3 / +19.6, TT +5695.5 / +12.6, FF +5753.1 /
+5.4.

Whole run S5 on layout L5 (frozen RTL, commit 48920bf), from ``make signoff``
on commit db84a78, with ``patience = 3``, 7,400 s or so::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    7 of 7 items passed, 86 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 126 s
    PASS  placement    4 of 4 items passed, 208 s
    PASS  grid         7 of 7 items passed, 289 s
    PASS  equiv        6 of 6 items passed, 307 s
    PASS  coverage     3 of 3 items passed, 340 s
    PASS  crossings    2 of 2 items passed, 642 s
    PASS  lvs          7 of 7 items passed, 1004 s
    PASS  bench        14 of 14 items passed, 1931 s
    PASS  rtl          7 of 7 items passed, 2035 s
    PASS  macros       19 of 19 items passed, 2404 s
    PASS  parasitics   3 of 3 items passed, 2452 s
    PASS  electrical   13 of 13 items passed, 2452 s
    PASS  slack        36 of 36 items passed, 2458 s
    PASS  corners      11 of 11 items passed, 2458 s
    PASS  power        3 of 3 items passed, 2588 s
    PASS  gatesim      22 of 22 items passed, 3064 s
    PASS  ir           2 of 2 items passed, 3393 s
    PASS  drc          3 of 3 items passed, 6158 s
    PASS  mutants      2 of 2 items passed, 6511 s
    PASS  exceptions   3 of 3 items passed, 7394 s
    PASS  constrained  19 of 19 items passed, 7396 s
    PASS  clocks       10 of 10 items passed, 7396 s
    PASS  sdc          20 of 20 items passed, 7398 s
    PASS  routing      6 of 6 items passed, 7939 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       12 of 13 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, timed_endpoints
    SIGNOFF FAIL cps (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The one failing item is the record: the three figures of the timing audits
were not yet in ``runs/signoff.csv``. It stands in ``signoff/pending``.

Earlier, whole run S4 on layout L5 (frozen RTL, commit 48920bf), from ``make signoff``
on commit 1bc4106, 7,047 s::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 92 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  structure    7 of 7 items passed, 117 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    2 of 2 items passed, 355 s
    PASS  grid         7 of 7 items passed, 477 s
    PASS  equiv        6 of 6 items passed, 614 s
    PASS  placement    4 of 4 items passed, 626 s
    PASS  lvs          7 of 7 items passed, 1222 s
    PASS  coverage     3 of 3 items passed, 1775 s
    PASS  bench        14 of 14 items passed, 1979 s
    PASS  macros       19 of 19 items passed, 2180 s
    PASS  electrical   13 of 13 items passed, 2339 s
    PASS  parasitics   3 of 3 items passed, 2343 s
    PASS  slack        36 of 36 items passed, 2349 s
    PASS  corners      11 of 11 items passed, 2349 s
    FAIL  rtl          7 of 8 items passed, 2465 s
            fail pending/registers: nothing fails under the pending row cps:rtl:registers: remove the row
    PASS  power        3 of 3 items passed, 2603 s
    FAIL  ir           2 of 3 items passed, 3140 s
            fail pending/*: nothing fails under the pending row cps:ir: remove the row
    FAIL  gatesim      22 of 24 items passed, 3376 s
            fail pending/synth/test=blocked: nothing fails under the pending row cps:gatesim:synth/test=blocked: remove the row
            fail pending/final/test=blocked: nothing fails under the pending row cps:gatesim:final/test=blocked: remove the row
    PASS  drc          3 of 3 items passed, 5981 s
    ERROR sdc          0 of 1 items passed, 6043 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/cps-build/signoff/full/timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 6043 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/cps-build/signoff/full/timing/func/SS/audit.log
    ERROR clocks       0 of 1 items passed, 6043 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/cps-build/signoff/full/timing/func/SS/audit.log
    ERROR constrained  0 of 1 items passed, 6043 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/cps-build/signoff/full/timing/func/SS/audit.log
    PASS  routing      6 of 6 items passed, 6713 s
    PASS  mutants      2 of 2 items passed, 7047 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cps: run once with --record, and commit it
    SIGNOFF FAIL cps (not signed off): 21 passed; failed: gatesim, rtl, ir, clocks, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

The rows of ``signoff/pending`` that gatesim, rtl and ir failed on were
stale and have been removed. The four timing audits failed on the default
time-out of 60 minutes; the configuration now sets ``patience = 3``.

The four audits in a run of their own with ``patience = 3``, 5,684 s::

    PASS  exceptions   3 of 3 items passed, 5680 s
    PASS  constrained  19 of 19 items passed, 5682 s
    PASS  clocks       10 of 10 items passed, 5682 s
    PASS  sdc          20 of 20 items passed, 5684 s

