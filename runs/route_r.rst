Clock tree, route and finish of the pipelined RTL
==================================================

These runs start from the placement h2 (RTL of ac83871, chains stitched by
85ee57f, setup repaired after detailed placement to +0.08 ps at SS with ideal
clocks). Its 3_5_place_dp_repaired.odb was copied in as 3_place.odb, and the
stages after placement were run with the ORFS do- targets at eight threads.

Clock tree
----------

Run r1 used the hooks of 6141fdf. The tree builder again gave each clock gate
a subtree of its own and clocked the gate well ahead of its registers, so the
worst setup path after repair was the enable of the aligner's write gate
(-177.5 ps). The skew between neighbouring chain flops, up to 192 ps at SS,
left 21,478 hold misses, most of them on SI pins. Hold repair added 32,809
buffers and still stopped at -113.7 ps.

Run r3 adds three steps:

- flow/clock_gate_split.tcl clones every clock gate with more than 16
  registers, one clone for each compact group of its registers (191 gates,
  1,369 clones), and buffers the enables again.
- flow/macro_clock.tcl hangs each SRAM clock pin on the tree net that gives
  it the planned arrival, 40 ps ahead of the register leaves within 40 um,
  reads the arrival back after legalisation and moves the tap once where it
  misses by more than 10 ps.
- flow/scan_reorder.tcl reorders each chain inside, so that the flops of one
  leaf are consecutive and each window of six leaves runs from the latest to
  the earliest. Links from an earlier to a later leaf (over 5 ps at FF) fell
  from 3,293 to 713.

.. list-table::
   :header-rows: 1

   * - after the tree, placement parasitics
     - r1
     - r3
   * - insertion at SS, mean (min to max)
     - 687 (583 to 805) ps
     - 648 (568 to 712) ps
   * - insertion at FF, mean (min to max)
     - 415 (351 to 484) ps
     - 391 (345 to 433) ps
   * - SRAM clock against its target (r3) or the register mean (r1), SS
     - +32 to +124 ps late
     - within 15 ps of the target for 21 of 22, band 11 +91 ps
   * - setup after repair (5% of the endpoints)
     - -177.5 ps, TNS -4.96 ns, 162 endpoints
     - -137.6 ps, TNS -8.92 ns, 169 endpoints
   * - hold misses before repair
     - 21,478
     - 7,218
   * - hold buffers, hold slack after repair (15 ps margin)
     - 32,809, -113.7 ps
     - 12,936, met
   * - stage time at eight threads
     - 30 min in the post-tree hook
     - 30 min in the post-tree hook

In r3 the 40 worst setup endpoints are all enables of the aligner's write
gate and lane gates. Each path starts at in_valid (400 ps input delay),
passes the accept logic and then fans out to clones spread over the die,
whose clocks arrive 200 to 250 ps ahead of the registers:

.. code-block:: none

   u_aligner/u_write_gate/u_icg_split10/ENA (ICGx2_ASAP7_75t_L) 1391.21 1530.13 -138.92 (VIOLATED)
   u_aligner/g_pack[0].u_lane_gate/u_icg_split1/ENA (ICGx2_ASAP7_75t_L) 1380.48 1507.72 -127.25 (VIOLATED)
    670.47 source latency u_aligner/in_ready$_SDFF_PN0_/CLK ^
   -421.92 target latency u_aligner/u_write_gate/u_icg_split31/CLK ^

This needs those enables to come from registers, which is an RTL change in
the aligner. Clone sizes of 32 (ICGx4) and 16 (ICGx2) were tried on the
placed database in scratch sessions before r3. The spread at SS was 155 and
141 ps, so r3 takes 16.

Global route
------------

The first global route of r1 held 15% of M4 to M7 back. At the fifth extra
iteration 4,452 gcell overflows were left, 96% of them horizontal and 3,209
over band macros 6 and 9 (x 120 to 160 um, y 320 to 353 um), next to the
channel where both macros' pins face each other. The SRAMs block M1 to M4, so
M6 is the only horizontal layer over them, and the nets there are the
aligner's band data and the band collars' own nets.

