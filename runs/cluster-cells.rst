Cells of the cluster's top
==========================

The top synthesizes to 16,731 cells and run cluster-signoff-6 routed it at
48,954 (taps and end caps counted, fillers and decaps not). Sign-off counts
the synthesized netlist for its size check and 33,093 placed cells, without
taps, fillers and decaps. The table is ``flow/cluster/cell_kinds.py`` on
``synth/synth.v``, ``2_4_taps.def``, ``3_3_detail_place.def``,
``4_1_cts.def``, ``5_1_global_route.def``, ``5_2_detail_route.def`` and
``6_final.def`` of that layout.

==============================  =======  =======  =======  =======  =======  =======
kind                            synth    taps     placed   tree     g.route  final
==============================  =======  =======  =======  =======  =======  =======
taps                            0        2,595    2,595    2,595    2,595    2,595
end caps (tap cells)            0        13,266   13,266   13,266   13,266   13,266
fillers                         0        0        0        0        0        22,609
decaps                          0        0        0        0        0        155,436
repeaters, distribution bus     0        0        3,152    3,687    3,952    3,963
repeaters, result buses         0        0        2,341    2,350    2,960    2,960
other repair buffers            0        0        3,443    3,446    3,643    3,643
port buffers                    0        0        375      375      326      326
hold buffers                    0        0        0        3,104    4,763    4,788
clock tree                      0        0        0        570      570      570
scan flip-flops                 0        0        5,428    5,428    5,428    5,428
lockup latches, scan-out bufs   0        0        34       34       34       34
tie cells                       34       34       3        3        3        3
other flip-flops                5,436    5,436    8        8        8        8
logic rebuilt by repair         0        0        45       45       212      212
logic                           11,261   11,261   11,225   11,225   11,158   11,158
==============================  =======  =======  =======  =======  =======  =======

Taps and end caps come from ``tapcell`` in the shared tap step, repair
buffers from the timing-driven global placement (8,268 kept) and
``repair_design`` after placement and global route, hold buffers from
``repair_timing -hold`` with margins of 10 ps at the clock tree and 5 ps at
global and detailed route, clock cells from ``flow/cluster/cts.tcl``, port
buffers from ``buffer_ports``.

Taps
----

Rows cut around the engines left 6,633 pieces, and the stock inserter put a
tap cell at both ends of each, 13,266 cells in pieces 1.5 to 19 um long. The
cluster now has a tap step of its own: pieces under 4 um (the strip east of
the last column) are dropped, each piece gets taps at equal steps within
25 um of every site, and since rows share their wells in pairs only every
other row and the ends of each stack are tapped. The early check passed it
(``tapped_rows: 0 %``). Taps fall from 15,861 to 3,919.

Runs
----

===========  =====================================  ========  ===========  ============  =====
run          change                                 cells     flow setup   flow hold FF  DRC
===========  =====================================  ========  ===========  ============  =====
signoff-6    none                                   48,954    +26.9 ps     +5.1 ps       0
cells-A      taps                                   37,310    +1.4 ps      +1.4 ps       0
cells-B      taps, port delays cleared at the tree  38,201    +4.2 ps      +1.1 ps       0
cells-C      B, no crosstalk cures                  39,618    +26.9 ps     +9.6 ps       0
===========  =====================================  ========  ===========  ============  =====

``signoff run --only slack`` on cells-B failed setup at SS:

.. code-block:: text

   fail setup/func/SS: -0.006801 ns (at least 0), cw_tdata[97] to u_ingress.out_data[97]$_DFFE_PP_/D; 63 of 7142 endpoints miss
   figures: setup_slack_ns=-0.006801 hold_slack_ns=0.011723

What was found and not yet closed
---------------------------------

The clock tree stage reads the constraints twice. The first read, before the
tree, gives the port delays the ideal clock, and the second adds the hold
delays from the reference register with ``-add_delay``, so the old ones stay.
The hold repair at the tree then saw misses of up to 600 ps at every input
port (``cw_tid[3]``, ``ring_in[3]``) and added 3,204 hold buffers until the
ports' setup slack was spent. Clearing the port delays before the second read
(run cells-B) removes the phantom misses, but the later stages add the hold
buffers that the real skew needs and the total did not fall.

