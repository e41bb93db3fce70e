Kawarau-MC integration notes
============================

Kawarau-MC is one flat ASAP7 block with one clock and one synchronous reset.
These notes list what chip integration needs beyond the interface
specification (doc/interface.rst).

Block views
-----------

The block will be handed over as GDS, LEF, Liberty for the slow and fast
corners (each written in a session of its own), the routed netlist, SPEF and
the three mode SDCs. None of these exist yet: the flow reaches placement
only, and `make signoff` does not run. The pin order is committed now in
flow/kawarau_mc.pins, and pins stand on these edges:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - in_valid, in_ready, in_data, in_config, in_sof
   * - east
     - out_valid, out_ready, out_data, out_sof
   * - north
     - clk, rst_n
   * - south
     - scan_en, scan_mode, scan_in, scan_out, mbist_start, mbist_done,
       mbist_fail, mbist_fail_id

Routing uses M2 to M7 inside the block. M8 and M9 carry the power mesh, so
the chip's own signals must not cross the block below M8 except where the
chip's floorplan allows it on M8 and above. The 25 x 25 um keep-out for the
thermal and process monitor sits 40% across and 60% up from the block's
south-west corner and has no cells, and no signal routing below M5.

Timing budgets
--------------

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
     - 400 ps (mbist_ ports 500 ps)
     - 500 ps
     - scan_en = 0, scan_mode = 0
   * - shift
     - 100 MHz
     - 5 ns
     - 5 ns
     - scan_en = 1, scan_mode = 1

Port budgets count from the mean clock arrival at the block's registers.
Inputs are driven as by BUFx2_ASAP7_75t_R and outputs load 10 fF.

Test
----

- The memory test is started by mbist_start and gives mbist_done, mbist_fail
  and mbist_fail_id (doc/mbist.rst). It takes 20,485 cycles after the
  block has drained. The BIST index of every macro is given there.
- Every flop becomes a scan flop in the flow, with its enable on scan_en.
  The 16 chains are not stitched yet, so scan_out is low and scan_in is
  unused. The chain order will be recorded in the BIST map with the chains.
- Clock gates are ICG cells whose test enable is scan_en.
