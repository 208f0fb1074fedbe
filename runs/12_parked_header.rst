A parked first beat whose header waits in the queue
===================================================

A first beat let in for an awaited second beat, with no slot free, waits in
the pin flops for a slot while its header goes on. When the header is still
in the ingress's header queue as the slot frees, the ingress writes the
slot into the header's queue entry; when the header has left, the staging
keeps the slot for the decision that the credit engine gives later. The
runs ``park_late`` and ``slot_wrap`` reach parked beats decided before
their slots free; the run ``park_queued`` reaches the queued case on
ingress 0.

A one-line fault in a local copy of the RTL shows what the run adds: the
condition that clears the ingress's record of a queued parked header,
inverted (``rtl/cps_ingress.sv``, the ``else if`` of ``parked_queued_q``).
With it, each of the 17 other bench runs passes. By reasoning on the RTL,
the fault forgets a header as queued one cycle after the beat parks, so a
slot that frees later goes to the staging's store for headers that left;
when the next parked beat takes its slot before the first header's
decision, it overwrites that store, and the decision lands on the other
line's slot.

The run
-------

``park_queued`` works on ingress 0, where a CONFIG header waits in the
queue until its packet is decided, so a parked CONFIG first beat always
finds its header queued when its slot frees. It fills staging 0 with both
push ports held, then repeats one sequence for 100 pairs of credit leads.
A credit to one push port frees one slot, in which a paste L opens a line.
A CONFIG first beat A breaks L and waits for a slot; a second credit,
``lead_a`` = 4 to 13 cycles after the first, frees A's slot. In the cycle
in which the port then waits for A's second beat, a paste first beat B
breaks A and waits for a slot in turn; a third credit, ``lead_b`` = 1 to
10 cycles after the second, frees B's slot, and B's second beat follows. A
must be rejected as a broken packet and L and B pushed, and the run checks
every answer, every push against the reference model, the breaks and the
rejects counted in the status counters, and that staging 0 is full again
after each sequence.

At the pins, B goes in ``2 + k`` cycles after A when A waited ``k`` cycles
for its slot. A gap of 4 is also seen when A found its slot at once, as a
beat that breaks a line is followed by a cycle without ready, so the run
counts the sequences with a gap of 5 or more, in which A waited three
cycles or more, and fails when there is none (figure
``park_queued_config_waited``).

Results
-------

``make bench`` on the work tree of this change (RTL of commit dffeb4b, the
frozen RTL), Verilator and the four-state simulator alike:

.. code-block:: text

   test=park_queued       pass   1.0 s  FIGURE park_queued_config_waited 69 FIGURE cycles 8637
   [8100] cycles from A to B: 3 (11 times) 4 (20 times) 5 (20 times) 7 (20 times) 9 (20 times) 11 (9 times)

A local copy of the RTL that prints the ingress's and the staging's events
(not committed) gave A's wait inside the port as 0 cycles in 20 sequences,
1 in 11 and 3, 5, 7 or 9 in the other 69, and B's wait as 0 to 7 cycles.
In 28 sequences both waited two cycles or more and B's slot freed at or
before A's decision, the condition in which the fault above goes wrong.

``make bench`` on a local copy with the fault: ``park_queued`` fails, and
the 17 other runs pass. The first failure, in both simulators, is at cycle
4,484, in sequence 48 (``lead_a`` 8, ``lead_b`` 8): the paste that refills
A's slot is not taken, as a slot is lost (``headers still unanswered after
400 cycles``); the four-state simulator, which goes on after a failure,
then reports 127 slots in use where 128 are expected. The pins first
differ from those of the fault-free RTL in sequence 35 (``lead_a`` 7,
``lead_b`` 5). ``make eco-bench`` on the same copy, whose late change
keeps the line, fails ``park_queued`` and passes its 18 other runs.

The run shares the twelfth entry of ``design.json``'s run list and is a
line of ``tb/runs.txt``, so it runs at every level: ``make eco-bench`` (19
runs) and ``make meco-bench`` (26 runs) pass with it. The sign-off
command's checks of the bench on this work tree (``signoff run
signoff/cps.toml --only lock,design,bench,coverage,mutants``, 486 s)
passed: coverage 99.7% of lines and 99.0% of branches, mutants 26 of 30
with the four survivors listed in the README and 20 of 20 in control. The
bench
figures of each level were recorded again with ``--only bench --record``,
since the new figure was not in ``runs/signoff.csv``.

On the netlists
---------------

The release runs of the four levels (R4L on commit f651068, R4E, R4F and
R4M on db88715) were made before the run was added, so their gate-level
check did not run it. On commit e573600 each database was rebuilt from
the committed files (``make gds``, ``make eco``, ``make fast-gds``, ``make
meco``, then ``make handoff``) and the sign-off command's gate-level check
run alone on each, ``signoff run signoff/NAME.toml --only gatesim -j 6``,
two levels side by side, on 2026-12-25:

.. code-block:: text

   G1L  cps       L8  PASS  gatesim  24 of 24 items passed, 337 s
   G1E  cps_eco   E3  PASS  gatesim  24 of 24 items passed, 465 s
   G1F  cps_fast  F5  PASS  gatesim  24 of 24 items passed, 452 s
   G1M  cps_meco  M6  PASS  gatesim  24 of 24 items passed, 514 s

Each check runs the twelve entries of the level's ``design.json`` on the
synthesized and on the final netlist, from three random starts and from
all ones; ``park_queued`` is in the twelfth entry at every level, and each
of its items reads ``passes from seed1, seed2, seed3, ones``. The rebuilt
databases are those that the release runs signed off: the flow's final
setup slack is +34.8, +6.4, +20.3 and +20.3 ps as in the README's table,
F5's base layers equal ``views/cps_fast/base_layers.txt``, and every hand-off
view of the four levels is byte for byte the committed one in ``views/``
(``signoff run ... --only rebuilt``: 6 of 6 at each level).

No release run, and no whole sign-off run of any level, has yet included
``park_queued``; its coverage and mutant checks ran on ``cps`` alone.

What is not reached
-------------------

- On ingress 1, no run reaches a parked beat whose header is still queued
  when its slot frees. By reasoning on the RTL, not by a run: a port 1
  header waits in the queue only for a bank lost to port 0, and the bank's
  turn gives it the next meeting, so a header waits one cycle at most and
  a beat parked two cycles or more finds its header gone.
- B's wait is not seen at the pins, as the broken packet holds ready low
  after B; the figures above for B come from the local copy with event
  prints.
- A fault that shows only when the parked header's decision is late makes
  the run fail on a lost slot some sequences after the pins first differ,
  not at the sequence that went wrong.
