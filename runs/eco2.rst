Release 1.4: the configuration crossing after both resets
=========================================================

With both resets at their minimum lengths and the ring reset falling a few
ns after the core reset, an engine took codewords before ``ring_rst_n`` rose
and could decode them with the settings from before the reset. The engine's
crossing (``ldpc_ring_crossing``) captured any word whose request it saw
after its own release. At the cluster the ring reset reaches an engine's ring
side up to 3 ``ring_clk`` edges (30 ns) after the pins, through the
synchronizer and the engine's registered copy, while the engine's core leaves
a 16-cycle core reset about 22 ns after the fall. In that window the core
side captured a word launched on the old settings, set
``core_config_valid``, and the credit rose. From an unknown start it
captured an unknown word, which a netlist's four-state simulation shows as
an unknown ``cw_tready``. The cluster node's crossing carries no
configuration (its outputs are unconnected), so it has no such fault.

Release 1.4 gives the engine's crossing a holdoff: for 48 ``clk`` cycles
after its core reset's release the core side captures nothing, while the
handshake goes on, so the next transfer brings the settings in use (cluster
specification, section "Reset of one domain alone"). The change is a patch in
eco/eco2 on top of release 1.1's, and an ECO on release 1.3's routed engine.
The runs below are from the working checkout before the release commit. The
release run is in the record "Release run".


Testbench (reset-overlap-1)
---------------------------

The run ``reset_overlap`` of both testbenches (verification checks, section
"Both resets close together") was run in the simulator with seed 1, on the
patched sources and on release 1.1's RTL with the same testbench:

.. code-block:: text

   release 1.1, engine:  ERROR ... trial 9, ring_rst_n falling after the ring edge 6.53 ns after E
                         for 4 ring cycles: the codeword's first beat moved 36 cycles before ring_rst_n rose
                         ERROR ... result of tag 27 (set workload case 39) has status 0303
                         (fa count 3 converged), expected 0203 (flip count 3 converged)
                         7 errors, BENCH FAIL
   release 1.1, cluster: ERROR ... trial 15, ring_rst_n falling 11.84 ns after rst_n for 8 ring cycles:
                         59 beats moved at the pins before ring_rst_n rose
                         22 errors, BENCH FAIL
   release 1.4, engine:  first credit after a core reset alone: at most 109 cycles (10.9 ring cycles)
                         over 24 releases, BENCH PASS
   release 1.4, cluster: BENCH PASS

Without the holdoff the first credit after a core reset alone came within 61
cycles, with it within 109 (111 over 600 releases in a scratch copy of the
testbench), against the 16 ``ring_clk`` cycles of the interface
specification.

The four-state check offers codewords from the core's release on and lets
the ring reset fall after the core's (6.5 ns at the engine, 12 ns at the
cluster). On the RTL it passes with and without the holdoff, since the
simulator takes an unknown condition as false. On netlists it fails without
the holdoff and passes with it:

==========================================  =============================
netlist                                     result
==========================================  =============================
release 1.1's engine, synthesized           ``cw_tready`` unknown from
                                            11.0 ns, in 3,997 of 4,000
                                            samples
release 1.3's top with that engine          ``cw_tready`` unknown from
                                            29.0 ns
release 1.4's engine, synthesized           pass, first credit in cycle 105
release 1.3's top with it                   pass, 2,050 beats taken
release 1.3's routed engine and top         fail, from 11.0 and 29.0 ns
(make fourstate-netlist-fault)
release 1.4's routed engine and top         pass
==========================================  =============================


Change list and layout (eco2-plan-1, eco2-layout-1)
---------------------------------------------------

flow/eco_diff.py compares the patched engine's synthesized netlist with
release 1.3's routed one. The holdoff's gate reaches every register that a
capture loads, so each one's input cone is taken from the patched netlist:

.. code-block:: text

   points compared 9924, changed 58, new 6
   cells removed 72, added 188 and 6 registers, reconnected pins 58
   ECO DIFF PASS: 9930 points equal in build/eco2/engine/eco/patched_release.v

The planned netlist is proven equal to the patched RTL (eqcheck,
EQUIVALENT), and the planner's self-test fails on the two broken plans. The
general ECO script (flow/eco.tcl, release 1.1's made general) then applies the
list to release 1.3's routed database with the revised engine's procedures
and its hosting constraints, and routes only the changed nets:

.. code-block:: text

   cells removed 72          fill removed 193
   cells added 196           fill added 319
   cells moved 0             nets rerouted 460
   drc violations 0          antenna violations 0

The six counter flip-flops joined clock leaves 4.6 to 6.6 um away and chains
0, 1, 2 and 6, which now hold 1,100, 1,102, 1,100 and 1,107 flip-flops
against the limit of 1,300. The whole ECO, with the views, took 25 s.

==================  ===============  ===============
flow's own timing   release 1.3      release 1.4
==================  ===============  ===============
setup at SS         +97.3 ps         +96.7 ps
hold at SS          +20.3 ps         +17.3 ps
hold at FF          +9.8 ps          +10.1 ps
==================  ===============  ===============

A sign-off trial of the engine on every group but the benches and power (run
engine-eco2-signoff-1) passed 21 checks, with +98.5 ps of setup at SS and
+8.9 ps of hold at FF (release 1.3: +98.2 and +8.9 ps); its goals failed for
want of the bench figures. The own checks of release 1.4 (make
own-checks-eco2) passed but the hosting check, which misses on the same 3
inputs as release 1.3's (signoff/pending, row eco2_hosting). The release run
(record "Release run", section "Release 1.4 run") gave SIGNOFF PASS at
engine_eco2 and cluster_eco2 on the same layout.
