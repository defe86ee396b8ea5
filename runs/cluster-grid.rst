Cluster grid for the engines' IR drop
=====================================

The cluster's static IR drop on VSS was 2.24% at ``u_engine3`` in run
cluster-signoff-6, against the top's 2% share of the 3% budget (1% in the
engine from its M5 pins, 2% in the top from the cluster's M9 pins to the
engine pins). VDD stood at just under 2%.

Where the drop was spent
------------------------

The sign-off's solver takes the cluster's M9 straps as its sources and draws
each hardened engine's current from one node in the middle of each of its M5
pin shapes, all tied together. The engine's 50.4 mW (72 mA) therefore enters
the top's grid on the horizontal line through the engines' middle
(y = 107.73 um in the lower row, 291.33 um in the upper one). In the old grid
the nearest VSS strap on M6 lay 2.05 um below that line and the M8 straps
5.4 um from the M6 straps, so the current ran along the 120 nm M5 pins, then
along M7 and M6 to reach the line.

The split below comes from the solver's own resistor network of run
cluster-signoff-6 (``write_pg_spice`` with the sign-off's set-up), solved again
with its instance powers. The solution's peak (15.71 mV) equals the sign-off's.
Each figure is the highest node voltage on that layer over ``u_engine3``.

.. list-table::
   :header-rows: 1

   * - node over u_engine3
     - old grid (cluster-signoff-6)
     - new grid (trial layout cluster-grid-2)
   * - M9 (sources)
     - 0
     - 0
   * - M8
     - 0.95 mV
     - 0.20 mV
   * - M7
     - 6.00 mV
     - 1.86 mV
   * - M6
     - 10.30 mV
     - 5.11 mV
   * - engine pin (middle of its M5 pins)
     - 15.71 mV (2.24%)
     - 7.38 mV (1.05%)

In the old grid the M8 and M9 mesh took about 1 mV, the M7 straps and their
vias 5 mV, the M6 straps and their vias 4.3 mV and the V5 cuts with the M5
pin length from the strap to the pin's middle 5.4 mV (one pin: 8.9 mV at the
V5 node, 15.7 mV at the middle, 2 um away). The worst M6 node lay at the
east edge of ``u_engine3``, 7 um past the last M7 strap.

Grid change
-----------

The M6 and M8 pairs now straddle the engines' middle line, and each M7 strap
lies under the M9 strap of its net:

.. list-table::
   :header-rows: 1

   * - layer
     - old grid
     - new grid
   * - M6
     - 0.544 um, pitch 10.8 um, VSS 2.05 um below the middle
     - 0.544 um, pitch 10.2 um, VSS and VDD 0.372 um either side of the middle
   * - M7
     - 0.544 um, pitch 10.8 um, 3 um beside the M9 straps
     - 0.544 um, pitch 10.8 um, spacing 2.056 um, under the M9 straps
   * - M8
     - 1.6 um, pitch 10.8 um, 5.4 um from the M6 straps
     - 1.6 um, pitch 10.8 um, VSS and VDD 1.3 um either side of the middle
   * - M9
     - 1.6 um, pitch 10.8 um
     - unchanged

The script finds the engines by their master and derives both offsets from
their middle, and it stops if the two rows are not a whole number of pitches
apart. Via rules are unchanged (cut pitch 80 nm from M5 to M8, 114 nm between
M8 and M9).

A first trial (cluster-grid-1) kept M6 at 10.8 um. Its straps then crossed the
engines' top and bottom edges, where the router reaches the engines' M5 signal
pins from M6, and detailed routing ended with 543 violations (197 shorts on
M6). The pitch of 10.2 um divides the 183.6 um between the rows and keeps
every strap pair over 4 um from an edge. That trial (cluster-grid-2) routed
with no violation, and the sign-off's solver set-up, run on it outside the
sign-off command, gave:

.. code-block:: text

   VDD  Percentage drop  : 0.84 %
   VSS  Percentage drop  : 1.05 %   (7.38 mV at u_engine7, 652.038 291.33)

The instance powers in that trial were those of run cluster-signoff-6, so the
top's own cells that the new placement renamed drew nothing; they carry 16 mW
of the cluster's 419 mW.

