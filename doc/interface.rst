Kawarau-MC interface
====================

Kawarau-MC takes one pixel position of four subframes per input beat and gives
one corrected, demodulated pixel per output beat. Both sides are valid/ready
streams on clk. A transfer happens at a rising edge of clk where valid and
ready are both high. Everything here is what can be seen at the ports, and is
enough to verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - clk
     - in
     - 1
     - north
     - clock, 1.0 GHz in func and mbist, 100 MHz in shift
   * - rst_n
     - in
     - 1
     - north
     - synchronous reset, active low
   * - in_valid
     - in
     - 1
     - west
     - input beat valid
   * - in_ready
     - out
     - 1
     - west
     - input beat accepted at this edge if in_valid is high
   * - in_data
     - in
     - 96
     - west
     - pixel: subframe s in bits 24s+23..24s as {B, A}, A in the low 12
       bits; or a configuration packet
   * - in_config
     - in
     - 1
     - west
     - the beat is a configuration packet
   * - in_sof
     - in
     - 1
     - west
     - first pixel of a frame
   * - out_valid
     - out
     - 1
     - east
     - output beat valid
   * - out_ready
     - in
     - 1
     - east
     - output beat taken at this edge if out_valid is high
   * - out_data
     - out
     - 64
     - east
     - demodulated pixel (below)
   * - out_sof
     - out
     - 1
     - east
     - first pixel of a frame
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable, also the test enable of every clock gate
   * - scan_mode
     - in
     - 1
     - south
     - scan test mode
   * - scan_in
     - in
     - 16
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - south
     - scan chain outputs (low until the chains are stitched)
   * - mbist_start
     - in
     - 1
     - south
     - memory test request
   * - mbist_done
     - out
     - 1
     - south
     - memory test finished
   * - mbist_fail
     - out
     - 1
     - south
     - at least one macro failed
   * - mbist_fail_id
     - out
     - 5
     - south
     - BIST index of the lowest-numbered failing macro

Input beats
-----------

A beat with in_config low is a pixel. Taps are unsigned 12-bit values. A beat
with in_config high is a configuration packet:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - valid values
     - after rst_n
   * - 9..0
     - width W in pixels
     - 80 to 640, a multiple of 40
     - 640
   * - 18..10
     - height H in rows
     - 32 to 480, a multiple of 16
     - 480
   * - 26..19
     - motion_threshold in 1/16 pixel
     - any
     - 16
   * - 95..27
     - reserved
     - ignored
     -

A packet with an invalid width or height is ignored as a whole. A valid
packet takes effect at the start of the next frame, and of several packets
before that start the last valid one counts. in_sof has no meaning on a
configuration beat.

Frames
------

- A frame starts at an accepted pixel with in_sof high while no frame is open.
  After rst_n no frame is open.
- A frame is open for W x H pixels of the configuration in force at its start.
  in_sof on a pixel inside an open frame is ignored.
- Pixels accepted while no frame is open, without in_sof, are dropped.
- The output gives each frame as W x H beats in raster order with out_sof high
  on the first beat. Output beats do not depend on the timing of in_valid and
  out_ready, only on the accepted beats.

Output beat
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15..0
     - f1 phase, unsigned, 2^16 is one turn
   * - 30..16
     - f1 amplitude
   * - 31
     - f1 motion flag
   * - 47..32
     - f2 phase
   * - 62..48
     - f2 amplitude
   * - 63
     - f2 motion flag

Once out_valid is high, out_valid, out_data and out_sof hold until the beat is
taken. The block never withdraws a beat, except by rst_n. out_sof is low while
out_valid is low.

Reset
-----

rst_n is sampled at the rising edge of clk. The block registers it once, and
every unit takes the register, so a reset acts one edge late. An edge with
rst_n low is a reset edge, and the first edge with rst_n high after it is the
release edge. At the edge after every reset edge all control state is
cleared: frame and row counters, ring pointers, pending configuration (back
to the values above), pipeline valid bits, and the memory test's state and
results. One reset edge (rst_n low for one cycle) is the minimum. It is
enough, because the block has one clock and every unit is cleared from the
same reset register at the release edge. Memory contents are not cleared
and are never read before they are written in a frame.

