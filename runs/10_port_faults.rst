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

A read reply lost behind a broken line
--------------------------------------

The write queue of the mend lets a read packet on port 0 be decided while
its own line still waits to be written, and the staging then keeps the slot
for the reply. The reply of a read credit or read status packet is released
one cycle after its decision, and it came in the cycle of the line's close.
In the open state the release was ignored, the close put the slot on hold,
and no other release came: the reply was never pushed, and since the
configuration block waits for it, ``ing0_ready`` stayed 0. The RTL before
the mend had no kept slot. The bench run ``kept_read`` sends read context,
read credit and read status packets right behind one or three first beats
that break one another while staging 0 pushes in every frame (24
sequences, each from reset). On the RTL of commit 34c9141 the read credit
packet behind one breaking beat, 3 cycles after staging 0 starts to push,
is accepted in cycle 4273 and no reply comes in 400 cycles; the read context
packets, whose replies wait for the context read, are all replied.

A first mend (commit 41f375b) remembered a release that came before the
close and made the slot ready at the close. Its record run on the layouts
rebuilt from it (S18) was stopped after the mutant check failed with 24 of
30 caught, below the 85% bar: two new survivors lay in the early-release
path. A sweep of ``kept_read`` in a local copy of the bench (one to six
breaking beats, the packet 0 to 15 cycles after staging 0 starts to push,
288 sequences with 63 kept lines) closed every kept line exactly one cycle
after its decision, so no release ever came before the close and no run
could reach that path. Commit dffeb4b instead holds the reply back
(``reply_wait``, from staging 0 into the configuration block) while a kept
line is open, so the reply always finds its slot on hold, and the slot
states are those of the mend again. ``kept_read`` passes, 24 of 24 replied,
and ``make bench``, ``eco-bench`` and ``meco-bench`` pass their 17, 18 and
25 runs. The sign-off command's checks of the bench on commit dffeb4b
(``signoff run signoff/cps.toml --only lock,design,bench,coverage,mutants``,
run C2, 439 s):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 439 s
   lines 99.219 % (at least 90), 889 of 896 covered
   branches 98.232 % (at least 90), 389 of 396 covered
   86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   100 % (at least 70), 20 of 20 caught

The four survivors are those of the earlier runs: bit 59 of staging 0's
free-slot round robin, bank 0's read enable, bank 1's pending bit 19 and
bit 28 of the first level of staging 0's first-one tree.

Layouts of commit dffeb4b
~~~~~~~~~~~~~~~~~~~~~~~~~

All four databases were built again by their scripts: L8 by ``make gds``,
E3 by ``make eco`` on L8, F5 by ``make fast-gds`` and M5 by ``make meco``
on F5. Figures from each final report and final netlist (cells placed
without the tap cells; hold buffers are the cells that the repair names
``hold``):

==========================  ==========  ==========  ===========  ===========
Figure                      L8          E3          F5           M5
==========================  ==========  ==========  ===========  ===========
cells at synthesis          90,259      91,045      93,985       102 spares
standard cells placed       108,735     110,391     122,765      122,765
hold buffers                7,489       7,671       11,446       11,446
cell area                   18,034 um2  18,209 um2  19,219 um2   19,219 um2
setup WNS, flow             +34.8 ps    +6.4 ps     +20.3 ps     +13.7 ps
hold WNS, flow              +8.9 ps     +11.0 ps    +10.7 ps     +10.7 ps
spares                                              4,116        4,116
==========================  ==========  ==========  ===========  ===========

E3 moves no start cell and adds 1,755 cells; ``make eco-cone-check``
passes on its netlist update (2,839 differences inside the cones of the 504
changed registers) and fails on its final netlist with 367 of 3,551 outside,
all from the repair after routing (142 buffers added or removed, 86 pins
behind them, 49 tie cells with their pins, 38 scan inputs and 3 cells and
pins of the scan enable tree).

