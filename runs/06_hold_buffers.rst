Hold buffers at their cause
===========================

Layout L5 of the frozen RTL held 108,277 standard cells, 18,206 of them hold
buffers. Counted by the endpoint that each buffer chain ends at
(``scripts/buffer_classes.py`` on the final netlist), 13,333 served a scan
flop's SI pin alone. The chains were stitched by location after global
placement, before the clock tree existed, so about two links in three joined
flops on different leaves of the tree, and each such short QN to SI path
needed delay at the fast corner.

Layout L6 is the same frozen RTL (commit 48920bf) with two changes after
the tree is built (commit 7db76cf):

- The 16 chains are stitched again in clock-tree leaf order before any hold
  repair (``flow/scan_restitch.tcl``): the flops are grouped by the clock
  net at their CLK pins, the groups are cut west to east into 16 runs of
  equal count, and each chain visits its western groups north to south and
  its eastern groups south to north. 2,145 links now cross from one of the
  2,146 clock nets to another; the rest join flops on one leaf. Chain
  lengths stay 1,287 and 1,288, each chain still starts and ends under its
  north pins, and the swap to scan flops is unchanged.
- The ``scan_en`` tree takes leaves of 64 enable pins under branches of 16
  in place of 24 and 12. The 3,856 buffers that repair had put on
  ``scan_en`` before the tree are removed as before; the tree itself went
  from 1,171 to 547 cells. Its worst slew in the routed layout is 155.7 ps
  at an enable pin against the library's 320 ps, and the tree's delay from
  the port to an enable pin is about 325 ps at the slow corner, against a
  10 ns shift cycle. The enable's setup at speed is cut in the flow, as
  functional mode holds it at 0.

Hold buffers by the endpoints they serve
----------------------------------------

From the final netlists of L5 and L6 (``python3 scripts/buffer_classes.py
build/flow/results/asap7/cps/base/6_final.v``). A buffer whose chain ends at
several classes is counted under the mixed row.

=================================  =======  =======
Endpoint class                     L5       L6
=================================  =======  =======
scan flop SI pin                   13,333   1,937
macro input pin                    2,151    2,223
functional D pin                   2,412    3,059
other logic                        50       56
output port                        2        2
mixed                              258      30
all hold buffers                   18,206   7,307
=================================  =======  =======

The remaining scan buffers sit at the 2,145 leaf crossings, about one each.
The macro inputs need about 50 ps of hold at every corner, as the kit's
SRAM views ask, so those stay. The buffers at functional D pins grew by
647; the cause was not traced. No other class holds more than 60 buffers.

Before and after
----------------

Flow figures from the logs of each build; sign-off figures from runs S5
(L5) and S6 (L6, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit d985d94). Slack through the SRAMs and register files, power and IR
drop are estimates, since the kit's macros have typical views only.

==========================================  ==============  ==============
Figure                                      L5              L6
==========================================  ==============  ==============
hold buffers                                18,206          7,307
``scan_en`` tree cells                      1,171           547
standard cells (fill and taps aside)        108,277         96,705
cell area, sign-off (um2)                   16,452.7        15,666.5
utilization, sign-off                       61.0%           59.5%
power on the workload, TT                   143.6 mW        143.3 mW
setup WNS, func, SS                         +56.6 ps        +44.6 ps
hold WNS, func, FF                          +4.1 ps         +5.4 ps
hold WNS, shift, FF                         +4.1 ps         +5.4 ps
port-flop skew, worst of the own check      14.9 ps         11.1 ps
IR drop, VDD / VSS                          1.76% / 1.49%   1.76% / 1.49%
wire length                                 992,446 um      1,016,265 um
flow from synthesis to GDS                  about 5 min     314 s
==========================================  ==============  ==============

Setup at SS lost 12 ps. The worst path of S6 runs from the read data of
credit bank 3's register file to a flop of the bank's merge logic
(``d_excess``), through a macro with a typical view only; the worst of S5
was an ingress path (``data_q`` to ``beat_check``) at +56.6 ps. Global route
read +25.9 ps (L5 +40.3), with 28 tracks of overflow on 0.6% of the die
against 2 in L5, and detailed routing needed more iterations (10,386
violations after the first, 0 at the end). Wire length rose by 2.4%. Neither
was taken further, since every sign-off item passes.

Checks on L6
------------

From ``make signoff`` in the same run: fpcheck passed (16 chains of 1,287
to 1,288 flops hold all 20,605 scan flops), SLVT 1.2% of 96,705 cells, port
skew within 44.4 ps of the mean, the scan shift simulation flushed all 16
chains of the final netlist (472 s), and the four-state reset check passed.
Run S6 passed 27 checks; it failed only the record, on the pending row that
the run itself made stale, which was then removed.

Run S7, with no ``--record`` and the pending list empty, is one
``make signoff`` on a clean clone of commit e0d4c91. It rebuilt the same
layout (the final netlist of S6's clone and this one are the same file), and
ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-summary: PASS

with every own check passing and the same slack, power and drop as S6.
