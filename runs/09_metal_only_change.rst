Spares and a metal-only change
==============================

Release 1.2 puts spare cells into the faster grade's base layers and proves
them with a first metal-only change: the drop counters cleared on read.
``make fast-gds`` builds the faster grade with spares in ``build/fast``
(run F2), ``make meco`` makes the change on it (run M1), and the sign-off
runs are S12 (``cps_fast``, with ``--record``) and M2 (``cps_meco``).

Spares in the faster grade
--------------------------

The first cut of the plan, 125 clusters of 23 combinational spares spread
by the density of each unit's flops, did not fit the change: its patch
needed 89 AND-type cells round the drop counters, and took spares up to 48
um away, 29 of them beyond the 30 um reach. The cluster then got more AND2
and AO22 cells (8 and 4 of 26), and an AO22 or AOI21 may now stand in for an
AND2 or NAND2. The first layout of that plan failed the reach in the
floorplan and scan check: the flops in the staging channels had no spare in
reach, because the clusters kept out of the channels' rooms, and the
clusters followed the dense parts of each unit. With the channels open to
spares, the clusters spread over each unit's area in 5 um squares, and the
counts of engine, staging and ingress raised, every unit met the plan (plan,
Spare cells): 134 clusters, 3,752 cells.

The first layout with that plan (run F2) kept only +0.7 ps of hold at FF in
sign-off (run S12, SIGNOFF PASS, 30 checks), on staging 0's write data into
a data macro, against +5.6 ps in the flow. Hold repair of the faster grade
with spares now keeps 10 ps in the flow instead of 5 ps (run F3), and run
S13, ``signoff run signoff/cps_fast.toml --record -j 8`` on F3 (commit
89ae43f), ended SIGNOFF PASS with 30 checks and 14 figures recorded:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       3 of 3 items passed, 253 s
   PASS  slack        36 of 36 items passed, 799 s
   PASS  ir           2 of 2 items passed, 1040 s
   PASS  drc          3 of 3 items passed, 1246 s
   PASS  routing      6 of 6 items passed, 2877 s
   SIGNOFF PASS cps_fast: 30 passed; not applicable: antenna, levels, faults, record

The clock tree has 20,827 clock pins, the 20,677 registers, the 16 macros
and the 134 spare flops, and the floorplan and scan check finds every spare
flop on an ungated leaf, 10 to 13 buffers below ``clk``. Its own checks
pass on F3 (floorplan and scan with the spares, SLVT, port-flop skew, scan
shift through the 16 chains, reset, pins and straps against L6), and a
faults-only run of a copy of the configuration without ``release = true``
caught all ten planted faults (run FT1, 427 s), the removed spare, the
floating spare input and the spare without dont_touch among them.

Release 1.1's faster grade (F1, sign-off S11) against the faster grade with
spares (F3, sign-off S13):

================================  ===================  ===================
Figure                            release 1.1          release 1.2
================================  ===================  ===================
standard cells placed             100,961              106,436
spares                            none                 3,752: 1,072 AND2x2,
                                                       536 AO22x1, 402 INVx2,
                                                       268 each NAND2x1,
                                                       NOR2x1, OR2x2, 134 each
                                                       BUFx2, AOI21x1,
                                                       OAI21x1, XOR2x1,
                                                       XNOR2x1, SDFHx1,
                                                       TIELOx1
cell area                         15,956.0 um2         16,522.1 um2 (spares
                                                       400.5 um2)
utilization                       60.1%                61.2%
hold buffers                      7,668                9,431
SLVT share (own check)            7.9%                 6.8%
leakage, TT                       2.29 mW              2.29 mW
power on the workload, TT         157.9 mW             159.1 mW
setup WNS, func SS                +23.0 ps             +19.7 ps
setup WNS, shift SS               +5,623.0 ps          +5,633.0 ps
hold WNS, func FF                 +3.0 ps              +11.8 ps
hold WNS, shift FF                +3.0 ps              +11.8 ps
IR drop VDD                       1.95%                1.95%
IR drop VSS                       1.66%                1.65%
port-flop skew, SS                16.1 ps of 40 ps     14.8 ps of 40 ps
clock skew                        32.7 ps              32.5 ps
flow time, synthesis to GDS       158 s                147 s
================================  ===================  ===================

