Congestion under the pin band
=============================

The first global route after the tree overflowed in the centre of the south
pin band, as the trial route at placement had. This record covers the runs
from that route to one with two single-track spots left.

First route
-----------

::

   M2   947510   198939   21.00%   1 / 0 / 25
   M4  1049791   405140   38.59%   2 / 0 / 91
   M6   873990   293455   33.58%   1 / 0 / 34
   Total                            4 / 1 / 152
   [INFO GRT-9010] 132 gcell edges exceed the adjusted capacity by 133 tracks

Of the overflowing edges, 128 were horizontal and 107 of their tracks lay
in x = 140 to 180 um, y = 0 to 20 um. The nets on them were mostly
``push0_data`` and ``push1_cmd`` bits, running along the bottom rows. The
congestion map of the layout shows the same: the band between the two
staging blocks, under the credit banks, is the hottest part of the die,
followed by the staging channels.

Measured from the placement, the push registers did not sit over their
pins. Those of push 0 lay 28 um east of their pins on average, those of
push 1 27 um west, and their output buffers at the pins, 1.6 um above the
edge. The crossbar pairs either staging with either push port, so its
multiplexers sit between the two staging blocks and pull the push registers
towards the centre. Each push output then runs from the centre back along the
bottom rows to its pin, through the band that the crossing data already uses.

Steps
-----

Each step was judged at global route, on the same tree where the netlist
allowed it.

1. M4 and M6 get a layer adjustment of 0.15 in a global-route hook, in place
   of the platform's 0.25, since the overflow was on horizontal layers only
   while the vertical layers carried under a third of their tracks.
2. The push and response registers went into regions under their pins. The
   placer takes a region as a fence and kept every other cell out of the band,
   which lengthened wires by 7% and moved the overflow to the band's top edge.
   Taken back.
3. A soft placement blockage at 35% density covers the band from the middle
   of the push 0 pins to the middle of the push 1 pins, 20 um high, where
   the folded push outputs cross. A hard one stopped legalization on the taps
   under it (DPL-0033).
4. The staging channels, where the data macros' pins face, were held to 50%
   the same way.
5. M5 and M7 at 0.15 as well gave 17 overflowing edges in place of 9, and was
   taken back.

=====  =====================  ================  ==============  ===========
Run    Change                 Overflow, edges   Setup slack     Hold cells
                              (first / final)   flow (ps)       at route
=====  =====================  ================  ==============  ===========
G1     none                   132 / 132         +25.3           2,753
G2     M4, M6 at 0.15         21 / 17           +13.9           2,753
G3     G2 and regions         19 / 14           +27.9           4,313
G4     G2 and band blockage   7 / 3             +18.4           708
G5     G4 and channels        9 / 2             +45.6           2,918
G6     G5, M5 and M7 0.15     17 / 7            n/a             n/a
=====  =====================  ================  ==============  ===========

G1 and G2 ran on the RTL of commit d039cf2 with uncommitted edits, G3 on a
later state of the work tree, and G4 to G6 on commit c534b52 (G5 and G6
from a copy of that commit, ``RTL_COMMIT``, since the work tree changed
again during the run). G5 was repeated and gave the same figures.

Result
------

G5 was kept. Its functional timing on the global routes was WNS +45.8 ps,
TNS 0, at the slow corner, and hold -4.0 ps at the fast corner, at an SRAM
data input. Two vertical edges in the east staging channel, at the data
macros' pins, stay one track over the adjusted capacity, and the router
reports free tracks on both. Zero overflow was not reached.
