# core clock, which also clocks the link and ring registers through their clock muxes
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# capture: core_clk at both clock muxes and the reset synchronizers bypassed, with the scan path off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# rst_n is held high through a capture, since in test mode it clears the scan flops directly
set_case_analysis 1 [get_ports rst_n]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# tester ports, as in shift
set data_inputs [get_ports {link_data[*] link_valid link_start ring_sel ring_in}]
set_input_delay -clock core_clk -max 10.0 $data_inputs
set_input_delay -clock core_clk -min 0.0 $data_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
