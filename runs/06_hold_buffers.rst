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
647, which the last section traces. No other class holds more than 60 buffers.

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

Hold buffers at functional D pins
---------------------------------

``make hold-trace`` follows each of the 3,059 buffers that serve functional D
pins alone on the routed layout. The worst hold path through a buffer at the
fast corner gives the launching register or port and the endpoint, and the
same path (same launch, same buffer, same endpoint) is then timed for setup at
the slow corner. Both run in functional mode on extracted wires. A path that
starts at a macro or at an input port is classed by that start. A path
between two registers is a short path if it would miss the repair's 5 ps hold
margin without its buffers even with both clocks arriving together, and a
skew path if only the later capture clock makes it miss.

No path is short and none starts at a macro. Every register to register path
among them has at least 34 ps of data delay without its buffers (median
43.6 ps) against a hold time of about 6 ps and 8 ps of uncertainty, so it
would meet hold by 19.8 ps or more with equal clocks. The clock difference is
what needs the delay. The launch and capture clock paths part at levels 1 to
3 of the tree for 913 of the 925 paths, and about 118 ps of branch lies below
that point on each side. The tree itself clocks the capture register a median
9.7 ps later, and the 0.95 and 1.05 derates on the two branches add about
12 ps more. These are register to register copies with little logic between
them: ``first_beat_q`` and ``second_beat_q`` to ``push_data`` in both push
units (892 buffers), ``beat_data`` of ingress 0 to ``write_data_q`` of
staging 0 (207), and the configuration tails and tags of the engine.

The input port paths are set by the port budget. Their minimum input delay
is 0 from the clock arrival of the reference register at the mean
(``u_engine.banks[1].u_bank.d_amount[10]``, 188 ps at the fast corner), and
the report credits no clock reconvergence pessimism on such a path (0.0 ps),
so the derates count on the whole clock path. A median 31.2 ps separates that
reference from the capturing ``data_q`` and ``hdr_q`` registers of the
ingress units, of which 7.6 ps is tree skew. With 14.5 ps of data delay the
whole difference must come from buffers, 2.5 of them and 55 ps a path.
Ingress 0 takes 979 buffers for its 318 paths against 644 for ingress 1,
because its registers sit on later leaves (12.0 against 3.7 ps of tree skew).

The repair also gives more than the margin asks. The buffered paths end with
a median 27.6 ps of hold slack against the 5 ps target, and 667 of the 925
skew paths would meet 5 ps on the extracted wires with no buffer at all.
They hold 912 of the 1,408 skew buffers, 529 of them from the repair after
global route. That repair found 85 endpoints that missed hold (worst
-7.6 ps) and inserted 2,407 buffers::

    [INFO RSZ-0046] Found 85 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2407 hold buffers.

Timing a sample of 142 skew paths on placement estimates gave medians within
1.3 ps of the extracted ones, and 80 of the 92 sampled paths that need no
buffer on the extracted wires needed none on the estimates either, so the
estimates that the repair worked on don't explain the excess.

=================  =======  =====  =========  =========  ==========  ========  ===============  ==========
Cause              Buffers  Paths  Clock      Tree       Data delay  Buffer    Setup at SS,     Under
                                   arrival    skew (ps)  without     delay     888 ps (ps)      88 ps at
                                   diff (ps)             buffers     (ps)                       SS
                                                         (ps)
=================  =======  =====  =========  =========  ==========  ========  ===============  ==========
clock skew         1,408    925    21.9       9.7        43.6        19.3      654.3 (180.2)    0 / 30
input port         1,651    652    31.2       7.6        14.5        55.1      226.6 (107.7)    0 / 0
short path         0        0
macro output       0        0
all                3,059    1,577  25.4       9.7        39.6        28.5      605.5 (107.7)    0 / 30
=================  =======  =====  =========  =========  ==========  ========  ===============  ==========

Figures are medians over the paths, the worst in parentheses. The clock
arrival difference is the capture clock's late arrival less the launch
clock's early one at the fast corner, after pessimism removal, and the tree
skew is the same difference from where the clock paths part, with the
derates taken out. The last column counts the buffers whose traced path, and
then whose worst setup path of any start through the buffer, has less than
88 ps of setup slack at SS.

