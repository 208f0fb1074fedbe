Late change
===========

The late change drops credit returns to disabled windows and counts them in
one status counter for each credit bank. It is specified in the Alliston-CPS
interface specification, section After the late change, and planned in the
design plan, section Late change. The frozen sources in ``rtl/`` and ``tb/``
are never edited for it. The change lives here as patches against them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``rtl.patch``
     - the RTL change, a unified diff against ``rtl/``
   * - ``tb.patch``
     - the testbench change, a unified diff against ``tb/``
   * - ``design.patch``
     - appends the run ``drops`` to the last entry of the bench runs of
       ``design.json``, which the sign-off command runs
   * - ``eco.mk``
     - the make targets below, included by the top Makefile

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Result
   * - ``make eco-src``
     - ``build/eco/src``: copies of ``rtl/``, ``tb/`` and ``design.json``,
       with the patches applied by ``patch -p1``. The copy's ``design.json``
       names the copied files. It is redone only when the content of the
       sources, the patches or ``eco.mk`` changes, and fails when a patch
       doesn't apply exactly.
   * - ``make eco-bench``
     - every run of the copy's ``tb/runs.txt`` on the patched copy in
       Verilator, logs in ``build/eco/tb/logs``
   * - ``make eco-synth``
     - ``build/eco/synth/cps_top.v``, the synthesis of the patched copy with
       the frozen design's script and settings

The sign-off configuration of the changed design is
``signoff/cps_eco.toml``. Check the copy's sources with::

    make eco-src
    signoff run signoff/cps_eco.toml --only lock,design

To change the RTL patch, put a pristine copy of ``rtl/`` in ``a/`` and a
patched one in ``b/`` of a folder outside the repository, edit ``b/rtl``,
and write the patch again from that folder, dropping the dates from the
file lines::

    diff -ruN a/rtl b/rtl | sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' > rtl.patch

With the patches, ``make eco-bench`` runs the fifteen runs of the patched
bench list in Verilator, the fourteen of ``tb/runs.txt`` and ``drops``,
which checks the drop rule and the four counters, and ``make eco-bench-sim``
runs them in the four-state simulator. Without ``tb.patch`` the runs
``config`` and ``reset`` fail where they return credits to a disabled window,
which the frozen specification applies and the late change drops.

The layout
----------

``make eco`` makes the change on the final database of the frozen layout,
as the design plan's section Late change describes, and writes its results
beside the frozen flow's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``scan_map.tcl``
     - traces the frozen scan chains and each chain's flop nearest to the
       credit banks
   * - ``eco_netlist.py``
     - gives the patched synthesis the frozen chains and joins the new flops
       to them
   * - ``eco_cones.py``
     - writes the frozen layout's netlist with the changed registers' cones
       taken from that netlist
   * - ``eco.tcl``
     - takes the netlist into the locked layout, moves the new flops to
       ungated clock leaves, routes, repairs and fills
   * - ``eco_layout.mk``
     - the targets ``eco-scan-map``, ``eco-netlist``, ``eco-cones``,
       ``eco-layout``, ``eco-final`` and ``eco-gds`` (``make eco``)

``make own-checks-eco`` runs the project's own checks on the result, and
``make frozen-check`` compares its macros and pins with the frozen layout.

Scope of the netlist update
---------------------------

The netlist update of the next ECO must change only the fan-in cones of the
registers that the RTL change alters, and leave every other cell and
connection of the start netlist as it is. ``changed_registers.txt`` lists
those registers, written by hand from ``rtl.patch``, each with its kind and
the reason from the patch:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Kind
     - Register
   * - ``data``
     - the logic at its D pin changes
   * - ``enable``
     - only the enable of its clock gate changes
   * - ``new``
     - added by the change

Check an ECO netlist against its start with::

    make eco-cone-check

The check compares L6's netlist (``build/flow/export/6_final.v``) with the
ECO database's netlist by instance name and connectivity, and passes only
when every difference lies inside the cones. For another database, set
``ECO_CONE_START``, ``ECO_CONE_NETLIST`` and ``ECO_CONE_REGISTERS``. Every
difference outside the cones is written to
``build/eco_cone_check/outside.tsv``, with the unit whose registers the cell
serves.

A cone runs back from the D pins of the ``data`` and ``new`` registers, and
from the enable pins of the clock gates of the ``enable`` registers, through
logic to register outputs, macro outputs and ports. Cells added or changed
are judged by the cones of the ECO netlist, and removed cells by those of
the start netlist. These differences also count as inside:

- buffers and inverters that timing repair hung on a cone net or on a new
  register's output, and those that serve only a new register's scan and
  clock pins
- a pin that was moved behind such buffers and still sees the same signal
  and polarity
- the scan input of the chain neighbour that now takes a new register's
  output

The check counts buffers on a cone's input nets (register outputs that feed
a cone) apart from those on inner cone nets, so that you can see how far
repair reached into shared nets. Everything else is outside, including hold
buffers on other paths, new tie cells and any change to the clock or scan
enable tree. Filler and tap cells have no connections and are not compared.
A pattern that matches no register, a netlist that can't be read and a cell
missing from the LEF files fail the check.

The 1.0 ECO
~~~~~~~~~~~

