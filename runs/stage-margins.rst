Setup margin of each stage
==========================

Every stage times its level with less than the final layout has: synthesis
and floorplan without wires and with ideal clocks, placement with estimated
wires, the clock tree with its propagated clock on estimated wires, and
global route with wires estimated from its routes. ``make stage-margins``
times the databases of each stage as the stage's own report does, and the
final layout (``6_final.odb`` with ``6_final.spef``) as the finish step does,
all at SS with the flow's constraints and RC table. The floorplan row is
``2_6_scan_swap``, the last floorplan database, with the scan flip-flops in.
The cluster top is timed with the engine's hand-off views (LEF and Liberty),
as its flow reads them, so an engine's pins are endpoints of the top and its
inside is not. Endpoints are matched by name and path group, which survive
the flow.

Rule
----

The loss of an endpoint is its slack at the stage minus its final slack. An
endpoint meets a stage's margin M when its slack at that stage is at least M.
The margin of a stage is the smallest M for which no core-clock endpoint that
meets M loses more than M, over every such endpoint. The margins adopted for
each level are kept in ``scripts/stage_margins.txt``, and ``make
stage-margins`` fails where an endpoint that meets its stage's adopted margin
loses more than it.

Runs stage-margins-1 to -3 counted only endpoints with stage slack from M to
M + 100 ps. That band figure is still reported beside the margin. It misses
the endpoints that lose most, because they are the ones with the most slack
at the stage.

Endpoints left out
------------------

The check keeps the endpoints of the ``clk`` path group that are timed
against the core period. The counts below are of the final layout, one per
endpoint and path group.

