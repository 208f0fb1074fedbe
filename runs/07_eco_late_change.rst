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
sign-off of the ECO database has not been run.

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
(``u_config.value_q[15]``). The repair on the routed wires was left at that. Sign-off timing of the ECO database, DRC, IR drop and power
are still to be run, so the table gives no sign-off figure for it.
