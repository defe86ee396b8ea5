Stage progress, port wait, counter wrap and completion ties
===========================================================

Four rows of signoff/pending named checks that the benches did not make, none
of which needs an RTL change to be run. The RTL stays frozen at e881ffc, so a
check that the design misses stays a listed miss. All four runs were made on
commit f940c89, three or four simulations at a time at three threads each.

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 28

   * - run
     - target
     - figure
     - verdict
   * - fa-progress-1
     - ``make fa-progress``
     - 53,732 cycles an iteration against 7,168
     - fails, listed miss bench_fa_progress
   * - result-holdback-2
     - ``make holdback``
     - 787 against 956 at the engine's port, 3,596 against 5,055 at the
       cluster's
     - passes
   * - counter-wrap-1
     - ``make counter-wrap``
     - every counter read at 255 and 4 past the wrap
     - passes
   * - completion-search-1
     - ``make latency``
     - both completions in one cycle at offset 11,566
     - passes


Progress of the finite-alphabet stage
-------------------------------------

An engine bench run during the 32-lane rework had left the finite-alphabet
stage busy for 60,000 cycles while zero-pass codewords kept leaving, and the
specification gave the stage no bound. The cause is in the port schedule of
the channel SRAMs. The stage's channel read has the lowest rank, below
ingress, flip pass 1 and the zero-pass copy, and the stage issues no circulant
read of a position before its channel word is granted. A probe in a copy of
the engine unit testbench, not kept, traced the port in the run below:

====================  ========  ==============================================
cycles                length    port
====================  ========  ==============================================
200,197 to 200,324    128       ingress writes of a zero-pass codeword
200,325 to 200,329    5         free (loader, result queue, copy start)
200,330 to 200,457    128       copy reads of its sign bits
200,458 to 200,461    4         free (slot release, credit, input register)
200,462                         the next codeword's first write, 265 cycles on
====================  ========  ==============================================

The stage took 5 of the 9 free cycles, since it reads at most every second
cycle, so an iteration of 1,024 channel reads spans about 205 codewords. The
specification now states this as a known limitation of the release, with the
bound that a user would expect, twice the uncontended iteration of 3,584
cycles, which is what the arbiter's reset weights give the stage at the
shifters. ``make fa-progress`` checks the stage against it.

::

   FIGURE fa_stage_worst 161196 cycles for 3 iterations, 53732 an iteration against 7168
   stage busy 2416557 cycles: channel SRAM free of the users above it in 82096, stage reads 45587, codewords accepted 9129
   fa progress: BENCH FAIL (16 errors)

=================================  ======================  ===========
traffic behind each codeword       cycles an iteration     bound
=================================  ======================  ===========
none                               3,614 to 3,623          7,168, met
zero-pass codewords back to back   53,501 to 53,732        7,168, missed
=================================  ======================  ===========

The miss stays in signoff/pending as bench_fa_progress. A fix needs the RTL,
for example a channel cycle kept for the stage at a fixed interval, and is not
part of this release.


Wait up to the result port
--------------------------

The specification bounded the wait of a finished finite-alphabet result only up
to the start of its copy, and run result-holdback-1 measured 3,596 cycles up to
the cluster's port. Deriving the rest from the collector showed a fault in the
copy bound as well. The collector's pointer passes every other engine once
before it reaches a waiting result, but the result under way when that result
arrives comes on top, and its engine can be passed again with its next result.
The wait W is therefore the rest of that result and seven more of 128 cycles,
at most 1,024 cycles and not 7 x 128 = 896. The specification was corrected
from the design, not from the run, and the run's figures did not move.

===========================================  ===========  ==========
bound, cycles from the stage's done          before       after
===========================================  ===========  ==========
copy start, engine                           820          820
copy start, cluster                          3,508        3,892
first beat at the engine's port              none         956
first beat at the cluster's port             none         5,055
===========================================  ===========  ==========

::

   engine fa_stream         fa_result_wait_worst 386 fa_result_leave_worst 522  BENCH PASS
   engine fa_stream_full    fa_result_wait_worst 651 fa_result_leave_worst 787  BENCH PASS
   engine fa_stream_ready50 fa_result_wait_worst 455 fa_result_leave_worst 594  BENCH PASS
   cluster                  fa_result_wait_worst 2851 fa_result_leave_worst 3596 (tag 00)  BENCH PASS
   worst wait from the engine's first beat to the result port: 737 cycles, 6 results sent meanwhile

The run reached 737 of the 1,024 cycles of W, with 6 results ahead, so the
worst case of the collector was not run. The ready50 run has no bound.


Counter wrap
------------

No run had taken a counter past 255. ``make counter-wrap`` runs a new run of
each sign-off testbench, which the sign-off command does not run because the
engine's takes 12,175,804 cycles (130 s). It read every engine counter at 255
and again 5 codewords later, for 780 codewords in all, and the cluster's two
counters the same way with 260 zero-pass codewords in 45,832 cycles. Both
passed. Copies of the RTL whose COUNT_ACCEPTED (engine) or COUNT_RESULTS
(cluster) holds at 255 failed at the read after the wrap ("node 0 register 08
reads ff, expected 04" and "register 09 reads ff, expected 04"). The engine
counters inside the cluster run stay below 256 and are wrapped only by the
engine run.


Completion ties
---------------

The sign-off bench's backpressure run found the order of a flip-stage result
and a finite-alphabet result swapping between offsets 8,694 and 8,695, but the
ports cannot show whether the two completed in one cycle. Sweeps in a copy of
the engine latency bench read both completion cycles (B's converged pass and
A's done) for each offset of B behind A's first beat:

=============  =================  ===========  ==========================
weights        offsets swept      offsets at   gap near the swap (cycles)
                                  gap 0
=============  =================  ===========  ==========================
0x11 (reset)   11,740 to 11,810   0 of 71      -12, then +16
0x11, A of 2   8,100 to 8,200     0 of 101     -12, then +16
iterations
0x12           12,800 to 12,900   2 of 101     -4, 0, +5
0x21           11,500 to 11,600   20 of 101    -12, 0, +4
=============  =================  ===========  ==========================

At the reset weights both completions move together in steps of 4 cycles and
jump over the common cycle, so the latency bench searches at 0x21. Each trial
starts from a core reset, because the arbiter keeps its rotation between
trials. The search took 15 trials and ended with both completions in one
cycle at offset 11,566, and 4 cycles apart at 11,565.

::

   FIGURE completion_offset 11566
   completion search: both complete in one cycle at offset 11566, -4 cycles apart at offset 11565, 15 trials
   completion search: in the last trial, at offset 11566, the completions were 0 cycles apart
   completion search: the flip-stage result left first

The armed check failed on the last trial moved to 11,565 (``+completion_skew=-1``)
with "a flip-stage result completed with no finite-alphabet result in the same
cycle", and a result queue that lets the finite-alphabet result pass the
flip-stage result of the same cycle, applied to a copy, failed with "the
flip-stage result did not leave first". The engine latency run grew from 2.0 s
to 4.6 s of simulation.
