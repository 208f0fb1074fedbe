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
     - adds the run ``drops`` to the bench runs of ``design.json``, which the
       sign-off command runs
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

With the patches, ``make eco-bench`` runs the twelve runs of the patched
bench list in Verilator, the frozen eleven and ``drops``, which checks the
drop rule and the four counters, and ``make eco-bench-sim`` runs them in the
four-state simulator. Without ``tb.patch`` the runs ``config`` and ``reset``
fail where they return credits to a disabled window, which the frozen
specification applies and the late change drops.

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
   * - ``eco.tcl``
     - takes the netlist into the locked layout, moves the new flops to
       ungated clock leaves, routes, repairs and fills
   * - ``eco_layout.mk``
     - the targets ``eco-scan-map``, ``eco-netlist``, ``eco-layout``,
       ``eco-final`` and ``eco-gds`` (``make eco``)

``make own-checks-eco`` runs the project's own checks on the result, and
``make frozen-check`` compares its macros and pins with the frozen layout.