.. list-table:: Endpoints of the final layouts, run stage-margins-4
   :header-rows: 1

   * - class
     - engine
     - cluster top
     - reason
   * - core clock, kept
     - 9,815
     - 7,196
     - the endpoints that the rule covers
   * - scan enable and scan-data pins (``SE``, ``SI``, and at the top the
       engines' ``scan_en`` and ``scan_in``)
     - 17,483
     - 10,820
     - The flow bounds them by the 10 ns shift period (required time near
       10 ns), not by the core period. Their worst final slack is 8,202 ps
       at the engine and 7,195 ps at the top.
   * - ``ring_clk`` path group
     - 307
     - 253
     - another clock (100 MHz)
   * - ``path delay`` group, the ring crossing's registers and
       synchronizers
     - 59
     - 26
     - Bounded to one core period without clock latency. At the engine 21 of
       these registers also have a core-clock check, which is kept.
   * - ``asynchronous`` group
     - 0
     - 4
     - recovery of the two reset synchronizers
   * - absent at synthesis and floorplan
     - 9
     - 33
     - Before the scan stitch after global placement, the scan outputs (8
       and 32) have no timed path and the lockup latch
       ``scan_lockup_ring`` does not exist.
   * - failing at the stage
     - 29 at the floorplan
     - 0
     - They meet no margin. At the engine's floorplan 29 egress data
       registers (``u_egress.res_tdata``) miss by up to 2.6 ps behind the
       unbuffered enable from ``res_tready`` (fanout 161), which placement
       buffers.

The last two rows are core-clock endpoints that drop out only at the stages
named. At the floorplan the scan enables fail as well (8,795 at the engine and
5,382 at the top), since the ``scan_en`` tree is not yet built. They are
among the shift-bound pins above.

Run stage-margins-4
-------------------

The release build of commit 31b5b3f (layouts of engine-signoff-8 and
cluster-signoff-12) was measured with the check of commit 1971a30. Losses
are in ps. Median, 99th percentile and max are over the kept endpoints that
pass at the stage.

.. list-table:: Engine, run stage-margins-4
   :header-rows: 1

   * - stage
     - endpoints
     - median
     - 99th percentile
     - max
     - margin
     - margin, 100 ps band
     - adopted
     - repair aims at
   * - synthesis
     - 9,806
     - 63.3
     - 268.5
     - 478.3
     - 478.3
     - 0.0
     - 480
     - 0 (the constraints)
   * - floorplan
     - 9,806
     - 40.6
     - 259.0
     - 476.9
     - 477.0
     - 0.0
     - 480
     - no repair
   * - placement
     - 9,815
     - 18.6
     - 196.3
     - 264.6
     - 264.6
     - 12.0
     - 265
     - 0
   * - clock tree
     - 9,815
     - -1.1
     - 41.6
     - 88.9
     - 89.0
     - 14.9
     - 90
     - 60
   * - global route
     - 9,815
     - -1.7
     - 20.2
     - 85.6
     - 85.6
     - 2.8
     - 90
     - 20

.. list-table:: Cluster top, run stage-margins-4
   :header-rows: 1

   * - stage
     - endpoints
     - median
     - 99th percentile
     - max
     - margin
     - margin, 100 ps band
     - adopted
     - repair aims at
   * - synthesis
     - 7,163
     - 105.9
     - 589.9
     - 643.2
     - 643.2
     - 0.0
     - 645
     - 0 (the constraints)
   * - floorplan
     - 7,163
     - 86.9
     - 577.1
     - 630.2
     - 630.3
     - 332.1
     - 635
     - no repair
   * - placement
     - 7,196
     - 59.1
     - 272.1
     - 360.0
     - 360.1
     - 0.0
     - 365
     - 0
   * - clock tree
     - 7,196
     - 7.2
     - 198.9
     - 375.8
     - 375.8
     - 254.6
     - 380
     - 60
   * - global route
     - 7,196
     - -0.5
     - 135.9
     - 157.3
     - 157.4
     - 146.4
     - 160
     - 20

Each adopted margin is the measured one rounded up to 5 ps. The routed
repair after detailed route aims at 15 ps in the engine and 25 ps in the top.
The final flow slack is +77.0 ps at the engine and +0.0 ps at the top, where
the lockup latch ``scan_lockup_ring`` borrows 21.3 ps (the next endpoint has
+11.9 ps).

.. code-block:: text

   clock tree    4_1_cts              9815      0       0    -1.1    41.6    88.9    89.0   14.9    90.0     60  pass
                   margin set by u_ingress.in_data[141]$_DFF_P_/D: stage slack 185.2 ps, final 96.3 ps
                   bounded by the shift period: 17483 at the stage, 0 failing there, largest loss 131.1 ps
   global route  5_1_global_route     9815      0       0    -1.7    20.2    85.6    85.6    2.8    90.0     20  pass
                   margin set by u_fa.landed_channel[36]$_DFF_P_/D: stage slack 598.0 ps, final 512.4 ps
   STAGE MARGINS PASS: engine
   clock tree    4_1_cts              7196      0       0     7.2   198.9   375.8   375.8  254.6   380.0     60  pass
                   margin set by g_result[1].g_channel.u_slice.out_data[132]$_DFFE_PP_/D: stage slack 476.6 ps, final 100.8 ps
   global route  5_1_global_route     7196      0       0    -0.5   135.9   157.3   157.4  146.4   160.0     20  pass
                   margin set by g_result[1].g_channel.u_slice.out_data[128]$_DFFE_PP_/D: stage slack 398.1 ps, final 240.8 ps
   STAGE MARGINS PASS: cluster

Every margin is set by one endpoint with a few hundred ps of slack at the
stage, where later steps spend slack on purpose. The paths of those
endpoints at the stage and in the final layout show where it goes:

* Engine, placement (``u_syndrome.g_row[3].u_next_gate`` enable, 584.4 to
  319.8 ps). The built tree clocks this clock gate 157 ps ahead of the
  register that launches its enable, and the enable's last wire grew from
  0.5 to 9.6 fF.
* Engine, clock tree (``u_ingress.in_data[141]``, 185.2 to 96.3 ps). The
  ingress input buffer was resized from BUFx5 (SLVT) to BUFx2 (RVT) and a
  hold buffer of 108 ps was added behind it.
* Engine, global route (``u_fa.landed_channel[36]``, 598.0 to 512.4 ps).
  The read-data wire from ``u_chan_lo`` loads 47.0 fF extracted against
  27.8 fF estimated, and its delay rose from 60.6 to 145.5 ps.
* Cluster top, clock tree and global route (``out_data`` of the result slice
  ``g_result[1]``, 476.6 to 100.8 ps and 398.1 to 240.8 ps). The routed
  repair put six hold buffers (150 to 160 ps) at each D pin, which delay the
  long path from ``skid_valid`` as well, and later repairs spread the loads
  of the net from ``skid_valid`` over more and smaller buffers.
* Cluster top, synthesis to placement (engine ingress pins ``cw_tdata``). At
  ``u_engine3/cw_tdata[117]`` (402.8 to 42.8 ps) the built tree clocks the
  launching register 592 ps later than the ideal clock and the engine's
  clock pin only 462 ps later, and four hold buffers (114 ps) and smaller
  buffers added 253 ps of data delay.

The old adopted margins fail under the rule at every stage. At the engine's
clock tree, 40 endpoints that met 60 ps lost more, up to 88.9 ps, and that is
the bad input of ``make stage-margins-fault``. The 131.1 ps that run
stage-margins-3 found at the clock tree belongs to a scan enable (stage slack
8,742 ps), now among the shift-bound pins.

Repair aims and the layouts
---------------------------

The measured margins are far above what the flow's repairs aim at, and the
flow keeps its aims: 0 ps after detailed placement, 60 ps after the clock
tree and 20 ps after global route, at both levels. An aim of 170 ps at
placement took the engine's placed utilization out of the floorplan's range
(run stage-margins-2), and both levels closed with the smaller aims
(engine-signoff-8 and cluster-signoff-12). The aims used to be read from the
margin table. They are now set in each level's settings of the flow
(``placed_setup_margin``, ``tree_setup_margin``,
``global_route_setup_margin``), and the table holds the measured margins
alone. Detailed placement, clock tree and global route of both levels were
run again from the release's databases with the new settings and wrote DEFs
identical to the release's byte for byte, so the layouts are unchanged.

Not checked
-----------

One build and one placement seed of each level were measured. The cluster's
figures rest on the engine's Liberty model, so paths inside an engine are
not part of them (the flat timing check covers those only in the final
layout). Paths to and from the SRAMs are timed with the kit's abstract,
typical-only SRAM models at every stage, so the losses of those endpoints,
among them the margins of the engine's synthesis, floorplan and global
route, are estimates. Synthesis was timed in the router without wires, not
with the synthesis tool's own estimate. The shift-bound pins are held to
their own bound by the flow and not by this rule. Hold is measured from
global route at the cluster top alone (run hold-drift-1 below).

Revised top
-----------

The revised top of release 1.2 is built in ``build/rev2/cluster`` from the
release's netlist and floorplan database, with release 1.1's engine views in
``build/eco1/engine/handoff``. ``make stage-margins-rev2`` times its stages
by the same rule, with the cluster's constraints and the revision's
settings, and checks them against the ``cluster_rev2`` rows of
``scripts/stage_margins.txt``. Its synthesis and floorplan rows time the
release's netlist and floorplan database, which the revision starts from,
against the revision's own final layout. A level without rows is measured
all the same and fails the check, so that its rows can be written from the
figures. ``make hold-drift-rev2`` measures the revision's hold drift from
global route as in run hold-drift-1 below. Pointed at the release top and its
engine views, both give the release's figures. Both load the revision's
stages as its flow does, with the estimates of the extraction rules, the
buses' layers and the revised flow's constraints.

Run stage-margins-rev2-4 measured run rev2-route-4 (25,616 cells without
taps), and the ``cluster_rev2`` rows are its margins rounded up to 5 ps:

.. list-table::
   :header-rows: 1

   * - stage
     - release top (stage-margins-4)
     - revised top (stage-margins-rev2-4)
     - set by, revised top
   * - synthesis
     - 645
     - 570 (566.2)
     - ``u_engine4/cw_tdata[160]``, 673.2 ps to 107.1 ps
   * - floorplan
     - 635
     - 555 (553.2)
     - the same
   * - placement
     - 365
     - 245 (241.5)
     - ``u_collector.u_output.skid_valid``, 271.8 ps to 30.4 ps
   * - clock tree
     - 380
     - 185 (185.0)
     - the same, 215.4 ps to 30.4 ps
   * - global route
     - 160
     - 100 (97.7)
     - ``u_engine4/cw_tdata[104]``, 238.7 ps to 141.1 ps

With the estimates of the extraction rules the clock tree's and global
route's margins fall by more than half. The flow's own repairs keep aiming
at 0, 60 and 20 ps at placement, clock tree and global route, as in the
release, and the check holds the measured margins.

Run hold-drift-rev2-AB (``make hold-drift-rev2`` on run rev2-route-AB) gives
the revision's hold drift: of the endpoints within 30 ps of hold at global
route, the ingress pins lost up to 20.2 ps at FF and all others at most 5.0
ps; at SS none lost. The flow's hold repairs aim at 9 ps from it
(record "Routing of the revised top").

Revised engine
--------------

The revised engine of release 1.3 is built in ``build/engine_rev2`` from
release 1.1's synthesized netlist (``build/eco1/engine/synth/synth.v``) with
the release engine's technology set-up. ``make stage-margins-engine-rev2``
times its stages by the same rule against the ``engine_rev2`` rows of
``scripts/stage_margins.txt``, with the engine's flow constraints. Its
synthesis row times release 1.1's netlist, which the revision starts from.
The stages are loaded as the revised flow loads them, with the estimates of
the extraction rules.

Run stage-margins-engine-rev2-5 measured the release layout of run
engine-rev2-16 (40,773 cells without taps, final setup +97.3 ps), which puts
every output's port buffer at its pin after the tree and keeps run 14's clock
tree database. Against run 4's rows the check failed at three stages:

.. code-block:: text

   STAGE MARGINS FAIL: engine_rev2 synthesis: 3 endpoints meeting the margin of 445.0 ps lose more, up to 456.0 ps at u_sequencer.u_copy.out_wdata[44]$_DFF_P_/D (stage slack 632.5 ps)
   STAGE MARGINS FAIL: engine_rev2 floorplan: 3 endpoints meeting the margin of 425.0 ps lose more, up to 434.3 ps at u_sequencer.u_copy.out_wdata[44]$_DFF_P_/D (stage slack 610.8 ps)
   STAGE MARGINS FAIL: engine_rev2 clock tree: 4 endpoints meeting the margin of 150.0 ps lose more, up to 154.6 ps at u_dec_fa.u_macro/wd_in[10] (stage slack 589.0 ps)

The ``engine_rev2`` rows are now run 5's margins rounded up to 5 ps, and
they replace run 4's. ``make stage-margins-engine-rev2`` passes with them on
this layout.

.. list-table:: Setup margins in ps, run stage-margins-engine-rev2-5
   :header-rows: 1

   * - stage
     - run 4 (engine-rev2-14)
     - run 5 (engine-rev2-16)
     - set by, run 5
   * - synthesis
     - 445 (443.7)
     - 460 (456.0)
     - ``u_sequencer.u_copy.out_wdata[44]``, 632.5 ps to 176.6 ps
   * - floorplan
     - 425 (422.0)
     - 435 (434.3)
     - the same, 610.8 ps to 176.6 ps
   * - placement
     - 265 (265.0)
     - 265 (263.7)
     - ``u_flip.g_column_entry[1].u_gate.u_cell/ENA``, 760.0 ps to 496.3 ps
   * - clock tree
     - 150 (149.8)
     - 155 (154.6)
     - ``u_dec_fa.u_macro/wd_in[10]``, 589.0 ps to 434.4 ps
   * - global route
     - 70 (67.4)
     - 60 (59.0)
     - ``u_fa.u_vnodes.g_lane[30].u_vnode.all_upper[1]``, 336.9 ps to 277.9 ps

The copy registers end 12.3 ps lower than in run 4 (176.6 ps against
188.9 ps), which raises the synthesis and floorplan rows. The stages up to
the clock tree are run 4's, so the change lies in what the global route and
the routed repair did after the port buffers moved; those paths were not
read further. The global route row falls, since the ingress register that
set it in run 4 no longer loses 67.4 ps.

Run stage-margins-engine-rev2-4 measured the release layout of run
engine-rev2-14 (commit 9c4b909, 40,796 cells without taps, final setup +90.6
ps). That layout hangs each SRAM on its tree net through a chain of buffers
(record "Second layout revision of the engine"), and run 3's rows no longer
held on it. Against them the check, run with run 3's rows into a work folder
of its own, failed at three stages:

.. code-block:: text

   STAGE MARGINS FAIL: engine_rev2 synthesis: 1 endpoints meeting the margin of 430.0 ps lose more, up to 443.7 ps at u_sequencer.u_copy.out_wdata[41]$_DFF_P_/D (stage slack 632.5 ps)
   STAGE MARGINS FAIL: engine_rev2 floorplan: 1 endpoints meeting the margin of 405.0 ps lose more, up to 422.0 ps at u_sequencer.u_copy.out_wdata[41]$_DFF_P_/D (stage slack 610.8 ps)
   STAGE MARGINS FAIL: engine_rev2 global route: 1 endpoints meeting the margin of 65.0 ps lose more, up to 67.4 ps at u_ingress.in_data[114]$_DFF_P_/D (stage slack 187.1 ps)

The ``engine_rev2`` rows are now run 4's margins rounded up to 5 ps, and
they replace run 3's. ``make stage-margins-engine-rev2`` passes with them on
this layout.

.. list-table:: Setup margins in ps, run stage-margins-engine-rev2-4
   :header-rows: 1

   * - stage
     - release engine (stage-margins-4)
     - run 3 (engine-rev2-11)
     - run 4 (engine-rev2-14)
     - set by, run 4
   * - synthesis
     - 480
     - 430 (425.2)
     - 445 (443.7)
     - ``u_sequencer.u_copy.out_wdata[41]``, 632.5 ps to 188.9 ps
   * - floorplan
     - 480
     - 405 (403.5)
     - 425 (422.0)
     - the same, 610.8 ps to 188.9 ps
   * - placement
     - 265
     - 270 (266.0)
     - 265 (265.0)
     - ``u_fa.u_parity_gate.u_cell/ENA``, 730.3 ps to 465.4 ps
   * - clock tree
     - 90
     - 190 (185.6)
     - 150 (149.8)
     - ``u_dec_fa.u_macro/wd_in[10]``, 589.0 ps to 439.3 ps
   * - global route
     - 90
     - 65 (60.1)
     - 70 (67.4)
     - ``u_ingress.in_data[114]``, 187.1 ps to 119.7 ps

The synthesis and floorplan stages give the copy registers the same slack as
in run 3, so the rise of 18.5 ps in their rows comes from the final layout,
where the worst of these registers ends 18.4 ps lower. Its data leaves
``u_sequencer.u_copy.active_source[1]`` through seven inverters of the
repairs and an AO332 gate, and the last two inverters (INVx1) drive 13.0 fF
and 11.2 fF with up to 191 ps of slew, so the data arrives at 974.9 ps. The
rebuild replaced the databases of run engine-rev2-11, so this path was not
compared with run 3's.

An SRAM input still sets the clock tree's margin, which fell from 185.6 ps to
149.8 ps. The global route stage put two inverters (``rebuffer5327`` and
``rebuffer5328``, INVx1) between ``_39779_`` and ``wd_in[10]`` of
``u_dec_fa``. The clock tree database holds neither, and there ``_39779_``
drives the pin directly. The global route's margin is set by an ingress
register again. After global route the input buffer of ``cw_tdata[114]``
(``input17``) was changed from a BUFx3 in SLVT to a BUFx2 in RVT, and in the
final layout it takes 93.5 ps at SS and leaves 230 ps of slew at the
register.

Run stage-margins-engine-rev2-3 had measured the final layout of run
engine-rev2-11 (commit 7986aed, 41,210 cells without taps, final setup
+91.4 ps). That layout moved the SRAM clocks and added a second root buffer,
and run 2's rows no longer held on it. Against them the check failed at four
stages:

.. code-block:: text

   STAGE MARGINS FAIL: engine_rev2 synthesis: 1 endpoints meeting the margin of 405.0 ps lose more, up to 425.2 ps at u_sequencer.u_copy.out_wdata[36]$_DFF_P_/D (stage slack 632.5 ps)
   STAGE MARGINS FAIL: engine_rev2 floorplan: 1 endpoints meeting the margin of 385.0 ps lose more, up to 403.5 ps at u_sequencer.u_copy.out_wdata[36]$_DFF_P_/D (stage slack 610.8 ps)
   STAGE MARGINS FAIL: engine_rev2 placement: 1 endpoints meeting the margin of 265.0 ps lose more, up to 266.0 ps at u_fa.u_parity_gate.u_cell/ENA (stage slack 730.3 ps)
   STAGE MARGINS FAIL: engine_rev2 clock tree: 4 endpoints meeting the margin of 155.0 ps lose more, up to 185.6 ps at u_edge0_hi.u_macro/wd_in[62] (stage slack 461.2 ps)

Run 3's margins rounded up to 5 ps replaced run 2's and were the rows until
run 4. The command of ``make stage-margins-engine-rev2``, run again with them
into a work folder of its own, passed on that layout with the same figures.

.. list-table:: Setup margins in ps, run stage-margins-engine-rev2-3
   :header-rows: 1

   * - stage
     - release engine (stage-margins-4)
     - run 2 (engine-rev2-7)
     - run 3 (engine-rev2-11)
     - set by, run 3
   * - synthesis
     - 480
     - 405 (403.8)
     - 430 (425.2)
     - ``u_sequencer.u_copy.out_wdata[36]``, 632.5 ps to 207.3 ps
   * - floorplan
     - 480
     - 385 (383.4)
     - 405 (403.5)
     - the same, 610.8 ps to 207.3 ps
   * - placement
     - 265
     - 265 (262.3)
     - 270 (266.0)
     - ``u_fa.u_parity_gate.u_cell/ENA``, 730.3 ps to 464.4 ps
   * - clock tree
     - 90
     - 155 (150.8)
     - 190 (185.6)
     - ``u_edge0_hi.u_macro/wd_in[62]``, 461.2 ps to 275.6 ps
   * - global route
     - 90
     - 65 (61.5)
     - 65 (60.1)
     - ``u_dec_out.u_macro/wd_in[9]``, 638.4 ps to 578.3 ps

The synthesis and floorplan rows time the same netlist in both runs, so
their rise comes from the final layout alone. An SRAM input now sets the
clock tree's margin. The hold repair at global route put three hold buffers
(``hold5099`` to ``hold5101``) ahead of ``wd_in[62]`` of ``u_edge0_hi``, and
the clock tree database holds none of them.

Run stage-margins-engine-rev2-2 had measured the layout of run engine-rev2-7
(commit 87764c5, 40,919 cells without taps, final setup +91.0 ps) with the
check of commit 3be331b. Its margins rounded up to 5 ps were the rows until
run 3.

.. list-table:: Setup margins in ps, run stage-margins-engine-rev2-2
   :header-rows: 1

   * - stage
     - release engine (stage-margins-4)
     - revised engine
     - set by, revised engine
   * - synthesis
     - 480
     - 405 (403.8)
     - ``u_syndrome.loader_zero``, 556.7 ps to 153.0 ps
   * - floorplan
     - 480
     - 385 (383.4)
     - the same, 536.3 ps to 153.0 ps
   * - placement
     - 265
     - 265 (262.3)
     - ``u_fa.u_parity_gate.u_cell/ENA``, 730.3 ps to 468.1 ps
   * - clock tree
     - 90
     - 155 (150.8)
     - ``u_ingress.in_data[22]``, 243.5 ps to 92.7 ps
   * - global route
     - 90
     - 65 (61.5)
     - ``u_ingress.in_data[183]``, 192.0 ps to 130.5 ps

In run 2 the ingress set the clock tree's and global route's margins. The
revised flow holds each engine input to release 1.1's hold requirement at
global route (record "Second layout revision of the engine"). The hold repair
there put four hold buffers (``hold5485`` to ``hold5488``) between the input
buffer of ``cw_tdata[22]`` and ``in_data[22]``, whose data then arrives at
1,086.3 ps against 926.7 ps at the clock tree. The data of ``in_data[183]``
arrives 49.6 ps later in the final layout than at global route. After global
route the router added 28 hold buffers, 17 of them on ingress paths, and
resized or moved 84 cells (run hold-drift-engine-rev2-1 below). The path of
``in_data[183]`` was not traced further. The flow's setup repairs aim at 0, 60
and 90 ps at placement, clock tree and global route, and the check holds the
measured margins.

In runs 2 to 4 alike, one endpoint fails at synthesis
(``u_egress.skid_valid``, -43.0 ps) and six at the floorplan
(``skid_valid``, ``res_tvalid`` and four bits of ``res_tdata`` of
``u_egress``, up to -65.4 ps), like the release's 29 egress registers at its
floorplan. They meet no margin.

Run stage-margins-engine-rev2-1 had measured the layout of run engine-rev2-6
(commit b6beda6), before the inputs were held to release 1.1's requirement.
It gave 402.7, 381.0, 265.5, 127.3 and 54.9 ps, with the clock tree's margin
set by ``u_edge0_lo.u_macro/wd_in[60]`` (313.6 ps to 186.3 ps). The input
holding raised the clock tree's margin by 23.5 ps and global route's by 6.6
ps.

``make stage-margins-engine-rev2-fault`` checks the check on the release
engine's rows (480, 480, 265, 90 and 90 ps), which are too small for the
revised engine's clock tree. On the layout of run engine-rev2-7 it fails
there as it must:

.. code-block:: text

   STAGE MARGINS FAIL: engine_rev2 clock tree: 112 endpoints meeting the margin of 90.0 ps lose more, up to 150.8 ps at u_ingress.in_data[22]$_DFF_P_/D (stage slack 243.5 ps)

It was not run on run 3's layout. On run 4's layout it fails the same way:

.. code-block:: text

   STAGE MARGINS FAIL: engine_rev2 clock tree: 108 endpoints meeting the margin of 90.0 ps lose more, up to 149.7 ps at u_dec_fa.u_macro/wd_in[10] (stage slack 589.0 ps)

Run hold-drift-engine-rev2-1 (``make hold-drift-engine-rev2`` on the layout of
run engine-rev2-7) measures the revised engine's hold from global route as in
run hold-drift-1 below. It is timed without block views, since the engine has
none. The script's path classes name the engine's own registers the top.
Losses are in ps, over the endpoints whose worst hold path did not change
after global route:

.. list-table:: Hold loss from global route to extraction, revised engine, run hold-drift-engine-rev2-1
   :header-rows: 1

   * - corner and paths
     - endpoints
     - mean
     - 99th percentile
     - worst
     - largest loss within 30 ps of hold at global route
   * - FF, every path
     - 26,782
     - -1.2
     - 5.6
     - 22.8
     - 5.6
   * - FF, input port to register
     - 8,963
     - -2.2
     - 10.0
     - 22.8
     - 5.6
   * - FF, register to register
     - 17,656
     - -0.8
     - 3.2
     - 13.7
     - 4.0
   * - FF, register to output port
     - 163
     - 3.0
     - 5.7
     - 6.5
     - none within 30 ps
   * - SS, every path
     - 26,793
     - -2.2
     - 5.5
     - 17.2
     - 2.6
   * - SS, input port to register
     - 8,963
     - -4.7
     - 5.9
     - 16.7
     - 2.6
   * - SS, register to register
     - 17,667
     - -1.0
     - 5.1
     - 17.2
     - 0.3
   * - SS, register to output port
     - 163
     - 4.1
     - 8.2
     - 10.8
     - none within 30 ps

On the routed netlist routed globally again, every one of the 27,321
endpoints gives the same figures at FF but 7.3 ps within 30 ps of hold, at an
input port. By the hold rule the global route needs 22.9 ps at FF and 17.3
ps at SS (26.4 and 20.8 ps for +3.5 ps), set by a scan enable
(``u_sequencer.u_results.entry[1][8]``, 140.2 ps to 117.4 ps) and by
``u_syndrome.g_row[2].loader_word[11]``. No endpoint ends below +3.5 ps, and
the final hold is +9.8 ps at FF. The endpoints near the flow's hold aim of 9
ps at global route lose at most 7.3 ps, so that aim holds on this layout.
The mean loss is below zero at both corners.

Run hold-drift-engine-rev2-2 measured the final layout of run engine-rev2-11
the same way, with the check unchanged since commit 3be331b. After global
route the router added 55 hold buffers and resized or moved 7 cells, and no
clock net changed.

.. list-table:: Hold loss from global route to extraction, revised engine, run hold-drift-engine-rev2-2
   :header-rows: 1

   * - corner and paths
     - endpoints
     - mean
     - 99th percentile
     - worst
     - largest loss within 30 ps of hold at global route
   * - FF, every path
     - 26,931
     - -3.1
     - 4.9
     - 20.2
     - 14.0
   * - FF, input port to register
     - 9,114
     - -7.8
     - 8.1
     - 20.2
     - 11.5
   * - FF, register to register
     - 17,654
     - -0.7
     - 3.8
     - 14.4
     - 14.0
   * - FF, register to output port
     - 163
     - 0.0
     - 6.7
     - 9.2
     - none within 30 ps
   * - SS, every path
     - 26,904
     - -6.7
     - 5.5
     - 26.1
     - 2.6
   * - SS, input port to register
     - 9,121
     - -18.1
     - 0.0
     - 16.3
     - 2.6
   * - SS, register to register
     - 17,620
     - -0.9
     - 6.1
     - 26.1
     - 0.5
   * - SS, register to output port
     - 163
     - 2.9
     - 15.6
     - 21.2
     - none within 30 ps

The largest loss near hold rose from 5.6 ps to 14.0 ps at FF, at
``u_dec_out.u_macro/wd_in[24]`` (24.4 ps at global route, +10.4 ps in the
final layout). The write data pins of ``u_dec_out`` lose 6.6 ps on average
at FF. Since run engine-rev2-9 the buffer of each SRAM's clock is placed
beside the driver of its tree net, so the clock reaches the macro over a
long wire. For ``u_dec_out`` the estimate gives that wire 98.1 ps at FF and
the extraction 105.6 ps, with 222.9 ps and 238.8 ps of slew at the pin. The
macro's clock therefore arrives 8.1 ps later by extraction (175.7 ps against
183.7 ps), and the data path from ``u_sequencer.u_copy.out_wdata[24]`` is
6.6 ps faster, 2.8 ps of it on the wire into the pin. The other eight SRAMs'
clocks moved by -3.0 to +2.8 ps at FF.

