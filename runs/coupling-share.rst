Coupling share of the revised top's bus nets
============================================

The revised top routes with the router's crosstalk cures off from the clock
tree on (run rev2-cts-V), and its buses run long on M6 and M7 beside each
other. Run coupling-share-1 measures how much of their capacitance couples to
other nets, as a first figure for the chip's crosstalk analysis. It is
``make coupling-share-rev2`` at 4bc2137 on release 1.2's routed top (run
rev2-route-4), and reads ``build/rev2/cluster/6_final.def``, ``6_final.spef``
and ``6_final.odb``.

The bus nets are found as the flow finds them at every stage:
``scripts/bus_nets.tcl`` runs the search of ``flow/rev2/buses.tcl`` on the
final database and writes out the nets that it would hold to M6 and M7. They
are the nets that a bus register or an engine's data output drives, with the
chains of repeaters that continue them, less the nets at an engine pin and
those shorter than 40 um. The search found 744 nets, as many as the detailed
route stage held to M6 and M7. The DEF alone does not give the same set,
since the router also takes 6,641 other long nets up to M6 and M7, which every
net of the top may use.

``scripts/coupling_share.py`` sums, for each net of the SPEF, the capacitance
to ground and the coupling capacitance (every ``*CAP`` entry between a node
of the net and a node of another net). A net's share is its coupling over its
total, and a group's share is its summed coupling over its summed total. The
script checks each net's sum against the total of its ``*D_NET`` line. Clock
nets (367) are left out. Supply wires are not nets of the SPEF, so coupling
to them counts as ground.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - coupling (fF)
     - total (fF)
     - share
     - median share
     - worst net
   * - bus nets
     - 744
     - 8,975.9
     - 16,122.4
     - 55.7%
     - 55.7%
     - ``net12152``, 78.3% (18.49 of 23.61 fF)
   * - other signal nets
     - 26,121
     - 60,072.4
     - 126,586.7
     - 47.5%
     - 0.0%
     - ``net12737``, 83.4% (34.39 of 41.24 fF)
   * - other signal nets with wires on M6 or M7
     - 6,641
     - 51,008.1
     - 100,976.0
     - 50.5%
     - 51.2%
     - ``net12737``
   * - other signal nets below M6
     - 19,480
     - 9,064.3
     - 25,610.8
     - 35.4%
     - 0.0%
     - ``_10659_``, 79.3% (0.32 of 0.41 fF)
   * - every signal net with wires on M6 or M7
     - 7,385
     - 59,984.1
     - 117,098.4
     - 51.2%
     - 51.6%
     - ``net12737``

The worst bus net, ``net12152``, is driven by the repair buffer
``load_slew12152`` near the north edge. The worst net of all, ``net12737``, is
a ring net into ``u_engine2/ring_in[3]``. Of the 26,865 signal nets, 16,126
have no coupling entry at all, most of them very short (0.2 fF in the median),
which is why the median share of the nets below M6 is zero.

.. code-block:: text

   listed bus nets: 744 nets, 0 without capacitance
     coupling 8975.9 fF of 16122.4 fF, share 55.7%
     median share 55.7%
     worst net net12152: 78.3% (18.49 of 23.61 fF)
   COUPLING SHARE: listed bus nets 55.7%, other signal nets 47.5%

The script was seen to fail on bad inputs: a copy of the SPEF cut off inside
a ``*CAP`` section (``net *20532 has no *END``), a copy with a coupling entry
missing its value (``not a number``), a missing SPEF and an empty list of bus
nets each gave ``COUPLING SHARE FAIL`` and exit 1.

The flow's timing reads the extracted coupling capacitance as capacitance to
ground. No run analyzes crosstalk, neither noise nor delta delay, at the
engine or at the top. The top's SPEF holds no coupling to the engines' own
wires under the buses, since the top sees the engines only as abstracts. The
share was measured on release 1.2 only, and not with the cures on.
