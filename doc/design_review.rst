Design review
=============

The architecture was reviewed before any design work by reviewers who had only
the requirements and the architecture, and reviewed a second time after the
fixes. Each finding was worked through as a concrete case. R1 to R13 come from
the first review and S1 to S3 from the second. Every fix is part of the
cluster specification and the interface specification. The tests below are
runs of the engine and cluster testbenches, whose results and open items are
kept with the runs. Row M1 is a weakness that the reference model showed
after the reviews, row F1 a floorplan fault that global routing showed, and
rows F2 to F4 what the cluster's clock tree, grid and sign-off showed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * -
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - R1
     - With one engine free, the dispatcher grants it a codeword and comes back
       while that engine's ready is still high through the return registers.
       It grants a second codeword, which overwrites a slot in use.
     - high
     - ``cw_tready`` is a credit for one codeword, dropped after the first
       beat. The dispatcher clears an engine's available bit at the grant and
       sets it only after seeing ready low and then high.
     - cluster testbench with one free engine and back-to-back codewords, in
       which every tag returns once with the right data
   * - R2
     - An error-free codeword has a zero first syndrome and runs no pass, so
       the result copy sends the previous codeword's decisions (or the SRAM's
       power-up content) under the new tag, marked converged.
     - high
     - The result of a zero-pass codeword is copied from the sign bits of its
       channel slot, which stays held until the copy ends. The pass limit is
       at least 1.
     - error-free codeword in mid-traffic, and as the first codeword after
       reset
   * - R3
     - Under retry traffic the finite-alphabet stage holds one slot. The ready
       rises after pass 1 of the codeword in the other slot, and the next
       codeword overwrites that slot while it is still in use.
     - high
     - A slot is free only when no codeword holds it. While the
       finite-alphabet stage is busy the flip stage works on one codeword at a
       time.
     - retry run in which further codewords arrive and fail while the
       finite-alphabet stage is busy
   * - R4
     - With ``res_tready`` low, or with a flip and a finite-alphabet result
       finishing together, the next codeword's pass 1 overwrites
       ``u_dec_flip`` before the waiting result is copied. The result leaves
       with part of the next codeword's decisions.
     - high
     - The next pass's writes wait behind the copy pointer, the next hand-over
       waits for the copy out of ``u_dec_fa``, and a waiting flip result is
       copied first. A long stall then holds the engine and stops its ingress.
     - back-pressure run of thousands of cycles in mid-traffic, and a case of
       simultaneous completion in both stages
   * - R5
     - A codeword without ``cw_tlast`` on beat 127 is followed by a good one.
       Dropping beats up to the next ``cw_tlast`` loses the good codeword
       without a result.
     - high
     - Framing is by beat count. A misplaced ``cw_tlast`` only sets the
       format-error bit, and every accepted codeword gives one result.
     - missing ``cw_tlast`` followed back to back by a good codeword, and
       early and late ``cw_tlast``
   * - R6
     - The finite-alphabet stop rule summed each layer's parity over the
       decisions as they stood when that layer ran. A bit counted in an early
       layer and flipped in a later one gives a false convergence.
     - high
     - Convergence needs an iteration in which every layer's parity is zero
       and no decision changes.
     - the stop_rule case set, in which stopping on parity alone ends one
       iteration early, so the status word tells the rules apart. No codeword
       was found in which the parity-only rule stops with wrong data (about
       5,000 random decodes near the iteration limit and two hours of guided
       search), so that part of the case has no test.
   * - R7
     - No scan flip-flop of the kit has an asynchronous reset, so a registered
       ``cw_tready`` or ``res_tvalid`` stays high until the first edge after
       reset asserts, and a beat at that edge is taken while the logic behind
       it is cleared.
     - medium
     - Both are gated after their flip-flop by the reset. S1 later moved the
       gate to the registered, synchronous copy.
     - reset asserted in every cycle of a transfer, with no handshake
       completing while reset is asserted
   * - R8
     - A single code table in layer order gives one lookup a cycle, but the
       syndrome loader needs a column's four entries every beat while the
       flip pass and the finite-alphabet stage read their own. Beats are lost.
     - medium
     - Each user has its own copy of a column-order or layer-order table, all
       constant logic written by one generator.
     - full-rate ingress during flip passes and finite-alphabet decoding
   * - R9
     - The kit's SRAM models OR a write into the old word, give X while the
       chip enable is low, or are empty. A second codeword in a slot reads
       back as the OR of both.
     - medium
     - The SRAM wrappers use the project's own models, in RTL and netlist
       simulation, and the pipeline registers the read data.
     - every multi-codeword run, and a wrapper test that writes one word
       twice and reads it back
   * - R10
     - A 147 x 135 um engine with 7,404 um2 of macros and about 7,900 scan
       flip-flops needs at least 55.8% and realistically 59% utilization
       against 53%, and the cluster outline followed from it.
     - high
     - The engine becomes about 140 x 170 um, set from the first synthesis,
       and the cluster about 625 x 395 um.
     - first synthesis cell count and placed utilization, measured by the
       project's script
   * - R11
     - A full-height edge-bank column in the middle of the engine left a gap of
       at most 9 um (about 290 tracks) for about 1,030 nets between the
       shifters and the finite-alphabet datapath, and ``u_dec_out`` could not
       sit at the north edge with the shifters above the column.
     - high
     - New floorplan with the channel column on the west edge, the edge-bank
       column on the east edge and a short interior pair in the south, which
       leaves 86 um of open core above it.
     - trial placement and global-route congestion map of the engine
   * - R12
     - The engine clock pin at mid-height of the west edge lay on the channel
       SRAM column, where no horizontal layer reaches it, and the west pins
       had 9 um of edge.
     - medium
     - A 6 um gap between ``u_chan_hi`` and ``u_chan_lo`` at mid-height holds
       the clock, reset, ring and scan pins, and the H-tree leaves aim there.
     - pin placement check in CI, and engine clock insertion after clock tree
       synthesis
   * - R13
     - The 8-cycle message latency came to 9 cycles as staged, because a
       column's four messages take two read cycles and the bank mux had a
       register of its own.
     - medium
     - The read data pass the bank mux and the variable table into one
       register, about 670 ps at SS (estimate).
     - testbench assertion on the 8-cycle bound, and placed timing of that
       stage
   * - M1
     - Above about 35 errors the flip stage at its reset threshold of 3
       diverges, and the hand-over rewrite gives the finite-alphabet stage a
       slot with many confident wrong values. At 40 errors no codeword of 20
       converged, while the finite-alphabet stage on the raw reads decoded all
       of them, and did so up to 200 errors. A cascade must never be worse
       than its second stage.
     - high
     - A failed codeword is handed over with its raw channel slot and the flip
       decisions are dropped. A rewrite only where the flip stage lowered the
       syndrome weight still lost 75 codewords of the sweep, so it was not
       taken. See the second table below.
     - hand-over sweep of the model (run handover-sweep-1, 50 codewords at
       each of 30 to 200 errors, no codeword lost); engine and cluster
       benches on the regenerated cases
   * - F1
     - The interior back-to-back pair (R11) blocks every horizontal layer up
       to 84 um at the south of the engine, since M2 and M4 are obstructed over
       a macro and M5 runs north-south. Placement does not see the wall, so
       connected logic lands on both sides of it. At global route 133 nets ran
       round the pair (one 44 um net came out at 54 fF against 7.6 fF
       estimated), and setup stayed at -345 ps after repair.
     - high
     - A 12 um channel between the two edge-bank macros of the pair. In
       trials at 8, 12 and 16 um, 12 um met setup at global route over three
       placement seeds (+19 to +37 ps).
     - engine flow to global route (runs engine-route-1 and engine-route-2)
   * - F2
     - The plan gives the top 295 ps of the clock's 595 ps. The farthest
       engine pin lies about 650 um of channel from the ``clk`` pin, and on
       M6 and M7 as extracted (about 14 to 18 ohm and 0.15 fF a micron) a
       repeated wire takes about 45 to 53 ps each 100 um, so the top's share
       has almost no room.
     - medium
     - An inverter H-tree, one inverter for each way at every split and at
       most about 95 um of wire for each. The engine's own tree was brought
       down from 295 to 269 ps by a leaf slew aim of 40 ps and SRAM clock
       buffers fed by arrival. The top's share came out between 289 and
       322 ps over the runs, within 295 ps only in the last, and the total
       stays within 595 ps in every one.
     - flat clock check at SS and FF (runs cluster-flat-1 to cluster-flat-4)
   * - F3
     - Port budgets count from one register's clock, with no credit for the
       way it shares with the register at the other end of the path. With
       the top's registers at about 550 ps, to match the engines' registers
       behind their pins, the early and late spread of extraction and
       derates takes about 100 ps of the ingress pins' 350 ps, and the hold
       buffers that the fast corner needs take most of the rest.
     - high
     - The top's registers share one hub on the trunk, and the flow counts
       the port delays from the register nearest each corner's mean, as
       sign-off does. The cluster uses no RVT buffers, so that its hold
       buffers are LVT or SLVT, which take 1.55 to 1.65 times their
       fast-corner delay at the slow corner against 1.8 for RVT: the ingress
       paths then keep about 20 ps more of their setup for the same hold.
     - cluster sign-off timing, ingress paths (runs cluster-cts-4 to
       cluster-cts-8, cluster-signoff-1 to cluster-signoff-6)
   * - F4
     - The cluster's grid reaches the engines' M5 pins from M8. Full via
       arrays between them draw M6 pads as tall as the M8 straps (1.6 um)
       against M6's 640 nm limit and V6 cuts 34 nm apart against 45 nm.
       Stacks of one V6 cut keep the rules but leave 3.2% of static drop at
       the engines against the top's 2%.
     - high
     - M6 and M7 straps of 544 nm, the widest that the rules allow, with an
       80 nm cut pitch, carry the current between M8 and the M5 pins. VDD
       then meets 2%, VSS is at 2.24% and stays open. Denser M6 straps left
       the router 381 violations.
     - sign-off IR and DRC checks (runs cluster-signoff-1, cluster-signoff-4
       and cluster-signoff-6)
   * - S1
     - The synchronized reset asserts asynchronously and gates ``cw_tready``
       directly. If ``rst_n`` falls 500 ps after an edge, ``cw_tready`` falls
       mid-cycle, and with 650 ps outside the combiner still sees it high at
       the next edge and counts a beat that the ingress discards. About 300 ps
       after an edge it can make the combiner's flip-flop metastable.
       ``res_tvalid`` behaves alike.
     - high
     - One more register on ``clk`` after the synchronizer makes assertion
       synchronous at the port gates and at the control registers. Its delay
       is counted in the minimum reset length.
     - cluster testbench's reset run, with reset driven at arbitrary times
       inside a cycle
   * - S2
     - The result path had registered valid and ready with no rule for beats
       in flight. Row 0's extra channel register loses the beats already sent
       when the pins stall.
     - high
     - Every register stage of the result path, in the engine and in the
       cluster, is a full AXI4-Stream register slice with a two-entry skid
       buffer, so a beat moves only when valid and ready are both high at
       that stage.
     - cluster testbench's back-pressure run with results in flight from
       every engine
   * - S3
     - The port budgets did not say which clock point they count from, while
       the insertion delay can reach 595 ps.
     - medium
     - Budgets count from the mean clock arrival at the port registers, and
       the integration notes publish that arrival as an alignment
       requirement for the chip's clock tree.
     - sign-off timing check of the port budgets, and the integration notes


