# CLOCKS
# In shift the top's clock mux sends scan_clk to the partition's smp_clk pin.
create_clock -name scan_clk -period 40.0 [get_ports smp_clk]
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
# Shift mode: every flop takes its scan input, and every clock gate is open.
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

# PORTS
# The tester drives the top's pins up to 10 ns after its scan_clk edge and
# strobes them 10 ns before the next one. Pins of the partition are at most
# 4 ns of top wiring away from those (the ADC and scan pins) or are faced by
# top registers with a 6 ns share, as in functional mode, so 14 ns covers
# both. The 1.0 ns minimum is the arrival that the top guarantees.
set at_scan [at_mean_arrival scan_clk]

set inputs [get_ports {adc_data* cfg_enable cfg_sel cfg_write cfg_addr* cfg_wdata* ring_freeze ring_rd_en ring_rd_addr* scan_en scan_in*}]
set_input_delay {*}$at_scan -max 14.0 $inputs
set_input_delay {*}$at_scan -min 1.0 $inputs

set outputs [get_ports {cfg_rdata* trig_hit trig_blank ring_wr ring_rd_data* scan_out*}]
set_output_delay {*}$at_scan -max 14.0 $outputs
set_output_delay {*}$at_scan -min 0.0 $outputs

# RESET
# In shift the top's scan_mode bypass puts the raw smp_rst_n pin on this
# port, and the tester holds it inactive. Its arrival is unrelated to
# scan_clk, so its removal check is dropped and its delay bounded.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports smp_rst_n]
# the raw reset has no hold
set_false_path -hold -from [get_ports smp_rst_n]
