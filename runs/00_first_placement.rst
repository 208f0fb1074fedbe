First placement
===============

The first placement of the complete RTL (the work tree before commit
c534b52), with scan flops swapped in, clock gates, 5% derates and 27 ps of
uncertainty, timed in functional mode at the slow corner with ideal clocks.

What decided
------------

The first run gave WNS -108.2 ps and TNS -870.2 ps. The worst paths were
the staging's count of free slots, a 128-bit population count that synthesis
had built from 13 full-adder cells in series, and a SEC-DED path on the read
side of the staging. Both met timing in synthesis, which had mapped with
unscanned flops and no placement.

Fix
---

Synthesis no longer uses the full-adder cell, whose chains were far slower
after placement than gates, and it keeps 30 ps of extra setup margin for the
slower scan flops that replace its flops after the floorplan, with a 10% late
derate on cells.

==================  ==========  ==========
Figure              before      after
==================  ==========  ==========
setup WNS (ps)      -108.2      +25.8
setup TNS (ps)      -870.2      0
==================  ==========  ==========

After the fix the worst paths were the staging's slot pointers into its
candidate registers (+25.8 ps), the ingress SEC-DED check (+30.5 ps) and the
accumulator's read stage (+30.6 ps). A change of the power grid's strap pitch
alone moved WNS from +6.4 to +25.8 ps, so about 20 ps of placement noise is to
be expected. The current RTL (commit 7c139be) placed at WNS -14.6 ps, TNS
-39.0 ps, inside the target of -44 ps at placement.
