${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
tb/sram_1024x64_model.sv
tb/sram_256x48_model.sv
tb/acq_ring_host.sv
tb/acq_frontend.sv
tests/gate/power_tb.sv
