create_clock -name clk -period 10.0 [get_ports clk]

# A budget from a procedure of the SDC's own
proc budget {share} {
    expr {10.0 * $share}
}
set_output_delay -clock clk -max [budget 0.4] [get_ports data_out]
