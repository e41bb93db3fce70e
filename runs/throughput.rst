Rate at one and two engines
===========================

The testbench's rate tests (test=narrow, rate and wide, smooth flow, frames
back to back with in_valid and out_ready high) were run on the RTL of 8edf713
at ENGINES 1 and 2 (make engines, and the sign-off bench for narrow at one
engine). Narrow frames missed 6,000 cycles per 1,000 pixels at one engine, and
every width missed 3,000 at two.

Cause
-----

We traced the aligner's row ends, the warper's row ends, every level-0 batch
and every level row in an instrumented copy of the RTL (outside the
repository) on test=workload at two engines. Three things showed:

- The warper held its oldest source row whole until it started its next row,
  and the engines their first source row until their grid row ended. The
  aligner could therefore write the row that grid row Y needs last only once
  the warper began output row Y-4, and the warper needs grid row Y from
  output row Y-3. Level 0 and the warper took turns.
- A level row started at any batch decision that could not go. Most such
  decisions waited only for the engines' point buffers, one or two slots
  after a batch of two points. A level-1 row (1,200 cycles at W = 160) then
  held both engines in mid grid row, and the warper and the input waited for
  it: in one stretch the warper stood on one output row for 3,052 cycles.
- Level-0 batches take twelve six-cycle slots for 4/3 points and one or two
  slots more after a batch of two, about 56 cycles a point, and level rows
  about 55.5 (level 1) and 57 (level 2) cycles a point. At two engines that
  work alone fills 95% of the period at W = 640.

Fix
---

226913a releases the band word by word. The warper gives the words of its
oldest row below its counter's word less three, the engines the words left
of their earliest reading batch less 20 columns, and the aligner writes the
row twelve below over them. A level row now starts only while level 0 waits
for band rows, its grid-flow ring, its coarse row or its frame. The unit
benches of the aligner, warper and flow cluster drive and check the released
words, and each fails when the release comes one to three words early (seen
on copies of the RTL with the margin cut).

Before and after
----------------

Cycles per 1,000 pixels, worst pair of consecutive frames from frame 1 on
(workload and opposed: frames 0 and 1).

.. list-table::
   :header-rows: 1

   * - test
     - ENGINES = 1, 8edf713
     - ENGINES = 1, 226913a
     - ENGINES = 2, 8edf713
     - ENGINES = 2, 226913a
   * - narrow, six 80 x 32
     - 6,147
     - 5,277
     - 4,657
     - 3,838
   * - rate, five 160 x 48
     - 5,794
     - 5,014
     - 4,176
     - 3,391
   * - wide, three 640 x 64
     - 5,550
     - 4,750
     - 3,885
     - 3,087
   * - workload
     - 5,726
     - 4,996
     - 4,069
     - 3,340
   * - opposed
     - 6,361
     - 5,331
     - 5,242
     - 4,556

The release of words alone (before the level-row change) read 5,401 on the
workload at one engine and 3,778 at two.

Engine 1 alone
--------------

After 226913a two engines still missed 3,000 at every width. The engines
ran in lockstep, a level row on engine 0 held engine 1 idle, and a level-0
row that started from a level-1 row still running waited for the whole row.
In a traced copy of the RTL (outside the repository) on test=wide at two
engines, grid row 4 of each frame waited 4,516 cycles for its level-1 row,
while grid rows without level work waited about 1,800 for the band.

1971276 lets engine 1 take level-0 points alone while engine 0 runs level
rows. The level-0 candidate gets a solo order over every point of the row
besides the pair order, and changes between the two at point boundaries. A
level row that starts at a boundary turns the candidate to solo, and engine 0
rejoins at a boundary once no level row can run. Level 0 may start behind a
running level-1 row once the grid-flow words of cx and cx + 1 are written.
Two faults were found on the way, each now held by an assertion:

- The prefetch walk of engine 1 restarted while its reference unit still
  worked on a point of the old order. The unit writes its parameters two
  cycles after it stops reporting busy, so that point was counted as the
  first point of the new order, and the flow of grid point 33 of s0 in frame
  0 came out as u = -34, v = -12 instead of -18, -9. The hold now lasts two
  cycles longer.
- The staging's count of level words written still held the previous level
  row in the cycle of level_go, so the start-flow unit read coarse words
  before they were written, and test=rate stopped at its error limit from
  output beat 2,080 on. The count is cleared by level_go, and the schedule
  ignores it in that cycle.

