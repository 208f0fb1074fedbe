Alliston-CPS interface specification
====================================

Alliston-CPS receives 64-byte lines that cores paste to a window number,
admits each line against the credits of its window, answers accept or reject,
and pushes every accepted line as one coherent full-line write to the tail
slot of the window's receive FIFO in memory. The consumer of a FIFO returns
credits as it frees slots. This document specifies everything that is seen at
the ports and through the configuration registers. It is complete enough to
build a reference model and a testbench from it. Where two requests can meet
on one window, bank, slot, macro or push port, the outcome is given, or it is
stated that the order is free.

Clock, reset and modes
----------------------

The block has one clock, ``clk``, at 1.125 GHz (period 888 ps). Every port
is synchronous to it. There is no asynchronous domain.

``rst_n`` is active low and synchronous to ``clk``. It must be held low for at
least two rising edges. The fabric stop that abuts the block receives the same
``rst_n`` on the same edges, so both sides of every south-edge interface drop
what they have in flight together.

Two modes are defined. In the functional mode ``scan_en`` is 0. In scan shift
mode ``scan_en`` is 1 and the clock runs at 100 MHz.

Ports
-----

Every wide interface is on the south edge, in the order of the table below
from west to east, and every bus runs in ascending bit order from west to
east. Clock, reset and scan are on the north edge. Each input other than
``clk``, ``rst_n`` and ``scan_en`` is captured by a flip-flop beside its pin,
and each output is driven by a flip-flop beside its pin. ``rst_n`` reaches the
ready and valid flops and the reset retiming flop directly (see Reset).
Budgets are the external delay at the pin, counted from the clock edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 48 10

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``ing0_valid``
     - in
     - 1
     - ingress 0 beat valid
     - 400 ps
   * - ``ing0_first``
     - in
     - 1
     - first beat of a line
     - 400 ps
   * - ``ing0_ready``
     - out
     - 1
     - a beat transfers in a cycle where valid and ready are both 1
     - 400 ps
   * - ``ing0_hdr``
     - in
     - 48
     - header, valid on a first beat
     - 400 ps
   * - ``ing0_data``
     - in
     - 288
     - four 72-bit SEC-DED words
     - 400 ps
   * - ``push0_valid``
     - out
     - 1
     - push 0 beat valid
     - 400 ps
   * - ``push0_first``
     - out
     - 1
     - first beat of a line
     - 400 ps
   * - ``push0_cmd``
     - out
     - 60
     - command, target and line address, valid on a first beat
     - 400 ps
   * - ``push0_data``
     - out
     - 288
     - four 72-bit SEC-DED words
     - 400 ps
   * - ``push0_credit``
     - in
     - 1
     - the fabric returns one line credit
     - 400 ps
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1 each
     - response to a header of ingress 0 or 1
     - 355 ps
   * - ``rsp0_accept``, ``rsp1_accept``
     - out
     - 1 each
     - 1 accept, 0 reject
     - 355 ps
   * - ``rsp0_tag``, ``rsp1_tag``
     - out
     - 16 each
     - tag copied from the header
     - 355 ps
   * - ``crd0_valid``, ``crd1_valid``
     - in
     - 1 each
     - credit return valid
     - 490 ps
   * - ``crd0_window``, ``crd1_window``
     - in
     - 8 each
     - window number
     - 490 ps
   * - ``crd0_count``, ``crd1_count``
     - in
     - 17 each
     - credits returned, 1 to 65,536
     - 490 ps
   * - ``push1_*``
     - 
     - 351
     - push 1, as push 0
     - 400 ps
   * - ``ing1_*``
     - 
     - 339
     - ingress 1, as ingress 0
     - 400 ps
   * - ``clk``
     - in
     - 1
     - clock, north edge
     - 
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, north edge
     - 400 ps
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, north edge
     - 4 ns in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - 16 scan chains, bit i is chain i, north edge
     - 4 ns in shift

