Second layout revision of the engine
=====================================

Release 1.3 places and routes the engine again from release 1.1's synthesized
sources (``build/eco1/engine/synth/synth.v``) inside release 1.0's floorplan,
with the flow in ``flow/engine_rev2`` and its results in ``build/engine_rev2``
(``make engine-rev2-route engine-rev2-handoff``). Each run below went through
every stage, about a minute each on 8 threads, and was judged on the cell
record by kind (``flow/engine/cell_kinds.py``) and the flow's own timing of
the routed engine. The figures are the flow's, at SS for setup and FF for
hold, unless a run names the sign-off.

Causes
------

The release engine's cell record (the run record "Cells of the engine") gave
four groups of added cells. They were read before any run:

- Scan paths (2,172 hold buffers). Neighbours in a chain were stitched by
  location before the tree, and their clocks differed by up to 32 ps.
- SRAM inputs (1,113). The SRAMs' views ask for 50 ps of hold at every
  input. Each SRAM's clock buffer hung on the tree one level above the leaves,
  which clocked it 20 to 40 ps after the mean register arrival at SS (281 to
  301 ps against 260.4 ps in release 1.1's layout).
- ``cw_*`` pins (532). The budget times hold from 0 ps at the mean register
  arrival. The ingress registers lie 1 to 11 ps after the mean at FF on the
  extracted release layout, but 34 ps after it in the clock-tree stage's
  estimate, where the release repaired hold with a 10 ps margin.
- Setup repair buffers (2,795 at detailed placement). The global placement's
  timing repair buffered the shifters' wide buses while the cells were still
  heaped, and the detailed placement kept those buffers.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - setup (ps)
     - hold (ps)
     - hold buffers
   * - engine-rev2-1
     - release flow on release 1.1's sources, chains stitched again in the
       tree's order, no hold repair at the tree
     - 42,693
     - +74.8
     - +9.1
     - 1,777 (scan chains 29)
   * - engine-rev2-2
     - SRAM clocks from the tree net nearest each SRAM's aim, placement's
       early buffers replaced, estimates by the extraction rules, hold
       repaired at global route (5 ps) and on the extracted route (5 ps) at
       missing ends only
     - 41,051
     - +50.7
     - +5.1
     - 710
   * - engine-rev2-3
     - hold repair keeps 85 ps of setup, setup repaired to 90 and 85 ps at
       global route and on the extracted route; one SRAM's clock taken from
       ``ring_clk``'s tree by the net search, which now walks ``clk``'s tree
       only
     - 40,892
     - +98.8
     - +5.2
     - 568
   * - engine-rev2-4
     - chain heads at release 1.1's arrival, BUFx4 ahead of the tree's root
     - 40,783
     - +95.0
     - +5.1
     - not read
   * - engine-rev2-5
     - root buffer none, BUFx2, BUFx4 and BUFx6f, from run 4's placement
     - see below
     - +113.6 to +87.8
     - +5.0 to +5.3
     - not read
   * - engine-rev2-6
     - BUFx6f at the root, hold margins 9 and 8 ps, density 0.62, 0.56 and
       0.54
     - 40,855, 41,086 and 41,140
     - +91.9, +90.6 and +112.5
     - +8.1
     - 698 at 0.62
   * - engine-rev2-signoff-1
     - sign-off of run 6 at 0.62
     - 40,855
     - +91.2
     - +5.7
     - 698
   * - cluster-rev3-slack-1
     - release 1.2's top with run 6's views, slack check of the sign-off
     - top unchanged
     - +8.7
     - -9.3
     - not read
   * - engine-rev2-7
     - each engine input held to release 1.1's hold requirement plus the
       top's spare over 11.5 ps, guard 10 ps, routed hold margin 10 ps
     - 40,919
     - +90.9
     - +10.2
     - 766
   * - engine-rev2-signoff-2
     - sign-off of run 7
     - 40,919
     - +89.1
     - +8.9
     - 766
   * - engine-rev2-8
     - SRAM offsets -50 ps for the three earliest, an SRAM clocked ahead of
       its aim counted double
     - 40,891
     - +91.6
     - +10.1
     - not read
   * - engine-rev2-9
     - SRAM clock buffers beside their net's driver; then a buffer ahead of
       the ingress registers' clock pins; then two root buffers
     - 41,353 to 41,853
     - +55.8 to +93.7
     - +8.9 to +10.1
     - not read
   * - engine-rev2-10
     - one round of SRAM correction; hosting guards of 7 and 5 ps; offsets
       -50 and -40 ps
     - 41,290 to 41,475
     - +83.7 to +97.2
     - +9.5 to +10.2
     - not read
   * - engine-rev2-11
     - up to three rounds of SRAM correction, keeping the nearest, offsets
       -30 to -5 ps, tolerance 8 ps, hosting guard 5 ps
     - 41,210
     - +91.3
     - +10.1
     - 967
   * - cluster-rev3-slack-2
     - release 1.2's top with run 11's views, slack check of the sign-off
     - top unchanged
     - +8.7
     - +6.5
     - not read
   * - engine-rev2-13
     - each SRAM on a chain of buffers 50 um apart from beside its net's
       driver to beside the macro, hosting guard 5 ps
     - 40,774
     - +94.4
     - +10.2
     - not read
   * - cluster-rev3-slack-3
     - release 1.2's top with run 13's views, slack check of the sign-off
     - top unchanged
     - +8.7
     - +6.3
     - not read
   * - engine-rev2-14
     - hosting guard 8 ps
     - 40,796
     - +90.7
     - +10.1
     - 452
   * - cluster-rev3-slack-4
     - release 1.2's top with run 14's views, slack check of the sign-off
     - top unchanged
     - +8.7
     - +6.5
     - not read
   * - cluster-rev3-signoff-1
     - release 1.2's top with run 14's views, the release run's sign-off
     - top unchanged
     - +8.7
     - +6.5
     - not read
   * - engine-rev2-15
     - every output's port buffer put at its pin after global placement
     - 41,042
     - +91.0
     - +9.3
     - 548
   * - engine-rev2-16
     - every output's port buffer put at its pin after the tree, before
       global route
     - 40,773
     - +97.4
     - +10.1
     - 427
   * - cluster-rev3-slack-5
     - release 1.2's top with run 16's views, electrical and slack checks of
       the sign-off
     - top unchanged
     - +8.7
     - +6.5
     - not read
   * - engine-rev2-slack-1
     - run 16, electrical, slack and clocks checks of the sign-off
     - 40,773
     - +98.2
     - +8.9
     - not read

Run 1 took the scan paths from 2,172 hold buffers to 29: of 8,785 neighbour
pairs, 8,371 now share a leaf net. Without hold repair at the tree the engine
kept +9.1 ps of hold after the route, with a 5 ps margin at global route.

Run 2 moved every SRAM clock earlier and repaired hold only where the
estimates lie close to extraction. Hold buffers fell to 710, but the repair
at global route put a BUFx2 on the enable net from ``res_tready`` (fanout
134), on the egress's worst setup path, and took 35 ps from it:

.. code-block:: text

   res_tready (in)                              854.7
   input203/Y (BUFx3_ASAP7_75t_SL)       16.3   871.0
   _42139_/Y (OR2x6_ASAP7_75t_SL)        19.2   890.2
   hold5589/Y (BUFx2_ASAP7_75t_R)        59.3   949.5
   load_slew3041/Y (BUFx6f_ASAP7_75t_SL) 41.5   991.0
   ...
   u_egress.skid_valid$_SDFFE_PP0P_/D          1124.4   slack 50.7

Release 1.1's sign-off has a hold buffer on the same net (its worst path,
+83.5 ps). Run 3 gave the hold repair a setup margin of 85 ps, and the buffer
went elsewhere.

