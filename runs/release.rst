Release run
===========

Runs engine-signoff-9 and cluster-signoff-13 are one ``make signoff
SIGNOFF_JOBS=8`` in a clean clone of commit 726e558, with the die-area goals of
the locked limits in force. It took 87 minutes on a machine shared with a CI
run. Both levels were rebuilt from the committed files, and the routed DEF and
SPEF files of both levels came out identical to those of engine-signoff-8 and
cluster-signoff-12 (same SHA-256), although the stage scripts changed, since
the repair margins moved into the settings with the same values.

Both levels gave SIGNOFF PASS. The lock check is N/A in the clone, which has no
locked limits beside it, and passed in the working checkout (``signoff lock``,
LOCK PASS). The make target exits with status 2, because one own check fails.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 2181 s
   PASS  drc          3 of 3 items passed, 2940 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - engine-signoff-9
     - cluster-signoff-13
   * - die area
     - 26,715 um2 (goal 26,720)
     - 269,227 um2 (goal 269,230)
   * - setup slack, SS
     - +83.2 ps
     - +9.4 ps
   * - hold slack, FF
     - +5.6 ps
     - +3.5 ps
   * - port skew
     - 10.1 ps
     - 35.4 ps
   * - IR drop, worst rail
     - 0.18%
     - 1.14%
   * - three-pass throughput
     - 3,110 cycles per codeword
     - 400.1 cycles per codeword
   * - retry throughput
     - 9,523.4 cycles per codeword
     - 554.8 cycles per codeword
   * - mutation score
     - 100%
     - 90%
   * - line and branch coverage
     - 100% and 100%
     - 99.8% and 99.8%
   * - power, workload run
     - 49.0 mW
     - 405.7 mW

Own checks
----------

Every own check ran. All passed except the RC correlation, which stays in
signoff/pending with its three attempts.

.. code-block:: text

   SLVT CHECK PASS: SLVT share 3.6%, limit 35%
   SLVT CHECK PASS: SLVT share 4.4%, limit 35%
   UTILIZATION CHECK PASS: utilization 53.6% against 53% +- 1 point
   XCHECK PASS engine
   XCHECK PASS cluster
   SCAN SHIFT PASS: 8 chains, 1355 clocks
   SCAN SHIFT PASS: 32 chains, 2624 clocks
   setup  worst +0.0 ps: u_collector.u_output.out_data[70]$_DFFE_PP_/QN -> scan_lockup_ring/D (inside_top), a latch that borrows 21.3 ps, -21.3 ps at its opening edge
   FLAT TIMING PASS: func at the slow corner
     insertion 553.4 ps against 595, skew 57.8 ps against 100
     top share 278.0 ps against 295, engine share 271.1 ps against 300
   FLAT CLOCK PASS: func at the slow corner
   HANDOFF TIMING PASS: cluster, func at the slow corner
   PORT SLACKS PASS: build/handoff_compare/cluster_func_slow_slow.txt gives the slacks of build/handoff_compare/cluster_func_slow_reference_pin.txt within 0.2 ps
     estimated minus extracted: -61.4 to +7.1 ps, mean -6.8 ps, 6 endpoints over 20 ps  FAIL
   RC CORRELATION FAIL: engine slack of 6 of the worst endpoints off by more than 20 ps, up to 61.4 ps
   STAGE MARGINS PASS: engine
   STAGE MARGINS PASS: cluster

The flat worst setup path ends at the scan lockup latch, which borrows 21.3 ps
and so reads +0.0 ps. In the cluster's sign-off the same path has +9.4 ps. The
difference comes from the timers' reconvergence credit and from the flow's
parasitics against the sign-off's own extraction (record "Hand-off views timed
alone"). The worst flip-flop endpoint of the flat run has +16.6 ps. The
hand-off folders timed alone gave the figures of run handoff-timing-3 again.
The port-slack comparison of the engine's shift mode did not run, because
OpenROAD's timer drops the clock gate's arc with ``scan_en`` at 1.

Not run here: the own checks' fault targets (``make own-checks-fault``, which
each check's author saw fail), ``make proofs``, ``make fa-progress`` and
``make counter-wrap``. Their last runs are in the records named in the README.


Release 1.1 run
===============