The first F5, with the spare plan of F4, failed the floorplan and scan
check's spare reach for staging 0 (104 combinational spares within 30 um
at its tenth-percentile flop and 162 at its median, against 100 and 200)
and ingress 0 (median 198). Staging 0 at 30 clusters with 12 in the pin
band gave a median of 156, since its flops lie away from the band; staging
0 at 32 clusters with 3 in the band and ingress 0 at 11 with 9 pass (151
and 210, 163 and 213), and the table gives that F5 (147 clusters).

The metal-only change on the first F5 missed setup by 206.9 ps in the flow.
The patch read the drop counter adder's carry from a buffered copy deep in
a path, arriving at 816 ps of the 800, since it took the nearest of the
start nets that carried the value, and an XNOR2x1 spare drove 16 loads
behind it. The patch now takes the start net with the fewest logic cells
back to a register, a macro or an input, with distance breaking ties
(-9.1 ps). The worst path then ended in an AO22 spare of staging 1's cluster,
20.4 um from its aim, because the cells of one level took spares in name
order; they now take them by the logic depth of their paths, deepest first
(+1.2 ps). On the final F5 the XNOR2x1 spare that drives the clear term of
16 drop counter bits left +0.2 ps (228 ps of slew), and since no buffer can
join the base, a patch cell with more than six loads is now split into
copies of itself on the same inputs, after which the patch is proved
again. M5 uses 102 spares (54 AND2, 23 AO22, 10 INV, 5 XNOR2, 3 AOI21, 3
NOR2, 3 OR2, 1 NAND2; 8 of them copies), at most 25.9 um from their aim,
and routes 203 nets again, 102 of them new, with the base layers unchanged.
``make meco-paths`` reads +113.1 ps of setup at SS and +29.9 ps of hold at
FF into the 64 changed registers before the change, and +29.8 ps and +32.2
ps after it.

Record runs of the four layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level had a whole sign-off run with ``--record`` (``make signoff-LEVEL
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``; verdict lines and own checks in
the sign-off excerpts): S19 of ``cps`` on L8, S20 of ``cps_eco`` on E3 and
S21 of ``cps_fast`` on F5 ended SIGNOFF PASS with their own checks passing.

Record run S22 of ``cps_meco`` on M5 ended SIGNOFF FAIL on ``electrical``,
its 29 other checks passing: slew above 0.32 ns on three pins at SS, the
worst spare_ingress1_08_and2_8/B at 0.527 ns and hold34712/A at 0.516 ns,
and 27.2 fF on hold27957/Y against its 23.04 fF max_capacitance. The patch
had taken the output net of hold27957, an HB2xp67 hold buffer on the scan
path behind the reset register, as the start net of an AND2 spare about 180
um away. It read no place for the cells whose DEF entry carries ``+ SOURCE
TIMING``, the repair's and hold buffers, so their nets seemed near, and it
weighed no load. M5's final report lists the same three slew misses and the
capacitance miss; that report was not read before the run.

The patch of commit 8fdfcc5 reads those places and estimates each net's
load from Liberty pin capacitance and 0.15 fF per um of the nets' spanning
tree. It takes a start net only within 0.6 of its driver's max_capacitance
with the new pin, and fails when a net that it joins or makes is estimated
beyond 0.8 once the spares are placed; with the limit set to 0.3 it failed
on two nets, as it should. M6, ``make meco`` on F5 with it, uses 102 spares
(55 AND2, 22 AO22, 10 INV, 5 XNOR2, 3 AOI21, 3 NOR2, 3 OR2, 1 NAND2), at
most 28.7 um from their aim, and routes 207 nets again, 102 of them new,
with the base layers unchanged. The most loaded net reaches 0.44 of its
driver's max_capacitance by the estimate. The flow's final report has no
slew or capacitance miss (slack 51.4 ps and 8.5 fF), setup +20.3 ps and
hold +10.7 ps, and ``make meco-paths`` reads +24.3 ps of setup at SS and
+30.1 ps of hold at FF into the 64 changed registers. The hand-off views of
all four databases, built again, equal those committed. Record run S23 of
``cps_meco`` on M6 (commit 8fdfcc5) ended SIGNOFF PASS with 30 checks, its
goals 7 of 7 (no cell added, removed, moved or resized; 208 nets rerouted)
and its own checks passing: setup +15.3 ps at SS, hold +12.0 ps at FF,
164.0 mW, IR drop 1.95% and 1.65%.

