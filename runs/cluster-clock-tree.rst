Cluster clock tree
==================

The cluster's tree is built by ``flow/cluster/cts.tcl``. The trunk rises from
the ``clk`` pin in the middle vertical channel to the central channel, and an
H-tree in the central channel reaches the four column nodes, each of which
sends one arm up and one down to the engines' clock pins. The top's registers
hang on a hub on the trunk in groups, each with a trim line, a feed with
repeaters along the channels and a tree of the tree builder's below its tap.
Common delay lines ahead of the hubs bring the groups to the engines'
registers. The runs below took it there. Figures are at the slow corner
unless a corner is named, midway between early and late arrival.

Buffers, then inverters
-----------------------

Run cluster-cts-1 built the H-tree of BUFx16f buffers on M6 and M7. The
engine pins arrived at 344 ps by the estimate, against the plan's 295 ps top
share, with each buffer taking 28 to 37 ps even on light loads. Run
cluster-cts-2 used INVx13 inverters (about 20 ps a stage) and a non-default
rule of double width. Its estimate read 266 ps, but the router drew every
segment of those nets at the default width (``TAPER`` on all of them), and
extraction gave 352 to 384 ps at the pins. The rule was dropped.

The kit's wire table read M7 at 12.5 ohm and 0.147 fF a micron, where
extraction of these nets gave about 14.6 ohm. With the project's table
(run rc-correlation-1) the estimate came within a few picoseconds of
extraction at the pins (333 ps estimated, 334 ps mean extracted).

======================  ===========  ============  ==============================
run                     tree cells   pins (ps)     note
======================  ===========  ============  ==============================
cluster-cts-1           BUFx16f      344 (est.)    8 stages, each near 30 ps alone
cluster-cts-2           INVx13       352 to 384    double width not drawn
cluster-cts-3           INVx13       326 to 356    one inverter a way at each split
======================  ===========  ============  ==============================

At each split one inverter drove both ways in runs 1 and 2, which slowed the
edge enough to cost the next stage about 20 ps. Run 3 gives each way its own
inverter.

The top's registers
-------------------

In run cluster-cts-3 each group hung on its own column node through a delay
line. Balanced at the slow corner only, the groups spread over 93 ps at the
fast corner, since their ways differ in how much is wire, and the ingress
pins missed hold by 48 ps at the clock tree stage. Each group's line is now
set for both corners at once, the better of the two errors deciding.

The port budgets count from one register's clock, and sign-off gives no
credit for a shared way between that register and the one at the other end
of the port path. Each picosecond that the two do not share shows up in the
early and late spread, which extraction's min and max values and the 5%
derates make about 9% of the insertion each way. Run cluster-cts-4 therefore
hangs every group on one hub, with a common line that takes what all the
trim lines share.

Run cluster-cts-5 gave the south band's groups a hub of their own at the
clock pin, so that their way is mostly cells: their clock then comes later at
the slow corner and earlier at the fast one, the side on which the ingress
pins' setup and hold lie. It went too far. The skew from the earliest top
register to the latest engine SRAM reached 107 ps at the fast corner. Run
cluster-cts-6 moved that hub halfway up the trunk, and run cluster-cts-7
aims the top's registers 10 ps past the engines' mean at the fast corner.

Run cluster-cts-8 changed the flow's constraints, not the tree. Sign-off
times each corner alone and counts the port budgets from the register nearest
that corner's mean. The flow had taken one register for both corners, 28 ps
off the slow mean, and so read the ingress setup 27 ps better than sign-off
did. The flow now takes the slow corner's register for the setup delays and
the fast corner's for the hold delays.

==============  ==============  ==============  =============  =============
run             sign-off setup  sign-off hold   flat skew SS   flat skew FF
==============  ==============  ==============  =============  =============
cluster-cts-4   -8.6 ps         +7.0 ps         58.4 ps        86.8 ps
cluster-cts-5   -23.2 ps (1)    +10.9 ps        not measured   107.3 ps
cluster-cts-6   +10.1 ps        +8.6 ps         84.6 ps        101.4 ps
cluster-cts-7   -7.6 ps         +13.3 ps        78.5 ps        94.0 ps
cluster-cts-8   -2.6 ps         +11.7 ps        69.4 ps        85.0 ps
==============  ==============  ==============  =============  =============

(1) A scan hop across the die into ``u_ring.u_crossing.hold_status[13]/SI``,
timed at 1 ns in functional mode. Setup into scan-data pins is removed in that
mode since (see the constraints), as the scan check shows that every scan
flip-flop takes its scan enable from ``scan_en``.

Sign-off figures in the table are ``signoff run --only slack`` on each run's
final layout. The setup misses of runs 4, 7 and 8 are all on ``cw_tdata`` into
the ingress registers, whose paths carry 100 to 140 ps of hold buffers at the
slow corner. In run 8 the sign-off timer took the lockup latch
``scan_lockup_ring`` as the slow corner's reference, and the flow another
register, so the flow's routed repair now keeps 25 ps of setup at the cluster.

What was not done
-----------------

The plan's split of 295 ps in the top and 300 ps in the engine holds in the
last layout only. The flat check read 300 to 322 ps at the engine pins in
runs cluster-flat-1 and cluster-flat-2 and 289 ps in runs cluster-flat-3 and
cluster-flat-4, with the engine's own share at 268 to 269 ps, so the total stayed under 595 ps in
every run. The wire from the pin to the farthest engine pin is about 650 um,
and with the extracted M6 and M7 values a repeated wire takes about 45 to
53 ps each 100 um.