Runs engine-signoff-10, cluster-signoff-14, engine-eco1-signoff-2 and
cluster-eco1-signoff-2 are one ``make signoff SIGNOFF_JOBS=8`` in a clean clone
of commit be2023e, which builds release 1.0 and then release 1.1 and runs the
sign-off command and the own checks of both. It took 154 minutes. While it
ran, the cluster testbench gained its fa_progress run (commits a5d345f and
208c3b7). The clone was fast-forwarded to a5d345f during the engine ECO's
sign-off, so that cluster-eco1-signoff-2 ran the first form of that run, and
``make signoff-cluster-eco1`` was run again in the same clone at 208c3b7
(cluster-eco1-signoff-3). The commits between be2023e and 208c3b7 change only
the cluster's testbench patch, the cluster ECO's design file, the ECO
engine's picture and documents, so the layouts are those of the run.

Release 1.0 rebuilt to the same routed DEF and SPEF files as engine-signoff-9
and cluster-signoff-13, and the ECO to the same files as the working
checkout's eco1-layout-1 (same MD5 sums, the ECO engine's DEF 70e0cfd4).

.. code-block:: text

   SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS engine_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check is N/A in the clone, which has no locked limits beside it, and
passes in the working checkout. The record check wrote the ECO
configurations' first rows to runs/signoff.csv, which is committed from the
clone. The make target exits with status 2, because the release's RC
correlation fails as before.

