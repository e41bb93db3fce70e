Kawarau-MC integration notes
============================

Kawarau-MC is one flat ASAP7 block, ``kawarau_mc``, with one clock (clk), one
synchronous reset (rst_n), 22 SRAM macros under memory BIST and 16 scan
chains. These notes give chip integration and the chip's test team what they
need beyond the interface specification (Kawarau-MC interface).

The block is not signed off. Every table and figure below comes from run n1,
the first routed database, unless it names another run. They are generated
again from the database that is signed off.

Block views
-----------

``make handoff`` builds every view from the flow's final database (that of
``FLOW_WORK``, or ``HANDOFF_ODB`` and ``HANDOFF_GDS``) into ``build/handoff``,
and writes their SHA-256 sums to ``SHA256SUMS`` there. Each OpenROAD run takes
one thread and stays below 3 GB, so the build can run beside a router. On n1
the whole build took 28 minutes, and the largest run (the slow timing view)
peaked at 2.85 GB.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``kawarau_mc.gds``
     - the flow's GDS stream, copied
   * - netlist
     - ``kawarau_mc.v``
     - ``write_verilog`` without fill, tap and decap cells (flow/handoff_layout.tcl)
   * - netlist with supplies
     - ``kawarau_mc_pg.v``
     - ``write_verilog -include_pwr_gnd`` with every cell (flow/handoff_layout.tcl)
   * - abstract
     - ``kawarau_mc.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, opened over the keep-out
       (flow/handoff_layout.tcl)
   * - timing, func mode
     - ``kawarau_mc_ss.lib``, ``kawarau_mc_tt.lib``, ``kawarau_mc_ff.lib``
     - ``write_timing_model``, one corner a run (flow/handoff.tcl)
   * - parasitics
     - ``kawarau_mc_ss.spef``, ``kawarau_mc_tt.spef``, ``kawarau_mc_ff.spef``
     - ``extract_parasitics`` with the platform's rules (flow/handoff_extract.tcl)
   * - constraints
     - ``kawarau_mc_func.sdc``, ``kawarau_mc_shift.sdc``, ``kawarau_mc_mbist.sdc``
     - ``write_sdc`` after each mode's SDC is read at SS (flow/handoff_sdc.tcl)
   * - pin order
     - ``pins.csv``
     - scripts/pin_order.tcl
   * - scan chains
     - ``scan_chains.csv``, ``scan_chain_order.csv``
     - scripts/scan_chains.tcl
   * - BIST map
     - ``bist_map.csv``
     - scripts/bist_map.tcl

- The GDS has filler cells in every row but no metal fill, because the
  platform ships no fill rules and its DRC deck has no density rule.
- ``kawarau_mc_pg.v`` keeps the decap cells, which hold devices, and the tap
  and fill cells, and it connects VDD and VSS. It is the netlist for the
  chip's LVS and for power-aware simulation.
- The Liberty views model func mode. Each corner is written in a run of its
  own, because with several corners loaded the fast view takes the slow
  clock to output. The ports carry no driving cell there, because
  ``write_timing_model`` would count the clock port's driver into every arc.
  The views hold the clock tree's insertion on clk, setup and hold on every
  input against the rising clk, and clock-to-output tables on every output.
  scan_en, scan_mode and mbist_start are held by case analysis in func mode
  and have no arcs. The area of each view is the block's outline.
- The platform has one set of extraction rules, which sign-off also uses at
  every corner, so one extraction serves all three. The two other corners'
  SPEF files are hard links to the slow one.
- The SDC files are the project's mode constraints as OpenSTA reads them on
  the final layout at SS. Port delays keep the reference pin that the port
  budgets count from (see Port budgets), so the files need nothing beside
  them. Times are in ps and loads in fF.

LEF and Liberty are committed under ``views/``, and the pin order, scan chains
and BIST map under ``doc/`` as CSV files. ``make views`` and ``make
handoff-docs`` copy them from a hand-off build, and ``make handoff-docs`` also
writes the tables in these notes. Sign-off compares each committed copy with
the one just built.

Outline and pins
----------------

The block is 460.566 x 354.780 um. Signal pins stand on the die edge, on M4
along the west and east edges and on M5 along the south and north edges. The
supply pins are on M9 (see Power). The order of the pins along each edge is
the team's pin order, flow/kawarau_mc.pins, which the floorplan places from.