Runs 4 and 5 matched the engine's port registers to release 1.1's. The
revised tree reaches the registers about 10 ps earlier at SS, so a buffer
ahead of its root brings them back. Means of the registers' arrival against
release 1.1's 260.4 ps at SS and 156.0 ps at FF, and the spread of the
per-port difference:

.. list-table::
   :header-rows: 1

   * - root buffer
     - mean SS (ps)
     - mean FF (ps)
     - per port SS (ps)
     - per port FF (ps)
   * - none
     - 250.2
     - 150.3
     - -19.6 to -1.0
     - -9.2 to +7.7
   * - BUFx2
     - 265.9
     - 159.4
     - -5.0 to +12.3
     - -0.7 to +16.8
   * - BUFx4
     - 269.4
     - 162.2
     - -2.6 to +18.7
     - +1.2 to +18.4
   * - BUFx6f
     - 261.6
     - 157.4
     - -10.7 to +10.0
     - -3.9 to +13.2

The BUFx6f brings the means within 1.6 ps at both corners. The per-port
differences keep a spread of about 20 ps at SS, since the ingress registers
are placed anew, and each port group's mean stays within 10 ps (the own check
of the port registers).

Run 6 tried spread placements. At 0.56 and 0.54 the flow ended with 231 and
285 more cells than at 0.62, and the port registers moved by up to 27.7 ps
and 17.8 ps from release 1.1's at SS, so the density stays at 0.62. Its
sign-off (engine-rev2-signoff-1) passed every check with 40,855 placed cells,
+91.2 ps of setup and +5.7 ps of hold.