The row stages and result slices are not held to their bands: the row 1
stage lay between y 16 and 195 um in the west channel and the collector over
the vertical channels, so the bus registers do not cut the buses into short
pieces. Placement regions for them were not tried. Turning off the router's
crosstalk cures (run cells-C) added repair buffers instead of removing them.
Neither the hold margins nor the layer assignment of the buses was tried, and
only cells-B had the sign-off slack check, which it failed.

The tap rule on the 32-lane cluster
-----------------------------------

The tap rule went into the 32-lane cluster unchanged. The trial layout
cluster-place-6 passed the sign-off slack check (setup +4.5 ps at SS, hold
+11.0 ps at FF) and its clock check, and the top of the frozen design
(cluster-signoff-9's layout, read by ``flow/cluster/cell_kinds.py`` from
``5_2_detail_route.def``) holds 38,966 cells against 48,954 in
cluster-signoff-6:

.. list-table::
   :header-rows: 1

   * - kind
     - cluster-signoff-6 (64 lanes)
     - cluster-signoff-9 (32 lanes)
   * - taps and end caps
     - 15,861
     - 3,830
   * - repeaters, distribution bus
     - 3,963
     - 4,158
   * - repeaters, result buses
     - 2,960
     - 2,697
   * - other repair buffers
     - 3,643
     - 3,478
   * - port buffers
     - 326
     - 376
   * - hold buffers
     - 4,788
     - 7,094
   * - clock tree
     - 570
     - 489
   * - scan flip-flops, lockup latches and scan-out buffers
     - 5,462
     - 5,462
   * - logic, with cells rebuilt by repair
     - 11,370
     - 11,371
   * - all but fill
     - 48,954
     - 38,966

The hold buffers rose by 2,306, and the phantom hold misses at the tree stage
described above were the likely cause.

Port delays cleared before every second read
--------------------------------------------

The global-route stage reads the constraints a second time too, after the
wires are estimated from the routing, and the port references move with that
estimate. Both stages, and the stage-margin script, now clear the input and
output delays of both clocks before the second read (run cells-D, commit
bc2d7ca). At the tree stage the hold repair then starts from 603 endpoints at
-48.7 ps worst, against 1,767 at -577.0 ps, the latter all on the ideal
clock's port delays (the worst at ``u_ingress.skid_data[96]``, the total
negative hold slack -509,296 ps before and -12,466 ps after).

The engine's constraints set each port delay without ``-add_delay``, so a
second read replaced them, and its layout came out identical (47,966 cells,
the same slacks).

.. list-table::
   :header-rows: 1

   * - kind (``5_2_detail_route.def``)
     - cluster-signoff-9
     - cells-D
   * - repeaters, distribution bus
     - 4,158
     - 4,473
   * - repeaters, result buses
     - 2,697
     - 2,732
   * - other repair buffers
     - 3,478
     - 3,518
   * - hold buffers
     - 7,094
     - 5,983
   * - all but fill
     - 38,966
     - 38,144
   * - sign-off setup at SS, hold at FF (``--only timing,clocks``)
     - +16.4 ps, +2.1 ps
     - +9.4 ps, +3.5 ps

Taps, clock cells, flip-flops and logic are unchanged. About 2,000 of the
hold buffers sit on the result buses between the engines' ``res_tdata`` pins
and the result slices. These paths bind at the slow corner, not the fast one:
at the tree stage, ``g_result[2]``'s ``skid_data[30]`` kept 12.3 ps of hold
slack at SS with its hold buffer removed, 38.4 ps at FF, and after routing it
holds 110 ps at FF behind six buffers. The later rounds of hold repair at
global route add buffers to endpoints that meet hold by a few picoseconds
(1,083 buffers for 82 endpoints at -0.05 ps in the last round, with a 5 ps
margin), and none of them are taken out once later steps give the path more
slack.

