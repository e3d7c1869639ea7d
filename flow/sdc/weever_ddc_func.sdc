# CLOCKS
create_clock -name smp_clk -period 10.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.30 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

create_clock -name rd_clk -period 12.5 [get_ports rd_clk]
set_clock_uncertainty -setup 0.375 [get_clocks rd_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rd_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: the clock muxes pass the functional clocks, the reset
# synchronizers are in use, and every flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DESIGN RULES
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# A slow edge inside a tree adds wire delay that does not track the cells
# between corners, so clock paths are held to half the data limit.
set_max_transition -clock_path 0.5 [all_clocks]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# SMP_CLK INTERFACE
# The ADC launches on the rising edge of the clock at our smp_clk pin, so its
# window refers to that edge at the pin, without a reference register. The
# capture flops inside the partitions take the falling edge.
set_input_delay -clock smp_clk -max 3.5 [get_ports adc*_data*]
set_input_delay -clock smp_clk -min 0.4 [get_ports adc*_data*]

set at_smp [at_mean_arrival smp_clk]
set_output_delay {*}$at_smp -max 4.5 [get_ports trig_out]
set_output_delay {*}$at_smp -min 0.0 [get_ports trig_out]

# AHB-LITE
set at_hclk [at_mean_arrival hclk]

set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$at_hclk -max 11.0 $ahb_inputs
set_input_delay {*}$at_hclk -min 1.0 $ahb_inputs

set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$at_hclk -max 10.0 $ahb_outputs
set_output_delay {*}$at_hclk -min 1.0 $ahb_outputs

# READOUT
set at_rd [at_mean_arrival rd_clk]

set_input_delay {*}$at_rd -max 5.6 [get_ports rd_ready]
set_input_delay {*}$at_rd -min 0.0 [get_ports rd_ready]

set readout [get_ports {rd_data* rd_valid rd_last}]
set_output_delay {*}$at_rd -max 5.0 $readout
set_output_delay {*}$at_rd -min 0.0 $readout

# SCAN PORTS
# scan_en is low, so the chains carry nothing here, but the flops' scan data
# checks stay. Each chain's ports are timed on its own domain with the tester
# budget of shift mode, less than a third of the period.
set_input_delay {*}$at_smp -max 3.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$at_smp -min 1.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$at_smp -max 3.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$at_smp -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]

set_input_delay {*}$at_hclk -max 3.0 [get_ports {scan_in[10]}]
set_input_delay {*}$at_hclk -min 1.0 [get_ports {scan_in[10]}]
set_output_delay {*}$at_hclk -max 3.0 [get_ports {scan_out[10]}]
set_output_delay {*}$at_hclk -min 0.0 [get_ports {scan_out[10]}]

set_input_delay {*}$at_rd -max 3.0 [get_ports {scan_in[11]}]
set_input_delay {*}$at_rd -min 1.0 [get_ports {scan_in[11]}]
set_output_delay {*}$at_rd -max 3.0 [get_ports {scan_out[11]}]
set_output_delay {*}$at_rd -min 0.0 [get_ports {scan_out[11]}]

# ASYNCHRONOUS INPUTS
# pps and the reset pins of smp_clk and rd_clk reach only two-flop
# synchronizers and the asynchronous clears behind them, so their hold and
# removal checks are dropped and their delay is bounded by one period of the
# clock that samples them.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports pps]
# pps removal and hold are meaningless
set_false_path -hold -from [get_ports pps]

# smp_rst_n is bounded like pps
set_max_delay 10.0 -ignore_clock_latency -from [get_ports smp_rst_n]
# smp_rst_n hold and removal dropped
set_false_path -hold -from [get_ports smp_rst_n]

# rd_rst_n is bounded by rd_clk
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rd_rst_n]
# rd_rst_n hold and removal dropped
set_false_path -hold -from [get_ports rd_rst_n]

# CLOCK DOMAIN CROSSINGS
# smp_clk, hclk and rd_clk are asynchronous. Every crossing ends on a two-flop
# synchronizer or on a register that a synchronized handshake or Gray pointer
# qualifies, so hold between the domains is meaningless and is dropped, and
# the data delay is bounded by the faster period of each pair.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks hclk]
# smp_clk to hclk hold dropped
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks hclk]
# hclk to smp_clk bounded alike
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks smp_clk]
# hclk to smp_clk hold dropped
set_false_path -hold -from [get_clocks hclk] -to [get_clocks smp_clk]

# smp_clk to rd_clk bounded alike
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks rd_clk]
# smp_clk to rd_clk hold dropped
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks rd_clk]
# rd_clk to smp_clk bounded alike
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks rd_clk] -to [get_clocks smp_clk]
# rd_clk to smp_clk hold dropped
set_false_path -hold -from [get_clocks rd_clk] -to [get_clocks smp_clk]

# PACKET BUFFER POINTERS
# The queue entry and its Gray count load at the same smp_clk edge, and the
# write pointer that exposes the event's last word follows two cycles
# (20 ns) later. The read side must see the count first, so the count must
# still lead by more than one rd_clk period (12.5 ns) at the synchronizers.
# Both pointers are bounded to 5 ns, which keeps a lead of at least 15 ns,
# where the 10 ns clock-pair bound above would leave 10 ns.
set_max_delay 5.0 -ignore_clock_latency \
    -from [get_cells {u_packet_buffer.u_writer.write_gray*}] \
    -to [get_pins {u_packet_buffer.g_pointer_sync*.u_write_sync.stage[0]*/D}]
# the queue count pointer gets the same bound
set_max_delay 5.0 -ignore_clock_latency \
    -from [get_cells {u_packet_buffer.u_writer.queue_write_gray*}] \
    -to [get_pins {u_packet_buffer.g_queue_sync*.u_write_sync.stage[0]*/D}]

# hresetn also enters the smp_clk domain through a synchronizer. Its AHB
# budget already takes 11 ns of the hclk period, so this crossing is bounded
# from the pin at 14 ns, which leaves 3 ns of wire to the synchronizer.
set_max_delay 14.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks smp_clk]
