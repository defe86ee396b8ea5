Hand-off views timed alone
==========================

Each level is handed on as a folder (``build/LEVEL/handoff``) with its GDS,
LEF, a Liberty view for each corner, the routed netlist, its SPEF and the
constraints of both modes. Until now the constraints were copies of
``constraints/LEVEL*.sdc``, which compute their port references with procs
of the sign-off installation, sourced by absolute path, so that no other
timer could read them. They are now read once on the routed level, with its
parasitics at the slow and fast corners, and written back by the timer
(``flow/handoff_sdc.tcl``). Every clock, port delay, driver, load, derate and
exception then stands as a number or a name. From run handoff-timing-3 on,
each mode is written once a corner with the port delays in numbers
(``LEVEL_MODE_slow.sdc`` and ``LEVEL_MODE_fast.sdc``), which are the hand-off's
constraints, and once for both corners with each port delay naming its
reference register (``LEVEL_MODE_reference_pin.sdc``).
``scripts/check_sdc.tcl`` runs each written file in an interpreter that knows
only plain SDC commands, and fails on the committed constraints
(``make handoff-sdc-fault``).

Runs handoff-timing-1 and handoff-timing-2 time the hand-off folders of the
release build (commit 31b5b3f, runs engine-signoff-8 and cluster-signoff-12)
with constraints written by commit 4891c20 from the same routed databases,
and the timing script of commit bfbac7d.
Each level is read from its folder alone: the kit's LEF and Liberty, the
level's netlist, SPEF and constraints, and at the cluster the engine's LEF
and Liberty views (``make handoff-timing``, ``scripts/handoff_timing.tcl``).
Run handoff-timing-1 uses the router's own timer, handoff-timing-2 OpenROAD's.

Constraints
-----------

The written constraints hold the same commands as the ones that sign-off
wrote back from its own sessions, line for line once its nanoseconds are
read as picoseconds. Only the reference registers differ. Sign-off picks, in
each corner's session, the register nearest that corner's mean clock
arrival. The hand-off file is one for both corners and names the register
whose arrival lies nearest the mean at SS and FF together.

.. list-table:: Reference registers of the clk ports
   :header-rows: 1

   * - level
     - hand-off (both corners)
     - sign-off SS
     - sign-off FF
   * - engine
     - ``u_flip.g_column_entry[0].entry[78]``
     - ``u_flip.g_column_entry[0].entry[96]``
     - ``u_syndrome.g_row[15].loader_word[41]``
   * - cluster
     - ``engine_reset_stage[7]``
     - ``u_collector.g_stream[4].u_skid.out_data[98]``
     - ``u_collector.g_stream[3].u_skid.skid_data[151]``

The file is written in picoseconds and femtofarads and says so with
``set_units -time ps -capacitance fF``. The driving cells name no library,
since the writer would name the SS one, which a session of the FF corner
alone does not load.

Results
-------

.. list-table:: Engine, worst slack in ps
   :header-rows: 1

   * - check
     - sign-off
     - handoff-timing-1
     - handoff-timing-2
   * - setup, functional, SS
     - +83.2
     - +77.0
     - +82.2
   * - setup, functional, FF
     - +216.4
     - +212.2
     - +215.6
   * - setup, shift, SS
     - +771.4
     - +769.2
     - not timed
   * - setup, shift, FF
     - +891.1
     - +890.0
     - not timed
   * - hold, both modes, SS
     - +20.6
     - +21.2
     - +21.2 (functional)
   * - hold, both modes, FF
     - +5.6
     - +6.4
     - +6.4 (functional)

.. list-table:: Cluster, worst slack in ps
   :header-rows: 1

   * - check
     - sign-off
     - handoff-timing-1
     - handoff-timing-2
   * - setup, functional, SS
     - +9.4
     - +0.0 (latch borrows 21.3)
     - +0.9
   * - setup, functional, FF
     - +152.8
     - +153.2
     - +153.3
   * - setup, shift, SS
     - +783.1
     - +781.0
     - +781.1
   * - setup, shift, FF
     - +897.4
     - +896.5
     - +896.5
   * - hold, both modes, SS
     - +31.0
     - +29.6
     - +30.0
   * - hold, both modes, FF
     - +3.5
     - +6.3
     - +6.4

