LDPC decoder cluster integration notes
======================================

The cluster is delivered as one hard block of 676.94 x 397.71 um with its eight
engines and 72 SRAMs inside. Two clusters serve the controller's sixteen flash
channels, and both are placed from the same views. The figures below are
release 1.0's, from its sign-off run (runs engine-signoff-9 and
cluster-signoff-13) and its own checks, and section "Release 1.2" gives what
changes with release 1.2's top.


Hand-off views
--------------

The Makefile builds every view from the routed databases of both levels into
``build/cluster/handoff`` and ``build/engine/handoff``. Release 1.1's views,
of the ECO'd engine and of the cluster that holds it, go to
``build/eco1/engine/handoff`` and ``build/eco1/cluster/handoff`` in the same
form (``make eco1-engine-handoff eco1-cluster-handoff``). The cluster's
layout, netlist, parasitics and LEF are those of release 1.0, and its timing
views and constraints are written again with the ECO'd engine's views. None of
them is committed, so each is rebuilt from the checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content
   * - GDS
     - the cluster with the engines and SRAMs merged in
   * - LEF
     - outline, pins and obstructions of the cluster, with its supply pins
       on M9
   * - Liberty
     - timing views of the cluster at SS (0.63 V, 100 C), FF and typical,
       each written in a session with only that corner loaded and without
       port drivers
   * - netlist
     - gate-level Verilog of both levels with the scan chains stitched
   * - SPEF
     - extracted parasitics of both levels
   * - SDC
     - the cluster's constraints for the func and shift modes, with every
       clock, port delay and port reference written as numbers, so that they
       read without any other file

Every timing figure of these views that passes an SRAM rests on the kit's
SRAM view, which is an abstract with a single typical timing table used at
every corner, and so is an estimate. The same holds for the IR drop, which
takes the SRAMs' power from the requirements and not from a model.


Placement and pins
------------------

The cluster uses M1 to M7 for signals and M8 and M9 for its power grid over its
whole area, so no chip wire may cross it. Its pins lie on three edges.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - south
     - ``clk`` on M7 at x = 347.1 um, and ``cw_*``
   * - north
     - ``res_*``
   * - west
     - ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``,
       ``scan_en``, ``scan_in`` and ``scan_out``
   * - east
     - none

The exact pin positions and layers are in the LEF.


Clocks
------