.. list-table:: Sign-off figures of release 1.1
   :header-rows: 1

   * - figure
     - engine-eco1-signoff-2
     - cluster-eco1-signoff-3
   * - setup slack, SS
     - +83.5 ps
     - +9.4 ps
   * - hold slack, FF
     - +5.6 ps
     - +3.5 ps
   * - frozen check
     - 368 cells added, 119 removed, 0 resized, 0 moved, 862 nets rerouted
     - ports, netlist, clock tree and logic as release 1.0
   * - longest finite-alphabet iteration at the ports
     - 5,377 cycles (goal 7,168)
     - 6,028 cycles, each engine in turn
   * - three-pass and retry throughput
     - 3,110 and 9,523.4 cycles per codeword
     - 400.1 and 554.8 cycles per codeword
   * - IR drop, worst rail
     - 0.18%
     - 1.14%
   * - mutation score, all and control
     - 100% and 100%
     - 90% and 100% (the three survivors of release 1.0's draw)
   * - power, workload run
     - 49.1 mW
     - 405.9 mW

Every own check of release 1.1 passed:

.. code-block:: text

   ECO DIFF PASS: 9924 points equal in build/eco1/engine/eco/self_test/patched_release.v
   ECO PLACEMENT PASS: no cell of build/eco1/engine/eco1_start_places.txt moved in build/eco1/engine/6_final.odb
   the top of release 1.1 is that of release 1.0
   engine fa_stream         fa_result_wait_worst 265 fa_result_leave_worst 401  BENCH PASS
   cluster                  fa_result_wait_worst 2851 fa_result_leave_worst 3596 (tag 00)  BENCH PASS
   SLVT CHECK PASS: SLVT share 3.6%, limit 35%
   SLVT CHECK PASS: SLVT share 4.4%, limit 35%
   XCHECK PASS engine
   XCHECK PASS cluster
   SCAN SHIFT PASS: 8 chains, 1362 clocks
   SCAN SHIFT PASS: 32 chains, 2626 clocks
   SCAN INPUTS PASS: 8 scan inputs of ldpc_engine reach 8 scan-data pins, and all 8795 scan flip-flops take their scan enable from scan_en alone
   FLAT TIMING PASS: func at the slow corner
     insertion 553.4 ps against 595, skew 57.8 ps against 100
   FLAT CLOCK PASS: func at the slow corner
   HANDOFF TIMING PASS: cluster, func at the slow corner

The change list's equivalence with the patched RTL, both latency benches and
the moved-cell check's fault ran in the same target. The flat worst setup path
is the release's, at the scan lockup latch, and the flat worst hold is +6.4
ps at FF. Not run here: ``make fa-progress`` (run fa-progress-2),
``make own-checks-fault`` and ``make proofs``.


Release 1.2 run
===============

Runs engine-signoff-11, cluster-signoff-15, engine-eco1-signoff-3,
cluster-eco1-signoff-4 and cluster-rev2-signoff-1 are one ``make signoff`` in
a clean clone of commit cca59df, which builds releases 1.0, 1.1 and 1.2 and
runs the sign-off command and the own checks of all three, three parts at a
time at ``-j 5``. The layouts took 6 minutes. The revised top rebuilt to the
layout of run rev2-route-4, and releases 1.0 and 1.1 to those of their
release runs (the same DEF and SPEF files as the working checkout's).

The release cluster's part was killed by the kernel 605 s in, while three
cluster sign-offs ran side by side on the machine's 47 GB; it had passed
placement, design, equiv, crossings, grid and rtl. ``make signoff-cluster``
was run again alone in the same clone at the same commit
(cluster-signoff-15). The Makefile now starts the revised top's sign-off only
after release 1.0's cluster, so that no more than two cluster sign-offs run at
a time.

.. code-block:: text

   SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_rev2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record   (run again alone)

The whole run took 143 minutes. The cluster's part, run again from 15:15
while the two other clusters were in their DRC, took 80 minutes. The record check wrote cluster_rev2's first rows
to runs/signoff.csv, which is committed from the clone; the lock check is N/A
in the clone, which has no locked limits beside it, and passes in the working
checkout. Release 1.0's own checks passed but for the RC correlation, which
fails as before (signoff/pending), and release 1.1's all passed.

.. list-table:: Sign-off figures of release 1.2's top
   :header-rows: 1

   * - figure
     - release 1.1 (cluster-eco1-signoff-4)
     - release 1.2 (cluster-rev2-signoff-1)
   * - placed cells, without taps, fill and decaps
     - 34,314
     - 25,616 (goal 27,000)
   * - cell area
     - 4,676.9 um2
     - 3,884.6 um2
   * - setup slack at SS, hold slack at FF
     - +9.4 ps, +3.5 ps
     - +8.7 ps, +6.5 ps
   * - clock skew, port skew
     - 48.4 ps, 35.4 ps
     - 44.4 ps, 26.9 ps
   * - static IR drop, worst rail
     - 1.14%
     - 1.14%
   * - power of the workload run, the top's own
     - 405.9 mW, 13.4 mW
     - 404.9 mW, 12.4 mW
   * - wire length
     - 764,392 um
     - 788,396 um
   * - frozen check
     - ports, netlist, clock tree and logic as release 1.0
     - ports, pin shapes, pin order and outline as release 1.0
   * - mutation score, all and control
     - 90% and 100%
     - 90% and 100%

The revised top's setup at SS is 0.7 ps below release 1.1's and stays in
signoff/pending (record "Routing of the revised top"). Its own checks all
passed:

.. code-block:: text

   FLAT TIMING PASS: func at the slow corner     setup +10.6 ps (cw_tlast -> u_ingress.out_last), hold +9.4 ps
   FLAT TIMING PASS: func at the fast corner     hold +6.4 ps
   FLAT CLOCK PASS: func at the slow corner      insertion 545.2 ps against 595, skew 56.2 ps against 100
   FLAT CLOCK PASS: func at the fast corner      insertion 380.9 ps, skew 75.6 ps
   FLAT LATCHES PASS: func at the slow corner, 18 latches, none borrows
   FLAT LATCHES PASS: shift at the slow corner, 18 latches, none borrows
   SCAN SHIFT PASS: 32 chains, 2626 clocks
   SCAN INPUTS PASS: 32 scan inputs of ldpc_cluster reach 32 scan-data pins
   XCHECK PASS cluster
   SLVT CHECK PASS: SLVT share 3.9%, limit 35%
   HANDOFF TIMING PASS: cluster, func and shift at the slow and fast corners
   FLOORPLAN CHECK PASS
   STAGE MARGINS PASS: cluster_rev2


Release 1.3, first run
======================

Runs engine-signoff-12, cluster-signoff-16, engine-eco1-signoff-4,
cluster-eco1-signoff-5, cluster-rev2-signoff-2, engine-rev2-signoff-3 and
cluster-rev3-signoff-1 are one ``make signoff`` in a clean clone of commit
9c4b909, which builds releases 1.0 to 1.3 and runs the sign-off command and
the own checks of all four, three parts at a time at ``-j 5``: the three
engines side by side, then the tops two at a time. It took 172 minutes (the
layouts 12, the engines 26 to 31, each pair of tops 61 to 69), and no part
ran out of memory (at most about 32 GB in use). A CI run shared the machine
for its first 17 minutes.

.. code-block:: text

   SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_rev2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_rev2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF FAIL cluster_rev3 (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, rebuilt, faults, record

cluster_rev3 failed on the slew at the revised engines' ``cw_tready``
outputs into release 1.2's top (at SS: load_slew12673/A 368.8 ps and
u_engine3/cw_tready 362.9 ps against 320 ps; five pins at SS and two at TT).
Its slack held (+8.7 ps of setup at SS, +6.5 ps of hold at FF), as did its
IR drop (1.14%) and the rest of its checks. The engine's own sign-off passed
with 40,796 placed cells, +86.9 ps of setup at SS, +8.1 ps of hold at FF,
0.29% of IR drop and 48.9 mW in the workload run (release 1.1: 45,226 cells,
+83.5 ps, +5.6 ps, 0.18% and 49.1 mW).

Own checks: release 1.0's fail only on the RC correlation, as before,
release 1.1's and 1.2's pass, and release 1.3's pass but for the top's hold
into the revised engines by the flow's timing (HOSTING FAIL: 3 inputs under
min(11.5 ps, their earlier slack)). Release 1.3's flat timing reads +10.6 ps
of setup at SS with no latch borrowing and +8.3 ps of hold at FF, its flat
clock 547.0 ps of insertion and 94.4 ps of skew at SS (379.2 and 74.0 ps at
FF), its port registers lie within 7.0 ps of release 1.1's at SS, its SLVT
shares are 2.8% and 3.2%, and its scan shift passes through the engine's 8
chains and the cluster's 32. Releases 1.0 to 1.2 rebuilt to the layouts of
their release runs. The record check wrote engine_rev2's and cluster_rev3's
first rows to runs/signoff.csv, committed from the clone.

Release 1.3 run
===============

Runs engine-signoff-13, cluster-signoff-17, engine-eco1-signoff-5,
cluster-eco1-signoff-6, cluster-rev2-signoff-3, engine-rev2-signoff-4 and
cluster-rev3-signoff-2 are one ``make signoff`` in a clean clone of commit
08fd292, whose revised engine puts every output's port buffer at its pin
(run engine-rev2-16). The run builds releases 1.0 to 1.3 and runs the
sign-off command and the own checks of all four with the first run's
schedule: three parts at a time at ``-j 5``, the three engines side by side,
then the tops two at a time. It took 239 minutes (the layouts 12, the
engines 55 to 62, each pair of tops 84 to 86, the own checks 2 to 12), and no
part ran out of memory (at most about 33 GB in use). CI runs shared the
machine through the layouts and the engines, until 67 minutes into the run:
a first one, started with the environment cleared, stopped at ci-layout for
want of the kit's path variable, and a second one passed (record "CI time").
The engines took about 25 minutes longer than in the first run. The pairs of
tops, which ran alone, took 84 to 86 minutes against 61 to 69, their mutant
checks 54 to 60 minutes; the cause was not read.

.. code-block:: text

   SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine_rev2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_rev2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_rev3: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check is N/A in the clone, which has no locked limits beside it; run
alone in the working checkout at commit 08fd292 (``signoff run CONFIG --only
lock``), it passed at all seven configurations. cluster_rev3's electrical
check passes with the worst slew of the top at ``_27892_/A2``, 318.1 ps at SS
against 320 ps, the same pin as in release 1.2 (319.1 ps). The top keeps
+8.7 ps of setup at SS and +6.5 ps of hold at FF, 1.14% of IR drop and
403.9 mW. The engine's own sign-off passed with 40,773 placed cells, +98.2 ps
of setup at SS, +8.9 ps of hold at FF, 0.29% of IR drop and 48.9 mW in the
workload run (release 1.1: 45,226 cells, +83.5 ps, +5.6 ps, 0.18% and
49.1 mW).

Own checks: release 1.0's fail only on the RC correlation, as before,
release 1.1's and 1.2's pass, and release 1.3's pass but for the top's hold
into the revised engines by the flow's timing (HOSTING FAIL: 3 inputs under
min(11.5 ps, their earlier slack), signoff/pending rev3_hosting). Release
1.3's flat timing reads +10.6 ps of setup at SS with no latch borrowing and
+8.3 ps of hold at FF (+8.5 ps at SS), its flat clock 546.6 ps of insertion
and 93.1 ps of skew at SS (378.7 and 73.4 ps at FF), its port registers lie
within 7.7 ps of release 1.1's at SS and 3.7 ps at FF, its stage margins
pass with the rows of stage-margins-engine-rev2-5, its SLVT shares are 2.6%
and 3.0%, and its scan shift passes through the engine's 8 chains and the
cluster's 32. The routed DEF and SPEF files of releases 1.0 to 1.2 and of
release 1.3's engine came out identical to those of the working checkout's
build, which holds the earlier release runs' layouts and run engine-rev2-16
(same MD5), as did the revised engine's Liberty views; the GDS files differ,
since they carry the time of writing. The record check rewrote
engine_rev2's and cluster_rev3's rows of runs/signoff.csv, committed from
the clone.


