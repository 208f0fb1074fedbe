Alliston-CPS design plan
========================

Alliston-CPS is the coherent paste receive switchboard of the server
processor. Cores paste 64-byte lines to a window number on two ingress ports.
The block admits each line against the credits of its window, answers accept
or reject, stages accepted lines in SRAM and pushes each one as a coherent
full-line write to the tail slot of the window's receive FIFO, through two
push ports. The consumers of the FIFOs return credits on two return ports.
The chip carries two copies, one for each accelerator complex.

This document is the specification of the implementation: units, pipeline,
memories, floorplan, clocking and the main sizes and margins. What is seen at
the ports and registers is specified in the Alliston-CPS interface
specification, which this document doesn't repeat.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Clock
     - 1.125 GHz (888 ps), one domain
   * - Corner
     - SS, 0.63 V, 100 C, with 5% OCV; hold also at FF
   * - Uncertainty
     - setup 27 ps, hold 8 ps
   * - Throughput
     - one line per cycle across both ports (72 GB/s), pushes split evenly
   * - Response
     - accept or reject at the pins within 6 cycles of the header, without
       contention
   * - Size
     - about 48,000 instances and 16 SRAM macros, flat
   * - SLVT share
     - at most 32% of cells
   * - Outline
     - a 2:1 rectangle, long edge south, from 53% utilization at RTL freeze
   * - Layers
     - signals on M1 to M7, M8 and M9 for power
   * - Static IR drop
     - 3% per rail

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Module
     - Copies
     - Function
   * - ``cps_ingress``
     - 2
     - pin flops, beat framing, SEC-DED check and correct, header queue,
       slot request
   * - ``cps_secded_dec``, ``cps_secded_enc``
     - several
     - (72,64) check and correct, and encode
   * - ``cps_staging``
     - 2
     - 128 line slots in four data macros and one check-bit macro, slot
       state and metadata, beat schedule, recheck on read
   * - ``cps_context``
     - 2
     - one 256 x 64 copy of the window contexts for each port
   * - ``cps_credit_engine``
     - 1
     - bank arbiter, mode vectors, return accumulator, merge with bypass,
       decision, responses
   * - ``cps_push``
     - 2
     - line buffer, arbiter over both stagings, fabric credit counter, pin
       flops
   * - ``cps_config``
     - 1
     - CONFIG packet decode, status counters, read reply line
   * - ``cps_reset``
     - 1
     - reset retiming and the initialization sweep
   * - wrappers
     -
     - ``cps_sram_64x256``, ``cps_sram_128x64``, ``cps_sram_256x64``,
       ``cps_rf_credit``, ``cps_clock_gate``

Data flow
---------

A line arrives on an ingress port as two beats. The ingress checks and
corrects each 72-bit word, takes a free slot of its port's staging, and sends
the header to the credit engine as soon as the first beat is in. Beat b of
every slot is written to data row b of the staging (two macros a row, split by
slot number), and the line's 64 check bits are written to the check-bit macro
after its second beat. The engine answers in cycle 5 and tells the staging
whether the line was accepted and at which FIFO index. A rejected line frees
its slot once its check bits are written. An accepted line becomes eligible
for push once both beats and its check bits are written. A first beat that
finds no free slot (it can only come in place of an awaited second beat, see
the interface specification, Handshake and framing) sends its header on at
once and waits in the pin flops until a slot frees. The staging keeps the
engine's decision for it until then.

The staging reads a paired line in the second cycle of its pairing frame and
the two after it: the check word, then beat 0 from row 0, then beat 1 from row
1. Reads never wait, and the ingress's writes give way. The write register
and a write queue of two entries behind it write, in every cycle, the oldest
beat whose macro no read uses, and the check bits of the oldest unfinished
line once its beat is in and no read uses the check-bit macro. The ingress
leaves the second cycle after a beat that breaks a line empty, and with that
two entries always suffice (``make model``, staging write runs, which also
show that one entry, or two without the empty cycle, overflow). A read packet
decided while its line still waits to be written keeps that line's slot for
its reply, and the reply is released only once the line has closed. Each beat is checked again and
corrected on the way out. The base page and target come from the port's context copy. Each push port
takes lines whose line address bit 0 matches its number, holds one line in a
buffer and sends its two beats on consecutive cycles, as long as it holds a
fabric credit.