By the hold rule the global route needs 20.2 ps at FF and 26.1 ps at SS
(23.7 and 29.6 ps for +3.5 ps), set by the same scan enable
(``u_sequencer.u_results.entry[1][8]``, 144.0 ps to 123.8 ps) and by
``u_dec_fa.u_macro/wd_in[44]`` (289.4 ps to 263.4 ps). Routed globally
again, every endpoint gives 13.9 ps at FF within 30 ps of hold. The
endpoints from 8 to 12 ps at global route lose at most 1.7 ps, the two
``u_dec_out`` pins there gain 3.5 ps, and no endpoint ends below +9.9 ps at
FF (``u_dec_out.u_macro/wd_in[1]``, 20.6 ps at global route). The losses of
up to 14.0 ps near hold exceed the flow's aim of 9 ps, however, so on this
layout the rule no longer shows that aim to hold. It held because the pins
that lost most lay at 24 ps or more. The setup part gives 60.1 ps at global
route, as run stage-margins-engine-rev2-3 does.

Run hold-drift-engine-rev2-3 measured the release layout of run
engine-rev2-14 the same way, with the check unchanged. After global route
the router added 95 hold buffers and resized or moved 12 cells, and no clock
net changed.

.. list-table:: Hold loss from global route to extraction, revised engine, run hold-drift-engine-rev2-3
   :header-rows: 1

   * - corner and paths
     - endpoints
     - mean
     - 99th percentile
     - worst
     - largest loss within 30 ps of hold at global route
   * - FF, every path
     - 26,826
     - -2.5
     - 4.3
     - 18.4
     - 10.0
   * - FF, input port to register
     - 9,000
     - -6.0
     - 9.8
     - 18.4
     - 10.0
   * - FF, register to register
     - 17,663
     - -0.7
     - 3.5
     - 16.4
     - 4.7
   * - FF, register to output port
     - 163
     - -2.0
     - 5.4
     - 6.5
     - none within 30 ps
   * - SS, every path
     - 26,889
     - -4.5
     - 6.5
     - 19.7
     - 8.3
   * - SS, input port to register
     - 9,059
     - -11.6
     - 4.8
     - 15.9
     - 8.3
   * - SS, register to register
     - 17,667
     - -0.9
     - 7.4
     - 19.7
     - 0.5
   * - SS, register to output port
     - 163
     - -2.4
     - 12.0
     - 15.4
     - none within 30 ps

