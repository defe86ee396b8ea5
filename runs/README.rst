Runs
====

Each row is one run of the flow or of a study that decided something. Slack
is at the slow corner (SS, 0.63 V, 100 C) with 30 ps setup uncertainty and 5%
derates, against the 1,000 ps clock. Up to detailed placement the clocks are
ideal, so hold figures there only show the order of the later repair. From the
clock tree on, clocks are propagated and hold is given at the fast corner. DRC
is the router's own count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - cells
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
   * - engine-synthesis-1
     - 35cbac5
     - engine
     - synthesis
     - 52,054
     - not placed
     - +1 (estimate)
     - not reported
     - not timed
     - not run
     - not run
   * - engine-synthesis-2
     - 1a58479
     - engine
     - synthesis
     - 44,760
     - not placed
     - 0 (estimate)
     - not reported
     - not timed
     - not run
     - not run
   * - cluster-place-1
     - bdc1cec (flow before its commit)
     - cluster
     - detailed placement
     - 40,968
     - 82.3%
     - -376.3
     - -428,853
     - +17.1
     - not run
     - not run
   * - engine-place-1
     - 94ca6ca
     - engine
     - detailed placement
     - 51,993
     - 53.9%
     - +60.8
     - 0
     - -5.1
     - not run
     - not run
   * - cluster-place-2
     - 94ca6ca
     - cluster
     - detailed placement
     - 40,991
     - 82.1%
     - 0.0
     - 0
     - +14.6
     - not run
     - not run
   * - engine-route-1
     - 8cdb8c1 (closed pair)
     - engine
     - global route
     - 57,182
     - 55.9%
     - -345.3
     - -15,622
     - +8.7 (FF)
     - 0 reported
     - not run
   * - engine-route-2
     - be31c1a
     - engine
     - global route
     - 57,859
     - 56.1%
     - +37.0
     - 0
     - +8.8 (FF)
     - not printed after the last reroute
     - not run
   * - engine-place-2
     - be31c1a
     - engine
     - detailed placement
     - 51,668
     - 53.7%
     - +58.3
     - 0
     - -4.8
     - not run
     - not run
   * - cluster-place-3
     - be31c1a
     - cluster
     - detailed placement
     - 40,721
     - 82.1%
     - 0.0
     - 0
     - +18.2
     - not run
     - not run
   * - engine-route-3
     - 1996227
     - engine
     - detailed route, fill, GDS
     - 57,094 (and fill)
     - 55.8% (97.4% with fill)
     - +46.2
     - 0
     - +5.8 (FF)
     - not printed after the last reroute
     - 0
   * - cluster-place-4
     - 1996227
     - cluster
     - detailed placement
     - 41,051
     - 82.1%
     - +19.0
     - 0
     - +17.4
     - not run
     - not run
   * - engine-place-3
     - 72e90fd
     - engine
     - detailed placement
     - 51,718
     - 53.7%
     - +51.8
     - 0
     - -4.6
     - not run
     - not run
   * - engine-signoff-1
     - 72e90fd
     - engine
     - sign-off on the final layout
     - 57,439 (and fill)
     - 55.9% (97.4% with fill)
     - +38.6 (sign-off, SS)
     - 0
     - +7.8 (sign-off, FF)
     - not printed after the last reroute
     - 0 (router and sign-off deck)
   * - cluster-place-5
     - 72e90fd
     - cluster
     - detailed placement
     - 40,715
     - 82.1%
     - +44.0
     - 0
     - +18.9
     - not run
     - not run
   * - engine-signoff-2
     - 66f2eb0 (layout of engine-signoff-1)
     - engine
     - sign-off with --record, SIGNOFF PASS
     - 57,439 (and fill)
     - 55.9% (97.4% with fill)
     - +38.6 (sign-off, SS)
     - 0
     - +7.8 (sign-off, FF)
     - not printed after the last reroute
     - 0
   * - engine-signoff-3
     - 12b8f14
     - engine
     - sign-off with --record, SIGNOFF PASS
     - 58,064 (and fill)
     - 56.1% (97.4% with fill)
     - +66.3 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0
   * - cluster-cts-8
     - b9868a3
     - cluster
     - fill and extraction
     - 48,878 (and fill)
     - 82.4% (98.0% with fill)
     - +24.8 (extracted)
     - 0
     - +6.2 (extracted, FF)
     - 0
     - 0
   * - cluster-flat-2
     - b9868a3 (layout of cluster-cts-8)
     - both, flat
     - flat timing and clock
     - 372,461 (both levels, before fill)
     - not applicable
     - +8.9 (flat, SS)
     - 0
     - +6.1 (flat, FF)
     - not applicable
     - not applicable
   * - rc-correlation-2
     - 3497e67 (layout of engine-signoff-3)
     - engine
     - RC table against extraction
     - 58,064
     - 56.1%
     - +59.8 extracted, +47.2 estimated
     - 0
     - not compared
     - not applicable
     - not applicable
   * - stage-margins-2
     - 3497e67 (layout of engine-signoff-3)
     - engine
     - stage margins against extraction
     - 58,064
     - 56.1%
     - +59.8 (extracted)
     - 0
     - not compared
     - not applicable
     - not applicable
   * - cluster-signoff-1
     - e6ff76e (layout of cluster-cts-8)
     - cluster
     - sign-off, five checks fail (see its record)
     - 48,878 (and fill)
     - 82.4% (98.0% with fill)
     - +10.6 (sign-off, SS)
     - 0
     - +8.3 (sign-off, FF)
     - 0
     - 278,860 (M6 width and V6 spacing in the grid)
   * - cluster-signoff-4
     - fb9420d
     - cluster
     - sign-off, stopped after IR drop failed (3.19%)
     - 47,990 (and fill)
     - 82.3% (98.0% with fill)
     - +10.1 (sign-off, SS)
     - 0
     - +8.7 (sign-off, FF)
     - 0
     - 0 (router); deck not finished
   * - cluster-signoff-6
     - 0f2c83c
     - cluster
     - sign-off with --record, SIGNOFF OPEN (IR drop on VSS)
     - about 48,000 (and fill)
     - 82.3% (98.0% with fill)
     - +2.3 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 0
     - 0 (sign-off)
   * - cluster-flat-3
     - fb9420d (layout of cluster-signoff-4)
     - both, flat
     - flat timing and clock
     - 372,000 (both levels, before fill)
     - not applicable
     - +11.9 (flat, SS)
     - 0
     - +6.1 (flat, FF)
     - not applicable
     - not applicable
   * - cluster-flat-4
     - 0f2c83c (layout of cluster-signoff-6)
     - both, flat
     - flat timing and clock
     - about 372,000 (both levels, before fill)
     - not applicable
     - +4.1 (flat, SS)
     - 0
     - +6.1 (flat, FF)
     - not applicable
     - not applicable
   * - engine-signoff-4
     - 6fe18ca (layout of engine-signoff-3)
     - engine
     - sign-off with --record, SIGNOFF PASS
     - 58,064 (and fill)
     - 56.1% (97.4% with fill)
     - +66.3 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0
   * - cluster-grid-2
     - 6fe18ca
     - cluster
     - detailed route (grid on the engines' middle line)
     - 50,700
     - 82.4%
     - +10.3
     - 0
     - +2.2
     - 0
     - 0
   * - cluster-signoff-7
     - 6fe18ca (layout of cluster-grid-2)
     - cluster
     - sign-off with --record, not finished when recorded (clocks and the pending IR row fail)
     - 50,700 (and fill)
     - 82.4%
     - +10.7 (sign-off, SS)
     - 0
     - +12.5 (sign-off, FF)
     - 0
     - DRC not finished
   * - engine-synthesis-3
     - e881ffc
     - engine
     - synthesis (32 lanes)
     - 37,221
     - not placed
     - -3 (estimate)
     - not reported
     - not timed
     - not run
     - not run
   * - engine-place-4
     - ba66676 (32 lanes, before the review fixes)
     - engine
     - detailed route, trial
     - 48,622
     - 55.5%
     - +88.2 (flow), -10.5 (sign-off, scan_in to its first flop, func)
     - 0
     - +7.7
     - 0
     - 0
   * - cluster-place-6
     - ba66676 with the grid and the top's taps
     - cluster
     - detailed route, trial
     - 39,673
     - 81.9%
     - +16.5 (flow), +4.5 (sign-off)
     - 0
     - +6.8 (flow), +11.0 (sign-off, FF)
     - 0
     - 0
   * - engine-signoff-5
     - e881ffc (layout of commit 23bc1b0)
     - engine
     - sign-off with --record, SIGNOFF PASS
     - 47,966 (and fill)
     - 55.7%
     - +83.2 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
   * - rc-correlation-3
     - 23bc1b0
     - engine
     - RC table check on engine-signoff-5
     - 47,966
     - 55.7%
     - every layer within 4.6%, slack spread -61.4 to +7.1
     - not reported
     - not timed
     - not run
     - not run
   * - cluster-signoff-8
     - e9dc6ff (layout of cluster-grid-2, 64 lanes)
     - cluster
     - sign-off with --record, SIGNOFF FAIL on clocks alone (port skew 69 ps)
     - 50,700 (and fill)
     - 82.4%
     - +10.7 (sign-off, SS)
     - 0
     - +12.5 (sign-off, FF)
     - 0
     - 0
   * - cluster-signoff-9
     - e881ffc (layout of commit 23bc1b0)
     - cluster
     - sign-off with --record, SIGNOFF FAIL on the mutation score alone (83.3%)
     - 38,966 (and fill)
     - 81.8%
     - +16.4 (sign-off, SS)
     - 0
     - +2.1 (sign-off, FF)
     - 0
     - 0
   * - cluster-flat-5
     - 23bc1b0
     - cluster
     - flat timing and clock of cluster-signoff-9's layout
     - 422,694
     - 81.8%
     - +15.8 (flat, SS)
     - 0
     - +0.0 (flat, FF)
     - not run
     - not run
   * - engine-signoff-6
     - 57a2850
     - engine
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - 47,966 (and fill)
     - 55.7%
     - +83.2 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
   * - cluster-signoff-10
     - 57a2850
     - cluster
     - ``make signoff`` from a clean checkout, SIGNOFF PASS (mutation score 90%)
     - 38,966 (and fill)
     - 81.8%
     - +16.4 (sign-off, SS)
     - 0
     - +2.1 (sign-off, FF)
     - 0
     - 0
   * - cluster-cells-D
     - bc2d7ca
     - cluster
     - GDS, sign-off ``--only timing,clocks``: port delays cleared before each second constraint read
     - 38,144 (and fill)
     - 81.8%
     - +9.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
   * - cluster-flat-6
     - a7d40a7
     - cluster
     - flat timing and clock of cluster-cells-D's layout (own checks)
     - 421,872
     - 81.8%
     - -0.0 (flat, SS, no endpoint below 0)
     - 0
     - +6.4 (flat, FF)
     - not run
     - not run
   * - cluster-skew-1
     - ea9d922
     - cluster
     - sign-off of timing and clocks, port skew 70.8 ps against 50
     - 50,140
     - 82.4%
     - +12.7 (sign-off, SS)
     - 0
     - +10.9 (sign-off, FF)
     - 0
     - 0
   * - engine-signoff-7
     - 269fa97 (layout of engine-signoff-3)
     - engine
     - sign-off with --record, SIGNOFF PASS
     - 58,064 (and fill)
     - 56.1% (97.4% with fill)
     - +66.3 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0
   * - cluster-signoff-11
     - 269fa97
     - cluster
     - sign-off with --record, SIGNOFF PASS (port skew 39.3 ps)
     - 49,343 (and fill)
     - 82.4%
     - +26.5 (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
   * - engine-signoff-8
     - 31b5b3f
     - engine
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - 47,966 (and fill)
     - 55.7%
     - +83.2 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
   * - cluster-signoff-12
     - 31b5b3f
     - cluster
     - ``make signoff`` from a clean checkout, SIGNOFF PASS (mutation score 90%)
     - 38,144 (and fill)
     - 81.8%
     - +9.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
   * - stage-margins-4
     - 1971a30 (layout of engine-signoff-8)
     - engine
     - stage margins against extraction, every endpoint
     - 47,966
     - 55.7%
     - +77.0 (extracted)
     - 0
     - not compared
     - not applicable
     - not applicable
   * - stage-margins-4
     - 1971a30 (layout of cluster-signoff-12)
     - cluster
     - stage margins against extraction, every endpoint
     - 38,144
     - 81.8%
     - +0.0 (extracted, a borrowing lockup latch)
     - 0
     - not compared
     - not applicable
     - not applicable
   * - handoff-timing-1
     - bfbac7d (layouts of engine-signoff-8 and cluster-signoff-12)
     - both
     - hand-off folders timed alone, the router's timer, both modes
     - 47,966 and 38,144
     - 55.7% and 81.8%
     - +77.0 and +0.0 (SS, the cluster's lockup latch borrows 21.3)
     - 0
     - +6.4 and +6.3 (FF)
     - not run
     - not run
   * - handoff-timing-2
     - bfbac7d (layouts of engine-signoff-8 and cluster-signoff-12)
     - both
     - hand-off folders timed alone, OpenROAD's timer; the engine's shift mode fails on 9,226 unconstrained endpoints
     - 47,966 and 38,144
     - 55.7% and 81.8%
     - +82.2 and +0.9 (SS)
     - 0
     - +6.4 and +6.4 (FF)
     - not run
     - not run
   * - cluster-flat-7
     - a4f0754 (layout of cluster-signoff-12)
     - cluster
     - flat timing of the release build, worst path signed (own checks)
     - 421,872
     - 81.8%
     - +0.0 (flat, SS, lockup latch borrows 21.3, -21.3 at its opening edge)
     - 0
     - +6.4 (flat, FF)
     - not run
     - not run
   * - rc-correlation-4
     - 31b5b3f with a 40 um wire-length limit at global route (taken out)
     - engine
     - RC table check on a trial layout, slack spread -43.9 to +10.8
     - 50,080
     - 56.2%
     - +41.0 extracted, +25.7 estimated
     - 0
     - +7.4 (FF)
     - not read
     - 0
   * - rc-correlation-5
     - 31b5b3f with the pair's channel kept free of cells (taken out)
     - engine
     - RC table check on a trial layout, slack spread -41.6 to +20.8
     - 47,903
     - 55.6%
     - +77.8 extracted, +72.0 estimated
     - 0
     - +7.1 (FF)
     - not read
     - 0
   * - handoff-timing-3
     - e02c48c (layouts of engine-signoff-8 and cluster-signoff-12)
     - both
     - hand-off folders timed alone with the numeric constraints of each corner, both modes; port slacks within 0.11 ps of the reference-pin form
     - 47,966 and 38,144
     - 55.7% and 81.8%
     - +77.0 and +0.0 (SS, the cluster's lockup latch borrows 21.3)
     - 0
     - +6.4 and +6.3 (FF)
     - not run
     - not run
   * - engine-signoff-9
     - 726e558
     - engine
     - release run, ``make signoff`` from a clean checkout with the die-area goal, SIGNOFF PASS; layout identical to engine-signoff-8
     - 47,966 (and fill)
     - 55.7%
     - +83.2 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
   * - cluster-signoff-13
     - 726e558
     - cluster
     - release run, ``make signoff`` from a clean checkout with the die-area goal, SIGNOFF PASS (mutation score 90%); layout identical to cluster-signoff-12
     - 38,144 (and fill)
     - 81.8%
     - +9.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
   * - fa-progress-2
     - 32fbd2a
     - engine
     - release 1.1's port schedule in the engine unit testbench, zero-pass codewords back to back: 5,205 cycles an iteration against 7,168 (53,732 in release 1.0)
     - not placed
     - not placed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
   * - fa-progress-3
     - 32fbd2a
     - engine
     - the same under the retry workload (``+stream=workload``): 3,706 cycles an iteration, as in release 1.0
     - not placed
     - not placed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
   * - eco1-plan-1
     - c425828
     - engine
     - release 1.1's change list: 55 changed points and 8 new registers, 119 cells out and 368 in, proven equal to the patched RTL
     - 48,215 (netlist, taps included)
     - not placed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
   * - eco1-layout-1
     - c425828
     - engine
     - layout ECO on the routed release engine, no start cell moved, only the changed nets routed again
     - 48,215 (and fill)
     - 55.8%
     - +77.0 (flow, SS)
     - 0
     - +6.4 (flow, FF)
     - 0
     - 0
   * - engine-eco1-signoff-1
     - 32fbd2a
     - engine
     - sign-off of release 1.1's engine in the working checkout: 29 checks passed, the record failed for want of its row
     - 48,215 (and fill)
     - 55.8%
     - +83.5 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
   * - cluster-eco1-signoff-1
     - 32fbd2a
     - cluster
     - sign-off of release 1.1's cluster in the working checkout: 28 checks passed, levels failed on engine-eco1-signoff-1's verdict and the record for want of its row
     - 38,144 (and fill)
     - 81.8%
     - +9.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
   * - cl-fa-bench
     - a5d345f
     - cluster
     - the cluster testbench's fa_progress run: one-iteration decodes at one engine read 5,898 to 6,029 cycles against 7,168; the cluster draw's survivor in the changed logic reads 7,463
     - not placed
     - not placed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
   * - cl-fa2-bench
     - 208c3b7
     - cluster
     - the cluster testbench's fa_progress run over all eight engines: windows 5,898 to 6,028 cycles; the port fault in u_engine0 alone or u_engine5 alone reads 7,332 and fails
     - not placed
     - not placed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
   * - engine-signoff-10
     - be2023e
     - engine
     - release 1.0 rebuilt in release 1.1's run, SIGNOFF PASS; layout identical to engine-signoff-9
     - 47,966 (and fill)
     - 55.7%
     - +83.2 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
   * - cluster-signoff-14
     - be2023e
     - cluster
     - release 1.0 rebuilt in release 1.1's run, SIGNOFF PASS; layout identical to cluster-signoff-13
     - 38,144 (and fill)
     - 81.8%
     - +9.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
   * - engine-eco1-signoff-2
     - be2023e
     - engine
     - release 1.1's run, SIGNOFF PASS; layout identical to eco1-layout-1
     - 48,215 (and fill)
     - 55.8%
     - +83.5 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
   * - cluster-eco1-signoff-2
     - a5d345f
     - cluster
     - release 1.1's run, SIGNOFF PASS with the first form of the cluster's fa_progress run (one engine timed; the draw's survivor in u_engine0's port scheduler survived)
     - 38,144 (and fill)
     - 81.8%
     - +9.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
   * - cluster-eco1-signoff-3
     - 208c3b7
     - cluster
     - ``make signoff-cluster-eco1`` again in the release run's clone with the fa_progress run over all eight engines, SIGNOFF PASS, mutants 27 of 30 and 20 of 20 (the three survivors of release 1.0's draw)
     - 38,144 (and fill)
     - 81.8%
     - +9.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
   * - hold-drift-1
     - d724801 with ``scripts/hold_drift.py`` (release top in ``build/cluster``)
     - cluster
     - hold at SS and FF from global route against extraction; margin 80.5 ps at FF and 89.1 ps at SS for +3.5 ps, set by engine-launched paths
     - 38,144
     - 81.8%
     - +0.0 (extracted, a borrowing lockup latch)
     - 0
     - +8.6 (extracted, FF)
     - not read
     - not read
   * - rev2-place-G
     - f8c73c6 with the settings of its record
     - cluster (release 1.2)
     - detailed placement
     - 26,955
     - 81.4%
     - +56.0 (estimate)
     - 0
     - not timed
     - not run
     - not run
   * - rev2-cts-L
     - f8c73c6 with the settings of its record
     - cluster (release 1.2)
     - global route
     - 34,702
     - 81.6%
     - +0.6 (estimate)
     - 0
     - +8.0 (FF)
     - 0
     - not run
   * - rev2-cts-V
     - 900a57d with the settings of its record
     - cluster (release 1.2)
     - global route
     - 32,435
     - 81.6%
     - -0.1 (estimate)
     - -0.1
     - +7.7 (FF)
     - 0
     - not run
   * - rev2-route-V
     - 900a57d with the settings of its record
     - cluster (release 1.2)
     - detailed route, stopped
     - 32,435
     - 81.6%
     - -8.1 (extracted)
     - -76.3
     - +3.2 (FF)
     - 0
     - 162,780
   * - rev2-route-AB
     - 685e243 with the settings of its record
     - cluster (release 1.2)
     - final
     - 33,277
     - 81.6%
     - +26.2 (extracted)
     - 0
     - +4.9 (FF)
     - 0
     - 0
   * - hold-drift-rev2-AB
     - 685e243 (``make hold-drift-rev2`` on rev2-route-AB)
     - cluster (release 1.2)
     - hold from global route against extraction; ends within 30 ps lose at most 20.2 ps at the ingress, 5.0 ps elsewhere
     - 33,277
     - 81.6%
     - not read
     - not read
     - not read
     - not read
     - not read
   * - rev2-route-1
     - 685e243
     - cluster (release 1.2)
     - detailed route, stopped
     - 29,016
     - 81.5%
     - +21.0 (extracted)
     - 0
     - -11.4 (FF)
     - 0
     - 33,807
   * - rev2-route-GE
     - 1910b9d with 9 ps after the route
     - cluster (release 1.2)
     - detailed route
     - 29,415
     - 81.5%
     - +23.7 (extracted)
     - 0
     - +1.6 (FF)
     - 0
     - 0
   * - rev2-signoff-GM
     - 1910b9d with 24 ps at global route (``signoff run --only slack,clocks``)
     - cluster (release 1.2)
     - sign-off slack and clocks
     - 31,241
     - 81.6%
     - +10.0 (sign-off)
     - 0
     - -0.5 (sign-off, FF)
     - 0
     - 0
   * - rev2-route-3
     - 7478f91
     - cluster (release 1.2)
     - final
     - 29,543
     - 81.5%
     - +13.2 (extracted)
     - 0
     - +1.8 (FF)
     - 0
     - 0
   * - rev2-signoff-3
     - 7478f91 (``signoff run --only slack,clocks,placement,frozen``)
     - cluster (release 1.2)
     - sign-off slack, clocks, placement, frozen
     - 29,543
     - 81.5%
     - +2.8 (sign-off)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0
   * - rev2-route-4
     - 9f45558
     - cluster (release 1.2)
     - final
     - 29,446
     - 81.5%
     - +16.3 (extracted)
     - 0
     - +2.7 (FF)
     - 0
     - 0
   * - rev2-signoff-4
     - 9f45558 (``signoff run --only slack,clocks,placement,frozen``)
     - cluster (release 1.2)
     - sign-off slack, clocks, placement, frozen
     - 29,446
     - 81.5%
     - +8.7 (sign-off)
     - 0
     - +6.5 (sign-off, FF)
     - 0
     - 0
   * - rev2-route-M5
     - 9f45558 with 7 ps at global route
     - cluster (release 1.2)
     - final and sign-off slack
     - 29,549
     - 81.5%
     - +8.9 (sign-off)
     - 0
     - +4.8 (sign-off, FF)
     - 0
     - 0
   * - stage-margins-rev2-4
     - 90a56df (``make stage-margins-rev2`` on rev2-route-4)
     - cluster (release 1.2)
     - setup margins of every stage: 570, 555, 245, 185 and 100 ps
     - 29,446
     - 81.5%
     - not read
     - 0
     - not read
     - not read
     - not read
   * - coupling-share-1
     - 4bc2137 (``make coupling-share-rev2`` on rev2-route-4)
     - cluster (release 1.2)
     - coupling share of the parasitics: 55.7% on the 744 bus nets, 47.5% on
       the other signal nets
     - 29,446
     - 81.5%
     - not read
     - not read
     - not read
     - not read
     - not read
   * - engine-rev2-1
     - working tree before b6beda6
     - engine (release 1.3)
     - final
     - 42,693 without taps
     - 54.9%
     - +74.8
     - 0
     - +9.1 (FF)
     - 0
     - 0
   * - engine-rev2-2
     - working tree before b6beda6
     - engine (release 1.3)
     - final
     - 41,051 without taps
     - 54.4%
     - +50.7
     - 0
     - +5.1 (FF)
     - 0
     - 0
   * - engine-rev2-3
     - working tree before b6beda6
     - engine (release 1.3)
     - final
     - 40,892 without taps
     - 54.4%
     - +98.8
     - 0
     - +5.2 (FF)
     - 0
     - 0
   * - engine-rev2-6
     - b6beda6
     - engine (release 1.3)
     - final
     - 40,855 without taps
     - 54.4%
     - +91.9
     - 0
     - +8.1 (FF)
     - 0
     - 0
   * - engine-rev2-signoff-1
     - b6beda6
     - engine (release 1.3)
     - sign-off, SIGNOFF PASS
     - 40,855 (sign-off count)
     - 61.5% (sign-off)
     - +91.2
     - 0
     - +5.7 (FF)
     - 0
     - 0
   * - engine-rev2-7
     - 87764c5
     - engine (release 1.3)
     - final
     - 40,919 without taps
     - 54.4%
     - +90.9
     - 0
     - +10.2 (FF)
     - 0
     - 0
   * - engine-rev2-signoff-2
     - 87764c5
     - engine (release 1.3)
     - sign-off, SIGNOFF PASS
     - 40,919 (sign-off count)
     - not read
     - +89.1
     - 0
     - +8.9 (FF)
     - 0
     - 0
   * - engine-rev2-11
     - 7986aed
     - engine (release 1.3)
     - final
     - 41,210 without taps
     - not read
     - +91.3
     - 0
     - +10.1 (FF)
     - 0
     - 0
   * - engine-rev2-12
     - working tree at c60713c
     - engine (release 1.3)
     - final, hosting read at 20 ps slew, not kept
     - 41,341 without taps
     - not read
     - +53.1
     - 0
     - +7.5 (FF)
     - 0
     - 0
   * - engine-rev2-13
     - working tree at a316439
     - engine (release 1.3)
     - final, SRAM clock chains
     - 40,774 without taps
     - not read
     - +94.4
     - 0
     - +10.2 (FF)
     - 0
     - 0
   * - engine-rev2-14
     - 9c4b909
     - engine (release 1.3)
     - final, release layout of release 1.3
     - 40,796 without taps
     - not read
     - +90.7
     - 0
     - +10.1 (FF)
     - 0
     - 0
   * - cluster-rev3-slack-4
     - 9c4b909 (signoff --only slack)
     - cluster (release 1.3)
     - slack check with engine-rev2-14 views
     - top unchanged
     - not read
     - +8.7
     - 0
     - +6.5 (FF)
     - not read
     - not read
   * - engine-rev2-15
     - working tree at 0c48b55
     - engine (release 1.3)
     - final, output port buffers at their pins after global placement, not kept
     - 41,042 without taps
     - not read
     - +91.0
     - 0
     - +9.3 (FF)
     - 0
     - 0
   * - engine-rev2-16
     - working tree at 0c48b55
     - engine (release 1.3)
     - final, output port buffers at their pins after the tree, release layout of release 1.3
     - 40,773 without taps
     - not read
     - +97.4
     - 0
     - +10.1 (FF)
     - 0
     - 0
   * - cluster-rev3-slack-5
     - working tree at 0c48b55 (signoff --only electrical,slack)
     - cluster (release 1.3)
     - electrical and slack checks with engine-rev2-16 views; worst slew 318.1 ps at SS (_27892_/A2)
     - top unchanged
     - not read
     - +8.7
     - 0
     - +6.5 (FF)
     - not read
     - not read
   * - engine-rev2-slack-1
     - working tree at 0c48b55 (signoff --only electrical,slack,clocks)
     - engine (release 1.3)
     - electrical, slack and clocks checks of engine-rev2-16
     - 40,773 without taps
     - not read
     - +98.2
     - 0
     - +8.9 (FF)
     - not read
     - not read
   * - stage-margins-engine-rev2-1
     - 3be331b (``make stage-margins-engine-rev2`` on engine-rev2-6, layout of b6beda6)
     - engine (release 1.3)
     - setup margins of every stage: 402.7, 381.0, 265.5, 127.3 and 54.9 ps, superseded by run 2
     - 40,855
     - 54.4%
     - +92.0 (extracted)
     - 0
     - not read
     - not read
     - not read
   * - stage-margins-engine-rev2-2
     - 3be331b (``make stage-margins-engine-rev2`` on engine-rev2-7, layout of 87764c5)
     - engine (release 1.3)
     - setup margins of every stage: 405, 385, 265, 155 and 65 ps, superseded by run 3
     - 40,919
     - 54.4%
     - +91.0 (extracted)
     - 0
     - not read
     - not read
     - not read
   * - hold-drift-engine-rev2-1
     - 3be331b (``make hold-drift-engine-rev2`` on engine-rev2-7)
     - engine (release 1.3)
     - hold from global route against extraction; ends within 30 ps lose at most 5.6 ps at FF (7.3 ps routed again), 2.6 ps at SS
     - 40,919
     - 54.4%
     - +91.0 (extracted)
     - 0
     - +9.8 (extracted, FF)
     - not read
     - not read
   * - rc-correlation-6
     - 3be331b (``make rc-correlation`` on engine-rev2-7)
     - engine (release 1.3)
     - RC table check, M2 1.115 and M6 0.948, slack spread -46.2 to +39.5 (37 endpoints over 20 ps)
     - 40,919
     - 54.4%
     - +91.0 extracted, +93.0 estimated
     - 0
     - not compared
     - not read
     - 0 (route to M7)
   * - stage-margins-engine-rev2-3
     - 7986aed (``make stage-margins-engine-rev2`` on engine-rev2-11)
     - engine (release 1.3)
     - setup margins of every stage: 430, 405, 270, 190 and 65 ps (measured 425.2, 403.5, 266.0, 185.6 and 60.1 ps), in place of run 2's, superseded by run 4
     - 41,210
     - 54.5%
     - +91.4 (extracted)
     - 0
     - not read
     - not read
     - not read
   * - hold-drift-engine-rev2-2
     - 1885dd9 (``make hold-drift-engine-rev2`` on engine-rev2-11)
     - engine (release 1.3)
     - hold from global route against extraction; ends within 30 ps lose at most 14.0 ps at FF (u_dec_out's write data, its clock 8.1 ps later by extraction), 2.6 ps at SS
     - 41,210
     - 54.5%
     - +91.4 (extracted)
     - 0
     - +9.9 (extracted, FF)
     - not read
     - not read
   * - rc-correlation-7
     - 1885dd9 (``make rc-correlation`` on engine-rev2-11)
     - engine (release 1.3)
     - RC table check, M2 1.197 and M6 0.947, slack spread -46.8 to +11.6 (34 endpoints over 20 ps)
     - 41,210
     - 54.5%
     - +91.4 extracted, +81.7 estimated
     - 0
     - not compared
     - not read
     - 0 (route to M7)
   * - stage-margins-engine-rev2-4
     - 9c4b909 (``make stage-margins-engine-rev2`` on engine-rev2-14)
     - engine (release 1.3)
     - setup margins of every stage: 445, 425, 265, 150 and 70 ps (measured 443.7, 422.0, 265.0, 149.8 and 67.4 ps), in place of run 3's
     - 40,796
     - 54.3%
     - +90.6 (extracted)
     - 0
     - not read
     - not read
     - not read
   * - hold-drift-engine-rev2-3
     - 4659d2a (``make hold-drift-engine-rev2`` on engine-rev2-14)
     - engine (release 1.3)
     - hold from global route against extraction; ends within 30 ps lose at most 10.0 ps at FF (u_ingress.in_data[6], behind a 111 um input net), 8.3 ps at SS
     - 40,796
     - 54.3%
     - +90.6 (extracted)
     - 0
     - +10.2 (extracted, FF)
     - not read
     - not read
   * - rc-correlation-8
     - 4659d2a (``make rc-correlation`` on engine-rev2-14)
     - engine (release 1.3)
     - RC table check, M2 1.206 and M6 0.943, slack spread -36.7 to +17.7 (11 endpoints over 20 ps)
     - 40,796
     - 54.3%
     - +90.6 extracted, +78.6 estimated
     - 0
     - not compared
     - not read
     - 0 (route to M7)
   * - stage-margins-engine-rev2-5
     - working tree at 0c48b55 (``make stage-margins-engine-rev2`` on engine-rev2-16)
     - engine (release 1.3)
     - setup margins of every stage: 460, 435, 265, 155 and 60 ps (measured 456.0, 434.3, 263.7, 154.6 and 59.0 ps), in place of run 4's
     - 40,773
     - 54.3%
     - +97.3 (extracted)
     - 0
     - not read
     - not read
     - not read
   * - hold-drift-engine-rev2-4
     - working tree at 0c48b55 (``make hold-drift-engine-rev2`` on engine-rev2-16)
     - engine (release 1.3)
     - hold from global route against extraction; ends within 30 ps lose at most 12.4 ps at FF, 5.9 ps at SS
     - 40,773
     - 54.3%
     - +97.3 (extracted)
     - 0
     - +9.8 (extracted, FF)
     - not read
     - not read
   * - rc-correlation-9
     - working tree at 0c48b55 (``make rc-correlation`` on engine-rev2-16)
     - engine (release 1.3)
     - RC table check, M2 1.214 and M6 0.943, slack spread -43.2 to +23.8 (22 endpoints over 20 ps)
     - 40,773
     - 54.3%
     - +97.3 extracted, +95.2 estimated
     - 0
     - not compared
     - not read
     - 0 (route to M7)
   * - reset-overlap-1
     - working tree at 23a88c2 (``reset_overlap`` in the simulator, seed 1)
     - engine and cluster (release 1.4)
     - both resets close together: release 1.1's RTL fails (7 and 22 errors), the patched RTL passes; first credit after a core reset alone at most 109 cycles (61 without the holdoff)
     - not placed
     - not placed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
   * - eco2-plan-1
     - working tree at a9bbafc
     - engine (release 1.4)
     - release 1.4's change list on release 1.3's routed engine: 58 changed points and 6 new registers, 72 cells out and 188 and 6 registers in, proven equal to the patched RTL
     - not placed
     - not placed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
   * - eco2-layout-1
     - working tree at a9bbafc
     - engine (release 1.4)
     - layout ECO on release 1.3's routed engine, no start cell moved, 460 nets routed again
     - 40,897
     - not read
     - +96.7 (flow, SS)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 0
   * - engine-eco2-signoff-1
     - working tree at a9bbafc (``--only`` all but the benches, power and IR)
     - engine (release 1.4)
     - sign-off trial of the repaired engine: 21 checks passed, goals failed for want of the bench figures
     - 40,897
     - not read
     - +98.5 (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - 0
     - 0
   * - engine-eco2-signoff-2
     - 4f636c5 (release 1.4 run, clean clone)
     - engine (release 1.4)
     - release 1.4's run, SIGNOFF PASS; layout identical to eco2-layout-1
     - 40,897 (and fill)
     - not read
     - +98.5 (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - 0
     - 0
   * - cluster-eco2-signoff-1
     - 4f636c5 (release 1.4 run, clean clone)
     - cluster (release 1.4)
     - release 1.4's run, SIGNOFF PASS; release 1.3's top with the repaired engines
     - 25,616 (top, without taps and fill)
     - 81.5%
     - +8.7 (sign-off, SS)
     - 0
     - +6.5 (sign-off, FF)
     - 0
     - 0

The cluster's utilization counts the eight engines as macros over its core.
The RTL is frozen at e881ffc (see the RTL freeze record); runs up to
engine-signoff-4 and cluster-signoff-8 are of the 64-lane RTL frozen at
ecfc21f, and so are cluster-skew-1, engine-signoff-7 and cluster-signoff-11,
the 64-lane baseline of the cluster grid, whose commits lie on a side line of
the history that main takes in without its files.
The records below give cause and fix for each run that changed the design or
the flow.

* Engine size at first synthesis
* Cluster scan enable at placement
* Trial placement of both levels
* Flip threshold and hand-over
* Engine global route and the macro pair
* First sign-off run of the engine
* RC table against extraction
* Setup margins of the stages, and hold drift from global route
* Cluster clock tree
* RTL freeze
* Sign-off runs of the cluster
* Cluster grid for the engines' IR drop
* Stage hand-over sweep
* Cells of the cluster's top
* Stage progress, port wait, counter wrap and completion ties
* Hand-off views timed alone
* CI time
* Release run
* Release 1.1: the channel port ECO
* Placement of the revised top
* Clock tree of the revised top
* Routing of the revised top
* Coupling share of the revised top's bus nets
* Second layout revision of the engine
* Release 1.4: the configuration crossing after both resets