Credit engine pipeline
----------------------

A window lives in bank ``w mod CREDIT_BANKS`` at entry ``w / CREDIT_BANKS``.
A bank word holds count (17 bits), tail (16) and size (4). The window modes
are two 256-bit flop vectors beside the banks (enable and open). Credit
returns go into a return accumulator of 256 saturating 17-bit entries, which
every read-modify-write of a window takes and clears. A bank without a paste
or configuration request can drain one pending entry.

With the header at the pins in cycle 0 and edge n at the end of cycle n - 1:

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Edge
     - Stage
     - Action
   * - 1
     - I
     - header captured at the pin
   * - 2
     - A
     - per bank, one window chosen among configuration, both ports' pastes and
       a drain
   * - 3
     - R
     - bank read address captured, accumulator entry read and cleared
   * - 4
     - D
     - bank data, amount and mode registered, bypass select and clamp limits
       precomputed
   * - 5
     - M
     - merge and decision into the result flop, which drives the response
   * - 6
     - W
     - bank write from the result flop

The bank read misses the writes of the three merges just before it, so the
merge takes the whole word from the newest of the bank's last three results
whose window matches. The merge forms L - 0, L - 1 and L - 2 in parallel,
where L is count + amount clamped at the FIFO size, and picks one by the
number of accepted pastes. This loop cannot be pipelined further and gets
SLVT cells first.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 25 10 40

   * - Macro
     - Size (um)
     - Count
     - Use
   * - fakeram7_64x256
     - 33.25 x 46.80
     - 8
     - line data, four for each port
   * - fakeram7_128x64
     - 16.72 x 21.60
     - 2
     - check bits, one for each port
   * - fakeram_256x64
     - 16.72 x 42.00
     - 2
     - window context copies
   * - fakeregfile_64x64
     - 8.36 x 28.00
     - 4
     - credit banks (two-port)

The macro area is 15,512 um2. With ``CREDIT_BANKS`` = 2 the banks are
fakeregfile_128x64, with 8 they are fakeregfile_32x46. The macros' timing
views are typical only, so every figure of a path through a macro is an
estimate, and the constraints derate the macros by 10%.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - External delay
     - Time left at 888 ps, 27 ps uncertainty
   * - credit return pin to its flop
     - 490 ps
     - 371 ps
   * - ingress pin to its flop
     - 400 ps
     - 461 ps
   * - push flop to pin
     - 400 ps
     - 461 ps
   * - response flop to pin
     - 355 ps
     - 506 ps

Floorplan
---------

The outline is a 2:1 rectangle with the long edge south. It was fixed at RTL
freeze (the RTL of commit 48920bf, unchanged since) from the netlist's area
at 53% utilization, and is written into the flow's settings
(``flow/config.mk``); the floorplan reports the derivation again from each
synthesis and the floorplan check fails if the die is not 2:1 or the
synthesized cells and macros fill the core by more than half a point off
53%. The sum comes from the floorplan's own count of the synthesized netlist
(LEF outlines, before the scan swap), in the run of commit 3e97a1d:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - standard cells before the scan swap
     - 12,411.7 um2
   * - macros (LEF outlines)
     - 15,511.9 um2
   * - core needed at 53%
     - (12,411.7 + 15,511.9) / 0.53 = 52,686 um2
   * - shape
     - die of width 2H and height H, core 1.08 um (four rows) inside it on
       every side: (2H - 2.16)(H - 2.16) = 52,686 gives H = 163.92 um
   * - core, on whole rows and sites
     - 599 rows by 6,030 sites: 325.62 x 161.73 um (52,662.5 um2), filled
       to 53.0%
   * - die
     - 327.78 x 163.89 um, **53,719.9 um2**, exactly 2:1

The fabric stop abuts the south edge, so every wide interface has its pins
there, 0.192 um apart on M5, in the stop's order. A band of 30 um along the
south edge holds the pin flops, the ingress SEC-DED logic under the ingress
pins and the push flops under the push pins. Each port's staging is a 2 x 2
block of data macros over the west (port 0) or east (port 1) end, two
columns mirrored so that their pins face a 27.5 um channel that carries the
write data up and the read data down; the check-bit macro sits at the
channel's north end. The columns stand 1.08 um apart, because the upper
macro's lowest pin can't be reached over the lower macro's obstruction. The
four credit banks stand in mirrored pairs around a 20 um channel in the
centre, over the response and return pins, with the context copies west and
east of them, pins towards the centre. Every macro has a keep-out of 2 um.

