Whole sign-off run on n1
========================

``signoff run signoff/kawarau_mc.toml -j 8 --record`` (signoff 1.6d) ran on
n1's final database, GDS and synthesized netlist (build/flow pointing at
n1's work folder; RTL of 443f160, flow of f999ed7 for n1's layout), with
the configuration and pending list of d766c7c. It is the first whole run:
every group, in the func, shift and mbist modes at the SS, TT and FF
corners. It took 256 minutes (933 CPU minutes) on fifteen cores, beside
placement runs at seven threads. runs/signoff.csv holds the figures that
``--record`` wrote.

::

    SIGNOFF FAIL kawarau_mc (not signed off): 20 passed; failed: routing, drc, lvs, slack, clocks, electrical; open: size, rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, structure, bench, coverage, equiv, crossings, mutants,
       placement, power, grid, parasitics, corners, exceptions, constrained,
       sdc, ir, macros, goals
     - passed
     - bench 5,726 cycles per 1,000 pixels and 20,487 BIST cycles; coverage
       as in CI; mutants 28 of 30 and 17 of 20 caught (five survivors, as
       in runs/mutants.rst); coverage 99.93% of lines and 99.07% of
       branches; power 212.1 mW at TT on the workload, 159.1 mW of it the
       macros' Liberty figures; static drop 1.09% on VDD and 0.93% on VSS
       against 3%, with ideal supplies on all of the M9 pin shapes (no
       bump positions are given, so this drop is a lower bound);
       utilization 55.1% of a 458.4 x 352.6 um core
   * - gatesim
     - passed, 20 of 20
     - the bench on the synthesized and the final netlist
   * - size
     - open
     - 175,098 cells against 150,000 (signoff/pending)
   * - rtl
     - open (tool row)
     - 3,033 registers and 117 macro inputs unproved; the same 246 RTL
       registers without a partner as at the clock-tree database
   * - lvs
     - failed, 6 of 7
     - 453 shorts, VDD to VSS among them
   * - drc
     - failed, 3 of 15
     - 12 rules in the 339 of 1,692 windows that the deck ran on; M4
       bends 147, M4 spacing 120 and 178, V4 spacing 52, M5 spacing 36
   * - routing
     - failed, 4 of 39
     - 856 shorts between nets; 3,120 end-of-line keep-outs on M2, 1,450
       spacings on M3, 928 short markers on M2 to M7
   * - slack
     - failed, 41 of 54
     - setup -93.4 ps at SS (220 of 60,524 endpoints, 4.41 ns in all),
       output setup -67.2 ps to scan_out[10], hold -34.3, -60.2 and -76.3
       ps at SS, TT and FF (scan_in ports to the warper's scan inputs)
   * - clocks
     - failed, 6 of 15
     - port skew 88.5 ps against 50 (74 of 250 port registers at SS);
       clock slew 110.5 ps against 60 at TT on 42 pins (the warper's blend
       registers)
   * - electrical
     - failed, 0 of 19
     - 1,154 pins over the slew limit at SS, 343 at TT, 225 at FF (worst
       690.8 ps against 320); one output at 47.1 fF against 46.1;
       scan_in[2] has no port buffer

Every miss has a row in signoff/pending with its figure. The run's verdict
is FAIL because the rows for lvs, drc, routing, slack, clocks and
electrical were written after it; with them, the same results read OPEN.
The run was not repeated for that.

All six failed groups follow from n1's state as a first pass: a global
route that kept 358 overflows, two passes of the detailed router that left
9,957 violations, and no setup, hold or slew repair after the tree. The
violations and shorts cluster in and over the band channels, most of them
around the middle southern pair (x 210 to 250 um, y 0 to 100 um). The hold
misses are the scan inputs' paths to the first flops of the warper's
chains, which the flow did not repair on global routes in this pass, and
the same registers give the worst port skew.

The shift mode's timing was judged with scan_en and scan_mode held as the
shift SDC holds them; the run's notes say that the crossings check does
not search shift mode. The tool row for rtl was tried again in this run, as
the signoff notes of this version ask, with the same result.
