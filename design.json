{
  "top": "jbd_top",
  "files": [
    "rtl/jbd_pkg.sv",
    "rtl/jbd_bist.sv",
    "rtl/jbd_bist_collar.sv",
    "rtl/jbd_clock_gate.sv",
    "rtl/jbd_compositor.sv",
    "rtl/jbd_context_store.sv",
    "rtl/jbd_csr.sv",
    "rtl/jbd_decision_path.sv",
    "rtl/jbd_generic_context.sv",
    "rtl/jbd_huffman_decoder.sv",
    "rtl/jbd_integer_decoder.sv",
    "rtl/jbd_line_buffers.sv",
    "rtl/jbd_mq_decoder.sv",
    "rtl/jbd_mq_state_table.sv",
    "rtl/jbd_page_engine.sv",
    "rtl/jbd_page_path.sv",
    "rtl/jbd_refine_context.sv",
    "rtl/jbd_reg_bridge.sv",
    "rtl/jbd_region_control.sv",
    "rtl/jbd_reset_sync.sv",
    "rtl/jbd_skid_buffer.sv",
    "rtl/jbd_sram_2048x39.sv",
    "rtl/jbd_sram_256x128.sv",
    "rtl/jbd_sram_256x32.sv",
    "rtl/jbd_sram_256x34.sv",
    "rtl/jbd_sram_256x64.sv",
    "rtl/jbd_stream_in.sv",
    "rtl/jbd_symbol_path.sv",
    "rtl/jbd_symbol_store.sv",
    "rtl/jbd_sync.sv",
    "rtl/jbd_text_region.sv",
    "rtl/jbd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jbd_tb",
    "files": [
      "tb/jbd_tb_handshake_check.sv",
      "tb/jbd_tb_page_memory.sv",
      "tb/jbd_tb_register_host.sv",
      "tb/jbd_tb_stream_source.sv",
      "tb/jbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=generic",
      "+test=refinement",
      "+test=dictionary",
      "+test=text_arith",
      "+test=text_huffman",
      "+test=resets",
      "+test=bist",
      "+test=errors",
      "+test=backpressure",
      "+test=refinement_typical",
      "+test=reset_access"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jbd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