========================  ==========  =======  =====  =========  ===============  =============  ==========
Launch and capture        Cause       Buffers  Paths  Clock      Setup at SS,     Worst setup    Under
                                                      arrival    888 ps (ps)      through the    88 ps
                                                      diff (ps)                   buffers (ps)
========================  ==========  =======  =====  =========  ===============  =============  ==========
port ing0, u_ingress0     input port  979      318    34.5       220.9 (196.0)    196.0          0
port ing1, u_ingress1     input port  644      318    25.8       233.5 (205.8)    205.8          0
u_push0, u_push0          skew        529      284    22.1       647.0 (574.0)    142.9          0
u_push1, u_push1          skew        363      245    22.3       660.1 (572.5)    116.1          0
u_ingress0, u_staging0    skew        209      130    21.9       664.8 (639.8)    639.8          0
u_engine, u_engine        skew        144      113    24.7       650.9 (542.0)    116.1          0
u_ingress0, u_ingress0    skew        30       30     17.5       290.6 (180.2)    45.4           13
u_staging1, u_push1       skew        28       26     22.9       608.8 (566.3)    83.0           2
u_staging1, u_push0       skew        21       19     23.3       617.8 (581.8)    90.2           0
u_staging0, u_push0       skew        20       17     20.1       627.3 (618.4)    71.0           3
port crd0, u_engine       input port  18       9      32.2       130.8 (112.5)    112.5          0
u_ingress0, u_config      skew        18       18     18.6       672.3 (654.3)    639.8          0
u_staging0, u_push1       skew        16       16     20.0       633.6 (618.1)    108.3          0
u_ingress1, u_staging1    skew        12       12     12.4       700.2 (609.0)    448.3          0
u_ingress1, u_ingress1    skew        9        8      21.0       302.5 (284.0)    45.7           6
port crd1, u_engine       input port  9        6      30.2       113.0 (107.7)    107.7          0
u_staging0, u_staging0    skew        7        5      28.8       614.9 (591.5)    74.0           4
u_staging1, u_staging1    skew        2        2      39.0       557.1 (541.1)    71.6           2
port push0, u_push0       input port  1        1      36.0       201.5 (201.5)    201.5          0
========================  ==========  =======  =====  =========  ===============  =============  ==========

At 800 ps
~~~~~~~~~