A pass at global route that took out, one from each chain at a time, the hold
buffers with over 30 ps of hold slack at their output (run cells-E, not
committed) removed 784 of them in two rounds, but the setup slack before
repair fell from -5.5 to -24.8 ps, and the repairs after it added more than
were taken out: 40,418 top cells and 7,614 hold buffers, against 38,144 and
5,983 in cells-D, with the flow's setup at +28.6 ps. It was dropped. The
router's repair after detailed routing also pads 847 endpoints that meet hold
narrowly (1,954 buffers in cells-D), which a hold margin just under 0 would
leave out at the cost of the sign-off's hold margin (+3.5 ps). The bands for
the bus registers were not tried, so the top stays at 2.5 times the estimate
of 15,000 cells.

Causes by path group
--------------------

The release top (cluster-signoff-13's layout in ``build/cluster``, which
release 1.1 hosts unchanged) was read for the causes of its added cells. The
second breakdown of ``flow/cluster/cell_kinds.py`` traces every repair, hold
and port buffer back through logic to the registers, ports and engine pins
that launch into it and forward to those that capture from it, and names the
path group from both ends:

.. code-block:: text

   flow/cluster/cell_kinds.py --paths build/cluster/3_3_detail_place.def build/cluster/4_1_cts.def \
       build/cluster/5_1_global_route.def build/cluster/5_2_detail_route.def

Timing was read with the router's timer on ``6_final.odb`` with
``6_final.spef`` at SS and FF under the flow's constraints, on ``4_1_cts`` and
``5_1_global_route`` with their own wire estimates, and on the engine's
``6_final`` with its parasitics and no driver on its clock port, as its
hand-off views are made. Hold slack "bare" below is an endpoint's worst hold
slack with the delay of the hold buffers on that path taken out, 8 ps
uncertainty included.

=================================  ======  =====  ====  ======================  ==================================================
path group                         repair  hold   port  added at                cause
=================================  ======  =====  ====  ======================  ==================================================
row-0 stage to engines 0-3         1,918   932    0     place 1,158, tree 66,   One stage in the south band (x 182 to 462 um)
                                                        g.route 1,624           drives the pins of all four engines (x 39 to
                                                                                566 um). Hold: the global route estimate puts
                                                                                the engine pins 65 to 78 ps late, and all 441
                                                                                endpoints meet hold bare (FF +17.2 ps worst).
row-1 stage to engines 4-7         2,477   73     0     place 1,474, tree 683,  The row-1 stage stands in the south band (mean y
                                                        g.route 391             32 um), not in the central channel, so the
                                                                                190 um climb is on the engines' side.
engines 0-3 to result slices       481     2,145  0     place 395, tree 305,    Hold: slices 1 and 2 stand over their
                                                        g.route 86,             engines' ``res_*`` pins, and the slices' clock
                                                        route 1,840             is late against the engines' output registers
                                                                                (table below). 466 of 481 endpoints meet hold
                                                                                bare at both corners.
engines 4-7 to collector skids     1,142   39     0     place 700, g.route 457  The skids stand in the north band near x 290
                                                                                to 370 um, up to 240 um from the engine pins.
result slices to collector skids   1,032   68     0     place 834, g.route 263  Skids 0 to 3 spread over the middle vertical
                                                                                channel (y 196 to 382 um) and slice 0 stands in
                                                                                the west channel.
collector skids to output slice    1,716   106    0     place 1,364,            Eight 153-bit streams from skids as far as
                                                        g.route 449             190 um away meet at the output slice.
ingress ports to u_ingress         0       1,811  201   place 201, tree 1,471,  Needed: the minimum input delay of 0 ps counts
                                                        g.route 334             from a register on the centre hub (502 ps early
                                                                                at SS), the ingress registers capture at 591 ps
                                                                                late, and no common path is credited. Bare
                                                                                -73.4 ps at SS, -46.0 ps at FF.
output slice to ``res_*`` ports    1       209    153   place 153, tree 210     Minimum output delay of 0 ps. All 140 endpoints
                                                                                meet hold bare (FF +14.5 ps worst).
ready, valid and grant             602     106    4     place 546, g.route 110  Select and enable fan-out of ``skid_valid``,
                                                                                ``in_ready`` and ``grant`` to 153-bit muxes.
scan chains                        590     285    0     place 464, g.route 321  ``scan_in`` ports on the west edge to the
                                                                                engines' chains, up to 500 um.