Both folders time alone. Every net with a load has parasitics, no endpoint
is unconstrained in handoff-timing-1, and no slack is negative. The
differences from sign-off have three causes.

Parasitics. Sign-off extracts its own parasitics from the DEF with
OpenROAD's extractor, and the hand-off SPEF is the flow's extraction from the
same rules file. The flow's gives the engine's nets 2 to 3% more
capacitance (12.0 against 11.7 fF at the start of the worst internal path).
Timed by OpenROAD on the hand-off netlist and constraints, the path from
``u_fa.write_count[6]`` to ``u_fa.entry_shift[2]`` has +82.2 ps with the
flow's SPEF and +93.9 ps with the sign-off's, its figure in sign-off. It is
therefore the engine's worst path here, while sign-off's is the port path
from ``res_tready`` to ``u_egress.skid_valid`` (+83.2 ps in sign-off, +82.4 ps
with the hand-off reference register). On the cluster's clock feeds the
difference runs the other way. There the sign-off's parasitics delay the
latch's opening edge, which runs through the middle row's feeds, by 13.5 ps
more and the data by 5.3 ps more. At FF they delay the capture clock of
``u_ingress.out_data[42]`` by 4.1 ps more, which with the reference register
below gives the hand-off its 2.9 ps more hold slack.

Reference registers. Timed by OpenROAD with the sign-off's parasitics, the
engine's port path from ``res_tready`` has +82.4 ps with the hand-off
reference register and +83.2 ps with sign-off's. At the cluster at FF the
hand-off register's clock arrives 1.3 ps before the one that sign-off takes
(302.3 against 303.6 ps, each with its own parasitics).

Timers. On the same inputs the router's timer and OpenROAD's differ on three
kinds of path, and the other worst paths of the two runs agree within
0.4 ps.

* ``_49979_`` (AO331x1) on the engine's worst path takes 60.6 ps in the
  router's timer and 56.0 ps in OpenROAD. The kit gives each input of that
  cell six state-dependent arcs and one without a condition, and the two
  timers take different ones, so the router's figure at SS is 5.2 ps lower.
* An output delay counts from its reference register's clock. For setup,
  the router's timer takes that register's early arrival and credits the
  reconvergence of the shared tree, and OpenROAD takes its late arrival. At
  the cluster's ``cw_tready`` at SS this gives +31.9 ps in the router's timer
  and +103.0 ps in OpenROAD (sign-off +102.1 ps), and at the engine's
  ``res_tlast`` at FF +212.2 and +232.1 ps, which makes that output the
  router's worst FF path. Every output keeps positive slack under the
  router's reading.
* At the cluster's lockup latch the two differ in the clock reconvergence
  credit, as the next section shows.

OpenROAD's timer could not time shift mode. It takes the clock gates' CLK to
GCLK arc as disabled once ``scan_en`` holds the test enable at 1, an arc
that the kit's model of ``ICGx1`` gives the condition ``(ENA) + (!ENA *
SE)``. Every register behind a gate then loses its clock::

    HANDOFF TIMING FAIL: check_setup finds unconstrained endpoints, unclocked
    registers or loops, see .../check_setup_engine_shift_slow.rpt
    Warning: There are 9226 unconstrained endpoints.

Sign-off times with its own copy of the kit's sequential Liberty, in which
that condition is removed. The router's timer keeps the arc on the kit's
file, so ``make handoff-timing`` uses it. An integrator who times shift mode
with OpenROAD's timer meets the same fault. At the cluster the engines are
Liberty views without gates, and OpenROAD times both modes.

Numeric port delays
-------------------

The port delays of runs handoff-timing-1 and -2 still counted from a register
inside the level (``-reference_pin [get_pins {.../CLK}]``). A chip-level timer
that uses the cluster as a block has no such pin, and an integrator must read
the budget against a clock arrival in ps. The two timers also read such a
delay differently on an output, as the section on timers above shows for
``cw_tready``.