A period of 800 ps takes 88 ps off every setup slack. None of the traced
paths fails, since the least is 107.7 ps (port ``crd1_window`` into the
engine's accumulator), which leaves 19.7 ps. Through the same
buffers, though, run other paths that are close to the limit, and 30 skew
buffers at 25 endpoints sit on a setup path with less than 88 ps at SS. On
all of them the hold path meets the 5 ps margin without its buffers, by
10.1 ps or more, and hold does not depend on the period.

=======================================  =========  =======  ============  ============  =============  ============
Registers                                Endpoints  Hold     Setup at SS   Their delay   Setup at SS    Hold slack
                                                    buffers  through the   at SS (ps)    without them   without them
                                                             buffers (ps)                (ps)           (ps)
=======================================  =========  =======  ============  ============  =============  ============
``beat_check`` of both ingress units,    19         19       45.4 to 60.8  25.8 to 28.8  72.8 to 88.8   10.1 to 19.6
from ``data_q``
``meta_index_q`` of both staging units,  4          6        71.6 to 76.8  21.7 to 43.8  93.3 to 120.7  13.8 to 26.6
from ``pair_slot_q``
``push_cmd`` of both push units, from    2          5        71.0, 83.0    74.9, 49.9    146.0, 132.9   13.1, 18.0
``rst_n``
=======================================  =========  =======  ============  ============  =============  ============

The ingress units tighten most. Their check bits (``data_q`` to ``beat_check``,
the worst path of L5's sign-off) keep 45 to 61 ps at SS with one hold buffer
each, that buffer costs 26 to 29 ps, and without it 17 of the 19 endpoints
would still fall short of 88 ps, by up to 15.2 ps. The staging and push
endpoints clear 800 ps once their buffers go.

The difference to L5
~~~~~~~~~~~~~~~~~~~~

L5 was built again for the comparison, from the parent of commit 7db76cf
(7ea9a38) in a tree of its own, and the rebuild matched the record: 18,206
hold buffers, 2,412 of them at functional D pins, setup +48.6 ps and hold
+9.3 ps after repair on the routed wires. The same trace on both layouts
gives:

=================================================  =============  =============
Functional D pins                                  L5             L6
=================================================  =============  =============
skew path buffers (paths)                          1,065 (819)    1,408 (925)
input port buffers (paths)                         1,347 (667)    1,651 (652)
added by the repair after the tree                 1,776          1,915
added by the repair after global route             402            1,144
added by the repair on the routed wires            234            0
paths traced in both                               1,180          1,180
buffers on those paths                             2,003          2,485
on those paths, medians for skew and port paths:
clock arrival difference (ps)                      22.5 and 32.1  22.3 and 31.8
hold slack without buffers (ps)                    5.6 and -30.1  6.8 and -27.8
delay of the buffers (ps)                          18.2 and 49.1  21.5 and 55.1
hold slack with buffers (ps)                       24.1 and 21.1  28.3 and 26.9
buffers on a setup path under 88 ps at SS          12             30
=================================================  =============  =============

The 647 are not a new need for delay. On the 1,180 paths that both layouts
buffer, the clock differences and data delays agree within 1 ps, and L6's
paths need slightly less. They carry 482 more buffers, which leave them 4 to
6 ps more hold slack. The other 165 are the net of paths that change from one
layout to the other (397 paths with 574 buffers only in L6, 306 with 409
only in L5). Nearly all of them are skew paths at the margin, most in the
push units.

By stage, the repair after global route put 742 more buffers on D paths in
L6 than in L5, the repair after the tree 139 more, and the repair on the
routed wires 234 fewer (it added none in L6). After global route the repair
found 195 endpoints that missed hold in L5 and 85 in L6, and it inserted
2,788 and 2,407 buffers, of which 2,151 and 811 went to scan inputs and 402
and 1,144 to D pins. So the restitched chains of L6 left that repair few
scan links to fix, and it spent the buffers on D paths with more slack than
they needed. Why the repair divides its buffers in this way is not shown by
these reports, so the link to commit 7db76cf stays an observation, not a
cause.

How it was run
~~~~~~~~~~~~~~

``make hold-trace`` reads ``6_final.odb`` of ``build/flow`` without changing
it, times it with ``constraints/cps_func.sdc`` on extracted parasitics (hold
at the fast corner, setup at the slow one, 4 threads), and writes its trace,
a row per buffer (``hold_paths.csv``) and the tables above
(``hold_classes.txt``) to ``build/hold_trace``. It takes about 30 s. It also
exports ``4_cts`` and ``5_1_grt`` there, to tell which repair added each
buffer. ``HOLD_TRACE_CLASS`` selects another class of
``scripts/buffer_classes.py`` (for example ``"macro input"``), and
``HOLD_TRACE_COMPARE`` names the ``hold_paths.csv`` of another layout to set
against. For this record you run::

    make hold-trace FLOW_DIR=build/hold_trace/l5/flow HOLD_TRACE_DIR=build/hold_trace/l5_trace
    make hold-trace HOLD_TRACE_COMPARE=build/hold_trace/l5_trace/hold_paths.csv

after building L5 with ``make final`` in a copy of commit 7ea9a38
(``git archive``) whose ``build`` link points to ``build/hold_trace/l5``,
which took 3 min 21 s. The trace stops on an endpoint class with no buffers
and on a record it can't parse, and both were seen to fail once. The sample
on placement estimates was a one-off script and is not part of the project.

No buffer was removed and no layout rebuilt in ``build/flow``. The data delay
without buffers subtracts their delay along the path and ignores the change
in load and wire that removing them would bring. No timing was run at
800 ps. The 88 ps is taken off the slack at 888 ps, with the port budgets
unchanged. The shift mode's hold and the buffers at macro inputs (2,223) and
scan inputs (1,937) were not traced.
