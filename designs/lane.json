{
  "top": "sbs_lane",
  "files": [
    "build/eco/rtl/sbs_pkg.sv",
    "build/eco/rtl/sram_2p_256x32.sv",
    "build/eco/rtl/complex_multiplier.sv",
    "build/eco/rtl/sideband_former.sv",
    "build/eco/rtl/accumulator_update.sv",
    "build/eco/rtl/lms_step.sv",
    "build/eco/rtl/coefficient_port.sv",
    "build/eco/rtl/lane_clear.sv",
    "build/eco/rtl/sbs_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_top",
    "files": [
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
      "build/eco/rtl/sbs_top.sv",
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/sbs_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane_wide.sdc"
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
