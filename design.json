{
  "top": "ldpc_decoder",
  "files": [
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/copy_register.v",
    "rtl/sram_256x256.v",
    "rtl/sram_256x128.v",
    "rtl/base_matrix.v",
    "rtl/lane.v",
    "rtl/check_row.v",
    "rtl/check_store.v",
    "rtl/ctrl_fanout.v",
    "rtl/pass_ctrl.v",
    "rtl/vec_pair.v",
    "rtl/sr_ingress.v",
    "rtl/dec_egress.v",
    "rtl/axi_regs.v",
    "rtl/ldpc_decoder.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_ldpc_decoder",
    "files": [
      "tb/tb_stream_source.v",
      "tb/tb_stream_sink.v",
      "tb/tb_axi_master.v",
      "tb/tb_reset_monitor.v",
      "tb/tb_ldpc_decoder.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=handover",
      "+test=early",
      "+test=limits",
      "+test=saturation",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=framing",
      "+test=axi",
      "+test=resets +seed=1",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
