{
  "top": "clu_top",
  "files": [
    "rtl/clu_async_fifo.v",
    "rtl/clu_axi.v",
    "rtl/clu_bank.v",
    "rtl/clu_chan_config.v",
    "rtl/clu_chan_entry.v",
    "rtl/clu_chan_hash.v",
    "rtl/clu_chan_miss.v",
    "rtl/clu_chan_pick.v",
    "rtl/clu_chan_port.v",
    "rtl/clu_chan_request.v",
    "rtl/clu_chan_result.v",
    "rtl/clu_channel.v",
    "rtl/clu_clk_gate.v",
    "rtl/clu_idle.v",
    "rtl/clu_insert.v",
    "rtl/clu_regs.v",
    "rtl/clu_reset_sync.v",
    "rtl/clu_sram_data.v",
    "rtl/clu_sram_tag.v",
    "rtl/clu_sync.v",
    "rtl/clu_top.v",
    "rtl/clu_xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "port_clk0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clu_tb",
    "files": [
      "tb/clu_tb_pkg.sv",
      "tb/clu_host_model.sv",
      "tb/clu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=miss",
      "+test=insert",
      "+test=errors",
      "+test=ahb",
      "+test=gating",
      "+test=reset_port",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_all",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/clu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "clu_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/clu_top.cfg.tcl",
    "sdc": [
      "constraints/clu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}