The first review also recomputed the budgets that were not faults. The ingress
meets its 6-cycle bound with no spare stage, a three-pass codeword takes about
1,566 cycles against 1,700, both cluster stream ports are about 65% busy, and
the top's clock share of 295 ps needs LVT buffers on M6 and M7 over a path of
more than 500 um.

Review of the 32-lane engine
----------------------------

The first synthesis gave 44,895 cells per engine against the estimate of
26,000, and the engine was rebuilt at 32 lanes with a revised stage
hand-over. The changed specification was then reviewed by a reviewer who had
only the requirements and that specification. Rows P1 and M1 are the two
faults that led to the change, L1 to L3 come from the review of the revised
plan, and V1 to V6 from the review of the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * -
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - P1
     - The 64-lane engine synthesized to 44,895 cells, and the cluster placed
       about 455,000 cells against about 223,000. The specification kept 64
       lanes because a 32-lane engine would miss 1,700 cycles per codeword,
       but the throughput target scales with the lanes (1,700 x 64 / 32 =
       3,400).
     - high
     - ``LANES`` is 32, with every unit and all nine SRAMs kept. The targets
       are 3,400 cycles per codeword at the engine and 425 at the cluster.
     - synthesis count (run engine-synthesis-3) and the workload runs of
       both testbenches
   * - L1
     - Collecting a half-circulant message update in registers until the
       other half of the layer exists holds 3,072 flip-flops and puts the
       first whole-word write near cycle 73 against the 8-cycle bound.
     - high
     - No collection. The first half forms all 64 decisions, writes
       ``u_dec_fa`` whole and writes each message word without a merge; the
       second half reads the word back and writes both halves.
     - message latency per half layer in the engine latency bench (900
       uncontended half layers, all at 8 cycles); the comparison with the
       model on every case set
   * - L2
     - A read-modify-write on every message write keeps a bank busy for a
       whole layer whose edges all lie in it, and the merge read has no place
       in the port rules.
     - medium
     - Only the second half merges. The merge read takes the write's
       priority, is issued by cycle 5 of the bound and stays out of the
       scoreboard, which works per column and half.
     - engine latency bench (merge read by cycle 5 in all 448 uncontended
       second halves, layers 0 and 15 with all edges in one bank);
       iteration time 3,632 cycles under retry against 3,584 derived
   * - L3
     - On the raw-slot path the only copy of the flip decisions is
       ``u_dec_flip``, which the next codeword's pass 1 overwrites about 58
       cycles after the hand-over.
     - low
     - The finite-alphabet stage starts from the raw signs and the flip
       decisions are dropped. The model showed that a copy of them changes
       no result.
     - hand-over sweep; the engine bench's run with a failing codeword
       followed at once by a waiting codeword
   * - V1
     - A finished finite-alphabet result waits behind flip-stage results for
       ``u_dec_out``. With zero-pass codewords arriving back to back, a new
       flip-stage result is always ready when ``u_dec_out`` frees, and the
       finite-alphabet result is never copied.
     - high
     - Results are copied oldest-ready first. A flip-stage result goes first
       only when both become ready in the same cycle.
     - engine bench's result-wait run (zero-pass codewords behind a stalled
       finite-alphabet result, at most three results ahead of it), the
       engine unit bench's fa_follow run (worst 217 cycles), and the
       reviewer's sequence as run fa_stream of ``make holdback`` (zero-pass
       codewords back to back behind each of 16 finite-alphabet codewords,
       every result copied, worst wait 386 cycles, run result-holdback-1).
       With flip-stage results served first, the second result was never
       copied. The same-cycle case is run by the completion search of ``make
       latency`` (both completions in one cycle at offset 11,566, flip-stage
       result first, run completion-search-1)
   * - V2
     - The stated hold-back bound rested on the removed rewrite, left out
       the stall of a copy behind a whole ingress at the channel SRAM, and
       named no level.
     - medium
     - The bound is stated at the engine's ``res_tready`` under the raw-slot
       rule, with the ingress stall counted. Deriving the bound at the result
       port later showed that the cluster's collector wait had been counted
       as 7 x 128 cycles, while the collector can serve the engine whose
       result is under way once more before a waiting one, so the wait is
       8 x 128 cycles and the cluster's copy bound 3,892, not 3,508. No run
       has reached the full wait (737 of 1,024 cycles).
     - ``make holdback``, run result-holdback-2: worst wait to the copy 651
       cycles against 820 at the engine and 2,851 against 3,892 at the
       cluster, and to the first beat at the port 787 against 956 and 3,596
       against 5,055, with three results ahead and ``res_tready`` high from
       the done
   * - V3
     - A ring reset alone carries the reset configuration to the core in the
       middle of a codeword, so a stage that read its limits live would stop
       at the wrong iteration.
     - medium
     - Each stage takes its configuration when its codeword starts, and the
       specification states the sampling points.
     - engine bench's ring_reset_config run: all three registers programmed
       to other values, the ring reset alone in flip pass 1 and again in a
       finite-alphabet iteration, and every result equal to the model's with
       the registers that its codeword sampled; it fails on a stage that
       reads its pass limit, threshold or iteration limit live
   * - V4
     - The finite-alphabet stage's first-iteration comparison of decisions
       had no defined starting value, and ``u_dec_fa`` still holds the
       previous result.
     - low
     - The starting decision of a column is the sign of its channel value, as
       in the model.
     - finite-alphabet unit bench, with ``u_dec_fa`` filled with random and
       unknown data before every case and iteration counts compared with the
       model
   * - V5
     - Text and figures of the weight rule stayed in the specification.
     - low
     - Rewritten for the raw-slot rule.
     - workload runs (cycles per codeword)
   * - V6
     - The hazard timing assumed a read every two cycles, and the
       specification said that different users never meet at a decision
       SRAM, against its own port tables.
     - low
     - Both texts corrected; no stall without contention still holds.
     - finite-alphabet unit bench (no scoreboard stall in the table's order,
       8,144 stall cycles on the reversed order)

