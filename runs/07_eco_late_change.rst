Late change as an ECO on layout L6
==================================

The late change drops credit returns to disabled windows and counts them in
status counters 12 to 15. Its RTL and bench are patches in ``eco/``; the
patched RTL adds 72 flops and, in a fresh synthesis, 648 cells. ``make eco``
(commit 7150e57) makes it on the final database of L6, as the design plan's
section Late change describes.

How the ECO was found
---------------------

A first attempt added a hand-written block of new logic beside the frozen
cells and rewired the nets that carry the changed signals: the two add stage
enables, the pair flag, the packet's accept and the reply value. The
equivalence check against the patched RTL then failed on 22 points, among
them ``u_ingress0.ready_q`` and ``ready_d``. Synthesis had built the accept
condition a second time inside the ingress's ready logic, from the same
registers, so no single frozen net carried it. A random simulation of both
netlists found 37 register inputs whose values differ, against the 20 that
the RTL diff points at. The ECO was therefore rebuilt to take in the whole
patched synthesis and let the router's netlist update pair it with the
layout by function:

.. code-block:: text

   [INFO ECO-0020] Of 88169 inputs of registers, blocks and output ports 308 get another signal.
     778 gates of the new netlist come, 0 signals are mended by a few gates, 923 inputs of gates move.
     The solver proved 11151 nets equal and gave up on 0.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 72 come, 0 go, 0 change their kind

The first run of that kind hung 23 of the new flops on one clock leaf. The
script now spreads them over the ungated leaves, at most four to a leaf
(22 leaves), which raised setup after repair from +2.2 to +8.3 ps.

Results
-------

From the ECO's flow log and report, ``make own-checks-eco`` and
``signoff run signoff/cps_eco.toml --only equiv,frozen,size`` and
``--only frozen,goals`` on the database of commit 7150e57. The whole
sign-off of the ECO database follows in the next section.

==============================  ==============  ==============
Figure                          L6              ECO
==============================  ==============  ==============
standard cells                  96,705          99,046
hold buffers                    7,307           7,900
cells added / removed           -               2,527 / 249
start cells resized / moved     -               1 / 1
nets rerouted                   -               5,525
flops                           20,605          20,677
scan chains                     1,287 to 1,288  1,291 to 1,293
setup WNS in the flow, SS       +42.5 ps        +8.4 ps
hold WNS in the flow            +6.3 ps         +10.4 ps
port-flop skew, own check       11.1 ps         12.3 ps
SLVT share                      1.2%            1.9%
flow time                       314 s           about 150 s
==============================  ==============  ==============

Every goal of ``signoff/cps_eco.toml`` that these runs measure passes:
cells moved 1 (at most 10), added 2,527 (2,900), removed 249 (950), nets
rerouted 5,525 (8,000). The sign-off equivalence check proves the ECO
netlist equal to the resynthesized patched RTL (6 of 6 items, 264 s), and
the frozen check finds pins, pin order and outline unchanged. The own checks
pass: floorplan and scan, SLVT, port skew, the scan shift simulation through
all 16 chains (456 s), the four-state reset check, and the macros and pins
against L6 (16 macros and 1,505 pins).

Setup fell from +42.5 ps to +8.4 ps in the flow's final report. The worst
path is new: from a queued operation (``u_config.g_entry[1].op_entry_q[1]``)
through the grown status multiplexer into the reply value
(``u_config.value_q[15]``). The repair on the routed wires was left at
that. In sign-off timing, below, the worst setup path at SS is another,
+19.0 ps: from ingress 1's ``data_q[62]`` through its check bits into
``u_ingress1.beat_check[0]``, a frozen path into which the ECO put three
inverters and an XNOR (``eco22861``, ``eco23744``, ``eco23745``,
``eco22862``). In the frozen layout's sign-off (run R1F) the worst path at
SS is another, from bank 3's register file into ``d_excess[16]``,
+44.6 ps; the slack of the ingress path there was not read.