Release 1.4 run
===============

Runs engine-eco2-signoff-2 and cluster-eco2-signoff-1 are one ``make
signoff SIGNOFF_PARTS="signoff-engine-eco2 signoff-cluster-eco2
own-checks-eco2 flat-clock-tops" SIGNOFF_JOBS=10`` in a clean clone of
commit 4f636c5. The run builds releases 1.0 to 1.4 to GDS and their views,
as the full run does, and then runs only release 1.4's sign-off and own
checks and the flat clock check on the top of every release. Releases 1.0 to
1.3 keep the sign-off of release 1.3's run, whose files are not kept, so no
byte comparison with them was made. Their routed DEF and SPEF files in the
clone equal those of the working checkout's build, made from the same
scripts this session (release 1.0's and 1.1's engines, release 1.3's engine
and release 1.2's top; release 1.0's top was not built there), and the flat
clock figures of the earlier tops equal those that their own release runs
and the integration notes give, to 0.1 ps. The run took 87 minutes: the
layouts 12, engine_eco2 30 beside the flat clock check (3), cluster_eco2 39
and the own checks 5. A CI run shared the machine from 13 to 37 minutes into
the sign-off parts (record "CI time").

.. code-block:: text

   SIGNOFF PASS engine_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check is N/A in the clone, which has no locked limits beside it; in
