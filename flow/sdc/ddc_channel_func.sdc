# CLOCKS
create_clock -name smp_clk -period 10.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.30 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: every flop takes its functional input, and clock gates follow their enables.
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

# ADC
# The ADC launches on the rising edge of the clock at our smp_clk pin, so the
# window refers to that edge at the pin, without a reference register. The
# capture flops take the falling edge, half a period later.
set_input_delay -clock smp_clk -max 3.5 [get_ports adc_data*]
set_input_delay -clock smp_clk -min 0.4 [get_ports adc_data*]

# TOP REGISTERS
# Every other port faces a register of the top in the same smp_clk domain.
# The top side of a path is its clock-to-output (0.6 ns slow), the repeated
# run along the strip to the farthest partition (about 4 mm, 3 ns), the OR
# stage of the return buses (0.4 ns) and the domain skew (0.8 ns), so it gets
# 6.0 ns and the partition keeps 4.0 ns for a pin register. The minimum of
# 1.0 ns is the earliest arrival that the top guarantees, so that boundary
# hold is fixed once in the top rather than in each copy of the partition.
set at_smp [at_mean_arrival smp_clk]

set from_top [get_ports {smp_rst_n cfg_enable cfg_sel cfg_write cfg_addr* cfg_wdata* ring_freeze ring_rd_en ring_rd_addr* scan_in*}]
set_input_delay {*}$at_smp -max 6.0 $from_top
set_input_delay {*}$at_smp -min 1.0 $from_top

set to_top [get_ports {cfg_rdata* trig_hit trig_blank ring_wr ring_rd_data* scan_out*}]
set_output_delay {*}$at_smp -max 6.0 $to_top
set_output_delay {*}$at_smp -min 0.0 $to_top

# SCAN CHAINS
# Chain 0 starts on the falling-edge capture flops, so that no chain passes
# from a rising to a falling edge. scan_en is held at 0 in this mode, so
# their scan inputs never reach Q, and shift mode times the same path
# against scan_clk with a whole half period to spare. Setup is dropped here,
# hold stays.
set_false_path -setup -from [get_ports {scan_in[0]}] -to [get_pins u_capture.captured*/SCD]

