Own checks
==========

Sign-off does not measure five of the block's targets: setup slack at the
macro pins, the SLVT share, the keep-out on the routed layout, a four-state
simulation after reset, and the clock-path slew limit of the flow SDC at every
pin of the tree, corner and mode. We cover them with short scripts of our
own. Each one fails when it cannot run (a missing tool, file or report
section, a crash) and ends with a PASSED or FAILED line.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - make target
     - reads
   * - 30 ps setup slack into and out of every macro, slow corner, func mode
     - scripts/check_macro_slack.tcl
     - macro-slack
     - KMC_ODB, KMC_SPEF, constraints/kawarau_mc_func.sdc
   * - SLVT at most 28% of standard cells
     - scripts/check_slvt.tcl
     - slvt-share
     - KMC_ODB
   * - keep-out and halo free of cells, no signal below M5 over the keep-out,
       utilization
     - scripts/check_floorplan.tcl with KMC_LAYOUT=final
     - layout-check
     - KMC_ODB
   * - no control output unknown after reset, from an all-X start
     - tests/xsim/run_xsim.sh
     - xsim
     - RTL, sim/ models
   * - clock-pin slew at most 60 ps at every pin of the tree, SS, TT and FF,
       in func, shift and mbist
     - scripts/check_clock_slew.tcl
     - clock-slew
     - KMC_ODB, KMC_SPEF, the mode SDCs, the limit in the flow SDC

``make own-checks`` runs all five and fails if any fails. KMC_ODB defaults to
the final database (6_final.odb). The targets are defined in scripts/checks.mk,
which the top Makefile includes (until then, ``make -f scripts/checks.mk``).
The macro-slack check loads the platform's libraries through the ORFS
``run`` target, in build/checks, at CHECK_THREADS (3) threads. The four-state
run takes XSIM_RTL (another RTL folder), XSIM_CASE and XSIM_PLUSARGS
(+idle, +traffic, +tail in cycles).

How each check works
--------------------

- **Macro slack.** The func SDC is read on the database. Parasitics come
  from KMC_SPEF when it is given, else from the routed wires by OpenRCX, else
  from placement, and the output says which. When the database holds a clock
  tree (``clkbuf_`` instances), clock_tree_built is set before the SDC is read,
  so clocks are propagated and the port budgets count from the mean arrival.
  For each of the 22 fakeram instances the worst setup path ending at any of
  its inputs, and the worst one starting at its clock pin, are taken at the
  slow corner. A path under 30 ps fails, and so does a macro with no timed
  path in or out, or a database that does not hold 22 macros.
- **SLVT share.** Every instance that is not a macro, tap, filler or decap
  cell is counted by the threshold suffix of its master (_R, _L, _SL). A
  master without one of these suffixes fails the check.
- **Layout.** The floorplan check already held the placed database to the
  keep-out (cells, rows, blockages, supply wires). It now also reads every
  routed signal wire path by path and fails any wire or via on M1 to M4 that
  touches the keep-out, and any signal wire outside M2 to M7. With
  KMC_LAYOUT=final, a database without routed signal nets fails. It reports
  the starting and placed utilization.
- **Four-state simulation.** Icarus 13 cannot elaborate the RTL as written
  (packed array parameters, per-element assignment of arrays from generate
  loops). The RTL is therefore elaborated by read_slang and written back as
  flat Verilog, without optimization, and simulated in Icarus with the sim/
  macro models and the kit's clock gate model. Every register and memory
  starts at X, and all inputs stay X for four cycles. rst_n is then low for
  one cycle (the minimum), with in_valid, scan_en, scan_mode and mbist_start
  low. The data inputs (in_data, in_config, in_sof, scan_in) stay X whenever
  in_valid is low. After 64 idle cycles, the smallest case is offered for
  12,000 cycles, with in_valid high three cycles in four and out_ready
  toggled by an LFSR. The seven control outputs are sampled in every cycle
  from the first one after the reset edge. Because a stalled block keeps
  out_valid low and known, the run also needs at least one output beat.

Note that the elaborated form turns every condition into a multiplexer. An
unknown select gives X where the RTL's ``if`` would take the else branch, so
this run is more pessimistic than an RTL simulator, never less.

Results on the placed database
------------------------------

There is no routed database yet. We ran ``make -f scripts/checks.mk
own-checks`` with KMC_ODB set to 3_place.odb of the current RTL (c8d4af6,
ENGINES = 1, after resizing and detailed placement). It took 2 minutes 38
seconds.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - macro-slack
     - FAILED, 18 macros under 30 ps
     - worst in -359.7 ps (band, ce_in), worst out -102.6 ps (warped taps),
       and the four level macros pass (at least 80.7 ps in, 214.2 ps out)
   * - slvt-share
     - PASSED
     - 11,309 of 191,693 cells SLVT (5.90%), 29.95% LVT, 64.15% RVT
   * - layout-check
     - FAILED, no routing (as it must on a placed database)
     - starting utilization 51.96%, placed 54.60%
   * - xsim
     - FAILED, 6 passed and 2 failed
     - out_sof unknown from the first cycle after reset, and no output beat