Each mode is therefore also written once a corner with the reference
register's clock arrival at that corner folded into the port delays, the way
OpenROAD's timer and sign-off apply ``-reference_pin``. An input delay gains
the late arrival for ``-max`` and the early one for ``-min``, and an output
delay loses them. The clock then starts at 0 ps at the ports, and each file
gives the arrivals it holds in its first lines::

    # clk at u_flip.g_column_entry[0].entry[78]$_DFF_P_/CLK: 284.7813 ps late, 236.1145 ps early
    # ring_clk at u_ring.u_crossing.ring_status[17]$_SDFFE_PP0P_/CLK: 101.9282 ps late, 84.3107 ps early
    set_input_delay 236.1145 -clock [get_clocks {clk}] -min -add_delay [get_ports {cw_tdata[0]}]
    set_input_delay 884.7813 -clock [get_clocks {clk}] -max -add_delay [get_ports {cw_tdata[0]}]

The files are the constraints that the integrator times, one for the corner of
each session. The reference-pin form stays beside them for a timer that reads
the whole level at both corners at once. Every file passes the constraint
check, and the numeric ones also pass it with ``-numeric``, which fails on a
port delay that names a pin.

The reference registers and their arrivals, from the release build's routed
databases (commit e02c48c on the layouts of engine-signoff-8 and
cluster-signoff-12), are the same in both modes. Each port delay is its budget
plus the arrival for an input, or its budget less the arrival for an output.

.. list-table:: Reference clock arrival of the port budgets, in ps
   :header-rows: 1

   * - level
     - ports
     - clock
     - reference register
     - SS late (max)
     - SS early (min)
     - FF late (max)
     - FF early (min)
   * - cluster
     - ``cw_*``, ``res_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - clk
     - ``engine_reset_stage[7]``
     - 584.9
     - 498.4
     - 354.9
     - 302.4
   * - cluster
     - ``ring_in``, ``ring_out``
     - ring_clk
     - ``u_ring.u_node.reg_addr[0]``
     - 405.0
     - 354.6
     - 250.2
     - 219.5
   * - engine
     - ``cw_*``, ``res_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - clk
     - ``u_flip.g_column_entry[0].entry[78]``
     - 284.8
     - 236.1
     - 168.9
     - 143.0
   * - engine
     - ``ring_in``, ``ring_out``, ``ring_rst_n``
     - ring_clk
     - ``u_ring.u_crossing.ring_status[17]``
     - 101.9
     - 84.3
     - 62.3
     - 52.5

``make handoff-sdc-compare`` times both forms with OpenROAD's timer, from
each hand-off folder alone, and compares the setup and hold slack at every
data port. The slacks agree within 0.11 ps.

.. list-table:: Port slacks, numeric against reference-pin form (OpenROAD's timer)
   :header-rows: 1

   * - level, mode
     - corner
     - slacks compared
     - largest difference (ps)
   * - engine, func
     - SS
     - 778
     - 0.059 (``scan_en`` setup)
   * - engine, func
     - FF
     - 778
     - 0.021 (``cw_tdata[0]`` setup)
   * - cluster, func
     - SS
     - 848
     - 0.075 (``ring_out[0]`` setup)
   * - cluster, func
     - FF
     - 848
     - 0.108 (``ring_out[1]`` setup)
   * - cluster, shift
     - SS
     - 880
     - 0.075 (``ring_out[0]`` setup)
   * - cluster, shift
     - FF
     - 880
     - 0.108 (``ring_out[1]`` setup)

The differences are those of the arrivals themselves. The flow's timer takes
them when it writes the files, and its clock arrival at a register differs
from OpenROAD's by up to 0.11 ps (at SS 284.7813 against 284.8398 ps at the
engine's clk reference, at FF 0.107 ps at the cluster's ring register). The
check's limit is therefore 0.2 ps. A wrongly folded arrival moves a slack by
far more, and ``make handoff-compare-fault``, which times the fast corner's
numbers at the slow corner, fails on 778 slacks (``cw_tdata[0]`` setup
+112.9 ps against +228.8 ps).

