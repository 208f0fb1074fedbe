Sign-off of the routed layouts
==============================

Every sign-off run read the layout of the RTL at commit c534b52. By the time
the runs started, the work tree's RTL and bench had moved on, and the checks
that compare with them (``rtl``, ``gatesim``) ran against the newer files.

First attempt
-------------

The first whole run, on layout L1, stopped at reading the layout::

   ERROR (DEFPARS-6543): The defined BLOCKAGES PLACEMENT statement has either
   COMPONENT, PUSHDOWN, SOFT or PARTIAL defined.

The soft blockages that steer global placement in the pin band were also
partial, which a DEF can't hold, and every layout and timing check failed on
it. The run was stopped after eight minutes. The blockages are now removed
before repair and legalization (``flow/pin_band_off.tcl``), which they never
served.

Whole run on L2
---------------

``signoff run signoff/cps.toml -D flow=build/flow/b --out build/signoff/full -j 8``
ran on L2 (the SRAMs on clock buffers of their own, before hold repair on
the routed wires). Its main process reached 19 GB, and after 86 minutes,
with two timing audits (the checks ``clocks``, ``sdc``, ``constrained`` and
``exceptions``) still running on one thread each, the machine had 2 GB left
beside other work. The run was stopped there, so it gave no verdict, and
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``routing``,
``record`` and ``goals`` were not judged.

Its worst slacks, from the timing reports:

=====  ======  ========  ========
Mode   Corner  Setup     Hold
=====  ======  ========  ========
func   SS      +56.2 ps  +9.8 ps
func   TT      +204.7    +5.6
func   FF      +252.2    +0.1
shift  SS      +5612     +9.8
shift  TT      +5717     +5.6
shift  FF      +5771     +0.1
=====  ======  ========  ========

===========  ======  ===========================================================
Check        Result  Figure or first failing item
===========  ======  ===========================================================
lock         PASS
design       PASS
size         PASS
structure    FAIL    40 unread inputs (``ing0_hdr[28]`` and on)
bench        PASS
coverage     PASS
crossings    PASS
equiv        PASS    scan_en held at 0
placement    PASS
grid         PASS
lvs          PASS    SRAMs as black boxes
macros       PASS
gatesim      FAIL    ``test=blocked`` on both netlists, cycle 980
parasitics   PASS
corners      PASS
slack        PASS    36 of 36 items, setup and hold, both modes, SS/TT/FF
electrical   FAIL    6 scan outputs joined to logic with no buffer
power        ERROR   ``macro_mw`` named fakeregfile_32x46, absent from the layout
ir           ERROR   same
drc          FAIL    M7.W.2 (161 markers), V6.S.1-2-3 (1,704), in the grid's via stacks
rtl          FAIL    4,185 of 16,978 registers differ from the newer RTL
mutants      FAIL    83.3% caught, 85% needed
antenna      N/A     ASAP7 has no antenna rules
===========  ======  ===========================================================

Fixes
-----

The drc markers stood at the grid's stacks from M6 to M9. The grid now joins
M6 to M7 straps of 0.544 um under the M9 straps, with V6 cuts 0.34 by 0.08 um
apart, and M7 to M8 and M8 to M9 with a pitch of 0.114 um. A buffer now
stands at every output port that shares its net with logic, kept from
repair, and the configuration names only the credit bank macro of the
layout. These went into L4, with the hold repair on the routed wires of L3.

Final layout L4
---------------

Between layouts the checks ran on their own. On L4::

   signoff run signoff/cps.toml -D flow=build/flow/e --only slack,electrical --out build/signoff/final_timing -j 2
   PASS  electrical   13 of 13 items passed, 2257 s
   PASS  slack        36 of 36 items passed, 2260 s
   SIGNOFF PARTIAL cps (not signed off): 2 passed; not run: ...

=====  ======  ========  ========
Mode   Corner  Setup     Hold
=====  ======  ========  ========
func   SS      +33.2 ps  +25.1 ps
func   TT      +190.0    +14.6
func   FF      +243.9    +6.4
shift  SS      +5582     +25.1
shift  TT      +5702     +14.6
shift  FF      +5769     +6.4
=====  ======  ========  ========

Total negative slack is 0 in every mode and corner. The checks of the layout
itself ran beside it, as
``--only power,ir,drc,routing --out build/signoff/final_layout -j 2``::

   PASS  power        3 of 3 items passed, 2331 s
   PASS  routing      6 of 6 items passed, 2722 s

``drc`` was still running when this record was written. Its first ten
windows held no M7.W.2 or V6.S.1-2-3 marker, where those of L2 held 194 and
2,083, only the deck's stock via-array markers (V6.M7.AUX.2, V7.M8.AUX.2);
the other windows and the verdict are unchecked. ``ir`` had finished its analysis of VDD but
not given its verdict::

   Total power      : 1.56e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 2.44e-02 V
   Percentage drop  : 3.48 %

That is over the 3% limit, so it is listed as pending.

Open
----

``structure``, ``gatesim``, ``rtl`` and ``mutants`` concern the RTL and the
bench, not the layout. The flow's own drop analysis reads 8.0% on VDD and
7.5% on VSS for L4, worst beside the west check-bit macro and beside the
east staging block, against the 3% limit; the M7 straps did not lower it.
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``record`` and
``goals`` have not been judged on any layout, and ``runs/signoff.csv`` has
not been recorded. The flow's own port skew check passes on L4, with every
port register within 10.7 ps of the mean.