With the SRAM clock chains the loss on ``u_dec_out``'s write data is gone.
Its 64 pins now gain 1.1 ps on average at FF (they lost 6.6 ps in run 2), and
none loses more than 4.4 ps. The largest loss near hold fell from 14.0 ps to
10.0 ps at FF and is now on an input, ``u_ingress.in_data[6]`` (20.6 ps at
global route, +10.6 ps in the final layout). Its data runs from the input
buffer ``input159`` over ``net159``, a 111 um wire, to the hold buffer
``hold5430``. Run rc-correlation-8 finds the same net to set its lowest
slack, with the project's table putting its wire at 14.7 fF against 9.7 fF
extracted. The flow's estimate at global route was not broken down by net. At
SS the largest loss near hold is 8.3 ps, at ``u_ingress.in_last`` (22.8 ps to
14.5 ps).

By the hold rule the global route needs 18.4 ps at FF and 19.7 ps at SS
(21.9 and 23.2 ps for +3.5 ps), set by the same scan enable
(``u_sequencer.u_results.entry[1][8]``, 143.2 ps to 124.8 ps) and by
``u_chan_hi.u_macro/wd_in[118]`` (174.3 ps to 154.6 ps). Routed globally
again, every endpoint gives 11.9 ps at FF within 30 ps of hold. The
endpoints from 8 to 12 ps at global route lose at most 1.4 ps, and the
lowest final hold at FF is +10.2 ps. The loss of 10.0 ps near hold still
exceeds the flow's aim of 9 ps at global route, so the rule does not show
that aim to hold on this layout either. The setup part gives 67.4 ps at
global route, as run stage-margins-engine-rev2-4 does.

