Routing of the revised top
==========================

These runs take the revised top through detailed routing, fill and
extraction (``6_final``). Cells include the 3,830 taps. DRC is the router's
count on the final layout.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - hold buffers
     - setup at SS, hold at FF (flow, extracted)
     - DRC
   * - rev2-route-V
     - every bus net on M6 and M7 (run rev2-cts-V)
     - 32,435
     - 4,902
     - -8.1 ps, +3.2 ps
     - 162,780
   * - rev2-route-AA
     - the nets at the engines' inputs free
     - 35,097
     - 3,688
     - -4.9 ps, -10.5 ps
     - 64,070
   * - rev2-route-AB
     - the nets at every engine pin free
     - 33,277
     - 5,478
     - +26.2 ps, +4.9 ps
     - 0
   * - rev2-route-1
     - AB with the hold repairs held to missing ends
     - 29,016
     - not counted
     - +21.0 ps, -11.4 ps
     - 33,807
   * - rev2-route-GE
     - 1 with a fifth of M6 along the engines' pin edges
     - 29,415
     - 1,691
     - +23.7 ps, +1.6 ps
     - 0
   * - rev2-route-GM
     - GE with 24 ps at global route
     - 31,241
     - 3,523
     - +16.2 ps, +2.8 ps
     - 0
   * - rev2-route-3
     - GE with 16 ps after the route
     - 29,543
     - 1,819
     - +13.2 ps, +1.8 ps
     - 0

Bus layers
----------

Run rev2-route-V put 6,068 nets on M6 and M7. Global route ended without
overflow, but detailed routing gave up at its first pass with 162,795
violations, 88,449 of them shorts on M6 (DRT-9984: "30223 nets met in far
more places than rounds can part"). The worst places lay along the engines'
edges, at y = 18 to 22 um (row 0's ingress pins) and 200 to 205 um (row 1's):

.. code-block:: text

   359 at ( 532.85 21.63 ) - ( 542.96 22.75 ): more nets than tracks
   290 at ( 474.81 203.10 ) - ( 482.86 204.26 ): more nets than tracks

The nets that end on an engine's pins must come down to M4 and M5 before the
edge, and on M6 and M7 alone they did so beside the pins, all in one place.
Leaving the nets into the engines free (rev2-route-AA) moved the crowding to
the result pins' edges (y = 194 and 377 um), and leaving every net at an
engine pin free (rev2-route-AB) routed clean, with 300 mm on M6 against 440 mm
in rev2-route-V. The chains between bus registers and engines keep M6 and M7.

Pin edges
---------

Run rev2-route-1 took the flow of rev2-route-AB with the hold repair held to
missing ends, and its detailed route stopped at 33,807 violations. Runs
rev2-route-2 (short bus nets free as well), -AD, -G1 (crosstalk cures on),
-G2 (no net held to M6 and M7) and -G3 (global route without the estimate
hook) all left 34,000 to 40,000. Every first pass of these had 120,000 to
150,000 violations, against 6,574 for release 1.0's top, and the router's
list of crowded places named the rows just inside and outside the engines'
edges (y = 193.7 and 377.4 um), where the pins of ``res_*`` stand 2 tracks
apart on M5:

.. code-block:: text

   229 at ( 462.58 377.79 ) - ( 492.59 378.75 ): more nets than tracks
   violation type: Corner Spacing  srcs: net:_06034_ net:_06054_
       bbox = (44.6510, 377.4400) - (44.6610, 377.4720) on Layer M6

The router lifted each pin to M6 right over the edge. Run rev2-route-AB had
routed by chance, since its hold buffers stood next to the pins. Global route
now keeps only a fifth of M6 in a strip of 3 um to each side of every
engine's north and south edges, and run rev2-route-GE, on rev2-route-1's
clock tree, went from 55,757 violations at the first pass to 0.


With the buses routable, the hold buffers were again the largest added kind
(5,478 in rev2-route-AB). The design review (row T2) found that the global
route's repair padded 696 endpoints that met its margin at both corners, two
of its rounds adding about 1,370 buffers each with the worst slack unchanged.
Run rev2-cts-AC repeated rev2-route-AB's global route with the repair held to
the ends that miss the margin:

.. list-table::
   :header-rows: 1

   * - kind (``5_1_global_route.def``)
     - rev2-route-AB
     - rev2-cts-AC
   * - repeaters, distribution bus
     - 2,654
     - 2,652
   * - repeaters, result buses
     - 1,317
     - 1,317
   * - other repair buffers
     - 2,484
     - 2,378
   * - hold buffers
     - 5,476
     - 1,290
   * - all, with taps
     - 33,275
     - 28,981
   * - setup at SS, hold at SS and FF after repair
     - +3.8, +32.3, +8.0 ps
     - +13.6, +9.1, +8.3 ps

Hold drift of the revised flow
------------------------------

``make hold-drift-rev2`` on rev2-route-AB (run hold-drift-rev2-AB) compares
each endpoint's hold at global route, estimated by the extraction rules, with
the extracted final layout. Of 17,714 endpoints at FF whose path did not
change after global route, the loss of those within 30 ps of hold at global
route was at most 20.2 ps, all of it at the ingress pins, whose reference
register moves with the clock arrivals. Among the other groups it was at most
5.0 ps (top to top) at FF, and none lost at SS. The margin by the setup rule
is larger (56.1 ps at FF for +3.5 ps), but it is set by scan inputs of the
engines with 271 ps of hold at global route, which still keep 218 ps.

The global route therefore aims at 9 ps (the sign-off's +3.5 ps and the 5.0
ps).

Flow against sign-off
---------------------

Run rev2-route-GE aimed at 9 ps after the route as well and ended at +1.6 ps
at FF in the flow, on the ingress pins, whose setup at SS held the repair
back (+23.7 ps against the routed repair's 25 ps). Run rev2-route-GM
repeated it with 24 ps at global route: 27,411 cells without taps and +2.8
ps at FF, and ``signoff run --only slack,clocks`` on it (run
rev2-signoff-GM) read otherwise than the flow on both sides:

.. code-block:: text

   fail hold/func/FF: -0.000514 ns (at least 0), g_row[0].u_stage.out_data[10]$_DFF_P_/QN
        to u_engine2/cw_tdata[10]; 1 of 12628 endpoints miss
   setup at SS, worst: +10.0 ps at u_ingress.out_data[31]

The flow timed the same hold path at +11.9 ps. Its data arrival agreed within
1.8 ps, but the sign-off's own extraction put the clock at ``u_engine2/clk``
at 241.4 ps against the flow's 231.0 ps, each inverter of the H-tree a little
slower. The ingress pins, which the flow held at +2.8 ps, were not among the
sign-off's worst hold paths. The routed repair therefore aimed at 16 ps
(3.5 + 12.4) in run rev2-route-3, with 9 ps at global route: DRC 0 and
25,713 cells without taps. ``signoff run --only slack,clocks,placement,frozen``
on it (run rev2-signoff-3) passed every item, with the paths into
``u_engine2`` at +6.9 ps of hold at FF, but the ingress's setup at SS at
+2.8 ps (``u_ingress.skid_data[37]``), below release 1.1's +9.4 ps: the
routed repair had padded the ingress pins, which the flow reads with less
hold than the sign-off does, and taken their setup to do it.

Run rev2-route-4 puts the difference where it arises. The revised top's flow
constraints (``constraints/cluster_rev2_flow.sdc``) give the engines' clock
pins 20 ps of hold uncertainty in place of 8, the 10.4 ps by which the
sign-off's clock reached ``u_engine2`` later and 1.6 ps more, and both hold
repairs go back to 9 ps.
