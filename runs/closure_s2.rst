Closure round s2
================

s2 was the layout of the RTL of 36be417 at ENGINES = 1, which yosys proves
equivalent at one engine to the mended RTL of 9f997ba (runs/throughput.rst).
It ran the flow of 36be417 to the clock tree (s1c's flow, whose ECO repairs
setup by VT, size and pin swaps only), the global route stage with that of
61f612f and the ECO with that of 23b02c9 (the changes below), at 11 threads
throughout. Its ECO was placed and its route stopped at the end of a
session, and the machine was then replaced, so s2's database was lost before
it was finished. s2r (at the end of this record) is the same flow run again
from synthesis on the present RTL. Figures are flow SDC at the slow corner
unless stated.

Synthesis and placement
-----------------------

Synthesis gives 196,534 cells and 83,612.5 um2 (8,208.0 um2 sequential),
against s1's 196,438 cells and 83,606.7 um2 on the RTL of 226913a. It took 8
minutes, placement 29 and the clock stage 23.

Global route
------------

The stock repair on global routes took setup from -105.2 ps (376 endpoints)
to -93.2 ps (TNS -0.50 ns, 20 endpoints) and then turned to hold. Its hold repair
brought 955 of 956 endpoints within the 15 ps margin in about 100 passes
and 230 buffers, and then went on at one scan input:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
         100 |       0 |     229 |            0 |    +0.0% |  -3.223 |  -3.223 | g_band[4].u_collar/expect_q$_DFF_P_/SI
         700 |       0 |     827 |            0 |    +0.1% |  -3.223 |  -3.223 | g_band[4].u_collar/expect_q$_DFF_P_/SI