.. figure:: floorplan.png
   :width: 100%

   Floorplan of layout L6, drawn from its routed DEF by ``scripts/pictures.py`` (``make pictures``).

Global routing showed the centre of the pin band as the most crowded area:
the crossbar sits between the two staging blocks, so each push output runs
from the centre back along the bottom rows to its pin. A soft placement
blockage at 35% density over the centre of the band, and at 50% in the
staging channels, keeps room for those wires (run record Congestion under the
pin band).

Clock and power
---------------

The clock enters at the north centre. The tree is built with wire estimates
on M5 for 23,893 register sinks (layout L8). The SRAM clock pins are taken off the clock
before the tree is built, and each SRAM is then fed by a buffer of its own
beside its pins, one level above the nearest leaf, so that the macros don't
load one branch of the register tree. The flops beside the south-edge pins
must lie within 5% of the period (44 ps) of the mean arrival, which the port
budgets count from. ``scan_en`` gets a buffer tree of its own.

The power grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M5 straps
over every macro to reach its M4 supply pins, and M7, M8 and M9 straps at
10.8 um, the M7 ones under the M9 ones. The block's supply pins are its M9
straps. Signals use M2 to M7. At a pitch of 21.6 um for M7 to M9, the
sign-off analysis of layout L4 dropped 24.4 mV (3.48%) of VDD round the
credit banks, where four macros of 2.0 mW stand among the engine's logic; a
resistance estimate put most of it on M6 and M7 between strap crossings, so
the pitch was halved (run record Sign-off of the frozen RTL).

Reset and modes
---------------

``rst_n`` is synchronous and reaches the fabric stop on the same edges. The
ready and valid flops clear at the first edge that samples it low, and the
rest of the logic takes a retimed copy one edge later through a buffered tree.
After reset the initialization sweep writes every context word and bank word
to zero over 256 cycles and clears the accumulator, while the ready and valid
outputs stay low and returns are ignored.

In scan shift mode ``scan_en`` = 1 drives the scan multiplexers and the test
enable of every clock gate. The flow's own constraints leave ``scan_en`` free,
so shift paths get hold repair, and only the sign-off shift mode holds it at
1. Every flop is a scan flop, swapped after the floorplan.

Scan chains
~~~~~~~~~~~

The 23,893 flops of layout L8 form 16 chains of 1,493 or 1,494 flops. Each chain is
stitched twice. After global placement the flops are cut into 16 strips of
equal count from west to east, and each chain runs south down the western
half of its strip and back north up the eastern half, so that it starts and
ends under its own ``scan_in`` and ``scan_out`` pins on the north edge. This
first order gives placement and repair realistic scan wires.

Once the clock tree is built, and before any hold repair, the chains are
stitched again in leaf order (``flow/scan_restitch.tcl``). The flops are
grouped by the clock net at their clock pins, the groups are sorted west to
east by their mean place and cut into 16 runs of equal count, and within a
chain the western half of its groups is visited north to south and the
eastern half south to north, each group's flops in the same direction.
Consecutive flops on one leaf are clocked by one buffer, so their short
``QN`` to ``SI`` paths need no hold delay at the fast corner. Only the
crossings from one leaf to the next do, about one per leaf: 2,145 crossings
for 2,146 clock nets. Stitched by location alone, about two links in three
crossed leaves, and 13,333 hold buffers of layout L5 served scan inputs
alone (run record Hold buffers at their cause).

The ``scan_en`` tree is built before the clock tree from clusters of at most
64 enable pins, each driven by a ``BUFx4f``, under branches of at most 16
leaves. An enable pin loads 1.05 fF, so a full leaf and its wire load the
buffer to about half of its 184 fF limit at the slow corner. The enable
changes only between shifts at 100 MHz and its setup at speed is cut, so
the tree's delay is free, and only the library's 320 ps slew limit sizes it.

Protocol and pipeline models
----------------------------

