{
  "top": "pcs_tile",
  "files": [
    "rtl/pcs_pkg.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/tx_link_port.sv",
    "rtl/tx_packer.sv",
    "rtl/rs_encoder.sv",
    "rtl/tx_elastic_buffer.sv",
    "rtl/tx_gearbox.sv",
    "rtl/rx_gearbox.sv",
    "rtl/rx_elastic_buffer.sv",
    "rtl/rx_syndrome.sv",
    "rtl/rx_descrambler.sv",
    "rtl/lane_enable_control.sv",
    "rtl/pcs_lane.sv",
    "rtl/sram_32x46.sv",
    "rtl/tx_relay.sv",
    "rtl/packet_buffer.sv",
    "rtl/rx_release.sv",
    "rtl/lane_stats.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/gf_multiply.sv",
    "rtl/gf_square.sv",
    "rtl/gf_norm_inverse.sv",
    "rtl/berlekamp_massey_initial.sv",
    "rtl/berlekamp_massey_final.sv",
    "rtl/chien_search.sv",
    "rtl/root_select.sv",
    "rtl/forney.sv",
    "rtl/rs_decoder.sv",
    "rtl/pcs_tile.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.3332,
      "target_ns": 1.3332
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.3332,
      "target_ns": 1.3332
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.3332,
      "target_ns": 1.3332
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.3332,
      "target_ns": 1.3332
    },
    {
      "port": "rx_clk4",
      "period_ns": 1.3332,
      "target_ns": 1.3332
    },
    {
      "port": "rx_clk5",
      "period_ns": 1.3332,
      "target_ns": 1.3332
    },
    {
      "port": "rx_clk6",
      "period_ns": 1.3332,
      "target_ns": 1.3332
    },
    {
      "port": "rx_clk7",
      "period_ns": 1.3332,
      "target_ns": 1.3332
    },
    {
      "port": "tx_clk0",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "tx_clk1",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "tx_clk2",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "tx_clk3",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "tx_clk4",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "tx_clk5",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "tx_clk6",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "tx_clk7",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "scan_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcs_tile_tb",
    "files": [
      "tb/pcs_tb_pkg.sv",
      "tb/fakeram_32x46.sv",
      "tb/far_end.sv",
      "tb/link_layer.sv",
      "tb/pcs_tile_tb.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm_fast",
      "+test=ppm_slow_ssc",
      "+test=line_errors",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_rx",
      "+test=reset_tx",
      "+test=lane_enable",
      "+test=bringup_idle",
      "+test=odd_stop",
      "+test=axi_collide"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pcs_model.py",
  "macros": [
    "fakeram_32x46",
    "pcs_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_tile/config.mk",
    "sdc": [
      "constraints/pcs_tile_func.sdc"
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
