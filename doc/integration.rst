Integration notes
=================

This note is for the chip team that places Alliston-CPS beside its fabric
stop. It covers what the block expects of its neighbours. Port behaviour is
in the Alliston-CPS interface specification.

Which database
--------------

Four databases are built from this repository, all from the RTL of commit
dffeb4b. Layout L8 is the frozen design. The ECO database E3 is L8 with the
late change, which drops credit returns to disabled windows and counts them
in status counters 12 to 15 (interface specification, After the late
change). Both have the same outline, pins, pin order, macro places and power
grid. The faster grade F5 runs the late change's function at 1.25 GHz
(800 ps). It is a layout of its own with the outline, pins, pin order file
and M8 and M9 supply straps of L8, so it fits the same slot and the same chip
grid; its macros may sit elsewhere, though in this layout they stand where
L8 has them. M6 is F5 with the drop counters cleared on read, made on F5's
spare cells alone. Take the ECO database for a chip at 1.125 GHz and the
faster grade for one at 1.25 GHz. Their sign-off state is stated in the README,
Status. The figures below
from sign-off runs are those of the databases of releases 1.0 and 1.1 (L6,
its ECO and the faster grade without spares), built from the RTL before the
port fault mends, which had the same outline, pins, clock structure and
grid.

Placement and pins
------------------

The block is a hard macro of 327.78 x 163.89 um (53,719.9 um2, 2:1), fixed at
RTL freeze, with every wide interface on its south edge, in the
fabric stop's order: ingress 0, push 0, responses, credit returns, push 1,
ingress 1, each bus in ascending bit order from west to east. Clock, reset
and scan pins are on the north edge, with the clock at the centre. Pins use
M5 on the south edge and M4 or M5 on the north edge, and they never move after
RTL freeze. The pin order file in the repository is the reference.

Signals are routed on M1 to M7 inside the block. M8 and M9 carry the block's
power grid, and the block's supply pins are its M9 straps: VDD and VSS in
pairs every 10.8 um, 1.6 um wide, over the full height. The chip's grid
connects to them from above.

Clock and reset
---------------

``clk`` is the 1.125 GHz fabric clock (888 ps), or 1.25 GHz (800 ps) for
the faster grade, with the same port budgets in absolute time. The block's clock tree starts
at the north pin, and the flops beside the south-edge pins are balanced to
within 5% of the period of the mean arrival, which is what the port budgets
count from. In the sign-off of the ECO database (run R1E) the mean arrival
was 340.7 ps at SS, 255.0 ps at TT and 206.7 ps at FF, and the port flops lay
within 12.5 ps of it at every corner; in that of L6 (run R1F) it was
339.5, 254.0 and 206.0 ps, within 10.8 ps.

The budgets are the external delay allowed at each pin, counted from the
mean clock arrival, with a driving BUFx2 and 4 fF of load assumed at each
port:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Interface
     - Input max
     - Output max
     - Min
   * - ingress 0 and 1
     - 400 ps
     - 400 ps
     - 0 ps
   * - push 0 and 1
     - 400 ps
     - 400 ps
     - 0 ps
   * - responses
     -
     - 355 ps
     - 0 ps
   * - credit returns
     - 490 ps
     -
     - 0 ps
   * - reset and scan
     - 400 ps
     - 400 ps
     - 0 ps

``rst_n`` is synchronous. It must reach the block and the fabric stop on the
same edges, because the two sides of every interface drop their lines in
flight together: a push line cut after its first beat is discarded by the
fabric stop, and the stop's credit counters restart with the block's. Hold
``rst_n`` low for at least two cycles. After ``rst_n`` rises the block
initializes its tables for about 260 cycles with ``ing0_ready`` and
``ing1_ready`` low, and ignores credit returns until ready first rises.

Fabric stop
-----------

Each push port starts with 8 line credits after reset, and the fabric stop
returns one credit a cycle on ``pushN_credit`` as it frees a buffer. The stop
must have 8 line buffers per push port. Credits are not counted while
``rst_n`` is low.