The credit protocol and the credit engine pipeline are checked with two
Murphi models in ``model/``, run by ``make model`` outside CI (about ten
minutes on four threads).

The protocol model holds one window with FIFOs of one and two lines, two
cores, the switchboard, the consumer and the reconfiguration software, with
switches for the later rule that drops returns to disabled windows and for
the order of close and disable. It checks that credits never go negative,
are never lost or above the size, that no FIFO slot is overwritten while
unread, that lines are consumed in FIFO order, and that reconfiguration
always completes. With the close-first sequence of the specification it
completes under both rules. The older sequence, which disables first and then
waits for the credits, never completes once returns to disabled windows are
dropped, because the credits of lines accepted before the disable are lost.
This is finding R14 of the design review.

The pipeline model runs cycle by cycle with two banks and three windows, two
of which share a bank, both paste ports and both return ports, the bank
words, mode vectors, accumulator entries with pending bits, the stage
registers and the three-deep bypass. Every merge is compared with a
sequential reference. No state breaks the rules of the specification: every
response comes exactly five cycles plus its contended cycles after its header,
credits are conserved and only surplus credits are discarded, no FIFO index is
given out twice, and each port's responses keep header order. With the merge
switched to clamp after the subtraction, the model finds a FIFO index given to
a second line while the first is outstanding (finding R16).

To keep each run under five minutes the pipeline model leaves out reset and
the first configuration (its windows start configured and open),
configuration of more than one window, read context and the status counters,
two returns to different windows in one cycle, and the later rule. It bounds
the requests inside the engine at one to three per run, checks surplus returns
only at a window with nothing outstanding, and checks liveness only by bounded
waits, not by a fairness proof. Its reference uses the same merge function as
the pipeline, so the merge rule itself rests on the accounting and FIFO
checks.

The models settled these points, which the RTL follows:

* A configuration operation writes the mode flops at its R edge, when it
  takes the bank. Written at the merge, a paste decided one cycle later would
  read the old mode.
* When a read-modify-write takes a window's returned credits at the edge where
  a return adds to them, the take gets the value before the add, and the add
  writes only its own credits.
* A CONFIG decided together with a port 1 paste of the same window acts
  first.
* A bank with no request drains the lowest-numbered pending window. An amount
  may wait while its bank is busy, but every read-modify-write of its window
  takes it, so it is never lost.
* Because a line takes two beats, a port presents a header at most every
  other cycle, and within the models' limits a paste waits at most one cycle
  at its bank.

Testbench
---------

The testbench in ``tb/`` drives the ingress and return ports, models the
consumers and the fabric credits, and checks every response, push and reply
against a transaction-level reference model. Each line of ``tb/runs.txt`` is
one run. ``make bench`` runs them in Verilator and ``make bench-sim`` in the
four-state simulator. A run passes when it exits with 0, prints no BENCH FAIL
and ends with BENCH PASS. Its figures are the lines that begin with FIGURE,
and every run gives the same figures in both simulators.

The random runs take their seed from ``+seed`` and draw every value from the
bench's own 64-bit xorshift generator rather than the simulator's, so a seed
gives the same traffic in both simulators and a failing seed can be rerun in
either. Make each draw in a statement of its own. The two simulators evaluate
a call's arguments in opposite orders, so two draws in one call would reach
different fields in each.

``+test`` also takes a comma-separated list, whose runs follow each other in
one simulation, each from a reset of its own. The sign-off command takes at
most twelve runs from ``design.json``, so the runs after the first eleven
share its twelfth entry
(``+test=line_wait,full_break,config_break,park_late,slot_wrap,kept_read,park_queued``),
and the patched copies of the late change and the metal-only change append
their runs to that entry. The runs ``line_wait``, ``full_break`` and
``config_break`` check the push ports' waits, the answers while a full
staging takes broken lines, and a CONFIG packet behind a broken one.
``park_late`` parks a first beat on each port and frees its slot up to 60
cycles after its answer. ``slot_wrap`` fills staging 0 and frees one slot
below the last one taken, which the next line can only find by searching
from slot 0. ``kept_read`` sends read packets right behind broken lines
while staging 0 pushes in every frame, so that a packet is decided before
its own line is written. ``park_queued`` parks a CONFIG first beat on a
full staging 0, whose header waits in the queue for its packet, breaks it
with a paste first beat that parks in turn, and frees the two slots at 100
pairs of delays.

