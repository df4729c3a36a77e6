{
  "top": "sbs_top",
  "files": [
    "rtl/sbs_pkg.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/complex_multiplier.sv",
    "rtl/sideband_former.sv",
    "rtl/accumulator_update.sv",
    "rtl/lms_step.sv",
    "rtl/coefficient_port.sv",
    "rtl/lane_clear.sv",
    "rtl/sbs_lane.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_or.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_clock_buffer.sv",
    "rtl/clock_select.sv",
    "rtl/spectral_port.sv",
    "rtl/lane_distribution.sv",
    "rtl/walsh_sequencer.sv",
    "rtl/axi_regs.sv",
    "rtl/bridge_axi.sv",
    "rtl/bridge_core.sv",
    "rtl/sbs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_wide",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_narrow",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_axi",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_top",
    "files": [
      "tb/tb_top.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=narrow",
      "+test=switch",
      "+test=switch_update",
      "+test=resync",
      "+test=axi",
      "+test=collide",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=saturation",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sbs_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "sbs_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top_wide.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spectrum_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