Release run R4L, a clean clone of commit f651068 with an empty build
folder (``make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=frozen
SIGNOFF_JOBS=8``), rebuilt L8 from the RTL and ended SIGNOFF PASS for
``cps`` with 30 checks, faults 5 of 5 and its 19 recorded figures equal to
S19's, the own checks passing (5,933 s). It ran outside the project's
folder, where no locked limits are found, so its ``lock`` check was not
applicable; ``signoff run signoff/cps.toml --only lock`` on the same commit
inside the folder passed.

Release run R4E, a clean clone of commit db88715 inside the project's folder
with an empty build folder (``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_LEVELS=eco SIGNOFF_JOBS=8``), rebuilt L8 from the RTL and E3 from it
and ended SIGNOFF PASS for ``cps_eco`` with 32 checks: lock 3 of 3, frozen
3 of 3, goals 6 of 6, faults 7 of 7, rebuilt 6 of 6 and its 19 recorded
figures equal to S20's (setup +20.3 ps at SS, hold +9.3 ps at FF, 144.8 mW,
IR drop 1.75%, port-flop skew 15.7 ps; 1,755 cells added, 148 removed, none
moved, 3,290 nets rerouted), its own checks passing (5,511 s).

Release run R4F, a clean clone of the same commit inside the project's
folder (``make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=fast
SIGNOFF_JOBS=8``), rebuilt F5 from the RTL and ended SIGNOFF PASS for
``cps_fast`` with 32 checks: lock 3 of 3, frozen 3 of 3, faults 10 of 10,
rebuilt 6 of 6 and its 19 recorded figures equal to S21's (setup +15.0 ps at
SS, hold +12.0 ps at FF, 164.0 mW, IR drop 1.95%, port-flop skew 12.5 ps),
its own checks passing (5,788 s).

Release run R4M, a clean clone of the same commit inside the project's
folder (``make signoff SIGNOFF_FLAGS=--release SIGNOFF_LEVELS=meco
SIGNOFF_JOBS=8``), rebuilt F5 from the RTL, found its base layers equal to
the record, made M6 on it and ended SIGNOFF PASS for ``cps_meco`` with 32
checks: lock 3 of 3, frozen 5 of 5, goals 7 of 7 (no cell added, removed,
moved or resized; 208 nets rerouted), faults 10 of 10, rebuilt 6 of 6 and
its 19 recorded figures equal to S23's (setup +15.3 ps at SS, hold +12.0 ps
at FF, 164.0 mW, IR drop 1.95%, port-flop skew 12.4 ps), its own checks
passing, the cone check among them (5,193 s). With R4L on commit f651068,
whose tree differs from db88715 in documents and records alone, every level
has passed a release run from a clean checkout.

What failed or was not run
--------------------------

- Record run S22 of ``cps_meco`` on M5 failed ``electrical`` (above); M6
  replaced M5, and its figures stand in for it. The patch's load figures
  are estimates, not extracted values.
- ``make eco-cone-check`` passes on E3's netlist update but fails on its
  final netlist, with 367 of 3,551 differences outside the cones, all from
  the timing repair after routing (buffers, pins behind them, tie cells,
  scan inputs); none is in logic. On E2 it was 597 of 3,739.
- The runs of this record do not reach a parked beat whose header is still
  queued when its slot frees; the run ``park_queued`` reaches it on
  ingress 0 (run record A parked first beat whose header waits in the
  queue). ``kept_read`` reaches a read packet decided while its line waits
  in the write queue.
- No run reaches a reply released before its kept line closes, and the
  sweep above never saw one; the reply's wait covers that case as well, by
  reasoning on the RTL, not by a run.
- At 2 and 8 credit banks (local copies of commit dffeb4b with the bank
  count of the RTL and of the reference model changed), all 17 runs pass at
  2 banks; at 8, ``shared`` fails (no bank meeting seen among windows
  chosen for four banks) and the 16 others pass.
