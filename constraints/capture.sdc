# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# In capture mode the test clock muxes pass core_clk to the sample and ring domains, and clock
# gates follow their enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/board.sdc

# TESTER INTERFACE
# The tester drives and strobes every data port on core_clk, the idle func clock pins included.
set tester_inputs [get_ports {sample_clk ring_clk sample_i[*] sample_q[*] ring_in ring_latch scan_in[*]}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
