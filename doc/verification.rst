LDPC decoder cluster verification checks
========================================

The sign-off command checks the testbench, equivalence, crossings, timing,
the layout and the power grid of each level. It times the cluster with the
engine's timing views, so the paths inside the engines and the clock through
the hierarchy are checked here. Further checks of the project's own cover the
targets that the command does not measure. Each one is a make target, and
``make own-checks`` runs them all and fails when any of them fails. A check
that cannot run (a missing file, a line it cannot read, a simulator or tool
error) fails as well.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - make target
     - reads
     - bar
   * - ``slvt-share``
     - routed netlist of each level
     - SLVT cells at most 35% of the standard cells
   * - ``engine-utilization``
     - placed engine database
     - standard cells, taps and macros at 53% of the core, within 1 point
   * - ``fourstate``
     - RTL of each level with the SRAM and clock gate models, and from
       release 1.4 the routed netlists with the kit's cell models
     - no control output unknown after reset, with codewords offered
   * - ``scan-shift``
     - stitched, placed engine netlist and its chain report
     - every chain delivers its pattern after exactly its length
   * - ``scan-shift-cluster``
     - placed cluster netlist, routed engine netlist, both chain reports
     - the same for the cluster's 32 chains
   * - ``scan-inputs``
     - routed netlists of both levels
     - scan inputs reach only scan-data pins, and every scan flip-flop's
       enable comes from ``scan_en``
   * - ``flat-timing``
     - routed netlists and parasitics of both levels
     - no negative slack in either mode at SS (setup and hold) and FF (hold)
   * - ``flat-clock``
     - the same
     - insertion at most 595 ps and skew at most 100 ps at SS and FF, on
       ``clk`` and on ``ring_clk``
   * - ``flat-latches``
     - the same
     - no latch borrows time at SS, in either mode (release 1.2)
   * - ``rc-correlation``
     - routed engine, its extraction and the RC table
     - estimated wire delay within 5% of extracted on each layer, and slack
       within 20 ps on the worst 200 paths
   * - ``stage-margins``
     - databases of every stage of both levels, final extraction, margin
       table
     - no core-clock endpoint that meets its stage's margin loses more than
       it

The constraints set no limit on clock-path transition, so the clock-pin slew
is left to the sign-off command's own clock check.

``make own-checks-fault`` gives every check a bad input on which it must fail,
and fails itself if any check passes there. The bad inputs are listed with
each check.


SLVT share
----------

``scripts/slvt_share.tcl`` reads the routed gate-level netlist of a level and
the level's technology set-up. Every standard cell instance is counted by the threshold
flavour in its name (``_R``, ``_L``, ``_SL``), including clock gates, tie
cells, lockup latches and repair buffers. Taps, fillers and decaps (the tap
and fill lists of the set-up) and the SRAM macros are left out. The cluster
count includes every engine instance, each counted from the engine's routed
netlist, since the limit applies to the cells of the whole cluster.

The check fails when SLVT cells are more than 35% of the counted cells, and
when the netlist holds a statement that is not a module header, a
declaration, an assignment or a cell instance, or a cell that is neither a
kit cell, a macro nor a given block.

Bad inputs: the engine netlist with two of every five RVT and LVT cells
renamed to SLVT, and the engine netlist with an ``always`` block appended.


Engine utilization
------------------

``scripts/engine_utilization.tcl`` reads the placed engine database
(``3_3_detail_place``) and divides the area of the standard cells, taps and
macros by the core area. Fillers and decaps are left out, and every instance
must be placed.

The outline is drawn at 53% from the synthesized cells. Between synthesis and
the placed database the scan cells replace the plain flip-flops and placement
repair adds buffers, so the placed figure stands somewhat above the outline's.
The check allows 1 point either way (about 260 um2 of the 26,087 um2 core, or
3.7% of the standard cell area). A larger difference means that the outline no
longer follows the netlist and must be drawn again. The clock tree and hold
buffers are added after this stage and are not held to the 53%.

Bad input: the placed engine with buffers added for 2% of the core area.


Four-state reset check
----------------------

