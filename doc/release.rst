LDPC decoder cluster releases
=============================

Release 1.4
-----------

Release 1.4 is commit 4f636c5. Its release run, ``make signoff`` in a clean
clone of that commit with the parts of release 1.4 and the flat clock check
on the top of every release, gave SIGNOFF PASS at engine_eco2 and cluster_eco2 (record "Release run", section
"Release 1.4 run"). The sign-off of releases 1.0 to 1.3 is that of release
1.3's run, whose layouts the clone rebuilt unchanged.

Release 1.4 mends the engine's configuration crossing after both resets.
With ``ring_rst_n`` falling up to 15 ns after ``rst_n``, both at their
minimum lengths, an engine of releases 1.0 to 1.3 could capture a word that
its ring side had launched before the ring reset reached it, take codewords
before ``ring_rst_n`` rose and decode them with the settings from before the
reset (about one start in ten at the cluster). The crossing's core side now
captures nothing for 48 ``clk`` cycles after its core reset's release, while
the handshake goes on (cluster specification, section "Reset of one domain
alone"). The change is an ECO of release 1.3: a patch in eco/eco2 on top of
release 1.1's, synthesized as release 1.1 was, whose change list (72 cells
replaced by 188 and 6 new scan flip-flops) the general ECO script applies to
release 1.3's routed engine without moving any of its cells. The top is
release 1.3's, with the eight repaired engines (record "Release 1.4: the
configuration crossing after both resets").

What the integrator sees:

* After both resets, in either order and at the minimum lengths, no engine
  takes a codeword before ``ring_rst_n`` has risen, and the first codewords
  are decoded with the reset values.
* After a core reset alone the first credit comes up to one handshake later:
  at most 109 ``clk`` cycles after the engine's release in the testbench,
  against 61 before, within the 16 ``ring_clk`` cycles of the interface
  specification (section "Engine ingress").
* Ports, timing views and the abstract are those of release 1.3 within the
  figures below.

Targets
~~~~~~~

The figures are from the release run, ``make signoff`` in a clean clone of
commit 4f636c5 with release 1.4's parts (record "Release run", section
"Release 1.4 run").

.. list-table::
   :header-rows: 1
   :widths: 30 24 26 20

   * - target
     - limit
     - measured
     - run
   * - placed cells of the engine, without taps, end caps, fill and decaps
     - at most 42,500 (goal)
     - 40,897 (release 1.3: 40,773)
     - engine-eco2-signoff-2
   * - the engine's frozen check against release 1.3's routed engine
     - ports, pins, pin order, outline, placement of every cell but the 72
       replaced
     - 196 cells added, 72 removed, 0 resized, 0 moved, 537 nets rerouted
     - engine-eco2-signoff-2
   * - engine setup at SS and hold at FF, sign-off
     - slack >= 0
     - +98.5 and +8.9 ps (release 1.3: +98.2 and +8.9 ps)
     - engine-eco2-signoff-2
   * - the engine's benches on the RTL and both netlists, coverage, mutants
     - every run passes, 90% of lines and branches, 85% and 70% of mutants
     - 9 runs pass, with ``reset_overlap``, from three random starts and all
       ones on both netlists; 100% of lines and branches; 30 of 30 and 20 of
       20 mutants caught
     - engine-eco2-signoff-2
   * - the top's setup at SS and hold at FF, sign-off
     - slack >= 0
     - +8.7 ps and +6.5 ps (release 1.3: +8.7 and +6.5 ps)
     - cluster-eco2-signoff-1
   * - the top's layout, netlist and parasitics
     - release 1.3's (make cluster-eco2-frozen)
     - unchanged
     - release 1.4 run (own checks)
   * - flat timing through the hierarchy
     - setup >= 0 with no latch borrowing, hold >= 0
     - setup +10.6 ps at SS, no latch borrows, hold +8.3 ps at FF and +8.6 ps at SS
     - release 1.4 run (own checks)
   * - flat clock insertion and skew, SS and FF
     - 595 ps and 100 ps on each clock
     - ``clk`` 546.6 and 93.0 ps at SS, 378.7 and 73.4 ps at FF; ``ring_clk``
       406.3 and 26.3 ps at SS, 266.0 and 20.9 ps at FF
     - release 1.4 run (own checks)
   * - four-state reset with codewords offered, RTL and routed netlists
     - no control output unknown
     - passes at both levels on both; fails on release 1.3's netlists
     - release 1.4 run (own checks)
   * - static IR drop, engine and top
     - 1% and 2%
     - 0.29% and 1.14%
     - engine-eco2-signoff-2, cluster-eco2-signoff-1
   * - power of the workload run at SS, engine and cluster
     - none (report)
     - 48.9 mW and 404.0 mW (release 1.3: 48.9 and 403.9 mW)
     - engine-eco2-signoff-2, cluster-eco2-signoff-1
   * - SLVT share
     - 35%
     - engine 2.6%, cluster 3.0%
     - release 1.4 run (own checks)
   * - sign-off verdicts
     - SIGNOFF PASS
     - SIGNOFF PASS at engine_eco2 and cluster_eco2
     - release 1.4 run

Closed
~~~~~~

Release 1.4 closes the crossing fault with its test (run ``reset_overlap`` of
both testbenches) and a four-state check that offers codewords and runs on
the routed netlists as well as the RTL. The flat clock check holds
``ring_clk`` to the insertion and skew limits, as ``clk``, on every top.

Open: the hosting check of the repaired engine's views (the same 3 inputs
under the 11.5 ps aim as release 1.3's, make hosting-eco2), the RC correlation
on the revised engine (rc-correlation-9), and no crosstalk analysis at either
level (signoff/pending and the README).