We also tried starting level rows at every point boundary while engine 1
went on alone (the rate test then took 3,516, worse than before) and only
level-1 rows that way (3,516 as well). Slowing the level-0 row that the
warper trails costs more than it saves.

Before and after, in cycles per 1,000 pixels at ENGINES = 2 (make engines,
with the workload and opposed from frames 0 to 1 and the rest the worst pair
from frame 1 on):

.. list-table::
   :header-rows: 1

   * - test
     - 226913a
     - 1971276
   * - narrow, six 80 x 32
     - 3,838
     - 3,834
   * - rate, five 160 x 48
     - 3,391
     - 3,262
   * - wide, three 640 x 64
     - 3,087
     - 2,851
   * - workload
     - 3,340
     - 3,181
   * - opposed
     - 4,556
     - 4,557

At ENGINES = 1 the bench gives the same figures as before in every run
(narrow 5,277, rate 5,014, wide 4,750, workload 4,996, opposed 5,331, and
the same FIGURE cycles in all twelve sign-off runs and test=rate and
test=wide). Yosys (read_slang, equiv_make, equiv_simple -seq 2,
equiv_induct -seq 2, equiv_status -assert) proves kmc_flow_schedule,
kmc_flow_engine, kmc_flow_start, kmc_gridflow_stage and kmc_flow_cluster
equivalent to the RTL of 226913a at ENGINES = 1, with both sides read
with the clock gate as an AND of clock and enables and the new ports tied
to their one-engine values. A copy with one next_gx term changed fails the
schedule's proof. At ENGINES = 2 with Verilator assertions on, workload,
frames, stalls (seeds 1 and 2), clamps, smallest, reset (seed 3),
mbist_traffic (seed 4) and wide pass, and rate, narrow and opposed match
the model beat for beat and fail only on their rate.

Open at 1971276
---------------

Two engines miss 3,000 on 80 and 160 pixel wide frames and at opposite
clamps (signoff/pending engines2_narrow, engines2_rate, engines2_opposed).
On grid rows without level work the period is level 0 on both engines and
then a band wait behind the warper's output rows: 600 + 550 cycles at
W = 80 against 960, and 1,130 + 700 at W = 160 against 1,920. At 80 pixels
no engine schedule meets the rate, and the chain between level 0, the
warper and the aligner has to shorten. At 160 pixels the level rows (about 780
cycles a period) outlast the wait, and each return of engine 0 to the pair
order costs about 190 cycles while both walks restart. Prefetching engine
0's rejoin point before the change would save most of that, which we have
not built. The opposite clamps are bound by the warper's band reads.

Rates at widths other than 80, 160 and 640, and with a width change between
frames, were not measured. Gate-level runs, coverage and mutants were not
run on this RTL.

The warper at one pixel a cycle
-------------------------------

We traced the RTL of 519ce3f at two engines in an instrumented copy
(outside the repository) on test=narrow and test=rate: every batch go and
every decision that held one, level rows, the warper's row ends with its
cycles waiting for grid words and for stream reads, and the aligner's words.
On 80-pixel frames a grid-row period without level work took 1,140 cycles
against 960. Grid rows 4 to 5 of frame 2 split it as follows:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - level 0 of grid row 4, first batch go to the end of the last batch
     - 600
   * - tail of output row 13 (Y-3) after the last batch
     - 88
   * - output row 14 (Y-2), 80 pixels at two cycles with 58 cycles of
       stream waits and 7 of grid waits
     - 229
   * - output row 15 (Y-1), to its end
     - 204
   * - aligner's words 0 to 3 of row 89 and the next decision
     - 19

Output rows without level-0 work behind them took 201 to 229 cycles. The
first batch of a pair-order row reads to column 31 (word 3), so the aligner
needs five released words before it takes the pixels of word 3, and on an
80-pixel row the warper released four at most. Grid row 5 therefore waited
for all of output row 15. Engine 0 ran the level rows in the wait, and
engine 1 stood idle through it.

The band cannot hold a shorter loop. While grid row Y+4 reads rows Y to Y+9,
the warper at output row Y-1 still needs rows Y-3 to Y+2, which makes
thirteen, and output rows Y-3 and Y-2 need all of grid row Y. With rows of
about 200 cycles, level 0 (576 at least), the tail after the last point
(about 60), output row Y-2 (200) and output row Y-1 as far as the first
batch's words (about 110 even with a release exact to the pixel) add to
about 950 cycles. That leaves nothing for the level rows, so no schedule of
the engines alone meets the budget at W = 80, and the warper's row time had
to fall.