Review of the release 1.1 channel port schedule
-----------------------------------------------

Release 1.1 changes the schedule of the channel SRAM port, so that the
finite-alphabet stage makes progress under any traffic. A reviewer who had no
part in the change was given the requirements, the specification and the
ECO's plan, worked its cases through the patched RTL in simulation, and
recomputed its bounds. The patch did what the plan said, with every collision
at the port giving correct results, no refused beat and no deadlock. The
faults were in the plan's analysis.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * -
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - E1
     - The plan claimed 6,784 cycles an iteration under any traffic, but
       counted the channel port only. With three-pass codewords back to
       back in the other slot, each shift of the stage can wait one cycle
       at the shifters, 2,048 an iteration, and the sum rises to 8,832. At
       ARB_WEIGHTS 0x1F an iteration took 17,679 cycles, at 0x12 4,742 and
       at the reset weights 3,851.
     - medium
     - The bound is stated for the channel port and for the reset weights.
       Under the retry workload the derived sum (7,424) is above 7,168 and
       the case rests on the port schedule model and the testbench, which
       the specification says. Weights that favour the flip stage are
       outside the bound.
     - retry run of the engine's sign-off bench, which prints the figure at
       the reset weights; ``make fa-progress`` with ``+stream=workload``
       (3,706 cycles, run fa-progress-3); the model's retry case (3,683)
   * - E2
     - The plan's base of 3,584 cycles is not an upper bound: 3,614 to 3,623
       were measured, and 3,666 for a first iteration.
     - low
     - The specification adds the drain of about 90 cycles once a decode,
       so n iterations take at most n x 6,784 + 90 cycles.
     - run fa-progress-1 without the zero-pass codewords
   * - E3
     - The plan said that the slower zero-pass copy lengthens the waits of a
       finished finite-alphabet result. It does not, because after its done
       the stage makes no channel read and the credit rule is off, and the
       274-cycle copy case cannot occur while the stage holds a slot.
     - low
     - The bounds of 820 and 956 cycles at the engine and 3,892 and 5,055 at
       the cluster stay, with that reason.
     - ``make holdback`` on the patched sources
   * - E4
     - The plan gave a zero-pass copy of up to 256 cycles and a zero-pass
       codeword about every 360 cycles while the stage is busy. The stage's
       next request comes two cycles after a grant and then loses, so it
       wins at most one cycle in three, and the copy takes at most 192
       cycles. About 329 cycles a codeword were measured.
     - low
     - Both figures corrected in the specification (at most 192 cycles, one
       codeword every 332 cycles).
     - port schedule model (longest copy 183 cycles), run fa-progress-2
       (332.5 cycles)
   * - E5
     - The later credit is seen at the ports, but the plan left the
       interface specification as it was. With zero-pass codewords 40
       cycles apart the rule alone held a credit for 25,960 cycles in 409
       waits, the longest 159 cycles.
     - medium
     - The interface specification gives the third condition of the credit
       and its bounds at the ports, and its table of shared resources the
       new order at the channel SRAMs.
     - fa_progress run of the engine's sign-off bench
   * - E6
     - The first measurement was a decode's mean with ``res_tready`` always
       high. The same run's iterations took 5,021, 5,264 and 5,330 cycles,
       and with ``res_tready`` high half the time the worst iteration was
       6,114 cycles.
     - low
     - The sign-off bench measures single iterations at the ports, with the
       iteration limit at 1, and every run that decodes in the stage checks
       its figure against 7,168.
     - fa_progress run of the engine's sign-off bench