Release 1.3
-----------

Release 1.3 is commit 08fd292. Its release run, one ``make signoff`` in a
clean clone of that commit, gave SIGNOFF PASS at all seven configurations
(record "Release run", section "Release 1.3 run").

Release 1.3 lays the engine out a second time from release 1.1's sources,
inside release 1.0's die, core, rows, tracks and pins, so that its abstract
is unchanged, and hosts it in release 1.2's routed top as it stands. The
engine holds 40,773 placed cells without taps, end caps, fill and decaps,
against 45,226 in release 1.1 and the goal of 42,500, with its sign-off
slack above release 1.1's (cluster specification, section "Revised engine";
record "Second layout revision of the engine").

.. list-table:: The engine's cells by kind, routed, without taps
   :header-rows: 1

   * - kind
     - release 1.1 (engine-eco1-signoff-2)
     - release 1.3 (engine-rev2-16)
   * - repair buffers, timing
     - 2,709
     - 1,722
   * - repair buffers, slew, load and length
     - 60
     - 533
   * - port buffers
     - 358
     - 377
   * - hold buffers
     - 3,942
     - 427
   * - clock tree, with the SRAMs' chains and the root's buffers
     - 739
     - 566
   * - flip-flops, latches, scan-out buffers and clock gates
     - 8,916
     - 8,916
   * - logic, with cells rebuilt by repair
     - 28,502
     - 28,232
   * - all
     - 45,226
     - 40,773

The cells came out of the flow, not the design:

* The chains are stitched again after the clock tree in the tree's order, so
  that 8,371 of 8,785 neighbours share a leaf; the scan paths' hold buffers
  fell from 2,172 to 25.
* Each SRAM is clocked at an offset before the registers' mean that its own
  paths and the cluster's skew allow, through a chain of buffers from its
  tree net; the SRAM inputs' hold buffers fell from 1,113 to 2.
* Hold is repaired once at global route and on the extracted route, only
  where it misses and without taking setup, with each input held to release
  1.1's view where release 1.2's top needs it; the ingress's hold buffers
  fell from 532 to 371.
* The global placement's early repair buffers are replaced once the cells
  have settled.

Two buffers ahead of the tree's root keep the engine's port registers within
8 ps of release 1.1's clock arrival at SS and FF, since release 1.2's top
tree is matched to it. Every output's port buffer stands at its pin, so that
the top's own wire sets the slew at each engine output.

The first release run of release 1.3, at commit 9c4b909, failed
cluster_rev3's electrical check on that slew: the global placement had left
``cw_tready``'s port buffer 120 um from its pin, and the top read 362.9 ps
at ``u_engine3/cw_tready`` at SS against 320 ps (five pins at SS and two at
TT, all on the ``cw_tready`` nets). Giving the four worst outputs release
1.1's threshold voltage left 343.8 ps on a trial. Putting the output buffers
at their pins once the tree is built (run engine-rev2-16) took the pin to
154.4 ps and kept the tree and the port registers' clocks as they were.

Targets
~~~~~~~

