Memory BIST
===========

The 22 SRAMs are tested by four March C- controllers, one for each memory
group, and by a collar around every macro. The controllers start together, and
each runs the same test on all macros of its group in parallel, one access a
cycle. The collar hands its macro to the test while the test owns it, writes
the controller's solid background word, and compares every test read with the
expected solid word. Only one background bit, an address and three control
bits cross the floorplan to each group, and one error bit comes back from each
macro.

Test sequence
-------------

Every controller runs March C- with solid backgrounds over the N words of its
macros:

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations
     - cycles
   * - 0
     - up
     - w0
     - N
   * - 1
     - up
     - r0, w1
     - 2N
   * - 2
     - up
     - r1, w0
     - 2N
   * - 3
     - down
     - r0, w1
     - 2N
   * - 4
     - down
     - r1, w0
     - 2N
   * - 5
     - up
     - r0
     - N

Both operations of an element are made on one address in consecutive cycles
before the address moves. A 0 is the all-zeros word and a 1 the all-ones word.
The controller issues 10N accesses without a gap, so a group is busy for 10N
cycles. A passing test leaves every word of every macro at zero.

Start and result
----------------

``start`` is taken in the first cycle in which it is high after ``rst_n``. We
start the test only from an idle block, which the block's control ensures
before it raises ``start``. A ``start`` while the test runs, or after it has
finished, is ignored until the next ``rst_n``. ``start`` feeds the four
controllers and the result register directly, so it must come from a register.

If ``start`` is high in cycle 0, ``active`` is high from cycle 1. ``done``
rises, and ``active`` falls, in cycle 10N + 5, where N is the depth of the
deepest group. The level group sets N = 2048, so the test takes 20,485 cycles
against the limit of 30,000. The other groups finish in cycle 2,564 and wait.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``start``
     - in
     - 1
     - start of the test, from the block's control
   * - ``active``
     - out
     - 1
     - test running, from the cycle after ``start`` until ``done`` rises
   * - ``done``
     - out
     - 1
     - test finished, held until ``rst_n``
   * - ``fail``
     - out
     - 1
     - some macro failed, valid with ``done`` and held until ``rst_n``
   * - ``fail_id``
     - out
     - 5
     - BIST index of the lowest-numbered failing macro, 0 when ``fail`` is low

``fail`` and ``fail_id`` are low until ``done`` rises, and reach the block's
``mbist_fail`` and ``mbist_fail_id`` ports.

BIST index
----------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - instance
     - BIST index
     - controller
   * - band
     - fakeram7_256x256
     - ``g_band[i].u_collar.g_sram.u_sram.u_macro``, i = 3s + m
     - i (0 to 11)
     - ``u_band``
   * - level
     - fakeram7_2048x39
     - ``g_level[s].u_collar.g_sram.u_sram.u_macro``
     - 12 + s
     - ``u_level``
   * - grid flow
     - fakeram_256x128
     - ``g_gridflow[k].u_collar.g_sram.u_sram.u_macro``
     - 16 + k
     - ``u_gridflow``
   * - warped taps
     - fakeram7_256x256
     - ``g_wtap[j].u_collar.g_sram.u_sram.u_macro``
     - 19 + j
     - ``u_wtap``

The collar picks its wrapper by shape in a generate block named ``g_sram``,
which is part of every macro's instance path.

Test buses
----------

Each group has one bus from its controller to all of its collars. The signals
carry the group's name as a prefix (``band_``, ``level_``, ``gridflow_``,
``wtap_``) at ``kmc_mbist`` and go without it at the collar.

.. list-table::
   :header-rows: 1

   * - signal
     - dir at the collar
     - width
     - timing
   * - ``bist_select``
     - in
     - 1
     - register in the controller, high from cycle 1 until ``rst_n``
   * - ``bist_ce``
     - in
     - 1
     - register, high in each cycle that carries an access (cycles 1 to 10N)
   * - ``bist_we``
     - in
     - 1
     - register, high for a write
   * - ``bist_addr``
     - in
     - 8 (level: 11)
     - register
   * - ``bist_data``
     - in
     - 1
     - register, the background bit: write data of a write, expected data of a read
   * - ``bist_error``
     - out
     - 1 per macro
     - register in the collar, high for one cycle for each failing read

All outputs of a controller and the collar's ``bist_error`` are registers, and
every input of the bus is registered again in the collar beside its macro. A
bus wire therefore has a whole cycle, which covers 300 um between controller
and collar at 1.0 GHz. On the way back, ``bist_error`` passes one OR gate into
the controller's sticky fail bit, and a controller's ``done`` and fail bits
pass the four-input AND and the 22-input priority encoder into the result
registers.

An access that the bus carries in cycle t moves as follows:

.. list-table::
   :header-rows: 1

   * - cycle
     - where
   * - t
     - controller output registers
   * - t + 1
     - collar input registers, driving the macro pins through the collar mux
   * - t + 2
     - macro access done at the start of the cycle, read data on ``rd_out``
       and compared
   * - t + 3
     - ``bist_error``
   * - t + 4
     - controller fail bit

The last access is in cycle 10N, a controller's ``done`` rises in cycle
10N + 4 with its final fail bits, and the result registers follow one cycle
later.

Collar
------