Late change
-----------

After RTL freeze, returns to disabled windows are dropped and counted in a
status counter for each credit bank (Alliston-CPS interface specification,
After the late change). The frozen RTL and layout L6 stay as they are. The
change is kept as a patch of the RTL, ``eco/rtl.patch``, and is made as an
ECO on the closed layout database. ``make eco-src`` writes the patched copy
of the sources to ``build/eco/src``, ``make eco-bench`` runs the testbench on
it and ``make eco-synth`` synthesizes it with the frozen design's script and
settings.

Engine and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Change
   * - ``cps_credit_bank``
     - gives bit 0 of each window's mode flops to the accumulator as the
       window's enable (1 for closed and open; configuration refuses mode 2).
       No new flops.
   * - ``cps_credit_accumulator``
     - checks each return's window in its read stage. A return to a disabled
       window is kept out of the add stage and the rows, and counted. The
       check takes the pin flop's valid, which is already held low during
       reset and initialization, and the same test of a nonzero count that
       admits a return to the add stage, so a return during initialization
       or of count 0 is neither applied nor counted. New
       registers ``drop_event`` (2 bits a bank, 8 flops) and ``drop_count``
       (16 bits a bank, 64 flops), reset by the retimed reset, with no clock
       gate.
   * - ``cps_credit_engine``, ``cps_top``
     - carry the 256 enables to the accumulator and the four counters to
       configuration
   * - ``cps_config``
     - the status read multiplexer grows from 12 to 16 inputs, and numbers 12
       to 15 become valid

The change adds 72 flops and no clock gate. With ``CREDIT_BANKS`` = 2 or 8
there are 2 or 8 counters, numbered from 12 on, but only the database of
four banks is changed.

With a return at its pins in cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Stage
     - Action
   * - 1
     - pin
     - return captured beside its pins, as before
   * - 2
     - read
     - the window's enable is selected from the 256 mode bits by the window
       number (64 to 1 in each bank, then 4 to 1). A return to an enabled
       window goes on to the add stage as before. Each bank's drops of the
       cycle (0, 1 or 2) are registered in ``drop_event``.
   * - 3
     - count
     - ``drop_count`` adds ``drop_event`` and saturates at 65,535

A configuration operation writes the mode flops at its R edge, two edges
before its response. A return whose read stage comes after that edge, that
is a return at the pins in cycle r - 3 or later for a response in cycle r,
is judged by the new mode. The reply of a read status takes the counter in
the cycle of the response, which holds the drops of returns up to cycle
r - 3.

The window is checked as each return arrives, not when the accumulator's
entry is folded in. An entry sums every return to its window until a merge
takes it. Checked at the drain, the returns of a disabled window would be
counted once and late, and returns that came while the window was still
enabled would be lost with them.

The new paths start at flops and keep to one stage each: in the read stage
a 256-to-1 selection into the add stage's clock gate enable and a two-bit
sum per bank, and in the count stage a 16-bit saturating add. The pin flops
of the returns, whose budget leaves 371 ps, are not changed. The frozen
design's synthesis settings give these figures (``make synth`` and
``make eco-synth``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis
     - Frozen RTL
     - Patched RTL
     - Change
   * - cells
     - 90,259
     - 91,045
     - +786
   * - flops
     - 23,893
     - 23,965
     - +72
   * - clock gates
     - 831
     - 831
     - 0
   * - cell area (um2)
     - 29,355.0
     - 29,469.4
     - +114.4
   * - estimated margin at 888 ps
     - 2 ps
     - 3 ps
     -

These are the figures of commit dffeb4b. The latest path of either
synthesis runs inside a staging's free-slot search (staging 0 in the frozen
RTL, staging 1 in the patched one), which the change doesn't touch;
synthesis optimized the unchanged logic afresh.

The protocol model checks the rule at the protocol level (runs
``model-protocol-drop`` and ``model-protocol-disable-first-drop``, see
Protocol and pipeline models). The protocol model decides each return at
once and the pipeline model leaves the rule out, so neither checks the cycle
rules of the change. Those rest on the testbench.

ECO on the layout
~~~~~~~~~~~~~~~~~

