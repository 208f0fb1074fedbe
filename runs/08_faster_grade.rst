Faster grade at 1.25 GHz
========================

The faster grade is the late change's RTL at 800 ps in the outline, pins,
pin order and supply straps of layout L6. ``make fast-gds`` builds it from
the late change's patched sources with the frozen flow and the faster clock
(commit 1293ff7 and later, results in ``build/fast``). Three runs decided
it: the first placement at 800 ps (run F0), the routed layout of the same
flow (F1), and the sign-off runs on F1 (S9 to S11).

First placement
---------------

Run F0 is the frozen flow through detailed placement with only the clock
changed, read with ``make fast-path-groups`` before any timing repair, with
ideal clocks and placement wires. Synthesis for the 800 ps clock came out at
82,065 cells (80,284 for the late change at 888 ps) and estimated the clock
missed by 5 ps. After placement the worst paths ran from ingress 1's header
queue pointer into ingress 0's queue and counters, through both ports' bank
requests, the arbitration and ingress 0's pop:

.. code-block:: text

   group                             worst ps     TNS ps  < margin  failing
   ingress queue and arbitration       -217.7   -51124.6       286      286
   accumulator                         -121.8    -1644.7      1355       29
   credit engine, other                -110.7    -2478.9       157       49
   ingress check bits                   -44.3     -413.4        80       19
   staging, other                       -37.8     -157.8       921       13
   D into result                        -32.2      -56.5        48        3
   merge loop                           -18.1      -41.5        10        3
   staging recheck                       -9.4       -9.4        21        1

The worst path starts at ``u_ingress1.head_q[0]``, an SDFHx1 with a fanout
of 4 and a 225 ps output slew, and ends at
``u_ingress0.queue_tag_q[0][8]``: 962 ps of arrival against 744 ps
required. L6's placement, timed the same way at 800 ps, was at -82.7 ps on
a path of the same kind (``u_ingress1.d_config_q`` to
``u_ingress0.count_q[2]``). Neither figure includes timing repair, which the
flow runs only once the clock tree is built, so the next step was the whole
flow unchanged, to see what repair leaves before changing anything. The
budgets and means of the design plan's section Faster grade were set from
this reading and from the late change's routed timing at 888 ps.

Routed layout
-------------

Run F1 is the same flow through GDS. Its first pass found the scan enable
tree unbuilt: placement repair at 800 ps had put a clock inverter
(``CKINVDCx16``) behind the scan_en input buffer, and the tree builder's
search for the old repair cells stopped at it, so the tree kept 1 load
instead of 21,248. The search now passes clock inverters too (commit
1293ff7). L6's scan_en net had none, and ``make gds`` rebuilt L6 from the
clock tree on with the same DEF and netlist, byte for byte.

After the fix the tree has 547 buffers, as in L6, and the routed layout
meets every path group in the flow's timing on extracted wires:

=================================  ===============  ===============
Path group, setup at SS (flow)      L6 at 888 ps     F1 at 800 ps
=================================  ===============  ===============
bank read into D                    +42.5 ps         +30.1 ps
ingress check bits                  +45.4 ps         +33.4 ps
staging, other                      +46.4 ps         +44.1 ps
D into result                       +55.0 ps         +38.4 ps
credit engine, other                +56.5 ps         +37.0 ps
merge loop                          +64.1 ps         +60.7 ps
push and crossbar                   +69.0 ps         +29.0 ps
ingress queue and arbitration       +79.9 ps         +78.9 ps
configuration, other                +85.2 ps         +85.5 ps
accumulator                         +91.1 ps         +41.7 ps
push pins                           +97.9 ps         +82.6 ps
staging recheck                     over 100 ps      +40.8 ps
context read into staging command   +46.4 ps         +79.3 ps
status multiplexer                  over 100 ps      over 100 ps
response                            over 100 ps      +94.9 ps
all groups, TNS                     0                0
=================================  ===============  ===============

The L6 column is ``make path-groups PATHS_STAGE=6_final`` on L6's routed
layout; the late change's layout at 888 ps, which the plan's budgets start
from, had +8.4 ps in the status multiplexer and +10.2 ps in the ingress
check bits. Every group kept at least 29 ps at 800 ps. The status
multiplexer and the ingress check bits, the two weakest at 888 ps, gained
most: synthesis for the faster clock built them differently, and a new
layout carries none of the ECO's cells on the ingress path. The merge loop
lost 3.4 ps against L6 and the bank read 12.4 ps, far less than the 88 ps
that the period lost, because synthesis and repair aimed at the shorter
period. Repair used SLVT cells for 7.9% of the cells, a quarter of the
shared cap. No useful skew, RTL change, floorplan change or exception was
needed, and none was made.

The placer put the credit engine round the four banks at the centre, as in
L6 (``doc/layout_fast.png``). The banks stayed where L6 has them, so the
static drop of the faster grade was checked on F1 itself with the scaled
macro power (run S10): VDD 1.95% at bank 3 and VSS 1.66% at bank 0, against
1.76% and 1.49% at 888 ps, 0.19 points higher as the review expected.

.. figure:: ../doc/layout_fast.png

   The faster grade's routed layout, drawn from its DEF by
   ``make pictures PICTURES_DEF=build/fast/export/6_final.def``.

Hold buffers
------------

F1 has 7,668 hold buffers (``scripts/buffer_classes.py`` on the final
netlist), 361 more than L6: 225 more at flop D pins and 357 more at macro
inputs, 245 fewer at scan inputs. Hold at FF was +5.1 ps in the flow and
+3.0 ps in sign-off, on staging 0's write data into a data macro, whose
inputs need 50 ps of hold.