We also tried giving back the warper's oldest row one row early when no
point of the two grid rows has v below -16, which would take output row
Y-2 out of the loop. On these scenes almost every pair of grid rows has a
flow at the v clamp, so the rule seldom held. test=narrow stayed at 3,834
and test=rate went to 3,229. It was not kept.

Three changes were made, each only at ENGINES = 2:

- 4c9d9a0: every warper stage from the pixel counter to the band stage
  takes a pixel in each cycle, and tap B has resampling stages of its own.
  The warped-tap buffer copies each flag word as its tap word is written,
  because the next word's first pixel now follows at once.
- 773a7d3: the warper releases the words below (x - 21) div 10 for counter
  x, one word more than before while x mod 10 is not zero.
- 1f033a9: the aligner holds only the pixel that completes a word for that
  word's release, judged from lane 7 on.

An 80-pixel output row now takes 130 to 150 cycles, and the median band wait
fell from 558 to 360 cycles on 80-pixel frames and from 660 to 558 on
160-pixel frames. Cycles per 1,000 pixels at ENGINES = 2 (make engines, the
workload from the bench built the same way):

.. list-table::
   :header-rows: 1

   * - test
     - 519ce3f
     - 4c9d9a0
     - 773a7d3
     - 1f033a9
   * - narrow, six 80 x 32
     - 3,834
     - 3,434
     - 3,412
     - 3,337
   * - rate, five 160 x 48
     - 3,262
     - 3,019
     - 3,002
     - 2,981
   * - wide, three 640 x 64
     - 2,851
     - 2,656
     - 2,653
     - 2,645
   * - workload
     - 3,181
     -
     -
     - 2,961
   * - opposed
     - 4,557
     - 3,732
     - 3,741
     - 3,721

test=rate now passes, and engines2_rate is removed from signoff/pending.

We checked the checks. A copy of the RTL that releases the warper's words
one word earlier fails rough_busy_two in the warp unit bench (62 mismatched
beats), which make unit now also runs at ENGINES = 2. A copy whose aligner
judges the completing beat two lanes later fails test=rate and test=narrow
on their output beats.

At ENGINES = 1 the twelve sign-off bench runs print the same FIGURE and
BENCH lines as 519ce3f, and make engines at ENGINES = 1 gives rate 5,014,
wide 4,750, narrow 5,277 and opposed 5,331 again. Yosys (read_slang, proc,
memory, flatten, equiv_make, equiv_simple -seq 2, equiv_induct -seq 2,
equiv_status -assert) proves kmc_warper (with its streams and grid-flow
units), kmc_wtap_buffer and kmc_aligner equivalent to 519ce3f at ENGINES =
1. Both sides were read with every block on a gated clock rewritten as a
block on clk enabled by the gate's enable or test enable. Copies with the
two-engine value forced into FULL_RATE, release_lag or EARLY_LANES fail
their proofs. At ENGINES = 2 with Verilator assertions on, workload,
frames, stalls (seeds 1 and 2), clamps, smallest, reset (seed 3), mbist,
mbist_traffic (seed 4), rate and wide pass, and narrow and opposed match
the model beat for beat and fail only on their rate. Coverage and mutants at
one engine give the figures and survivors of 21aa714 (runs/mutants.rst).

Open at 1f033a9
---------------

Six 80 x 32 frames take 3,337 cycles per 1,000 pixels at two engines
(engines2_narrow). A period without level work now takes 900 to 960 cycles,
inside the budget, but a level-1 row takes about 660 cycles against a band
wait of about 360. The level-0 row after it waits for the coarse word it
starts from, which is written once the row's seventh point is done (about
540 cycles in), and then about 190 cycles for engine 0's return to the
pair order. Prefetching engine 0's rejoin points before the return, or
splitting level rows across band waits, are the candidates. Neither was
built.

test=opposed takes 3,721 (engines2_opposed). Its output rows take 400 to
810 cycles for 160 pixels, 230 to 640 of them waiting for stream reads. At
opposite clamps the pixels' source words change at almost every pixel, and
each stream holds two words and has one read in flight.

