{
  "top": "sbs_top",
  "files": [
    "build/eco/rtl/sbs_pkg.sv",
    "build/eco/rtl/sram_2p_256x32.sv",
    "build/eco/rtl/complex_multiplier.sv",
    "build/eco/rtl/sideband_former.sv",
    "build/eco/rtl/accumulator_update.sv",
    "build/eco/rtl/lms_step.sv",
    "build/eco/rtl/coefficient_port.sv",
    "build/eco/rtl/lane_clear.sv",
    "build/eco/rtl/sbs_lane.sv",
    "build/eco/rtl/sync_cell.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/cell_clock_gate.sv",
    "build/eco/rtl/cell_clock_or.sv",
    "build/eco/rtl/cell_clock_mux.sv",
    "build/eco/rtl/cell_clock_buffer.sv",
    "build/eco/rtl/clock_select.sv",
    "build/eco/rtl/spectral_port.sv",
    "build/eco/rtl/lane_distribution.sv",
    "build/eco/rtl/walsh_sequencer.sv",
    "build/eco/rtl/axi_regs.sv",
    "build/eco/rtl/bridge_axi.sv",
    "build/eco/rtl/bridge_core.sv",
    "build/eco/rtl/sbs_top.sv"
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
      "build/eco/tb/tb_top.sv"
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
