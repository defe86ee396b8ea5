Engine size at first synthesis
==============================

The first synthesis of the whole engine (run engine-synthesis-1, commit
35cbac5) gave 52,054 cells and 11,155 flip-flops, twice the plan's estimate of
26,000 cells and at the locked ceiling of 52,000. The finite-alphabet stage
held about 27,500 of them, 16,300 in its 64 min checks. The kit has no
flip-flop with an enable pin, so every register that loads on a condition costs
a multiplexer per bit, and the min checks hold 32 sign rows and two copies of
their minimum state in each of the 64 lanes.

The wide register groups of the finite-alphabet stage were put behind the
clock-gate wrapper (one gate per sign row across the lanes, one for each copy
of the minimum state, and nine for the stage's wide pipeline registers). Run
engine-synthesis-2 (commit 1a58479) gave 44,760 cells with the same flip-flops
and 105 clock gates. Results and cycle counts in the unit benches did not
change.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - flip-flops
     - clock gates
     - slack, layout estimate (ps)
   * - engine-synthesis-1
     - 52,054
     - 11,155
     - 61
     - +1
   * - engine-synthesis-2
     - 44,760
     - 11,155
     - 105
     - 0

The 64-lane engine kept its lanes at first, on the reading that a 32-lane
engine would miss the 1,700-cycle target. That target scales with the lanes
(design review, row P1), so the engine was rebuilt at 32 lanes with every
unit and all nine SRAMs kept.

32 lanes
--------

Run engine-synthesis-3 is the synthesis of the frozen 32-lane RTL (commit
e881ffc, the netlist that engine-signoff-5 was built from). The cells fell by
17% and the flip-flops by 21%, since the channel, edge and decision state
lives in the SRAMs and the syndrome (1,024 bits) and the control stay at full
width. The count is still 43% over the estimate. The planned size is taken
as measured rather than cut further, and the engine's scan chains now hold
1,099 flip-flops at most against 1,300.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - 64 lanes (engine-synthesis-2)
     - 32 lanes (engine-synthesis-3)
   * - engine cells at synthesis
     - 26,000
     - 44,760
     - 37,221
   * - engine flip-flops
     - about 8,700 at 32 lanes
     - 11,155
     - 8,791
   * - cluster top cells at synthesis
     - 15,000
     - 16,731
     - 16,736
   * - engine cells after detailed route (taps included, fill not)
     -
     - 58,064 (engine-signoff-3)
     - 47,966
   * - cluster top cells after detailed route
     -
     - 48,954 (cluster-signoff-6)
     - 38,966
   * - cluster placed cells, eight engines and the top
     - about 223,000
     - 513,466
     - 422,694

The placed total is 1.9 times the requirements' figure. Most of the
difference is the engine's own size at synthesis, and the rest is taps, hold
buffers and repeaters, which the cluster's cell record breaks down.
