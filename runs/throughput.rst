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

Open
----

Two engines miss 3,000 at every width (signoff/pending engines2_rate,
engines2_narrow, engines2_wide). Per grid-row period at W = 640 the block
spends about 4,500 cycles on level 0, and level rows (2,790 on average) run
while the warper does the two output rows (2,812) that grid row Y+4 waits
for, so a period is about 7,300 cycles against 7,680 before the lags of
each grid row's start and last point. A level-1 row of 4,440 cycles
outlasts that wait and cannot be split, which costs about 800 cycles a
period on average. Level work is bound by the level macros' reads (54
cycles a point), so it cannot be shared between engines. Meeting 3,000
needs engine 1 to take level-0 points while engine 0 runs a level row, which
changes the batch, start-flow, reference and staging units and has not been
started.

Rates at widths other than 80, 160 and 640, and with a width change between
frames, were not measured.
