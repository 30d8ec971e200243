# clocks
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name axis_clk -period 20.0 [get_ports axis_clk]
set_clock_uncertainty -setup 0.6 [get_clocks axis_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axis_clk]

create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode holds both test controls low, so the reset synchronizers and clock gate enables are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# boundary drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# The SRAM view limits its input slew to 0.04 ns, which no cell can drive, so the flow reads a copy without it.
# The block is held to the macro library's default of 0.5 ns instead, and the SRAM pins are listed for sign-off.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# dac interface
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 4.4 [get_ports dac_*]
set_output_delay {*}$outside -min 0.0 [get_ports dac_*]

# hub interface
set_input_delay {*}$outside -max 6.0 [get_ports -filter "direction == input" hub_*]
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" hub_*]
set_output_delay {*}$outside -max 6.0 [get_ports -filter "direction == output" hub_*]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" hub_*]

# core scan chains and test controls
set_input_delay {*}$outside -max 5.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en test_mode}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# axi4-stream slave
set outside [at_mean_arrival axis_clk]
set_input_delay {*}$outside -max 9.0 [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$outside -min 0.0 [get_ports -filter "direction == input" s_axis_*]
set_output_delay {*}$outside -max 9.0 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# axis scan chain
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]

# register ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 20.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$outside -max 20.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# ring scan chain
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# resets
# Each reset is asserted asynchronously in its own domain and released through a reset synchronizer. Where its copy in
# another domain clears registers that a third party samples, that synchronizer also asserts at a clock edge.
# They are bounded to one core period instead of a port budget, and their removal is left to the synchronizers.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {core_rst_n axis_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axis_rst_n ring_rst_n}]

# crossings between the asynchronous clocks
# The ingress FIFO's Gray write pointer reaches core_clk through synchronizers and its words are qualified by it.
# Bound them to one core period and drop hold, which has no meaning between unrelated edges.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks axis_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks axis_clk] -to [get_clocks core_clk]

# The ingress FIFO's Gray read pointer returns to axis_clk through synchronizers, bounded and without hold likewise.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks axis_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axis_clk]

# The ring request toggle reaches core_clk through a synchronizer and qualifies the held address and write data.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The core acknowledge toggle reaches ring_clk through a synchronizer and qualifies the held read data.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