Revised top (release 1.2)
-------------------------

The second layout revision of the top changes its clocking and hold plan, so
it had the same review: a reviewer with no part in it worked the cases below
through the specification's revised-top section and the trial layout of run
rev2-cts-V, timed with the flow's timer on its global routes and its
extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * -
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - T1
     - With 6,182 nets held to M6 and M7, 1,128 of them under 10 um, the
       detailed route stopped with 162,784 violations, 94,203 of them shorts
       on M6 and M7 between two such nets, along the engines' pin edges.
     - high
     - The nets at an engine's pins keep every layer. Only the chains
       between the bus registers and the engines stay on M6 and M7.
     - run rev2-route-AB (DRC 0) and the sign-off's routing and DRC checks
   * - T2
     - The hold repair at global route padded 696 endpoints that met its
       8 ps margin at both corners (``u_engine6/res_tdata[30]`` to its skid
       held +40.4 and +44.0 ps and got 7 cells), and two of its rounds added
       about 1,370 buffers each with the worst slack unchanged. Removing the
       3,562 cells on the result buses left 23 endpoints under 8 ps.
     - high
     - Both hold repairs pad only the endpoints that miss the margin.
     - run rev2-cts-AC (1,290 hold buffers against 5,476), cell record of
       the release run
   * - T3
     - The margins do not reach +3.5 ps at sign-off. The flow read the
       release's ``u_ingress.out_data[42]`` at +8.6 ps and the sign-off at
       +3.456 ps, with another reference register, and in the trial 4,283
       endpoints with 7.5 to 30 ps of hold at global route lost up to
       12.2 ps.
     - high
     - Both hold repairs aim at 9 ps, from the revision's own drift (5.0 ps
       beside the ingress), and pad only the ends that miss. The flow's
       constraints give the engines' clock pins 20 ps of hold uncertainty,
       for the 10.4 ps by which the sign-off's clock reached ``u_engine2``
       later. The sign-off read +6.5 ps of hold at FF.
     - runs hold-drift-rev2-AB, rev2-signoff-GM and cluster-rev2-signoff-1
   * - T4
     - The ingress window was not derived, and the trial failed setup at
       SS on ``cw_tvalid`` to ``u_ingress.out_valid`` (-8.15 ps): 82 ps of
       clock between the reference register and the capturing one with no
       common-path credit, and 117.3 ps of hold cells on the path. The plan
       counted the ports from the port registers' mean, while the
       constraints take the register nearest the mean of all registers.
     - high
     - The specification derives the window from the constraints' reference
       (section Ingress window). Three attempts left the ingress's setup at
       sign-off at +2.8, +8.7 and +8.9 ps, so it stays open 0.7 ps below
       release 1.1's +9.4 ps (signoff/pending).
     - the sign-off's setup and hold on ``cw_*`` (cluster-rev2-signoff-1:
       +8.7 ps)
   * - T5
     - The row-1 stage stands in the south band, 3 um from the broadcast
       stage, while the floorplan puts it in the central channel. Bit 130
       into ``u_engine4`` lost 118.8 ps from global route to extraction, and
       the plan gave the repeater spacing only as ratios.
     - medium
     - The specification gives the stage's place as it is, the layers of
       M7 with their ratios, and the slew limit that sets the spacing.
     - the sign-off's setup on ``u_engine4`` to ``u_engine7/cw_*``
   * - T6
     - Figures not backed by a run: clock arrivals "within 7 ps of
       extraction" (the trial read up to 13.0 ps), the 8 ps margin, the
       port-to-pin range 251 to 259 ps (258.8 to 267.1 ps extracted, 300.0 ps
       late at ``u_engine2``), and the range of clock-tree runs.
     - low
     - Each figure now names its run, and the pin range is the release
       run's flat check.
     - flat clock check of the release run