The run was stopped there. In a trial on the placed database, neither
-max_passes nor -max_iterations stopped such a loop, so each repair on
global routes is now held to a share of the instances in buffers by
-max_buffer_percent (flow/grt_pre.tcl: 0.5% for the stock repair, 0.1% for
the hook's second hold repair). Run again from 4_cts.odb, the stock repair
got past the scan input after about 900 passes and ended with 1,087 hold
buffers in 28 minutes, and the hook's repair added 23 more:

.. list-table:: s2 against s1 on global routes
   :header-rows: 1

   * - figure
     - s1
     - s2
   * - overflow
     - 0
     - 0, 2,758,279 um of wire
   * - setup after repair
     - -30.8 ps (TNS -0.30 ns)
     - -93.2 ps (TNS -0.50 ns)
   * - hold after repair
     - +15.0 ps
     - +15.0 ps
   * - hold buffers on global routes
     - 597
     - 1,110

The worst setup endpoint is the enable of u_aligner/u_config_gate/u_icg_split1,
one of the clones that flow/clock_gate_split.tcl makes of the aligner's
config gate. Its path after the tree, at placement parasitics:

.. code-block:: text

   400.0 1103.5 ^ input external delay     (from the mean register arrival, 703.5 ps)
    24.0 1166.7 ^ input369/Y (BUFx12f_ASAP7_75t_SL)
         ...    ten gates of the config decode in u_aligner
    64.8 1521.4 ^ u_aligner/_6901_/Y (NAND2x2_ASAP7_75t_SL)
         1531.7 ^ u_aligner/u_config_gate/u_icg_split1/ENA
         1518.9 ^ u_icg_split1/CLK, -30.0 uncertainty, -54.9 setup -> 1434.0 required
                  slack -97.7

The gate is clocked 185 ps before the mean arrival that the input budget
counts from, and its enable is decoded from in_data in the same cycle, so
sizing cannot mend it. How s1's clones of this gate were clocked was not
read.

ECO changes for s2
------------------

Two steps now run in the ECO before timing repair, both before
remove_fillers:

- Useful skew (flow/eco_skew.tcl, make eco ECO_SKEW=1) takes clock gates
  whose enable fails, as well as registers, and adds a stage only when the
  delay expected of it fits the room. On 5_1_grt.odb with placement
  parasitics (a trial outside the tree) it took setup from -99.5 to -72.7
  ps with 10 buffers on 8 leaf nets. u_icg_split1 moved 32.6 ps, bounded by
  51.5 ps of room (hold at the D pins of the registers behind it).
- Hold at the load (flow/eco_hold.tcl) gives each register D pin that still
  fails hold its own delay buffers while its setup keeps the margin, and
  takes a buffer out again if setup falls below it. It was exercised on the
  placed database with 60 ps of hold uncertainty added: 21 pins found, 20
  buffered, one buffer taken out again.

Detailed route
--------------

make post-grt (stock detailed route from 5_1_grt.odb, 11 threads) reached no
router violation in its fifth pass, 2 hours 28 minutes in all with a peak of
46.3 GB, and no antenna violation after it. The wire is 2,366,993 um.

.. list-table:: Detailed route passes, violations (minutes)
   :header-rows: 1

   * - pass
     - s1 (13 threads)
     - s2 (11 threads)
   * - 0
     - 64,396 (28)
     - 63,409 (45)
   * - 1
     - 8,515 (37)
     - 8,601 (57)
   * - 2
     - 6,202 (18)
     - 6,075 (28)
   * - 3
     - 113 (9)
     - 151 (12)
   * - 4
     - 0 (1.5)
     - 5 (2), then 0 in pass 5

The routed layout before the ECO (runs/route_s2.png, drawn from
5_route_routed.odb by flow/floorplan_image.tcl).

ECO round
---------

make eco ECO_CLOCK=0 ECO_SKEW=1 (flow of 23b02c9, 11 threads) started from
the routed database. Routed and extracted before it, the flow SDC read -59.0
ps of setup (TNS -1.01 ns), -28.8 ps of hold and 170 slew violations. The
worst setup endpoint is still the config gate clone's enable, and the worst
hold is the aligner's beat_data_q[36].

- Useful skew found failing registers or gates on 35 leaf nets and delayed
  26 of them with 32 buffers (23 to 31 ps a stage). The config gate clone
  needed 64.0 ps and had 30.7 ps of room, less than the 35 ps expected of a
  first stage, so it was left; so were the pyramid's pixel_clock_split3
  group (9.2 ps of room) and six others. Read back, the worst moved
  register is the warper's h_lower_left_q[0], from -41.5 to -13.5 ps.
- Hold at the load found 3 failing D pins and added 10 buffers:
  beat_data_q[36] went from -28.8 to -15.2 ps with its four stages (a BUFx2
  adds only 3 to 7 ps at FF), the other two to +14.5 and +11.4 ps.
- repair_design added 191 buffers on 183 nets for 184 slew violations.
  repair_timing's setup repair (swaps and sizes) resized 67 cells and
  swapped pins on 11, and estimated -51.6 ps (5 endpoints, 93.7 ps in all),
  worst the config gate clone. Its hold repair added 14 buffers and
  estimated +5.1 ps.
- 342 cells were added or resized and 745 nets are to be routed again
  (eco_placed.odb).

The ECO's route was stopped at the end of the session, before it finished.
Sign-off never ran on s2.

s2r, the present RTL
--------------------

s2r is make flow FLOW_WORK=build/flow_s2 NUM_CORES=13 ECO_CLOCK=0 ECO_SKEW=1
from a clean build folder with the RTL and flow of ac3f848, so its RTL is
the mended RTL of 9f997ba itself and its flow is the one s2 ended with.

.. list-table:: s2r against s2 up to global route
   :header-rows: 1

   * - figure
     - s2 (RTL of 36be417)
     - s2r (RTL of 9f997ba)
   * - synthesis
     - 196,534 cells, 83,612.5 um2
     - 196,424 cells, 83,594.9 um2, 13 minutes
   * - placement
     - 29 minutes
     - 38 minutes
   * - port registers after the tree
     - not recorded
     - 282, mean 669.8 ps, 28 moved, 14 moved back, 53 left outside 35 ps,
       worst +68.9 ps
   * - hold cells after the tree
     - not recorded
     - 7,640 (39 minutes for the clock stage)
   * - global route
     - 0 overflow, 2,758,279 um
     - 0 overflow, 2,666,796 um (60 minutes with repair)
   * - setup on global routes after repair
     - -93.2 ps (TNS -0.50 ns)
     - -84.6 ps (TNS -0.97 ns), worst again the enable of
       u_aligner/u_config_gate/u_icg_split1
   * - hold on global routes after repair
     - +15.0 ps
     - +15.0 ps; the stock repair spent about 1,040 passes on the aligner's
       beat_data_q port registers

Clock-pin slew after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/check_clock_slew.tcl needs the final SPEF. A copy outside the tree
that estimates the wires from placement instead (set_wire_rc -clock -layer
M5, as the clock stage does) read 4_cts.odb at TT in func:

.. code-block:: text

   class         pins   worst ps   over  worst pin
   buffer       15484      169.8     81  clkbuf_leaf_187_clk/A
   gate          3536       66.1      3  u_aligner/u_write_gate/u_icg_split55/CLK
   register     27758      200.8    332  u_aligner/beat_data_q[84]$_DFF_P_/CLK
   sram            22      110.8      8  g_band[10].u_collar/g_sram.u_sram/u_macro/clk
   worst 200.8 ps at u_aligner/beat_data_q[84]$_DFF_P_/CLK, 424 of 46801 tree pins over 60 ps

The worst twenty are the aligner's beat_data_q registers on in_data. They
sit at x = 12 to 46 um, y = 306 to 337 um, on clknet_9_170_0_clk_regs and
clknet_9_172_0_clk_regs, whose BUFx12 drivers stand at (91.9, 263.5) and
(98.7, 250.6) um, so each net is a wire of 100 to 150 um to eight or more
registers. The tree builder put most of them there. flow/port_clock.tcl
moved a few more onto these nets and moved five others off and back again,
since they read later after the move. The other over-limit pins lie behind the small trees of
split clock gates (nine registers on one BUFx12) and on some trunk and delay
nets (clkbuf_5_31_0_clk, 20 pins; delaybuf_158_clk, 19). The tree builder
ran with its default sink clusters (no CTS_CLUSTER_SIZE or
CTS_CLUSTER_DIAMETER). These are estimates, and the routed wires of s2r
have not been measured yet.

A trial outside the tree ran the clock stage with CTS_CLUSTER_SIZE = 16 and
CTS_CLUSTER_DIAMETER = 30 on the placement of a trial RTL whose aligner
judges configuration packets from its beat register (the same flow
otherwise). The same estimate read 309 of 45,992 tree pins over 60 ps at TT
in func, worst 165.1 ps at the pyramid's g_group[1].pixel_q[5] behind a
split clock gate's tree. The beat_data_q registers were no longer among the
worst. The rest were the inputs of leaf buffers on trunk buffers with 11 to
22 loads (clkbuf_5_31_0_clk, clkbuf_5_30_0_clk_regs) and the registers
behind split gates, eight or nine on one BUFx12. The placements differ, so
this is no like-for-like comparison with s2r's 424. Smaller clusters alone
do not bring the tree under the limit.

Detailed route
~~~~~~~~~~~~~~

The stock detailed route started from 5_1_grt.odb at 13 threads. Pass 0
left 61,246 violations after 78 minutes, at a peak of 43.7 GB (s2: 63,409
after 45 minutes at 11 threads). Two clock-stage trials ran beside it for
its first hour at two threads each. Pass 1 had reached 90% with 14,761
violations after about 100 minutes when the session ended, so s2r has no
routed database yet, and sign-off has not run on it. The router's snapshot
after pass 0 (drt_iter0.odb) is in the build folder, and make route-more
FLOW_WORK=build/flow_s2 ROUTE_FROM=drt_iter0.odb NUM_CORES=13 ECO_CLOCK=0
ECO_SKEW=1 goes on from it through the ECO to the GDS.