A region adjustment of 0 on M5 to M7 over each macro was tried next. The
global router then reported M5 and M6 at 370% and 225% of their real
resources, so that try was stopped and dropped. r3 holds back 5% of M5 to
M7 over the whole die, since those layers carry no cell pins, and keeps 50%,
30% and 15% on M2, M3 and M4.

.. list-table::
   :header-rows: 1

   * - global route
     - r1 (M4 to M7 at 15%)
     - r3 (M5 to M7 at 5%)
   * - overflow after 5 extra iterations
     - 4,452
     - 125
   * - overflow after 10
     - not reached
     - 42
   * - overflow at the end
     - stopped
     - 0 after 16 iterations
   * - wire length
     - not reached
     - 2,549,970 um, 1,983,079 vias, 213,777 nets
   * - setup at SS on global routes, before repair
     - not reached
     - -175.4 ps
   * - hold on global routes, before repair
     - not reached
     - -20.0 ps, 918 endpoints (15 ps margin)

The post-route hook then repaired hold on global routes with 936 more
buffers, to +1.2 ps without the margin, in 23 minutes. Setup stayed at
-175.4 ps (TNS -16.6 ns), led by the same aligner enables. Pin access took 18
minutes and the global route 21 minutes at eight threads. In the flow the band channels are now 20 um wide (a floorplan run
passes), which a new placement will need before the overflow can be judged
again with the usual 15% on M5 to M7.

The picture runs/route_r3.png shows r3 after global route, with the
placement density (flow/floorplan_image.tcl, KMC_IMAGE_RESOLUTION=0.8).

Detailed route
--------------

The detailed route of r3 was started at eleven threads on 230,613 instances
and 214,714 nets. Pin access took 14 minutes. The first iteration had reached
40% with 20,788 violations after 42 minutes, when it was stopped, so that the
threads could go to the frozen RTL's placement (n1 below). At that rate the
first iteration alone takes about 100 minutes, and the route as a whole more
than the time left for this pass. Nothing after global route exists for r3:
no routed database, GDS, extraction or sign-off run.

The frozen RTL (n1)
-------------------

n1 takes the synthesis and global placement that CI made of 443f160 (the
aligner's beat register, band channels of 20 um), and runs detailed
placement, the flow's placement repair and the clock tree with the hooks of
r3, at four threads.

.. list-table::
   :header-rows: 1

   * - after the tree
     - r3 (ac83871, 10.2 um channels)
     - n1 (443f160, 20 um channels)
   * - setup after placement repair, ideal clocks
     - +0.08 ps (h2)
     - +0.04 ps
   * - insertion at SS, mean (min to max)
     - 648 (568 to 712) ps
     - 618 (520 to 689) ps
   * - insertion at FF, mean (min to max)
     - 391 (345 to 433) ps
     - 376 (316 to 430) ps
   * - SRAM clocks, largest miss of the target
     - +91 ps (band 11)
     - +56 ps
   * - chain links from an earlier to a later leaf, before and after reorder
     - 3,293 and 713
     - 2,882 and 679
   * - setup after the tree and repair, placement parasitics
     - -137.6 ps, TNS -8.92 ns, 169 endpoints
     - -15.0 ps, TNS -0.07 ns, 13 endpoints
   * - hold buffers, hold after repair
     - 12,936, met
     - 12,357, met

With the aligner's gate enables registered, setup after the tree fell from
-137.6 to -15.0 ps. The worst path is now in the engine's solver
(u_solve/y_high_q[36]). The clock spread at SS is wider than r3's (169
against 143 ps); it has not been traced.

The global route of n1 (eleven threads, M5 to M7 at 5%) did not converge,
and was stopped after 20 extra iterations. Pin access took 11 minutes.

.. list-table::
   :header-rows: 1

   * - extra iterations
     - r3 overflow
     - n1 overflow
   * - 5
     - 125
     - 1,469
   * - 10
     - 42
     - 559
   * - 15
     - 0 at 16
     - 101
   * - 20
     - finished
     - 400

The overflow has moved from the northern pairs to the middle southern pair
(bands 1 and 4, x 200 to 280 um, y 0 to 80 um), again horizontal and over
the macros beside their channel. The wider channels alone do not cure it.

