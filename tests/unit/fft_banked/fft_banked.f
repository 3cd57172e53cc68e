tests/unit/fft_banked/fft_banked_tb.sv
rtl/acq_clock_gate.sv
rtl/acq_fft.sv
rtl/acq_fft_butterfly.sv
rtl/acq_fft_counter.sv
rtl/acq_fft_rotator.sv
rtl/acq_fft_rotator8.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
