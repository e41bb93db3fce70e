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
   * - pipelined RTL, flat synthesis, m1 (runs/placement_pipelined.rst)
     - e0eb043
     - detailed placement, then repair_timing (2,130 passes)
     - -273 placed, -104 after repair (scan_out[15])
     - -43.2 placed
     - -11 (before hold repair)
     - not run
     - not run
     - 80,900 (synthesis)
   * - pipelined RTL, module-by-module synthesis, h1 (runs/placement_pipelined.rst)
     - ac83871
     - detailed placement, then repair_timing (700 passes)
     - -179 placed, -54 after repair, only two scan_out endpoints failing
     - -7.6 placed, -0.08 after repair
     - -9 (before hold repair)
     - not run
     - not run
     - 83,174 (synthesis)
   * - chains in full-height columns, h2 (runs/placement_pipelined.rst)
     - 85ee57f (RTL of ac83871)
     - detailed placement, then repair_timing (447 passes)
     - -175 placed, +0.08 after repair
     - -7.1 placed, 0 after repair
     - not measured
     - not run
     - not run
     - 83,174 (synthesis)
   * - r1, clock tree of 6141fdf's hooks (runs/route_r.rst)
     - ac83871 (placement h2)
     - global route, stopped while removing overflow
     - -177.5 after the tree and repair, placement parasitics
     - -4.96
     - -113.7 after 32,809 hold buffers
     - 4,452 after 5 extra iterations
     - not run
     - not measured
   * - r3, split gates, early SRAM clocks, chains reordered (runs/route_r.rst)
     - ac83871 (placement h2), tree hooks of d05c37c, route settings of 654370c
     - global route; detailed route stopped in its first iteration
     - -137.6 after the tree, -175.4 on global routes
     - -16.6 on global routes
     - +1.2 on global routes, after 12,936 and 936 hold buffers
     - 0 after 16 extra iterations
     - 20,788 at 40% of the first iteration
     - 89,225 (55.2% of the core, cells, taps and macros)
   * - n1, frozen RTL, 20 um band channels (runs/route_r.rst)
     - 443f160
     - global route, stopped after 20 extra iterations (not converging)
     - +0.04 after placement repair, -15.0 after the tree and repair
     - -0.07 after the tree
     - met after 12,357 hold buffers (15 ps margin)
     - 1,469, 559, 101 and 400 after 5, 10, 15 and 20 extra iterations
     - not run
     - 83,167 (synthesis)
   * - n1, first pass: overflow allowed, two router passes (runs/route_r.rst)
     - 443f160, flow of f999ed7
     - GDS (make first-pass)
     - -89.9 on global routes, -93.4 in the flow's final report
     - -3.00 on global routes, -4.46 in the final report
     - -28.2 on global routes, -68.8 at FF in the final report
     - 358 after 10 extra iterations, clock rules taken off
     - 9,957 after two passes (925 shorts)
     - 89,109 (55% of the core)
   * - n1, whole sign-off run (runs/signoff_n1.rst)
     - 443f160, flow of f999ed7, configuration of d766c7c
     - sign-off of the GDS: FAIL (routing, drc, lvs, slack, clocks, electrical), size and rtl open
     - -93.4 in sign-off, after extraction
     - -4.41 (220 endpoints)
     - -76.3 at FF in sign-off
     - 358
     - 856 routing shorts; 12 DRC rules in 339 of 1,692 windows; 453 LVS shorts
     - 88,592 (28,936 cells, 59,656 macros; 55.1% of the core)
   * - p1, band channels capped at 30% for global placement (runs/route_r.rst)
     - 443f160, flow of b770ccd with SKIP_INCREMENTAL_REPAIR=1, seven threads
     - global route
     - -36.7 after the tree; -65.0 on global routes, no setup repair there
     - -3.89 on global routes
     - +12.8 on global routes after repair
     - 0 after 5 extra iterations
     - not run
     - 83,167 (synthesis)
   * - p2, p1 with the stock repair on global routes (runs/route_r.rst)
     - 443f160, flow of b770ccd, seven threads
     - global route
     - -26.9 on global routes
     - -0.22 on global routes
     - +15.0 on global routes (15 ps margin met)
     - 0
     - not run
     - 83,167 (synthesis)
   * - synthesis with every flop kept, for the rtl check (runs/rtl_check.rst)
     - 443f160, flow of 65e2692, one thread
     - floorplan; rtl check on it: 3 RTL registers without a partner, 95 of
       28,259 unproved
     - not run
     - not run
     - not run
     - not run
     - not run
     - 83,412 (synthesis)

   * - p2 detailed route (runs/closure_q1.rst)
     - 443f160, flow of b770ccd, 13 threads
     - detailed route, stopped in iteration 2
     - not read
     - not read
     - not read
     - 0
     - 9,341 router violations after iteration 1
     - 83,167 (synthesis)
   * - q1b, the q1 fixes on n1's synthesis (runs/closure_q1.rst)
     - 443f160, flow of e22d387, eight threads
     - global route (hold repair there unfinished)
     - -51.1 after the tree; -29.0 on global routes after repair
     - -1.87 on global routes
     - -21.9 on global routes before repair (1,106 endpoints), +2.3 when the
       repair was stopped
     - 0
     - not run
     - 83,167 (synthesis)
   * - q2, q1's flow on the synthesis that keeps every flop, scan chains on
       the tree (runs/closure_q2.rst)
     - 443f160, placement of 78e2b9a, clock stage of fbd262c, six threads
     - global route (stopped during hold repair there)
     - -58.3 after the tree; -16.2 on global routes after setup repair
     - -2.18 after the tree
     - +15.0 after the tree (15 ps margin), 14,778 hold buffers
     - 0
     - not run
     - 83,412 (synthesis)
   * - q2c, SRAM targets from their input registers at SS and FF
       (runs/closure_q2.rst)
     - 443f160, clock stage of b87b022, six threads
     - clock tree (global route stopped)
     - -58.3 after the tree
     - -2.21 after the tree
     - +15.0 after the tree (15 ps margin), 14,693 hold buffers
     - not run
     - not run
     - 83,412 (synthesis)
   * - q2e, SRAM offsets from their own hold and setup slack
       (runs/closure_q2.rst)
     - 443f160, clock stage of 9d5e090, six threads; global route at ten
     - global route; detailed route at 13 threads to pass 3 (2,402
       violations); its snapshots were lost with the machine
     - -58.3 after the tree; -27.1 on global routes after setup repair,
       -40.0 after hold repair there
     - -0.16 on global routes
     - +15.0 on global routes (flow SDC, 15 ps margin); 8,256 hold buffers
       after the tree and 458 on global routes
     - 0
     - not read
     - 83,412 (synthesis)

   * - q3, q2e's flow rebuilt from synthesis on a new machine
       (runs/closure_q3.rst)
     - 443f160, flow of 85eaec1, seven threads beside q3p
     - global route
     - -58.3 after the tree; -27.1 on global routes after setup repair,
       -40.0 after hold repair there
     - -0.16 on global routes
     - +15.0 on global routes (15 ps margin); 8,256 hold cells after the
       tree and 458 on global routes
     - 0
     - not run
     - 83,412 (synthesis)
   * - q3p, q3 with every cell padded by one site each side
       (runs/closure_q3.rst)
     - 443f160, flow of f960fb1 (padding given on the command line of
       85eaec1's flow), seven threads; detailed route at 13
     - routed with no router violation (stepped route of 9ef2048 from a
       snapshot), finished without ECO, signed off by groups (build/so_q3p)
     - -27.2 after the tree; -35.7 on global routes after repair; -57.4
       routed and extracted (flow SDC, before the ECO)
     - -0.21 after the tree, -0.50 on global routes, -1.14 routed
     - +4.2 on global routes; -14.8 at FF routed; 7,259 hold cells after
       the tree and 1,441 on global routes
     - 0
     - router 0, antenna 0; sign-off lvs: 2 open clock trunk nets; equiv: 4
       registers moved off their clock gates; drc: M6.W.3 and M7.W.3 (70
       markers in 339 windows)
     - 83,412 (synthesis); 89,205 placed and routed (55%)
   * - q3p ECO, make eco-place on q3p's routed database
       (runs/closure_q3.rst, "The ECO on q3p, first runs")
     - flow of c038833 at 13 threads
     - repaired and legalised, eco_placed.odb; routed from it to 0
       violations in 91 minutes, then lost to the port check (four scan_in
       nets)
     - -53.2 before repair, +6.0 after it (flow SDC, extracted parasitics,
       changed nets estimated)
     - -1.30 before repair
     - -44.0 before repair, +5.0 after it; 206 hold cells
     - 0
     - 159 clock repeaters, 251 slew buffers; 1,301 nets to route again
     - not read
   * - q3p ECO round 1, make eco (runs/closure_q3.rst, "The first ECO
       routed and read back")
     - flow of fd615f8 (eco-place of 2f520af) at 13 threads
     - routed to 0 violations in 80 minutes, finished; lvs and equiv pass
       (build/so_e1_lvs)
     - -35.9 routed and extracted (flow SDC)
     - -0.28
     - -58.0 (clock repeater chains read later than estimated)
     - 0
     - clock pins over 60 ps: 75 at TT, 118 at SS (own check)
     - not read
   * - q3p ECO round 2, make eco-next (runs/closure_q3.rst, "The second
       ECO round", "Sign-off by group after the second ECO")
     - flow of 468c0ea at 13 threads
     - 318 cells changed, routed to 0 violations in 76 minutes after one
       DRT-1231 restart; finished; signed off by groups
     - -14.5 routed and extracted (flow SDC); -14.45 in sign-off at SS
     - -0.07 (sign-off: 10 endpoints, 66 ps)
     - +4.1 (flow SDC); sign-off's hold passes in every mode and corner
     - 0
     - drc passes (339 windows); lvs and parasitics: 1 open trunk net (a
       one-point M6 path that the router wrote); electrical: 209 slew pins
       at SS; power 118.6 mW at TT, ir passes
     - not read
   * - s1, the present RTL from synthesis (runs/closure_s1.rst)
     - 226913a, flow of 226913a at eight threads; route and ECO with the
       flow of 31125ae at 13
     - routed with no router or antenna violation (97 minutes); first ECO
       round routed to no violation (72 minutes) and finished; sign-off's
       logic group passes, layout group passes but for routing (not
       finished)
     - -42.4 after the tree; -30.8 on global routes after repair; -75.6
       routed and extracted; -131.5 after the first ECO round (flow SDC)
     - -0.30 on global routes; -0.65 routed; -1.45 after the first ECO
     - +15.0 on global routes (15 ps margin); -9.1 routed; -64.4 after the
       first ECO (band 3 write data); 7,464 hold cells after the tree, 597
       on global routes, 66 in the ECO
     - 0
     - router 0, antenna 0, before and after the first ECO
     - 83,607 (synthesis)
   * - s1b, s1's first ECO round again without clock repeaters
       (runs/closure_s1.rst)
     - 226913a, ECO with the flow of 519ce3f at 13 threads
     - routed to no router violation (63 minutes after one DRT-1231
       restart) and finished; sign-off by group: logic, placement, macros,
       grid, lvs, drc, power, ir, parasitics, corners, sdc, constrained and
       exceptions pass
     - -129.3 at SS (sign-off and flow SDC alike)
     - -1.41
     - -6.9 at FF (sign-off, 3 endpoints); 19 hold cells in the ECO
     - 0
     - router 0; sign-off's routing check: 2 M6 spacing items
     - 83,607 (synthesis)
   * - s1c, s1's first ECO round with setup repair by swaps and sizes only
       (runs/closure_s1.rst)
     - 226913a, ECO with the flow of 493dfa1 at 11 threads
     - routed to no router violation (72 minutes after one DRT-1231
       restart) and finished; sign-off's timing group (clocks not finished)
     - -57.6 (flow SDC, routed and extracted, and sign-off)
     - -0.45 (sign-off -0.452)
     - -10.8 (flow SDC, in_data[13]); sign-off -5.5 at FF, -1.3 at TT; 19
       hold cells in the ECO
     - 0
     - router 0
     - 83,607 (synthesis)
   * - s2, built again from synthesis after the machine was replaced
       (runs/closure_s2.rst)
     - 36be417 (RTL, and the flow to the clock tree); global route with the
       flow of 61f612f, ECO with that of 23b02c9; 11 threads
     - routed to no router or antenna violation (2 hours 28 minutes); its
       ECO round placed (useful skew, hold at the load, repair) and stopped
       in its route; sign-off not run; database lost with the machine
     - -93.2 on global routes after repair; -59.0 routed and extracted;
       -51.6 estimated after the ECO's placement (flow SDC)
     - -0.50 on global routes; -1.01 routed
     - +15.0 on global routes (1,110 hold buffers there); -28.8 routed;
       +5.1 estimated after the ECO's placement
     - 0
     - router 0, antenna 0
     - 83,613 (synthesis)
   * - s2r, the present RTL from synthesis with s2's final flow
       (runs/closure_s2.rst)
     - 9f997ba (RTL); flow of ac3f848; 13 threads
     - detailed route, stopped in pass 1; sign-off not run
     - -84.6 on global routes after repair (flow SDC)
     - -0.97 on global routes
     - +15.0 on global routes
     - 0
     - 61,246 after pass 0; 14,761 at 90% of pass 1
     - 83,595 (synthesis)

Slack is from the slow corner with scan flops, clock gates, 5% derates and
30 ps uncertainty, ideal clocks and placement parasitics, except where a row
says otherwise.
