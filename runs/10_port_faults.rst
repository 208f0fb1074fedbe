Port faults mended at every level
=================================

Three rules of the interface specification failed at the ports of the RTL
of every level (the frozen RTL, the late change and the clear on read, at
2, 4 and 8 credit banks). Bench runs ``line_wait``, ``full_break`` and
``config_break`` were written for them from the specification, and failed
on the RTL of commit 3aa5385. The RTL mended at commit 34c9141 passes them,
and the four databases were built again by their scripts: layout L7 by
``make gds``, its ECO E2 by ``make eco``, the faster grade F4 by
``make fast-gds`` and its metal-only change M4 by ``make meco``.

Faults and fixes
----------------

A paired line could start only in a cycle in which the ingress wrote
neither the check-bit macro nor the next two rows, and a frame in which
both cycles were blocked dropped the pairing and put the slot behind the
round-robin pointer. Under a periodic ingress pattern the same slot was
dropped on every sweep. A paired line now always starts in the second
cycle of its frame, reads take the macros first, and the writes wait in a
two-entry write queue behind the write register. The staging write model
(``make model``) shows that two entries never overflow when the ingress
leaves the second cycle after a breaking beat empty, and that one entry,
or two without that cycle, do. With the dropped pairings gone, round robin
over the slots still let newer lines overtake a line under a backlog
(longest wait 975 cycles, 103 lines ahead of their turn), so each staging
now keeps its ready lines for each push port in a list linked through the
slots, oldest first.

A first beat let in for an awaited second beat with no slot free was held in
the pin flops with its header, which reached the credit engine late. The
header now leaves at once. The ingress marks its decision, which the credit
engine gives four cycles after it takes the header, and the staging applies
it to the slot that the line takes later. Lowering ready until a slot is
sure instead leaves the line that takes the last slot waiting for its second
beat, and the existing run ``blocked`` then fails (staging 0 still held a
line for push 1 with credit), so that was not done.

A CONFIG first beat that broke a CONFIG pushed its own pending entry at the
edge that marked the break, and the break was decided on the new packet's
entry. The break is now decided on the entry that was pending before.

Bench, before and after
-----------------------

``make bench`` on the RTL before the mend (with the runs' bound of commit
c3782be) and on commit 34c9141:

=========================  ==========================================  ======================================
Run and case               RTL of 3aa5385                              RTL of 34c9141
=========================  ==========================================  ======================================
``line_wait``, irregular   a line waited 73 cycles while 28 lines of   longest wait 10 cycles, no line late,
                           its port went; push 0 idle with credit in   no idle cycle with credit
                           37 cycles
``line_wait``, backlog     a line waited 1,587 cycles, 127 held ahead  longest wait 949 cycles, no line late
                           of it and 404 going first
``full_break``             a paste whose first beat transferred in     every paste answered in cycle 5 (342
                           cycle 912 answered in cycle 920             and 304 timed, none contended)
``config_break``           42 of 45 sequences left port 0 stopped      0 of 45
=========================  ==========================================  ======================================

The run's bound allows a line one more line for each frame in which its own
staging served the other push port while the other staging served its
port, since a pairing that serves both ports comes before the turn between
the stagings. Without that allowance one line of the backlog case on the
mended RTL saw four lines more than its held-ahead count, all in such
frames. ``make bench``, ``eco-bench`` and ``meco-bench`` pass their 14, 15
and 22 runs, and the four-state simulator's ``bench-sim`` its 14.

The sign-off command's checks of the bench on commit 8017df8 (``signoff run
signoff/cps.toml --only lock,design,bench,coverage,mutants``, 357 s):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 355 s
   lines 96.392 % (at least 90), 855 of 887 covered
   branches 92.732 % (at least 90), 370 of 399 covered
   86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   100 % (at least 70), 20 of 20 caught

The run ``full_break`` then gained its phase with the slot freed 0 to 15
cycles after a breaking beat, which reaches the parked header's paths, and
coverage on commit 4c52952 rose to 98.76% of lines and 96.99% of branches.

