Cells of the engine
===================

The release engine (engine-signoff-9's layout, which release 1.1's engine
keeps apart from its ECO cells) synthesizes to 37,212 standard cells and 9
SRAMs and is routed at 47,966 cells, taps and end caps counted, SRAMs, fillers
and decaps not. The table is ``flow/engine/cell_kinds.py`` on
``synth/synth.v``, ``2_4_taps.def``, ``3_3_detail_place.def``,
``4_1_cts.def``, ``5_1_global_route.def``, ``5_2_detail_route.def`` and
``6_final.def`` of ``build/engine``:

.. code-block:: text

   flow/engine/cell_kinds.py build/engine/synth/synth.v build/engine/2_4_taps.def \
       build/engine/3_3_detail_place.def build/engine/4_1_cts.def \
       build/engine/5_1_global_route.def build/engine/5_2_detail_route.def build/engine/6_final.def

=====================================  =======  =======  =======  =======  =======  =======  =======
kind                                   synth    taps     placed   tree     g.route  d.route  final
=====================================  =======  =======  =======  =======  =======  =======  =======
taps                                   0        1,065    1,065    1,065    1,065    1,065    1,065
end caps                               0        1,924    1,924    1,924    1,924    1,924    1,924
fillers                                0        0        0        0        0        0        24,945
decaps                                 0        0        0        0        0        0        45,062
SRAM macros                            9        9        9        9        9        9        9
repair buffers, timing                 0        0        2,795    2,717    2,717    2,717    2,717
repair buffers, slew, load and length  0        0        56       51       60       60       60
port buffers                           0        0        358      358      358      358      358
hold buffers                           0        0        0        2,769    3,945    3,945    3,945
clock tree                             0        0        0        739      739      739      739
clock gates                            107      107      107      107      107      107      107
scan flip-flops                        0        0        8,787    8,787    8,787    8,787    8,787
lockup latches, scan-out buffers       0        0        10       10       10       10       10
tie cells                              8        8        0        0        0        0        0
other flip-flops                       8,791    8,791    4        4        4        4        4
logic rebuilt by repair                0        0        0        276      276      276      276
logic                                  28,306   28,306   28,237   27,974   27,974   27,974   27,974
standard cells, no taps, fill, decaps  37,212   37,212   40,354   43,792   44,977   44,977   44,977
=====================================  =======  =======  =======  =======  =======  =======  =======

Timing repair buffers are the setup repair's (names ``rebuffer`` and
``split``), the others come from the design repair of slew, load and wire
length. Placement adds 3,142 cells, nearly all repair and port buffers. The
tree stage adds 3,438: 739 clock buffers and 2,769 hold buffers, while its
repair rebuilds 263 cells of logic as 276 and takes out 83 repair buffers.
Global route adds 1,185, of which 1,176 are hold buffers, and detailed routing
and the final stage add none.

Added cells by the unit that they serve
---------------------------------------

Each added buffer is traced forward through logic to the flip-flops, SRAMs and
ports that capture from it, and counted against the unit of most of them
(``flow/engine/cell_kinds.py --units build/engine/5_2_detail_route.def``):

======================  ======  =====  =====
unit of the endpoints   repair  hold   port
======================  ======  =====  =====
scan chains             12      2,172  0
u_syndrome              765     32     0
u_ingress               36      532    183
u_fa                    603     51     0
scan enable             479     0      1
SRAM inputs             337     1,113  0
u_flip                  219     39     0
output ports            1       0      163
u_shift_a, u_shift_b    194     0      0
u_sequencer             86      2      0
others                  45      4      11
======================  ======  =====  =====

More than half of the hold buffers (2,172) pad scan paths, where a flip-flop's
output goes straight to the next one's scan input and the two clocks differ by
up to 32 ps inside the engine (233.4 to 265.5 ps at SS from the hand-off
clock summary). A further 532 sit behind the ``cw_*`` pins, whose hold is
timed from a minimum input delay of 0 ps, and 1,113 ahead of the SRAM inputs,
whose paths were not read further. The timing repair buffers lie in the
syndrome banks and the finite-alphabet stage, which take the shifters' wide
buses.

The engine layout does not change in release 1.2, so none of this was tried.
