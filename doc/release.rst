LDPC decoder cluster release 1.0
================================

Release 1.0 is the cluster of eight 32-lane engines with the RTL frozen at
commit e881ffc. It was signed off by one ``make signoff`` in a clean checkout
of commit 726e558, which built both levels from the committed files to GDS and
their hand-off views, ran the sign-off command on the engine and then on the
cluster, and ran the project's own checks. The locked limits include the
frozen outlines as die-area goals. The layouts that this run built are
identical to those of runs engine-signoff-8 and cluster-signoff-12 (same DEF
and SPEF contents).


Signed off
----------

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
----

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
-----------------

The integration notes list the limitations that concern the chip, in their
section "Known limitations". Figures that pass the SRAMs rest on the kit's
typical-only SRAM view, and the IR drop and power on the SRAM powers of the
requirements, so they are estimates.
