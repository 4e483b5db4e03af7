{
  "top": "dpc_tile",
  "files": [
    "rtl/common/dpc_pkg.sv",
    "rtl/common/dpc_clock_gate.sv",
    "rtl/common/dpc_clock_mux.sv",
    "rtl/common/dpc_link_rx.sv",
    "rtl/common/dpc_link_tx.sv",
    "rtl/common/dpc_reset_sync.sv",
    "rtl/common/dpc_reset_seen.sv",
    "rtl/common/dpc_sram_256x128.sv",
    "rtl/common/dpc_sram_256x64.sv",
    "rtl/common/dpc_sync.sv",
    "rtl/cluster/dpc_alu.sv",
    "rtl/cluster/dpc_bmu.sv",
    "rtl/cluster/dpc_byte_adder.sv",
    "rtl/cluster/dpc_byte_switch.sv",
    "rtl/cluster/dpc_cluster.sv",
    "rtl/cluster/dpc_cluster_clock.sv",
    "rtl/cluster/dpc_cluster_dma.sv",
    "rtl/cluster/dpc_element.sv",
    "rtl/cluster/dpc_multiplier.sv",
    "rtl/cluster/dpc_quad.sv",
    "rtl/cluster/dpc_stall.sv",
    "rtl/cluster/dpc_switch_buffer.sv",
    "rtl/cluster/dpc_switch_router.sv",
    "rtl/cluster/dpc_word_switch.sv",
    "rtl/top/dpc_apb_regs.sv",
    "rtl/top/dpc_axi_manager.sv",
    "rtl/top/dpc_axi_station.sv",
    "rtl/top/dpc_clock_root.sv",
    "rtl/top/dpc_loader.sv",
    "rtl/top/dpc_loader_clock.sv",
    "rtl/top/dpc_loader_relay.sv",
    "rtl/top/dpc_sleep_ctrl.sv",
    "rtl/top/dpc_staging_buffer.sv",
    "rtl/top/dpc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpc_tile_tb",
    "files": [
      "tb/tb_axi_memory.sv",
      "tb/dpc_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=loader",
      "+test=backpressure",
      "+test=sleep",
      "+test=idle",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=axi_error",
      "+test=routes",
      "+test=stalls",
      "+test=isa",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "dpc_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dpc_tile.func.sdc",
      "constraints/dpc_tile.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_element_ops_per_cluster_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Wave Accelerates Deep Learning, Microprocessor Report, October 2016"
    ]
  }
}
