{
  "top": "ldpc_cluster",
  "files": [
    "build/eco2/src/rtl/common/ldpc_reset_sync.sv",
    "build/eco2/src/rtl/common/ldpc_sync.sv",
    "build/eco2/src/rtl/common/ldpc_clock_gate.sv",
    "build/eco2/src/rtl/common/ldpc_skid_buffer.sv",
    "build/eco2/src/rtl/common/ldpc_ring_node.sv",
    "build/eco2/src/rtl/common/ldpc_ring_crossing.sv",
    "build/eco2/src/rtl/common/ldpc_sram_256x128.sv",
    "build/eco2/src/rtl/common/ldpc_sram_256x64.sv",
    "build/eco2/src/rtl/common/ldpc_sram_128x64.sv",
    "build/eco2/src/rtl/engine/ldpc_bit_rotator.sv",
    "build/eco2/src/rtl/engine/ldpc_check.sv",
    "build/eco2/src/rtl/engine/ldpc_check_array.sv",
    "build/eco2/src/rtl/engine/ldpc_col_rom.sv",
    "build/eco2/src/rtl/engine/ldpc_egress.sv",
    "build/eco2/src/rtl/engine/ldpc_engine_ring.sv",
    "build/eco2/src/rtl/engine/ldpc_fa_stage.sv",
    "build/eco2/src/rtl/engine/ldpc_flip_engine.sv",
    "build/eco2/src/rtl/engine/ldpc_ingress.sv",
    "build/eco2/src/rtl/engine/ldpc_layer_rom.sv",
    "build/eco2/src/rtl/engine/ldpc_port_scheduler.sv",
    "build/eco2/src/rtl/engine/ldpc_result_copy.sv",
    "build/eco2/src/rtl/engine/ldpc_result_queue.sv",
    "build/eco2/src/rtl/engine/ldpc_sequencer.sv",
    "build/eco2/src/rtl/engine/ldpc_shift_arbiter.sv",
    "build/eco2/src/rtl/engine/ldpc_shift_grant.sv",
    "build/eco2/src/rtl/engine/ldpc_shifter.sv",
    "build/eco2/src/rtl/engine/ldpc_syndrome_banks.sv",
    "build/eco2/src/rtl/engine/ldpc_syndrome_loader.sv",
    "build/eco2/src/rtl/engine/ldpc_vnode.sv",
    "build/eco2/src/rtl/engine/ldpc_vnode_array.sv",
    "build/eco2/src/rtl/engine/ldpc_engine.sv",
    "build/eco2/src/rtl/cluster/ldpc_cluster_bus_stage.sv",
    "build/eco2/src/rtl/cluster/ldpc_cluster_collector.sv",
    "build/eco2/src/rtl/cluster/ldpc_cluster_dispatch.sv",
    "build/eco2/src/rtl/cluster/ldpc_cluster_ingress.sv",
    "build/eco2/src/rtl/cluster/ldpc_cluster_ring.sv",
    "build/eco2/src/rtl/cluster/ldpc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_cluster_tb",
    "files": [
      "build/eco2/src/tb/ldpc_tb_pins.sv",
      "build/eco2/src/tb/ldpc_tb_pkg.sv",
      "build/eco2/src/tb/ldpc_cluster_env.sv",
      "build/eco2/src/tb/cluster_tb.sv"
    ],
    "timescale": "1ns/1ps",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=retry",
      "+test=backpressure",
      "+test=framing",
      "+test=ring",
      "+test=resets",
      "+test=one_engine",
      "+test=egress_stall",
      "+test=fa_progress",
      "+test=reset_overlap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "ldpc_engine",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/settings.tcl",
    "sdc": [
      "constraints/cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