The change does not only add logic beside the frozen cells. It alters
frozen logic where the RTL changed: the add stage's clock gate enable and
valid, the check of the status number (which decides accept or reject,
counter 7, the start of a reply and the wait of later headers) and the
status multiplexer. Synthesis has also built parts of that logic twice, so
no single frozen net carries, for example, the packet's accept. The ECO
therefore takes the fan-in cones of the changed registers
(``eco/changed_registers.txt``) from the synthesis of the patched RTL, and
keeps the rest of the frozen netlist as it is. ``make eco`` runs these steps
on the final database of the frozen layout (``eco/``):

1. Each scan chain of the frozen layout is traced from its input pin, and
   the chain's flop nearest to the credit banks is noted.
2. The patched synthesis is given the frozen chains: every register becomes
   its scan twin with its frozen neighbours, and the 72 new flops join the
   16 chains four or five at a time after each chain's flop nearest to the
   banks, so that chain lengths stay within two flops of each other, at 1,291
   to 1,293.
3. The frozen layout's netlist takes the cones from that netlist
   (``eco/eco_cones.py``). A cone cell whose master and logical inputs
   equal those of a frozen cone cell is kept as the frozen cell, the others
   come in under new names, the changed registers' data pins and clock gate
   enables and the scan pins of the chains' changes are driven anew, and
   frozen cone cells that then drive nothing are taken out. Nothing outside
   the cones changes in it, which ``make eco-cone-check`` confirms on it.
4. The router's netlist update takes that netlist in with every start cell
   locked, so that new and repair cells go into the room that the fillers
   leave and no start cell is moved to make room.
5. The new flops are spread over the leaves of the ungated register tree,
   at most four to a leaf and the nearest first, so that none is clocked
   through a clock gate and no leaf's load grows by much.
6. The changed nets are routed, timing is repaired on extracted wires as in
   the frozen flow, and the rows are filled.

The outline, pins, pin order, macros and power grid stay exactly those of
the frozen layout, which the sign-off configuration ``signoff/cps_eco.toml`` holds with its
[frozen] table and the own check ``make frozen-check`` confirms for every
macro and pin. Start cells' placement can't be held as a whole, because the
fillers are replaced and unused frozen cells are removed. The ECO netlist is
proved equivalent to the patched RTL by the sign-off command's ``equiv``
check, and every path of the ECO database is timed, not only the new ones.

Faster grade
------------

The faster grade runs the current function, the late change included, at
1.25 GHz (800 ps) as a drop-in replacement for layout L6. Its die, outline,
signal pins, pin order file and supply straps on M8 and M9 are those of L6,
so a chip floorplan, grid and fabric stop built for L6 take it unchanged.
Macro placement, the grid below M8 and the clock tree may change. It is a new
layout, not an ECO: ``make fast-TARGET`` runs any flow target of the frozen
design on the late change's patched sources with the faster clock
(``flow/config_fast.mk``), in ``build/fast``. The RTL is not changed for
speed, so every cycle count at the ports is that of release 1.0: the
response in cycle 5, the one-cycle merge, and a returned credit usable in the
next cycle. ``make fast-checks``, which CI runs, confirms that the sources'
RTL equals the late change's and that the constraints differ from release
1.0's in the clock period alone. Port budgets stay in absolute time, so the
time left inside the block shrinks by the full 88 ps:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - External delay
     - Time left at 800 ps, 27 ps uncertainty
   * - credit return pin to its flop
     - 490 ps
     - 283 ps
   * - ingress pin to its flop
     - 400 ps
     - 373 ps
   * - push flop to pin
     - 400 ps
     - 373 ps
   * - response flop to pin
     - 355 ps
     - 418 ps, less the flop's clock arrival above the mean
   * - after a macro read (bank, staging, context)
     - 240 ps access with the 10% derate
     - about 510 ps of logic and wire before the capture's setup

