rtl/eng_pkg.sv
rtl/eng_twiddle.sv
rtl/eng_schedule.sv
rtl/eng_banks.sv
rtl/eng_butterfly.sv
rtl/sram_256x64.sv
rtl/clock_gate.sv
rtl/fft_engine.sv
tb/models/fakeram_256x64.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/engine/engine_smoke_tb.sv
