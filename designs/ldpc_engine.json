{
  "top": "ldpc_engine",
  "files": [
    "rtl/common/ldpc_pkg.sv",
    "rtl/common/ldpc_clock_gate.sv",
    "rtl/common/ldpc_sync.sv",
    "rtl/engine/ldpc_bist.sv",
    "rtl/engine/ldpc_engine.sv",
    "rtl/engine/ldpc_fast_update.sv",
    "rtl/engine/ldpc_gf_mul_const.sv",
    "rtl/engine/ldpc_gf_permute.sv",
    "rtl/engine/ldpc_loader.sv",
    "rtl/engine/ldpc_minmax_lane.sv",
    "rtl/engine/ldpc_mode_control.sv",
    "rtl/engine/ldpc_ring_node.sv",
    "rtl/engine/ldpc_min_finder.sv",
    "rtl/engine/ldpc_sorter.sv",
    "rtl/engine/ldpc_sram_128x64.sv",
    "rtl/engine/ldpc_syndrome.sv",
    "rtl/engine/ldpc_unloader.sv"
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
      "port": "ring_in_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ldpc_decoder_tb",
    "files": [
      "rtl/top/ldpc_decoder.sv",
      "rtl/top/ldpc_dispatcher.sv",
      "rtl/top/ldpc_load_pipe.sv",
      "rtl/top/ldpc_passing_bus.sv",
      "rtl/top/ldpc_reset_sync.sv",
      "rtl/top/ldpc_return_arbiter.sv",
      "rtl/top/ldpc_return_buffer.sv",
      "rtl/top/ldpc_return_pipe.sv",
      "rtl/top/ldpc_ring_master.sv",
      "rtl/top/ldpc_stream_input.sv",
      "tb/ldpc_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine_sw",
    "plusargs": [
      "+test=workload",
      "+test=soft",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=minmax",
      "+test=corners",
      "+test=fail",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_ring +seed=1",
      "+test=bist +seed=1",
      "+test=bist_fault +stuck_mem=u_engine_n,g_post[5]. +stuck_bit=17 +stuck_value=1 +fault_engine=1 +fault_memory=5 +fault_engine3=3 +fault_memory3=5 +couple_mem=u_engine_se,g_msg[3]. +couple_row=5 +couple_bit=40 +fault_engine2=2 +fault_memory2=21 +disturb_mem=u_engine_sw,g_post[12]. +disturb_row=64 +disturb_bit=33"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "tb/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_bist_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