Run hold-drift-engine-rev2-4 measured the release layout of run
engine-rev2-16, whose output port buffers stand at their pins, the same way.
After global route the router added 55 hold buffers and resized or moved 6
cells, and no clock net changed.

.. list-table:: Hold loss from global route to extraction, revised engine, run hold-drift-engine-rev2-4
   :header-rows: 1

   * - corner and paths
     - endpoints
     - mean
     - 99th percentile
     - worst
     - largest loss within 30 ps of hold at global route
   * - FF, every path
     - 26,845
     - -1.7
     - 5.0
     - 22.2
     - 12.4
   * - FF, input port to register
     - 8,974
     - -3.4
     - 11.8
     - 22.2
     - 12.4
   * - FF, register to register
     - 17,708
     - -0.8
     - 3.6
     - 19.5
     - 5.2
   * - FF, register to output port
     - 163
     - -1.4
     - 4.8
     - 6.7
     - none within 30 ps
   * - SS, every path
     - 26,831
     - -2.8
     - 7.1
     - 20.6
     - 5.9
   * - SS, input port to register
     - 8,974
     - -6.6
     - 4.8
     - 20.6
     - 5.9
   * - SS, register to register
     - 17,694
     - -0.9
     - 7.4
     - 20.1
     - 0.5
   * - SS, register to output port
     - 163
     - -1.4
     - 10.5
     - 14.5
     - none within 30 ps