The macro-slack figures rest on placement parasitics, ideal clocks and the
typical-only fakeram views with a 10% derate, so they are estimates. Its
lines read:

.. code-block:: none

   parasitics estimated from placement, no SPEF given and no routing in the database
   clocks ideal, no clock tree in the database
   g_band[6].u_collar.g_sram.u_sram.u_macro             -359.7      261.8
   g_gridflow[2].u_collar.g_sram.u_sram.u_macro         -173.7      364.3
   g_level[1].u_collar.g_sram.u_sram.u_macro              80.7      214.2
   g_wtap[1].u_collar.g_sram.u_sram.u_macro              340.2     -102.6
   worst path in: -359.7 ps from u_pyramid.l1_row_q[0]$_SDFFE_PN0N_/QN to g_band[6].u_collar.g_sram.u_sram.u_macro/ce_in
   worst path out: -102.6 ps from g_wtap[1].u_collar.g_sram.u_sram.u_macro/rd_out[21] to u_warp.u_demod.capture_q_q[24]$_DFF_P_/D

Every band macro fails on ce_in from the pyramid builder's level-1 row
register, every grid-flow macro on addr_in from the schedule's
start_p_first, and every warped-tap macro on its read into the
demodulator's capture register.

The four-state run
------------------

out_sof is X while out_valid is low. The output stage loads head_sof_q
from beat_sof whenever its head is empty, and beat_sof comes from pipeline
registers without a reset. A copy of the RTL in which out_sof is ANDed with
head_valid_q passes that item.

The run also stalls. The aligner takes 961 beats (the configuration packet
and twelve rows) and then holds in_ready low, and no beat comes out. The
first control register to turn X is write_valid_q of the grid-flow staging
(kmc_gridflow_stage), in the first cycle after reset. Its ``full`` compares
the reset valid mask against a value built from word_q and the frame size
table, neither of which has a reset. In hardware a random word_q can make
``full`` true with an empty mask, and a word of zeros would be written. Two
cycles later all_issued of the flow reference unit turns X (from its
descriptor plan_q), and after that the engine's band group select. With
``full`` also gated by a non-zero mask, the run still stalls at 961 beats,
so the remaining cause is open.

Under Verilator with random two-state starts (x-initial unique, seeds 1
and 3) the same stimulus delivers 1,408 output beats and every item passes.
Seeds 2 and 4 stop before reset on the grid-flow arbiter's wait assertion,
which is live while rst_n is undriven. The stall therefore comes from X
that any 0 or 1 would resolve. Whether the RTL simulator's X semantics would
also stall cannot be told here, because no four-state simulator on this
machine reads the RTL directly.

Results on the global route of r3
---------------------------------

No routed database exists yet. The macro-slack and SLVT checks were run on
5_1_grt.odb of r3 (runs/route_r.rst, RTL of ac83871), with the built clock
tree propagated and parasitics estimated from placement. The layout check
was run there without KMC_LAYOUT=final, so it judged the keep-out and traced
the chains but could not look at routed wires.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - macro-slack
     - FAILED, 2 macros under 30 ps
     - band 0 in 8.6 ps and band 3 in 28.7 ps, both from the warper's
       g_stream[6] req_source[1] to addr_in and ce_in; every other macro at
       least 52.7 ps in and 175.7 ps out
   * - slvt-share
     - PASSED
     - 29,948 of 212,219 cells SLVT (14.11%), 25.98% LVT, 59.90% RVT
   * - layout-check (placed form)
     - PASSED
     - placed utilization 55.20%, 16 chains of 1,697 and 1,698 traced from
       scan_out to scan_in after the reorder and hold repair

The scan shift simulation (make scan-shift, SCAN_ODB the same database and
SCAN_CHAINS the order that the reorder wrote) passed: "SCAN SHIFT PASS: 16
chains, 3460 shift cycles", through the reordered chains and the hold
buffers. Verilator took about 40 minutes to build the netlist model at two
threads and 331 s to simulate it.

The BIST map (scripts/bist_map.tcl) first failed on that netlist with "0
macros under g_band[0].u_collar. in the netlist", because module-by-module
synthesis names the kept modules with '/' where the map looked for '.'. The
map now compares names with '/' read as '.', and gives all 22 macros on the
16 chains (build/scan/bist_map, macros.csv and chains.csv).

