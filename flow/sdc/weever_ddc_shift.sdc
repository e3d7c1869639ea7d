# CLOCKS
# In shift every clock mux selects scan_clk, so it is the only clock.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode: the clock muxes pass scan_clk, the reset synchronizers are
# bypassed, every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# TESTER PORTS
# The tester drives every input up to 10 ns after its scan_clk edge, holds it
# at least 1 ns, and strobes every output 10 ns before the next edge. The
# functional ports are timed the same way, because their flops' data checks
# do not depend on scan_en.
set at_scan [at_mean_arrival scan_clk]

set inputs [get_ports {adc*_data* hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready rd_ready scan_en scan_in*}]
set_input_delay {*}$at_scan -max 10.0 $inputs
set_input_delay {*}$at_scan -min 1.0 $inputs

set outputs [get_ports {trig_out hreadyout hresp hrdata* rd_data* rd_valid rd_last scan_out*}]
set_output_delay {*}$at_scan -max 10.0 $outputs
set_output_delay {*}$at_scan -min 0.0 $outputs

# ASYNCHRONOUS INPUTS
# pps and the reset pins of smp_clk and rd_clk are not driven in step with
# scan_clk, and the tester holds the resets inactive while it shifts, so
# their hold and removal checks are dropped and their delay is bounded.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports pps]
# pps hold and removal dropped
set_false_path -hold -from [get_ports pps]

# smp_rst_n is bounded like pps
set_max_delay 20.0 -ignore_clock_latency -from [get_ports smp_rst_n]
# smp_rst_n hold and removal dropped
set_false_path -hold -from [get_ports smp_rst_n]

# rd_rst_n is bounded like pps
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rd_rst_n]
# rd_rst_n hold and removal dropped
set_false_path -hold -from [get_ports rd_rst_n]