``tools/fourstate.sh`` simulates ``scripts/xcheck_tb.sv`` on the RTL of each
level (the file list of the level's design description), with the SRAM and
clock gate models of ``rtl/models/``, in the four-state simulator. Every
register and SRAM word starts unknown. The clocks run at 1 ns (``clk``) and
10 ns (``ring_clk``) with unrelated phases. ``res_tready`` is held high and
the scan inputs low, and from the core reset's release on codewords of 128
beats are offered back to back, each beat under the level's handshake.

``rst_n`` is asserted from the start and ``ring_rst_n`` a few ns later, so
that the ring reset reaches the engines' ring side after their core side has
left reset. Each is released after exactly its minimum length, counted in
rising edges of its own clock:

=======  ==================  =======================  ==================
level    ``rst_n``           ``ring_rst_n``           ``ring_rst_n`` falls
=======  ==================  =======================  ==================
engine   8 ``clk`` cycles    4 ``ring_clk`` cycles    at 6.5 ns
cluster  16 ``clk`` cycles   8 ``ring_clk`` cycles    at 12.0 ns
=======  ==================  =======================  ==================

After the release, ``cw_tready``, ``res_tvalid``, ``res_tlast`` and
``scan_out`` are sampled at every falling edge of ``clk`` for 4,000 cycles,
and ``ring_out`` at every falling edge of ``ring_clk`` for 400 cycles. The
check fails on any sample that holds an X or a Z. The run also reports the
first cycle in which ``cw_tready`` is high, which shows that the first
configuration transfer has landed, and the beats taken.

From release 1.4 the same testbench also runs on the routed netlists, the
engine alone and the top with its engine netlist in every instance, with the
kit's cell models and no timing (``tools/fourstate.sh --netlist``). The RTL's
simulation takes an unknown condition as false, so an engine whose crossing
captures a word while its request is still unknown reads clean there. In a
netlist the unknown reaches ``core_config_valid``, the credit and the result
port. A netlist's scan outputs are the last flip-flops of the chains, which
hold data, so they are not checked there.

Bad inputs: the engine's RTL with both resets held for zero cycles
(``+core_reset_cycles=0 +ring_reset_cycles=0``), which leaves ``cw_tready``
and ``res_tvalid`` unknown; and release 1.3's routed engine, alone and in its
top, whose crossing captures the unknown word at the core's release
(``make fourstate-netlist-fault``): ``cw_tready`` is unknown from 11.0 ns at
the engine and from 29.0 ns at the cluster, and stays so.


Scan shift simulation
---------------------

``scripts/scan_shift.sh`` simulates the engine's stitched netlist at detailed
placement in the project's simulator with ``scripts/scan_shift_tb.sv``. The cells are
the kit's behavioural models. The kit ships RVT models only, so the script
writes LVT and SLVT copies of them at build time, under the build folder. The
SRAMs and the clock gate use the project's own models.

The testbench holds ``scan_en`` and both resets high and drives ``clk`` and
``ring_clk`` from one 100 MHz clock, as in shift mode. Each chain gets its
own 256-bit random pattern, and the shift runs for the longest chain plus 256
clocks. A chain passes when all 256 bits leave ``scan_out`` after exactly as
many clocks as the chain report of the stitching step lists flip-flops. The
kit's scan flip-flop (SDFH) has only an inverted output, so a chain of odd
length delivers the pattern inverted. Lockup latches add no stage. On a miss
the testbench reports the delay and polarity at which the pattern does
arrive, if any.

Bad input, in one run: chain 2 cut at its scan input, and a chain report that
gives chain 3 one flip-flop too many.


Cluster scan shift
------------------

``make scan-shift-cluster`` runs ``scripts/scan_shift.sh --level cluster`` on
the cluster netlist (``SCAN_CLUSTER_STAGE``, detailed placement by default)
with the routed engine netlist in all eight engine instances, after shifting
that engine netlist's own 8 chains alone. Each of the 32 cluster chains passes
two engine chains and then flip-flops of the top. Its expected length is the
top flip-flops on its line of the cluster's chain report plus the engine
report's flip-flops for those two chains (lockup latches add no clock). Every
line of both reports must be read, every engine chain must lie on exactly one
cluster chain, and the chain count must match each netlist's scan ports.
Patterns and pass rule are the engine's, over 2,624 clocks. In the run on
the layout of cluster-signoff-9 (75,724 scan flip-flops in the hierarchy), 24
chains delivered their pattern after 2,368 clocks, 7 inverted after 2,363 and
one inverted after 2,351. The engine alone delivered its 8 chains after 1,099
clocks at most. The cells run without delays, so shift timing is not
checked. Bad input, in one run: the last engine chain of chain 5 tied to 0 at
its engine pin, and a report that gives chain 9 one flip-flop too many.


Scan enables
------------

``scripts/scan_inputs.py`` reads the routed netlists, the cluster's with the
engine's netlist in every engine instance, and follows each ``scan_in`` port
through buffers, inverters and the engines' pins. Every load it reaches must
be the scan-data pin of a scan flip-flop. It then follows the enable of every
scan flip-flop of the hierarchy back through buffers and inverters, and each
must reach the ``scan_en`` port through an even number of inverters. The
functional mode's false path into scan-data pins rests on this check, since
with ``scan_en`` held at 0 every such pin is deselected. In the run on the
layout of cluster-signoff-9 the 32 cluster inputs reached 32 scan-data pins
and all 75,724 scan flip-flops took their enable from ``scan_en``, and the
engine's 8 inputs reached 8 scan-data pins of its 8,787. The engine's
functional mode has the same false path, with the same proof.

Bad inputs: the engine netlist with ``scan_in[0]`` on a data pin, and with
one flip-flop's enable tied to 0.


Flat timing and clock arrival
-----------------------------

``make flat-timing`` and ``make flat-clock`` link ``ldpc_cluster`` from both
levels' routed netlists and parasitics (the engine's once for each instance),
one corner a session, with the mode's constraints and the tree built. The SRAMs
get a 10% derate, and port budgets count from the top's own registers, as in
sign-off. Setup is judged at SS and hold at both, in both modes. The clock check
reads ``clk`` and ``ring_clk`` at every register, latch and SRAM pin, midway
between early and late from the clock edge, and fails where either clock is
over 595 ps of insertion or 100 ps of skew at either corner. It also reports
each clock's share of the top and of the engines. Those of ``clk`` are printed
against the specification's 295 ps and 300 ps, but a share over its budget
does not fail the check. The specification gives no shares for ``ring_clk``.
Both checks fail on a missing, unlinked or unannotated input.

Bad inputs (``make flat-fault``): engine parasitics with 0.4 pF added on the
``clk`` pin net of ``u_engine5``, on which both checks fail, the same on its
``ring_clk`` pin net, on which the clock check fails on ``ring_clk`` skew, and
top-level parasitics that lack one net, on which the timing check fails.

================================  ==========  =========  =========
slack (ps), run cluster-flat-1    setup SS    hold SS    hold FF
================================  ==========  =========  =========
inside engines                    65.3        21.9       6.1
between engines                   8,239.0     225.7      116.1
top into engine                   11.2        86.6       27.3
engine to top                     130.8       63.1       32.7
inside top                        -149.8      28.7       7.9
================================  ==========  =========  =========

