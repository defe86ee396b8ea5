First sign-off run of the engine
================================

The routed engine (run engine-route-3) went through a whole run of the
sign-off command. It failed two checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 231 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   ERROR record       0 of 1 items passed, 0 s

The scan stitching connected each chain's last flip-flop straight to its
``scan_out`` port. Every chain now leaves through a buffer placed beside its
port, made in the same stitching step. The record check needs the run's
figures in runs/signoff.csv, which only a recording run writes.

Run engine-signoff-1 is the rebuilt engine with the port buffers. Every check
passes except record. Run engine-signoff-2, on the same layout with
``--record``, wrote runs/signoff.csv (the sign-off command's file of the
main figures, which later runs are compared with) and ended in SIGNOFF PASS
for the engine.

.. list-table::
   :header-rows: 1

   * - figure
     - engine-signoff-1
   * - setup slack, func, SS
     - +38.6 ps
   * - hold slack, func, FF and SS
     - +7.8 ps and +25.1 ps
   * - setup slack, shift, SS
     - +793.3 ps
   * - clock insertion (mean) and skew
     - 266 ps and 32.7 ps
   * - port register skew
     - 15.8 ps
   * - clock-pin slew
     - 27.5 ps
   * - static IR drop
     - 0.19% (1.36 mV)
   * - power, workload window
     - 50.2 mW, of which 44.1 mW in the SRAMs (the given figures)
   * - DRC, LVS, routing, antennas
     - pass, pass, pass, no antenna rules in the kit
   * - coverage, mutants, gate simulation, equivalence
     - pass

Slack on paths that touch the SRAMs rests on their typical-only views and is
an estimate. LVS traced the GDS's metal to the cells' pins, since the kit has
no LVS deck, and took the SRAMs as black boxes.

Run engine-signoff-3
--------------------

The engine was rebuilt with the project's RC table, the stage margins at the
clock tree and global route, a leaf slew aim of 40 ps in its clock tree and
SRAM clock buffers fed from the tree net that reaches them first. The whole
run with ``--record`` ended in SIGNOFF PASS (28 checks passed, 6 not
applicable).

========================================  ===============  ===============
figure                                    engine-signoff-1  engine-signoff-3
========================================  ===============  ===============
setup slack, func, SS                     +38.6 ps         +66.3 ps
hold slack, func, FF                      +7.8 ps          +6.1 ps
clock insertion (mean) and skew           266 ps, 32.7 ps  259 ps, 30.8 ps
port register skew                        15.8 ps          13.3 ps
clock-pin slew                            27.5 ps          31.9 ps
static IR drop                            0.19%            0.18%
power, workload                           50.2 mW          50.4 mW
========================================  ===============  ===============

The cluster reads this engine's hand-off views and GDS.

Run engine-signoff-5
--------------------

The whole run on the 32-lane engine of the frozen RTL (commit e881ffc), built
with the RC table of rc-correlation-3, gave SIGNOFF PASS. The trial layout of
the same RTL before the review fixes (engine-place-4) had missed setup by 10.5
ps from ``scan_in[0]`` to its first chain flip-flop in functional mode, a path
that carries no data with ``scan_en`` at 0. Functional mode now removes setup
into the scan-data pins, as the cluster's does, with the scan-enable check as
its proof, and shift mode times the scan ports at 5 ns.

.. code-block:: text

   slack setup/func/SS 0.083206 ns (at least 0), res_tready to u_egress.skid_valid$_SDFFE_PP0P_/D
   slack hold/func/FF 0.005564 ns (at least 0), u_syndrome.g_row[13].current_word[5]$_DFF_P_/QN to u_syndrome.g_row[14].next_word[7]$_DFF_P_/SI
   ir drop/VSS 0.17814 % (at most 1), 1.25 mV at u_dec_flip.u_macro (69.272, 11.52)
   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - engine-signoff-3 (64 lanes)
     - engine-signoff-5 (32 lanes)
   * - cells at synthesis
     - 44,895
     - 37,212 (the sign-off's count)
   * - setup at SS
     - +66.3 ps
     - +83.2 ps
   * - hold at FF
     - +6.1 ps
     - +5.6 ps
   * - power, workload
     - 50.4 mW
     - 49.0 mW
   * - cycles per codeword, workload
     - 1,574 (limit 1,700)
     - 3,110 (limit 3,400)
   * - cycles per codeword, retry
     - 6,398
     - 9,523

engine-signoff-6
----------------

The engine's part of ``make signoff`` in a fresh clone of commit 57a2850
(see cluster-signoff-10) gave SIGNOFF PASS with the figures of
engine-signoff-5: the layout was rebuilt from the committed files and came
out the same, setup +83.2 ps at SS, hold +5.6 ps at FF, 3,110 cycles per
codeword against 3,400, 49.0 mW.

engine-signoff-8
----------------

The engine's part of the release run (cluster-signoff-12, commit 31b5b3f)
gave SIGNOFF PASS on the same layout as engine-signoff-5, now with the bench's
ring-reset run with programmed registers: setup +83.2 ps at SS, hold +5.6 ps
at FF, 30 of 30 drawn mutants caught, 3,110 cycles per codeword against
3,400, 49.0 mW.
