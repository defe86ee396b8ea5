CI time
=======

CI (``.ci/run``, which calls ``make ci``) ran its checks one after the other
and took 22.5 minutes from a fresh clone, against the requirements' aim of 20.
Each target was timed on its own, in the order of ``make ci``, in a fresh clone
of commit 8d61949 with an empty HOME:

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - target
     - what it runs
     - time (s)
   * - ci-signoff
     - lock, design, testbench and mutant checks, engine then cluster, at -j 8
     - 1,000 (engine 86, cluster 911)
   * - ci-latency
     - latency and hold-back benches
     - 133
   * - ci-flow
     - engine synthesis through detailed placement
     - 40
   * - ci-equiv
     - equivalence of the placed netlist with the RTL
     - 15
   * - ci-early
     - engine route, hand-off views and GDS, cluster synthesis, early
       sign-off of both levels
     - 158
   * - ci-floorplan
     - floorplan and scan targets, and the check's bad input
     - 2
   * - total
     -
     - 1,348

Other sessions' runs shared the machine meanwhile, at about the load of the
first run below. The cluster's mutant check alone took 910 s. About 5 minutes of it, at its
end, go to the proofs of the three survivors, which run on one core whatever
-j is. Everything apart from the cluster's checks took 7 minutes and seldom
kept more than a few cores busy.

``make ci`` now runs three parts side by side, each with a pinned thread count
and its own log in build/ci. The logs are printed one after the other once all
parts have ended, followed by a line for each part with its verdict and time. A
part goes on past a failed target (``make -k``), and ``make ci`` fails if any
part failed. The two ``--only`` runs write to build/ci/signoff, so that they
never empty the folder of a sign-off run. Nothing was dropped from CI.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - part
     - targets
     - threads
   * - ci-signoff-cluster
     - the cluster's lock, design, testbench and mutant checks
     - 8
   * - ci-benches
     - the engine's lock, design, testbench and mutant checks, then the
       latency and hold-back benches
     - 4
   * - ci-layout
     - ci-flow, ci-equiv, ci-early and ci-floorplan
     - 8 at the flow's peak, 4 for the early checks

The whole ``.ci/run``, with its package install, was timed three times from a
fresh clone with an empty HOME. Other sessions' placement, routing, simulation
and sign-off runs shared the machine's 15 cores each time, so the figures
vary with their load. The first run, on the lightest load, took 921 s (15.4
minutes), and its cluster mutant check took 918 s against 910 s before, so
running the other parts beside it cost that check little. The last ran while a whole sign-off run
of the cluster went on beside it, and the cluster's testbench alone took 112 s
against 54 s.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - .ci/run (s)
     - ci-signoff-cluster (s)
     - ci-benches (s)
     - ci-layout (s)
   * - commit 6e1472d
     - 921
     - 919
     - 284
     - 278
   * - failure check (below)
     - 998
     - 996
     - 402
     - 408
   * - commit b639641
     - 1,158
     - 1,156
     - 447
     - 449

A throwaway copy with the engine latency bench's message bound lowered from 8
to 7 cycles was run the same way. Its last lines were:

.. code-block:: text

   ci-signoff-cluster passed in 996 s
   ci-benches FAILED in 402 s (exit 2), see its log above
   ci-layout passed in 408 s
   make: *** [Makefile:29: ci] Error 1

``.ci/run`` ended with exit code 2. The log of ci-benches showed
``engine latency: BENCH FAIL``, and the hold-back benches of that part still
ran. The reasons of a failing bench stay in its own run log under build/, which
CI does not keep.

Release 1.1 adds the engine ECO's lock, design, testbench and mutant checks,
and the latency and hold-back benches on the patched sources, to the part
ci-benches, and the port schedule model with its failing rule to ci-latency.
``make ci`` in a fresh clone of commit 856c7b7, with an empty HOME, run at a
lower priority while a whole ``make signoff`` of release 1.1 shared the
machine, took 21.5 minutes:

.. code-block:: text

   ci-signoff-cluster passed in 1293 s
   ci-benches passed in 932 s
   ci-layout passed in 617 s

The part ci-benches took 350 to 450 s in the release 1.0 runs above, under a
lighter load, and stays shorter than ci-signoff-cluster, which sets the time of
CI.

``bash .ci/run`` in a fresh clone of commit e477fa7, with an empty HOME and
the machine otherwise idle, took 16.4 minutes with its package installs
(ci-signoff-cluster 981 s, ci-benches 611 s, ci-layout 284 s).

Release 1.2 adds to the part ci-layout the revised top's placement on
release 1.1's engine views, its early sign-off check on the placed DEF and
its floorplan check with its fault, and ``make ci`` now copies release
1.1's patched sources before the parts start. ``make eco1-src`` and ``make
ci-layout`` in a fresh clone of commit 72e0fae, with the revised top's flow
of the working checkout copied in, run on 4 of the machine's cores at low
priority, took 417 s. Release 1.1's engine views and the revised top's
placement took 80 s of it, the early check of cluster_rev2 54 s and its
floorplan checks 4 s. The part stays well under ci-signoff-cluster (981 s on
the idle machine), which still sets the time of CI.

``bash .ci/run`` in a fresh clone of commit 5a2ee22, with an empty HOME,
passed in 19.2 minutes (1,149 s) while a sign-off run of the release cluster
shared the machine (ci-signoff-cluster 1,146 s, ci-benches 768 s, ci-layout
604 s).

Release 1.3 adds to the part ci-layout the revised engine's flow to its
routed hand-off views (release 1.3's top reads them), the early sign-off
checks of engine_rev2 on its placed DEF and of cluster_rev3 on release 1.2's
placed top with the revised views, and the revised engine's floorplan check
with its fault. ``bash .ci/run`` in a fresh clone of commit 9c4b909, with an
empty HOME, passed in 17.1 minutes (1,026 s) while the release run's layouts
and engine sign-offs shared the machine (ci-signoff-cluster 1,024 s,
ci-benches 568 s, ci-layout 805 s). The engine's flow through global
placement and its equivalence check in CI stay on release 1.0's engine.

At commit 08fd292 (release 1.3), ``bash .ci/run`` in a fresh clone with an
empty HOME passed in 18.7 minutes (1,123 s) on the idle machine, after the
release run had ended (ci-signoff-cluster 1,121 s, ci-benches 830 s,
ci-layout 1,059 s). Beside the release run's layouts and three engine
sign-offs the same command had passed in 33.1 minutes (1,984 s;
ci-signoff-cluster 1,826 s, ci-benches 1,670 s, ci-layout 1,979 s). A run
before that, started with the environment cleared (``env -i``), stopped at
ci-layout's technology set-up, since the kit's path variable (FLOW_HOME)
comes from the machine's environment; ``.ci/run`` keeps the environment and
empties only HOME. The engine's flow through global placement and its
equivalence check in CI stay on release 1.0's engine.

Release 1.4 adds to the part ci-benches the sign-off command's lock,
design, bench and mutant checks of engine_eco2 on release 1.4's patched
sources (``make ci-signoff-engine-eco2``), and the patched sources of
releases 1.1 and 1.4 are both copied before the parts start. ``bash
.ci/run`` in a fresh clone of commit 4f636c5, with an empty HOME, passed in
23.8 minutes (1,425 s) while release 1.4's release run shared the machine
(ci-signoff-cluster 1,421 s, ci-benches 1,193 s, ci-layout 1,291 s). In a
fresh clone of commit b30a80a on the idle machine it passed in 18.2 minutes
(1,089 s; ci-signoff-cluster 1,086 s, ci-benches 796 s, ci-layout 869 s).