Release 1.2's top did not host that engine. The slack check of
``signoff/cluster_rev3.toml`` (cluster-rev3-slack-1) found 10 endpoints short
of hold at FF, all into ``cw_tdata`` pins, worst -9.3 ps at
``g_row[0].u_stage.out_data[22]`` to ``u_engine2/cw_tdata[22]``. The engine
views' hold requirement at that pin rose from 118.5 ps to 137.5 ps: release
1.1's ingress held more delay than the engine's own budget asks for, and the
top had been closed against it. Over all cw_tdata pins the requirement rose
by 10.7 ps on average and by up to 29.6 ps.

Run 7 therefore holds each engine input to release 1.1's view. The flow times
release 1.2's routed top with release 1.1's views under the revised top's
flow constraints (``flow/engine_rev2/top_hold.tcl``) and takes each input's
least hold slack over the eight engines. An input may then need no more hold
than in release 1.1's view plus that slack's excess over 11.5 ps (release
1.2's +6.5 ps at sign-off and the 2.6 ps by which the flow read the tightest
pin above it, rounded up to 5 ps), and gets the minimum input delay at global
route that makes the repair keep it there, less a guard of 10 ps by which the
routed views first came out above the aim. 77 inputs are held so. By the
largest entries of the views' hold tables, every input keeps its 11.5 ps
but ``scan_in[4]`` (8.7 ps by that arithmetic), whose head register the
tree's order chose anew. Its sign-off (engine-rev2-signoff-2) passed with
40,919 placed cells, +89.1 ps of setup and +8.9 ps of hold.

The own checks of release 1.3's cluster then read the flat clock skew at
144.6 ps at SS against 100 ps, from ``u_engine4/u_dec_out.u_macro/clk`` at
400.6 ps to a collector register at 545.2 ps, and the design review found the
same (finding G1). The SRAMs at -60 ps, with ``u_dec_out`` 96 ps early, lay
far outside the registers' span, which the cluster's skew bounds.

Run 8 raised the three earliest offsets to -50 ps. ``u_dec_out`` then hung on
a lower trunk net, and the ingress registers, whose half of the tree no
longer carried its wire, moved 20.1 ps earlier than release 1.1's at SS:

.. code-block:: text

   group      1.1 mean  rev mean   moved
   cw_tdata      263.6     243.5   -20.1
   scan_out      257.4     240.8   -16.6
   PORT ARRIVALS FAIL: cw_tdata moved by -20.1 ps, scan_out moved by -16.6 ps

The SRAMs' clock wires, 85 to 144 um each, had hung on the trunk and slowed
whole branches. Run 9 put each SRAM's buffer beside the driver of its net, so
that the trunk carries only the buffer's input. The registers then came out
10 to 24 ps before release 1.1's at SS, all groups alike but the ingress,
which was 12 ps earlier still. A buffer ahead of the ingress registers' clock
pins made them 33 ps late, and was dropped; a second BUFx6f at the root
brought every group within 8.4 ps at SS and 4.6 ps at FF. The SRAMs then
missed their aims by up to 45 ps (``u_edge0_lo`` 63 ps after the mean), and
the flat skew read 121.8 ps.

