set core_period 9.765625

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sample_clk -period 244.140625 [get_ports sample_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# In func mode the test clock muxes pass sample_clk and ring_clk, and clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/board.sdc

# SAMPLE INTERFACE
set sample_inputs [get_ports {sample_i[*] sample_q[*]}]
set_input_delay -clock sample_clk -max 110.0 $sample_inputs
set_input_delay -clock sample_clk -min 0.0 $sample_inputs

# RING INTERFACE
set ring_inputs [get_ports {ring_in ring_latch}]
set_input_delay -clock ring_clk -max 45.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out done frontend_enable}]
set_output_delay -clock ring_clk -max 40.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs

# SCAN PORTS
# Unused in this mode, but given a quarter of the period so that the pads stay timed.
set_input_delay -clock core_clk -max [expr {0.25 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max [expr {0.25 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# CROSSINGS
# Every transfer between core_clk and the sample or ring domain is a request and acknowledge
# handshake whose data stay still until the acknowledge returns. Only the wire delay is bounded,
# and hold across these clocks has no meaning.
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The ring's sample reset bit asserts the sample domain's reset at once, and the sample reset
# synchronizer times its release, so only the wire into the synchronizer is bounded.
set_max_delay 9.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks sample_clk]