The two-engine warper was not put through the flow or timed. Its stages now
pass a ready chain from the band stage back to the pixel counter in one
cycle, and the layout is built at ENGINES = 1. As an estimate, yosys alone
(synth -flatten, abc to the SS RVT libraries, outside the flow) maps
kmc_warper to 38,964 cells and 3,897 um2 at ENGINES = 1 and to 42,252 cells
and 4,266 um2 at ENGINES = 2. Gate-level runs were not made on this RTL.

Reading ahead and rejoining early
---------------------------------

We traced the RTL of ac4a57f at two engines in an instrumented copy (outside
the repository) on test=opposed and test=narrow: each output row's length,
its cycles waiting for stream words and for grid words, and each stream's
reads, grant waits and cycles without a request; and in the schedule every
batch go, change of order, level row and decision that held a batch.

At opposite clamps an output row of 160 pixels took 406 to 805 cycles, of
which 234 to 635 waited for stream words. Each stream made 140 to 280 reads a
row, 0.9 to 1.8 a pixel. Grant waits were small (0 to 98 cycles a row), and
the cycles in which a stream missed a word with no request out were about as
many as its reads. The reads were bound by their round trip, not by the
band. A stream asks for one word of the band-stage pixel at a time, stays
quiet for a cycle after each grant, and holds two words, so a pixel that
needs a new word waits three cycles and one that needs two waits five.

On 80-pixel frames the grid rows ran as below (frame 2, ENGINES = 2, after
the warper change):

- grid row 4's first batch went 1,000 cycles after its candidate turned to
  the solo order. A level-2 row (430 cycles) ran first, then the level-1 row
  that grid row 4 starts from, whose first word is written after its
  seventh point;
- grid row 6 waited 564 cycles for its level-1 row in the same way;
- each return of engine 0 to the pair order took 192 cycles from the change
  of order to the first pair batch, because both walks restarted there.

Three changes were made, each only at ENGINES = 2:

- 52f40e6: each warper stream keeps four words, can take a read in every
  cycle, and reads for the pixel in the band stage, then for the two behind
  it. A pixel waits in one more stage before the band stage, and the warper
  releases the words below (x - 22) div 10.
- 8e28dc5: the level-1 row that the candidate's next grid row starts from is
  taken at a point boundary as soon as it can run, and before a level-2
  row.
- 8e28dc5: once engine 0 is free in the solo order and no level row can run,
  both walks restart at the pair point of the next boundary, and the change
  of order there restarts no walk. Engine 1's walk takes the pair order
  from then on (walk_solo), while its batches finish the solo points.

d878459 adds an assertion on the registered level-1 row of the next grid
row.

We first tried a stream that reads for one pixel behind the band stage
without the extra stage (test=opposed 3,025, test=wide 2,619). In the
instrumented copy the level-1 rule alone, before the early rejoin, gave
test=narrow 3,148 and test=rate 2,787. Putting a needed level-1 row before a
level-2 row only when level 0 waits gave 3,272 on test=narrow, and nothing
more on top of the level-1 rule.
Holding a level-2 row back while an early rejoin waits for its boundary
changed no figure.

Cycles per 1,000 pixels at ENGINES = 2 (make engines, the workload from the
bench built the same way with assertions on):

.. list-table::
   :header-rows: 1

   * - test
     - ac4a57f
     - 52f40e6
     - 8e28dc5
   * - narrow, six 80 x 32
     - 3,337
     - 3,357
     - 2,979
   * - rate, five 160 x 48
     - 2,981
     - 2,947
     - 2,755
   * - wide, three 640 x 64
     - 2,645
     - 2,700
     - 2,699
   * - workload
     - 2,961
     -
     - 2,746
   * - opposed
     - 3,721
     - 2,854
     - 2,769

Every test now meets 3,000, and engines2_narrow and engines2_opposed are
removed from signoff/pending. An output row at opposite clamps now takes 216
to 363 cycles when it does not wait for grid words (41 to 190 of them for
stream words), and the mean grid-row period is 955 cycles at W = 80, 1,769
at W = 160 and 6,955 at W = 640. test=wide rose from 2,645 to 2,699 with the
extra warper stage and the second pixel read ahead (a stream that reads for
one pixel ahead without the stage gave 2,619). It is not the later release,
since a copy that releases the words below (x - 21) div 10 gives 2,700. We
did not find the cause. 80-pixel frames keep only 0.7% of margin.

At ENGINES = 2 with Verilator assertions on (a copy built like make engines
with --assert), the twelve bench runs of design.json and test=rate and
test=wide pass, every output beat matching the model.

