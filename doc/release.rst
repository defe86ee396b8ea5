LDPC decoder cluster releases
=============================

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
     - 595 and 100 ps
     - 545.2 and 56.2 ps
   * - power of the workload run, the top's own
     -
     - 12.4 mW (release 1.1: 13.4 mW)

Open: the top's setup at SS, +8.7 ps at sign-off against release 1.1's
+9.4 ps, on the ingress pins, after three attempts (signoff/pending).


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
is synthesized with the release's script, and flow/eco1.tcl applies the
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

One ``make signoff`` in a clean clone built release 1.0 and release 1.1 and
gave SIGNOFF PASS at the engine, the cluster, engine_eco1 and cluster_eco1
(record "Release 1.1 run"). Release 1.0's layouts came out identical to its
release run's.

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
the progress of the finite-alphabet stage.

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
flat clock (553.4 ps insertion and 57.8 ps skew at SS), the hand-off folders
timed alone, the numeric hand-off constraints against the reference-pin form
and the stage margins at both levels passed. The RC correlation failed and
stays open, as below. The run record "Release run" holds the report lines.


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
rounds.


Known limitations
~~~~~~~~~~~~~~~~~

The integration notes list the limitations that concern the chip, in their
section "Known limitations". Figures that pass the SRAMs rest on the kit's
typical-only SRAM view, and the IR drop and power on the SRAM powers of the
requirements, so they are estimates.
