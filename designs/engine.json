{
  "top": "ldpc_engine",
  "files": [
    "rtl/common/ldpc_sync.sv",
    "rtl/common/ldpc_clock_gate.sv",
    "rtl/common/ldpc_skid_buffer.sv",
    "rtl/common/ldpc_ring_node.sv",
    "rtl/common/ldpc_ring_crossing.sv",
    "rtl/common/ldpc_sram_256x128.sv",
    "rtl/common/ldpc_sram_256x64.sv",
    "rtl/common/ldpc_sram_128x64.sv",
    "rtl/engine/ldpc_bit_rotator.sv",
    "rtl/engine/ldpc_check.sv",
    "rtl/engine/ldpc_check_array.sv",
    "rtl/engine/ldpc_col_rom.sv",
    "rtl/engine/ldpc_egress.sv",
    "rtl/engine/ldpc_engine_ring.sv",
    "rtl/engine/ldpc_fa_stage.sv",
    "rtl/engine/ldpc_flip_engine.sv",
    "rtl/engine/ldpc_ingress.sv",
    "rtl/engine/ldpc_layer_rom.sv",
    "rtl/engine/ldpc_port_scheduler.sv",
    "rtl/engine/ldpc_result_copy.sv",
    "rtl/engine/ldpc_result_queue.sv",
    "rtl/engine/ldpc_sequencer.sv",
    "rtl/engine/ldpc_shift_arbiter.sv",
    "rtl/engine/ldpc_shift_grant.sv",
    "rtl/engine/ldpc_shifter.sv",
    "rtl/engine/ldpc_syndrome_banks.sv",
    "rtl/engine/ldpc_syndrome_loader.sv",
    "rtl/engine/ldpc_vnode.sv",
    "rtl/engine/ldpc_vnode_array.sv",
    "rtl/engine/ldpc_engine.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ldpc_engine_tb",
    "files": [
      "tb/ldpc_tb_pins.sv",
      "tb/ldpc_tb_pkg.sv",
      "tb/ldpc_engine_env.sv",
      "tb/engine_tb.sv"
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
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/settings.tcl",
    "sdc": [
      "constraints/engine_func.sdc"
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
