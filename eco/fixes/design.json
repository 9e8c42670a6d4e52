{
  "top": "prach",
  "files": [
    "build/fixes/rtl/prach_sync.sv",
    "build/fixes/rtl/prach_reset_sync.sv",
    "build/fixes/rtl/prach_icg.sv",
    "build/fixes/rtl/prach_clk_or.sv",
    "build/fixes/rtl/prach_occ.sv",
    "build/fixes/rtl/prach_clk_switch.sv",
    "build/fixes/rtl/prach_regport.sv",
    "build/fixes/rtl/prach_cfg_target.sv",
    "build/fixes/rtl/prach_passthrough.sv",
    "build/fixes/rtl/prach_sram_occ.sv",
    "build/fixes/rtl/prach_sram_phase.sv",
    "build/fixes/rtl/prach_sram_delay.sv",
    "build/fixes/rtl/prach_sram_profile.sv",
    "build/fixes/rtl/prach_async_fifo.sv",
    "build/fixes/rtl/prach_ingress.sv",
    "build/fixes/rtl/prach_occasion_table.sv",
    "build/fixes/rtl/prach_occasion_rx_clear.sv",
    "build/fixes/rtl/prach_occasion_core_clear.sv",
    "build/fixes/rtl/prach_occasion_buffer.sv",
    "build/fixes/rtl/prach_rx_regs.sv",
    "build/fixes/rtl/prach_core_regs.sv",
    "build/fixes/rtl/prach_scheduler.sv",
    "build/fixes/rtl/prach_root_gen.sv",
    "build/fixes/rtl/prach_cmul_conj.sv",
    "build/fixes/rtl/prach_correlator.sv",
    "build/fixes/rtl/prach_ifft_halve.sv",
    "build/fixes/rtl/prach_ifft_rotate.sv",
    "build/fixes/rtl/prach_ifft_butterfly.sv",
    "build/fixes/rtl/prach_ifft_lane_butterfly.sv",
    "build/fixes/rtl/prach_ifft_delay.sv",
    "build/fixes/rtl/prach_ifft_delay_ram.sv",
    "build/fixes/rtl/prach_ifft_timing.sv",
    "build/fixes/rtl/prach_ifft_twiddle_rom.sv",
    "build/fixes/rtl/prach_ifft_booth.sv",
    "build/fixes/rtl/prach_ifft_carry_save.sv",
    "build/fixes/rtl/prach_ifft_twiddle.sv",
    "build/fixes/rtl/prach_ifft.sv",
    "build/fixes/rtl/prach_detector_power.sv",
    "build/fixes/rtl/prach_detector_plan.sv",
    "build/fixes/rtl/prach_detector_tracker.sv",
    "build/fixes/rtl/prach_detector_pending.sv",
    "build/fixes/rtl/prach_detector.sv",
    "build/fixes/rtl/prach_report_queue.sv",
    "build/fixes/rtl/prach.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "clk_rx",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "clk_cfg",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "build/fixes/tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fixes/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=interleaved",
      "+test=single_root",
      "+test=no_roots",
      "+test=backpressure",
      "+test=ncs",
      "+test=overflow",
      "+test=rst_rx",
      "+test=rst_cfg",
      "+test=rst_core",
      "+test=rst_all",
      "+test=occ"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/fixes/model/prach_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/prach_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_root",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
