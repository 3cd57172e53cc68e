# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# MEMORIES
# The SRAM views give A_DOUT a limit of 6.4e-14 in pF, which no load meets. The limit here is
# 64 fF, the edge of the same pins' delay tables.
set_max_capacitance 0.064 [get_pins {*/A_DOUT[*]}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ASYNCHRONOUS INPUTS
# rst_n asserts at any time and each domain releases it through its own reset synchronizer,
# so only the wire to the reset pins is bounded and hold has no meaning.
set_max_delay 9.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# capture_trigger comes from the board with no clock and is synchronized in two stages
# before the sample domain reads it, so only the wire to the first stage is bounded.
set_max_delay 9.7 -ignore_clock_latency -from [get_ports capture_trigger]
set_false_path -hold -from [get_ports capture_trigger]