The engine's shift mode cannot be compared in OpenROAD's timer. Its clk
reference register sits behind a clock gate whose arc that timer drops while
``scan_en`` is 1, so the reference-pin form leaves every clk port untimed
there (738 of 772 slacks). In the flow's timer, which keeps the arc, the input
slacks of both forms agree within 0.001 ps at SS and FF, and its clock
arrivals in shift mode equal those of the functional mode. Its outputs differ
there for the reason below.

In the flow's timer the numeric files remove the difference on outputs. It
reads ``-reference_pin`` on an output delay with the register's early
arrival for setup and its late one for hold, each with a reconvergence credit,
where OpenROAD's timer and sign-off take the late arrival for setup and the
early one for hold without credit.

.. list-table:: Output slacks of the two forms in both timers, in ps
   :header-rows: 1

   * - port, check
     - flow's timer, reference pin
     - flow's timer, numeric
     - OpenROAD, reference pin
     - OpenROAD, numeric
     - sign-off
   * - cluster ``cw_tready``, setup at SS
     - +31.9
     - +103.0
     - +103.0
     - +103.0
     - +102.1
   * - cluster ``cw_tready``, hold at SS
     - +84.6
     - +155.7
     - +155.7
     - +155.7
     - not read
   * - engine ``res_tlast``, setup at FF
     - +212.2
     - +232.1
     - +232.1
     - +232.1
     - not read

Run handoff-timing-3
--------------------

Run handoff-timing-3 is ``make handoff-timing`` at commit e02c48c, which
times the numeric files of both modes at SS and FF with the flow's timer, on
the release build's hand-off views (the netlists, SPEF, LEF and Liberty views
of engine-signoff-8 and cluster-signoff-12, copied unchanged). OpenROAD's
timer read the same folders for the second column (``HANDOFF_TIMER``). Every
session passes in the flow's timer. OpenROAD's still fails the engine's shift
mode on the gated clocks, as in run handoff-timing-2.

.. list-table:: Engine, worst slack in ps
   :header-rows: 1

   * - check
     - sign-off
     - handoff-timing-1
     - handoff-timing-3, flow's timer
     - handoff-timing-3, OpenROAD
   * - setup, functional, SS
     - +83.2
     - +77.0
     - +77.0
     - +82.2
   * - setup, functional, FF
     - +216.4
     - +212.2 (``res_tlast``)
     - +215.5 (``res_tready``)
     - +215.6
   * - setup, shift, SS
     - +771.4
     - +769.2
     - +769.2
     - not timed
   * - setup, shift, FF
     - +891.1
     - +890.0
     - +890.0
     - not timed
   * - hold, both modes, SS
     - +20.6
     - +21.2
     - +21.2
     - +21.2 (functional)
   * - hold, both modes, FF
     - +5.6
     - +6.4
     - +6.4
     - +6.4 (functional)

.. list-table:: Cluster, worst slack in ps
   :header-rows: 1

   * - check
     - sign-off
     - handoff-timing-1
     - handoff-timing-3, flow's timer
     - handoff-timing-3, OpenROAD
   * - setup, functional, SS
     - +9.4
     - +0.0 (latch borrows 21.3)
     - +0.0 (latch borrows 21.3)
     - +0.9
   * - setup, functional, FF
     - +152.8
     - +153.2
     - +153.2
     - +153.2
   * - setup, shift, SS
     - +783.1
     - +781.0
     - +781.0
     - +781.1
   * - setup, shift, FF
     - +897.4
     - +896.5
     - +896.5
     - +896.5
   * - hold, both modes, SS
     - +31.0
     - +29.6
     - +29.6
     - +30.0
   * - hold, both modes, FF
     - +3.5
     - +6.3
     - +6.3
     - +6.4

