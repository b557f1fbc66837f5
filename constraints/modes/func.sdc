# functional mode, shared by every release: the core clock's period and setup uncertainty come from the
# setting that the entry file sources first (core_period and core_setup_uncertainty, in ns)

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# link clock
create_clock -name link_clk -period 20.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.6 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# ring clock
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins held low, so the clock muxes, the reset synchronizers and the scan muxes take their functional side
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# rst_n asserts asynchronously and each domain releases it through its own reset_sync, so it gets a bound instead of a clock
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# sample link
set_input_delay -clock link_clk -max 13.0 [get_ports {link_data[*] link_valid link_start}]
set_input_delay -clock link_clk -min 2.0 [get_ports {link_data[*] link_valid link_start}]
set_output_delay -clock link_clk -max 8.0 [get_ports link_stall]
set_output_delay -clock link_clk -min 0.0 [get_ports link_stall]

# map port
set_output_delay -clock link_clk -max 8.0 [get_ports {map_data[*] map_valid}]
set_output_delay -clock link_clk -min 0.0 [get_ports {map_data[*] map_valid}]

# control ring
set_input_delay -clock ring_clk -max 40.0 [get_ports {ring_sel ring_in}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_sel ring_in}]
set_output_delay -clock ring_clk -max 40.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# into the core clock
set pixel_fifo u_core.u_link_rx.u_pixel_fifo
set map_fifo u_core.u_map.u_map_fifo

# gray pointers are bounded by the faster clock's period, so that their bits arrive within one pointer step of each other
set_max_delay $core_period -ignore_clock_latency -from [get_cells $pixel_fifo.wr_gray_q*] -to [get_pins $pixel_fifo.u_wr_ptr_sync.stage1_q*/D]
set_false_path -hold -from [get_cells $pixel_fifo.wr_gray_q*] -to [get_pins $pixel_fifo.u_wr_ptr_sync.stage1_q*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_cells $map_fifo.rd_gray_q*] -to [get_pins $map_fifo.u_rd_ptr_sync.stage1_q*/D]
set_false_path -hold -from [get_cells $map_fifo.rd_gray_q*] -to [get_pins $map_fifo.u_rd_ptr_sync.stage1_q*/D]

# a pixel word is read only after its write pointer has passed the synchronizer, so it is held data bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_cells $pixel_fifo.storage_q*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells $pixel_fifo.storage_q*] -to [get_clocks core_clk]

# the ring's update, start and clear toggles are single-bit levels into a two-stage synchronizer, bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_core.u_ring.u_core_toggle_sync.stage1_q*/D]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_core.u_ring.u_core_toggle_sync.stage1_q*/D]

# the noise floor holds still from the ring load until the synchronized update toggle copies it, so one core period bounds it
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_core.u_ring.noise_floor_q*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_core.u_ring.noise_floor_q*] -to [get_clocks core_clk]

# the stream reset asserts the core's stream reset asynchronously and u_core_stream_rst_sync releases it, so one core period bounds it
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_core.u_reset_seq.stream_reset*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_core.u_reset_seq.stream_reset*] -to [get_clocks core_clk]

# into the link clock
# gray pointers are bounded by the faster clock's period, so that their bits arrive within one pointer step of each other
set_max_delay $core_period -ignore_clock_latency -from [get_cells $pixel_fifo.rd_gray_q*] -to [get_pins $pixel_fifo.u_rd_ptr_sync.stage1_q*/D]
set_false_path -hold -from [get_cells $pixel_fifo.rd_gray_q*] -to [get_pins $pixel_fifo.u_rd_ptr_sync.stage1_q*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_cells $map_fifo.wr_gray_q*] -to [get_pins $map_fifo.u_wr_ptr_sync.stage1_q*/D]
set_false_path -hold -from [get_cells $map_fifo.wr_gray_q*] -to [get_pins $map_fifo.u_wr_ptr_sync.stage1_q*/D]

# a map byte is read only after its write pointer has passed the synchronizer, so it is held data bounded by one link period
set_max_delay 20.0 -ignore_clock_latency -from [get_cells $map_fifo.storage_q*] -to [get_clocks link_clk]
set_false_path -hold -from [get_cells $map_fifo.storage_q*] -to [get_clocks link_clk]

# the restart request, the flag clear toggle, the BIST hold and the core stream state are levels into two-stage synchronizers
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_core.u_ring.u_link_ring_sync.stage1_q*/D]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_core.u_ring.u_link_ring_sync.stage1_q*/D]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_core.u_ring.u_link_hold_sync.stage1_q*/D u_core.u_stream_active_sync.stage1_q*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_core.u_ring.u_link_hold_sync.stage1_q*/D u_core.u_stream_active_sync.stage1_q*/D}]

# into the ring clock
# status flags are single-bit levels into two-stage synchronizers, bounded by one ring period
set_max_delay 100.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_core.u_ring.u_core_status_sync.stage1_q*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_core.u_ring.u_core_status_sync.stage1_q*/D]
set_max_delay 100.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_pins u_core.u_ring.u_link_status_sync.stage1_q*/D]
set_false_path -hold -from [get_clocks link_clk] -to [get_pins u_core.u_ring.u_link_status_sync.stage1_q*/D]

# the signatures hold still once done has risen, and the chain captures them only after done has passed its synchronizer
set_max_delay 100.0 -ignore_clock_latency -from [get_cells {u_core.u_bist.buffer_misr_q* u_core.u_bist.map_misr_q*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {u_core.u_bist.buffer_misr_q* u_core.u_bist.map_misr_q*}] -to [get_clocks ring_clk]