Software
--------

Windows are disabled after reset. To bring a window into use, write its
context (base page, size, target, mode open) and its credit state (count equal
to the FIFO size, tail 0) with CONFIG packets on ingress 0. To change a window,
close it, read its count until it equals the FIFO size, disable it, and write
it again. In the ECO database a return to a disabled window is dropped and
counted, so a window disabled before its credits have come home never gets
them back; the drop counters (status counters 12 to 15) show such returns.

Scan
----

``scan_en`` must be 0 in functional operation. In shift mode the clock runs at
100 MHz and the 16 chains run from ``scan_in[i]`` to ``scan_out[i]``.

Power and IR drop
-----------------

The block's supply pins are its M9 straps. The sign-off analysis of static
IR drop feeds each rail over its 30 pin shapes on M9 as ideal supplies, so it
leaves out the chip grid and bumps above them; the chip team adds their drop
on top. Macro power in that analysis is the specification's figure for each
SRAM and register file (3.0, 2.5, 1.5 and 2.0 mW), because the kit's macros
have no power model. In the ECO database the drop was 1.76% of VDD
(12.3 mV) and 1.49% of VSS (10.4 mV) at 143.2 mW on the sustained workload
at TT, of it 103.6 mW in the macros and 10.3 mW in the clock tree (run R1E);
in L6 it was 1.76% and 1.49% at 143.3 mW (run R1F). The faster grade's
analysis takes the macro power scaled by 888/800 (3.33, 2.775, 1.665 and
2.22 mW), and its drop was 1.95% of VDD (13.7 mV, at bank 3) and 1.66% of
VSS (11.6 mV) at 157.9 mW on the workload at TT, 114.4 mW of it in the
macros (run S10).

Estimates
---------

The kit's SRAMs and register files have typical timing views only. Every
slack on a path through a macro, at SS and FF alike, rests on the typical
view with twice the derate of the standard cells, and is an estimate. Power
and IR drop are estimates too, for the reason above.

Hand-off views
--------------

``make handoff`` writes every view of the three databases: the frozen
layout's to ``build/flow/handoff`` (``make handoff-frozen`` alone), the ECO
database's to ``build/flow/handoff_eco`` (``make handoff-eco``) and the
faster grade's to ``build/fast/handoff`` (``make handoff-fast``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``cps_top.gds``
     - layout with the standard cells merged; the SRAMs are the kit's
       abstract macros with no layout of their own
   * - ``cps_top.lef``
     - abstract with pins, supply pins on M9 and obstructions
   * - ``cps_top_slow.lib``, ``cps_top_fast.lib``
     - timing models at SS and FF, each written in a session with only that
       corner loaded and without the inputs' driving cell
   * - ``cps_top.v``
     - final netlist, tap cells left out
   * - ``cps_top.spef``
     - parasitics of the routed wires (the kit has one extraction rule set)
   * - ``cps_top_func.sdc``, ``cps_top_shift.sdc``
     - constraints of the functional and the scan shift mode, with the port
       budgets resolved against the built clock tree
   * - ``cps_top.pins``
     - the pin order file, the same for every database

The LEF abstract, both timing models, both constraint files and the pin order
file are delivered in the repository, under ``views/cps`` for L8,
``views/cps_eco`` for E3, ``views/cps_fast`` for F5 and ``views/cps_meco``
for M6 (about 8 MB each). The LEF abstracts differ only in their first
line, which names the database. The GDS (200 MB for L8, 203 MB for E3 and
209 MB for F5), the SPEF (175 and 180 MB for L8 and E3) and the netlist
(37 MB for L8) are too large to commit, so you get them from
``make handoff``. Each ``make signoff`` rebuilds the views of the level it
signs off and the sign-off command compares the delivered ones with them, so
a sign-off passes only with views equal to those of its layout.