Run 10 measured each SRAM's clock after its buffer was placed and moved it
once to the net that its miss predicts; one such move put ``u_chan_lo``
19 ps before its aim, and the flat skew read 105.2 ps. A hosting guard of
5 ps in place of 10 ps gave the ingress's setup 97.2 ps against 83.7 ps,
with every input still over 11.5 ps by the table arithmetic.

Run 11 corrects up to three rounds and keeps each SRAM on the net that came
nearest, and the offsets lie inside the window that the cluster's skew
leaves (specification, section SRAM clocks). The SRAMs arrive 42.1 ps before
to 2.8 ps after the mean register arrival at SS, the flat skew is 97.4 ps at
SS and 74.8 ps at FF, every port group lies within 8 ps of release 1.1's, and
release 1.2's top keeps +8.7 ps of setup and +6.5 ps of hold in the sign-off's
slack check (cluster-rev3-slack-2).

Its SRAM clocks, though, reached the macros through one buffer beside the
tree net's driver and a wire of up to 144 um, which left 248 ps of slew at
``u_dec_out``'s clock pin at SS and 123 to 185 ps at four others, against the
sign-off's 60 ps for clock pins and the SRAM views' 227 ps. Run 13 hangs each
SRAM on a chain: a buffer beside the driver, repeaters at most 50 um apart and
a buffer beside the macro, three or four in all. The clock pins' slew fell to
25 to 30 ps, the SRAMs arrive 43.0 ps before to 0.0 ps after the mean, and the
SRAM inputs need 5 hold buffers, since the sharp edges shortened their hold
needs. The sign-off's slack check then read +6.3 ps of hold at FF into
``u_engine2/cw_tdata[60]`` (cluster-rev3-slack-3), under release 1.2's
+6.5 ps. Run 14 raises the hosting guard from 5 to 8 ps, and the check reads
+8.7 ps and +6.5 ps again, on the top's own path (cluster-rev3-slack-4). The
flat skew is 94.4 ps at SS and 74.0 ps at FF, and every port group lies within
7 ps of release 1.1's. This was the engine of the release 1.3 candidate.

The release run at commit 9c4b909 (cluster-rev3-signoff-1) failed the
sign-off's electrical check of the top on slew: five pins at SS and two at
TT, all on the nets of the engines' ``cw_tready``, worst the top's buffer
``load_slew12673/A`` at 368.8 ps and ``u_engine3/cw_tready`` at 362.9 ps
against 320 ps. The top's net there carries 25.4 fF of wire and a BUFx3
input, and the engine's view gave the pin 21.4 fF of its own, against 8.5 fF
in release 1.1's view: the global placement had pulled ``cw_tready``'s port
buffer (``output215``, a BUFx3 in LVT) 120 um from its pin towards the NOR
gate that drives it, so the engine's share of the wire lay behind the
buffer. Release 1.1's buffer stood 66 um from the pin, in SLVT. Giving the
four worst outputs release 1.1's threshold voltage left 343.8 ps at SS on a
trial (commit 0c48b55), so the cause is the wire and not the cell.