The two band macros fail because they are now clocked 46 and 52 ps ahead of
the registers (the designed early arrival plus the local spread), which the
warper's request path into them does not cover.

Results on n1
-------------

n1 is the frozen RTL (443f160) after its first pass through detailed
routing (runs/route_r.rst). The macro-slack, SLVT and layout checks read
its final database (6_final.odb, with 6_final.spef for the macro slack); the scan shift simulation and the BIST map read the
netlist of its global-route database, whose logic the later stages do not
change (they add only filler cells).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - macro-slack (6_final.spef)
     - FAILED, 3 macros under 30 ps
     - band 5 in 5.8 ps, band 2 in 18.0 ps and band 0 in 19.4 ps, all from
       the warper's g_stream[1] request registers to ce_in and addr_in;
       every other macro at least 41.9 ps in and 66.0 ps out
   * - slvt-share
     - PASSED
     - 31,746 of 209,394 cells SLVT (15.16%), 26.26% LVT, 58.58% RVT
   * - layout-check (final form)
     - PASSED
     - placed utilization 55.13%, 211,838 routed signal nets, 16 chains of
       1,706 traced
   * - xsim
     - PASSED
     - 8 items, traffic flows
   * - scan shift
     - PASSED
     - 16 chains of 1,706 flops, 3,476 shift cycles, no mismatch
   * - BIST map
     - written
     - 22 macros on 16 chains

The scan model was built with one thread while the detailed router ran, and
the two together ran out of memory; the kernel ended the router, not the
build (runs/route_r.rst). Reading 6_final.spef, OpenSTA did not find 28 pins
of seven cloned clock gates (STA-1648, for example
clone_1_u_warp/u_warper/u_h_gate/u_icg:ENA), so those nets keep no
parasitics in the macro-slack figures. The name mismatch has not been traced.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - printed
   * - macro-slack
     - the placed database (real violations)
     - ``MACRO SLACK CHECK FAILED: 18``
   * - macro-slack
     - the func SDC with a false path through every pin of g_level[0]
     - ``FAIL g_level[0].u_collar.g_sram.u_sram.u_macro has no timed path
       in``, the same for out
   * - macro-slack
     - the copy with the M5 wire and the VIA45 (two routed nets), so that
       OpenRCX is used
     - ``FAIL 196175 connected signal nets have no routing``
   * - slvt-share
     - a copy of the placed database with 50,000 RVT cells swapped for their
       SLVT twins
     - ``FAIL SLVT share 31.98% is over 28%``
   * - layout-check
     - a copy of the placed database with an M3 wire of in_valid drawn across
       the keep-out
     - ``FAIL in_valid crosses the keep-out on M3``
   * - layout-check
     - a copy with an M5 wire across the keep-out (passes) and an M5 wire of
       in_sof that ends in a VIA45 over it
     - ``FAIL in_sof crosses the keep-out on M4``, nothing on in_valid
   * - layout-check
     - the placed database with KMC_LAYOUT=final
     - ``FAIL the final layout has no routed signal net``
   * - xsim
     - a copy of the RTL without the reset of mbist_done in kmc_mbist
     - ``FAIL mbist_done unknown in 1 cycles, first in cycle 1 after reset``

Clock-pin slew
--------------

A clock-pin slew check is needed only if one of our SDCs limits the slew on
clock paths. None does: no file in constraints/ or flow/ contains
set_max_transition, with or without -clock_path. We built no check for it.
If a limit is added, the check must be added with it.

Coverage
--------

``signoff run signoff/kawarau_mc.toml --only coverage`` passed on the
current RTL in 80 s:

.. list-table::
   :header-rows: 1

   * - figure
     - covered
   * - lines
     - 2,131 of 2,131 (100%)
   * - branches
     - 824 of 830 (99.28%)

No module is below 90% by sign-off's count. The six branches not taken are
in kmc_flow_engine (line 91), kmc_flow_schedule (402), kmc_flow_solve (187)
and kmc_flow_start (50, 101, 112). From Verilator's own branch points in
the same run's data files, which count more points than sign-off does, the
lowest modules are kmc_flow_start (15 of 18, 83.3%), the three MBIST
controller variants (17 of 18, 94.4%) and kmc_warper (73 of 76, 96.1%).

Not checked
-----------

- No check has run on a routed or final database, because none exists. The
  macro-slack check has read placement parasitics, a SPEF written from them
  (same figures) and OpenRCX on the copy with two routed nets. Its
  propagated-clock branch ran once on a database with a clock tree, made by
  ORFS CTS on 3_place.odb at default settings without timing repair. That
  CTS run stopped in legalization (DPL-0036, seven clock buffers not
  placed), and its figures (worst in -523.3 ps, worst out -167.4 ps) say
  nothing about the block. The routed-wire walk of the layout check has run
  only on the synthetic copies above.