The largest loss near hold at FF rose from 10.0 ps to 12.4 ps and lies on an
input again, so the flow's aim of 9 ps at global route holds less than on run
14's layout, and the routed repair with its aim of 10 ps mends the rest: the
flow ends at +10.1 ps of hold at FF. The endpoint behind that loss was not
read further. By the hold rule the global route needs 22.3 ps at FF, set by
the scan enable ``u_sequencer.u_results.entry[1][8]`` (143.4 ps to
121.2 ps), and 20.6 ps at SS, set by ``u_ingress.in_data[6]``. The setup part
gives 59.0 ps at global route, as run stage-margins-engine-rev2-5 does.

Not checked: each layout of the revised engine was measured once, with one
placement seed. The SRAM paths rest on the kit's typical-only models, so
their losses are estimates, and the flow's timer was used, not the sign-off
timer. The clock slew at ``u_dec_out``'s clock pin in run 2 (238.8 ps at FF
and 248.2 ps at SS, extracted) was read in that run only, and was not held
to any limit here. Run 3 did not read the SRAM clock pins' slew.

Hold drift from global route, run hold-drift-1
----------------------------------------------

The release top as routed in ``build/cluster`` (38,144 cells, timed with the
engine's hand-off views in ``build/engine/handoff``) was measured with
``make hold-drift``, which runs ``scripts/hold_drift.py``. It reads three
databases, each timed at SS and FF with the flow's constraints and RC table:

* ``5_1_global_route.odb`` with wires estimated from its global routes, as
  the stage's own report sees it,
* ``5_2_detail_route.odb``, the routed netlist with the router's repairs,
  routed globally again and estimated the same way,
* ``6_final.odb`` with ``6_final.spef`` read for each corner.

The router's repair added 1,961 cells after global route (1,954 hold
buffers) and resized or moved 142, and 2,542 nets changed, none of them on
the clock. The same netlist is therefore compared in two ways. The global
route database is compared with the final layout only at endpoints whose
worst hold path runs through the same pins in both, with no cell on it
added, resized or moved and no net on it connected anew (17,260 of 18,015
core-clock endpoints at FF, 17,056 at SS). The routed netlist routed again
is compared at every endpoint. On the endpoints kept, the two estimates
differ by -1.8 to +7.9 ps at FF (mean -0.1 ps) and -3.5 to +9.8 ps at SS,
so routing again stands for the original global route.