the working checkout it passes at both configurations. The engine passed
with 40,897 placed cells, +98.5 ps of setup at SS and +8.9 ps of hold at FF,
0.29% of IR drop and 48.9 mW in the workload run; its frozen check counted
196 cells added, 72 removed, none moved and 537 nets rerouted; its nine bench
runs passed on the RTL and, from three random starts and all ones, on the
synthesized and final netlists; coverage read 100% of lines and branches and
the mutant check caught 30 of 30 and 20 of 20. The top passed with +8.7 ps of
setup at SS (``cw_tdata[42]`` to ``u_ingress.out_data[42]``), +6.5 ps of
hold at FF, the worst slew 318.1 ps at ``_27892_/A2`` against 320 ps, 1.14%
of IR drop and 404.0 mW, as in release 1.3; its ten bench runs took 92 s
against the 40 s that the command asks for, and its mutant check caught 28
of 30 (the two survivors of signoff/pending, bench_cluster_survivors) and 20
of 20, with three more proved equivalent by the command.

.. code-block:: text

   flat-clock-tops, func mode, insertion and skew (ps)
   top          clk SS         clk FF         ring_clk SS    ring_clk FF
   release 1.0  553.4  57.8    389.9  71.5    387.0  22.4    248.6  17.4
   release 1.1  553.4  57.8    389.9  71.5    387.0  22.2    248.7  17.5
   release 1.2  545.2  56.2    380.9  75.6    399.8  25.8    261.4  16.3
   release 1.3  546.6  93.1    378.7  73.4    406.2  26.3    266.0  20.9
   release 1.4  546.6  93.0    378.7  73.4    406.3  26.3    266.0  20.9
   FLAT CLOCK PASS at both corners on every top

Own checks of release 1.4: the change list's proof and self-test, the
placement check (no start cell moved), the top byte for byte release 1.3's,
the latency and hold-back benches, flat timing (+10.6 ps of setup at SS with
no latch borrowing, +8.3 ps of hold at FF and +8.6 ps at SS), the flat clock,
scan shift through the engine's 8 chains and the cluster's 32, the scan
inputs, the four-state check on the RTL and on the routed netlists of both
levels, the SLVT shares (2.6% and 3.0%), both hand-off folders timed alone
and the port registers' clock against release 1.3's (within 1.6 ps at SS)
passed. The hosting check failed on the same 3 inputs as release 1.3's
(HOSTING FAIL: 3 inputs under min(11.5 ps, their earlier slack), least
6.39 ps at ``scan_in[2]``; signoff/pending eco2_hosting). ``make
own-checks-eco2-fault``, run in the working checkout on the same layouts,
passed: the placement check fails on a start with one cell moved, and the
four-state check on release 1.3's netlists. The record check wrote
engine_eco2's and cluster_eco2's rows of runs/signoff.csv, committed from
the clone.
