First synthesis and the engine count
====================================

The first synthesis of the whole RTL ran through the flow's own synthesis
step (ORFS, asap7, CORNER = WC, LVT RVT SLVT, SYNTH_ARGS = -noabc, empty
adder map) at commit e2ef882 plus the flow cluster of a05f70b, with
ENGINES = 2. A second, hierarchical synthesis of the same RTL
(make cells-by-unit) counted cells under each instance.

.. list-table:: Cells by unit, hierarchical synthesis, ENGINES = 2
   :header-rows: 1

   * - unit
     - cells
     - plan estimate
   * - flow cluster (two engines, schedule, staging, start flows)
     - 255,437
     - 20,000 to 40,000
   * - one engine: three read streams
     - 26,265
     -
   * - one engine: iteration datapath
     - 24,729
     -
   * - one engine: reference window and Hessian
     - 26,708
     -
   * - one engine: solve
     - 14,905
     -
   * - one engine: point buffers
     - 9,204
     -
   * - warp cluster (warper, warped-tap buffer, demodulator, output)
     - 45,855
     - 10,000
   * - pyramid builder
     - 12,976
     - 8,000 with aligner and control
   * - aligner, band arbiter, control
     - 11,064
     -
   * - 22 collars and four MBIST controllers
     - 11,360
     - 8,000
   * - total (every module kept)
     - 337,145
     - 50,000

The flat synthesis gave 292,654 cells (36,400 um2 of standard cells) at
ENGINES = 2 and 174,091 cells (22,238 um2) at ENGINES = 1. The count
nearest 50,000 is that of one engine, so ENGINES is now 1.

The throughput bench agrees. The workload run gave 4,022 cycles per 1,000
pixels at two engines (8,044 engine cycles, over the goal of 6,000) and
5,951 at one engine (within the goal). Every other run passed at both
counts.

Cause and what follows
----------------------

- The plan's estimate of 10,000 to 20,000 cells an engine left out how wide
  the datapaths are: 13-bit samples, 10 x 14-bit products, a 30 x 14-bit
  solve product and 240-bit capture registers with a 10:1 alignment on each
  of three streams. Each engine is about six times the estimate.
- The warper's six two-word streams and the s1 stream are about 11,000 cells
  of the warp cluster.
- With -noabc the flow maps logic without ABC, which leaves more cells than
  an ABC map (the warp cluster was 31,000 cells in an ABC map of its own).
- The block stays over the 50,000-cell target and over the locked planned
  size (100,000 cells, 150,000 at the size bar). This is listed as open.
  Reducing it means sharing the reference and Hessian unit and the solve
  multipliers over more cycles, which is work for the next issue.

Not run: synthesis with ABC in the flow, and ENGINES = 2 through placement
of the final RTL.
