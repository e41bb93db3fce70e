Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps, SS)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, cells + macros)
   * - first synthesis, ENGINES = 2 (runs/first_synthesis.rst)
     - work tree of 19:00, flow cluster before c8d4af6
     - detailed placement
     - -452
     - -626
     - -11 (before hold repair)
     - none at global route, 23% use
     - not run
     - 95,268 (synthesis)
   * - ENGINES = 1, CI path (runs/placement_e1.rst)
     - c8d4af6
     - global placement, legalized
     - -529
     - -651
     - -11 (before hold repair)
     - not run
     - not run
     - 81,088 (synthesis)
   * - ENGINES = 1, clock tree and global route (runs/route_e1.rst)
     - c8d4af6
     - global route, still removing overflow
     - -444 after the tree (first run), placement parasitics
     - -803 (first run)
     - -88 after hold repair, with a 15 ps margin
     - 1,737 after 15 extra iterations
     - not run
     - not measured

Slack is from the slow corner with scan flops, clock gates, 5% derates and
30 ps uncertainty, ideal clocks and placement parasitics, except where a row
says otherwise.