The first pass to GDS (n1)
--------------------------

For a first pass through detailed routing and sign-off, n1's clock-tree
database was routed again with the overflow allowed (global_route
-allow_congestion, eleven threads, 15 extra iterations). Two things stopped it
before detailed routing.

- The router's congestion loop took the tree's non-default rule off one
  congested clock net and then ran its 15 iterations again. It went three
  rounds in about an hour. flow/grt_pre.tcl now takes the rule off all 3,458
  nets that carry it, so the clock nets are routed at the default width and
  spacing.
- With that, the route ended after 15 iterations with 309 overflows (26
  minutes of routing), and the stock stage then stopped on its incremental
  reroute after power recovery, which does not allow overflow.
  flow/grt_congested.tcl is a global-route stage that allows the overflow and
  leaves out hold repair on global routes. It serves only a pass that must
  reach the detailed router with overflow left.

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_warp\/u_warper\/g_stream\[1\].u_stream\/g_entry\[0\].entry_clock_split12
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report of that route names the nets. Of the 309 overflowing
cells, 266 are horizontal, and all lie between x 200 and 280 um and y 0 and
120 um. The nets in them are the band read data (band_rdata, in 725 entries),
the aligner's write data (aln_wr_data, 711) and repair buffers on those buses
(1,052). The southern row places band 1 (mirrored) and band 4 with their pins
facing across a 20 um channel, but band 1 abuts band 3 and band 4 abuts band
2, so the channel is closed on three sides. About 1,050 signal pins must leave
it northward on M3, M5 and M7, or sideways on M6 over two macro widths. The
outer pairs each have an open side. The next floorplan should leave room
between the pairs, or turn the middle pair so that its pins face the logic.

.. list-table::
   :header-rows: 1

   * - extra iterations
     - n1, rule kept (first round)
     - n1, rule taken off
   * - 5
     - 1,247
     - 1,320
   * - 10
     - 534
     - 529
   * - 15
     - not recorded
     - 349, and 309 in the final report

That stage ran in 30 minutes at fourteen threads with 10 extra iterations,
and left 358 overflows (344 horizontal, mostly M6), 2.58 m of wire and, on
global-route parasitics without hold repair, setup of -89.9 ps (TNS -3.00
ns) and hold of -28.2 ps.

Detailed route of n1
--------------------

The detailed route was limited to two passes of the router
(DETAILED_ROUTE_END_ITERATION=1) with no antenna repair after it
(SKIP_ANTENNA_REPAIR_POST_DRT=1), so that a routed database would exist in
this pass. The first start, at fourteen threads, was killed by the kernel's
out-of-memory handler 36 minutes in, because the scan shift simulation's
Verilator build ran beside it. The second ran alone at fifteen threads.

::

    [INFO DRT-0267] cpu time = 10:53:46, elapsed time = 00:49:10, memory = 41126.14 (MB), peak = 46421.74 (MB)
    Completing 100% with 40590 violations.

Pin access took 11 minutes and the first pass 49 minutes, and it left
40,590 violations. The first pass peaked at 46.4 GB, within 1 GB of the
machine's memory, so a 16 GB swap file was added for the rest of the run.

The second pass took 52 minutes and left 9,957 violations, 950 of them
shorts:

::

    [INFO DRT-0199]   Number of violations = 9957.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    221      0    118      0     35      0     14      0
    EOL                  0    607      0    166      0    152      0     21      0      4      0      4
    Metal Spacing      142    157      0   1455      0    151      0     17      0      4      0      4
    Recheck             32    742      0    504      0     53      0      0      0      0      0      0
    Short                0    393     19    296      2    170      3     27      1     38      0      1
    eolKeepOut           0   3120      0    560      0    604      0     84      0     24      0     12

The routed design has 2.20 m of wire and 2.34 million vias, and the flow's
antenna check found no violation. More than half of the violations lie in the column
of logic between x 180 and 300 um, from the middle southern channel's mouth
(y 60 to 120 um, 1,422 violations and 215 shorts in one 60 um square) up to
the northern row. That is the column that the overflow of global routing
marked, so more router passes alone are unlikely to clear it.

