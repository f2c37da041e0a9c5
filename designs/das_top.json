{
  "top": "das_top",
  "files": [
    "rtl/das_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_clear_first.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/group_broadcast.sv",
    "rtl/echo_store.sv",
    "rtl/sample_select.sv",
    "rtl/apodize.sv",
    "rtl/accum_row.sv",
    "rtl/das_group.sv",
    "rtl/reg_handshake.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/sync_agg.sv",
    "rtl/delay_gen.sv",
    "rtl/word_queue.sv",
    "rtl/exchange_fifo.sv",
    "rtl/exchange.sv",
    "rtl/tx_pipe.sv",
    "rtl/das_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_tx", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_tx_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "das_tb",
    "files": [
      "tb/das_tb_pkg.sv",
      "tb/echo_source.sv",
      "tb/link_source.sv",
      "tb/stream_sink.sv",
      "tb/das_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=oddinc",
      "+test=backtoback",
      "+test=late +seed=2",
      "+test=positions",
      "+test=windowend",
      "+test=abort",
      "+test=sync",
      "+test=resets",
      "+test=single"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/das_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "das_group"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/das_top/config.mk",
    "sdc": ["constraints/das_top_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