The table is of the functional mode, and the shift mode passed. ``clk`` insertion
was 595.6 ps at SS (428.6 at FF) and skew 85.9 ps (63.4), with 327.2 ps of it in
the top and 268.4 ps in the engine.

The figures above are of run cluster-flat-1, on an earlier layout. On the
signed-off 64-lane layout (run cluster-flat-4) every group passed in both
modes (setup +4.1 ps at SS, hold +6.1 ps at FF). On the frozen 32-lane layout
(run cluster-flat-5, layout of cluster-signoff-9) every group passed in both
modes: setup +15.8 ps at SS (the ingress pins into the top), hold +20.8 ps at
SS and +0.0 ps at FF (the ingress pins; +6.4 ps inside an engine), ``clk``
insertion 554 ps at SS with 62 ps of skew and 380 ps at FF with 61 ps, and a
top share of 267 ps against an engine share of 271 ps.


Own checks of the revised top
-----------------------------

``make own-checks-rev2`` runs the checks above on release 1.2's top, read
from build/rev2/cluster with release 1.1's routed engine in every instance:
flat timing, clock arrival and latch borrowing, scan shift through the 32
chains of the routed netlist, scan inputs, the four-state reset on release
1.1's RTL, the SLVT share, the hand-off folder timed alone, the floorplan
check and the stage margins. The latch check is new, and the floorplan check
runs on the top for the first time.

``scripts/flat_latches.tcl`` reads the flat view at SS in both modes and
reports the setup path into every latch of the hierarchy, the top's two
lockup latches and two in each engine. A path that needs borrowed time reads
+0.0 ps in the slack check above, so this check fails where any latch borrows,
and also where the timer finds other latches than the netlist's lockup latch
cells. On release 1.0's top, which release 1.1 keeps, ``scan_lockup_ring``
borrows 21.3 ps in functional mode from ``u_collector.u_output.out_data[70]``,
and the check fails there (``make flat-latches-fault``). In shift mode no
latch borrows.

``scripts/check_floorplan_rev2.tcl`` holds the placed top to the cluster's
floorplan and scan targets under the revision's settings, with the engines'
chain lengths read from release 1.1's chain report. Bad input: the placed top
with ``u_engine5`` mirrored and ``res_tvalid`` moved to the south edge
(``make check-floorplan-rev2-fault``).


RC table and stage margins
--------------------------

``scripts/rc_correlation.py`` fits the per-layer table ``flow/layer_rc.tcl``
from the routed engine (``make layer-rc``) and checks it (``make
rc-correlation``): on each layer the summed estimated wire delay of the nets
routed mostly there must lie within 5% of the extracted one, and the worst 200
setup endpoints must read within 20 ps by estimate and by extraction. M6 and
M7 come from the engine's clock-tree database routed again up to M7.
``scripts/stage_margins.py`` times every setup endpoint of the engine and of
the cluster top (with the engine's hand-off views) at each stage from
synthesis to global route and at the final extraction. It checks that no
core-clock endpoint whose slack at a stage is at least that stage's margin
loses more than the margin by the final timing. Scan enable and scan-data
pins, which the flow bounds by the shift period, other clocks and the ring
crossings are left out and counted. The records are runs rc-correlation-1
and stage-margins-4.

Bad inputs: the table with every value 10% high, and the margins adopted
when only endpoints within 100 ps above the margin were counted.


Configuration across a ring reset
---------------------------------

Each stage samples its registers once per codeword, as the specification
states, so a ring reset alone must leave the codewords in decoding on the
values they sampled (design review, row V3). The engine testbench's run
``ring_reset_config``, one of the sign-off bench's runs, programs
``FLIP_PASSES`` 2, ``FLIP_THRESHOLD`` 2 and ``FA_ITERATIONS`` 3 over the ring
and sends the five codewords of the ``engine_ring_reset`` case set. The model
writes each one's expected result with the registers that it samples in this
run, and each would give another result with the registers of the other side of
the reset.

1. Codeword 0 is in flip pass 1 when ``ring_rst_n`` falls for 4 ``ring_clk``
   cycles. It must fail the flip stage after 2 passes at threshold 2 and then
   converge in the finite-alphabet stage with the limit of 10 that it samples
   at its hand-over. Codeword 1 starts after it on the reset values and
   converges in 3 flip passes.
2. With the registers programmed again, codeword 2 is in its first
   finite-alphabet iteration and codeword 3 in flip pass 1 when the ring is
   reset a second time. Codeword 2 must stop unconverged after 3 iterations,
   and codeword 3 must fail the flip stage after 2 passes and converge with a
   limit of 10 once the stage is free. Codeword 4 starts on the reset values.

Before each reset a STATUS read must show the stages busy as planned, and
after it the three registers must read their reset values. The run fails if the
reset values could reach the core after the pass or iteration that the reset
is aimed at, counting the 16 ``ring_clk`` cycles that the interface
specification allows a transfer. Every result beat and ``res_tuser`` are
compared with the case set, and the counters with the results. The testbench
cannot see the stages' progress at the ports. A probe in a scratch copy of the
testbench, which is not kept because the sign-off bench may not reach inside
the design, showed where the resets fall:

=======================================  ===============  ====================
``clk`` cycle from the start             reset 1          reset 2
=======================================  ===============  ====================
``ring_rst_n`` falls                     718              13,546
reset values in the core's copy          771              13,599
flip pass 1 of the codeword in flight    550 to 1,713     13,378 to 14,820
finite-alphabet iteration 1              none             13,166 to 16,773
half layer in fetch at the arrival       none             layer 1, second
                                                          half (13,578 to
                                                          13,678)
=======================================  ===============  ====================

The run takes 32,000 cycles. The engine bench's six other runs took 19.0 s
together and all seven 20.2 s, run one after another on one thread. The
sign-off bench check (``signoff run signoff/engine.toml --only
lock,design,bench -j 3``), build included, took 26.6 s on commit 57a2850 and
29.7 s on commit fc973ca, on a machine under varying load, and the simulations'
share grew from 19.8 s to 21.3 s.

Three bad designs were applied in turn to the RTL in a working copy, with the
bench built and run on each and the RTL restored after. Each makes a stage
read one register live instead of the value sampled at its codeword's start.

================================  ==============================================  =====================
bad design                        ``ring_reset_config``                           other runs
================================  ==============================================  =====================
``fa_limit`` in the sequencer     fails: codeword 2 converges after 4             ``ring`` fails (no
loaded in every cycle             iterations, expected to stop after 3            result after the
                                                                                  limit is lowered),
                                                                                  the rest pass
flip engine's last pass taken     fails: codewords 0 and 3 converge in the flip   all pass
from ``pass_limit``               stage after 3 and 4 passes, expected to be
                                  handed over after 2
flip engine's flip rule taken     fails: codewords 0 and 3 converge in the flip   all pass
from ``threshold``                stage after 2 passes and 1 pass, expected to
                                  be handed over after 2
================================  ==============================================  =====================

The engine's mutant check on commit fc973ca (``signoff run
signoff/engine.toml --only mutants``) caught 30 of 30 drawn mutants and 20 of
20 in control logic. Its draw holds one mutant of the iteration limit's load
enable (``!fa_active`` inverted in the sequencer), which this run caught.


