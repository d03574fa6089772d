{
  "top": "masvingo_fft",
  "files": [
    "build/masvingo_fft_spare/src/rtl/eng_pkg.sv",
    "build/masvingo_fft_spare/src/rtl/clock_gate.sv",
    "build/masvingo_fft_spare/src/rtl/sram_256x64.sv",
    "build/masvingo_fft_spare/src/rtl/sync_2ff.sv",
    "build/masvingo_fft_spare/src/rtl/reset_sync.sv",
    "build/masvingo_fft_spare/src/rtl/async_fifo.sv",
    "build/masvingo_fft_spare/src/rtl/map_addr.sv",
    "build/masvingo_fft_spare/src/rtl/eng_twiddle.sv",
    "build/masvingo_fft_spare/src/rtl/eng_butterfly.sv",
    "build/masvingo_fft_spare/src/rtl/eng_banks.sv",
    "build/masvingo_fft_spare/src/rtl/eng_schedule.sv",
    "build/masvingo_fft_spare/src/rtl/fft_engine.sv",
    "build/masvingo_fft_spare/src/rtl/net_rx.sv",
    "build/masvingo_fft_spare/src/rtl/rx_steer.sv",
    "build/masvingo_fft_spare/src/rtl/cfg.sv",
    "build/masvingo_fft_spare/src/rtl/pass_ctl.sv",
    "build/masvingo_fft_spare/src/rtl/out_path.sv",
    "build/masvingo_fft_spare/src/rtl/net_tx.sv",
    "build/masvingo_fft_spare/src/rtl/grid_if.sv",
    "build/masvingo_fft_spare/src/rtl/masvingo_fft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_grid",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_grid_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "masvingo_fft_tb",
    "files": [
      "build/masvingo_fft_spare/src/tb/models/fakeram_256x64.sv",
      "build/masvingo_fft_spare/src/tb/fft_reference_pkg.sv",
      "build/masvingo_fft_spare/src/tb/masvingo_bench_pkg.sv",
      "build/masvingo_fft_spare/src/tb/masvingo_fft_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=transform +seed=2",
      "+test=backpressure +seed=3",
      "+test=scaling +seed=4",
      "+test=early_fragment +seed=5",
      "+test=drops +seed=6",
      "+test=core_reset +seed=7",
      "+test=grid_reset_in +seed=8",
      "+test=grid_reset_out +seed=9",
      "+test=exchange +seed=10",
      "+test=transmit +seed=11",
      "+test=landing +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fft_model.py",
  "macros": [
    "fakeram_256x64",
    "fft_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/masvingo_fft.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dimension_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
