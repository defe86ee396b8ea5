Placement of the revised top
============================

The revised top starts from release 1.0's scan-swapped floorplan
(``2_6_scan_swap.odb``) with release 1.1's engine views. Runs rev2-place-A to
rev2-place-M changed one or two settings of ``flow/rev2/settings.tcl`` at a
time and were judged after detailed placement (``3_3_detail_place``), where
the top's repeaters and repair buffers are first all in. The cell counts
include the 3,830 tap cells. The kinds are ``flow/cluster/cell_kinds.py`` on
each ``3_3_detail_place.def``. Release 1.0's top (run cluster-signoff-13)
holds 28,894 cells at the same stage.

.. list-table::
   :header-rows: 1

   * - run
     - bands
     - bus layers
     - estimates
     - repair buffers of global placement
     - cells
     - setup WNS (ps)
   * - release
     - none
     - any
     - layer table
     - kept
     - 28,894
     - -0.0
   * - rev2-place-A
     - south, central (row-1 stage and slices), north
     - M6-M7
     - layer table
     - kept
     - 33,308
     - -103.2
   * - rev2-place-B
     - south, central, north
     - M6-M7
     - layer table
     - not kept
     - 32,963
     - -198.1
   * - rev2-place-C
     - south, central
     - M6-M7
     - layer table
     - kept
     - 30,010
     - +64.5
   * - rev2-place-D
     - none
     - M6-M7
     - layer table
     - kept
     - 28,338
     - +79.6
   * - rev2-place-M
     - none
     - M6-M7
     - extraction rules
     - kept
     - 28,293
     - +55.0
   * - rev2-place-E
     - none
     - M6-M7
     - extraction rules
     - not kept
     - 27,308
     - +70.0
   * - rev2-place-G
     - none
     - M6-M7
     - extraction rules
     - taken out and repaired again
     - 26,955
     - +56.0
   * - rev2-place-H
     - south, central
     - M6-M7
     - extraction rules
     - taken out and repaired again
     - 27,887
     - +54.8
   * - rev2-place-I
     - south, central, north
     - M6-M7
     - extraction rules
     - taken out and repaired again
     - 29,260
     - +31.5
   * - rev2-place-J
     - south, row-1 stage alone in the central channel
     - M6-M7
     - extraction rules
     - taken out and repaired again
     - 27,413
     - +31.4

Bands
-----

The bands are placement regions found from the engines' outlines: the south
band for the ingress, dispatcher, broadcast stage and row-0 stage, the central
channel for the row-1 stage and the four result slices, and the north band for
the collector. They did what the plan expects of the distribution bus and
nothing else. In rev2-place-H the row stages' repeaters fell from 2,563 to
2,366 against rev2-place-G, but the result paths rose from 1,988 to 2,930
cells and the control nets from 474 to 670 (``cell_kinds.py --paths``). The
north band spreads the collector's eight skid buffers along the whole edge, so
that its output slice gathers every bit over up to 600 um, and the worst path
of rev2-place-A ran from a grant register through 22 buffers to the output
slice (-103.2 ps). Left free, the placer puts each slice next to its engine's
result pins (172 repair buffers between them in rev2-place-G) and the
collector's skids together near the output slice. With the row-1 stage alone
in the central channel (rev2-place-J) the placer moved the slices north, and
the result paths took 513 more cells than the distribution bus saved. No band
was kept for the whole bus. Per-slice regions, one over each row-0 engine
(run rev2-place-P, with each engine's result registers on its column net),
gave 27,520 cells at placement, and the clock tree left setup at -75.8 ps and
hold at -120.9 ps, so they were not kept either. The code of the bands and the
regions was taken out of the revised top's scripts after release 1.2, and
commit 1de44c7 is the last that holds it.

Layers and estimates
--------------------

Every net at an engine's data pins, every net that a bus register drives, and
the nets along the chains of buffers and inverters that continue them, 2,587
nets in all, keep to M6 and M7. The layer range lasts only for a session, so
``flow/rev2/buses.tcl`` finds the nets again at each stage. That alone took
556 cells off (rev2-place-D). The estimates by the extraction rules (the
estimate hook in tools/) changed little at this stage (rev2-place-M), but they
move the clock tree's arrivals to within 7 ps of extraction at global route,
against 70 to 85 ps late at the engines' pins with the layer table (run
hold-drift-1).

Repair buffers of global placement
----------------------------------

Timing-driven global placement buffers and sizes while the cells are still
heaped (its log gives +26% of cell area at the first pass), and the buffers
stay. On rev2-place-D a bit of the row-1 bus still passed five repeaters to
``u_engine4/cw_tdata[100]`` with 264 ps of setup slack, and no slew over
102 ps. Taking those 6,846 buffers out after scan stitching and repairing
again from the settled placement (rev2-place-G) gave 26,955 cells, 1,338 fewer
than keeping them (rev2-place-M), with the worst setup at +56.0 ps against
the stage's 0 ps aim. Not keeping them at all (rev2-place-E) placed the cells
without timing weights and left 353 more.

Adopted: no bands, bus nets on M6 and M7, estimates by the extraction rules,
and the placement's own buffers replaced after stitching.
