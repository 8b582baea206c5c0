{
  "top": "cwd_rx",
  "files": [
    "rtl/cwd_sync.sv",
    "rtl/cwd_reset_sync.sv",
    "rtl/cwd_clock_gate.sv",
    "rtl/cwd_sram_256x16.sv",
    "rtl/cwd_sram_256x48.sv",
    "rtl/cwd_enable.sv",
    "rtl/cwd_nco.sv",
    "rtl/cwd_lane.sv",
    "rtl/cwd_adder_tree.sv",
    "rtl/cwd_cic.sv",
    "rtl/cwd_hb_coef_port.sv",
    "rtl/cwd_hb_mac.sv",
    "rtl/cwd_halfband.sv",
    "rtl/cwd_dc_canceller.sv",
    "rtl/cwd_output.sv",
    "rtl/cwd_cmd_fifo.sv",
    "rtl/cwd_command.sv",
    "rtl/cwd_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.0, "target_ns": 7.0},
    {"port": "fabric_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cwd_rx_tb",
    "files": ["tb/cwd_rx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=full_scale +seed=2",
      "+test=impulse +seed=3",
      "+test=tones +seed=4",
      "+test=config +seed=5",
      "+test=kbounds +seed=6",
      "+test=overflow +seed=7",
      "+test=resets +seed=8",
      "+test=marker_drop +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwd_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cwd_rx_func.sdc"]},
  "goal": {"figure": "cycles_per_sample", "claimed": 2048},
  "lineage": {"kind": "own", "documents": []}
}
