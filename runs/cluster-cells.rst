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