Within an interface the signals follow the order of the table (for ingress:
valid, first, ready, header, data; for push: valid, first, command, data,
credit; responses: port 0's valid, accept and tag, then port 1's; returns
likewise). The block has 1,503 ports: 1,468 on the south edge and 35 on the
north edge.

Data words and SEC-DED
----------------------

A line is 64 bytes, held as eight 64-bit words. Word k holds bytes 8k to
8k + 7, byte 8k in bits 7 to 0. A beat carries four words. On ingress and push
data, word j of a beat occupies bits 72j + 63 to 72j of the bus and its eight
check bits occupy bits 72j + 71 to 72j + 64. The first beat of a line carries
words 0 to 3 and the second beat words 4 to 7.

Every word is protected by a (72,64) single-error-correcting,
double-error-detecting code. Data bit i is given an 8-bit column value
H(i): for i = 0 to 55, the i-th of the 56 values with exactly three bits set,
in ascending order (0x07, 0x0B, 0x0D, 0x0E, 0x13, ...); for i = 56 to 63,
the (i - 56)-th of the values with exactly five bits set, in ascending order
(0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit j is the XOR of
all data bits i for which bit j of H(i) is 1.

On receipt the syndrome S is the received check byte XOR the check byte
computed from the received data.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Syndrome
     - Outcome
   * - 0
     - no error
   * - equal to H(i) for some i
     - data bit i is inverted back; counted as corrected
   * - exactly one bit set
     - a check bit was in error, the data is correct; counted as corrected
   * - any other value
     - uncorrectable; the line is poisoned

Every word is checked and corrected when it enters the block and checked
again when it is read from the staging memory for a push. It is stored with
check bits that match its stored data, also when it was uncorrectable, unless
a write error mask changes them, so status counters 8 to 11 count only errors
that arise in the staging memory or that the mask plants. Pushed words carry
check bits computed afresh from the corrected data.

Ingress ports
-------------

Handshake and framing
~~~~~~~~~~~~~~~~~~~~~

A beat transfers on ingress N in every cycle in which ``ingN_valid`` and
``ingN_ready`` are both 1. ``ingN_ready`` is driven by a flip-flop and does
not depend on ``ingN_valid`` in the same cycle. A line is two beats: a first
beat with ``ingN_first`` = 1, which carries the header, and the next
transferred beat with ``ingN_first`` = 0. Any number of idle cycles may lie
between the two beats. At full rate a port transfers a beat in every cycle,
which is one line every two cycles.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Beat received
     - Action
   * - first beat while a first beat is expected
     - starts a line; its header goes to the credit engine
   * - second beat while a second beat is expected
     - completes the line
   * - second beat while a first beat is expected
     - dropped and counted as a framing error; its words are not checked or
       counted
   * - first beat while a second beat is expected
     - ends the open line as broken (counted as a framing error) and starts a
       new line; a broken line that is accepted is pushed poisoned

The block lowers ``ingN_ready`` when it cannot take a line, in particular when
all 128 staging slots of the port are in use. While a line waits for its
second beat with every slot in use, ``ingN_ready`` still rises in every other
cycle, so that the second beat can come in. A first beat that comes instead is
answered as any other, and its line is taken when a slot frees. ``ingN_ready``
is also 0 in the second cycle after a first beat that breaks a line. No
transferred beat is ever lost, apart from the drops listed above.

Header
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - opcode
     - 1 PASTE, 2 CONFIG; every other value is rejected
   * - 11:4
     - window
     - window number, 0 to 255
   * - 27:12
     - tag
     - copied to the response
   * - 47:28
     - reserved
     - ignored

A PASTE is taken on both ports. A CONFIG is taken on port 0 only. A CONFIG
on port 1 and any other opcode are rejected and the line is dropped. Every
header gets exactly one response on its own port.

Responses
---------

``rspN_valid`` is 1 for one cycle for each header of ingress N, in the order
of the headers, with ``rspN_accept`` and the header's ``rspN_tag``.

A PASTE whose first beat transfers in cycle 0 is answered in cycle 5 when
nothing contends with it. It contends when a request for another window of
the same credit bank is chosen ahead of it (see Requests that meet), or when
an earlier header of its own port has not been answered by cycle 4. A
contended paste is answered later, still in order. A header of any other
opcode and a CONFIG on port 1 are answered as a PASTE is, in cycle 5. A CONFIG
is answered in the sixth cycle after its second beat, and a broken one in the
sixth cycle after the beat that broke it, under the same conditions.

Windows and credits
-------------------

There are 256 windows. Each has a context and a credit state.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - base page
     - 42
     - FIFO base in 4 KB pages (the line address of slot 0 is base page x 64)
   * - size
     - 4
     - the FIFO holds 64 << size lines, size 0 to 10 (64 to 65,536 lines)
   * - target
     - 8
     - target field of the push command
   * - mode
     - 2
     - 0 disabled, 1 closed, 3 open
   * - count
     - 17
     - free FIFO slots (credits), 0 to the FIFO size
   * - tail
     - 16
     - FIFO index of the next accepted line

Modes
~~~~~

An open window accepts pastes while it has credits. A closed window rejects
every paste, and credit returns to it are applied. A disabled window rejects
every paste. In this design credit returns to a disabled window are applied
as well. After reset every window is disabled with every field 0.

To change a window's base, size or target, software closes the window, reads
its count until it equals the FIFO size (every accepted line has been pushed
and consumed and its credit returned), disables it, writes the new context,
writes count and tail, and opens it. The push of a line reads the base page and
target at push time, so a context write to a window that still has lines in
staging would send them to the new base.

Admission and merge
~~~~~~~~~~~~~~~~~~~

Each paste, write context, write credit or read credit of a window, and each
drain of it, reads the window's credit state in its credit bank, folds in the
credits returned to it since the last such operation, and writes it back. How
often a drain runs is free (it runs only in a cycle in which the bank has no
paste or configuration request), so the number of clamps that returns to a
full window make is free too. With count C, returned amount A, FIFO size F
and P the number of pastes of the window that are decided together (0, 1 or
2):

* the credits on hand are L = min(C + A, F); when C + A > F the excess is
  discarded and the event is counted in the clamp counter;
* the first paste is accepted if the window is open and L >= 1; a second paste
  decided together with it (the other port, same cycle) is accepted if the
  window is open and L >= 2;
* the new count is L minus the accepted pastes; it never goes negative;
* the first accepted paste gets FIFO index tail, the second tail + 1, both
  modulo F, and the tail advances by the accepted pastes modulo F.

The clamp is applied before the pastes are subtracted, so while the FIFO size
stays the same the outcome doesn't depend on when the returned credits are
folded in. The FIFO size used is the one after the operation, so a context
write that lowers the size below the count, or a credit write above the size,
also clamps and is counted. Credits folded in before a context write that
changes the size were clamped at the old size, and those folded in by it or
later are clamped at the new one; where a drain folds returns in just before
such a write depends on the other traffic of the bank (After the late change,
Timing, gives the cycles). The
tail is taken modulo the FIFO size at every merge.

The clamp protects a FIFO only from credits that would take its count above
the size. A surplus return that arrives while lines are outstanding is taken
as credit, and a later line then overwrites an unread slot. The consumer must
never return more credits than lines it has consumed.

Credit returns
~~~~~~~~~~~~~~

A credit return is one cycle with ``crdN_valid`` = 1, window and count. A
count of 0 has no effect, and 0x10000 returns 65,536 credits. Returns never
wait: both ports can return to any windows, the same window included, in
every cycle. Returned credits are held until folded in; their sum per window
saturates at 131,071, and the clamp at the FIFO size then applies.

A return whose cycle is t counts for every paste whose first beat transfers
in cycle t + 1 or later. It does not count for a paste whose first beat
transfers in cycle t or earlier and that is answered in cycle 5 after it; it
may count for such a paste that is answered later because it contended.

Push ports
----------

Push port N sends the lines whose line address bit 0 equals N. Because the
line address is base page x 64 + FIFO index, a window's lines alternate
between the two push ports. A line is two beats on consecutive cycles, the
first with ``pushN_first`` = 1 and the command, the second with
``pushN_first`` = 0. ``pushN_cmd`` is 0 on a second beat and on idle cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - code
     - 1 line write, 2 poisoned line write
   * - 11:4
     - target
     - the window's target
   * - 59:12
     - line address
     - base page x 64 + FIFO index, modulo 2^48 (byte address bits 53 to 6)

The data is the line's eight words, corrected, with fresh check bits. A line
is poisoned when any of its words was uncorrectable on entry or on the read
from staging, or when it was broken by a framing error. A poisoned line is
pushed with code 2. The content of an uncorrectable word, and of the missing
second beat of a broken line, is not specified.

Each push port keeps a fabric credit counter. Reset sets it to 8. It falls by
one for each line sent and rises by one in each cycle with ``pushN_credit`` =
1. A line is started only while the counter is above 0. ``pushN_credit`` is
ignored in cycles where ``rst_n`` is 0 and counted from the first cycle in
which ``rst_n`` is 1. The fabric never returns more credits than lines sent.

The order in which accepted lines are pushed is free, also within one window,
because each goes to its own address. Each accepted line is pushed exactly
once. With both ingress ports at full rate, one cycle apart, and pushes split
evenly, the block pushes one line per cycle in total.

Configuration
-------------

A CONFIG line on ingress 0 holds one operation. It is applied only when all
eight words were free of uncorrectable errors on entry and the line was not
broken, and the operation and its fields are valid. Otherwise it changes
nothing, is answered with reject, and is counted as a rejected configuration
packet. A valid packet is answered with accept. CONFIG packets are processed in
order with port 0's pastes. A packet takes effect as a port 0 paste would
whose first beat transferred in the cycle after the packet's second beat.

Packet words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Word
     - Bits
     - Field
   * - 0
     - 3:0
     - operation (table below)
   * - 0
     - 11:4
     - window
   * - 0
     - 19:12
     - status counter number
   * - 1
     - 41:0
     - base page
   * - 1
     - 45:42
     - size
   * - 1
     - 53:46
     - target
   * - 1
     - 55:54
     - mode
   * - 2
     - 16:0
     - count
   * - 2
     - 32:17
     - tail
   * - 3
     - 47:0
     - reply line address
   * - 3
     - 55:48
     - reply target
   * - 4
     - 7:0
     - check-bit error mask for staging 0
   * - 4
     - 15:8
     - check-bit error mask for staging 1

All other bits are ignored, and so is the window field of the header. Words 5
to 7 are ignored apart from their check.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Operation
     - Effect
   * - 1
     - write context
     - writes base page, size, target and mode of the window. Size above 10
       or mode 2 is invalid.
   * - 2
     - read context
     - replies with the window's context, in the layout of word 1
   * - 3
     - write credit
     - writes count and tail. Returns not yet folded in are folded in after
       the write, with the clamp. The tail is taken modulo the FIFO size.
   * - 4
     - read credit
     - replies with count (bits 16:0) and tail (bits 32:17) after folding in
       the returns, and the size (bits 36:33)
   * - 5
     - read status
     - replies with status counter n (bits 15:0); n above 11 is invalid, and
       after the late change n above 15
   * - 6
     - write error mask
     - the masks of word 4 are XORed into the stored check bits of word 0 of
       the next line written into each staging, once, then cleared. A later
       mask packet replaces a mask not yet used; mask 0 cancels it.

Every other code is invalid. The write operations change nothing else.

Read replies
~~~~~~~~~~~~

A read answer is pushed as an ordinary line (code 1) to the reply line
address and reply target of the packet, on the push port that bit 0 of the
reply address selects. Word 0 holds the value read and words 1 to 7 are 0.
One reply is outstanding at a time: a second read packet waits until the
first reply has started on its push port, and port 0's later headers wait
with it. ``ing0_ready`` is 0 from the second cycle after a packet's second
beat until the packet is done, for a read until its reply has started on its
push port, and port 0's pastes wait with it.

Status counters
~~~~~~~~~~~~~~~

Each counter is 16 bits, counts up from 0 after reset, saturates at 65,535 and
is not cleared by a read. The drop counters after the metal-only change are
the exception (After the late change, Cleared on read).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Number
     - Counts
   * - 0, 1
     - words corrected on entry, ingress 0, 1
   * - 2, 3
     - uncorrectable words on entry, ingress 0, 1
   * - 4, 5
     - framing errors, ingress 0, 1
   * - 6
     - merges in which returned credits were clamped at the FIFO size
   * - 7
     - rejected configuration packets on ingress 0; a CONFIG on port 1 is not
       counted
   * - 8, 9
     - words corrected on the read from staging 0, 1
   * - 10, 11
     - uncorrectable words on the read from staging 0, 1
   * - 12, 13, 14, 15
     - after the late change only: credit returns dropped at disabled
       windows of credit bank 0, 1, 2, 3

Reset
-----

At the first rising edge that samples ``rst_n`` = 0, ``ing0_ready``,
``ing1_ready``, ``push0_valid``, ``push1_valid``, ``rsp0_valid`` and
``rsp1_valid`` go to 0. From the next edge the rest of the block is in reset.
Lines in flight are dropped, including a push line after its first beat; the
fabric stop, reset on the same edges, drops its half.

After ``rst_n`` returns to 1 the block writes every window's context and
credit state to 0 (disabled) and clears the returned credits and the status
counters. This initialization takes 256 cycles and a few more. During reset and
initialization the ready and valid outputs stay 0 and credit returns are
ignored. ``ing0_ready`` and ``ing1_ready`` first rise at its end, no later than
300 cycles after ``rst_n`` is first sampled 1. A beat offered in the first
cycle after reset waits for ready. Credit returns are applied from the cycle
in which ``ing0_ready`` first rises.

Scan
----

With ``scan_en`` = 1 every flip-flop of the block shifts from ``scan_in[i]`` to
``scan_out[i]`` along chain i. The chains are inserted by the layout flow. In
the RTL ``scan_out`` is 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - pastes of both ports to one window in one cycle
     - decided together, port 0 first (index tail to port 0, tail + 1 to port
       1 if both are accepted)
   * - a paste, write context, write credit or read credit of port 0 and a
       paste of port 1, to two windows of one credit bank
     - one is chosen, the other waits a cycle. The ports take turns: a bank
       gives the next such meeting to the port that lost the last one. After
       reset port 0 goes first.
   * - two returns to one window in one cycle
     - both count
   * - a return and a paste to one window in one cycle
     - the return counts from the next cycle's headers
   * - a CONFIG and a paste of port 1 to one window
     - the CONFIG acts as a port 0 paste in the cycle after its second beat;
       decided together with a port 1 paste, the CONFIG acts first and its
       mode and size apply to that paste
   * - two stagings holding lines for one push port
     - every two cycles the crossbar pairs stagings with push ports, taking
       turns between the stagings; no push port waits while a staging holds
       a line for it. The order of lines is free.
   * - a push port with no fabric credit
     - its lines wait; the other push port goes on; when a staging's 128
       slots fill, its ingress stops
   * - the read of a window's context for a push and a configuration write of
       it
     - the order is free; software never writes the context of a window that
       still has lines in staging
   * - a write and a read of one staging slot
     - cannot meet: a slot is read only after both its beats and its check
       bits are written
   * - two accepted lines with the same line address
     - cannot be outstanding together while software follows the credits

After the late change
---------------------

The late change is made on the closed layout database. After it, every rule
above still holds, apart from the one that applies returns to disabled
windows.

Dropped returns
~~~~~~~~~~~~~~~

A credit return whose window is disabled when the return arrives is dropped:
its credits are never applied, and it is counted in the drop counter of the
window's credit bank. Window w is in credit bank w mod 4. Returns to closed
and open windows are applied as before. A return of count 0 has no effect on
any window and is not counted.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Number
     - Counter
     - Counts
   * - 12
     - drops, bank 0
     - returns dropped at disabled windows 0, 4, 8, ... 252
   * - 13
     - drops, bank 1
     - returns dropped at disabled windows 1, 5, 9, ... 253
   * - 14
     - drops, bank 2
     - returns dropped at disabled windows 2, 6, 10, ... 254
   * - 15
     - drops, bank 3
     - returns dropped at disabled windows 3, 7, 11, ... 255

You read a drop counter with the read status operation, like the other status
counters. Each is 16 bits and reads 0 after reset. It rises by one for each
dropped return, by two when both return ports drop a return to its bank in
the same cycle, and saturates at 65,535. Before the metal-only change a read
does not clear it. A read status with a counter number above 15 is invalid.

This numbering is that of the delivered design, with four credit banks. A
build with another number of banks (``CREDIT_BANKS``) puts window w in bank
w mod ``CREDIT_BANKS``, numbers its drop counters from 12 to
11 + ``CREDIT_BANKS``, and treats every number above the last as invalid.

Cleared on read
^^^^^^^^^^^^^^^

In the faster grade after the metal-only change (``cps_meco``), a read
clears the drop counter that it reads, so that each reply gives the drops
since the previous read of the same counter. Let r be the cycle in which
``rsp0_valid`` answers a read status packet of counter 12 to 15. The
counter is cleared at the clock edge at the end of cycle r, the edge that
takes the value for the reply.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Cycle of the dropped return
     - Reply of the read answered in r
     - Counter after the clear
   * - r - 3 or earlier
     - included, unless an earlier read of the counter reported it
     - not included
   * - r - 2
     - not included
     - included, one drop or two when both return ports drop in that cycle
   * - r - 1 or later
     - not included
     - counted as usual

Each drop is therefore reported by one read, and you add up the replies,
the last one included, for the drops over a longer time. A saturated counter
replies 65,535 and is cleared like any other, so the drops beyond 65,535
between two reads are lost. Reads of counters 0 to 11 and rejected packets
clear nothing, and neither do the other operations, whatever their counter
field holds. After reset every counter reads 0.

The clear doesn't depend on the reply line. A reply is never pushed poisoned:
its words are formed afresh and take no error mask.

Timing
~~~~~~

Each return is judged once, as it arrives, by the window's mode at that
time, and the judgement is final. Returns taken in before a window is
disabled are therefore kept, even when they have not yet been folded into
its count.

Let r be the cycle in which ``rsp0_valid`` answers a write context packet
for the window. A return to the window in cycle r - 3 or later is judged by
the mode that the packet writes, and a return in cycle r - 4 or earlier by
the mode before it. Without contention r is the sixth cycle after the
packet's second beat, so the new mode judges returns from the third cycle
after the second beat on.

The merge of a packet that disables the window folds in the returns of cycle
r - 6 and earlier that are still held, and clamps the count at the FIFO size
that the packet writes. Returns of cycles r - 5 and r - 4 are judged by the
old mode but reach the accumulator after that merge has taken it, so they
stay held. They are folded in by the window's next merges, which are drains
from cycle r on and the window's next operations, each clamped at the FIFO
size in force after its merge. A paste to the window is rejected and still
folds in the held returns it finds. Without contention the packet folds in
the returns up to cycle s and holds those of cycles s + 1 and s + 2.

When the packet also changes the FIFO size, a drain of the window that runs
before the packet folds in the returns it finds at the old size. Such a drain
can take returns of cycle r - 7 or earlier. It runs only in a cycle in which
the bank has no paste or configuration request and no lower-numbered window
of the bank holds returns, so whether it comes before the packet depends on
the other traffic of the bank. If the packet raises the size and the count
plus these returns exceeds the old size, the count is therefore smaller after
such a drain than without it. If the packet lowers the size or keeps it, the
count is the same either way, and only the clamp counter can differ. The
returns of cycles r - 5 and r - 4 depend on drains in the same way only when
the window's next operation is a write credit or a write context that
changes the size again.

A read status of a drop counter that is answered in cycle r replies with
every drop of a return in cycle r - 3 or earlier, and with none of a return
in cycle r - 2 or later.

Returns in a cycle in which ``rst_n`` is 0, and during initialization, are
ignored and not counted, and a return still inside the block when reset
starts is lost without being counted. The counters read 0 after reset.
Returns are judged from the cycle in which ``ing0_ready`` first rises. At
that point every window is disabled, so a return to a window that no packet
has yet closed or opened is dropped and counted.

Software must close a window and wait until its count equals the FIFO size
before it disables the window, as the Modes section describes. The credits
of lines still outstanding at the disable are dropped when they come back,
so the count of a window disabled first never reaches the FIFO size, and a
sequence that waits for it after the disable never ends. The protocol model
(Alliston-CPS design plan, Protocol and pipeline models) checks both orders
under the rule. Its run ``model-protocol-drop`` shows that the close-first
sequence always completes and that no return then meets a disabled window.
Its run ``model-protocol-disable-first-drop`` fails as required: from some
states the disable-first sequence never completes.

Requests that meet after the late change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In this table s is the cycle of a packet's second beat and r the cycle of its
response. The cycles in terms of s hold when nothing contends with the
packet, and those in terms of r always hold.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - a packet that disables a window, and a return to the window in any
       cycle up to s + 2 (r - 4), the packet's own beats included
     - applied, because the window is still enabled
   * - a packet that disables a window, and a return to the window in cycle
       s + 3 (r - 3) or later
     - dropped and counted
   * - a packet that closes or opens a disabled window, and a return to the
       window in any cycle up to s + 2 (r - 4), the packet's own beats
       included
     - dropped and counted
   * - a packet that closes or opens a disabled window, and a return to the
       window in cycle s + 3 (r - 3) or later
     - applied
   * - a packet that writes a disabled window's context and leaves it
       disabled, or writes its credit state
     - returns to it stay dropped in every cycle
   * - returns held for a window when a packet disables it (taken in while
       it was closed or open, not yet folded in)
     - kept and never counted. The packet folds in those of cycle s (r - 6)
       and earlier, clamped at the FIFO size that it writes. Those of cycles
       s + 1 and s + 2 (r - 5 and r - 4) stay held until a drain, from cycle
       r on, or the window's next operation folds them in, clamped at the
       FIFO size after that merge. A paste then is rejected and still folds
       them in. When the packet changes the size, returns of cycle r - 7 or
       earlier that a drain folded in before the packet were clamped at the
       old size (see Timing). A read credit whose second beat comes in a
       return's cycle or later includes that return.
   * - both return ports to one disabled window in one cycle
     - both dropped; the bank's counter rises by 2, or to 65,535 where it
       would pass it
   * - both return ports to two disabled windows of one bank in one cycle
     - both dropped; the bank's counter rises by 2, or to 65,535 where it
       would pass it
   * - both return ports to disabled windows of two banks in one cycle
     - both dropped; each bank's counter rises by 1
   * - one return port to a disabled window and the other to an enabled
       window of the same bank, in one cycle
     - the first is dropped and counted, the second applied
   * - a return of count 0 to a disabled window
     - no effect, not counted
   * - a read status of a drop counter and a drop in its bank
     - a return in cycle r - 3 or earlier is in the reply; a return in cycle
       r - 2 or later is not, and shows in the next read
   * - reset
     - the counters read 0; returns while ``rst_n`` is 0 and during
       initialization are ignored and not counted; from the cycle in which
       ``ing0_ready`` first rises, a return to a window that is still
       disabled is dropped and counted