Both resets close together (release 1.4)
----------------------------------------

An engine must never capture a configuration that its ring side launched
before a ring reset, asserted before the core reset's release, has reached
it, so that it takes no codeword before ``ring_rst_n`` rises and decodes the
first ones with the reset values. The run ``reset_overlap`` of both
testbenches, one of the sign-off bench's runs from release 1.4, checks this
from the pins.

Each trial writes ``FLIP_PASSES`` 1 (to every engine at the cluster) and
waits until it is in use. It then asserts both resets at their minimum
lengths, the ring's fall after the core's, and offers codewords of the
workload set, which the flip stage corrects in three passes at the reset
values, from the core's release on. Each result must read ``res_tuser``
0x0203. At the engine no beat may move before ``ring_rst_n`` rises, and at
the cluster no more than the ingress skid buffer's two beats. Each trial aims
its ring reset one ``ring_clk`` edge later after the last ring release than
the trial before, so that the trials meet every phase of the configuration
handshake, and a trial that has no time left to aim fails.

=======  ======================================  ==========================
level    the ring's fall after the core's        trials
=======  ======================================  ==========================
engine   5 to 10 ns after the edge at which the  36 at the minimum lengths,
         engine takes ``rst_n``, just after a    4 more with the ring held
         ``ring_clk`` edge                       50 cycles
cluster  0 to 15 ns at the pins, anywhere in     20 at the minimum lengths,
         the ring cycle                          8 more with the ring held
                                                 50 cycles
=======  ======================================  ==========================

The trials with the ring held longer let a codeword taken early start its
pass 1 on the old settings, which its status then shows. The engine's run
also releases 24 core resets alone at every phase of the handshake and
fails where ``cw_tready`` takes longer than the 16 ``ring_clk`` cycles of the
interface specification (section "Engine ingress"); it read at most 109
cycles with the holdoff and 61 without.

On release 1.1's RTL, which releases 1.1 and 1.3 carry, the run fails at
both levels (7 and 22 errors). At the engine 5 of the 36 trials and one of
the longer ones take the codeword before ``ring_rst_n`` rises (36 cycles
before it at the minimum lengths), and one codeword fails the flip stage
after its one pass and converges in the finite-alphabet stage (status
0x0303). At the cluster 3 of the 20 trials move 55 to 66 beats at the pins
before the ring's release, 5 of the longer trials move beats early, and 8
codewords decode in the finite-alphabet stage, whose long decodes leave 4
later trials no time to aim. With release 1.4's holdoff every trial passes
at both levels.

Result hold-back
----------------

``make holdback`` (part of ``make ci`` through ``ci-latency``) runs
``scripts/holdback.sh``, which measures how long a finished finite-alphabet
result waits behind flip-stage results. Each wait counts from the cycle of the
stage's done, once to the cycle in which its copy into ``u_dec_out`` starts and
once to the cycle in which its first beat moves at the level's result port.
The specification's bounds (specification, "Latency and throughput") are 820
and 956 cycles at the engine and 3,892 and 5,055 at the cluster. A run fails
on any wait over a bound, also on a result that is still waiting there, on a
result that does not come back, and on a result whose data or status differ
from the case set.

The engine runs use the engine unit testbench. Each of the 16 codewords of
the fa_converge set is followed by zero-pass codewords of the clean set, sent
back to back until its result has left.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - traffic
     - result ready
   * - fa_stream
     - zero-pass codewords back to back, so that a younger result is
       often ready when ``u_dec_out`` frees
     - high
   * - fa_stream_full
     - the second codeword after each finite-alphabet codeword has three
       flip passes, and the engine is emptied before each finite-alphabet
       codeword
     - low from that codeword's first beat to the stage's done, so that
       ``u_dec_out``, a flip-stage result and a zero-pass result are all
       ahead at the done, and high from then on
   * - fa_stream_ready50
     - as fa_stream
     - high in half the cycles at random, bounds not checked

