create_clock -name smp_clk -period 10.0 [get_ports smp_clk]
set_input_delay -clock smp_clk 1.0 [get_ports data_in]
set_output_delay -clock smp_clk 1.0 [get_ports data_out]