``clk`` enters at the middle of the south edge and drives an H-tree in the
channels to the eight engine clock pins. The top's own registers hang on hubs
of the same tree, with delay lines that balance them to the engines'
registers. ``ring_clk`` has a tree of its own from the west edge. The
figures below are flat, from each clock pin through both levels to every
register and SRAM clock pin (release 1.4 run, ``make flat-clock-tops``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - limit
     - SS
     - FF
   * - ``clk`` insertion, largest
     - 595 ps
     - 546.6 ps
     - 378.7 ps
   * - ``clk`` skew
     - 100 ps
     - 93.0 ps
     - 73.4 ps
   * - top's share, pin to engine clock pins
     - 295 ps
     - 267.6 ps
     - 208.1 ps
   * - engine's share, engine pin to its registers
     - 300 ps
     - 279.0 ps
     - 170.6 ps
   * - ``ring_clk`` insertion, largest
     - 595 ps
     - 406.3 ps
     - 266.0 ps
   * - ``ring_clk`` skew
     - 100 ps
     - 26.3 ps
     - 20.9 ps

``clk`` and ``ring_clk`` are asynchronous in the func mode. In shift mode both
must run at 100 MHz from one source and in phase.


Port budgets and alignment
--------------------------

Every budget counts from the clock arrival at a reference register of the
cluster's clock tree, as the interface specification states in its section
"Clock alignment". The chip's clock tree must clock the soft-read combiner, the
result sink and the ring master so that their edges coincide with the arrivals
below. The reference of each clock is the register nearest the mean arrival
of that clock over all its registers.

.. list-table::
   :header-rows: 1
   :widths: 12 32 14 14 14 14

   * - clock
     - reference register
     - SS, late
     - SS, early
     - FF, late
     - FF, early
   * - ``clk``
     - ``engine_reset_stage[7]``
     - 584.9 ps
     - 498.4 ps
     - 354.9 ps
     - 302.4 ps
   * - ``ring_clk``
     - ``u_ring.u_node.reg_addr[0]``
     - 405.0 ps
     - 354.6 ps
     - 250.2 ps
     - 219.5 ps

The hand-off constraints come in one file for each mode and corner, in which
each input delay is its budget plus the reference's late arrival for setup and
its early arrival for hold, and each output delay is its budget minus them. A
file's first lines list the arrivals that it holds. A third file for each mode
names the reference register instead, for a timer that reads the whole level
at both corners.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - ports
     - budget
     - register behind the port
   * - ``cw_tdata``, ``cw_tvalid``, ``cw_tlast``, ``cw_tid``
     - 650 ps in
     - the ingress skid buffer (``u_ingress``, ``out_data`` and
       ``skid_data``)
   * - ``cw_tready``
     - 650 ps out
     - ``u_ingress`` ``in_ready``, through one AND gate with the registered
       reset
   * - ``res_tready``
     - 450 ps in
     - the collector's output buffer (``u_collector.u_output``)
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast``, ``res_tid``,
       ``res_tuser``
     - 450 ps out
     - ``u_collector.u_output`` ``out_data`` and ``out_valid``, the valid and
       last through one AND gate with the registered reset
   * - ``ring_in``
     - 5 ns in
     - the cluster's ring node (``u_ring.u_node``)
   * - ``ring_out``
     - 5 ns out
     - the ring node of ``u_engine7``, the last node of the ring
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 500 ps each way
     - the scan enable's buffer tree, and the first and last flip-flop of
       each chain, shift mode only

Every port register is within 50 ps of the reference arrival (port skew
35.4 ps, run cluster-signoff-13). Minimum delays are 0 on every port. The
resets have no port delay, and a bound of 1 ns to their synchronizers
without a hold check. Run handoff-timing-3 timed both levels from their
hand-off folders alone with these files and found every slack positive in
both modes at SS and FF.

OpenROAD's timer cannot time the engine's shift mode on the kit's stock
Liberty. With ``scan_en`` at 1 it drops the clock gate's CLK to GCLK arc,
which the kit's clock-gate model makes conditional, and leaves the gated
registers unclocked. A chip-level timer must keep that arc in shift mode.


Release 1.2
-----------

Release 1.2 lays the top out again around release 1.1's engines. For the
chip, the cluster keeps release 1.0's outline of 676.94 x 397.71 um, its LEF
pins, their shapes, layers and order, and its port budgets; the sign-off's
frozen check holds the ports, pin shapes, pin order and outline of the
routed top to release 1.0's. Its views are written to
``build/rev2/cluster/handoff`` (``make rev2-handoff``), each timing view in a
session with only its corner loaded.

The clock tree keeps its form, so the chip's tree meets the same structure.
The reference registers and their arrivals move a little, and the hand-off
constraints carry them as numbers:

.. list-table::
   :header-rows: 1
   :widths: 12 32 14 14 14 14

   * - clock
     - reference register
     - SS, late
     - SS, early
     - FF, late
     - FF, early
   * - ``clk``
     - ``engine_rst_n[3]``
     - 572.7 ps
     - 488.8 ps
     - 343.7 ps
     - 292.8 ps
   * - ``ring_clk``
     - ``u_ring_reset.stage[0]``
     - 421.8 ps
     - 371.3 ps
     - 271.9 ps
     - 240.1 ps

The ingress pins are the tightest port paths of release 1.2: the sign-off
reads +8.7 ps of setup at SS on them, against +9.4 ps in releases 1.0 and 1.1
(run rev2-signoff-4), and their hold at FF is +8.2 ps.

Release 1.3
-----------

Release 1.3 lays the engine out again from release 1.1's sources and keeps
release 1.2's routed top as it stands. For the chip nothing changes at the
cluster's boundary: its LEF, pins, outline and port budgets are release
1.2's, and its routed netlist, parasitics and DEF are release 1.2's byte for
byte (``make cluster-rev3-frozen``). The cluster's views are written again to
``build/cluster_rev3/handoff`` (``make cluster-rev3-handoff``), since they time
the top with the revised engines.

For a user of the engine alone, the engine's abstract is unchanged: the LEF
that ``make engine-rev2-handoff`` writes to ``build/engine_rev2/handoff`` is
release 1.1's file byte for byte, with release 1.0's die, pins, pin shapes and
layers. The Liberty views are new. Each input's hold requirement is held, at
FF, to no more than release 1.1's view plus what release 1.2's top has to
spare at that pin over 11.5 ps, so a top closed against release 1.1's views
needs no new hold cells. The views' setup and output timing follow the new
layout.

The engine's registers are clocked 264.4 ps after its clock pin on average at
SS and 158.7 ps at FF, against 260.4 ps and 156.0 ps in release 1.1, and the
registers behind each group of ports keep release 1.1's arrival within 8 ps
(run engine-rev2-16, make port-arrivals-engine-rev2):

.. list-table::
   :header-rows: 1

   * - ports
     - release 1.1, SS (ps)
     - release 1.3, SS (ps)
     - release 1.1, FF (ps)
     - release 1.3, FF (ps)
   * - ``cw_tdata``
     - 263.6
     - 255.9
     - 162.4
     - 159.4
   * - ``cw_tid``, ``cw_tlast``
     - 256.6, 257.1
     - 255.6, 254.7
     - 159.1, 159.6
     - 158.2, 157.3
   * - ``res_tdata``
     - 255.9
     - 259.4
     - 159.5
     - 161.8
   * - ``res_tid``, ``res_tuser``
     - 254.4, 254.6
     - 258.0, 257.5
     - 156.6, 156.7
     - 160.3, 159.7
   * - ``scan_in``, ``scan_out``
     - 260.8, 257.4
     - 264.5, 259.0
     - 155.7, 159.2
     - 158.8, 161.9

The registers behind ``cw_tvalid``, ``cw_tready``, ``res_tready``,
``res_tvalid`` and ``res_tlast`` sit behind logic and are not in the table.
The SRAMs inside the engine are clocked up to 43 ps before the registers' mean
at SS, on purpose, and through the hierarchy the cluster's skew stays within
100 ps (93.1 ps at SS, 73.4 ps at FF, make flat-rev3, run engine-rev2-16).

Each output of the engine leaves through a port buffer beside its pin, so
the views give every output a pin capacitance of at most 0.33 fF, and the
top's own wire sets the slew at the pin. In the release 1.3 candidate
``cw_tready``'s buffer stood 120 um from its pin, and the top's sign-off read
362.9 ps of slew there at SS against 320 ps (specification, section Output
drivers); release 1.3's engines read 154.4 ps there.

Resets
------

Both resets are active low and asynchronous, and each may be asserted at any
time and released in any order. Each enters through a two-flip-flop
synchronizer and one more register on its own clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum low
     - condition
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``clk`` running throughout
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - ``ring_clk`` running throughout

A reset of one domain alone leaves the other running, with the outcomes given
in the cluster specification, section "Resets".

After a core reset every engine waits for a configuration transfer over the ring
before it takes a codeword. ``ring_clk`` must therefore run, and ``ring_rst_n``
must be high, before codewords can flow. ``ring_clk`` may stop between frames,
and the engines keep decoding with the settings in use. After a core reset they
take codewords only once it runs again. The ring master sends only idle bytes
(0x00) from the fall of ``ring_rst_n`` until the fifth ``ring_clk`` edge after
its rise.

An engine takes its first codeword with the reset values of its configuration
registers. To start with other settings, write them first and hold codewords
back until each write's frame has returned at ``ring_out`` with status bit 0 set
and 16 more ``ring_clk`` cycles have passed. A codeword sent earlier can be
decoded with the old settings. A ring reset alone returns every engine to the
reset values shortly after its release, so the settings must then be written
again.


Ring
----

The ring has nine nodes, the cluster node (node 0) and ``u_engine0`` to
``u_engine7`` (nodes 1 to 8). There is no broadcast, so each engine is
configured by a frame of its own. Frames may follow each other without idle
bytes, and each returns at ``ring_out`` 9 ``ring_clk`` cycles after it was sent,
with status bit 0 set when a node took it. The frame format, the register maps
and examples are in the interface specification, section "Register ring".

The counters count modulo 256 and are read as snapshots at most 16 ``ring_clk``
cycles old, so software that tracks totals must read them more often than 256
events can pass. A codeword is 128 beats, so at most one codeword enters every
128 ``clk`` cycles, and 256 codewords take at least 32.8 us. Run counter-wrap-1
took every counter past 255 and read it back modulo 256.


Codewords and results
---------------------

The combiner may offer codewords back to back. The cluster accepts every beat
that moves at its pins and returns exactly one result for each codeword. Results
come back in completion order, and the controller must match them by tag. A
result can be held back on ``res_tready`` for any time without loss, but a long
stall stops ingress to the engines whose results wait. With ``res_tready``
high, the first beat of a finished finite-alphabet result reaches the result
port at most 5,055 cycles after the stage's done, since it may wait behind
flip-stage results and for the collector (cluster specification, section
"Latency and throughput"). The worst wait measured was 3,596 cycles (run
result-holdback-2). The formats, the framing
rules and the status bits are in the interface specification, sections
"Codeword ingress" and "Result egress".

In release 1.1 the finite-alphabet stage takes its share of the channel SRAM
port under any traffic. The port's contention bounds an iteration at 6,784
cycles, against 7,168 that a user would expect, and 5,205 were measured with
zero-pass codewords back to back at one engine (run fa-progress-2, 53,732 in
release 1.0) and 3,706 under the retry workload (run fa-progress-3). In exchange, an engine whose
finite-alphabet stage is busy raises its credit for the next codeword only
after 64 channel reads of that stage, so it takes zero-pass codewords about
every 332 cycles instead of every 265. ``cw_tready`` still never falls inside
a codeword, and the dispatcher only sees a later credit. The three-pass and
retry throughputs, the result bounds, the registers and the results are those
of release 1.0 (cluster specification, section "Progress of the
finite-alphabet stage").


Power
-----

The cluster's supply pins are its M9 straps, VDD and VSS, 1.6 um wide at a
10.8 um pitch, over the whole block. The chip's grid joins them at the
block's edges.
Under M9 the cluster has an M8 mesh at the same pitch, M6 and M7 straps, and
via stacks down to each engine's M5 supply straps.

Static IR drop is at most 3% per rail inside the cluster: 2% for the top, from
the M9 pins to the engine pins, and 1% inside the engines. The chip's own drop
to the M9 pins comes on top and belongs to the chip's budget.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - share
     - limit
     - VDD
     - VSS
   * - top, M9 pins to engine pins
     - 2%
     - 0.91%
     - 1.14%
   * - engine, its pins to cells and SRAMs
     - 1%
     - 0.18%
     - 0.18%

The figures come from runs cluster-signoff-13 and engine-signoff-9. They are
estimates, since the SRAMs' 148.8 mW is taken from the requirements and the
solver draws each engine's current at the middle of its pins. The cluster
takes 405.7 mW at SS in the workload run of its testbench.


Test
----

The cluster has 32 scan chains, from ``scan_in[n]`` to ``scan_out[n]``, each
passing one chain of each of two engines and a share of the top's flip-flops.
Shift runs at 100 MHz with ``scan_en`` high and both resets high. Every chain
inverts along its length, because the library's scan flip-flop has only an
inverted output, so a chain returns the complement of what was shifted in when
its length is odd. The chains cross between ``clk`` and ``ring_clk`` only at
lockup latches. The chain lengths and their order come with the netlist.


Crosstalk
---------

Release 1.2's top is routed with the router's crosstalk cures turned off from
the clock tree on. The cures buffer nets that run into or over hardened
blocks, and on the revised top they put 3,076 buffers on 3,043 nets at global
route, most of them the buses over the engines, although no sign-off limit
asks for them (runs rev2-cts-L and rev2-cts-V). The flows of the engine and
of the tops of releases 1.0 and 1.1 leave the cures as the router sets them.

No run analyzes crosstalk, neither noise nor delta delay, at the engine or at
the cluster, so no timing figure in these notes includes it. On release 1.2's
routed top, 55.7% of the capacitance of the 744 bus nets on M6 and M7 is
coupling to other nets, with a median of 55.7% and 78.3% on the worst net,
against 47.5% on the top's other signal nets (run coupling-share-1). The top's
parasitics hold no coupling to the engines' own wires under the buses. A
crosstalk analysis at the chip should include these nets.


Known limitations
-----------------

The following hold for release 1.0. The first and the last stand with their
figures in the project's list of open items. Release 1.1 removes the first,
and the others hold for it as well.

* The finite-alphabet stage reads the channel SRAMs at the lowest priority of
  that port, so its time depends on the traffic at its engine. With zero-pass
  codewords back to back at one engine, an iteration took 53,732 cycles
  against the 7,168 that a user would expect (run fa-progress-1, cluster
  specification, section "Progress of the finite-alphabet stage"). At the
  cluster this happens only while no other engine can take a codeword.
* Timing through the SRAMs, the IR drop and the power rest on the typical-only
  SRAM views and on the requirements' SRAM power, so they are estimates.
* The wire estimate that the flow uses for the engine differs from extraction
  on a few paths by more than 20 ps of slack. Sign-off timing is on extracted
  parasitics and is not affected.