scan_en tree                       300     9      1     place 282               Fan-out to 5,428 flip-flops and 8 engines.
ring                               335     29     15    place 303               The link from ``u_engine3`` to ``u_engine4``
                                                                                crosses the die (109) and ``u_engine7`` returns
                                                                                to ``ring_out`` on the west edge (102).
resets                             93      60     2     place 80, g.route 69    Reset copies to the engines' pins.
other                              36      111    0                             Stage-internal hold and short feeds.
all                                10,723  5,983  376
=================================  ======  =====  ====  ======================  ==================================================

The bus nets keep much of their wire on the thin layers. Of the distribution
nets' wire 38% (row 0) and 39% (row 1) lies on M6 and M7, of the result nets'
42% (engines 4 to 7), 46% (engines 0 to 3), 55% (slices to skids) and 57%
(skids to output). M6 has half the resistance of M4 and a third of M2's
(``flow/layer_rc.tcl``).

Clock arrivals
--------------

Inside the engine, relative to its clock pin, the registers that drive
``res_*`` see the clock at 242.1 ps at SS (239.8 to 243.9) and 152.5 ps at FF
(149.1 to 154.4), and those that capture ``cw_*`` at 249.7 ps (241.9 to 255.5)
and 155.7 ps (150.9 to 160.3), each the mean of early and late. These agree
with the hand-off summary (all registers 246.8 ps at SS, 149.4 ps at FF). At
the top (means of early and late, ps):

=========  =======  =======  ========================  ========  ========  =========  =========
engine     pin SS   pin FF   result registers          skew SS   skew FF   cw skew    cw skew
                                                                           SS         FF
=========  =======  =======  ========================  ========  ========  =========  =========
u_engine0  258.0    200.9    g_result[0] 530.2, 320.7  +30.1     -32.6     -41.6      +26.7
u_engine1  258.0    200.7    g_result[1] 530.2, 322.5  +30.1     -30.6     -41.6      +26.5
u_engine2  270.5    210.7    g_result[2] 551.4, 330.3  +38.8     -32.9     -29.1      +36.5
u_engine3  270.6    210.6    g_result[3] 548.3, 332.1  +35.6     -31.0     -29.0      +36.4
u_engine4  257.5    200.5    g_stream[4] 528.7, 325.3  +29.2     -27.6     -41.1      +26.9
u_engine5  258.9    201.3    g_stream[5] 528.5, 323.4  +27.6     -30.4     -39.7      +27.7
u_engine6  277.8    217.4    g_stream[6] 528.5, 323.4  +8.6      -46.5     -20.8      +43.8
u_engine7  270.7    210.7    g_stream[7] 528.5, 323.3  +15.7     -39.8     -27.9      +37.0
=========  =======  =======  ========================  ========  ========  =========  =========

The skew is the top's result registers (``g_stream`` stands for
``u_collector.g_stream[*].u_skid``) less the engine's output registers (pin
plus 242.1 or 152.5 ps), and for ``cw_*`` the engine's capturing
registers less the row stage (549.3 and 548.2 ps at SS, 329.9 and 329.3 ps at
FF). The top's registers come 9 to 39 ps late at SS and 28 to 47 ps early at
FF, because their way from the trunk is cells (hub, delay lines, feed, tap and
tree, 18 cells to ``g_result[2]``) while the engines' is mostly wire (five
inverters over about 425 um of H-tree). A buffer takes 1.7 times its FF delay
at SS, the H-tree 1.3 times.

The engine pins and the centre hub's groups (slices, skids, collector) part at
``clk_trunk_centre``, which gives 22.5 ps of common-path credit at SS and
15.5 ps at FF. The south hub's groups (row stages, ``u_broadcast``,
``u_dispatch``, ``u_ingress``) part from the engine pins at
``clk_trunk_channel`` (15.5 and 10.0 ps). Beyond the common point, at SS, the
way to ``u_engine2/clk`` takes 159 ps early and 205 ps late, and the engine's
arc from its pin to ``res_tdata`` (360 ps, of which about 242 ps is its own
clock) is derated as one cell. The way to ``g_result[2]`` takes 429 ps early
and 496 ps late. The hold path from ``u_engine2`` to its slice at SS, with its
six hold buffers:

