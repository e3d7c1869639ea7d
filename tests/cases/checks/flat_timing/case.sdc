# A period that no register-to-register path inside the block can meet
create_clock -name clk -period 0.3 [get_ports clk]
set_input_delay -clock clk 0.1 [get_ports data_in]
set_output_delay -clock clk 0.1 [get_ports data_out]
