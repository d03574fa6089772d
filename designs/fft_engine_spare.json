{
  "top": "fft_engine",
  "files": [
    "rtl/eng_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/eng_twiddle.sv",
    "rtl/eng_butterfly.sv",
    "rtl/eng_banks.sv",
    "rtl/eng_schedule.sv",
    "rtl/fft_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "masvingo_fft_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/async_fifo.sv",
      "rtl/map_addr.sv",
      "rtl/net_rx.sv",
      "rtl/rx_steer.sv",
      "rtl/cfg.sv",
      "rtl/pass_ctl.sv",
      "rtl/out_path.sv",
      "rtl/net_tx.sv",
      "rtl/grid_if.sv",
      "rtl/masvingo_fft.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/fft_reference_pkg.sv",
      "tb/masvingo_bench_pkg.sv",
      "tb/masvingo_fft_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_engine_nw",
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
      "+test=transmit +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fft_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fft_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
