Cell count at the first synthesis
=================================

The first synthesis of the complete RTL was counted before any layout work,
to check the requirements' estimate of about 48,000 instances and the plan's
bottom-up estimate of about 53,000, and to choose ``CREDIT_BANKS``.

Counts
------

Synthesis at the slow corner with LVT and SLVT cells, every register kept
under its name, the same polarity for every register, and scan twins only
(``make synth``). Macros are counted as cells.

=============  ========  ==========  =======  ===============  ==================
CREDIT_BANKS   Cells     Registers   Macros   Area (um2)       Credit bank macro
=============  ========  ==========  =======  ===============  ==================
2              91,859    20,450      14       27,966           fakeregfile_128x64
4              95,434    21,024      16       28,695           fakeregfile_64x64
8              99,935    22,152      20       29,154           fakeregfile_32x46
=============  ========  ==========  =======  ===============  ==================

The RTL was that of commit c534b52. At 4 banks the 95,434 cells are 53,261
logic cells, 20,670 inverters, 21,024 registers, 311 clock gates, 134
buffers, 18 ties and the 16 macros. The standard cells take 13,574 um2
before the scan swap.

Choice
------

No setting comes near 48,000: the three differ by 8,000 cells, under a tenth
of the total. Two banks would be nearest, by 3,600 cells, but they lose rate
on same-bank collisions, which the requirements name as the cost of fewer
banks, and leave 14 macros where the requirements ask for 16. The design
keeps 4 banks.

Why the design is off
---------------------

Bottom up, by unit, from the register names of the netlist and a separate
synthesis of the credit engine:

* Registers are 21,024, near the plan's 19,400. The staging holds 4,900 a
  port (3,200 of them slot metadata), the credit engine 6,861 (the
  accumulator alone 4,352 data bits and 256 pending bits, the mode vectors
  512), push 930 a port, ingress 790 a port and configuration 650.
* Every ASAP7 scan flop has only an inverted output. Synthesis keeps every
  register's own value, so that equivalence with the RTL can pair the
  registers, and that leaves about one inverter per register: 20,670 cells
  that the plan did not count.
* Logic is 53,261 cells against the plan's 34,000 other cells. The credit
  engine alone synthesizes to 27,192 cells with 6,861 registers, so its logic
  is about 20,300 cells, twice the plan's 10,000 for the accumulator. Each of
  the 256 accumulator entries is written from either return port's adder or
  cleared by a read-modify-write, and is read by two return ports and by its
  bank's pipeline, which gives about 17 x 256 x 3 write selects and three
  256:1 or 64:1 read selects of 17 bits.
* The rest, about 33,000 logic cells, is SEC-DED (16 decoders and the
  encoders of both stagings and ingresses), the slot metadata selects, the
  crossbar and the push command, and control.

The plan's estimate left out the inverters and undercounted the
accumulator's selects. The design is kept at full size: the requirements'
figure is an estimate, and the locked limit on cells (96,000 planned, with
synthesis allowed 1.5 times that) holds.
