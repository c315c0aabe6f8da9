{
  "top": "zdec_top",
  "files": [
    "rtl/zdec_pkg.sv",
    "rtl/zdec_fifo.sv",
    "rtl/zdec_sram_256x128.sv",
    "rtl/zdec_sram_256x64.sv",
    "rtl/zdec_sram_256x34.sv",
    "rtl/zdec_clock_gate.sv",
    "rtl/zdec_engine.sv",
    "rtl/zdec_ring.sv",
    "rtl/zdec_ring_align.sv",
    "rtl/zdec_hdr_parse.sv",
    "rtl/zdec_litbuf.sv",
    "rtl/zdec_fill.sv",
    "rtl/zdec_slot.sv",
    "rtl/zdec_literals.sv",
    "rtl/zdec_huf_decoder.sv",
    "rtl/zdec_huf_fetch.sv",
    "rtl/zdec_lit_copy.sv",
    "rtl/zdec_lit_writer.sv",
    "rtl/zdec_sequences.sv",
    "rtl/zdec_seq_reader.sv",
    "rtl/zdec_seq_resolver.sv",
    "rtl/zdec_seq_values.sv",
    "rtl/zdec_fse_decoder.sv",
    "rtl/zdec_fse_predefined.sv",
    "rtl/zdec_fse_tables.sv",
    "rtl/zdec_exec_core.sv",
    "rtl/zdec_exec_bytes.sv",
    "rtl/zdec_exec_dict.sv",
    "rtl/zdec_exec_literals.sv",
    "rtl/zdec_sram_256x256.sv",
    "rtl/zdec_sync2.sv",
    "rtl/zdec_reset_sync.sv",
    "rtl/zdec_top.sv",
    "rtl/zdec_top_edge.sv",
    "rtl/zdec_top_return.sv",
    "rtl/zdec_desc_queue.sv",
    "rtl/zdec_dispatch.sv",
    "rtl/zdec_cpl.sv",
    "rtl/zdec_axi_rd.sv",
    "rtl/zdec_axi_rd_burst.sv",
    "rtl/zdec_axi_wr.sv",
    "rtl/zdec_axi_wr_pack.sv",
    "rtl/zdec_reg.sv",
    "rtl/zdec_reg_port.sv",
    "rtl/zdec_loader.sv",
    "rtl/zdec_ctx.sv",
    "rtl/zdec_ctx_bank.sv",
    "rtl/zdec_content.sv",
    "rtl/zdec_content_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zdec_tb",
    "files": [
      "tb/zdec_tb_axi_mem.sv",
      "tb/zdec_tb_reg_host.sv",
      "tb/zdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=errors",
      "+test=reload",
      "+test=short,status_queue",
      "+test=reset_clk",
      "+test=reset_reg,reset_load",
      "+test=reset_min",
      "+test=mixed +seed=7",
      "+test=raw",
      "+test=streams",
      "+test=rates"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/zdec_model.py",
  "macros": [
    "zdec_engine",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zdec_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_per_width",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