The cluster run (``tests/unit/cluster/ldpc_cluster_holdback_tb.sv``)
simulates ``ldpc_cluster`` with its eight engines at the RTL. Zero-pass
codewords are sent back to back with a three-pass codeword every third, and
16 finite-alphabet codewords one at a time. ``res_tready`` is held low from
the hand-over of each finite-alphabet codeword to its stage's done, which
fills every engine, and is held high from the done on, so that each of the
three egress steps ahead of the result waits for the collector behind the
other engines. The stall starts at the hand-over because a stall that begins
earlier holds the codeword's own flip passes behind a waiting result. The run
also reports the worst wait from the result's first beat at its engine's port
to its first beat at the cluster's port, with the number of results that left
the cluster meanwhile.

Run result-holdback-2 (commit f940c89, 83 s with both builds at three
threads):

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 10 36

   * - run
     - copy bound
     - worst to the copy
     - port bound
     - worst to the port
     - the worst case
   * - engine fa_stream
     - 820
     - 386
     - 956
     - 522
     - one result ahead at the done; 3 of 16 copies taken while a younger
       result was ready
   * - engine fa_stream_full
     - 820
     - 651
     - 956
     - 787
     - three results ahead; all 16 copies taken while a younger result was
       ready
   * - engine fa_stream_ready50
     - not checked
     - 455
     - not checked
     - 594
     - two results ahead; all 16 copies taken while a younger result was
       ready
   * - cluster
     - 3,892
     - 2,851
     - 5,055
     - 3,596
     - engine 7, three results ahead at the done, 23 results left the
       cluster during the wait; 737 cycles at most from an engine's port to
       the cluster's, with 6 results sent meanwhile

In both engine runs with ``res_tready`` high the worst wait to the port is
the worst wait to the copy plus 136 cycles, as the specification derives. The collector's wait W reached 737
of its 1,024 cycles, so the run does not show the bound to be tight. Run
result-holdback-1 (commit 577c4a5) gave the same figures against a cluster
copy bound of 3,508, whose collector wait of 7 x 128 cycles left out the rest
of the result under way, and no port bound.

Bad inputs, applied by plusargs and not committed: the engine's fa_stream_full
run with a port bound of 780 cycles (``+fa_leave_bound=780``) failed 16 times,
first with "finite-alphabet result 48 not at res_tvalid 781 cycles after its
done", and the cluster run with a port bound of 3,590 (``+port_bound=3590``)
failed with "finite-alphabet result 00 not at the result port 3591 cycles after
its done". In run result-holdback-1 the cluster run with the copy bound at 2,800
cycles (``+bound=2800``) failed with "engine 7, finite-alphabet result 00 not
copied 2801 cycles after its done". With the result queue changed to copy a
finite-alphabet result only when no flip-stage result is queued (``take_fa =
fa_queued && count == 3'd0``), the engine's fa_stream run failed at the second
codeword: its result was never copied while 1,905 zero-pass codewords passed
it, which is the starvation of design review row V1. fa_stream_full and
fa_stream_ready50 failed the same way, and the cluster run failed with waits of
up to 8,184 cycles.


Progress of the finite-alphabet stage
-------------------------------------

``make fa-progress`` runs the engine unit testbench as in fa_stream, with
zero-pass codewords back to back behind each of the 16 codewords of the
fa_converge set, and times the finite-alphabet stage from its hand-over to its
done. It fails when a codeword of n iterations takes more than n x 7,168
cycles, the bound that the specification gives as a user's expectation
("Progress of the finite-alphabet stage"), and when the stage is still busy
after FA_ITERATIONS times that. It also counts, while the stage is busy, the
cycles in which none of ingress, flip pass 1 and the zero-pass copy asks for
the channel SRAMs, the stage's channel reads and the codewords accepted. The
release does not meet the bound, so the target fails and stays outside
``make ci``.

Run fa-progress-1 (commit f940c89, 23 s with the build) failed on all 16
codewords:

::

   FIGURE fa_stage_worst 161196 cycles for 3 iterations, 53732 an iteration against 7168
   stage busy 2416557 cycles: channel SRAM free of the users above it in 82096, stage reads 45587, codewords accepted 9129

That is one zero-pass codeword every 264.7 cycles, with 9.0 free cycles and
5.0 stage reads each, as the specification derives. The same testbench
without the zero-pass codewords (``+set=fa_converge +fa_iteration_bound=7168``)
passed with 3,614 to 3,623 cycles an iteration, so the check fails on the
traffic and not on the stage's own time.



Finite-alphabet iteration time at the ports (release 1.1)
---------------------------------------------------------

Release 1.1 changes the order at the channel SRAM port so that the
finite-alphabet stage keeps a share of it under zero-pass traffic. The ECO's
sign-off bench runs the engine testbench, with the ECO's test patch, over the
patched copy of the sources, and holds the stage to the specification's bound
of 7,168 cycles an iteration. Every run that decodes a codeword in the
finite-alphabet stage prints ``FIGURE fa_iteration_cycles N`` and fails when N
is above the bound. The sign-off command takes the largest N over the runs as
``bench_max_fa_iteration_cycles``. The cluster's testbench prints the figure
in its own run ``fa_progress`` only, and the cluster has no goal on it.

The testbench may not look inside the design, so N comes from STATUS bit 1,
which is high from the stage's start to its done and leaves out the wait for
its result copy. While a finite-alphabet codeword is in flight the testbench
reads STATUS back to back, and every STATUS read that a run makes for its own
checks is used as well. A value read was sampled in the core at most 16
``ring_clk`` cycles before its data byte passes the node (interface
specification, "Crossing to the core"). A window therefore opens 16
``ring_clk`` cycles (161 ``clk`` cycles) before the start of the last read
that showed the stage idle, and closes when the first read that shows it idle
again has come back. A probe in a scratch copy of the testbench, which is not
kept because the sign-off bench may not reach inside the design, found each of
the 56 decodes of runs ``fa_progress``, ``retry``, ``framing`` and
``ring_reset_config`` inside its window, and every window 204 to 306 cycles
longer than its decode.

Windows and finite-alphabet results both come in decode order, and each
window takes the iteration count of the next finite-alphabet result from
``res_tuser``. In run ``fa_progress`` FA_ITERATIONS is 1 for the timed
codewords, so every window is exactly one iteration and N is the longest
window. In the other runs N is the longest window divided by the iteration
count of its decode. That figure is a mean over one decode and not its longest
iteration, so a single slow iteration can hide behind faster ones. A run also
fails when the numbers of windows and of finite-alphabet results differ at its
end, because a missed idle read would join two decodes in one window. With
the second window of each run never closed, a bad input in a scratch copy of
the testbench, run ``retry`` failed with "STATUS gave 1 finite-alphabet windows
for 34 results, one still open".

The polls share the ring with each run's own frames. The ring agent sends one
frame at a time, and a frame of the run goes ahead of a waiting poll. Polls
stop while a reset is applied and during the reset sweeps of run ``resets``,
whose resets are aimed at given cycles and which carry no finite-alphabet
codeword. A read that starts less than 20 ``ring_clk`` cycles after a reset is
not used, since it may return the value from before a core reset or 0 after a
ring reset. A core reset drops the windows and results of the decodes that it
cancels.

Run ``fa_progress`` has two parts, each with zero-pass codewords of the clean
set offered back to back behind every finite-alphabet codeword until that
codeword's result has left:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - FA_ITERATIONS
     - codewords
     - checks
   * - 1
     - fa_converge 0 to 7
     - Each stops unconverged after one iteration. Its data has no reference,
       so only its status is compared. Every window must also be at most 5,700
       cycles, the specification's figure for this traffic (section
       "Progress of the finite-alphabet stage").
   * - 10
     - fa_converge 8 to 10
     - Each converges, and its data and status are compared.

