Sign-off excerpts
=================

Whole run on L2 (build/flow/b), stopped after 86 minutes in the timing audits::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  size         2 of 2 items passed, 110 s
    FAIL  structure    5 of 6 items passed, 150 s
            fail unread_input: 40 unread inputs not listed under [[allow]] what = "unread_input": ing0_hdr[28], ing0_hdr[29], ing0_hdr[30], ing0_hdr[31], ing0_hdr[32] and 35 more
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 170 s
    PASS  placement    4 of 4 items passed, 289 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  crossings    2 of 2 items passed, 489 s
    PASS  equiv        6 of 6 items passed, 788 s
    PASS  grid         7 of 7 items passed, 948 s
    PASS  lvs          7 of 7 items passed, 1421 s
    FAIL  gatesim      20 of 22 items passed, 1738 s
            fail synth/test=blocked: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 980: ingress 0 stopped with 127 lines held, the staging has 128 slots, after: [980] ingress 0 stopped with 127 l
            fail final/test=blocked: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 980: ingress 0 stopped with 127 lines held, the staging has 128 slots, after: [980] ingress 0 stopped with 127 l
    PASS  macros       19 of 19 items passed, 3104 s
    ERROR power        0 of 1 items passed, 3186 s
            error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 3186 s
            error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero
    FAIL  electrical   12 of 13 items passed, 3222 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[12], scan_out[13], scan_out[14], scan_out[1], scan_out[2] and 1 more
    PASS  parasitics   3 of 3 items passed, 3232 s
    PASS  corners      11 of 11 items passed, 3240 s
    PASS  slack        36 of 36 items passed, 3240 s
    FAIL  drc          3 of 5 items passed, 3525 s
            fail rule/M7.W.2: 161 of 'Max. horizontal width of M7 : 640nm' at (179.28, 120.39) in cps_top, (182.48, 120.78) in cps_top, (179.28, 125.79) in cps_top and 158 more; stock blocks have none
            fail rule/V6.S.1-2-3: 1704 of 'Min. spacing between V6 : 45nm' at (179.12, 120.51) in cps_top, (179.12, 120.39) in cps_top, (179.76, 120.28) in cps_top and 1701 more; stock blocks have none (i
    FAIL  rtl          5 of 6 items passed, 3627 s
            fail registers: 4185 of 16978 registers' next states differ from the RTL: g_staging[0].u_staging.broken_q[0], g_staging[0].u_staging.broken_q[100], g_staging[0].u_staging.broken_q[101], g_stag
    FAIL  mutants      1 of 2 items passed, 3672 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see /var/cache/cps-build/signoff/full/mutants/mutants.csv

Slack and electrical on L4 (build/flow/e)::

    PASS  electrical   13 of 13 items passed, 2257 s
    PASS  slack        36 of 36 items passed, 2260 s
    SIGNOFF PARTIAL cps (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placem

Power, drop, DRC and routing on L4::

    PASS  power        3 of 3 items passed, 2331 s
    PASS  routing      6 of 6 items passed, 2722 s