``make pin-order`` reads every signal pin from the database, writes
``pins.csv``, and fails where a pin stands on another edge or in another place
in the order than the team's file gives. Along the west and east edges the
order runs from south to north, and along the south and north edges from west
to east. On n1 it passed with 100 pins on the west edge, 67 on the east, 42 on
the south and 2 on the north. It was seen to fail on
tests/cases/pin_order/swapped.pins, a copy of the team's file with scan_in[3]
and scan_out[3] swapped and in_ready moved to the east edge:

.. code-block:: text

   PIN ORDER FAIL in_ready is on the west edge in the database but not in tests/cases/pin_order/swapped.pins
   PIN ORDER FAIL in_ready is on the east edge in tests/cases/pin_order/swapped.pins but not in the database
   PIN ORDER FAIL south edge: scan_in[3] stands where tests/cases/pin_order/swapped.pins has scan_out[3]
   PIN ORDER FAILED: 3 faults, the database's order is in build/handoff_n1/pins.csv

Positions are the middle of each pin shape, in um from the south-west corner.

.. generated from doc/pins.csv by scripts/doc_tables.tcl

Generated by scripts/pin_order.tcl from the final database of run n1 (build/flow_n1). Do not edit.

.. csv-table:: West edge, south to north
   :header: order, pin, direction, layer, y (um)

   0, in_data[0], input, M4, 265.692
   1, in_data[1], input, M4, 266.508
   2, in_data[2], input, M4, 267.324
   3, in_data[3], input, M4, 268.140
   4, in_data[4], input, M4, 268.956
   5, in_data[5], input, M4, 269.772
   6, in_data[6], input, M4, 270.588
   7, in_data[7], input, M4, 271.404
   8, in_data[8], input, M4, 272.220
   9, in_data[9], input, M4, 273.036
   10, in_data[10], input, M4, 273.852
   11, in_data[11], input, M4, 274.668
   12, in_data[12], input, M4, 275.484
   13, in_data[13], input, M4, 276.300
   14, in_data[14], input, M4, 277.116
   15, in_data[15], input, M4, 277.932
   16, in_data[16], input, M4, 278.748
   17, in_data[17], input, M4, 279.564
   18, in_data[18], input, M4, 280.380
   19, in_data[19], input, M4, 281.196
   20, in_data[20], input, M4, 282.012
   21, in_data[21], input, M4, 282.828
   22, in_data[22], input, M4, 283.644
   23, in_data[23], input, M4, 284.460
   24, in_data[24], input, M4, 285.276
   25, in_data[25], input, M4, 286.092
   26, in_data[26], input, M4, 286.908
   27, in_data[27], input, M4, 287.724
   28, in_data[28], input, M4, 288.540
   29, in_data[29], input, M4, 289.356
   30, in_data[30], input, M4, 290.172
   31, in_data[31], input, M4, 290.988
   32, in_data[32], input, M4, 291.804
   33, in_data[33], input, M4, 292.620
   34, in_data[34], input, M4, 293.436
   35, in_data[35], input, M4, 294.252
   36, in_data[36], input, M4, 295.068
   37, in_data[37], input, M4, 295.884
   38, in_data[38], input, M4, 296.700
   39, in_data[39], input, M4, 297.516
   40, in_data[40], input, M4, 298.332
   41, in_data[41], input, M4, 299.148
   42, in_data[42], input, M4, 299.964
   43, in_data[43], input, M4, 300.780
   44, in_data[44], input, M4, 301.596
   45, in_data[45], input, M4, 302.412
   46, in_data[46], input, M4, 303.228
   47, in_data[47], input, M4, 304.044
   48, in_data[48], input, M4, 304.860
   49, in_data[49], input, M4, 305.676
   50, in_data[50], input, M4, 306.492
   51, in_data[51], input, M4, 307.308
   52, in_data[52], input, M4, 308.124
   53, in_data[53], input, M4, 308.940
   54, in_data[54], input, M4, 309.756
   55, in_data[55], input, M4, 310.572
   56, in_data[56], input, M4, 311.388
   57, in_data[57], input, M4, 312.204
   58, in_data[58], input, M4, 313.020
   59, in_data[59], input, M4, 313.836
   60, in_data[60], input, M4, 314.652
   61, in_data[61], input, M4, 315.468
   62, in_data[62], input, M4, 316.284
   63, in_data[63], input, M4, 317.100
   64, in_data[64], input, M4, 317.916
   65, in_data[65], input, M4, 318.732
   66, in_data[66], input, M4, 319.548
   67, in_data[67], input, M4, 320.364
   68, in_data[68], input, M4, 321.180
   69, in_data[69], input, M4, 321.996
   70, in_data[70], input, M4, 322.812
   71, in_data[71], input, M4, 323.628
   72, in_data[72], input, M4, 324.444
   73, in_data[73], input, M4, 325.260
   74, in_data[74], input, M4, 326.076
   75, in_data[75], input, M4, 326.892
   76, in_data[76], input, M4, 327.708
   77, in_data[77], input, M4, 328.524
   78, in_data[78], input, M4, 329.340
   79, in_data[79], input, M4, 330.156
   80, in_data[80], input, M4, 330.972
   81, in_data[81], input, M4, 331.788
   82, in_data[82], input, M4, 332.604
   83, in_data[83], input, M4, 333.420
   84, in_data[84], input, M4, 334.236
   85, in_data[85], input, M4, 335.052
   86, in_data[86], input, M4, 335.868
   87, in_data[87], input, M4, 336.684
   88, in_data[88], input, M4, 337.500
   89, in_data[89], input, M4, 338.316
   90, in_data[90], input, M4, 339.132
   91, in_data[91], input, M4, 339.948
   92, in_data[92], input, M4, 340.764
   93, in_data[93], input, M4, 341.580
   94, in_data[94], input, M4, 342.396
   95, in_data[95], input, M4, 343.212
   96, in_config, input, M4, 344.028
   97, in_sof, input, M4, 344.844
   98, in_valid, input, M4, 345.660
   99, in_ready, output, M4, 346.476