Sign-off
--------

Record run S8: ``make signoff-eco SIGNOFF_FLAGS=--record`` with 8 jobs on
commit 77b7745 wrote the fourteen figures of ``cps_eco`` to
``runs/signoff.csv`` (commit 63a154e): setup slack 0.018989 ns, hold slack
0.010012 ns, power 143.179 mW, cell area 15,883.5 um2, 80,284 cells at
synthesis, 90,402 timed endpoints, 2 exceptions and none excepted, wire
length 1.05841e6 um, 3,301 bench cycles. Its report and log were not kept.

Release run R1: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a
clean clone of commit 63a154e, from an empty build folder. It rebuilt both
layouts from the RTL (the frozen layout and the ECO in about five minutes, with
the same flow figures as before: setup +42.5 and +8.4 ps), ran the ECO's own
checks and its sign-off (R1E), then the frozen design's own checks and its
sign-off (R1F). The ECO's sign-off command ran from 11:29 to 12:47 with
``--release``, and its verdict lines were::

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

Its own checks (``build/signoff/own_eco/results.txt``)::

    fpcheck: PASS
    slvt: PASS 1.9% of 99046 cells, at most 32%
    skew: PASS every port register within 44.4 ps of the mean
    scan: PASS build/flow/eco_export/6_final.v [392 s]
    reset: PASS build/flow/eco_export/6_final.v [16 s]
    frozen: PASS 16 macros and 1505 pins in their frozen places

The run's notes say what its passes rest on. The rtl check proved 65,668 of
65,763 compare points and took 95 (free counters of staging 0 and others)
on 20,000 random cycles. DRC ran on 113 of the die's 561 windows, and 72,766
markers lie in 14 rules that stock blocks break too. The mutants are the
same three survivors as in the frozen design (record of the frozen design's
sign-off, Tests for the surviving mutants):
staging 1's round-robin pointer bit, bank 0's read enable and bank 1's
pending bit, none of which the ports show.

The frozen design's sign-off command in the same ``make signoff`` (R1F) ran
from 12:56 to 14:20, and its verdict lines were::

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

Its own checks (``build/signoff/own/results.txt``)::

    fpcheck: PASS
    slvt: PASS 1.2% of 96705 cells, at most 32%
    skew: PASS every port register within 44.4 ps of the mean
    scan: PASS build/flow/export/6_final.v [361 s]
    reset: PASS build/flow/export/6_final.v [13 s]

``make signoff`` ended with status 0. Run R1F gives the figures of run S7
on L6 again: the same slack at every mode and corner, 143.3 mW and 96,705
placed cells.

Before and after
~~~~~~~~~~~~~~~~

The table below is written by ``scripts/compare_signoff.py`` from the
``report.json`` of runs R1F and R1E::

    python3 scripts/compare_signoff.py build/signoff/full/report.json \
      build/signoff/eco_full/report.json --before "L6 (run R1F)" --after "ECO (run R1E)"

Cells added, removed, resized and moved and nets rerouted are the ECO run's
comparison with its start database. Both databases carry the same power
grid and macros, and the IR drop peaks at the same register file, so the
drop is the same to 0.1 mV.

.. include:: signoff_compare.rst

Weaknesses of the bench for the late change
-------------------------------------------

Found by reading the patched reference model against the interface
specification, After the late change, and not fixed:

- The reference model has no drain of held returns before a context write:
  it folds them in at the write. When a drain runs before a packet that
  disables the window and raises its FIFO size, and the count plus the held
  returns exceeds the old size, the RTL clamps them at the old size, as the
  specification's section After the late change allows, and the model would
  not; in a worked example it predicts a count of 75 where the RTL gives 69.
- The run ``drops`` never sends a disable that also changes the size with
  returns held, so the bench has never met the case above.
- The meet phases check the drop totals and the counts after the packet, so
  the boundary between a return folded by the packet (cycle r - 6) and one
  held for a later drain (r - 5) is not pinned by a phase of its own.