Sign-off
--------

Run S9, ``signoff run signoff/cps_fast.toml --only slack,electrical`` on F1,
passed all 36 slack items: setup +23.0 ps at SS, from ``rst_n`` into
``u_push0.push_valid`` within the 400 ps input budget, and hold +3.0 ps at
FF, from staging 0's ``write_data_q[236]`` into a data macro's write data.
Run S10 (``--only power,ir,grid``) gave the drop above. Run S11 is the whole
run with ``--record`` and 8 jobs on commit ad883aa, which wrote the 14
figures of ``cps_fast`` to ``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       3 of 3 items passed, 427 s
   PASS  slack        36 of 36 items passed, 666 s
   PASS  ir           2 of 2 items passed, 1263 s
   PASS  drc          3 of 3 items passed, 1360 s
   PASS  routing      6 of 6 items passed, 2881 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cps_fast: 30 passed; not applicable: antenna, levels, faults, record

Its faults were planted only in a release run, so S11 ran none. A
faults-only run of a copy of the configuration without ``release = true``
caught all seven (400 s): a swapped scan chain pair, a flop without its reset,
two south pins swapped, 40% of the cells in SLVT, a port flop on the tree's
root, a moved pin and a moved M9 strap. The own checks pass on F1: floorplan
and scan, SLVT 7.9%, port-flop skew 14.8 ps against 40 ps, the scan shift
through all 16 chains (296 s), the four-state reset, and pins and supply
straps against L6 (1,503 signal pins, 2 supply pins, 90 supply wires on M8
and M9). As in release 1.0, DRC ran on 113 of the die's 561 windows, and the
sign-off's own proof of the synthesized netlist against the RTL rests 90 of
65,763 compare points on 20,000 random cycles.

Before and after
----------------

L6 at 888 ps from release run R1F (``runs/signoff_compare.rst``) and the
faster grade at 800 ps from run S11, except where a row names another run.

================================  ===================  ===================
Figure                            L6, 888 ps           faster grade, 800 ps
================================  ===================  ===================
setup WNS, func SS                +44.6 ps             +23.0 ps
setup TNS, func SS                0                    0
setup WNS, shift SS               +5,584.3 ps          +5,623.0 ps
hold WNS, func FF                 +5.4 ps              +3.0 ps
hold WNS, shift FF                +5.4 ps              +3.0 ps
setup by path group               see the table above  see the table above
SLVT share (own check)            1.2%                 7.9%
cells at synthesis                79,636               82,049
placed standard cells             96,705               100,961
hold buffers, flop D (F1, L6)     3,059                3,284
hold buffers, macro inputs        2,223                2,580
hold buffers, scan inputs         1,937                1,692
hold buffers, other               88                   112
cell area                         15,666.5 um2         15,956.0 um2
utilization                       59.5%                60.1%
wire length                       1,016,265 um         1,110,076 um
power on the workload, TT         143.3 mW             157.9 mW
IR drop VDD                       1.76%                1.95%
IR drop VSS                       1.49%                1.66%
port-flop skew, SS to FF          10.8 ps of 44 ps     16.1 ps of 40 ps
clock skew                        31.9 ps              32.7 ps
flow time, synthesis to GDS       314 s (run L6)       about 260 s (run F1)
================================  ===================  ===================

Hold buffers are counted by ``scripts/buffer_classes.py`` on each final
netlist. The flow times are from the stage logs of each run, on this
machine with 4 threads (8 in routing).

Release run
-----------

Release run R2F is ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_LEVELS=fast SIGNOFF_JOBS=8`` on a clean clone of commit 6fafba7
with an empty build folder (3,920 s). The flow rebuilt L6 and the faster
grade from the RTL with the flow figures of F1, every own check passed, and the sign-off
command ended SIGNOFF PASS for ``cps_fast`` with 32 checks passed: its
seven planted faults were each caught, and the 16 recorded figures of run
S11 came out again (``runs/signoff_excerpt.rst``).

What was not done
-----------------

No RTL change for speed, no useful skew and no floorplan change were tried,
since the first layout met every budget; the plan's remedies for the merge
loop and the bank read stay unused, and so only one attempt was made.

Flow figures and repeatability
------------------------------

Two figures of F1's setup stand in the flow, from two stages and two
reports. +27.1 ps setup and +5.1 ps hold are the line that the detailed
route stage prints after its repair on the routed wires
(``tools/route_repair.tcl``, ``logs/asap7/cps/base/5_2_route.log``),
before fill, on the router's own extraction. +29.0 ps is ``make
fast-path-groups PATHS_STAGE=6_final`` (``flow/path_groups.tcl``) on the
final database after fill, extracted again with the kit's rules and timed
with the functional constraints and propagated clocks; it is the figure of
the path-group table above and of the README. Sign-off's +23.0 ps (run S11)
is a third figure, on its own extraction and with its OCV.

Two more builds of the faster grade from the RTL, at the pinned thread
counts (4, and 8 in routing) and from commit cd24683, into folders of their
own (``make fast-gds FAST_DIR=build/fast_rep1`` and ``build/fast_rep2``),
gave the synthesized netlist, the final DEF and the final netlist of F1 byte
for byte, the route stage's line of +27.1 ps and +5.1 ps in both, and +29.0
ps in ``make fast-path-groups`` on the first. The build is repeatable at a
fixed thread count, so the base record of the faster grade with spares
(run record Spares and a metal-only change) can be checked against a
rebuild.