.. csv-table:: East edge, south to north
   :header: order, pin, direction, layer, y (um)

   0, out_data[0], output, M4, 145.692
   1, out_data[1], output, M4, 146.652
   2, out_data[2], output, M4, 147.612
   3, out_data[3], output, M4, 148.572
   4, out_data[4], output, M4, 149.532
   5, out_data[5], output, M4, 150.492
   6, out_data[6], output, M4, 151.452
   7, out_data[7], output, M4, 152.412
   8, out_data[8], output, M4, 153.372
   9, out_data[9], output, M4, 154.332
   10, out_data[10], output, M4, 155.292
   11, out_data[11], output, M4, 156.252
   12, out_data[12], output, M4, 157.212
   13, out_data[13], output, M4, 158.172
   14, out_data[14], output, M4, 159.132
   15, out_data[15], output, M4, 160.092
   16, out_data[16], output, M4, 161.052
   17, out_data[17], output, M4, 162.012
   18, out_data[18], output, M4, 162.972
   19, out_data[19], output, M4, 163.932
   20, out_data[20], output, M4, 164.892
   21, out_data[21], output, M4, 165.852
   22, out_data[22], output, M4, 166.812
   23, out_data[23], output, M4, 167.772
   24, out_data[24], output, M4, 168.732
   25, out_data[25], output, M4, 169.692
   26, out_data[26], output, M4, 170.652
   27, out_data[27], output, M4, 171.612
   28, out_data[28], output, M4, 172.572
   29, out_data[29], output, M4, 173.532
   30, out_data[30], output, M4, 174.492
   31, out_data[31], output, M4, 175.452
   32, out_data[32], output, M4, 176.412
   33, out_data[33], output, M4, 177.372
   34, out_data[34], output, M4, 178.332
   35, out_data[35], output, M4, 179.292
   36, out_data[36], output, M4, 180.252
   37, out_data[37], output, M4, 181.212
   38, out_data[38], output, M4, 182.172
   39, out_data[39], output, M4, 183.132
   40, out_data[40], output, M4, 184.092
   41, out_data[41], output, M4, 185.052
   42, out_data[42], output, M4, 186.012
   43, out_data[43], output, M4, 186.972
   44, out_data[44], output, M4, 187.932
   45, out_data[45], output, M4, 188.892
   46, out_data[46], output, M4, 189.852
   47, out_data[47], output, M4, 190.812
   48, out_data[48], output, M4, 191.772
   49, out_data[49], output, M4, 192.732
   50, out_data[50], output, M4, 193.692
   51, out_data[51], output, M4, 194.652
   52, out_data[52], output, M4, 195.612
   53, out_data[53], output, M4, 196.572
   54, out_data[54], output, M4, 197.532
   55, out_data[55], output, M4, 198.492
   56, out_data[56], output, M4, 199.452
   57, out_data[57], output, M4, 200.412
   58, out_data[58], output, M4, 201.372
   59, out_data[59], output, M4, 202.332
   60, out_data[60], output, M4, 203.292
   61, out_data[61], output, M4, 204.252
   62, out_data[62], output, M4, 205.212
   63, out_data[63], output, M4, 206.172
   64, out_sof, output, M4, 207.132
   65, out_valid, output, M4, 208.092
   66, out_ready, input, M4, 209.052

