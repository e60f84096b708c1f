{
  "top": "cpr_subcarrier",
  "files": [
    "rtl/cpr_clock_gate.v",
    "rtl/cpr_line_ram.v",
    "rtl/cpr_deskew.v",
    "rtl/cpr_reskew.v",
    "rtl/cpr_angle_unit.v",
    "rtl/cpr_angle_array.v",
    "rtl/cpr_phase_delay.v",
    "rtl/cpr_derotator.v",
    "rtl/cpr_subcarrier.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "slioch_cpr_tb",
    "instance": "dut.u_sc0",
    "files": [
      "rtl/cpr_sync.v",
      "rtl/cpr_reset_sync.v",
      "rtl/cpr_adder_tree.v",
      "rtl/cpr_window.v",
      "rtl/cpr_min_tree.v",
      "rtl/cpr_argmin.v",
      "rtl/cpr_unwrap.v",
      "rtl/cpr_estimator.v",
      "rtl/cpr_regport.v",
      "rtl/cpr_regfile.v",
      "rtl/cpr_mbist.v",
      "rtl/cpr_tap.v",
      "rtl/slioch_cpr.v",
      "tb/slioch_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/phase_noise"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=deskew +seed=2",
      "+test=resets +seed=3",
      "+test=config +seed=4",
      "+test=regport +seed=5",
      "+test=mbist +seed=6",
      "+test=mbist +sram_fault=5 +seed=7",
      "+test=tap +seed=8",
      "+test=model_case",
      "+test=mbist +sram_fault=12 +seed=9",
      "+test=mbist +sram_fault=11 +seed=10",
      "+test=enable_edges +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_subcarrier/settings.tcl",
    "sdc": [
      "constraints/cpr_subcarrier_1100.func.sdc"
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