At ENGINES = 1 the twelve sign-off bench runs print the same FIGURE and
BENCH lines as ac4a57f (signoff --only design,bench on both), and make
engines at ENGINES = 1 gives rate 5,014, wide 4,750, narrow 5,277 and
opposed 5,331 again, with the same FIGURE cycles as ac4a57f. Yosys
(read_slang, proc, memory, flatten, equiv_make, equiv_simple -seq 2,
equiv_induct -seq 2, equiv_status -assert) proves kmc_warp_stream,
kmc_warper (with its streams and grid-flow units), kmc_flow_schedule,
kmc_flow_engine and kmc_flow_cluster equivalent to ac4a57f at ENGINES = 1. Both sides were read with every block on a gated
clock rewritten as a block on clk enabled by the gate's enable or test
enable. The new ports (the streams' ahead inputs, walk_solo of the schedule
and the engine) were removed from the new side, and the stream's
one-engine registers, which sit in a generate block of their own, were
renamed to their old names before equiv_make. Copies with the two-engine
branch forced on fail their proofs: the stream (56 unproven), the warper
with FULL_RATE set (571) and the schedule with its solo block forced in
and its engine-1 indices pointed at engine 0 so that it elaborates (17).
The engine's new walk order is guarded by ENGINE != 0 as well, so at one
engine it is inert whatever the count.

Open: the two-engine warper and schedule were not synthesized or timed. The
streams now choose their next read from the geometry of the pixel two
stages behind the band stage in the same cycle, a longer path than before.
Gate-level runs, coverage and mutants were not run on this RTL.

A cancelled rejoin at two engines
---------------------------------

At two engines, a level row that became ready at the batch decision on the
early-rejoin point itself cancelled the rejoin, yet engine 1's solo batch at
that point still went. The walk had already filled engine 1's buffers from
that point on with pair points, and the running point index is the same in
both orders at a boundary, so the batch passed its ready check and read the
windows of other grid columns. The walk restart that the cancel starts came
only after the batch had gone. It was first seen in the output beats of a
top-level run with changing in_valid timing, which is not in the repository.

We reached it in a copy of the flow-cluster unit bench (outside the
repository) with random pauses in the band writes: in each cycle of the write
gap a 0.4% chance (0.8% in a second sweep) of a wait of 300 to 1,500 cycles,
over four sets of frames from 80 x 32 to 200 x 80 and many seeds. It also
showed a second fault. At a cancel on a phase-1 decision the batch there went,
rightly, but the walk restarted at the candidate that followed it, which that
batch had just taken, and wrote its rows while the contexts rotated them. The
bench's lines on the RTL of 36be417:

.. code-block:: text

   EVENT cancel at cycle 94163: gy 3 p 8 phase 0 advance 1
   MISMATCH frame 3 level 0 row 3 k 0 gx 8: u 47 v 3 flag 0, expected -20 5 0
   MISMATCH frame 3 level 0 row 3 k 0 gx 9: u -56 v 32 flag 1, expected -18 4 0
   EVENT cancel at cycle 53357: gy 3 p 1 phase 1 advance 1
   MISMATCH frame 2 level 0 row 3 k 1 gx 2: u -8 v -26 flag 0, expected -10 -20 0

9f997ba holds the advance while rejoin_q is high at a boundary, which can
only be the rejoin point, and a walk in the solo order restarts at the
candidate's next boundary. After a cancel that is the rejoin point. Every
point before it was fetched in the solo order (the rejoin starts only once
engine 1 has them ready), and the pair walk never overwrites a buffer that
is still to be used, so nothing is fetched again. An engine assertion, at two
engines only, checks that every context finds in its buffer the point it
takes in its batch's order, and that no fill touches that buffer before the
context's last launch. On 36be417 with only the engine's assertion added it
fails in both cases:

.. code-block:: text

   engine 1: context 0 takes buffer 1 holding point 9 of the pair order, not point 8 of the solo order
   engine 1: buffer 2 was filled again while context 2 still read it

The one-term change offered with the fault (hold the advance at every
cancel) passes seeds 1 to 30 of the same bench with the engine assertion, 120
runs. It loses the batch at phase-1 and phase-2 cancels as well, and after a
phase-1 cancel its walk still fetches again the point that the previous
batch read last. By our reading that is safe only because the fetch writes
its first row after that batch's last launch, which is a matter of timing.
We did not keep it.