The 5,700 cycles stand above the longest window of release 1.1 (5,377) and
below that of the design with either half of the port change taken out. Bad
designs, applied to a scratch copy of the patched sources and not kept, gave
these results in run ``fa_progress``:

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - bad design (port scheduler and sequencer)
     - N
     - result
   * - ``fa_share_met`` stuck at 1, or left out of ``accept_ok``
     - 6,129
     - fails, longest window over 5,700
   * - ``fa_share_met`` on ``fa_grants[5]`` (32 reads)
     - 6,129
     - fails, longest window over 5,700
   * - ``fa_grants`` not cleared by an ingress write
     - 6,129
     - fails, longest window over 5,700
   * - ``fa_first`` stuck at 0
     - 6,781
     - fails, longest window over 5,700
   * - ``!fa_busy`` inverted in ``fa_share_met``
     - none
     - fails, no first credit after reset
   * - ``fa_first`` left out of the channel address select
     - 5,377
     - fails, the three converging codewords come back wrong
   * - ``fa_waited`` set by every request, granted or not
     - 5,377
     - passes, and every other run passes too

The first five pass every other run of the bench, and would pass
``fa_progress`` on the bound of 7,168 alone. The last one only changes the
order when the stage asks in two consecutive cycles with a grant in the first,
which the stage's channel reads (at most one every 2 cycles, specification,
"Port schedules") should never do. The probe above saw
no grant of the stage's channel read followed by a request in the next cycle
among the 240,029 grants of its four runs. That argument has not been proved,
so the mutant is listed as a survivor of the changed logic.

Figures of the sign-off bench run eco1-bench-h (``signoff run
signoff/engine_eco1.toml --only design,bench``):

=========================  ========  ======================================
run                        time (s)  N
=========================  ========  ======================================
``workload``               0.6       none, no finite-alphabet decode
``retry``                  8.7       3,782
``backpressure``           7.7       3,748
``framing``                3.5       3,698
``ring``                   2.3       3,682
``resets``                 3.2       3,665
``ring_reset_config``      0.5       3,742
``fa_progress``            3.4       5,377, one iteration
=========================  ========  ======================================

The eight runs took 30.0 s together and the sign-off command gave
``bench_max_fa_iteration_cycles`` 5,377 against the goal of 7,168. The seven
runs of release 1.0's bench took 21.2 s on the same patched sources in run
eco1-bench-0, on a less loaded machine. The polls cost 3.8% more instructions
in run ``ring_reset_config`` (counted with callgrind), and the rest of the
difference is the new run and the load of the machine, which varied between
runs. In a run under heavier load (eco1-mut-h-seed3) the eight runs took 40 s.

