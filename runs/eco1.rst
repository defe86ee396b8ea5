Release 1.1: the channel port ECO
=================================

Release 1.0's finite-alphabet stage had the lowest rank at the channel SRAM
port, and with zero-pass codewords back to back at one engine an iteration
took 53,732 cycles against 7,168 (run fa-progress-1). Release 1.1 gives a
refused read of the stage the next cycle ahead of pass 1 and the copy, and
holds the engine's next credit until the stage has had 64 channel reads
while it decodes (cluster specification, section "Progress of the
finite-alphabet stage"). The change is a patch of two engine files, applied
by make to a copy of the frozen sources, and an ECO on the routed release
engine. The runs below are from the working checkout at commits 32fbd2a to
be2023e. The release run is in the record "Release run".


Port schedule (fa-progress-2, fa-progress-3)
--------------------------------------------

``make fa-progress`` runs the engine unit testbench on the patched sources,
with zero-pass codewords back to back behind each of 16 finite-alphabet
codewords.

.. code-block:: text

   FIGURE fa_stage_worst 15616 cycles for 3 iterations, 5205 an iteration against 7168
   fa progress: BENCH PASS

.. list-table::
   :header-rows: 1

   * - traffic while the stage decodes
     - release 1.0
     - release 1.1
   * - zero-pass codewords back to back (cycles an iteration)
     - 53,732 (fa-progress-1)
     - 5,205 (fa-progress-2)
   * - retry workload, ``+stream=workload``
     - 3,706
     - 3,706 (fa-progress-3)
   * - zero-pass interval at the engine while the stage is busy
     - 264.7
     - 332.5

The release's own run, now ``make fa-progress-release``, still fails at
53,732 cycles.


Change list (eco1-plan-1)
-------------------------

flow/eco_diff.py compares every point of the routed release netlist (register
inputs, clock-gate enables, macro inputs, outputs) with the patched
synthesized netlist by bit-parallel random simulation over the registers,
ports and macro outputs, and plans the smallest cone change.

.. code-block:: text

   points compared      9916
   points changed       55
   points new           8
   cells removed        119
   cells added          360 and 8 registers
   ECO DIFF PASS: 9924 points equal in build/eco1/engine/eco/patched_release.v

The changed points are the address pins of ``u_chan_hi`` and ``u_chan_lo``,
the flip engine's fetch registers and fetch clock-gate enable, the result
copy's read pointer and arrive registers, the finite-alphabet stage's channel
request registers, and the ingress ready, slot and column registers. The first
plan found 52 points with 4,096 uniform patterns and missed the copy's
``read_pointer[5..7]``: the equivalence run on it ended undecided after 9
minutes, and a netlist-to-netlist check named the three. The planner now
draws 16,384 patterns with skewed bit probabilities and counts every point
whose new cone reads a new register as changed. The change list applied to
the release netlist was then proven equal to the patched RTL (equivalent, 22
s), and the planner's self-test fails on a plan with one reconnection
dropped and on one with two nets swapped.


Layout ECO (eco1-layout-1)
--------------------------

flow/eco1.tcl reads the release's 6_final.odb, takes out the fill, applies
the change list, places each new cell at the mean of its nets with every
start cell firm (largest legalization move 3.04 um), makes the new registers
scan flip-flops on the nearest ungated ``clk`` leaf (3.1 to 5.4 um away),
stitches them into chains 5 and 6 (1,100 and 1,106 flip-flops), routes only
the changed nets, repairs on extracted wires without moving cells, and puts
back every start filler that nothing covers. The stage took 14 s. The
picture doc/images/engine_eco1_final.png shows the new cells, selected, in the
sequencer's area above the macro pair.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (engine-signoff-9)
     - release 1.1 (eco1-layout-1)
   * - setup WNS, slow (flow)
     - +77.0 ps
     - +77.0 ps
   * - hold WNS, fast (flow)
     - +6.0 ps
     - +6.4 ps
   * - setup and hold, sign-off
     - +83.2 and +5.6 ps
     - +83.5 and +5.6 ps
   * - cell area
     - 7,036.2 um2
     - 7,057.5 um2
   * - DRC, antennas
     - 0, 0
     - 0, 0

The worst setup path through the new cells has 164 ps at SS and the worst
hold into the new registers 14.2 ps at FF. The repair added no hold buffer and
resized 7 new cells for slew. The moved-cell check (``make eco1-places``)
found no start cell moved, and fails on a start list with one cell moved by
one site.


Engine sign-off (engine-eco1-signoff-1)
---------------------------------------

``signoff run signoff/engine_eco1.toml -j 8`` on the working checkout passed
29 checks in 24 minutes. It failed only the record, since runs/signoff.csv had
no row for engine_eco1 yet, which the release run's ``--record`` writes.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  bench        12 of 12 items passed, 761 s
   PASS  mutants      2 of 2 items passed, 1245 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

The frozen check counted 368 cells added, 119 removed, 0 resized and 0 moved,
and 862 nets rerouted (the stage's own count is 718, which leaves out nets
whose wires the router only shifted). The bench gave
``bench_max_fa_iteration_cycles`` 5,377 against 7,168, and mutants 30 of 30
and 20 of 20.


Own checks
----------

``make own-checks-eco1`` passed every check on the ECO (SLVT 3.6% and 4.4%,
four-state reset, scan shift through the engine's 8 chains and the cluster's
32, scan inputs, flat timing and clock, both hand-off folders timed alone,
the latency and hold-back benches on the patched sources). The engine
utilization check was taken out of that list: it reads the floorplan's target
after detailed placement, which the ECO keeps, and the routed engine reads
55.7% in release 1.0 and 55.8% in release 1.1 against 53% plus or minus one
point. The stage margins and the RC correlation are figures of the flow's
stages, which the ECO does not run.

The top of release 1.1 is that of release 1.0, byte for byte. The frozen
check refused the release's top layout as start ("frozen.start is the final
layout itself"), so it compares the top's netlist, clock tree and logic with
the release's netlist (4 of 4 pass), and ``make eco1-cluster-frozen`` holds
the DEF, netlist and parasitics to the release's.


Cluster testbench (cl-fa-bench, cl-fa2-bench)
---------------------------------------------

The cluster's sign-off on the patched sources drew a mutant that survived
every cluster run: fa_waited's next state held at 0 in u_engine0, so that a
refused read of the stage never goes first. It only slows the stage, and the
cluster testbench timed nothing of it. Its fa_progress run now leaves one
engine available at a time, steering the dispatcher with single zero-pass
codewords, and times a one-iteration decode there with zero-pass codewords
back to back behind it.

.. list-table::
   :header-rows: 1

   * - design
     - longest window (cycles)
     - run fa_progress
   * - release 1.1
     - 6,028 (5,898 to 6,028 over the eight engines)
     - passes
   * - fault in u_engine0 alone
     - 7,332
     - fails, over 7,168
   * - fault in u_engine5 alone
     - 7,332
     - fails, over 7,168

The first form of the run (cl-fa-bench, release run cluster-eco1-signoff-2)
timed only the engine that the dispatcher happened to leave free, engine 1,
and the mutant in u_engine0 survived there. A one-iteration decode reads
about 5,530 cycles in the cluster against 5,170 at the engine alone, and the
cause has not been found (signoff/pending). The margin between the fault and
the bound is 164 cycles.