Layouts
-------

Flow figures from each layout's final report (``6_finish.rpt``) and the
counts of its final netlist:

==========================  ==========  ==========  ===========  ===========
Figure                      L6          L7          F3           F4
==========================  ==========  ==========  ===========  ===========
cells at synthesis          79,636      90,694      82,049       94,004
standard cells placed       96,705      109,243     106,436      120,079
hold buffers                7,307       7,323       9,431        10,115
setup WNS, flow             +42.5 ps    +32.0 ps    +23.7 ps     +24.4 ps
hold WNS, flow              +6.3 ps     +8.1 ps     +12.5 ps     +10.4 ps
spares                                                3,752        3,920
==========================  ==========  ==========  ===========  ===========

The L6 and F3 figures are those of their rows in the table of runs. Record
run S14 of ``cps_fast`` on F4 ended SIGNOFF PASS with 30 checks (setup
+26.7 ps at SS, hold +7.2 ps at FF, 162.6 mW, IR drop 1.95% and 1.65%). The
first build of the lists missed setup at 800 ps by 51.5 ps in the flow, on
paths from the ingress's parked flag through the decision multiplexer, the
ready events and the link decoders to the link registers' clock gates. The
ready events are now registered before they reach the lists, and the faster
grade met timing. The mended netlist fills the frozen core to 57.0% instead
of 53%, so the floorplan check now holds the frozen netlist's area to the
outline's 53% and the current one below the placement density of 62%. On F4
the spare reach failed for staging 1 (78 spares in reach at the
tenth-percentile flop), ingress 1 and push 1 (195 and 199 at the median), and
staging 1 got 28 clusters, ingress 1 nine and push 1 seven.

The ECO on L7 (E2) first took in the whole patched synthesis, as the 1.0
ECO did. It moved 17 start cells, against the goal of 10, and changed 2,170
places outside the changed registers' cones. Its netlist update now keeps
to the cones (``eco/eco_cones.py``), and after eight registers of the
mended ingress that take the header pop joined the list (the equivalence
check had found them), E2 moves no start cell and adds 1,766, with setup
+1.8 ps and hold +8.1 ps after repair on the routed wires. Record run
S15 of ``cps_eco`` on it ended SIGNOFF PASS with 30 checks and its goals
met (setup +26.1 ps at SS, hold +8.1 ps at FF, 145.1 mW).

The metal-only change on F4 (M4) used 97 spares, at most 20.4 um from their
aim, and routed 197 nets again, 97 of them new, with the base layers
unchanged. Its first try on the rebuilt faster grade stopped at one OR2 34.8
um from its aim, whose inputs and load lie on both sides of staging 0's data
macros, and the reach now counts from the box around a spare's connections.
Record run S17 of ``cps_meco`` on M4 ended SIGNOFF PASS with 30 checks and
its goals met (0 cells added, removed, moved or resized, 200 nets rerouted
in the command's count; setup +24.0 ps at SS, hold +7.2 ps at FF, 162.6
mW), with its base equal to the record and all 360 netlist differences
inside the cones of the 64 changed registers.

Record run S16 of ``cps`` on L7 ended SIGNOFF PASS with 29 checks (setup
+36.8 ps at SS, hold +8.1 ps at FF, 145.4 mW, IR drop 1.76% and 1.49%).

What failed or was not run
--------------------------

- ``make eco-cone-check`` passes on E2's netlist update but fails on its
  final netlist, with 597 of 3,739 differences outside the cones, all from
  the timing repair after routing (buffers, pins behind them, tie cells,
  scan inputs); none is in logic.
- The bench reaches neither a read packet decided while its line waits in
  the write queue, nor a parked beat whose header is still queued when its
  slot frees. Both paths stay untested.
- At 2 and 8 credit banks the new runs pass, and the runs whose model
  holds four banks (``shared``, ``windows``, ``random``) fail as they do on
  the RTL before the mend.
