Setup margin of each stage
==========================

Every stage times the engine with less than the final layout has: synthesis
and floorplan without wires and with ideal clocks, placement with estimated
wires, the clock tree with its propagated clock on estimated wires, and
global route with wires estimated from its routes. Run stage-margins-1 times
the databases of run engine-signoff-1 (build of commit 72e90fd) as each
stage's own report does, and the final layout (``6_final.odb`` with
``6_final.spef``) as the finish step does, all at SS. Endpoints are matched by
name, which survives the flow, and the loss of an endpoint is its slack at the
stage minus its final slack. The floorplan row is ``2_6_scan_swap``, the last
floorplan database, with the scan flip-flops in. ``2_1_floorplan`` times
exactly as the synthesized netlist.

Definition
----------

An endpoint meets a stage's margin M when its slack at that stage is at
least M. The margin of a stage is the smallest M for which no endpoint of
the core clock with stage slack from M to M + 100 ps loses more than M. The
band is one tenth of the clock period. Above it, losses come from slack
that later steps spend on purpose, such as hold buffers on short paths and
the tree's insertion at clock-gate enables, and every such endpoint still
ends with at least 99 ps. Endpoints that fail at the stage itself are left
out (11,157 scan enables before the ``scan_en`` tree is built). The
margins used by the flow go in ``scripts/stage_margins.txt``, and ``make
stage-margins`` fails where an endpoint meeting one of them loses more.

Results
-------

The databases were built with the kit's RC table. They are timed with it
(as built) and with the project's table, which the flow now sources (see
RC table of the engine against extraction).

.. list-table:: Loss in ps by stage, run stage-margins-1
   :header-rows: 1

   * - stage
     - endpoints matched
     - median
     - 99th percentile
     - max
     - margin, kit table
     - margin, project table
     - flow's repair margin
     - adopted
   * - synthesis
     - 12,273
     - 78.0
     - 377.4
     - 1,028.5
     - 199.7
     - 199.7
     - none
     - 200
   * - floorplan
     - 23,220
     - 41.7
     - 246.9
     - 822.2
     - 187.0
     - 187.0
     - no repair step
     - 190
   * - placement
     - 34,386
     - 30.9
     - 135.8
     - 378.1
     - 166.7
     - 153.0
     - 0
     - 170
   * - clock tree
     - 34,386
     - 1.8
     - 41.3
     - 110.6
     - 56.7
     - 38.8
     - 10
     - 60
   * - global route
     - 34,386
     - -3.2
     - 10.4
     - 73.4
     - 18.1
     - 12.6
     - 5
     - 20

Median, 99th percentile and max are with the kit's table. With the project's
table they are 22.6, 127.1 and 371.0 ps at placement, -2.7, 33.3 and 101.5 ps
at the clock tree, and -0.1, 30.3 and 85.8 ps at global route.

.. code-block:: text

   clock tree    4_1_cts             34386       0     -2.7     33.3    101.5    38.8    60.0  pass
                                   above the band: 33687 endpoints, largest loss 101.5 ps, smallest final slack 106.3 ps
   global route  5_1_global_route    34386       0     -0.1     30.3     85.8    12.6    20.0  pass
   final worst slack 33.6 ps over 34695 endpoints
   STAGE MARGINS FAIL: clock tree: 19 endpoints meeting the margin of 10.0 ps lose more, up to 38.8 ps (stage slack 106.5 ps)

The last line is the check on the flow's present margins. The adopted
margins cover both tables: ``repair_timing -setup_margin`` 170 ps after
detailed placement, 60 ps after the clock tree and 20 ps after global route.
Synthesis should close its netlist without wires with 200 ps to spare, and
the floorplan's report is read against 190 ps. The engine closed with the
flow's smaller margins (final worst slack +33.6 ps) because each later repair
took back what the stage before had lost, so the adopted margins buy
certainty, at a cost in area that was not measured.

Not checked
-----------

One build and one placement seed were measured, with the kit's table; the
margins with the project's table are timed on those databases and must be
measured again once the engine is rebuilt with it. The margins depend on
the band. With 50 ps they fall to 0 to 17 ps and with 200 ps they rise to 24
to 303 ps, because an endpoint's loss grows with the slack it has at the
stage. Synthesis was timed in the router without wires, not with the
synthesis tool's own estimate. The global route database timed on its own
gives a worst slack of 24.0 ps against the 26.5 ps that the stage printed
in the session that built it. Hold margins were not measured.

Run stage-margins-2
-------------------

The engine was rebuilt with the project's RC table and with the adopted
margins at the clock tree (60 ps) and global route (20 ps), and its clock tree
aims at a leaf slew of 40 ps (run engine-signoff-3). ``make stage-margins``
measured it again against the adopted margins, with the flow's table:

============  =========  ======  =========  ========  ========  ========
stage         matched    median  99th       max       margin    adopted
============  =========  ======  =========  ========  ========  ========
synthesis     12,273     74.5    386.3      1,012.6   0.0       200
floorplan     34,377     41.2    255.8      788.1     107.1     190
placement     34,386     24.4    127.2      279.1     44.4      170
clock tree    34,386     -4.9    43.6       120.1     53.4      60
global route  34,386     -0.9    18.6       95.8      19.8      20
============  =========  ======  =========  ========  ========  ========

Every stage passes. The placement stage's repair does not aim at its 170 ps:
with that margin the engine's placed utilization rose to 54.1%, out of the
53% plus or minus 1 point that the floorplan check holds, so placement
repairs to 0 ps and the clock tree stage, where the tree's skew is known,
repairs to its 60 ps. Global route keeps only 0.2 ps in hand.

Run stage-margins-3
-------------------

``make stage-margins`` on the 32-lane engine of engine-signoff-5, built with
the RC table of rc-correlation-3, passed every stage with the same margins:

.. code-block:: text

   stage         database          matched failing   median     99th      max  margin adopted  check
   synthesis     synth                9913       0     63.8    414.0    816.2     0.0   200.0  pass
   floorplan     2_6_scan_swap       27289    8824     36.7    230.8    729.8     0.0   190.0  pass
   placement     3_3_detail_place    27298       0     33.3    198.8    264.6    11.9   170.0  pass
   clock tree    4_1_cts             27298       0     -2.8     74.3    131.1    14.9    60.0  pass
   global route  5_1_global_route    27298       0     -1.2     12.8     85.6     2.8    20.0  pass
   final worst slack 77.0 ps over 27607 endpoints
   STAGE MARGINS PASS

The measured margins fell (placement 11.9 ps against 44.4 on the 64-lane
engine), since the final slack is larger, so the adopted table still holds
with room. The placement stage still repairs to 0 ps rather than its 170 ps,
as above.
