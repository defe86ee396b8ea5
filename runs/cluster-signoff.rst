Sign-off runs of the cluster
============================

The cluster went through whole runs of the sign-off command on its routed
layout, with the engine as a hardened block from the hand-off views and GDS of
run engine-signoff-3.

First run
---------

Run cluster-signoff-1 (layout of run cluster-cts-8, ``--record``) passed
timing in both modes at every corner (setup +10.6 ps at SS, hold +8.3 ps at
FF), the clock, crossing, electrical and power checks, LVS, IR drop (1.88%
against the top's 2%), coverage, gate-level simulation and the mutants. It
failed five checks:

.. code-block:: text

   FAIL  constrained  fail crossings/func: clk to ring_clk: no bound on the paths to u_ring.u_crossing.ring_status[7]$_SDFFE_PP0P_/SI; ...
   FAIL  sdc          fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 29 more: no [[timing.port]] gives output_ns
   FAIL  equiv        fail macros: 64 of 1792 macro inputs differ from the synthesised netlist: u_engine7/scan_in[0], ...
   FAIL  rtl          fail macros: 64 of 1792 macro inputs differ from the RTL: u_engine7/scan_in[0], ...
   FAIL  drc          fail rule/M6.W.2: 4193 of 'Max. vertical width of M6 : 640nm' ...
                      fail rule/V6.S.1-2-3: 274667 of 'Min. spacing between V6 : 45nm' ...

The functional mode's false path into scan-data pins also covered two scan
hops between ``clk`` and ``ring_clk``, which lost their crossing bound: it now
runs from each clock to its own flip-flops' scan-data pins only. The scan
ports had budgets in shift mode only, and the configuration now gives them the
constraints' half cycle in functional mode too. The engines' scan inputs are
tied low in the RTL and driven by the chains in the layout; they are listed
with the inserted scan ports. The power grid's via stacks from M5 to M8 drew
M6 pads as tall as the M8 straps (1.6 um) and V6 cuts 34 nm apart. The stacks
now pass M6 and M7 at their narrowest width, with cuts on a pitch of 80 nm.

Second run
----------

The new grid moved the placement, and ``signoff run --only slack`` on it
missed setup on five ingress paths at SS (-16.6 ps, ``cw_tdata[131]`` into
``u_ingress.out_data[131]``), with hold at FF at +2.7 ps. The failing path
held 240 ps of buffers and logic after the pin, of which the post-route repair
had added three RVT hold buffers (28 to 41 ps each at SS). RVT buffers take
1.8 times their FF delay at SS, SLVT ones 1.55 times, so for the same hold a
path of SLVT buffers leaves more setup. The cluster now has no RVT buffers in
its set-up. The second whole run (cluster-signoff-2) was stopped before its
end, since it ran on the layout with the failing paths.

On a trial layout with that set-up, ``--only slack`` passed at +10.1 ps setup
and +8.7 ps hold, against +28.4 ps and +6.4 ps in the flow's own reading.

Third to sixth runs
-------------------

Run cluster-signoff-3, on the layout without RVT buffers, stopped at once
with an error in equiv and rtl: ``[[inserted]] ports: u_engine*/scan_in*
matches no port of the final netlist``, since that list takes the top's ports
only. The engines' scan inputs are now held at 0 in those checks instead, which
``--only equiv`` passed.

Run cluster-signoff-4 passed every check up to the IR drop (equiv, rtl,
slack, sdc, constrained, LVS and the rest), and failed there:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 852 s
           fail drop/VDD: 3.191 % (at most 2), 22.3 mV at u_engine2 (470.352, 107.73)
           fail drop/VSS: 3.0539 % (at most 2), 21.4 mV at u_engine3 (652.038, 107.73)

The via stacks of a single V6 cut carry the engines' current from M8 down to
their M5 pins; with full via arrays the drop had been 1.88%. Stacks of up to
six rows of cuts drew M6 pads 454 nm tall, and the router left 132 violations
on M6 around them. Single-cut stacks under M8 straps of 0.8 um every 2.7 um,
four times as many, left 82. The run was stopped during DRC, and run
cluster-signoff-5 on the same layout was stopped as well.

The grid now has straps on M6 and M7 of 544 nm, the widest that the rules
allow, every 10.8 um, joined to M5, to each other and to M8 with an 80 nm cut
pitch. On a trial layout ``--only ir,slack`` passed VDD and left VSS at 2.24%
at ``u_engine3``. M6 straps every 5.4 um left the router 381 violations, and
single-cut stacks added at the engines brought the drop back to 3.19%, since
they took the place of the M5 to M6 arrays.

Run cluster-signoff-6 is the whole run on the layout with the M6 and M7
straps, with ``--record``. It ended in SIGNOFF OPEN: 28 checks passed (DRC,
LVS, equiv, rtl, timing at +2.3 ps setup and +11.5 ps hold, mutants, coverage
and the rest), and the drop on VSS stands on the pending list:

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 691 s
           fail drop/VSS: 2.2443 % (at most 2), 15.7 mV at u_engine3 (652.038, 107.73)
   SIGNOFF OPEN cluster (not signed off): 28 passed; open: ir

Its figures are in runs/signoff.csv.

The 32-lane cluster
-------------------

Run cluster-signoff-9 is the whole run on the cluster of the frozen 32-lane
RTL (commit e881ffc), with the grid on the engines' middle line and the top's
taps in every other row, after engine-signoff-5 gave SIGNOFF PASS. Timing,
clocks, IR drop, DRC and LVS passed, and the only failure is the mutation
score:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 546 s
   PASS  clocks       16 of 16 items passed, 750 s
   PASS  ir           2 of 2 items passed, 1053 s
   FAIL  mutants      1 of 2 items passed, 2206 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2947 s
   SIGNOFF FAIL cluster (not signed off): 28 passed; failed: mutants

The cluster's draw puts four of its five survivors inside single engine
instances (a variable node's saturation, a check's sign, a merge fold, one
ingress bit), where the engine's own bench caught every mutant of its draw in
engine-signoff-5. The cluster bench gives each engine too few
finite-alphabet codewords to show a one-lane fault there. The fifth is the
ring crossing's capture term, which simulation cannot show (row
bench_crossing_capture). The cluster bench's retry run then got a case set of three
finite-alphabet codewords whose soft-read magnitudes decide the result
(``fa_soft``), sent to every engine in turn. It kills the check-sign and
ingress-bit survivors, and the sign-off's mutation check in the CI run of
commit 0b34fc2 passed with 27 of 30 caught (90%). Two survivors remain
(signoff/pending, row bench_cluster_survivors) besides the crossing's, and
the unit proofs of run mutant-proofs-1 show that neither changes the engine's
messages (see the verification manual, section "Proofs for mutants that no
bench can catch"). The whole run was not repeated with the new bench.

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-signoff-6 (64 lanes)
     - cluster-signoff-9 (32 lanes)
   * - setup at SS, func
     - +2.3 ps
     - +16.4 ps
   * - hold at FF, func
     - +11.5 ps
     - +2.1 ps
   * - static IR drop, VSS
     - 2.24%
     - 1.14%
   * - top cells after detailed route
     - 48,954
     - 38,966
   * - cycles per codeword, workload
     - 199.7 (limit 212.5)
     - 400.1 (limit 425)
   * - power, workload
     - 419 mW
     - 406 mW
   * - mutation score
     - passed
     - 83.3% (90% with the new bench, CI run of 0b34fc2)

cluster-signoff-10: the frozen design from a clean checkout
-----------------------------------------------------------

``make signoff`` in a fresh clone of commit 57a2850, with an empty build
folder, built both levels from the committed files, ran the sign-off with
``--record`` on the engine (engine-signoff-6) and then on the cluster, and
then the project's own checks. The layout is identical to cluster-signoff-9's
(same cells and slacks at every stage); the bench is the one with the
soft-read cases. Both levels signed off:

.. code-block:: text

   SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1874 s
   PASS  drc          3 of 3 items passed, 2423 s
   SIGNOFF PASS cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The mutation score was 90% (27 of 30 caught, one more proved equivalent) and
100% on the control draw. The other figures equal cluster-signoff-9's: setup
+16.4 ps at SS, hold +2.1 ps at FF, port skew 32 ps, IR drop 0.91% on VDD and
1.14% on VSS, 400.1 cycles per codeword against 425, 405.7 mW. The target
``make signoff`` itself ended with an error, because the own check of RC
correlation failed as before (signoff/pending, row rc_correlation_slack); the
other own checks passed.

cluster-signoff-12: the release from a clean checkout
------------------------------------------------------

``make signoff`` in a fresh clone of commit 31b5b3f ran on the layout of
cluster-cells-D (port delays cleared before each second constraint read), the
engine bench with its ring-reset run, and the cluster bench of
cluster-signoff-10. The engine's part is engine-signoff-8; the names -11 and
-7 belong to the runs of the 64-lane baseline in the cluster grid record.
Both levels signed off, and ``--record`` wrote the new cluster figures to
runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2491 s
   SIGNOFF PASS cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-signoff-10
     - cluster-signoff-12
   * - setup at SS, func
     - +16.4 ps
     - +9.4 ps
   * - hold at FF, func
     - +2.1 ps
     - +3.5 ps
   * - port skew of clk at SS
     - 32.1 ps
     - 35.4 ps
   * - static IR drop, VDD and VSS
     - 0.91%, 1.14%
     - 0.91%, 1.14%
   * - top cells after detailed route
     - 38,966
     - 38,144
   * - cell area at the top
     - 4,762.7 um2
     - 4,676.9 um2
   * - power, workload
     - 405.7 mW
     - 405.7 mW
   * - cycles per codeword, workload and retry
     - 400.1, 554.8
     - 400.1, 554.8
   * - mutation score, all and control
     - 90%, 100%
     - 90%, 100%

The survivors are the three of cluster-signoff-10: the variable node's level
term and the merge fold's constant, both proven equivalent at the unit level
by ``make proofs`` (run mutant-proofs-1, one link of the node's proof not
checked by a tool) but undecided by the sign-off's own prover, and the ring
crossing's capture term. The own checks passed, flat timing among them (setup
-0.0 ps at SS with no endpoint below 0, hold +6.4 ps at FF; flat clock 553 ps
and 58 ps at SS), except the RC correlation (6 endpoints over 20 ps, up to
61.4 ps), so the target ended with an error as before.