No transfer takes place at a reset edge or at the release edge, whatever
valid and ready are. A beat offered at a reset edge is dropped, and a beat
that the block offered there is lost, which is the only way the block
withdraws a beat. After the release edge the block is outside a frame, so
input is dropped until a pixel with in_sof.

.. list-table::
   :header-rows: 1

   * - port
     - from the cycle after a reset edge
     - after the release edge
   * - in_ready
     - low
     - low in the first cycle, then high when the band ring allows. A beat
       offered in the first cycle is taken at the next edge with in_ready
       high.
   * - out_valid, out_sof
     - low
     - low until the first beat of a frame accepted after the release edge
   * - out_data
     - any value, since out_valid is low
     - any value while out_valid is low
   * - mbist_done, mbist_fail, mbist_fail_id
     - low
     - low until a memory test requested after the release edge finishes
   * - scan_out
     - low (tied off until the chains are stitched)
     - low
   * - in_valid, in_data, in_config, in_sof
     - ignored
     - ignored at the release edge
   * - out_ready
     - ignored
     - ignored while out_valid is low
   * - mbist_start
     - ignored
     - ignored at the release edge, a request from the next edge on
   * - scan_en, scan_mode
     - not affected by reset
     - not affected by reset

While in_ready is low every beat waits, configuration packets included.
Besides reset and the memory test, in_ready is low while the band ring is
full and while four frames are in flight. A frame is in flight from the edge
that accepts its first pixel until its last output beat is taken.

Memory test
-----------

mbist_start is a level. A request is taken at the first edge where
mbist_start is high, after the release edge and with no memory test
requested or run since reset. Once a request is taken:

1. if a frame is open, the block goes on accepting its pixels (and
   configuration packets) until the frame's last pixel has been accepted.
   A frame that opens at the edge where the request is taken counts as open;
2. in_ready is low from the cycle after that last pixel, or from the cycle
   after the request when no frame is open, until the next rst_n;
3. the block waits until every accepted frame has left through the output and
   no beat is pending;
4. the test runs on all 22 macros, with out_valid low;
5. mbist_done rises and, with mbist_fail and mbist_fail_id, holds until rst_n.
   mbist_fail and mbist_fail_id are low until mbist_done rises, and
   mbist_fail_id is zero while mbist_fail is low.

After a memory test the macros hold test data, so rst_n must precede
functional traffic. The test itself, its cycle count (10 x 2048 + 5 =
20,485 cycles), the BIST index of every macro and the collar behaviour are
given in the memory BIST specification (doc/mbist.rst).

Shared resources
----------------

Requests that meet on one macro in one cycle are served in this order. The
lower request waits. Because every ring is guarded by its own counters, the
order affects timing only, never the output. The bounds on waits are checked
by assertions in the RTL in every bench run, and the bound on grid-flow reads
by the warp cluster's unit bench.

.. list-table::
   :header-rows: 1

   * - resource
     - order, highest first
     - bound
   * - band macro
     - flow engines (by their fixed slot), aligner write, tap warper read
       (lowest stream first), pyramid builder read
     - the aligner waits at most 6 cycles; no two engines address one
       macro in a cycle
   * - level macro
     - engine 0 read, pyramid builder (level-1 write, level-1 read, level-2
       write)
     - none; the builder waits while engine 0 runs a level batch
   * - grid-flow macro
     - grid-flow staging write, engine 0 start-flow read for a level row,
       start-flow read for a level-0 batch, warper read
     - the warper waits at most 4 cycles, and reads each word at most once
       for an output row
   * - warped-tap macros
     - warper write, demodulator read
     - the demodulator waits at most 2 cycles
