{
  "top": "nmb",
  "files": [
    "rtl/common/nmb_clock_gate.sv",
    "rtl/common/nmb_clock_invert.sv",
    "rtl/common/nmb_clock_mux.sv",
    "rtl/common/nmb_reset_sync.sv",
    "rtl/common/nmb_sync.sv",
    "rtl/port/nmb_fabric_port.sv",
    "rtl/port/nmb_gray_counter.sv",
    "rtl/port/nmb_local_arbiter.sv",
    "rtl/port/nmb_port.sv",
    "rtl/port/nmb_reorder_buffer.sv",
    "rtl/port/nmb_rx_fifo.sv",
    "rtl/port/nmb_rx_link.sv",
    "rtl/port/nmb_tx_link.sv",
    "rtl/port/nmb_unpacker.sv",
    "rtl/top/nmb.sv",
    "rtl/top/nmb_ahb_regs.sv",
    "rtl/top/nmb_bank.sv",
    "rtl/top/nmb_bank_arbiter.sv",
    "rtl/top/nmb_bank_tap.sv",
    "rtl/top/nmb_pass_through.sv",
    "rtl/top/nmb_reset_bridge.sv",
    "rtl/top/nmb_response_crossbar.sv",
    "rtl/top/nmb_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk7",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nmb_tb",
    "files": [
      "tb/nmb_tb_pkg.sv",
      "tb/nmb_tb_node.sv",
      "tb/nmb_tb_fabric.sv",
      "tb/nmb_tb_ahb.sv",
      "tb/nmb_tb_pass.sv",
      "tb/nmb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=stream",
      "+test=fabric",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_noc",
      "+test=parity",
      "+test=window",
      "+test=ordering",
      "+test=reset_edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/nmb_ref.py",
  "macros": [
    "fakeram_256x64",
    "nmb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nmb/config.mk",
    "sdc": [
      "constraints/nmb.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