The 1.0 ECO was made before this rule, and its database is the one
released. On it, ``make eco-cone-check`` fails in 10 s: of the 6,287
differences between L6 and the ECO netlist, 2,976 lie inside the cones of
the 496 changed registers (230 data, 194 enable and 72 new) and 3,311
outside::

    eco_cone_check: FAIL 3311 of 6287 differences lie outside the cones of 496 changed registers [10 s]

.. list-table::
   :header-rows: 1
   :widths: 24 9 9 9 49

   * - Unit served
     - Added
     - Removed
     - Pins
     - Changes
   * - ``u_ingress1``
     - 235
     - 66
     - 610
     - SECDED decode into ``beat_data``, ``beat_check`` and the corrected
       and uncorrectable flags rebuilt (192 cells from the netlist update,
       512 pins rewired), 41 repair buffers
   * - ``g_staging[0]``
     - 239
     - 31
     - 367
     - ones counts into ``group_count_q`` rebuilt (75 cells from the update,
       189 pins rewired), 164 repair buffers, 109 scan inputs
   * - ``g_staging[1]``
     - 241
     - 45
     - 307
     - the same (105 cells from the update, 178 pins rewired), 135 hold
       buffers, 94 scan inputs
   * - ``u_engine``
     - 266
     - 0
     - 712
     - 203 repair buffers with 582 pins behind them, 63 tie cells of the
       bank macros replaced, 67 scan inputs
   * - ``u_push1``, ``u_push0``
     - 49
     - 2
     - 46
     - hold buffers and scan inputs
   * - ``u_ingress0``, ``u_config``, ``u_reset``, ``g_context[1]``
     - 39
     - 0
     - 34
     - hold buffers and scan inputs
   * - shared by two units
     - 10
     - 0
     - 9
     - hold buffers
   * - scan enable tree
     - 2
     - 0
     - 1
     - two buffers that repair put between the ``scan_en`` port and the
       tree, which the new flops' scan enables load

The three inverters and the XNOR that the ECO put into ingress 1's check
bits (Late change as an ECO on layout L6, section Results) are among the
``u_ingress1`` cells added outside the cones, as ``eco22861``,
``eco22862``, ``eco23744`` and ``_085725__eco23745``. No clock tree cell
changed.

The check passes on L6 against itself and on a copy of L6's netlist with one
cell added in front of ``u_config.value_q[3]``, and fails on a copy with
one cell of ingress 1's check path given another threshold voltage. These
runs use the list without its ``new`` registers, which L6 lacks.

The ECO on L8
~~~~~~~~~~~~~

The ECO database of the mended RTL (E3, ``make eco`` on layout L8) keeps
its netlist update to the cones: ``eco/eco_cones.py`` writes L8's netlist
with the changed registers' cones taken from the patched synthesis, and the
check passes on that netlist (commit dffeb4b):

::

    eco_cone_check: PASS all 2839 differences lie inside the cones of 504 changed registers [9 s]

The list names 504 registers, the 496 of the 1.0 ECO and eight that the
mended ingress adds on the header pop (``missing_stage_q[0]``,
``parked_queued_q``, and ingress 1's ``queue_missing_q``). On the final
database the check still fails, with 367 of 3,551 differences outside,
every one of them from the timing repair after routing: 142 hold and repair
buffers added or removed on paths outside the cones, 86 pins moved behind
new buffers, 49 tie cells that the router gave the macros anew with their
pins, 38 scan inputs and 3 cells and pins of the scan enable tree. No logic
cell outside the cones changed. Keeping the repair to the cones' nets is
still to be done.

Metal-only change
-----------------

The metal-only change clears the drop counters on read, in the faster grade
with spares (level ``cps_meco``). Its patches apply to a copy of the faster
grade's sources, in ``build/meco/src``, and its layout is a script on the
routed faster grade.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``meco_rtl.patch``, ``meco_tb.patch``, ``meco_design.patch``
     - the RTL change, the reference model and the directed runs, and the
       runs appended to the last entry of the copy's ``design.json``
   * - ``meco.mk``
     - ``make meco-src``, ``meco-bench`` and ``meco-synth``
   * - ``meco_changed_registers.txt``
     - the registers that the change alters, written by hand, for the patch
       and for ``make eco-cone-check``, which must pass on this change
   * - ``meco_layout.mk``, ``meco_layout.tcl``
     - ``make meco``: the base check against
       ``views/cps_fast/base_layers.txt``, the synthesis onto the spares'
       masters, the patch (``scripts/meco_patch.py``), the rewiring and
       routing, and the final report, DEF, netlist and GDS as the variant
       ``meco`` of ``build/fast``
   * - ``meco_paths.tcl``
     - ``make meco-paths``: setup at SS and hold at FF into the changed
       registers, before and after the change

The patch generator checks every register's next state and every output of
the patched synthesis against the routed start by simulation, fails on a
change that the register list doesn't name, and proves each listed register
with the SMT solver before it maps a cell onto a spare.

Since no buffer can join the base layers, the patch keeps its loads within
what the base's drivers and the spares can drive. Of the start nets that
carry a value it takes the one with the fewest logic cells back to a
register, a macro or an input, then the nearest, among those whose
estimated load (Liberty pin capacitance and 0.15 fF per um of the nets'
spanning tree) stays within 0.6 of the driver's ``max_capacitance`` with
the new pin. A patch cell with more than six loads is split into copies of
itself on the same inputs, and the patch is proved again. Once the spares
are placed, it fails if any net that it joins or makes is estimated beyond
0.8 of its driver's ``max_capacitance`` (``--load-limit``).