The figures are from the release run, one ``make signoff`` in a clean clone
of commit 08fd292, which built releases 1.0 to 1.3 and ran every sign-off and
own check in 239 minutes (record "Release run", section "Release 1.3
run").

.. list-table::
   :header-rows: 1
   :widths: 30 24 26 20

   * - target
     - limit
     - measured
     - run
   * - placed cells of the engine, without taps, end caps, fill and decaps
     - at most 42,500 (goal)
     - 40,773 (release 1.1: 45,226)
     - engine-rev2-signoff-4
   * - engine setup at SS and hold at FF, sign-off
     - no lower than release 1.1's +83.5 and +5.6 ps
     - +98.2 and +8.9 ps
     - engine-rev2-signoff-4
   * - placed cells of the cluster, the sign-off's count (the top) and with
       the eight engines
     - none (report)
     - 25,616 and 351,800 (release 1.2: 25,616 and 387,424)
     - cluster-rev3-signoff-2
   * - the top's setup at SS and hold at FF, sign-off
     - no lower than release 1.2's +8.7 and +6.5 ps
     - +8.7 and +6.5 ps
     - cluster-rev3-signoff-2
   * - slew at the engines' outputs into the top, sign-off
     - 320 ps at every corner
     - worst pin of the top 318.1 ps at SS (``_27892_/A2``, 319.1 ps in
       release 1.2); ``u_engine3/cw_tready`` 154.4 ps (362.9 ps in the
       first run)
     - cluster-rev3-signoff-2, engine-rev2-16
   * - flat timing through the hierarchy
     - setup >= 0 with no latch borrowing, hold >= 0
     - setup +10.6 ps at SS, no latch borrows, hold +8.3 ps at FF and +8.5 ps at SS
     - release 1.3 run (own checks)
   * - flat clock insertion and skew, SS and FF
     - 595 ps and 100 ps on each clock
     - ``clk`` 546.6 and 93.1 ps at SS, 378.7 and 73.4 ps at FF; shares at SS of the top 267.6 ps and of the engine 279.0 ps.
       ``ring_clk`` 406.2 and 26.3 ps at SS, 266.0 and 20.9 ps at FF
     - release 1.3 run (own checks); ``ring_clk`` by the release 1.4 run
       (``make flat-clock-tops``)
   * - the engine's port registers against release 1.1's
     - each group's mean within 10 ps at SS and FF
     - within 7.7 ps at SS and 3.7 ps at FF
     - release 1.3 run (own checks)
   * - the engine's boundary: ports, pin shapes, pin order, outline
     - release 1.0's (frozen check); LEF unchanged
     - unchanged, the LEF byte for byte release 1.1's
     - engine-rev2-signoff-4
   * - static IR drop, engine and top
     - 1% and 2%
     - 0.29% and 1.14%
     - engine-rev2-signoff-4, cluster-rev3-signoff-2
   * - SLVT share
     - 35%
     - engine 2.6%, cluster 3.0%
     - release 1.3 run (own checks)
   * - power of the workload run at SS, the engine
     - none (report)
     - 48.9 mW (release 1.1: 49.1 mW), of which 1.96 mW clock and 1.19 mW
       leakage (2.01 and 1.20 mW)
     - engine-rev2-signoff-4
   * - power of the workload run at SS, the cluster
     - none (report)
     - 403.9 mW (release 1.2: 404.9 mW)
     - cluster-rev3-signoff-2
   * - stage margins of the revised engine
     - measured by the rule of the requirements
     - 460, 435, 265, 155 and 60 ps from synthesis to global route
     - stage-margins-engine-rev2-5, release 1.3 run
   * - sign-off verdicts
     - SIGNOFF PASS at the seven configurations
     - SIGNOFF PASS at engine, cluster, engine_eco1, cluster_eco1, cluster_rev2, engine_rev2 and cluster_rev3
     - release 1.3 run

Closed
~~~~~~

Release 1.3 lays out the engine a second time from the causes of its cells
(record "Cells of the engine"), with the specification's revised-engine
section, its review (rows G1 to G7), the revision's own flow in
flow/engine_rev2, its sign-off configurations with frozen boundaries, its
stage margins and its own checks. The README gives the design, the newest
release's figures and what is open; the earlier releases' tables stand here.
The revised top's flow keeps no code for the placement bands and the engines'
own clock groups that were tried (last held at commit 1de44c7).

Open: the top's hold into the revised engines by the flow's own timing (3
inputs under the 11.5 ps aim, make hosting-rev3, while the sign-off keeps
+6.5 ps); the RC correlation on the revised engine (rc-correlation-9); and no
crosstalk analysis at either level (signoff/pending and the README).


Release 1.2
-----------

Release 1.2 lays out the cluster's top a second time, around release 1.1's
eight engines, to cut the cells that the release top added to its netlist.
The RTL, the synthesized netlist, the floorplan, the engines' places, the
ports and their pins are release 1.0's, and so is the clock tree's form
(cluster specification, section "Revised top"). The top holds 25,616 placed
cells without taps, fill and decaps, against 34,314 in release 1.1 and the
goal of 27,000.

.. list-table:: The top's cells by kind, routed, without taps
   :header-rows: 1

   * - kind
     - release 1.1 (cells-D)
     - release 1.2 (rev2-route-4)
   * - repeaters, distribution bus
     - 4,473
     - 2,688
   * - repeaters, result buses
     - 2,732
     - 1,360
   * - other repair buffers
     - 3,518
     - 2,363
   * - port buffers
     - 376
     - 377
   * - hold buffers
     - 5,983
     - 1,726
   * - clock tree
     - 489
     - 365
   * - flip-flops, latches, scan-out buffers and ties
     - 5,473
     - 5,473
   * - logic, with cells rebuilt by repair
     - 11,270
     - 11,264
   * - all
     - 34,314
     - 25,616

The cells came out of the flow, not the design:

* The buses' nets between their registers and the engines are routed on M6
  and M7, and the placement's early buffers are replaced once the cells have
  settled, which took the distribution bus's repeaters from 4,473 to 2,688
  and the result buses' from 2,732 to 1,360.
* Wires are estimated by the kit's extraction rules. With the project's layer
  table the H-tree read 70 to 85 ps late at global route, and hold repair
  there and after the route padded the paths out of the engines, which
  extraction then found safe.
* Hold is repaired at global route and after the route only where it misses,
  with margins from the revision's own drift, and the router's crosstalk
  cures, which no sign-off limit asks for, are off from the clock tree on.
* The scan lockup latch stands beside the flip-flop that launches into it, so
  the flat path no longer borrows.

What the integrator sees:

* The boundary, the LEF, the pins and the port budgets of release 1.0 and
  1.1; the sign-off's frozen check holds the ports, pin shapes, pin order and
  outline to release 1.0's routed top.
* The clock arrival at the port registers moves by a few picoseconds (see
  the integration notes, section "Release 1.2").
* The hand-off views are written to build/rev2/cluster/handoff.

Release 1.2 is commit cca59df. One ``make signoff`` in a clean clone of it
built releases 1.0, 1.1 and 1.2 and gave SIGNOFF PASS at engine, engine_eco1,
cluster_eco1 and cluster_rev2; its release cluster part ran out of memory
beside the two other clusters and passed when run again alone in the same
clone (record "Release 1.2 run"). Releases 1.0 and 1.1 rebuilt to their
release runs' layouts. Every own check of release 1.2 passed.

.. list-table:: Signed off, release 1.2's top (cluster-rev2-signoff-1)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit
     - measured
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - placed cells
     - 27,000 (goal)
     - 25,616
   * - setup slack at SS, hold slack at FF
     - >= 0; release 1.1's +9.4 and +3.5 ps kept
     - +8.7 ps (open) and +6.5 ps
   * - static IR drop of the top
     - 2%
     - 1.14%
   * - flat clock insertion and skew at SS
     - 595 and 100 ps on each clock
     - ``clk`` 545.2 and 56.2 ps, ``ring_clk`` 399.8 and 25.8 ps (``make
       flat-clock`` on this layout)
   * - power of the workload run, the top's own
     -
     - 12.4 mW (release 1.1: 13.4 mW)

Open: the top's setup at SS, +8.7 ps at sign-off against release 1.1's
+9.4 ps, on the ingress pins, after three attempts (signoff/pending).


Targets
~~~~~~~

The figures of the second layout of the top (commit cca59df) are from the
release run cluster-rev2-signoff-1 with its own checks. The top holds 1,726
hold buffers against 5,983 in release 1.1 (record "Routing of the revised
top"), and 29,446 routed cells with taps (25,616 without). Its setup at SS
stays 0.7 ps below release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 30 24 26 20

   * - target
     - limit
     - measured
     - run
   * - placed cells of the top, without taps, fill and decaps
     - at most 27,000 (goal)
     - 25,616 (release 1.1: 34,314), of which 1,726 hold buffers (5,983)
     - cluster-rev2-signoff-1
   * - setup at SS and hold at FF, sign-off
     - no lower than release 1.1's +9.4 and +3.5 ps
     - +8.7 ps (ingress pins, signoff/pending) and +6.5 ps
     - cluster-rev2-signoff-1
   * - flat timing through the hierarchy
     - setup >= 0 with no latch borrowing, hold >= 0
     - setup +10.6 ps at SS, no latch borrows (release 1.1: +0.0 ps with
       21.3 ps borrowed), hold +6.4 ps at FF and +9.4 ps at SS
     - release 1.2 run (own checks)
   * - flat clock insertion and skew, SS and FF
     - 595 ps and 100 ps on each clock
     - ``clk`` 545.2 and 56.2 ps at SS, 380.9 and 75.6 ps at FF; the top's
       share to the engine pins 268.6 ps at SS against 295. ``ring_clk``
       399.8 and 25.8 ps at SS, 261.4 and 16.3 ps at FF
     - release 1.2 run (own checks); ``ring_clk`` by the release 1.4 run
       (``make flat-clock-tops``)
   * - static IR drop of the top
     - 2%
     - 1.14%
     - cluster-rev2-signoff-1
   * - SLVT share of the top
     - 35%
     - 3.9%
     - release 1.2 run (own checks)
   * - boundary: ports, pin shapes, pin order, outline
     - release 1.0's (frozen check)
     - unchanged; die 269,227 um2 against the goal of 269,230, channels of
       10.8 um
     - cluster-rev2-signoff-1
   * - the top's own power, workload run at SS
     - none (report)
     - 12.4 mW of the cluster's 404.9 mW (release 1.1: 13.4 of 405.9 mW)
     - cluster-rev2-signoff-1
   * - scan shift, four-state reset, hand-off views timed alone
     - pass
     - 32 chains of 2,626 clocks, no control output unknown, every slack
       positive in both modes at SS and FF
     - release 1.2 run (own checks)
   * - stage margins of the revised flow
     - measured by the rule of the requirements
     - 570, 555, 245, 185 and 100 ps from synthesis to global route
     - stage-margins-rev2-4, release 1.2 run
   * - sign-off verdict, cluster_rev2
     - SIGNOFF PASS
     - SIGNOFF PASS
     - cluster-rev2-signoff-1


Closed
~~~~~~

Release 1.2 lays out the top a second time with release 1.1's engines, from
the causes of its cells (record "Cells of the cluster's top"), with the
specification's revised-top section, its review (rows T1 to T6), the
revision's own flow in flow/rev2, its sign-off configuration with a frozen
boundary, its stage margins and its own checks (records "Placement of the
revised top", "Clock tree of the revised top", "Routing of the revised top"
and "Release 1.2 run"). Release 1.2 keeps release 1.1's testbench unchanged,
so the testbench's run time stays open (section "Release 1.1").


Release 1.1
-----------

Release 1.1 bounds the time of the finite-alphabet stage under any traffic at
its engine. At the channel SRAM port a read of the stage that was refused goes
ahead of flip pass 1 and the zero-pass copy in the next cycle, and while the
stage decodes the engine raises its credit for the next codeword only after
64 channel reads of the stage since the last ingress write (cluster
specification, sections "Port schedules" and "Progress of the finite-alphabet
stage"). With zero-pass codewords back to back at one engine an iteration now
takes 5,205 cycles (run fa-progress-2) against 53,732 in release 1.0, and the
sign-off bench read 5,377 at the ports against the bound of 7,168.

The change is an ECO of release 1.0. Its RTL and test changes are patches in
eco/eco1 that make applies to a copy of the frozen sources, the patched engine
is synthesized with the release's script, and flow/eco.tcl applies the
difference (119 cells replaced by 368, 8 of them new scan flip-flops) to the
routed release engine without moving any of its cells. The cluster top is that
of release 1.0, with the eight ECO'd engines.

What the integrator sees:

* ``cw_tready`` can come later while an engine's finite-alphabet stage
  decodes (interface specification, section "Engine ingress"). It still never
  falls inside a codeword, and the dispatcher only sees a later credit.
  Zero-pass codewords at such an engine follow each other about every 332
  cycles instead of 265.
* The three-pass and retry throughputs, the bounds on a finished
  finite-alphabet result's wait, the registers, the results, the pins, the
  outlines and the top's layout are those of release 1.0.
* The hand-off views of the ECO'd engine and of the cluster with it are
  written to build/eco1/engine/handoff and build/eco1/cluster/handoff.

Release 1.1 is commit 208c3b7. One ``make signoff`` in a clean clone built
release 1.0 and release 1.1 and gave SIGNOFF PASS at the engine, the cluster,
engine_eco1 and cluster_eco1 (record "Release 1.1 run"), and every own check
of release 1.1 passed. Release 1.0's layouts came out identical to its release
run's. The cluster's sign-off of release 1.1 was run once more in that clone
after its testbench gained a timed run for every engine.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - limit
     - engine (engine-eco1-signoff-2)
     - cluster (cluster-eco1-signoff-3)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - finite-alphabet iteration at the ports
     - 7,168 cycles
     - 5,377
     - 6,028
   * - setup slack, SS
     - >= 0
     - +83.5 ps
     - +9.4 ps
   * - hold slack, FF
     - >= 0
     - +5.6 ps
     - +3.5 ps
   * - three-pass throughput
     - 3,400 and 425 cycles per codeword
     - 3,110
     - 400.1
   * - static IR drop, worst rail
     - 1% and 2%
     - 0.18%
     - 1.14%
   * - mutation score
     - 85%
     - 100%
     - 90%
   * - frozen check
     - the table of each configuration
     - 368 cells added, 119 removed, none moved
     - unchanged

Open for release 1.1, each in signoff/pending: the iteration bound under the
retry workload rests on the port model and the testbench, since the derived
sum there is 7,424 cycles; one hand-made fault of the changed logic, which
sets the priority bit on every request, passes every bench and is argued, not
proved, to change no order; and a one-iteration decode in the cluster reads
about 5,530 cycles against 5,170 at the engine alone, for a cause not yet
found. The items of release 1.0 below stand for release 1.1 as well, except
the progress of the finite-alphabet stage. The cluster testbench's nine runs
take 57 to 60 s together (runs cl-fa2-bench and cluster-eco1-signoff-3)
against the 40 s that the sign-off command asks for, which slows its gate
simulation and mutant check.


Targets
~~~~~~~

Release 1.1, the ECO of the channel port schedule (commit 208c3b7, release
run engine-eco1-signoff-2 and cluster-eco1-signoff-3):

.. list-table::
   :header-rows: 1
   :widths: 30 24 26 20

   * - target
     - limit
     - measured
     - run
   * - finite-alphabet iteration, zero-pass codewords back to back at one
       engine
     - 7,168 cycles (specification)
     - 5,377 at the engine's ports, one-iteration decodes; 5,898 to 6,028 at
       each engine of the cluster in turn; 5,205 in the engine unit testbench
       (53,732 in release 1.0)
     - engine-eco1-signoff-2, cluster-eco1-signoff-3 (benches),
       fa-progress-2
   * - finite-alphabet iteration, retry workload
     - 7,168 cycles (model and testbench only, signoff/pending)
     - 3,782 at the ports, a decode's mean; 3,706 in the unit testbench
     - engine-eco1-signoff-2 (bench), fa-progress-3
   * - zero-pass codewords at an engine whose stage decodes
     - none (cost of the change)
     - one every 332.5 cycles (264.7 in release 1.0)
     - fa-progress-2
   * - three-pass throughput, engine and cluster
     - 3,400 and 425 cycles per codeword
     - 3,110 and 400.1 (retry 9,523.4 and 554.8), as in release 1.0
     - engine-eco1-signoff-2, cluster-eco1-signoff-3
   * - setup at SS and hold at FF, sign-off
     - slack >= 0
     - engine +83.5 and +5.6 ps, cluster +9.4 and +3.5 ps
     - engine-eco1-signoff-2, cluster-eco1-signoff-3
   * - flat timing and clock through the hierarchy
     - slack >= 0, 595 ps and 100 ps
     - setup +0.0 ps at the lockup latch (21.3 ps borrowed), hold +6.4 ps at
       FF; ``clk`` insertion 553.4 ps and skew 57.8 ps at SS; ``ring_clk``
       387.0 and 22.2 ps at SS, 248.7 and 17.5 ps at FF
     - release 1.1 run (own checks); ``ring_clk`` by the release 1.4 run
       (``make flat-clock-tops``)
   * - the engine's frozen check
     - ports, pins, pin order, outline, placement of every cell but the 119
       replaced
     - 368 cells added, 119 removed, 0 resized, 0 moved, 862 nets rerouted
     - engine-eco1-signoff-2
   * - the cluster top's frozen check
     - ports, netlist, clock tree, logic; layout as release 1.0
     - unchanged; DEF, netlist and parasitics byte-identical to release 1.0
     - cluster-eco1-signoff-3, release 1.1 run
   * - wait of a finished finite-alphabet result, to its copy and to the
       result port
     - 820 and 956 cycles at the engine, 3,892 and 5,055 at the cluster
     - 651 and 787, 2,851 and 3,596
     - ``make holdback-eco1``
   * - static IR drop, engine and cluster top
     - 1% and 2%
     - 0.18% and 1.14%
     - engine-eco1-signoff-2, cluster-eco1-signoff-3
   * - mutation score, engine and cluster
     - 26 of 30 and 14 of 20
     - 30 and 20 at the engine, 27 and 20 at the cluster (the survivors of
       release 1.0's draw; the cluster's survivor in the changed logic of
       cluster-eco1-signoff-2 is caught by the timed run of every engine)
     - engine-eco1-signoff-2, cluster-eco1-signoff-3
   * - sign-off verdict, engine_eco1 and cluster_eco1
     - SIGNOFF PASS
     - SIGNOFF PASS at both, from the release run
     - engine-eco1-signoff-2, cluster-eco1-signoff-3


Closed
~~~~~~

Release 1.1 closes the progress of the finite-alphabet stage under zero-pass
traffic by an ECO (record "Release 1.1: the channel port ECO"), with the
specification, its review, the reference model of the port, the RTL and test
patches, the layout ECO with its frozen checks, the hand-off views of both
levels and the own checks on the ECO.


Release 1.0
-----------

Release 1.0 is the cluster of eight 32-lane engines with the RTL frozen at
commit e881ffc. It was signed off by one ``make signoff`` in a clean checkout
of commit 726e558, which built both levels from the committed files to GDS and
their hand-off views, ran the sign-off command on the engine and then on the
cluster, and ran the project's own checks. The locked limits include the
frozen outlines as die-area goals. The layouts that this run built are
identical to those of runs engine-signoff-8 and cluster-signoff-12 (same DEF
and SPEF contents).


Signed off
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - limit
     - engine (engine-signoff-9)
     - cluster (cluster-signoff-13)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - die area
     - 26,720 and 269,230 um2
     - 26,715 um2
     - 269,227 um2
   * - setup slack, SS
     - >= 0
     - +83.2 ps
     - +9.4 ps
   * - hold slack, FF
     - >= 0
     - +5.6 ps
     - +3.5 ps
   * - port skew
     - 50 ps
     - 10.1 ps
     - 35.4 ps
   * - static IR drop, worst rail
     - 1% and 2%
     - 0.18%
     - 1.14%
   * - three-pass throughput
     - 3,400 and 425 cycles per codeword
     - 3,110
     - 400.1
   * - mutation score
     - 85%
     - 100%
     - 90%
   * - power, workload run at SS
     -
     - 49.0 mW
     - 405.7 mW

The project's own checks ran in the same run. The SLVT share (3.6% and 4.4%
against 35%), the engine's utilization (53.6%), the four-state reset, scan
shift through every chain, the scan inputs, flat timing (worst flip-flop
endpoint +16.6 ps, the scan lockup latch +0.0 ps with 21.3 ps borrowed), the
flat clock (``clk`` 553.4 ps insertion and 57.8 ps skew at SS, ``ring_clk``
387.0 and 22.4 ps), the hand-off folders
timed alone, the numeric hand-off constraints against the reference-pin form
and the stage margins at both levels passed. The RC correlation failed and
stays open, as below. The run record "Release run" holds the report lines.


Targets
~~~~~~~

Figures name the run that made them. This table is release 1.0's (commit
726e558), from its release run unless a row names another. Sign-off figures
are from the sign-off command on extracted layouts. Slack on paths from the
SRAMs rests on the typical-only SRAM views with a 10% derate, and power and IR
drop on the SRAM powers that the requirements give, so both are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 24 26 20

   * - target
     - limit
     - measured
     - run
   * - setup at SS, 0.63 V, 100 C, 1.0 GHz
     - slack >= 0 at sign-off
     - engine +83.2 ps, cluster +9.4 ps (sign-off); whole hierarchy flat
       +0.0 ps at the scan lockup latch, which borrows 21.3 ps (+9.4 ps on
       the same path in the cluster's sign-off), worst flip-flop endpoint
       +16.6 ps
     - engine-signoff-9, cluster-signoff-13
   * - hold at SS and FF
     - slack >= 0
     - engine +5.6 ps, cluster +3.5 ps at FF (sign-off); flat +6.4 ps at FF
     - engine-signoff-9, cluster-signoff-13
   * - clock insertion and skew, flat
     - 595 ps and 100 ps (engine share 300 ps, top 295 ps)
     - ``clk`` 553 ps and 58 ps at SS, 390 ps and 72 ps at FF; engine share
       271 ps, top share 278 ps at SS; ``ring_clk`` 387 ps and 22 ps at SS,
       249 ps and 17 ps at FF
     - cluster-signoff-13 (own checks); ``ring_clk`` by the release 1.4 run
       (``make flat-clock-tops``) on the same layout
   * - SLVT share of cells, each level
     - 35%
     - engine 3.6%, cluster 4.4% (routed netlists)
     - engine-signoff-9, cluster-signoff-13
   * - engine utilization
     - 53%
     - 53.6% after placement
     - engine-signoff-9
   * - cluster channels
     - 12 um
     - 10.8 um, outline 676.9 x 397.7 um
     - cluster-signoff-13
   * - die area, engine and cluster
     - 26,720 and 269,230 um2 (frozen outlines)
     - 26,715 and 269,227 um2
     - engine-signoff-9, cluster-signoff-13
   * - static IR drop per rail
     - 3% (1% engine, 2% top)
     - engine 0.18% on VSS and VDD, cluster top 0.91% on VDD and 1.14% on VSS
       (sign-off; the solver draws each engine's current at the middle of
       its pins, record "Cluster grid for the engines' IR drop")
     - engine-signoff-9, cluster-signoff-13
   * - port budgets (ingress, egress, ring)
     - 650 ps, 450 ps, 5 ns
     - met at sign-off at both levels (design review, row F3)
     - engine-signoff-9, cluster-signoff-13
   * - engine throughput, three-pass codewords
     - 3,400 cycles per codeword (1,700 x 64 / 32)
     - 3,110
     - engine-signoff-9 (workload run)
   * - cluster throughput, three-pass codewords
     - 425 cycles per codeword
     - 400.1
     - cluster-signoff-13 (workload run)
   * - message latency of the finite-alphabet stage, per half layer
     - 8 cycles
     - 8 in every uncontended half layer (900), the merge read by cycle 5 in
       all 448 uncontended second halves; 9 to 12 in 247 half layers that
       shared a shifter with the flip stage
     - make latency
   * - ingress latency, pins to channel SRAM write
     - 6 cycles
     - 6
     - make latency
   * - wait of a finished finite-alphabet result for its copy
     - 820 cycles at the engine, 3,892 at the cluster
     - 651 and 2,851
     - result-holdback-2 (make holdback)
   * - wait of a finished finite-alphabet result to its first beat at the
       result port
     - 956 cycles at the engine, 5,055 at the cluster
     - 787 and 3,596
     - result-holdback-2 (make holdback)
   * - progress of the finite-alphabet stage under zero-pass traffic
     - 7,168 cycles an iteration (specification, a user's expectation)
     - 53,732 (not met, a known limitation of this release)
     - fa-progress-1 (make fa-progress)
   * - cells, engine and cluster top
     - 52,000 and 30,000 (estimates 26,000 and 15,000)
     - 37,221 and 16,736 at synthesis, 47,966 and 38,144 routed (taps
       included, fill not); 421,872 placed in the cluster against about
       223,000 (314,334 by the sign-off's count, which leaves out taps)
     - engine-synthesis-3, engine-signoff-9, cluster-signoff-13
   * - scan chains
     - 1,300 flip-flops an engine chain
     - 1,099 at most (8,787 in 8 chains); cluster chains 2,368 at most
     - make ci-floorplan
   * - wire delay, estimated against extracted
     - 5% per layer, 20 ps on the worst 200 paths
     - every layer within 4.6%; slack -61.4 to +7.1 ps, mean -6.8 ps, 6
       endpoints over 20 ps (not met after three attempts,
       signoff/pending)
     - rc-correlation-3 to -5, cluster-signoff-13 (own checks)
   * - setup margin per stage, synthesis to global route
     - no endpoint meeting its stage's margin loses more than it
     - met at both levels, with clock tree and global route margins of 90
       and 90 ps at the engine and 380 and 160 ps at the cluster top
       (repairs aim at 60 and 20 ps)
     - stage-margins-4, cluster-signoff-13 (own checks)
   * - hand-off folders timed alone, both modes, SS and FF
     - slack >= 0
     - engine +77.0 ps setup and +6.4 ps hold, cluster +0.0 ps at the
       lockup latch and +6.3 ps hold
     - handoff-timing-3, cluster-signoff-13 (own checks)
   * - sign-off verdict, both levels
     - SIGNOFF PASS
     - SIGNOFF PASS at both levels from a clean checkout (cluster mutation
       score 90%, engine 100%)
     - engine-signoff-9, cluster-signoff-13

The throughput under retry traffic, which the requirements ask to be
reported, is 9,523 cycles per codeword at the engine (arbiter weights 0x11)
and 554.8 at the cluster. A finite-alphabet iteration takes about 3,590
cycles, since a column's read takes both edge banks in one cycle and each
message write and merge read stalls it (specification, "Latency and
throughput").


Closed
~~~~~~

Release 1.0 closed the 32-lane specification and its review, the reference
model with the raw-slot hand-over (run handover-sweep-1), the RTL of both
levels (frozen at e881ffc), the self-checking benches, both levels through
routing, GDS and hand-off views whose constraints stand alone, the cluster's
grid (run cluster-grid-2), flat timing and the flat clock tree of the whole
hierarchy, scan shift through every chain, the stage margin table by the
requirements' rule, the sign-off of both levels with the die-area goals, the
bounds on the wait of a finished finite-alphabet result for its copy and at
the result port (run result-holdback-2), the counters' wrap (run
counter-wrap-1) and the same-cycle completion of both stages (run
completion-search-1).


Open
~~~~

These items stand in signoff/pending with their figures.

* RC correlation: on the worst 200 endpoints of the engine, 6 differ by more
  than 20 ps between the flow's wire estimate and extraction, up to 61.4 ps,
  though every layer is within 5%. Three attempts are recorded (runs
  rc-correlation-1 to -5).
* Progress of the finite-alphabet stage: with zero-pass codewords back to back
  at one engine, an iteration took 53,732 cycles against the expected 7,168
  (run fa-progress-1). The fix needs an RTL change.
* Two mutants of the cluster's draw survive every bench. Unit proofs show them
  equivalent (``make proofs``), but the sign-off's own prover leaves them
  undecided, so the score counts them.
* The latency bounds, the same-cycle completion, the crossing's capture term
  and the hand-over slot are checked by benches that bind checks inside the
  design (``make latency``), which the sign-off bench may not do.

The cluster top has 38,144 routed cells against the estimate of 15,000, of
which about 2,000 are hold buffers on the result buses left from earlier repair
rounds. The 64-lane baseline of the cluster grid signed off after a fix to the
top's south clock feeds (cluster-signoff-11). That fix is not in the 32-lane
flow, whose port skew is 35.4 ps against 50.


Known limitations
~~~~~~~~~~~~~~~~~

The integration notes list the limitations that concern the chip, in their
section "Known limitations". Figures that pass the SRAMs rest on the kit's
typical-only SRAM view, and the IR drop and power on the SRAM powers of the
requirements, so they are estimates.


Building and checking
---------------------

The Makefile builds and checks every release from the checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - command
     - what it does
   * - ``make``
     - synthesizes and places both levels and draws their pictures
   * - ``make signoff``
     - builds releases 1.0 to 1.4 to GDS and their hand-off views, then runs
       three parts at a time, each with its log in build/signoff_run: the
       sign-off command on engine, engine_eco1 and engine_rev2 side by side,
       then on the four tops two at a time (cluster and cluster_eco1, then
       cluster_rev2 and cluster_rev3), engine_eco2 after engine_rev2 and
       cluster_eco2 after both, and the project's own checks of each release
       (``make own-checks``, ``make own-checks-eco1``, ``make
       own-checks-rev2``, ``make own-checks-rev3``, ``make
       own-checks-eco2``). ``SIGNOFF_PARTS`` on the command line runs some
       parts alone.
   * - ``make own-checks-eco2``
     - the own checks of release 1.4: the change list proven against the
       patched RTL, no start cell moved, the top byte for byte release
       1.3's, the latency and hold-back benches on the patched sources, flat
       timing, clock arrival and latch borrowing, scan shift through the
       engine's chains and the cluster's, scan inputs, four-state reset on
       the RTL and the routed netlists, SLVT share, both hand-off folders
       timed alone, the port registers' clock against release 1.3's, and the
       top's hold into the repaired engines (``make hosting-eco2``). ``make
       own-checks-eco2-fault`` runs its new checks on bad inputs.
   * - ``make eco2-engine-handoff``, ``make eco2-cluster-handoff``
     - release 1.4: the patched sources (``make eco2-src``), their synthesis,
       the change list, the layout ECO of release 1.3's routed engine, and
       both levels' hand-off views, in build/eco2
   * - ``make flat-clock-tops``
     - the flat clock check on the top of every release, with its engines
   * - ``make own-checks-rev3``
     - the own checks of release 1.3: the top byte for byte release 1.2's,
       flat timing, clock arrival and latch borrowing through the hierarchy,
       scan shift through the revised engine's chains and the cluster's,
       scan inputs, four-state reset, SLVT share, both hand-off folders timed
       alone, the revised engine's floorplan and scan check, its port
       registers' clock against release 1.1's, its stage margins, and the
       top's hold into the revised engines (``make hosting-rev3``). ``make
       own-checks-rev3-fault`` runs its new checks on bad inputs.
   * - ``make engine-rev2-route``, ``make engine-rev2-handoff``
     - the revised engine of release 1.3 in build/engine_rev2 and its
       hand-off views; ``make cluster-rev3-handoff`` the top's views with it
   * - ``make own-checks-rev2``
     - the own checks of release 1.2's top: flat timing, clock arrival and
       latch borrowing through the hierarchy, scan shift through the 32
       chains, scan inputs, four-state reset, SLVT share, the hand-off folder
       timed alone, the floorplan check, and the stage margins.
       ``make own-checks-rev2-fault`` runs its new checks on bad inputs.
   * - ``make engine-handoff``, ``make cluster-handoff``
     - a level's GDS, LEF, Liberty view for each corner, netlist, SPEF and
       constraints, in build/LEVEL/handoff; the constraints are written by
       the timer for each mode and corner with every port reference as a
       number, and read without any other file
   * - ``make handoff-timing``
     - times each level from its hand-off folder alone, both modes at SS and
       FF (one of the own checks)
   * - ``make ci``
     - the test command that CI calls: the sign-off command's lock, design,
       testbench and mutant checks of both levels and of the engine's ECOs
       of releases 1.1 and 1.4, the latency and hold-back benches on release
       1.0's and release 1.1's
       sources, the port schedule model, the engine's flow through detailed placement, equivalence of
       its netlist with the RTL, the revised top's placement, the early
       sign-off check of both levels and of the revised top, and the
       floorplan and scan target check of the engine and the revised top
   * - ``make latency``
     - the ingress and message latency benches, and the search for the offset
       at which both stages complete in one cycle
   * - ``make holdback``
     - the wait of a finished finite-alphabet result behind flip-stage
       results, at the engine and at the cluster, up to its copy and up to
       the result port
   * - ``make fa-progress``
     - the finite-alphabet stage under back-to-back zero-pass codewords on
       release 1.1's patched sources, outside CI; ``make fa-progress-release``
       runs release 1.0, which fails (its known limitation)
   * - ``make eco1-engine-handoff``, ``make eco1-cluster-handoff``
     - release 1.1: the patched sources (``make eco1-src``), their synthesis,
       the change list, the layout ECO of the routed engine, and both levels'
       hand-off views, in build/eco1
   * - ``make rev2-route``, ``make rev2-handoff``
     - release 1.2: the top placed and routed again in build/rev2/cluster from
       release 1.0's floorplan database with release 1.1's engine views, and
       its hand-off views in build/rev2/cluster/handoff
   * - ``make stage-margins-rev2``, ``make hold-drift-rev2``
     - the revised top's setup margin of each stage against its final
       extracted timing, and its hold drift from global route
   * - ``make port-schedule``
     - the cycle model of the channel port, which fails on release 1.0's rule
   * - ``make counter-wrap``
     - every counter past 255 at the engine and the cluster, outside CI
       (about 4 minutes)
   * - ``make cases``
     - rebuilds the code tables and test cases and compares them with the
       committed ones

``.ci/run`` installs what CI needs and calls ``make ci`` with an empty HOME.
``make ci`` runs its checks in three parts side by side, each with its own log
in build/ci, and prints the logs in turn when all have ended. A fresh clone
took 15.4 minutes, against 22.5 with the checks in sequence, and 19.3 minutes
while a whole sign-off run shared the machine (record "CI time").
With release 1.1's checks it took 16.4 minutes on an idle machine and 21.5
minutes beside a whole sign-off run, with release 1.2's 19.2 minutes
beside a cluster sign-off run, and with release 1.3's 18.7 minutes on an
idle machine at commit 08fd292 (33.1 minutes beside the release run's three
engine sign-offs).

The layout pictures in doc/images are drawn by flow/image.tcl (``make
images``) from the placed and final layouts of runs engine-signoff-8 and
cluster-signoff-12 (commit 31b5b3f), which the release run rebuilt
identically, and the revised top's from run rev2-route-4 (``make
doc/images/cluster_rev2_final.png``, with its hold cells selected). They show
the cells and the outlined macros and engines, and leave out the supplies,
wires, taps and fill.
Release 1.3's engine is drawn from run engine-rev2-16 (``make
doc/images/engine_rev2_final.png``, with its hold cells selected).
