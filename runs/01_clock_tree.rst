Clock tree and repair after it
==============================

The first two runs of ``make cts`` built the clock tree from the placement
of the RTL at commit d039cf2, with uncommitted edits of the work tree. Both
took the SRAM clock pins off the clock before the tree and hung them on its
leaf nets after it, estimated clock wires on M5, and replaced the 1,850 repair
buffers on ``scan_en`` by a tree of its own (1,171 buffers in five levels,
24 loads a leaf at most). The constraints were read again after the tree,
with ``clock_tree_built`` set, so that the port budgets count from the mean
clock arrival.

What decided
------------

In the first run, setup repair began with 12,185 failing endpoints and gave
up early::

   0 | ... | -209.359 | -211689.6 | 12185 | g_staging\[1\].u_staging.u_out_gate.u_cell/SE
   [INFO RSZ-9960] The target was taken to be out of reach: ...
   [INFO RSZ-0032] Inserted 14450 hold buffers.
   cts: setup WNS -69.7 ps, TNS -3160.3 ps, hold WNS 4.0 ps

The worst endpoints were the test enables of the clock gates. The flow's
constraints leave ``scan_en`` free for hold repair on the shift paths, so its
path was timed at 888 ps with a 400 ps input delay, into clock gates that the
tree clocks 150 ps ahead of the registers. That path never counts: the
functional mode holds ``scan_en`` at 0, and shift runs at 100 MHz. Because the
repair judges its reach by the worst endpoint, it also left the real paths
alone.

Fix
---

The post-tree hook sets ``set_false_path -setup -from [get_ports scan_en]``
after reading the constraints, which keeps hold on the shift paths timed. It
also frees the HB hold cells, which the platform's bar on ``*xp*`` cells
covers, and the hold margin went from 10 to 5 ps.

Results
-------

===========================  ==========  ==========
Figure                       first run   second run
===========================  ==========  ==========
setup WNS, flow (ps)         -69.7       +27.4
setup TNS, flow (ps)         -3160.3     0.0
hold WNS, flow (ps)          +4.0        +5.1
setup WNS, func slow (ps)    -42.6       +27.4
hold WNS, func fast (ps)     -2.9        -4.0
hold buffers                 14,450      7,940
cells, taps included         123,498     117,264
===========================  ==========  ==========

The tree of the first run had 21,024 register sinks, latencies of 285.8 to
308.4 ps at the slow corner and 22.7 ps of skew by the tree builder. The port
register check (``make skew``) passed on it, with the worst interface 16.4 ps
from the mean (north pins, slow corner) against the 44.4 ps limit.

Open
----

The remaining hold miss in the functional report (-4.0 ps) is at SRAM data
inputs: hung on a leaf net, the macro pin and its wire slowed that leaf, and
the SRAM was clocked about 50 ps after its write data registers at the fast
corner. The SRAMs later got clock buffers of their own (``runs/03_route.rst``).