.. list-table::
   :header-rows: 1

   * - figure
     - n1, first pass
   * - global route overflow, 10 extra iterations
     - 358 (344 horizontal)
   * - setup at SS on global routes, no hold repair there
     - -89.9 ps, TNS -3.00 ns
   * - hold at FF on global routes
     - -28.2 ps
   * - detailed route violations after two passes
     - 9,957 (925 shorts, 25 cut shorts)
   * - wire, vias
     - 2.20 m, 2.34 million
   * - design area, utilization
     - 89,109 um2, 55%

The flow's final report then extracted the routed design and ran its own
static drop analysis at the slow corner, with the platform's default supply
points. That analysis is not sign-off's, and its figures only point at
where to look:

::

    Net              : VDD
    Corner           : slow
    Total power      : 4.69e-01 W
    Worstcase IR drop: 7.82e-02 V
    Percentage drop  : 12.42 %

The same report, on its own extraction and the flow's SDC, reads setup
-93.4 ps at SS (TNS -4.46 ns), hold -68.8 ps at FF and 1,163 pins over
their slew limit (the worst 690.8 ps against 320 ps, on a scan input of the
warper's stream 6). The GDS stream (6_final.gds, 372 MB) was written at the
end.

Sign-off's own ir, power, routing, DRC, LVS and timing checks have not yet
run to their end on n1: the layout and timing groups were still running
when this pass stopped. These groups
did finish on n1's final database (signoff run --only with its own --out):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - placement
     - passed, 4 of 4 items
     - 177 s
   * - structure
     - passed, 7 of 7 (scan_mode listed as an unread input)
     - 102 s
   * - equiv
     - passed, 6 of 6 items
     - 175 s
   * - crossings
     - passed, 4 of 4
     - 369 s
   * - size
     - open, 175,098 cells against 150,000 (signoff/pending)
     - 91 s
   * - rtl
     - failed, 246 RTL registers without a partner, 3,030 registers and
       117 macro inputs unproved (signoff/pending)
     - 21 minutes

The gate-level bench (gatesim) ran on the synthesized netlist and on n1's
clock-tree netlist, through a copy of the configuration whose files name
that database: every one of the ten runs passed from three random starts
and from all ones on both netlists, in 76 minutes at two threads.

Band channels capped for global placement (p1, p2)
--------------------------------------------------

n1's overflow was traced to what stood in the southern channels, not to
their width. On n1's placement the middle southern channel (x 220.8 to
240.8 um) held 995 collar cells but also 1,984 cells of the warper, 989 of
the pyramid builder and 688 of the engines, and the outer channels were
filled alike (the aligner put 1,824 cells in the westernmost). The
congestion report's overflowing nets run from one channel to the next, for
example a buffer at x 236 um in the middle channel feeding the warper's
stream 6 capture registers at x 319 um in the eastern channel, so they
cross a band macro on M6, the only horizontal layer over it.

flow/gp_pre.tcl puts a partial placement blockage of 30% over each of the
six band channels for global placement only, and flow/gp_post.tcl removes
them before legalization, since the detailed placer takes every blockage
that is not soft as hard (its source was read for this). The collars stay
in the channels and the hold buffers still go there after the tree. Run p1
takes n1's synthesis of 443f160 and runs floorplan, placement, the tree and
the stock global-route stage with the hooks of b770ccd, the repair on
global routes still off (SKIP_INCREMENTAL_REPAIR=1), at seven threads
(make do-floorplan do-place do-cts do-grt, NUM_CORES=7).

Cells in the middle southern channel after global placement (counted by
the owner of the instance name):

.. list-table::
   :header-rows: 1

   * - owner
     - n1
     - p1
   * - band collars
     - 995
     - 818
   * - warper
     - 1,984
     - 92
   * - pyramid builder
     - 989
     - 48
   * - engines
     - 688
     - 150
   * - buffers from placement
     - 778
     - 498

The half-perimeter wire length after global placement rose from 1.57 to
1.70 m, since the stream logic now sits above the channel mouths.