Every path group that had less than about 100 ps of setup slack at SS at
888 ps gets a budget and means of its own. The budget of each group is 0 ps
at SS in sign-off, with at least 10 ps left in the flow's routed timing, and
the groups share the 32% SLVT cap: repair may give any of them SLVT cells,
and the share of the whole layout is held by the SLVT check. Slack at 888 ps
is the routed flow timing of the late change's layout (``make path-groups``,
which sorts every endpoint within 100 ps into the groups below):

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Path group
     - Slack at 888 ps
     - To find at 800 ps
     - Means
   * - status multiplexer into the reply value (``u_config.value_q``)
     - +8.4 ps
     - 80 ps
     - synthesis for the 800 ps clock and timing repair
   * - ingress check bits (``data_q`` to ``beat_check``)
     - +10.2 ps
     - 78 ps
     - synthesis and repair; a new layout takes none of the ECO's cells on
       this path
   * - accumulator read (``pin_window`` to ``read_stage``)
     - +25.8 ps
     - 62 ps
     - synthesis and repair
   * - context reads into the staging command
     - +28.3 ps
     - 60 ps
     - synthesis, repair and placement
   * - bank read into the D registers
     - +41.1 ps
     - 47 ps
     - D registers placed at the bank pins. Useful skew is allowed here
       alone, as an earlier clock at the bank, at most the setup slack of
       the paths into the bank at SS and at most what leaves the bank
       inputs' 50 ps hold met at FF
   * - credit engine, D registers into the configuration result
     - +47.1 ps
     - 41 ps
     - synthesis and repair
   * - ingress queue and arbitration
     - +49.8 ps
     - 38 ps
     - synthesis and repair after the clock tree
   * - D registers into the result flop
     - +49.9 ps
     - 38 ps
     - synthesis and repair
   * - merge loop, from the result flop back through bypass, add, clamp and
       select to itself
     - +64.1 ps (L6)
     - 24 ps
     - cells and placement alone. Useful skew gains nothing on a loop that
       starts and ends at one flop, and the result flop drives the
       responses, so its clock stays within 5% of the mean arrival. A copy
       of the result flop for the responses, still at edge 5, is the RTL
       remedy if a path report asks for it
   * - push flops and crossbar
     - +68.5 ps
     - 20 ps
     - repair
   * - staging recheck after a data macro read, and the response path
     - over 100 ps
     - none
     - none beyond the flow's; both are read in every report

The first layout at 800 ps, the frozen flow unchanged but for the clock, met
every budget: no RTL change, useful skew, floorplan change or exception was
needed (run record Faster grade). Its placer put the credit engine round the
four banks at the centre, as in L6, and the static drop was checked on it
with the macro power of the faster grade's limits.

Spare cells
-----------

From release 1.2 on, the faster grade carries spare cells in its base
layers, so that a fix found after its tape-out can be made in the metal and
via masks alone. The block should take a fix of up to about 100 gates in
any one unit. Such a fix mostly gates or selects the inputs of a word's
registers and decodes the condition for it, so it needs mainly two-input
AND gates and multiplexers, some inverters, and a few other gates. The
first change, the drop counters cleared on read, is of that kind: 64
registers, each behind one new gate, and a decode of about 30 gates.

Each spare cluster holds the cells below, in LVT at the drive strengths that
the flow allows (the platform bars the ``xp`` sizes). The kit has no
two-input multiplexer, so an AO22 with an inverter serves as one. A spare
whose function holds a patch cell's with its other inputs left tied low may
stand in for it: an AO22 for an AND2 and an AOI21 for a NAND2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Per cluster
     - Serves as
   * - ``INVx2``
     - 3
     - inverter, the multiplexer's select
   * - ``BUFx2``
     - 1
     - buffer, hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - decode
   * - ``AND2x2``
     - 8
     - gating of a register input
   * - ``OR2x2``
     - 2
     - decode
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - decode, NAND2 and NOR2
   * - ``AO22x1``
     - 4
     - two-input multiplexer, AND2
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - compare, parity
   * - ``SDFHx1``
     - 1
     - a register, of the design's own flop type
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster

A cluster has 26 combinational spares. A spare counts as within reach of
its logic up to 30 um in a straight line, a wire of about 10 ps at SS on the
800 ps paths. For a spare that a change uses, the distance counts from the
box around the pins that it connects, since a cell whose pins lie far apart
is far from their centre wherever it sits. Each unit instance needs twice the fix, 200 combinational
spares, within reach of its median flop, and one whole fix, 100, within
reach of its tenth-percentile flop, so that a fix finds its spares near any
part of the unit and not only in its centre. The clusters of a unit are
placed over the area that its flops cover, counted in 5 um squares, by
Lloyd's iterations from points spread evenly along the unit, so that sparse
parts get clusters as well as dense ones. The units whose flops sit in the
pin band (the ingress and push ports, most of staging 1) get their band
share in the band's rows above its low-density room, and no spare sits in a
macro's keep-out. The staging channels are open to spares, since the flops
in them would otherwise have none in reach. The counts were raised from a
first cut by area until every unit met both figures in the floorplan and
scan check:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 26 26

   * - Unit instance
     - Clusters
     - In the pin band
     - Spares in reach, tenth percentile
     - Spares in reach, median
   * - engine (``u_engine``)
     - 40
     - 1
     - 118
     - 207
   * - staging 0
     - 26
     - 3
     - 130
     - 209
   * - staging 1
     - 24
     - 11
     - 133
     - 207
   * - configuration
     - 6
     - 2
     - 197
     - 246
   * - ingress 0
     - 10
     - 8
     - 170
     - 206
   * - ingress 1
     - 8
     - 6
     - 166
     - 234
   * - push 0
     - 6
     - 6
     - 163
     - 216
   * - push 1
     - 6
     - 6
     - 156
     - 204
   * - context 0
     - 2
     - 0
     - 268
     - 322
   * - context 1
     - 2
     - 0
     - 268
     - 315
   * - reset
     - 2
     - 0
     - 251
     - 325
   * - crossbar
     - 2
     - 0
     - 328
     - 343
   * - all
     - 134
     - 43
     -
     -

The figures are those of ``make fast-fpcheck-run`` on the layout of run S13,
which counts the spares of every cluster within reach of each of a unit's
flops. The small units need only two clusters of their own, since their
neighbours' clusters are in reach.

The spare flop's clock pin joins the root clock net after global placement,
so the tree builder takes it as a sink and gives it an ungated leaf, and the
tree is balanced with it; a fix that uses one changes only its data pins.
Its D, scan input and scan enable are tied low, it joins no scan chain, and
it is not dont_touch, which would stop the tree builder. The combinational
spares, the tie cells and the tie nets are dont_touch, so that repair and
resizing leave them alone. The spares are placed after global placement and
before repair (``flow/spares.tcl``, a hook of the resize stage), so that
repair, the clock tree and routing see them.

They cost 3,752 cells, 3.5% of the layout's 106,436 standard cells, and
400.5 um2, 2.4% of its cell area. With the spares, hold repair of the faster
grade keeps 10 ps in the flow instead of 5 ps, because sign-off read the
data macros' write data 5 ps worse than the flow and the first layout with
spares kept only +0.7 ps at FF; that adds about 1,900 hold buffers.
Utilization goes from 60.1% to 61.2% in all. The leakage and power that the
spares and the buffers add are in the run record Spares and a metal-only
change.

The delivered base is recorded: ``make base-record`` writes
``views/cps_fast/base_layers.txt`` with a checksum of the master, place and
orientation of every instance, fill and taps included, and the metal-only
change's build stops on a start layout whose base differs from it. Release
1.1's faster grade, without spares, stays buildable with ``make fast-gds
FAST_SPARES=0`` in ``build/fast11``, and ``make fast11-check`` compares its
views with release 1.1's, kept in ``views/cps_fast_1.1``.

A metal-only change is a patch in ``eco/`` on the faster grade's sources
and a script on the routed faster grade (``make meco``). The patched RTL is
synthesized onto the spares' masters alone. Starting from each changed
register's D input, its fan-in is taken into the patch until a net is
reached whose function a net of the layout already has, found by simulating
both netlists under the same random states and proved, with the rest of the
patch, by an SMT solver; a counterexample of a failed proof is simulated in
the next round. Of the layout's nets with that function, the patch takes the
one with the fewest logic cells back to a register, a macro or an input, so
that a buffered copy deep in a path is not read. Each patch cell is then
mapped onto the nearest free spare that gives its function, from the
registers back, and within one level the cells on the deepest paths first;
the changed nets are
routed again, and the result must keep every instance of the base. A change
that does not fit the spares or their places changes the spare plan of the
faster grade, not the change, as long as that base is not taped out.