The loss is the hold slack at global route minus the extracted one, and the
hold margin follows the setup rule: the smallest M for which no endpoint
with at least M of hold slack at global route loses more than M, or more
than M - 3.5 ps for release 1.1's sign-off figure of +3.5 ps at FF. Every
core-clock endpoint is counted, the scan data and scan enable pins too,
since the flow repairs their hold. Losses are in ps.

.. list-table:: Hold loss from global route to extraction, cluster top, run hold-drift-1
   :header-rows: 1

   * - corner and comparison
     - endpoints
     - mean
     - 99th percentile
     - worst
     - margin to 0
     - margin to +3.5
   * - FF, global route, path unchanged
     - 17,260
     - -7.9
     - 25.0
     - 77.0
     - 77.0
     - 80.5
   * - FF, routed again, every endpoint
     - 18,015
     - -7.6
     - 25.1
     - 77.0
     - 77.1
     - 80.6
   * - SS, global route, path unchanged
     - 17,056
     - -5.1
     - 44.6
     - 85.6
     - 85.6
     - 89.1
   * - SS, routed again, every endpoint
     - 18,015
     - -3.3
     - 57.4
     - 85.6
     - 85.6
     - 89.1

Rounded up to 5 ps, the hold margin of the top's global route is 85 ps at
FF and 90 ps at SS for the sign-off figure (80 and 90 ps for 0), against
the 5 ps that the flow repairs to there. No endpoint of the measured netlist
ends below +3.5 ps, because the router had repaired it, so the margins come
from the losses alone.