.. code-block:: text

     236.36 ^ u_engine2/clk (ldpc_engine)
     578.81 v u_engine2/res_tdata[30] (ldpc_engine)
     603.78 v hold14632/A (BUFx4_ASAP7_75t_L)
     741.59 v g_result[2].g_channel.u_slice.skid_data[30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     596.41 ^ g_result[2].g_channel.u_slice.skid_data[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     -22.45   clock reconvergence pessimism
     151.30   slack (MET)

Without the buffers it holds +13.5 ps at SS and +39.8 ps at FF, so these paths
bind at SS. Early and late take 75 ps from the check beyond the common point:
23 ps on the engine's H-tree branch, 18 ps on its derated arc, 1 ps on the
top's logic and 33 ps on the slice's branch. The 39 ps by which the slice's
clock follows the engine's output registers comes on top.

The global route estimate moves the engine pins more than the top's
registers. Early at SS, ``u_engine2/clk`` comes at 314 ps with the estimate
and 236 ps with extraction, the row stages at 530 and 508 ps. So the global
route pads the paths into the engines (by up to 62 ps at FF) and leaves those
out of them, which extraction then finds narrow.

Hold buffers by stage
---------------------

Each stage's hold repair pads endpoints to its own margin, and none takes
buffers out. On the extracted layout, the slack of each padded endpoint's
worst path before that stage's buffers (that is, with that stage's and the
later stages' hold buffers taken out, worse of SS and FF):

==========================  ========  =========  =====  ======  =======  ========  =======
stage (margin)              buffers   endpoints  < 0    0 to 5  5 to 10  10 to 20  >= 20
==========================  ========  =========  =====  ======  =======  ========  =======
tree (10 ps)                2,086     907        459    39      49       151       209
global route (5 ps)         1,943     1,164      33     158     136      168       669
routed repair (5 ps)        1,954     442        0      1       4        30        407
==========================  ========  =========  =====  ======  =======  ========  =======

Endpoints are counted where a stage's buffers lie on the worst hold path, so
the routed repair's own count (847 endpoints) is larger. The routed repair
found no endpoint under its 5 ps margin (worst +8.4 ps) and padded 847
endpoints that it took to meet hold too narrowly, 404 of the 442 traced here
on the result slices. 407 of them hold 20 ps or more on the extracted wires
without these buffers. At the tree, 405 of the 459 that need their buffers are
the ingress endpoints. The stage reports agree: the narrowest endpoint after
each repair sits at or just above its margin (``4_1_cts_endpoints_hold.rpt``
``g_result[2].g_channel.u_slice.skid_data[149]/SI`` +10.3 ps,
``5_1_global_route_endpoints_hold.rpt`` ``u_ingress.out_data[176]/D``
+5.1 ps, ``5_2_detail_route_endpoints_hold.rpt``
``u_ingress.out_data[42]/D`` +8.6 ps).

Scan lockup latch
-----------------

The worst flat setup path runs from ``u_collector.u_output.out_data[70]``
(345.5, 393.4 um, north band) to ``scan_lockup_ring`` (18.7, 114.5 um), 606 um
apart, since the scan stitch places the latch at the first ring flip-flop
``u_ring.u_crossing.ring_status[3]`` (18.4, 97.2 um) on the west edge. The path
takes 328 ps through thirteen repair buffers and reaches the latch 21.35 ps
after it opens at the falling edge:

.. code-block:: text

     658.05 v u_collector.u_output.out_data[70]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     986.12 v scan_lockup_ring/D (DLLx1_ASAP7_75t_R)
      21.35   time borrowed from endpoint

With the latch beside the launching flip-flop the path is its clock-to-output
and a short wire, about 100 ps, and reaches the latch near 680 ps against the
open edge at 965 ps. The long wire then lies between the latch and the ring
flip-flop's scan input, a path into the ring clock that is bounded by the
clock crossing's 1 ns or by the shift period.

Not read
--------

The causes of the repair buffers are read from where the registers stand and
the repair step that named each buffer (timing repair or slew, load and
length). No layout was run here, and none of the fixes was tried. The timing
figures come from sessions on the routed databases that are not part of the
flow.