``kmc_mbist_collar`` holds the wrapper (``u_sram``) of its macro. ``clk`` goes
to the macro without gating.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset
   * - ``test_enable``
     - in
     - 1
     - from ``scan_en``, opens the collar's clock gate
   * - ``func_ce``, ``func_we``
     - in
     - 1
     - functional enable and write
   * - ``func_addr``
     - in
     - ADDR_W
     - functional address
   * - ``func_wdata``
     - in
     - WIDTH
     - functional write data
   * - ``func_rdata``
     - out
     - WIDTH
     - the macro's ``rd_out``, not registered in the collar
   * - ``bist_*``
     - 
     - 
     - test bus, as above

- The select register takes ``bist_select``, and while it is high the macro
  pins come from the collar's test registers. Otherwise they come from the
  functional side. The functional path is the one mux level and nothing else.
- The write data of a test write is ``bist_data`` repeated over the word.
- A test read is a cycle with ``bist_ce`` high and ``bist_we`` low. Its
  expected bit is that cycle's ``bist_data``, delayed with the read. The whole
  ``rd_out`` word is compared with the expected bit repeated, reduced to one
  bit and registered as ``bist_error``.
- The test registers (enable, write, address, data, compare and error) sit
  behind a clock gate that opens on the incoming ``bist_select``, during
  ``rst_n`` and with ``test_enable``. In functional mode only the select
  register is clocked. The controllers gate theirs in the same way, open from
  ``start`` until their last read has reached the fail bits.

The functional side during the test
-----------------------------------

- A functional access in the cycle of ``start`` or the one after still
  reaches its macro. From cycle 2 until ``rst_n``, every macro belongs to the
  test. Functional ``func_ce``, ``func_we``, ``func_addr`` and ``func_wdata``
  are ignored, whatever their value, and no functional access reaches a
  macro.
- ``func_rdata`` shows the test's read data while the test runs and holds its
  last read afterwards. It carries no functional meaning in that time.
- The macros stay with the test after ``done`` so that the results and the
  memories are not disturbed. Functional traffic needs ``rst_n`` first, and
  then finds test data in every memory.

Reset
-----

``rst_n`` is synchronous, and one cycle low clears every test register, the
select registers of all collars and the result. A test in progress is
abandoned, and its last write may still reach a macro at the reset edge. In
the first cycle after ``rst_n`` the functional side owns every macro, and a
new ``start`` runs a fresh test.

Simulation models
-----------------

The macros are simulated by the project's own models (``sim/``) with the
macro's module name and pins. They write the new word in place, return the
old word on ``rd_out`` during a write, and hold ``rd_out`` while ``ce_in`` is
low. The models are named as ``[[macro]]`` models in the sign-off
configuration and never among the RTL files, because their plusargs are
system tasks. The same models serve the unit testbench and gate-level runs.

.. list-table::
   :header-rows: 1

   * - plusarg
     - effect
   * - ``+sram_fault=PATTERN``
     - every model whose instance path contains PATTERN gets one stuck bit
       (``g_level[2].`` picks one macro, ``g_wtap`` the whole group)
   * - ``+sram_fault_addr=N``
     - word of the stuck bit, default 0
   * - ``+sram_fault_bit=N``
     - bit of the stuck bit, default 0
   * - ``+sram_fault_value=V``
     - stuck value 0 or 1, default 1
   * - ``+sram_or_write``
     - every model ORs the write data into the stored word, as the
       platform's fakeram models do, so that March C- fails on every macro

A stuck bit is forced on every read of its word, so the first read of that
word that expects the other value finds it.

Verification
------------

``tests/unit/mbist/run.sh`` builds ``tests/unit/mbist/kmc_mbist_tb.sv`` (``kmc_mbist``
with 22 collars, named as in the top) into ``build/unit_mbist/`` and runs it
once clean and seven times with planted faults. Extra arguments are added to
every run. Each run checks:

- the functional path of every collar (two random words and a zero written
  over ones, read back, read data held while idle) before the test and after
  the final reset, in the runs without a planted fault,
- a test cut short by a one-cycle reset, which must leave no result and no
  bus activity,
- a full test under random functional traffic, with ``active`` high
  throughout, ``done`` in exactly 10N + 5 cycles and at most 30,000,
- ``fail`` and ``fail_id`` against the planted fault,
- results held across a second ``start``, which must not run the test again
  (200 cycles), and cleared by a one-cycle ``rst_n``.

.. list-table::
   :header-rows: 1

   * - run
     - planted fault
     - expected ``fail_id``
   * - clean
     - none
     - (``fail`` low)
   * - level2_stuck1
     - level macro 2, word 0, bit 0 stuck at 1
     - 14
   * - band11_stuck0_top
     - band macro 11, word 255, bit 255 stuck at 0
     - 11
   * - band0_stuck0
     - band macro 0, word 17, bit 3 stuck at 0
     - 0
   * - gridflow2_stuck1
     - grid-flow macro 2, word 128, bit 127 stuck at 1
     - 18
   * - level0_stuck0_top
     - level macro 0, word 2047, bit 38 stuck at 0
     - 12
   * - wtap_all
     - all three warped-tap macros, word 100, bit 200 stuck at 1
     - 19
   * - every_macro
     - all 22 macros, word 0, bit 0 stuck at 1
     - 0

Every run passes and measures 20,485 cycles. With ``+sram_or_write`` added,
six of the eight runs fail, as they should: the clean run reports the zero
written over ones and ``fail`` with ``fail_id`` 0, and the single-fault runs
report ``fail_id`` 0 in place of their own macro.
