Clock tree of the revised top
=============================

Every run here starts from the placement of run rev2-place-G and goes through
the clock tree (``flow/rev2/cts.tcl``) to global route
(``flow/rev2/global_route.tcl``), whose hold repair is the first and only one
before detailed routing, with a margin of 8 ps. Cells include the 3,830 taps.
The figures after repair are the flow's, at global route with the estimates of
the extraction rules.

Release 1.0's tree hangs the top's registers on two hubs on the trunk: the
centre hub, behind a delay line of about 170 ps at SS, and the south hub for
the ingress. Its H-tree to the engine pins is mostly wire on M6 and M7, and
the top's way is mostly cells, which slow down 1.7 times from FF to SS against
1.3 times for the wire. After balancing, the top's groups came out 20 to 40 ps
later than the engines' registers at SS and 20 to 40 ps earlier at FF (run
rev2-cts-L), the result registers on the wrong side for their hold at SS. The
two ways part at the trunk's centre, so the 5% derates act on about 480 ps of
clock on each side of a path between an engine and the top.

.. list-table::
   :header-rows: 1

   * - run
     - hubs of the top's groups
     - cells
     - hold buffers
     - setup at SS, hold at FF after repair (ps)
   * - rev2-cts-L
     - release: centre and south hubs on the trunk
     - 34,702
     - 4,776
     - +0.6, +8.0
   * - rev2-cts-N
     - as L, result registers 45 ps early
     - 36,021
     - 5,308
     - +0.4, +8.1
   * - rev2-cts-K
     - result registers and skids on their engine's column net, the rest as L
     - 36,890
     - 6,166
     - +49.5, -28.2
   * - rev2-cts-Q
     - row-0 slices and row-1 skids on their column net, the rest as L
     - 36,031
     - 6,045
     - +52.6, -22.6
   * - rev2-cts-U
     - slices and all skids on their column net, the rest as L
     - 36,841
     - 6,182
     - +91.2, -26.2
   * - rev2-cts-R
     - every group on the column net nearest to it
     - 34,605
     - 4,459
     - +1.2, -36.6
   * - rev2-cts-S
     - every group on column 2's net
     - 35,273
     - 4,585
     - +0.4, -38.0

Hold buffers by path (``cell_kinds.py --paths`` on ``5_1_global_route.def``):

.. list-table::
   :header-rows: 1

   * - path group
     - L
     - Q
     - R
     - S
   * - ingress ports to ``u_ingress`` and its skid
     - 1,000
     - 2,017
     - 697
     - 775
   * - engines 0-3 to result slices
     - 2,595
     - 762
     - 1,068
     - 2,238
   * - engines 4-7 to collector skids
     - 842
     - 116
     - 194
     - 725
   * - result slices to collector skids
     - 11
     - 651
     - 1,016
     - 98
   * - scan chains
     - 86
     - 1,203
     - 1,322
     - 496
   * - output slice and its ports
     - 9
     - 837
     - 3
     - 27

A group on its engine's column net shares the H-tree with that engine and
scales with it, and the result paths of those engines lost most of their hold
buffers (Q, R). The same move broke as many other paths. Paths among the top's
registers then part at the root or the trunk instead of behind the centre
hub's delay line, and the scan chains, stitched by place before the tree,
cross between groups at every few flip-flops (1,203 to 1,322 buffers). The
ingress ports time from the register nearest the mean clock arrival of the
top, with no common-path credit, so every tree that moved the mean or split
the registers unevenly moved the ingress window too: in Q the hold repair
could not close it without spending the ingress's setup (RSZ-9487), and in N,
where the result registers were pulled 45 ps early, the mean moved with them.
Column 0's node lies in the west band, and its groups came out up to 70 ps
late at both corners with empty delay lines (K, U).

One hub on column 2's net (S) lined the top's groups up with the engines'
registers at both corners (skew 32.1 ps at SS against 57.2 in L) but kept the
result paths' hold, which is set by the derates on two long ways and not by
their mean arrival.

Adopted: the release's hubs (rev2-cts-L), with hold repaired once at global
route. The code of the other trees (groups of an engine's own registers, their
offset and the hubs on the column nets) was taken out of the tree script after
release 1.2, and commit 1de44c7 is the last that holds it.

Crosstalk cures and the hold margin
-----------------------------------

At global route the router's repair of rev2-cts-L reported 3,036 nets "into or
over blocks that need sharper edges" (RSZ-9972) and put 3,076 buffers on
3,043 nets, most of them the buses over the engines. No limit of the sign-off
asks for these cures. Run rev2-cts-V is rev2-cts-L with them turned off from
the clock tree on, and run rev2-cts-X is V with a hold margin of 4 ps at
global route in place of 8.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - repeaters and repair buffers
     - hold buffers
     - setup at SS, hold at FF after repair (ps)
   * - rev2-cts-L
     - 34,702
     - 8,594
     - 4,776
     - +0.6, +8.0
   * - rev2-cts-V
     - 32,435
     - 6,201
     - 4,902
     - -0.1, +7.7
   * - rev2-cts-X
     - 32,071
     - 6,201
     - 4,538
     - +0.2, +4.0
   * - rev2-cts-W
     - 38,038
     - 11,107
     - 5,732
     - +2.6, +8.0

Run rev2-cts-W turned the cures off from the placement on. The placement's own
repair then left 11,163 buffers behind, some of which the later removal could
not take out, and the top grew by 5,098 cells at placement, so the cures go
off only from the clock tree on. The column nets remain the better place for the result registers if the
scan chains are stitched within clock groups and the ingress registers keep
the mean, which was not tried.
