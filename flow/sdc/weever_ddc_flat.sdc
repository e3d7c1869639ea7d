# PARTITION EXCEPTIONS
# Read after the top's functional constraints when both levels are timed
# flat, where the partitions' own constraints are not loaded. Setup from
# the scan inputs to the falling-edge capture flops' scan data pins is
# dropped, as in the partition: scan_en is held at 0 in this mode, so the
# scan data never reaches Q, and shift mode times the same path against
# scan_clk.
set_false_path -setup -from [get_ports {scan_in*}] -to [get_pins {u_chan*/u_capture.captured*/SCD}]
