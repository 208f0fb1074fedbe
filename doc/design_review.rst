Design review
=============

The architecture plan was reviewed before design work began, from the
requirements and the plan alone. Each
row below is a fault that was shown with a concrete failing case, the fix now
in the specification, and the test or run that covers it. Rows R14 to R16 come
from a second review of the plan and the requirements, rows R17 to R21
from a review of the late change, given the requirements, the specification
of the change and its plan, rows R22 to R26 from a review of the faster
grade's plan and limits, against its budgets and at limits and mode changes,
and rows R27 to R31 from a review of the spare cells and the metal-only
change. The status column says what has been run and
what is still missing.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 20 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The single-port check-bit macro takes a write and a read per line, so at
       full rate, with the ports one cycle apart, the block ran at 2/3 line per
       cycle.
     - high
     - The staging reads one beat per cycle, the check word in the cycle
       before the line's first beat, and the ingress's writes wait in a
       two-entry write queue for a macro that no read uses. Each push port
       holds a one-line buffer.
     - bench run ``workload`` (``line_rate_pct`` = 100)
     - passes: 100.0% in the workload run of commit c4065bf
   * - R2
     - A CONFIG disabling a window followed two cycles later by a paste: the
       paste read the bank before the write landed, and its write-back
       restored the enable. A size change in two back-to-back packets lost
       the new size through the bypass.
     - high
     - The mode is held in flop vectors beside the banks and is part of the
       accept rule. The bypass forwards the whole bank word. Size is written
       only by configuration.
     - bench run ``config`` (phases: close with pastes of both ports around
       the packet, open and paste at once, disable and paste two cycles
       later, size and count written back to back)
     - passes
   * - R3
     - Header and first beat in cycle 0, second beat in cycle 8: the line was
       accepted at edge 5 and read for push at edge 8, with the slot's
       previous second beat.
     - medium
     - A slot is eligible for push only after both beats and its check bits
       are written, and takes its poison flag then.
     - bench run ``framing`` (second beats delayed by 1 to 20 cycles)
     - passes
   * - R4
     - Both ports paste one window at full rate. All of staging 0's lines go
       to push 0 and staging 1's to push 1, and a push port that strictly
       alternates between stagings waits forever.
     - medium
     - Every two cycles the crossbar pairs stagings with push ports, taking
       turns over the stagings that hold a line for each port.
     - bench run ``shared`` (both ports on one window at full rate, one
       cycle apart)
     - passes
   * - R5
     - ``rst_n`` sampled low at edge 1: the ready and valid flops stay high in
       cycle 1, a beat is accepted and lost, and a push line is torn after its
       first beat.
     - high
     - Ready and valid flops clear at the first edge that samples reset, the
       rest one edge later. The fabric stop shares ``rst_n``. First-beat
       markers ``ingN_first`` and ``pushN_first`` are added.
     - bench run ``reset`` (reset with push and ingress in mid-line, an
       access in the first cycle after reset)
     - passes
   * - R6
     - Push 0 has 8 lines out and no credits. Reset sets the counter to 8 and
       credits returned after initialization take it to 16.
     - high
     - The fabric stop is reset with the block, and credits are counted from
       the end of reset.
     - bench run ``reset`` (fabric model reset with the block, credits at
       zero)
     - passes
   * - R7
     - Under the later rule on returns to disabled windows, the accumulator
       coalesces returns to a disabled window and can count only one.
     - medium
     - The mode vectors sit beside the accumulator, so a return's window can
       be checked on arrival.
     - bench run ``drops`` on the patched RTL (both return ports to one
       disabled window in one cycle, returns to one disabled window to
       saturation)
     - passes on the patched RTL
   * - R8
     - Push 0 blocked with 128 lines accepted on port 0: their descriptors need
       128 x 64 bits a staging, which the plan had not budgeted.
     - medium
     - Each slot keeps window, FIFO index and poison (25 bits) in flops. Base
       and target are read from the port's context copy at push time.
     - bench run ``blocked``; flop count at synthesis
     - passes; 3,200 metadata flops a staging, 21,024 flops in all
       (record Cell count at the first synthesis)
   * - R9
     - Two returns of 65,536 to one window in one cycle wrap a 17-bit
       accumulator entry to zero.
     - medium
     - Accumulator entries saturate.
     - bench run ``credits`` (two returns of 65,536 in one cycle)
     - passes
   * - R10
     - Bypass mux, add, clamp, accept and subtract in series, then the bank
       write: about 1,080 ps at SS in LVT against 888 ps.
     - high
     - count + amount - 0, - 1 and - 2 in parallel, limits and bypass select
       precomputed, bank written from the result flop a cycle later with a
       three-deep bypass, SLVT on the loop.
     - placed timing at the slow corner on the merge loop
     - met: on layout L5 (frozen RTL, commit 48920bf) the loop's worst
       path, from bank 3's bypass count to its result count, has +54.4 ps in
       the flow's timing of the final database at SS; the sign-off run on L5
       met setup with +56.6 ps over all paths (func, SS)
   * - R11
     - A return added in the cycle after its pin flop needs a 256:1 select, an
       add and a write-back in one cycle, about 990 ps.
     - high
     - The accumulator reads and registers in one cycle and adds and writes in
       the next, with forwarding. A return counts for headers from the next
       cycle on.
     - pipeline model; bench run ``shared`` (returns one cycle ahead of
       pastes, a return in the cycle of a paste); placed timing
     - model and bench pass; on layout L5 (commit 48920bf) no accumulator
       path is among the 40 worst setup paths of the final database, which
       all have at least +64.1 ps in the flow's timing at SS; the sign-off run
       on L5 met setup with +56.6 ps over all paths
   * - R12
     - The flop subtotals added to 14,900, not 14,000, and several groups of
       cells were missing: about 52,000 to 58,000 instances.
     - medium
     - Bottom-up estimate of about 53,000 instances, core near 313 x 157 um
       until the first synthesis.
     - cell count at the first synthesis
     - measured: 95,434 cells at 4 banks at the first synthesis, above both
       estimates (record Cell count at the first synthesis); the frozen RTL
       gives 79,652 cells at synthesis and 108,277 standard cells in layout
       L5, of them 18,206 hold buffers (record Sign-off of the frozen RTL).
       The plan's 48,000 instances are not met; no unit or macro was cut
   * - R13
     - In shift mode ``scan_en`` = 1 holds every clock gate's test enable at 1,
       so the flow leaves the gated registers untimed for hold.
     - medium
     - The flow's constraints leave ``scan_en`` free, and only the sign-off
       shift mode holds it at 1.
     - sign-off hold in shift mode at the fast corner
     - passed in the whole sign-off run on layout L5 (commit 48920bf): hold
       in shift mode +4.1 ps at FF, +12.8 ps at TT and +23.8 ps at SS, with
       every setup and hold item of both modes passing
   * - R14
     - A window with lines outstanding is disabled before reconfiguration.
       Under the later rule its returns are dropped, the count never reaches
       the size, and lines still in staging would be pushed to a new base.
     - high
     - A closed mode rejects pastes and still applies returns. Software closes
       the window, waits for a full count, and only then disables it.
     - protocol model; bench run ``config`` (close, wait for the count,
       disable, reconfigure, open)
     - model and bench pass; the drop rule itself is the late change's
   * - R15
     - A CONFIG packet with two flipped bits in the word holding the base page
       was still applied, so later pastes went to a wrong page as normal
       writes.
     - high
     - A CONFIG is applied only when all its words were clean on entry and the
       line was not broken. Otherwise it changes nothing, is rejected and
       counted.
     - bench run ``ecc`` (a CONFIG with a double error in its base page
       word)
     - passes
   * - R16
     - An empty 64-line window gets a surplus return of 1 and a paste in the
       next cycle: clamping after the paste is subtracted leaves 64 credits
       with one slot in use.
     - high
     - The returned credits are clamped at the FIFO size before accepted
       pastes are subtracted.
     - pipeline model (clamp-after-subtract switch fails as expected); bench
       run ``credits`` (surplus return of 2 to a full window, pastes of both
       ports a cycle later)
     - model and bench pass
   * - R17
     - A read status of counter 12 was still rejected, and a return of 3 to
       disabled window 5 still reached the accumulator's row and was folded
       into the count later, because an ECO that only adds cells beside the
       frozen logic leaves the frozen status check and add stage enable in
       place.
     - high
     - The ECO takes in the whole synthesis of the patched RTL, and the
       router's netlist update replaces every frozen input whose value
       changes, however synthesis had built it, keeping what still serves.
     - sign-off ``equiv`` of the ECO database against the patched RTL; bench
       run ``drops`` on the patched RTL
     - equivalence passes (6 of 6 items) on the ECO database of commit
       d85dbc5, and again in release run R1E (commit 63a154e), whose
       verdict is SIGNOFF PASS; bench run ``drops`` passes in it
   * - R18
     - A drop counter clocked from a leaf behind the add stage's clock gate
       misses every drop that comes without an applied return, and 23 new
       flops on one leaf slow that leaf's frozen flops.
     - high
     - The new flops are moved to leaves of the ungated register tree, at
       most four to a leaf, nearest first; none has a clock gate.
     - ECO log (72 flops on 22 ungated leaves); port-flop skew of the ECO
       layout; sign-off timing of ``cps_eco``
     - ECO setup after repair +8.4 ps and hold +10.4 ps in the flow;
       ``make own-checks-eco`` skew passes; release run R1E
       (commit 63a154e): slack passes at every mode and corner, setup
       +19.0 ps SS and hold +10.0 ps FF, port-flop skew 12.5 ps
   * - R19
     - Returns during initialization, when every window is disabled, and
       returns of count 0 would be counted as drops if the check did not
       take the masked valid and the count test.
     - medium
     - The drop test uses the pin flop's valid, held low through reset and
       initialization, and the nonzero count test of the add stage. Stated
       in the plan, Late change.
     - bench run ``drops`` (reset and the first cycle after it; count 0
       beside a drop on the other port)
     - passes on the patched RTL
   * - R20
     - Adding all 72 flops to the chains beside the banks would make four
       chains 18 flops longer than the rest.
     - low
     - Each chain takes four or five new flops after its flop nearest to the
       banks: 1,291 to 1,293 flops.
     - floorplan and scan check and scan shift simulation of the ECO layout
     - pass (``make own-checks-eco``)
   * - R21
     - With two or eight credit banks the specification's counter numbers
       12 to 15 do not match the banks.
     - low
     - The specification numbers the drop counters 12 to 11 +
       ``CREDIT_BANKS``; only the four-bank database is built.
     - specification, After the late change
     - fixed in the text; no two- or eight-bank build is run
   * - R22
     - Every path loses 88 ps at 800 ps, not only the merge. The late
       change's ingress check-bit path (+19.0 ps at 888 ps in sign-off), its
       status multiplexer (+8.4 ps in the flow) and every path behind a
       240 ps macro read go to about -30 to -80 ps, while the plan budgeted
       the credit engine alone.
     - high
     - The first placement at 800 ps is read by path group, and each group
       with less than about 100 ps at 888 ps gets its own budget and means,
       sharing the 32% SLVT cap (plan, Faster grade).
     - ``make fast-path-groups`` at placement and on the routed layout;
       sign-off ``slack`` of ``cps_fast``
     - first placement (run F0, before timing repair): worst group ingress
       queue and arbitration at -217.7 ps; routed layout F1 meets every
       group in the flow, worst +29.0 ps, SLVT 7.9%; sign-off run S9:
       setup +23.0 ps at SS
   * - R23
     - Two pastes to one window in consecutive cycles run the merge from the
       result flop back into itself. The plan's single merge row took L6's
       bank-read figure for it and offered useful skew, which gains nothing
       on a loop, and the same flop drives the responses.
     - high
     - Separate rows for the bank read into the D registers and for the
       loop. Useful skew only at the bank clocks, bounded by the paths into
       the bank at SS and the macros' 50 ps hold at FF. The loop gets cells
       and placement. A response copy of the result flop only if a path
       report asks for it.
     - flow slack of both groups; sign-off slack at SS and hold at FF;
       port-flop skew
     - routed layout F1: bank read into D +30.1 ps, merge loop +60.7 ps,
       responses +94.9 ps in the flow; no useful skew and no response copy
       were needed; sign-off run S9: hold +3.0 ps at FF; port-flop skew
       14.8 ps against 40 ps (own check)
   * - R24
     - A database on a smaller die, or with push 0's pins moved, or with
       other M9 supply straps, passes every locked item, since the die area
       is only a ceiling and the limits don't check pins.
     - high
     - ``signoff/cps_fast.toml`` has a [frozen] table that starts from L6
       and keeps pins, pin order and outline. The own frozen check
       ``make frozen-check-fast`` compares die, signal pins and the M8 and
       M9 supply wires with L6's.
     - sign-off ``frozen`` of ``cps_fast``; the own check, seen to fail on a
       moved pin and a moved strap
     - sign-off ``frozen`` passes (3 of 3 items, run S11); the own check
       passes on F1 (1,503 signal pins, 2 supply pins, 90 supply wires)
       and, as planted faults of ``signoff/cps_fast.toml``, fails on a moved
       pin and on a moved M9 strap (faults-only run of a copy without
       ``release = true``)
   * - R25
     - At 800 ps the macros draw about 11% more than the requirements'
       figures, and the block about 159 mW instead of 143 mW. A drop
       analysis at the old figures reads about 0.2 points low where the
       engine is packed round the banks.
     - medium
     - The locked limits scale every macro's power by 888/800 and name the
       64x64 bank; ``signoff/cps_fast.toml`` sets no macro power of its own.
       The drop is checked on the first layout at 800 ps.
     - sign-off ``power`` and ``ir`` of ``cps_fast``
     - run S10 on F1: 157.9 mW on the workload at TT; drop VDD 1.95% at
       bank 3, VSS 1.66% at bank 0, against 1.76% and 1.49% for the ECO
       database at 888 ps (3% allowed)
   * - R26
     - A retimed engine can fold a return in cycle r - 6 or r - 5 of a
       disabling packet on the wrong side. The locked bench checks that
       boundary only through totals, and equivalence compares the fast
       netlist with the fast RTL, not with the 1.0 function.
     - medium
     - A change for speed that keeps every register is proved equal to the
       patched 1.0 RTL; one that moves registers reruns the pipeline model
       and adds directed runs at each boundary it touches.
     - ``make fast-checks`` (the faster grade's RTL equals the late change's
       patched RTL) and sign-off ``equiv`` of ``cps_fast``
     - no RTL change was made for speed: the RTL is the patched 1.0 RTL,
       byte for byte, so the sign-off equivalence of the fast netlist
       (6 of 6 items, run S11) is against the 1.0 function; no register
       moved, so no model rerun or directed run was needed
   * - R27
     - The metal-only change starts from a rebuild of ``cps_fast``. After a
       tool update or an edited setting, hold repair adds one buffer or a
       cell lands one site away; the frozen check compares the change with
       that rebuild and passes, and the new masks are drawn for a placement
       that is not the one on the wafers.
     - high
     - ``views/cps_fast/base_layers.txt`` records the checksum of the master,
       place and orientation of every instance of the delivered faster
       grade, fill included (``make base-record``, scripts/base_record.py).
       The change's build checks its start against it and stops on a
       difference; the change's own checks hold its result to it too.
     - ``make meco-base-check-run`` in ``make meco``; the own check
       ``base`` of ``cps_meco``; fault ``base_cell_moved``
     - the start and the change's layout match the record (710,290
       instances); a copy of the start with one inverter moved one site
       makes the build stop ("every master's count matches, so cells were
       moved or turned")
   * - R28
     - 1% spares are about 1,000 cells of about twelve types, about 90 a
       unit. Spread by density, the configuration unit gets about 30 and
       the pin-band units none, so a 150-gate fix there takes spares 30 to
       60 um away on 800 ps paths, and the count can't be corrected after
       tape-out.
     - high
     - The fix is about 100 gates in any one unit, and the count is
       derived per unit instance: 200 combinational spares within 30 um of
       the unit's median flop and 100 of its tenth-percentile flop, over
       the unit's area, with the pin-band units' share in the band's rows
       outside its room (plan, Spare cells). 134 clusters, 3,752 cells,
       3.5% of the standard cells.
     - the floorplan and scan check (spares by master and unit, and in
       reach, for each unit)
     - passes on the faster grade of run S13: every unit has at least 118
       spares within reach at its tenth percentile and 204 at its median;
       the first change used 95 spares, at most 23.6 um from where they
       were aimed
   * - R29
     - A spare flop with a tied clock can't be used without adding a sink
       to the clock tree, which the metal-only change must keep, and
       nothing would check the new sink's arrival or its load on the leaf
       against a +3.0 ps hold margin.
     - medium
     - Spare flops' clock pins join the root net after global placement, so
       the tree builder gives them ungated leaves and balances the tree
       with them. Their D, scan input and scan enable are tied, they join
       no chain, and they are not dont_touch.
     - the floorplan and scan check and the scan shift check; sign-off
       ``clocks`` and ``slack`` of ``cps_fast``; ``clock_tree`` kept in the
       frozen check of ``cps_meco``
     - 134 spare flops on ungated leaves, 10 to 13 buffers below clk, none
       on a chain; the tree has 20,827 clock pins; run S13: hold +11.8 ps
       at FF, port-flop skew 14.8 ps of 40 ps, clock skew 32.5 ps (release
       1.1: +3.0 ps, 16.1 ps, 32.7 ps); the first layout with spares kept
       +0.7 ps of hold (run S12), and hold repair now keeps 10 ps
   * - R30
     - Both the 1.1 and the 1.2 databases are level ``cps_fast`` in one
       build folder. A build of 1.1 for its views overwrites the database
       with spares, the next metal-only build starts from a base without
       spares, and the claim that 1.1 rebuilds is never run.
     - medium
     - ``FAST_SPARES=0`` builds release 1.1's faster grade in
       ``build/fast11``. Its delivered views are kept in
       ``views/cps_fast_1.1``, and ``make signoff`` rebuilds it and compares
       its views with them (``make fast11-check``).
     - ``make fast11-check``, a level of ``make signoff``
     - two rebuilds of release 1.1's faster grade at the pinned thread
       count gave the same DEF, netlist and synthesis, byte for byte, as the
       F1 database; ``make fast11-check`` rebuilt it in ``build/fast11`` and
       found its six views equal to those delivered, and fails on a copy
       of the views with one line changed
   * - R31
     - Counter 13 holds 40 and is read. The reply line is pushed poisoned
       after a double-bit error (a write error mask makes one on purpose),
       and the counter is already cleared, so the 40 drops are never
       reported.
     - medium
     - None in the design: a reply's words are formed afresh and take no
       error mask, so a reply is never pushed poisoned. The interface
       specification states it (After the late change, Cleared on read).
     - run ``read_masked`` of the metal-only change's bench
     - the run sets a double-bit error mask on the read packet's line: the
       reply replaces that line's words and goes out clean, and the counter
       is cleared

