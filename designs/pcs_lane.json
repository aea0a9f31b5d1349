{
  "top": "pcs_lane",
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
    "rtl/pcs_lane.sv"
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
      "port": "rx_clk",
      "period_ns": 1.3332,
      "target_ns": 1.3332
    },
    {
      "port": "tx_clk",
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcs_tile_tb",
    "files": [
      "rtl/pcs_pkg.sv",
      "rtl/sync_bits.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_gate.sv",
      "rtl/clock_mux.sv",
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
      "rtl/pcs_tile.sv",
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
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_lane/config.mk",
    "sdc": [
      "constraints/pcs_lane_func.sdc"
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