.. csv-table:: South edge, west to east
   :header: order, pin, direction, layer, x (um)

   0, mbist_start, input, M5, 11.100
   1, mbist_done, output, M5, 12.060
   2, mbist_fail, output, M5, 13.020
   3, mbist_fail_id[0], output, M5, 13.980
   4, mbist_fail_id[1], output, M5, 14.940
   5, mbist_fail_id[2], output, M5, 15.900
   6, mbist_fail_id[3], output, M5, 16.860
   7, mbist_fail_id[4], output, M5, 17.820
   8, scan_en, input, M5, 18.780
   9, scan_mode, input, M5, 19.740
   10, scan_in[0], input, M5, 20.700
   11, scan_out[0], output, M5, 21.660
   12, scan_in[1], input, M5, 22.620
   13, scan_out[1], output, M5, 23.580
   14, scan_in[2], input, M5, 24.540
   15, scan_out[2], output, M5, 25.500
   16, scan_in[3], input, M5, 26.460
   17, scan_out[3], output, M5, 27.420
   18, scan_in[4], input, M5, 28.380
   19, scan_out[4], output, M5, 29.340
   20, scan_in[5], input, M5, 30.300
   21, scan_out[5], output, M5, 31.260
   22, scan_in[6], input, M5, 32.220
   23, scan_out[6], output, M5, 33.180
   24, scan_in[7], input, M5, 34.140
   25, scan_out[7], output, M5, 35.100
   26, scan_in[8], input, M5, 36.060
   27, scan_out[8], output, M5, 37.020
   28, scan_in[9], input, M5, 37.980
   29, scan_out[9], output, M5, 38.940
   30, scan_in[10], input, M5, 39.900
   31, scan_out[10], output, M5, 40.860
   32, scan_in[11], input, M5, 41.820
   33, scan_out[11], output, M5, 42.780
   34, scan_in[12], input, M5, 43.740
   35, scan_out[12], output, M5, 44.700
   36, scan_in[13], input, M5, 45.660
   37, scan_out[13], output, M5, 46.620
   38, scan_in[14], input, M5, 47.580
   39, scan_out[14], output, M5, 48.540
   40, scan_in[15], input, M5, 49.500
   41, scan_out[15], output, M5, 50.460

.. csv-table:: North edge, west to east
   :header: order, pin, direction, layer, x (um)

   0, clk, input, M5, 229.836
   1, rst_n, input, M5, 231.852

.. end of generated table

Keep-out
--------

The chip's thermal and process monitor sits in a 25 x 25 um keep-out at x =
171.726 to 196.726 um and y = 200.368 to 225.368 um, centred 40% across and
60% up the block. The block has no cell within it or its 2 um halo, and no
wire or via below M5 over it. Its standard-cell rails stop short of it, since
the monitor brings its own low metal. make layout-check
(scripts/check_floorplan.tcl on the final layout) fails where any cell, row,
supply shape or signal wire breaks this, and it passed on n1.

