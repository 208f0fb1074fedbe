Detailed route, SRAM clocks and hold on extracted wires
========================================================

These runs took the global route of ``runs/02_global_route.rst`` (G5) through
detailed route, fill, the final database and GDS, on the RTL of commit
c534b52. Detailed route ran on 8 threads, every other step on 4.

Routing violations at the data macros
-------------------------------------

The first detailed route (R1) ended with four violations after six rounds::

   [WARNING DRT-9910] 4 violations are left after 6 rounds; this layout does not close.
   violation type: Metal Spacing ... bbox = (34.2940, 77.9040) - (34.3300, 77.9520) on Layer M4

All four stood at the same height on the four data macro columns, where the
upper macro sat directly on the lower one. The upper macro's lowest pin,
``rd_out[0]``, lies 48 nm above its edge, and no M4 wire could reach it clear
of the lower macro's M4 obstruction. The columns now stand 1.08 um apart
(``CPS_STACK_GAP``), and every later route closed with no violation.

SRAM clocks
-----------

Hung one level above the nearest leaf (L1), the four credit banks put their
eight clock pins on one net of the register tree. The extracted report of
that net read::

   14  108.23   96.88   62.08  228.80 ^ clkbuf_7_13__f_clk/Y (BUFx16f_ASAP7_75t_L)

A 97 ps edge made every register under that branch late, and the port skew
check failed on it::

   skew: FAIL responses  slow      36     292.4     349.1     295.1     +53.4
   skew: FAIL returns    slow      52     286.9     341.6     301.6     +45.9

Each SRAM now gets a BUFx8 of its own beside its pins, fed one level above
the nearest leaf (L2). All port registers then lay within 12.6 ps of the
mean, against the limit of 44.4 ps.

Hold after extraction
---------------------

On the extracted wires of L2, hold missed by 4.8 ps at SRAM data inputs
and on the return pins, although the repair on global routes had left 5 ps
in hand. A post-route hook now repairs timing on the extracted wires and
routes the changes (L3)::

   [INFO RCX-0910] Routed: setup slack 50.151, total 0.000, hold slack -0.965, ...
   [INFO RSZ-0032] Inserted 2899 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack 50.094, total 0.000, hold slack 7.303, ...

The flow's own timing and skew scripts first extracted without
``-for_timing``, and then read figures that disagreed with the final report
by 35 ps of setup and 37 ps of hold. Both now extract with it, and agree with
the final report.

Results
-------

Functional mode, extracted, setup at the slow corner and hold at the fast
one:

=======================  ========  ========  ========
Figure                   L1        L2        L3
=======================  ========  ========  ========
setup WNS (ps)           +33.2     +50.2     +50.2
setup TNS (ps)           0         0         0
hold WNS (ps)            -1.5      -4.8      +7.3
router violations        0         0         0
worst port skew (ps)     +53.4     -12.6     -12.6
clock skew, slow (ps)    83.3      38.6      38.6
cell area (um2)          32,585    32,540    32,710
cells, no fill or taps   114,162   114,025   116,924
=======================  ========  ========  ========

L3 took 92 s for the tree and its repair, 98 s for global route, 122 s for
detailed route with its repair, 6 s for fill, 47 s for the final report and
43 s for the GDS merge. ASAP7 has no antenna rules, so the antenna check
found nothing to judge. The GDS leaves the kit's SRAMs and register files
empty (``GDS_ALLOW_EMPTY``), as the kit has no layout for them.

Open
----

The flow's own drop analysis reads 7.0% on VDD and 6.8% on VSS, worst
beside the data macros, against a limit of 3%. The four global-route edges
that stay one track over (east staging channel) routed clean.
