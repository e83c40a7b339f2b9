{
  "top": "cpr_top",
  "files": [
    "rtl/common/cpr_clock_gate.sv",
    "rtl/common/cpr_gated_line.sv",
    "rtl/common/cpr_sync.sv",
    "rtl/common/cpr_reset_sync.sv",
    "rtl/common/cpr_ram_64x64.sv",
    "rtl/common/cpr_ram_32x46.sv",
    "rtl/common/cpr_ram_256x32.sv",
    "rtl/partition/cpr_cos_sin_table.sv",
    "rtl/partition/cpr_derotate.sv",
    "rtl/partition/cpr_slicer.sv",
    "rtl/partition/cpr_residual.sv",
    "rtl/partition/cpr_framer.sv",
    "rtl/partition/cpr_pilot_wait.sv",
    "rtl/partition/cpr_coarse_derotator.sv",
    "rtl/partition/cpr_fine_tracker.sv",
    "rtl/partition/cpr_final_corrector.sv",
    "rtl/partition/cpr_partition.sv",
    "rtl/top/cpr_stream_input.sv",
    "rtl/top/cpr_stream_output.sv",
    "rtl/top/cpr_complex_multiplier.sv",
    "rtl/top/cpr_cordic.sv",
    "rtl/top/cpr_pilot_demod.sv",
    "rtl/top/cpr_joint_estimator.sv",
    "rtl/top/cpr_phase_broadcast.sv",
    "rtl/top/cpr_control_reset.sv",
    "rtl/top/cpr_ahb_slave.sv",
    "rtl/top/cpr_config_crossing.sv",
    "rtl/top/cpr_status_crossing.sv",
    "rtl/top/cpr_pilot_access_crossing.sv",
    "rtl/top/cpr_control.sv",
    "rtl/top/cpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpr_top_tb",
    "files": [
      "tb/cpr_ahb_monitor.sv",
      "build/bench/tb/cpr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/bench/cases",
      "+test=qam16_noise +fabric_period_ns=2.513 +cases=build/bench/cases",
      "+test=qam64_noise +fabric_period_ns=2.513 +cases=build/bench/cases",
      "+test=config_change +cases=build/bench/cases",
      "+test=marker +cases=build/bench/cases",
      "+test=idle_gap +fabric_period_ns=2.513 +cases=build/bench/cases",
      "+test=reset_dsp +cases=build/bench/cases",
      "+test=reset_fabric +cases=build/bench/cases",
      "+test=reset_min +fabric_period_ns=2.513 +cases=build/bench/cases",
      "+test=ahb_pilot +cases=build/bench/cases",
      "+test=ahb_protocol +fabric_period_ns=2.513 +cases=build/bench/cases",
      "+test=frame_restart +cases=build/bench/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "cpr_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpr_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
