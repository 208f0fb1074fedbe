Integration notes
=================

This note is for the chip team that places Alliston-CPS beside its fabric
stop. It covers what the block expects of its neighbours. Port behaviour is
in the Alliston-CPS interface specification.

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

``clk`` is the 1.125 GHz fabric clock. The block's clock tree starts at the
north pin, and the flops beside the south-edge pins are balanced to within 5%
of the period of the mean arrival, which is what the port budgets count from.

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
it again. A window that is disabled before its credits have come home can be
left with a short count.

Scan
----

``scan_en`` must be 0 in functional operation. In shift mode the clock runs at
100 MHz and the 16 chains run from ``scan_in[i]`` to ``scan_out[i]``.

Hand-off views
--------------

``make handoff`` writes every view of the final layout to
``build/flow/handoff``:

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
   * - ``cps_top_func.sdc``
     - functional constraints with the port budgets resolved against the
       built clock tree
   * - ``cps_top.pins``
     - the pin order file