Run 15 puts every output's port buffer at its pin after global placement,
before the detailed placement's repairs, which then drive the wire that leads
to it. The top's slew at ``u_engine3/cw_tready`` fell to 180.4 ps at SS, read
with the sign-off's parasitics of the top and run 15's views, and the worst
pin of the top became its own ``_27892_/A2`` at 318.1 ps, as in release 1.2
(319.1 ps). The change reached the tree, though: the port registers' means
moved by up to 12.8 ps against release 1.1's (``res_tid``, also ``cw_tid``,
``res_tuser``, ``scan_in`` and ``cw_tlast`` over 10 ps), and 19 engine inputs
ended under the hosting aim. Run 16 therefore moves the buffers once the
tree is built, ahead of global route, and legalizes them there. The clock
tree database is the same as run 14's, byte for byte, every port group lies
within 8 ps of release 1.1's, and the hosting check keeps its three misses
(``scan_in[2]`` at 6.28 ps). The 171 output buffers stand at most 2.3 um from
their pins, the outputs' pin capacitance in the views is at most 0.33 fF
(21.4 fF before), and ``cw_tready`` leaves through an INVx1 and a BUFx2 in
SLVT beside its pin. The sign-off's electrical check of the top passes, its
worst slew ``_27892_/A2`` at 318.1 ps at SS, ``u_engine3/cw_tready`` at
154.4 ps, and its slack check keeps +8.7 ps of setup and +6.5 ps of hold
(cluster-rev3-slack-5). The engine's own electrical, slack and clocks
checks of the sign-off pass with +98.2 ps of setup at SS and +8.9 ps of hold
at FF (engine-rev2-slack-1). The flat skew is 93.1 ps at SS and 73.4 ps at
FF. The project's utilization check (``scripts/engine_utilization.tcl`` on
``build/engine_rev2/3_3_detail_place.odb``) reads 53.6% after placement.
This is the engine of release 1.3.

``make hosting-rev3`` times release 1.2's top with the revised views under
the revised top's flow constraints (design review G3). On run 11's layout 15
engine inputs ended under min(11.5 ps, their release 1.1 slack), the worst
``scan_in[2]`` at 4.59 ps against 17.82 ps, since the hosting rule reads each
view's largest table entry; on run 14's, 3 inputs do, ``scan_in[2]`` at
5.40 ps, ``scan_in[4]`` at 7.47 ps and ``cw_tdata[52]`` at 11.19 ps, and
on run 16's the same three, at 6.28 ps, 9.61 ps and 11.33 ps, while the
sign-off keeps +6.5 ps at every engine input. Run engine-rev2-12 read release 1.1's
requirements at the pins' slew of 20 ps instead. The check then passed (least
12.89 ps), but the ingress needed up to six hold buffers on a bit and its setup
at SS fell to +53.1 ps:

.. code-block:: text

   cw_tdata[68] (in)                           895.7
   input157/Y (BUFx2_ASAP7_75t_R)        40.2   935.9
   hold5535/Y ... hold5540/Y (6 cells)  192.6  1128.5
   u_ingress.in_data[68]$_DFF_P_/D             slack 53.1

The capturing register's clock stands 62 ps before the budget's reference at
SS there, so the ingress window has no room for both. The change was taken
out, and the miss stays listed (signoff/pending, rev3_hosting).

Cells by kind
-------------

Release 1.1's sign-off layout against the revision (run engine-rev2-16),
``flow/engine/cell_kinds.py build/eco1/engine/6_final.def
build/engine_rev2/6_final.def``:

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.1
     - revision
   * - repair buffers, timing
     - 2,709
     - 1,722
   * - repair buffers, slew, load and length
     - 60
     - 533
   * - port buffers
     - 358
     - 377
   * - hold buffers
     - 3,942
     - 427
   * - clock tree, with the SRAMs' chains and the root's buffers
     - 739
     - 566
   * - scan flip-flops, other flip-flops, latches and scan-out buffers
     - 8,809
     - 8,809
   * - clock gates
     - 107
     - 107
   * - logic, with what repair rebuilt
     - 28,502
     - 28,232
   * - placed cells, without taps, end caps, fill and decaps
     - 45,226
     - 40,773

Hold buffers by the unit of their endpoints: scan chains 2,172 to 25, SRAM
inputs 1,113 to 2, ``u_ingress`` 532 to 371 (run 14: 26, 5 and 392). The design repair now buffers
the long nets that the placement's timing repair had buffered before, so its
count rose as the timing repair's fell.

Not run here: a crosstalk analysis of the engine, and placement bands for the
shifters' buses, which the setup repair no longer needs. The port register
check does not see ``cw_tvalid``, ``cw_tready``, ``res_tready``,
``res_tvalid`` and ``res_tlast``, whose registers sit behind logic (design
review G5).