The review also worked the scan lockup latch in both modes, the ring clock's
paths and the static IR drop and found no fault. With the latch beside the
flip-flop that launches into it, its data reached it 308 ps before its
opening edge in the trial, and its hold held +30.7 ps at FF; the ring's
ports kept over 4 ns of their 5 ns; the IR drop, 96% of whose power is the
engines', did not depend on the top's cell count (1.14% in the release run
as before).


Revised engine (release 1.3)
----------------------------

The second layout revision of the engine changes the engine's clocking and
hold plan, so it had the same review: a reviewer with no part in it worked
the cases below through the specification's revised-engine section and the
layout of run engine-rev2-7, timed with the flow's timer on its extracted
wires, one corner a session, and with a copy of the project's flat clock
check. The fixes went into runs engine-rev2-8 to engine-rev2-11.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * -
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - G1
     - The flat clock skew at SS was 144.6 ps against 100 ps, from
       ``u_engine4/u_dec_out.u_macro/clk`` at 400.6 ps to a collector
       register at 545.2 ps. The engine alone spanned 125.1 ps, since
       ``u_dec_out``, ``u_chan_hi`` and ``u_chan_lo`` were clocked 107, 85
       and 74 ps before the mean register arrival, against the plan's
       statement that the SRAMs lie inside the registers' span.
     - high
     - The specification derives the SRAMs' window from the cluster's skew
       (43 ps before to 11 ps after the mean), the offsets lie inside it,
       and each SRAM is moved until it meets its aim within 8 ps.
     - make flat-rev3 (93.1 ps at SS, 73.4 ps at FF on run engine-rev2-16;
       94.4 ps and 74.0 ps on run engine-rev2-14)
   * - G2
     - The SRAM offsets missed their settings by up to 46.8 ps, because the
       net search's estimate and the mean were read on different measures
       and nothing measured the offsets after the tree. ``u_dec_out`` hung
       on a trunk net 143.6 um away with 96.6 ps of slew.
     - medium
     - Each SRAM hangs on its net through a chain of buffers from beside the
       net's driver to beside the macro (a lone buffer at the driver left
       248 ps of slew at the pin), and the clock tree stage measures each
       SRAM's arrival and moves it for up to three rounds. The
       specification's table gives the late arrival against the registers'
       midpoint mean, as the flow reads them.
     - the table of the section SRAM clocks, and make flat-rev3
   * - G3
     - The hosting rule reads each pin's hold requirement as the largest
       entry of its table, at clock slews up to 320 ps, while the pins are
       driven at about 20 ps. Timed with release 1.2's top under the flow's
       constraints, ``u_engine4/scan_in[4]`` fell from 19.57 to 1.11 ps and
       ``scan_in[2]`` from 17.82 to 9.08 ps, below the 11.5 ps aim, and the
       run record gave 8.7 ps from table arithmetic.
     - medium
     - Open as a weakness of the method. ``make hosting-rev3`` now times the
       top with both sets of views and fails on the release layout with 3
       inputs under its aim (``scan_in[2]`` at 6.28 ps in the flow's
       timing, run engine-rev2-16); reading the tables at the pins' 20 ps slew passed it but
       took the ingress's setup to +53.1 ps (run engine-rev2-12). The top's
       sign-off keeps +6.5 ps of hold, on a path inside the top
       (signoff/pending, rev3_hosting).
     - make hosting-rev3, and the sign-off of cluster_rev3 (hold at FF at
       least +6.5 ps)
   * - G4
     - The root delay buffer (BUFx6f) is not in the tree's buffer list.
     - low
     - It is a delay element ahead of the tree's root, not a tree buffer;
       the specification says so. The listed BUFx4 put the registers 9 ps
       later than the target at SS, and BUFx8 was not tried.
     - the port register check (make port-arrivals-engine-rev2)
   * - G5
     - The port register check follows buffers and inverters only, and
       leaves out ``cw_tvalid``, ``cw_tready``, ``res_tready``,
       ``res_tvalid`` and ``res_tlast``, whose registers sit behind logic,
       without failing. Found through timing paths they moved +3.4 to
       +8.1 ps at SS and +3.4 to +6.5 ps at FF in the reviewed layout.
     - low
     - Open: the check is not extended, and the five ports are named in the
       run record as unchecked.
     - none yet
   * - G6
     - The ``cw_*`` hold derivation left out the clocks' derates:
       ``u_ingress.in_data[112]``, 6.4 ps after the mean at FF, needed
       58.1 ps from pin to D, where the formula gave about 22 ps.
     - low
     - The derivation counts 5% of about 150 ps on each clock.
     - the engine's sign-off hold at FF
   * - G7
     - The SRAMs' 50 ps setup and hold checks carry no derate, while their
       typical-only delays get 10%. With a 10% check derate the worst SRAM
       input hold at FF fell from +10.4 to +5.4 ps; release 1.1 has the same
       exposure.
     - low
     - None: the constraints derate the macros' delays only, and the
       estimates section says that the SRAM checks are the views' own.
     - not run at sign-off

The review also worked, on the reviewed layout, the scan paths at FF (worst
neighbour pair on different leaf nets +10.3 ps, under two clock gates with a
21.8 ps later capture clock, worst scan input +9.1 ps), the SRAM paths at SS
(tightest write +134.8 ps, read +125.1 ps), the ``cw_*`` pins at FF (+6.5 ps
against the engine's budget), shift mode (hold +28.6 ps at SS and +6.5 ps at
FF, lockup latches +29.8 ps or more), the static IR drop (0.29% on VDD and
0.18% on VSS at sign-off) and the insertion (545.2 ps, the engine's share
276.2 ps), and found no fault there.