Stacked cuts are new in this grid (V6 partly on V7 where M6 and M8 overlap,
V7 on V8 under the M9 straps). The router's checker passed them; the kit's
deck judges them in the whole sign-off run.

Sign-off runs
-------------

Commit c9b66b1 changed the engine's constraints only in the shift mode's scan
port delay, so its layout of run engine-signoff-3 was kept and the cluster
reran from its grid stage onward.

.. list-table::
   :header-rows: 1

   * - figure
     - engine-signoff-4
     - cluster-signoff-7
   * - commit
     - 6fe18ca (engine layout of engine-signoff-3)
     - 6fe18ca
   * - result
     - SIGNOFF PASS engine: 28 passed
     - not finished; clocks and ir fail so far (see below)
   * - setup slack, func, SS
     - +66.3 ps
     - +10.7 ps
   * - hold slack, func, FF and SS
     - +6.1 ps and +21.1 ps
     - +12.5 ps and +35.9 ps
   * - setup slack, shift, SS
     - +780.7 ps
     - not read
   * - static IR drop, VDD and VSS
     - 0.178% (1.25 mV) and 0.180% (1.26 mV)
     - 0.84% (5.87 mV) and 1.05% (7.38 mV)

Run engine-signoff-4 (``--record``) wrote the same figures to
runs/signoff.csv as run engine-signoff-3.

Run cluster-signoff-7 is the whole run with ``--record`` on the layout of
the new grid. It had not ended when this record was written: DRC (which judges
the stacked cuts) and the mutants were still running, so the cluster is not
signed off. By then 24 checks had passed, slack among them, and two had
failed:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1035 s
           fail port_skew/func/SS/clk: 0.069226 ns (at most 0.05), u_ring.count_accepted[6]$_SDFF_PP0_/CLK at 0.5031, mean 0.5724; 17 of 596 port registers over
   FAIL  ir           2 of 3 items passed, 1428 s
           fail pending/drop/VSS: nothing fails under the pending row cluster:ir:drop/VSS: remove the row

Both rails now meet the top's 2% with margin (VDD 0.84%, VSS 1.05% at
``u_engine7``), so the pending row for the VSS drop must be removed from the
sign-off's pending list; the ir check fails until it is. The port skew miss is
new. The grid change moved the top's placement and clock tree, and 17 of the
596 port registers of ``clk`` now arrive over 50 ps from the mean, the worst
of them in ``u_ring`` 69 ps early. It was not worked on here.

Run cluster-signoff-7 ended with its helper session before DRC and the mutants
had run. Run cluster-signoff-8 repeated it on the same layout with the pending
row removed (commit e9dc6ff). It ended in SIGNOFF
FAIL with 28 checks passed, DRC (the stacked cuts included) and the mutants
among them, and ``clocks`` failed on the port skew above, so the 64-lane design
with this grid is not signed off. The skew was not worked on, since the
32-lane cluster replaced that layout.

The grid on the 32-lane cluster
-------------------------------

The same script, unchanged, drew the grid of the 32-lane cluster, whose
engines keep their height, so the rows stay 183.6 um apart. Run
cluster-signoff-9 passed ``ir``, ``grid`` and ``drc`` (the stacked cuts
included) and ``clocks`` (port skew 32 ps against 50):

.. code-block:: text

   ir drop/VDD 0.90814 % (at most 2), 6.36 mV at u_engine2 (429.49, 107.73)
   ir drop/VSS 1.1424 % (at most 2), 8 mV at u_engine2 (429.305, 107.73)
   PASS  drc          3 of 3 items passed, 2947 s

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-signoff-6 (old grid, 64 lanes)
     - cluster-signoff-9 (new grid, 32 lanes)
   * - static IR drop, VDD
     - just under 2%
     - 0.91%
   * - static IR drop, VSS
     - 2.24%
     - 1.14%
   * - cluster power
     - 419 mW
     - 406 mW

Limits of the figure
--------------------

The sign-off's solver joins each hardened engine to the top's grid at the
middle of each of its M5 pin shapes, and the new grid puts its M6 and M8 pairs
on exactly that line. An engine draws its current along the whole length of
its pins, so part of the improvement is the solver's model rather than the
grid, and the real drop at the engines' top and bottom ends lies between the
old figure and the new one. No own check stands in for that, since it would
need a drop analysis with the engine's current spread along its pins, which
was not run.