.. list-table::
   :header-rows: 1

   * - run
     - 36be417
     - 9f997ba
   * - flow-cluster bench with pauses, seeds 31 to 70, four frame sets
     - 16 of 160 fail: all 11 runs with a batch at a cancelled rejoin point,
       7 of the 8 runs with a phase-1 cancel
     - 160 pass
   * - the same bench, seeds 1 to 30 at 0.4% and 1 to 20 at 0.8%, with
       assertions
     - seeds 7 to 30 at 0.4% without assertions: 13 of 96 fail
     - 200 pass
   * - make engines: narrow, rate, wide, opposed
     - 2,979, 2,755, 2,699, 2,769
     - 2,979, 2,755, 2,699, 2,769
   * - make engines, FIGURE cycles
     - 48,155, 109,736, 342,043, 32,055
     - the same
   * - workload at two engines (bench copy with --assert)
     - 2,746 (engine assertion added)
     - 2,746

Over the 360 runs on 9f997ba the rejoin was cancelled 65 times at the rejoin
point, 14 times at a phase-1 decision and 92 times at a phase-2 decision.

Checks on 9f997ba:

- make unit passes (flow benches at ENGINES = 2, with --assert), and so does
  the flow unit script with FLOW_ENGINES=1.
- make engines passes at ENGINES = 2 (figures above) and, with ENGINES=1,
  gives rate 5,014, wide 4,750, narrow 5,277 and opposed 5,331 again.
- A copy of the top-level bench at ENGINES = 2 built with --assert (as make
  engines builds it) passes the runs of design.json other than mbist and
  mbist_fault, stalls with seeds 11 to 15 (14 and 15 on clamps), reset with
  seeds 16 and 17, mbist_traffic with seed 18, and rate, narrow, wide and
  opposed, every output beat matching the model and no assertion failing.
  36be417 with the engine assertion added passes the same runs, so the
  top-level runs reach neither fault.

Yosys proves kmc_flow_schedule, kmc_flow_engine (ENGINE = 0) and
kmc_flow_cluster of 9f997ba equivalent to 36be417 at ENGINES = 1. Both sides
are read alike: every block on a gated clock is moved to clk under the gate's
enable or test enable, then read_slang --ignore-assertions, proc, flatten,
memory, opt_clean, equiv_make, async2sync, equiv_simple -seq 2, equiv_induct
-seq 2 and equiv_status -assert.

.. list-table::
   :header-rows: 1

   * - module
     - $equiv cells
     - result
   * - kmc_flow_schedule
     - 1,596
     - all proven
   * - kmc_flow_engine
     - 29,470
     - all proven
   * - kmc_flow_cluster
     - 45,110
     - all proven
   * - kmc_flow_schedule, pair branch given the solo resume rule
     - 1,596
     - 12 unproven (resume_point), fails
   * - kmc_flow_engine, walk hold loading resume_point.q + 1 into ready_q
     - 29,470
     - 4 unproven (ready_q), fails

The regression test is in the project's flow-cluster unit bench
(tests/unit/flow/tb_flow_cluster.sv, written apart from the mend): 64 runs at
ENGINES = 2 with a 4% chance of a 300 to 1,500 cycle pause before each band
word, seeds 1 to 64 on the default frames (80 x 32, 120 x 48, 80 x 32). Each
run compares every flow with the reference, follows each point buffer from
the walk step that takes it to its parameter write and fails when a batch
context finds another grid point there or rows are written into a buffer
that a batch still turns, and run_flow.sh fails unless some run cancels a
rejoin at the decision on its rejoin point. make unit runs it.

.. list-table::
   :header-rows: 1

   * - RTL
     - band-pause runs
     - cancels at the rejoin point (batch ready, batch went)
     - at phase 1
     - at phase 2
   * - 36be417 (FLOW_RTL=build/rtl_before/rtl, a copy from git archive)
     - 59 of 64 pass, exit 1
     - 6 (4, 4)
     - 1
     - 9
   * - 72b619c (make unit)
     - 64 of 64 pass
     - 6 (4, 0)
     - 1
     - 9

Not run: sign-off (its bench, coverage, mutants and its own equiv check
against the laid-out netlist), gate-level runs, and the fault's own case (an
80 x 480 frame with changing in_valid timing), which is not in the
repository. The two-engine schedule was not synthesized or timed.
