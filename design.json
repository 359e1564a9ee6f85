{
  "top": "koheru_ptu",
  "files": [
    "rtl/ptu_clock_gate.sv",
    "rtl/ptu_sincos.sv",
    "rtl/ptu_csr.sv",
    "rtl/ptu_smp_in.sv",
    "rtl/ptu_iqc.sv",
    "rtl/ptu_farrow.sv",
    "rtl/ptu_nco.sv",
    "rtl/ptu_fft_out.sv",
    "rtl/ptu_loop.sv",
    "rtl/ptu_sample_path.sv",
    "rtl/ptu_sram_2048x39.sv",
    "rtl/ptu_tone_queue.sv",
    "rtl/ptu_tone_lane.sv",
    "rtl/ptu_det_out.sv",
    "rtl/ptu_tone_buf.sv",
    "rtl/ptu_cordic_vec.sv",
    "rtl/ptu_pilot_rf.sv",
    "rtl/ptu_lsq.sv",
    "rtl/ptu_estimator.sv",
    "rtl/koheru_ptu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 0.83333, "target_ns": 0.83333},
    {"port": "aclk", "period_ns": 1.66666, "target_ns": 1.66666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "koheru_ptu_tb",
    "files": ["tb/koheru_ptu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=minus40",
      "+test=exit3",
      "+test=late",
      "+test=clk_reset",
      "+test=aclk_reset",
      "+test=tone_order",
      "+test=status_race",
      "+test=restart",
      "+test=fill_stress",
      "+test=axi",
      "+test=update_delay0,corner_pulse,corner_fit,pilot_zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ptu_model.py",
  "macros": ["fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/kit.tcl",
    "sdc": ["flow/sdc/koheru_ptu_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