Only the engine's setup at FF moves. Its worst path was the output
``res_tlast``, read against the reference register's early arrival, and is
now the port path from ``res_tready`` to ``u_egress.res_tdata[7]``
(+215.5 ps, sign-off +216.4 ps). Every other worst path is internal or an
input, which both forms read alike, so the figures of run handoff-timing-1
stand and their differences from sign-off keep the causes given above
(parasitics, reference registers, and the two timers' data-path arcs).

Flat worst setup path
---------------------

Run cluster-flat-7 is ``make flat-timing`` on the release build's routed
netlists and SPEF of both levels (the inputs of cluster-signoff-12's own
checks, same checksums), with the slacks now signed and the worst path named.
The functional mode at SS gives::

    setup  inside_top            +0.0          0.0          0  u_collector.u_output.out_data[70]$_DFFE_PP_/QN -> scan_lockup_ring/D
    setup  all                   +0.0          0.0
    setup  worst +0.0 ps: u_collector.u_output.out_data[70]$_DFFE_PP_/QN -> scan_lockup_ring/D (inside_top), a latch that borrows 21.3 ps, -21.3 ps at its opening edge

The -0.0 ps reported until now (run cluster-flat-6 and the release build's
own checks) was this zero, which the timer returns with a negative sign. The path ends at the lockup latch where the last scan chain passes
from clk to ring_clk. The latch is transparent while clk is low and opens
at the falling edge. The data arrives 21.3 ps after the opening edge, so the
latch borrows 21.3 ps of its 510.4 ps and shows no slack at its input. The
borrowed time goes to the path from the latch to
``u_ring.u_crossing.ring_status[3]``'s scan input, which has +877.8 ps under
the clk to ring_clk bound. In functional mode the path carries only scan data
to a scan input that ``scan_en`` deselects. The worst flip-flop endpoint of
the flat view is ``u_ingress.out_data[50]`` at +16.6 ps, from the pin
``cw_tdata[50]`` (inside_top), and the worst between the top and an engine
is ``u_engine4/u_ingress.in_data[124]`` at +30.2 ps (top_to_engine).

The same path is the cluster's worst in sign-off, at +9.4 ps against the
opening edge with no time borrowed. The flat figure at the opening edge,
-21.3 ps, is 30.7 ps lower.

.. list-table:: Lockup latch path at SS, in ps
   :header-rows: 1

   * - run
     - parasitics
     - timer
     - data arrival
     - opening edge
     - reconvergence credit
     - slack at the opening edge
   * - cluster-signoff-12
     - sign-off's
     - sign-off
     - 991.5
     - 987.2
     - 43.6
     - +9.4
   * - handoff-timing-2
     - flow's
     - OpenROAD
     - 986.2
     - 973.7
     - 43.5
     - +0.9
   * - cluster-flat-7
     - flow's
     - the router's
     - 986.1
     - 973.8
     - 21.0
     - -21.3

The launch is at the rising edge and the capture at the falling edge, and
their clock paths share the tree from the clk pin to ``clk_hub_centre``.
The router's timer credits 21.0 ps of reconvergence pessimism on that
shared path, OpenROAD's timer 43.5 ps and sign-off 43.6 ps. The timers account for
22.2 ps of the difference, nearly all of it this credit, and the parasitics
for the other 8.5 ps. The flat view and handoff-timing-1 give this path the
same figures, so timing the engines flat adds nothing to it.

Checks on bad input
-------------------

``make handoff-sdc-fault`` runs the constraint check on the committed
``constraints/engine_func.sdc`` and ``constraints/cluster.sdc``, which fail on
their ``source`` and ``if``. ``make handoff-timing-fault`` times the engine's
folder with a 900 ps clock (``setup -23.0 ps``) and with one loaded net taken
out of its SPEF, and both fail. The flat checks still fail on their own bad
inputs (``make flat-fault``).

``make handoff-sdc-fault`` also runs the check with ``-numeric`` on the
engine's reference-pin file, which fails on its first port delay, and
``make handoff-compare-fault`` fails as given above.

Not checked
-----------

The hand-off constraints were written and timed from the release build's
databases, not in a ``make signoff`` run with the new rules. The typical
corner, for which the folders also carry a Liberty view, was not timed. The
LEF views were read only as far as linking the netlists needs them, and the
GDS was not read.

No numeric file is written for the typical corner. The engine's shift mode
was compared in the flow's timer only, and there on inputs alone. The
functional mode's exceptions that remove setup into the scan-data pins still
name those pins, which a timer that reads the level as a block does not need.