What crosses the keep-out is the block's: signal wires on M5 to M7, and the
supply straps on M5 to M9. On n1 signal wires cross it on M5, M6 and M7
(read once from n1's DEF, which has no wire or via on M1 to M4 there). The
LEF obstructs every layer over the whole outline, but leaves the implant
layers and M1 to M4 open over the keep-out, so that the chip can place the
monitor there. The monitor must keep to M1 to M4 within the keep-out, and its
connections must not use M5 and above over the block.

Clock
-----

clk enters at the north edge on M5, at x = 229.836 um. It drives one tree of
BUFx12 cells from the pin. The SRAM clock pins are hung on that tree early by
design. Each SRAM's offset is set from its own input hold and setup slack, and
on q2e it lies between 13 and 128 ps ahead of the register mean at SS. The block has
no clock divider, mux or generated clock. Insertion from the pin, read from
the Liberty views of n1 with an ideal edge at the pin:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest register, rise (ps)
     - latest register, rise (ps)
     - mean arrival at the registers (ps)
   * - SS
     - 443.3
     - 655.0
     - 557.7
   * - TT
     - 339.5
     - 521.0
     - 425.5
   * - FF
     - 280.1
     - 444.5
     - 350.6

Sign-off holds the registers on port paths to 50 ps of the mean arrival at
every corner. n1 missed that with 88.5 ps, and its clock slew failed too.

Port budgets
------------

Every port has a delay in every mode. Port budgets count from the mean clock
arrival at the block's registers, not from the clk pin. In the SDC files this
is the clock pin of the register nearest the mean at SS, named as the
``-reference_pin`` of each port delay. Inputs are driven as by
BUFx2_ASAP7_75t_R and outputs load 10 fF.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - inputs
     - outputs
     - held by case analysis
   * - func
     - 1.0 GHz
     - 400 ps
     - 500 ps
     - scan_en = 0, scan_mode = 0, mbist_start = 0
   * - mbist
     - 1.0 GHz
     - 400 ps (mbist_start 500 ps)
     - 500 ps
     - scan_en = 0, scan_mode = 0
   * - shift
     - 100 MHz
     - 5 ns
     - 5 ns
     - scan_en = 1, scan_mode = 1

The minimum delay is 0 ps on every port. An input may therefore change as
soon as the clock reaches the block's registers, so the chip must bring the
edge to the block's clk pin earlier, by about the block's insertion, than to
its own registers that talk to the block. Seen from the pin, the Liberty
views give the block's needs directly. At SS on n1 the view gives in_config
a setup time of -185 ps and a hold time of 372 ps against the edge at the clk
pin: the input may arrive up to 185 ps after the capturing edge reaches the
pin, and must hold until 372 ps after it.

Power
-----

VDD and VSS enter on M9 straps across the whole height of the block
(y = 1.071 to 353.709 um), 1.6 um wide. They stand in pairs every 21.6 um, a
VSS strap from x = 2.28 um and a VDD strap 3.2 um east of it, with one more
VSS strap at the east end: 21 of VDD and 22 of VSS. Below them the block has
its own M8 and M9 mesh, M5 and M6 straps (over every macro, to reach the
SRAMs' M4 pins) and M1 and M2 rails.

On n1 the workload's power at TT is 212.1 mW, with the macros at the
specification's estimates (5 mW for each 256x256, 3 mW for each 2048x39 and
256x128). No bump positions are given, so sign-off ran static IR drop with an
ideal supply on every M9 pin shape. It read 1.09% on VDD. That figure is a
lower bound: the chip's bumps and the chip's grid above the pins add their
own drop. The limit of 3% a rail is shared between the levels, since their
drops add, so the chip's grid from its bumps to these pins has at most about
1.9% left.

Reset
-----

rst_n is active low and synchronous to clk. It enters through one register,
so it acts one edge late. Its minimum length, what it does to each port and
what happens at the release edge are given in the interface specification
(Kawarau-MC interface, section Reset). The block has no asynchronous reset.
While scan_en is high, rst_n has no effect, because the reset enters every
flop through D. After a memory test, rst_n must come before functional
traffic.

Memory test
-----------

The memory test (Memory BIST) runs March C- on all 22 macros at 1.0 GHz in
mbist mode:

1. Hold scan_en and scan_mode low, run clk at 1.0 GHz, and reset the block.
2. Raise mbist_start (a level). The block takes the request at the first edge
   after the release edge where it is high, finishes the open frame, drains
   its output and then starts the test. in_ready stays low from the end of
   that frame, or from the request when no frame is open, until the next
   reset. mbist_start is ignored once a test has been
   requested.
3. Wait for mbist_done. Cycles are numbered as in the memory BIST
   specification, with the request high in cycle 0. On an idle block
   mbist_done is high from cycle 20,487. On a busy block it is high from cycle
   20,488 counted from the cycle in which the last output beat is taken, or
   from cycle 20,487 after the request, whichever is later. The test itself
   takes 10 x 2,048 + 5 = 20,485 cycles, against a limit of 30,000.
4. Read mbist_fail and mbist_fail_id. They hold until rst_n.
5. Reset the block before functional traffic. The macros hold test data.

mbist_fail is high if any read of any macro differed from its expected word.
mbist_fail_id gives the BIST index of the lowest-numbered failing macro, in
binary. When several macros fail, only the lowest index is given at the
ports. mbist_fail_id is 0 both when no macro failed and when macro 0 failed,
so it is read only with mbist_fail. Every macro's fail bit is held in its
controller until rst_n and is a scan flop (the map below gives its chain and
position), so a scan unload after mbist_done shows every failing macro. That
unload has not been simulated, and the polarity of each bit on the chain
follows from the inverting chains (see Scan).

The BIST map gives each macro its BIST index, its mbist_fail_id code, its
controller (at the median of the controller's registers), its place on the
die, and the chain positions of its fail bit and of its collar's error
register, which pulses for one cycle on each failing read.
``bist_map.csv`` adds the controllers' places and the macros' upper right
corners. scripts/bist_map.tcl takes the index from the RTL (each
controller's slice of the failure vector and the top's collar loops) and the
rest from the database. It stops on a macro without an index, an index that is
missing or repeated, and a fail bit or error register that is on no chain. It
was seen to fail on n1's chain order with the line of band macro 3's error
register removed ("BIST MAP FAIL 0 error registers of g_band[3].u_collar on
the chains").

.. generated from doc/bist_map.csv by scripts/doc_tables.tcl

Generated by scripts/bist_map.tcl from the final database of run n1 (build/flow_n1) and the RTL. Do not edit.

.. csv-table:: Macros by BIST index (lower left corner of each macro)
   :header: index, mbist_fail_id, controller, collar, master, orientation, x (um), y (um), fail bit (chain / position), error register (chain / position)

   0, 00000, u_mbist/u_band, g_band[0], fakeram7_256x256, MY, 101.080, 1.104, 3 / 581, 1 / 882
   1, 00001, u_mbist/u_band, g_band[1], fakeram7_256x256, MY, 187.580, 1.104, 3 / 583, 6 / 0
   2, 00010, u_mbist/u_band, g_band[2], fakeram7_256x256, MY, 274.080, 1.104, 3 / 584, 11 / 1309
   3, 00011, u_mbist/u_band, g_band[3], fakeram7_256x256, R0, 154.330, 1.104, 3 / 580, 3 / 26
   4, 00100, u_mbist/u_band, g_band[4], fakeram7_256x256, R0, 240.830, 1.104, 4 / 13, 6 / 828
   5, 00101, u_mbist/u_band, g_band[5], fakeram7_256x256, R0, 327.330, 1.104, 3 / 582, 5 / 1122
   6, 00110, u_mbist/u_band, g_band[6], fakeram7_256x256, MY, 101.080, 269.664, 3 / 886, 2 / 533
   7, 00111, u_mbist/u_band, g_band[7], fakeram7_256x256, MY, 187.580, 269.664, 3 / 887, 5 / 1666
   8, 01000, u_mbist/u_band, g_band[8], fakeram7_256x256, MY, 274.080, 269.664, 3 / 889, 8 / 1630
   9, 01001, u_mbist/u_band, g_band[9], fakeram7_256x256, R0, 154.330, 269.664, 3 / 888, 2 / 1370
   10, 01010, u_mbist/u_band, g_band[10], fakeram7_256x256, R0, 240.830, 269.664, 3 / 890, 6 / 1053
   11, 01011, u_mbist/u_band, g_band[11], fakeram7_256x256, R0, 327.330, 269.664, 3 / 891, 6 / 1045
   12, 01100, u_mbist/u_level, g_level[0], fakeram7_2048x39, MY, 1.080, 94.128, 3 / 1180, 0 / 1413
   13, 01101, u_mbist/u_level, g_level[1], fakeram7_2048x39, R0, 28.410, 94.128, 3 / 1182, 3 / 728
   14, 01110, u_mbist/u_level, g_level[2], fakeram7_2048x39, MY, 48.740, 94.128, 2 / 1008, 0 / 1569
   15, 01111, u_mbist/u_level, g_level[3], fakeram7_2048x39, R0, 76.070, 94.128, 3 / 1181, 3 / 1175
   16, 10000, u_mbist/u_gridflow, g_gridflow[0], fakeram_256x128, MY, 362.580, 269.664, 12 / 1163, 12 / 1242
   17, 10001, u_mbist/u_gridflow, g_gridflow[1], fakeram_256x128, R0, 386.900, 269.664, 12 / 1162, 12 / 1255
   18, 10010, u_mbist/u_gridflow, g_gridflow[2], fakeram_256x128, MY, 403.620, 269.664, 12 / 1164, 14 / 213
   19, 10011, u_mbist/u_wtap, g_wtap[0], fakeram7_256x256, MY, 319.736, 135.408, 13 / 278, 13 / 261
   20, 10100, u_mbist/u_wtap, g_wtap[1], fakeram7_256x256, R0, 372.986, 135.408, 13 / 279, 13 / 553
   21, 10101, u_mbist/u_wtap, g_wtap[2], fakeram7_256x256, MY, 406.236, 135.408, 13 / 282, 13 / 919

.. end of generated table

Scan
----

Chain k runs from scan_in[k] to scan_out[k]. To shift, hold scan_mode and
scan_en at 1 and run clk at up to 100 MHz. scan_en opens every clock gate and
selects SI on every flop. No logic reads scan_mode, which is held at 1 in test
all the same, since the shift constraints assume it. The project has no
capture patterns. A capture cycle with scan_en low is timed by the func mode
at 1.0 GHz.

Every flop is an SDFH with only a QN output, so every stage inverts. A bit
that enters a chain of length L leaves it after L shift clocks, inverted when
L is odd. An inverter on a link would count as one more inversion, and the
table gives the result for each chain. Position 0 is the flop next to
scan_in. Before the first shift clock, scan_out shows the inverse of the
last flop. A bit at position p leaves after L - 1 - p clocks, and how it
relates to the register's value in the RTL also depends on how synthesis
mapped that register onto a QN-only flop, which the netlist shows.

``make bist-map`` traces every chain through the database from scan_out back
to scan_in, through buffers and inverters, and writes ``scan_chains.csv`` and
the order of every flop, with its place, to ``scan_chain_order.csv``
(27,296 flops on n1, not committed). It stops where a chain does not reach its
scan_in, a flop is on two chains, or a scan flop is on none. It was seen to
fail on n1's placement before the stitch ("chain 0 does not start at
scan_in[0]", where the RTL's tie still drives scan_out[0]). On n1 the order
is the one the flow recorded in its report.

.. generated from doc/scan_chains.csv by scripts/doc_tables.tcl

Generated by scripts/scan_chains.tcl from the final database of run n1 (build/flow_n1). Do not edit.

.. csv-table:: Scan chains (chain k runs from scan_in[k] to scan_out[k])
   :header: chain, length, scan_out inverted, first flop (at scan_in), last flop (at scan_out)

   0, 1706, no, ``u_pyramid/g_group[1].pack_q[1]$_DFFE_PP_``, ``u_flow/g_engine[0].u_engine/g_level.u_level/g_flow[0].g_ring[1].g_lane[5].lane_q[1]$_DFF_P_``
   1, 1706, no, ``u_aligner/beat_data_q[32]$_DFF_P_``, ``u_warp/u_warper/g_stream[1].u_stream/g_entry[1].data_entry_q[50]$_DFF_P_``
   2, 1706, no, ``u_warp/u_warper/g_stream[1].u_stream/g_entry[1].data_entry_q[24]$_DFF_P_``, ``u_aligner/aln_wr_data[279]$_DFF_P_``
   3, 1706, no, ``u_mbist/fail$_SDFF_PN0_``, ``g_band[0].u_collar/we_q$_DFF_P_``
   4, 1706, no, ``u_warp/u_warper/g_stream[1].u_stream/g_entry[0].data_entry_q[219]$_DFF_P_``, ``u_warp/u_warper/h_lower_right_q[1]$_DFF_P_``
   5, 1706, no, ``u_warp/u_warper/h_lower_left_q[1]$_DFF_P_``, ``u_warp/u_warper/g_stream[0].u_stream/flight_source_q[1]$_DFF_P_``
   6, 1706, no, ``g_band[1].u_collar/bist_error$_SDFF_PN0_``, ``u_warp/u_warper/g_stream[1].u_stream/g_entry[1].data_entry_q[3]$_DFF_P_``
   7, 1706, no, ``u_warp/u_warper/g_stream[1].u_stream/g_entry[0].data_entry_q[99]$_DFF_P_``, ``u_pyramid/g_group[0].source_q[113]$_DFF_P_``
   8, 1706, no, ``u_pyramid/g_group[1].source_q[108]$_DFF_P_``, ``u_pyramid/g_group[1].source_q[97]$_DFF_P_``
   9, 1706, no, ``u_pyramid/g_group[1].source_q[71]$_DFF_P_``, ``u_flow/g_engine[0].u_engine/u_reference/u_hessian/a_q[28]$_DFF_P_``
   10, 1706, no, ``u_pyramid/g_group[1].source_q[196]$_DFF_P_``, ``u_pyramid/g_group[1].source_q[70]$_DFF_P_``
   11, 1706, no, ``u_pyramid/g_group[1].source_q[146]$_DFF_P_``, ``u_warp/u_warper/g_stream[6].u_stream/g_entry[1].data_entry_q[30]$_DFF_P_``
   12, 1706, no, ``u_warp/u_warper/g_stream[6].u_stream/g_entry[0].data_entry_q[30]$_DFF_P_``, ``u_warp/u_warper/t_reference_q[4]$_DFF_P_``
   13, 1706, no, ``u_warp/u_warper/g_stream[6].u_stream/g_entry[0].data_entry_q[40]$_DFF_P_``, ``u_warp/u_demod/u_cordic/g_step[5].x_q[10]$_DFF_P_``
   14, 1706, no, ``u_warp/u_demod/u_cordic/g_step[5].g_y.y_q[11]$_DFF_P_``, ``u_warp/u_demod/u_cordic/g_step[10].x_q[1]$_DFF_P_``
   15, 1706, no, ``u_warp/u_demod/u_cordic/g_step[11].g_y.y_q[6]$_DFF_P_``, ``u_warp/u_demod/u_cordic/out_amplitude[10]$_DFF_P_``

.. end of generated table

How the chains are built
~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by flow/scan_stitch.tcl right after global placement
(flow/gp_post.tcl), where every flop has its placed location. The flops are cut into 16
full-height columns of equal count, one a chain, so that both ends of every
chain lie near the south edge. Chain lengths differ by at most one flop. Each
column is walked in upright stripes of equal count, up one stripe and down
the next, and stretches of up to 40 stages are reversed where that shortens
the walk. The scan pins of chain k stand below the k-th column from the west,
and the stitch puts a buffer on every scan port next to its pin. n1 was
stitched before that change, with all scan pins west of the southern band row.
Every chain is traced again from scan_in to scan_out, and the hook stops if a
scan flop is on no chain or on two, if a length differs from the plan, or if
the lengths differ by more than 5%.

Once the clock tree is built, flow/scan_reorder.tcl puts each chain in a new
order inside. A chain keeps its flops, its first and its last flop. The flops
of one leaf net of the tree are made consecutive, and the leaves follow a
depth-first walk of the tree, so that consecutive flops share as much of the
clock path as the chain allows and a link rarely goes from an early leaf to a
later one. On q2 the links from an earlier to a later leaf fell from 3,340 to
279, and 1,462 hold buffers feed scan inputs alone (runs/closure_q2.rst). The
order of a chain is therefore not its order along the column.

The stitch's checks were seen to fail once each. A scratch copy of the hook
that drops the last flop of chain 0 stopped with FLW-0920 ("1 of 25429 flops
are on no chain"), and the hook run on a database that was already stitched
stopped with FLW-0913, since scan_out[0] was driven by a flop and not by the
RTL's tie. The reorder, run on the clock-tree database of that layout with the
SI of one flop of chain 3 disconnected, stopped with FLW-0932 ("chain 3 does
not start at scan_in[3]").

In shift mode OpenSTA reports 30,733 unconstrained endpoints on the stitched
global placement, 29,379 of them pins of flops behind clock gates: with SE
held at 1 an ICG passes no clock edge in OpenSTA. The others were not traced
one by one. Sign-off times the registers behind clock gates itself.

Shift simulation
~~~~~~~~~~~~~~~~

make scan-shift writes a netlist from a stitched database (SCAN_ODB, the final
one by default) and simulates it in Verilator with the platform's cell models
and the project's SRAM models (scripts/scan_shift.sh). The testbench,
tests/scan/kmc_scan_shift_tb.sv, holds scan_mode and scan_en at 1 and every
functional input low, and shifts a pattern into all 16 chains at once for
twice the longest chain and 64 cycles more: 0011 twice, then random bits.
From cycle L on, it compares scan_out[k] of a chain of length L with the bit
that went in L cycles before, inverted when L is odd, and fails on any
mismatch. Chain lengths come from the chain order file, so a stitch that
differs from its own record fails too.

Two details of the simulation must be kept. The platform's models have no
delays, and behind a clock buffer a flop then took the value that its
neighbour had just clocked in, so the script gives the scan flops' QN 50 ps
in a copy of the models. The L and SL cells are simulated with the R model of
the same cell, which is the only flavour that the platform ships.

.. list-table::
   :header-rows: 1

   * - netlist
     - input
     - result
   * - global placement, stitched
     - as written by the stitch
     - pass, 16 chains, 3,244 shift cycles, no mismatch
   * - global placement, stitched
     - chain order with one line of chain 7 removed
     - fails as it should: chain 7 (taken as 1,588) has 823 mismatches in
       1,656 bits, the others pass
   * - global placement, stitched
     - SI of chain 11, position 700 tied low in the netlist
       (scan_shift.sh --cut 11:700)
     - fails as it should: chain 11 has 846 mismatches in 1,655 bits, the
       others pass
   * - detailed placement, stitched
     - as written by the stitch
     - pass, 16 chains, 3,244 shift cycles, no mismatch
   * - n1, global route
     - as written by the reorder
     - pass, 16 chains, 3,476 shift cycles, no mismatch

No netlist of a detailed route has been simulated yet.