Setup at SS by path group in the flow's routed timing (``make
fast-path-groups PATHS_STAGE=6_final``), worst endpoint of each group:

=================================  ===============  ===============
Path group                          release 1.1      release 1.2
=================================  ===============  ===============
accumulator                         +41.7 ps         +20.9 ps
staging recheck                     +40.8 ps         +23.7 ps
ingress check bits                  +33.4 ps         +26.3 ps
D into result                       +38.4 ps         +27.4 ps
bank read into D                    +30.1 ps         +29.5 ps
credit engine, other                +37.0 ps         +30.9 ps
push and crossbar                   +29.0 ps         +31.8 ps
staging, other                      +44.1 ps         +32.3 ps
merge loop                          +60.7 ps         +50.7 ps
ingress queue and arbitration       +78.9 ps         +57.8 ps
configuration, other                +85.5 ps         +65.0 ps
push pins                           +82.6 ps         +74.2 ps
status multiplexer                  over 100 ps      +87.4 ps
response                            +94.9 ps         +92.7 ps
context read into staging command   +79.3 ps         over 100 ps
=================================  ===============  ===============

Every group keeps more than the plan's 10 ps in the flow. The spares took
room that repair used in release 1.1, and the accumulator, whose credit
return inputs have the shortest budget, lost most (20.8 ps). The leakage
that the spares add (LVT, about 3.5% of the cells) is offset by the lower
SLVT share, so the leakage is unchanged; the extra hold buffers and the
spare flops on the clock tree add 1.2 mW on the workload. The flow times
are from the stage logs of each build on this machine, 4 threads (8 in
routing); release 1.2's synthesis is the same as release 1.1's and took 11
s.

Metal-only change
-----------------

The change's RTL patch keeps the counters' old next value as a net of its
own, reset included (``drop_next``), and puts the clear after it as the last
select before the counters, which take their reset from that net. Without
the old value kept, synthesis built the clear into the counters' logic and
the patch took 241 to 267 cells through their adders, since no net of the
routed layout held the old value. With the old value kept but the reset
outside it, the patch took 109 cells, and bits 0 and 1 of each counter had
two gates in series that missed setup by 6.0 ps in the flow; nearer spares
for them brought that to +9.1 ps, and the final form, one select a bit, to
the figures below. The final patch:

============================  ==============================================
Registers changed             64, ``u_engine.u_accumulator.drop_count``
                              (4 banks of 16 bits)
Patch                         95 cells, taking 82 nets of the layout
Proof                         all 64 registers proved in the first round
                              (7 of them differ under 16,384 random states;
                              earlier forms took 3 rounds and 66
                              counterexamples)
Spares used                   53 AND2x2, 24 AO22x1, 8 INVx2, 4 NOR2x1,
                              2 AOI21x1, 2 OR2x2, 2 XNOR2x1
Of them standing in           16 AO22 for AND2, 2 XNOR2, 2 AOI21 and 1 NOR2
                              for an inverter
By cluster unit               engine 29, staging 1 18, context 0 17,
                              context 1 16, configuration 15
Distance from the aim         at most 23.6 um, mean 7.0 um (reach 30 um)
Nets rerouted                 185, 95 of them new
Base layers                   unchanged: 710,290 instances, checksum equal
                              to ``views/cps_fast/base_layers.txt``
============================  ==============================================

The patch is ``scripts/meco_patch.py`` on the start layout's netlist and the
patched RTL synthesized onto the spares' masters. The aim of a cell is the
mean of its register (four times), the spares already taken by its loads
(twice) and the drivers of the layout's nets that it reads, and cells nearer
the registers choose first, so the gate at each counter's D input sits next
to it. The distance is from that aim. 64 of the cells are the counters'
selects (an AND2 for bits 2 to 15 and an AO22 for bits 0 and 1), and 31 the
decode of the four clears from the configuration unit's request registers.
No spare flop was needed.