- The layout check allows signal wires on M2 to M7, as the flow is set. If
  the router leaves M1 pin-access wires, it will fail them although the
  requirements allow M1.
- The four-state run covers reset, idle and the start of one small frame,
  not the memory test or scan shifting.

Clock-pin slew on n1
--------------------

The flow SDC now limits the slew on clock paths to 60 ps
(``set_max_transition 60 -clock_path``), which replaces the earlier note
that no SDC does. scripts/check_clock_slew.tcl takes the limit from that
line of the flow SDC and reads the late slew, the worse of rise and fall, at
every pin of the tree: the clk port, the input and output of every buffer
and inverter, both clock pins of every gate, and the clock pin of every
register and SRAM. ``make clock-slew`` (part of ``make own-checks``) runs it
once per corner (SS, TT, FF), each in an OpenROAD session of its own at one
thread, with that corner's LVT, RVT and SLVT Liberty and the three fakeram
views. A session reads KMC_ODB, its SPEF (6_final.spef beside the database
unless KMC_SPEF is given) and the three mode SDCs, with one scene for each
mode. It fails when a pin is over the limit, when the SPEF is missing or
names a pin or net that the database does not hold, when a tree pin has no
slew or no parasitics, when no register clock pin is found, and when a
register or SRAM clock pin is not reached by the clock. Each corner writes
clock_slew_<corner>.txt under build/checks/reports with the figures by class
and the worst 20 pins with their drivers.

We ran it on n1's final database (6_final.odb) with its 6_final.spef. It
failed at every corner. The three modes gave identical figures, because
their case analysis holds only the scan and memory-test controls, which
change no clock pin's slew. Every mode had 45,863 tree pins
and 27,296 register clock pins.

.. list-table::
   :header-rows: 1

   * - corner
     - worst tree pin
     - tree pins over 60 ps
     - register clock pins (worst, over)
     - gate pins (worst, over)
     - SRAM clock pins (worst)
   * - SS
     - 157.5 ps
     - 275
     - 118.9 ps, 54
     - 135.1 ps, 3
     - 29.7 ps
   * - TT
     - 153.3 ps
     - 207
     - 110.5 ps, 42
     - 129.1 ps, 3
     - 21.8 ps
   * - FF
     - 156.5 ps
     - 169
     - 108.5 ps, 33
     - 128.0 ps, 3
     - 17.9 ps

The TT report reads:

.. code-block:: none

   buffer       15104      153.3    162  clkbuf_leaf_175_clk/A
   register     27296      110.5     42  u_warp/u_warper/u_blend_q[8]$_DFF_P_/CLK
   153.3  buffer  clkbuf_leaf_175_clk/A  BUFx12_ASAP7_75t_L  clkbuf_5_31_0_clk/Y (BUFx12_ASAP7_75t_L, fanout 19)
   FAIL func: 207 tree pins over 60 ps, worst 153.3 ps
   FAIL 146 SPEF warnings for names that the database does not hold, first: [WARNING STA-1650] ... net clonenet_1_u_warp/u_warper/h_clock not found.
   FAIL func: 14 tree pins on 7 nets have no parasitics from the SPEF, first clonenet_1_u_aligner/write_clock_split31, ...
   CLOCK SLEW CHECK FAILED at TT: 7

The first 17 of the worst 20 pins at TT are leaf buffer inputs on the one
net that clkbuf_5_31_0_clk drives, at 131.5 to 153.3 ps. The worst register
clock pin at TT (u_blend_q[8] of the warper, 110.5 ps, 42 pins over) is the
pin and figure that sign-off's clocks check reported on n1. The check also
fails on the parasitics. All 146 SPEF warnings name the seven cloned clock
gates (clone_1_*) or their output nets (clonenet_1_*), 118 for nets and 28
for the gates' pins. The 14 tree pins on those seven nets therefore have no
wire, and the gates' own clock inputs are missing from their parent nets, so
the slews there are optimistic.

The three corners took 16 minutes in all in one run and 20 minutes in a
second one while the machine swapped, with at most 2.8 GB resident.

Not checked:

- The check has not yet passed on any database.
- At the leaf buffer inputs FF reads higher than TT (156.5 against
  153.3 ps). We have not traced why.
- The 2,056 dummy loads of the tree (clkload cells) have no net on their
  outputs. Those outputs are counted and left out, and their inputs are
  measured.
- A tree pin whose net has parasitics but which is itself missing from the
  net's RC network is caught only by the SPEF warnings, not pin by pin.
- The mode SDCs are read without clock_tree_built, so their port delays keep
  the ideal clock edge. A slew does not depend on them.