The margins are set by paths that an engine launches. The loss splits by
where a path starts and ends:

.. list-table:: Hold loss by path, global route with the path unchanged, run hold-drift-1
   :header-rows: 1

   * - paths
     - FF endpoints
     - FF mean
     - FF worst
     - SS endpoints
     - SS mean
     - SS 99th percentile
     - SS worst
   * - engine to top register
     - 34
     - 51.6
     - 77.0
     - 690
     - 39.5
     - 64.2
     - 85.6
   * - top register to engine
     - 1,655
     - -67.9
     - -13.9
     - 1,655
     - -70.3
     - -22.4
     - 4.5
   * - top register to top register
     - 9,667
     - -0.1
     - 43.1
     - 8,807
     - -0.1
     - 8.1
     - 55.3
   * - input port to top register
     - 5,689
     - -4.7
     - 29.3
     - 5,689
     - 0.2
     - 44.2
     - 47.4
   * - top register to output port
     - 183
     - 11.7
     - 27.4
     - 183
     - 6.2
     - 25.0
     - 27.7
   * - engine to engine (scan)
     - 32
     - 0.4
     - 1.2
     - 32
     - 0.5
     - 2.1
     - 2.1

The cause is the clock. The global route estimate of the H-tree's long
wires on the clock layers is slower than extraction, so the engines' clock
pins arrive 82 to 85 ps earlier in the final layout and the top's registers
only 29 to 33 ps earlier:

.. code-block:: text

   mean clock arrival (ps)   global route   extracted
   engine pins, SS                  349.9       265.2
   engine pins, FF                  288.8       206.6
   top registers, SS                572.1       539.5
   top registers, FF                355.7       326.8

   clk_root_1/Y, FF, early      60.1 ps at 27.1 fF   34.2 ps at 22.2 fF

A path that an engine launches into the top therefore loses about 50 ps of
hold, and one that the top launches into an engine gains about 70 ps. Of
the 484 endpoints whose worst SS path went through one of the router's new
hold buffers, 399 are engine-launched. They had 62.9 to 110.7 ps of hold at
global route and lose 47.9 ps on average on the netlist routed again, so
this shift is what the router padded on the result buses.
Without the engine-launched paths the rule gives 43.1 ps at FF and 55.4 ps
at SS, set by scan data pins with 230 and 403 ps of hold at global route,
and no endpoint within 30 ps of hold at global route lost more than 4.8 ps.

The setup margin of the same global route, by the stage margin rule, is
157.4 ps over all 7,196 kept endpoints, as in run stage-margins-4, and the
adopted 160 ps stands. It is set by a result slice's ``out_data[128]``,
whose path gained the router's hold buffers. On the endpoints whose paths
did not change the margin is 124.1 ps, and on the netlist routed again
125.3 ps, both set by ``u_engine7/cw_tdata[180]`` (162.2 to 38.2 ps).

Not checked: one layout and one global route seed. The routed netlist was
routed again without its detailed routes, which the global router does not
read. Paths inside the engines are not part of the figures, and the paths
to and from the SRAMs rest on the kit's typical-only SRAM models, so their
losses are estimates. The flow's timer was used, not the sign-off timer,
whose worst hold at FF is +3.5 ps against the flow's +8.6 ps.

Earlier runs
------------

Runs stage-margins-1 to -3 used the 100 ps band. Run 1 timed the 64-lane
engine of engine-signoff-1 (commit 72e90fd) with the kit's RC table, run 2
the 64-lane engine of engine-signoff-3 with the project's table and the
adopted margins in the flow, and run 3 the 32-lane engine of
engine-signoff-5. The adopted margins were 200, 190, 170, 60 and 20 ps.

.. list-table:: Band margins in ps, engine
   :header-rows: 1

   * - stage
     - stage-margins-1
     - stage-margins-2
     - stage-margins-3
   * - synthesis
     - 199.7
     - 0.0
     - 0.0
   * - floorplan
     - 187.0
     - 107.1
     - 0.0
   * - placement
     - 166.7
     - 44.4
     - 11.9
   * - clock tree
     - 56.7
     - 53.4
     - 14.9
   * - global route
     - 18.1
     - 19.8
     - 2.8

Run 1 measured the flow's repair margins of that time (10 ps at the clock
tree, 5 ps at global route) as too small, and the flow then took 60 and
20 ps. In run 2 the placement stage's 170 ps raised the placed utilization to
54.1%, out of the 53% plus or minus 1 point that the floorplan check holds,
so placement has repaired to 0 ps since.