.. list-table::
   :header-rows: 1

   * - figure
     - n1
     - p1
     - p2
   * - setup after placement repair, ideal clocks
     - +0.04 ps
     - -15.1 ps (scan_out[15] only)
     - as p1
   * - insertion at SS, mean (min to max)
     - 618 (520 to 689) ps
     - 635 (547 to 694) ps
     - as p1
   * - setup after the tree and repair, placement parasitics
     - -15.0 ps, 13 endpoints
     - -36.7 ps, 16 endpoints
     - as p1
   * - hold buffers after the tree
     - 12,357
     - 13,940
     - as p1
   * - global route overflow
     - 358 after 10 extra iterations (overflow allowed)
     - 0 after 5 extra iterations, 5 minutes
     - 0
   * - global route wire
     - 2.58 m
     - 2.55 m
     - 2.55 m before repair
   * - setup at SS on global routes
     - -89.9 ps, TNS -3.00 ns, no repair
     - -65.0 ps, TNS -3.89 ns, no setup repair
     - -26.9 ps, TNS -0.22 ns, after repair of 11 of 226 endpoints (5%), 128 buffers and 1,366 cells resized
   * - hold on global routes, after repair there
     - -28.2 ps, no repair
     - +12.8 ps after 909 endpoints were repaired
     - +15.0 ps (met with the 15 ps margin), 938 and 8 hold buffers
   * - macro setup, worst input and output (scripts/check_macro_slack.tcl, placement parasitics)
     - band 5 in at 5.8 ps (final database)
     - band 4 in at 18.3 ps, all others at least 33.0 in and 173.3 out
     - band 4 in at 18.3 ps, all others at least 35.9 in and 173.3 out

Before its repair p2 had 62 nets over their slew limit, which took 142
buffers. The setup repair took 42 minutes at seven threads and the whole
stage 80 minutes, of which 18 were pin access. The worst setup path after
repair is again in the engine's iteration (u_iteration/error_q[55]). The
macro check reads placement parasitics on these databases, so it does not
see the repair's effect on wires; band 4's worst input path starts at the
warper's stream 6 request register (req_source[1]) and ends at its ce_in.

Read with placement parasitics and propagated clocks at SS (a scratch
OpenSTA session on p2's 5_1_grt.odb and the func SDC), setup is -40.2 ps
(TNS -0.32 ns). The worst endpoint is scan_out[15], whose chain ends at the
demodulator's output register at the east edge while its pin stands at the
south-west; the buffered wire from the register to the pin takes 430 ps. The rest are the engine's
iteration and solver registers:

::

    scan_out[15] (output)                1163.28 1203.52  -40.24 (VIOLATED)
    u_flow/g_engine[0].u_engine/row_buffer_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1539.23 1565.98  -26.74 (VIOLATED)
    u_flow/g_engine[0].u_engine/u_iteration/error_q[69]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1549.96 1574.51  -24.56 (VIOLATED)
    u_flow/g_engine[0].u_engine/u_iteration/error_q[66]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1556.31 1579.26  -22.95 (VIOLATED)
    u_flow/g_engine[0].u_engine/u_solve/d_low_q[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1557.83 1570.96  -13.13 (VIOLATED)

The chain's last flop should stand near its scan_out pin; n1's sign-off
run shows the same kind of miss on scan_out[10] (-67.2 ps). That is a change
to the stitch, not yet made.

The picture runs/grt_p1.png shows p1 on global routes with the placement
density (flow/floorplan_image.tcl, KMC_IMAGE_RESOLUTION=0.8): the band
channels are now sparse, and the logic sits in the middle tier.

p2 repeats p1's global-route stage from the same clock-tree database with
the stock repair on global routes (SKIP_INCREMENTAL_REPAIR=0): repair of
slew and capacitance, setup repair over 5% of the failing endpoints, and
hold repair, before flow/grt_post.tcl repairs hold once more. With no
overflow left and 5,200 failing endpoints no longer in the way, the
configuration now leaves that repair on.

Neither p1 nor p2 has been routed in detail yet. At n1's rate that takes
two hours or more at fifteen threads and all of the machine's memory, and
did not fit beside the whole sign-off run of n1 in this session.