The layer-by-layer comparison of the two GDS files (``make meco-layers``,
``scripts/gds_layers.py``) finds every base layer the same, M1 and V0
included, and these layers changed:

.. code-block:: text

   Base layers changed: none
   Metal and via layers changed: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   gds-layers: PASS the base layers are the same, 12 metal and via layers differ

M8, V8 and M9 are unchanged, and so are the supply straps and pins.

Timing of the changed paths, the worst path into the 64 counters' D pins in
the flow's own extraction (``make meco-paths``):

==============================  ===============  ===============
Into the drop counters          cps_fast         cps_meco
==============================  ===============  ===============
setup at SS, func               +106.2 ps        +56.9 ps
hold at FF, func                +32.2 ps         +46.8 ps
==============================  ===============  ===============

Hold is met with margin, so no hold fix was made, and the script has none:
a spare buffer on a new path would be the means if one were needed. The
whole layout's worst setup in the flow stays that of the faster grade
(+23.7 ps, in the final report of both), and the change's paths are 33 ps
from it.

.. figure:: ../doc/layout_meco.png

   The layout after the change with the 95 spares used marked, drawn by
   ``make pictures-meco``: they sit between window context 0 and credit
   bank 0, round the drop counters.

Sign-off of the change
----------------------

Run M2 is ``make signoff-meco SIGNOFF_JOBS=8`` on M1: the own checks, the
hand-off views and the whole sign-off of ``cps_meco``. Every own check
passed (floorplan and scan with 95 spares in use, SLVT 6.8%, port-flop
skew, scan shift through the 16 chains, reset, pins and straps against L6,
the base against the record, and ``make eco-cone-check``: all 352
differences inside the cones of the 64 changed registers). The sign-off
command passed 30 checks and failed ``record`` alone, since
``runs/signoff.csv`` had no row for ``cps_meco`` yet:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       5 of 5 items passed, 268 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cps_meco: run once with --record, and commit it
   SIGNOFF FAIL cps_meco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The frozen check kept ``base_layers``, ``pins``, ``pin_order``, ``outline``
and ``clock_tree`` against the recorded faster grade, and the goals held 0
cells added, removed, moved and resized and 186 nets rerouted (at most 250).
Setup was +19.7 ps at SS and hold +11.7 ps at FF, the faster grade's worst
paths, 159.1 mW on the workload, and IR drop 1.95% on VDD and 1.65% on VSS.
Run M3, ``signoff run signoff/cps_meco.toml --record -j 8`` on the same
layout (commit c43cd9c), ended SIGNOFF PASS with 30 checks and wrote the
level's 14 figures to ``runs/signoff.csv``, the same as M2's:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       5 of 5 items passed, 253 s
   PASS  slack        36 of 36 items passed, 625 s
   PASS  routing      6 of 6 items passed, 2769 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS cps_meco: 30 passed; not applicable: antenna, levels, faults, record

A faults-only run of a copy of the configuration without ``release = true``
caught its ten planted faults (run FT2, 430 s): a base cell moved, which
stopped the change's build, a swapped scan chain pair, a flop without its
reset, two south pins swapped, a floating spare input, 40% SLVT, a port
flop on the tree's root, a moved pin, a moved M9 strap, and a gate rewired
outside the changed registers' cones. The coverage and mutants of the
patched copy (run C1) are 100% of lines, 99.0% of branches (301 of 304),
27 of 30 mutants and 20 of 20 in control; the three survivors are those of
the other levels, and no mutant fell in the changed lines.

What was not done
-----------------

The bench can't reach a reply pushed poisoned: a write error mask lands in
the check bits of the read packet's own line, and the reply replaces that
line's words and goes out clean (review row R31). The rule that a poisoned
reply still clears the counter is stated in the specification and not
tested. The clear's term ``run_q == RUN_IDLE`` is redundant in the bench's
reach (a port takes no beat until the previous packet retires): a variant
without it was not caught, and no test was added for it.
