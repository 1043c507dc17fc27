# scan shift with no output delay, so every output that switches is untimed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
create_clock -name clk -period 50.0 [get_ports clk]
set_input_delay -clock clk -min 0.0 [all_inputs -no_clocks]
set_input_delay -clock clk -max 10.0 [all_inputs -no_clocks]