On the RTL of release 1.0, with the same testbench, run ``fa_progress``
failed with N = 44,444 in its first part ("fa progress: 8 one-iteration
windows, longest 44444 cycles, expected 8 of at most 5700" and "a
finite-alphabet iteration took up to 44444 cycles, over 7168"). It ends there,
since the second part would not finish within the watchdog. The other seven
runs passed with the figures above (``framing`` 3,715).

On the patched copy of the sources the unit testbench of the previous section
(``scripts/fa_progress.sh`` of that copy) passed with ``FIGURE fa_stage_worst 15616
cycles for 3 iterations, 5205 an iteration against 7168``, and the same script
on the sources of release 1.0 still failed with 53,732 cycles an iteration, as
in run fa-progress-1.

The mutant check of the ECO's configuration caught 30 of 30 drawn mutants and
20 of 20 in control logic, with 100% of lines and branches covered (run
eco1-mut-h). The draws of seeds 2 and 3 caught 28 of 30 and 18 of 20, and 29 of
30 and 18 of 20. Their seven survivors lie outside the changed logic (ring
node, ring crossing, result port of ``u_dec_fa``, the finite-alphabet queue,
the flip fetch and the shifter arbiter), and each one also survives the bench
of release 1.0 on the same mutated RTL. The mutants that these draws placed in
the changed logic were caught.

Run ``fa_progress`` of the cluster's testbench times the stage of each of the
eight engines inside the cluster, one engine at a time. The mutant check
places a mutant of the engine in one instance only, and the engine that a fill leaves free depends
on where the dispatcher's search stopped when the credits returned after the
last reset. Before each fill, zero-pass codewords are therefore sent one at a
time, and each is drained, until the COUNT_ACCEPTED of the engine to be timed
shows that it has taken one. The search then stands at the next engine. In the
fill, seven engines are given a codeword of the fa_fail set and then one of the
fa_converge set, which waits for their stage, and the engine to be timed gets a
zero-pass codeword. AVAILABLE must then show that engine alone, or the run
fails with the value read and the engine expected.

The engine's FLIP_PASSES and FA_ITERATIONS are written to 1, and one
fa_converge codeword is sent to it, followed by zero-pass codewords back to
back until its result has left. The ten iterations of fa_fail keep the other
engines full meanwhile, and the engine's COUNT_ACCEPTED must show that it took
the timed codeword and every zero-pass one. The single flip pass only shortens
the wait before the decode. The engine's STATUS is read back to back and its
window is taken as above. Both settings are then written back to their reset
values, because they outlast a core reset, and a core reset of the minimum
length clears the fill before the next engine.

Every window is one iteration, and N is the longest over the eight engines. The
run fails when N is above the bound of 7,168 cycles or when STATUS gives other
than one window for an engine. The engine testbench's limit of 5,700 cycles is
not applied, because release 1.1 does not meet it in the cluster. A probe of
the stage's busy signal in a scratch copy of the testbench (not kept), made
when the run timed only one engine, measured each decode at 5,529 to 5,533
cycles, against 5,195 in the model for zero-pass codewords back to back at the
engine's pins. The cause of the difference has not been found. Changes to
scratch copies of the patched sources, not kept, gave these results:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - change (cluster, run ``fa_progress``)
     - N
     - result
   * - none, release 1.1
     - 6,028
     - passes, windows of 5,898 cycles (engines 0, 5 and 7) and 6,028 cycles
       (the others)
   * - ``fa_waited`` held at 0 in ``u_engine0`` only
     - 7,332
     - fails, engine 0 at 7,332 cycles and the others at 5,898 to 6,029
   * - ``fa_waited`` held at 0 in ``u_engine5`` only
     - 7,332
     - fails, engine 5 at 7,332 cycles and the others at 5,898 to 6,028
   * - testbench with the zero-pass codewords before each fill led to the
       next engine
     - none
     - fails, "fa progress: the fill left AVAILABLE 02, not engine 0
       alone"

The margin between the mutant's window and the bound is only 164 cycles. With
the same fault in every engine, the earlier form of the run, which timed four
decodes of one engine, gave windows of 7,332 to 7,463 cycles.

In run cl-fa2-bench (``signoff run signoff/cluster_eco1.toml --only
design,bench``) the nine runs of the cluster's testbench passed and took 56.8 s
together, and the sign-off command gave ``bench_fa_iteration_cycles`` 6,028.
Run ``fa_progress`` took 9.8 s for 120,084 cycles, against 5.8 s for 59,593
cycles when it timed one engine (run cl-fa-bench). The other eight runs took
47.0 s, against 54.8 s in cl-fa-bench, on a less loaded machine. The sign-off
command notes that the runs are over its 40 s, which slows gate simulation and
the mutant check.

In run cluster-eco1-signoff-3 (commit 208c3b7), the sign-off of release 1.1's
cluster with this testbench, the mutant check caught 27 of 30 drawn mutants
and 20 of 20 in control logic. The three survivors are those of release 1.0's
draw: the merge fold's constant and the variable node's comparison, which
``make proofs`` covers, and the ring crossing's capture term, which only the
latency benches catch. The draw's mutant in the changed logic, which survived
the first form of the run in cluster-eco1-signoff-2, is caught. The nine runs
took 60 s together in that sign-off.


Counter wrap
------------

``make counter-wrap`` runs ``+test=counter_wrap`` of both sign-off testbenches,
which the sign-off command does not run because of its length. At the engine
it sends 255 zero-pass codewords, reads every counter (COUNT_ACCEPTED and
COUNT_FLIP at 255), sends 5 more and reads them again (4), and then does the
same with codewords that converge in the finite-alphabet stage (COUNT_FA) and
with codewords that it stops unconverged (COUNT_FAILED), 780 codewords in all.
At the cluster it does the same with 260 zero-pass codewords for the cluster's
COUNT_ACCEPTED and COUNT_RESULTS. Each read is compared with the codewords sent
and the results received, modulo 256, as the interface specification gives
them, and every result is checked against its case.

In run counter-wrap-1 (commit f940c89) both passed. The engine run took
12,175,804 cycles (133 s) and the cluster run 45,832 cycles (4 s). The engine
counters inside the cluster run stay below 256. Bad inputs, applied to copies
of the RTL and not committed: with the engine's COUNT_ACCEPTED held at 255 once
there, the engine run failed with "zero-pass codewords, 260 codewords: node 0
register 08 reads ff, expected 04", and with the cluster's COUNT_RESULTS held
the same way the cluster run failed with "260 zero-pass codewords, cluster:
node 0 register 09 reads ff, expected 04".


Completions in one cycle
------------------------

A flip-stage result and a finite-alphabet result that complete in the same
cycle go flip-stage result first (interface specification, "Shared
resources"). The ports cannot show that both completed in one cycle, so the
sign-off bench only searches for the offset at which the order of the two
results swaps and checks both results on either side of it. The engine
latency bench (``make latency``) runs the same search with a check bound into
the sequencer. Codeword A fails the flip stage and B, a three-pass codeword,
follows A's first beat by a searched offset. Each trial starts from a core
reset, so that every trial finds the arbiter in the same state, and reads the
cycle of B's converged pass and of A's done. The search ends on an offset at
which both fall in one cycle, with one cycle less giving two cycles. Its last
trial runs at that offset with the check armed, which fails on any completion
of either kind that has no completion of the other kind in the same cycle, and
the result of B must leave first.

At the reset weights (0x11) the two completions move together in steps of 4
cycles, and a sweep of the offsets around the swap in a copy of the bench
(11,740 to 11,810) found the gap jumping from -12 to +16 cycles with no offset
at 0. With weights 0x12 two of 101 offsets gave 0, and with 0x21 twenty of
101, so the search runs at 0x21 and restores 0x11 after it.

In run completion-search-1 (``make latency`` at commit f940c89, 79 s with both
builds at three threads) the search took 15 trials. Both completions fell in
one cycle at offset 11,566 and 4 cycles apart at 11,565, and the flip-stage
result left first. The search adds 2.6 s to the engine latency run. Bad inputs,
not committed: the last trial one cycle early (``+completion_skew=-1``) failed
on both completions, and a result queue that lets a finite-alphabet result
pass a flip-stage result of the same cycle (``fa_ahead <= count -
flip_pop``) failed with "the flip-stage result did not leave first".


Proofs for mutants that no bench can catch
-------------------------------------------

Two mutants of the cluster's sign-off draw survive every bench run, and the
sign-off command's own prover leaves both undecided. ``make proofs``
(``tests/formal/run.sh``) proves with SymbiYosys that neither can change what
the engine computes, and then runs each proof on a bad input, on which it must
fail. The proofs run outside ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 24

   * - proof
     - units
     - property
     - bad input
   * - ``vnode_level``
     - ``ldpc_vnode`` and its mutant
     - both decisions are equal, and the message is equal except that the
       mutant may give level 1 where the design gives level 2, with the same
       sign
     - a mutant that moves extrinsic -5 from level 3 to level 2
   * - ``check_reply``
     - two ``ldpc_check``
     - the replies are equal when any message that one check receives at
       level 2 reaches the other at level 1
     - level 1 messages replaced by level 0
   * - ``fa_merge``
     - ``ldpc_fa_stage``
     - the merge read of every half-1 position reads the word that half 0 of
       the same position wrote, and that word holds its 32 lanes twice
     - half 0 keeps lanes of the merge word, so its word is no longer doubled

The variable node mutant (``ldpc_vnode``, ``extrinsic <= -3`` stuck at 0)
puts extrinsic values of -3 and -4 at level 1 instead of level 2. The min
check's reply maps levels 1 and 2 alike, and its reply to an edge depends only
on the smallest level of the other edges, so the reply does not change.
``vnode_level`` and ``check_reply`` prove the two halves of that argument by
property-directed reachability (abc pdr), with every clock and control input
free and both sides starting from zero. They assume that the message passes
unchanged from the node to the check, through the forward queue registers and
shifter a, which only move it.

The merge fold mutant (``ldpc_fa_stage``, constant 19 read as 27 in lane 19 of
``g_merge_fold``) makes lane 19 of the merge word take lane 19 of the word read
back where the design takes lane 51, for merge shifts 20 to 27, and the
reverse for shifts 52 to 59 (119 of the 512 circulants of the code have such a
shift). It cannot change the merge word. Half 0 writes the 32 lanes of the
reverse shift into both halves of the 64-lane word, and the merge read of every
half-1 position returns that word, so lanes q and q + 32 are always equal and
either choice of the fold gives the same lane. The same holds for every lane of
the fold. ``fa_merge`` proves this by k-induction (smtbmc with z3, depth 3) on
the stage with these properties, all from the first reset on:

* message writes follow the layer table in order, and a write in half 0 holds
  the same 32 lanes in both halves of the word,
* a merge read comes after every write before its position, never together
  with a write, and addresses the entry of the next write, whose table entry
  is that of the half-0 write 32 positions earlier,
* the 32 columns of a layer are distinct, so no write in between touches that
  word, and
* a fold of a word whose halves are equal gives its lower half for any shift.

Further invariants of the select and reverse-shift counters make the
properties inductive. Every data input of the stage (channel, edge and decision
read data, shifter returns) is free. The grants and returns of both shifters
follow ``ldpc_shift_grant`` and ``ldpc_shifter`` (a grant only to a request and
the return one cycle later), and resets are free after the first. The link
from these properties to the merge word takes the SRAM to return the last word
written to an address (the project's wrapper model). The engine bench and the
cluster bench both reach the mutated lane with such shifts, since every
finite-alphabet codeword merges every circulant in every iteration.

The bad input of ``fa_merge`` is checked by bounded model checking to 60
steps with the variable nodes' output valid, position and half left free, so
that a half layer can reach the select within a few cycles. The proof's
helper invariants are left out of that run, since free node outputs break
them. It fails at the first half-0 write, on the doubled-word property.

In run mutant-proofs-1 (``make proofs`` on the committed RTL) the three
proofs passed, ``fa_merge`` by k-induction in 129 s and the other two in under
a second, and each bad input failed (``fa_merge``'s at step 13 of its
bounded run).
