create_clock -name clk -period 10.0 [get_ports clk]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

set at_clk [at_mean_arrival clk]
set_input_delay {*}$at_clk -max 2.0 [get_ports data_in]
set_input_delay {*}$at_clk -min 0.5 [get_ports data_in]

# Two queries joined into one list, which no single query returns, so the
# load cannot be written back as a query.
set boundary [concat [get_ports data_in] [get_ports data_out]]
set_load 0.020 $boundary
