{
  "top": "dunker_acq",
  "files": [
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_2048x39.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/lane/lane_pkg.sv",
    "rtl/lane/acq_lane.sv",
    "rtl/lane/carry_save_tree.sv",
    "rtl/lane/chirp_generator.sv",
    "rtl/lane/complex_multiplier.sv",
    "rtl/lane/fft_address.sv",
    "rtl/lane/fft_booth_encode.sv",
    "rtl/lane/fft_butterfly.sv",
    "rtl/lane/fft_carry_save.sv",
    "rtl/lane/fft_engine.sv",
    "rtl/lane/fft_product_sum.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/load_pass.sv",
    "rtl/lane/path_multipliers.sv",
    "rtl/lane/phasor_address.sv",
    "rtl/lane/phasor_rotate.sv",
    "rtl/lane/post_pass.sv",
    "rtl/lane/product_pass.sv",
    "rtl/lane/ramp_generator.sv",
    "rtl/lane/spec_pass.sv",
    "rtl/lane/table_lookup.sv",
    "rtl/lane/working_buffer.sv",
    "rtl/top/block_reader.sv",
    "rtl/top/capture_control.sv",
    "rtl/top/code_generator.sv",
    "rtl/top/dunker_acq.sv",
    "rtl/top/playback_assembler.sv",
    "rtl/top/reference_broadcast.sv",
    "rtl/top/reg_port_bridge.sv",
    "rtl/top/register_file.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/sample_packer.sv",
    "rtl/top/search_core.sv",
    "rtl/top/sequencer.sv",
    "rtl/top/spectrum_store.sv",
    "rtl/top/surface_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "smp_clk",
      "period_ns": 61.035,
      "target_ns": 61.035
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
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
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dunker_acq_tb",
    "files": [
      "tb/dunker_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=live",
      "+test=live_mode",
      "+test=live_start",
      "+test=core_reset",
      "+test=smp_reset",
      "+test=reg_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_256x32",
    "acq_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dunker_acq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypothesis_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Resource-efficient parallel acquisition architectures for modernized GNSS signals"
    ]
  }
}
