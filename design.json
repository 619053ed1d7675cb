{
  "top": "pennon_ofdm",
  "files": [
    "rtl/canceller_coefficients.sv",
    "rtl/canceller_cordic.sv",
    "rtl/canceller_cordic_table.sv",
    "rtl/canceller_frequency_line.sv",
    "rtl/canceller_multiplier.sv",
    "rtl/channel_angle.sv",
    "rtl/channel_dot.sv",
    "rtl/channel_multiplier.sv",
    "rtl/channel_phase_rom.sv",
    "rtl/channel_rotator.sv",
    "rtl/channel_tracker.sv",
    "rtl/channel_unit.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/config_regs.sv",
    "rtl/correlator_delay_line.sv",
    "rtl/correlator_multiplier.sv",
    "rtl/cp_correlator.sv",
    "rtl/fe_receiver.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_multiplier.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/frame_capture.sv",
    "rtl/host_canceller.sv",
    "rtl/output_fifo.sv",
    "rtl/output_port.sv",
    "rtl/output_tracker.sv",
    "rtl/pennon_ofdm.sv",
    "rtl/receiver_control.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_select.sv",
    "rtl/sideband_splitter.sv",
    "rtl/splitter_coefficients.sv",
    "rtl/splitter_multiplier.sv",
    "rtl/splitter_round.sv",
    "rtl/splitter_sine_table.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.215,
      "target_ns": 12.215
    },
    {
      "port": "clk_dec",
      "period_ns": 24.43,
      "target_ns": 24.43
    },
    {
      "port": "clk_fe",
      "period_ns": 83.96,
      "target_ns": 83.96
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
      "port": "rst_dec_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pennon_ofdm_tb",
    "files": [
      "tb/pennon_ofdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=offset",
      "+test=drift_plus",
      "+test=drift_minus",
      "+test=framing",
      "+test=fe_stop",
      "+test=mode_change",
      "+test=config_status",
      "+test=backpressure",
      "+test=reset_fe",
      "+test=reset_core",
      "+test=reset_dec"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pennon_ofdm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Festival and Carnival OFDM transceiver ASICs (reference paper)"
    ]
  }
}
