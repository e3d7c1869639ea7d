include = "signoff/weever_ddc.limits.toml"
design = "designs/weever_ddc.json"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/weever_ddc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/weever_ddc_shift.sdc"]

# IMPLEMENTATION
[files]
synth = "build/flow/orfs/results/ihp-sg13g2/weever_ddc/base/1_2_yosys.v"
odb = "build/flow/weever_ddc/6_final.odb"
gds = "build/flow/weever_ddc/6_final.gds"

# The partition enters through the views that its routed flow writes, one
# Liberty view a corner, and its own GDS, which its own run checks.
[[macro]]
name = "ddc_channel"
lef = "build/flow/ddc_channel/views/ddc_channel.lef"
lib = { slow = "build/flow/ddc_channel/views/ddc_channel_slow.lib", typical = "build/flow/ddc_channel/views/ddc_channel_typ.lib", fast = "build/flow/ddc_channel/views/ddc_channel_fast.lib" }
gds = "build/flow/ddc_channel/6_final.gds"
report = "build/signoff/ddc_channel/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop before the power grid and stitches the top's four chains after global placement, so the synthesized netlist has plain flops and scan_out[11:8] tied low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pps"]
reason = "the GPS pulse per second is an outside pin with no relation to smp_clk"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n", "rd_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["smp_rst_n", "rd_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds the pins inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn", "u_smp_reset_sync.stage[1]", "u_rd_reset_sync.stage[1]"]
modes = ["func"]
reason = "each domain's reset state enters the other domains through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["bridge_request", "bridge_acknowledge"]
modes = ["func"]
reason = "request and acknowledge of the register bridge between hclk and smp_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_packet_buffer.u_writer.write_gray", "u_packet_buffer.u_writer.queue_write_gray", "u_packet_buffer.u_reader.read_gray", "u_packet_buffer.u_reader.queue_read_gray"]
modes = ["func"]
reason = "Gray-coded pointers of the packet buffer and of its end-address queue"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_address", "u_ahb_slave.bridge_write", "u_ahb_slave.bridge_wdata"]
modes = ["func"]
reason = "holding registers of the register bridge, loaded at the hclk edge at which bridge_request rises and read in smp_clk only once the request has passed its two-flop synchronizer, at least two smp_clk periods (20 ns) after that edge, while their paths are bounded to 10 ns"

[[crossing]]
scheme = "qualified"
from = ["u_register_bank.bridge_rdata", "u_register_bank.bridge_error"]
modes = ["func"]
reason = "read data and error of the register bridge, loaded at the smp_clk edge at which bridge_acknowledge rises and taken in hclk only once the acknowledge has passed its two-flop synchronizer, at least two hclk periods (40 ns) after that edge, while their paths are bounded to 10 ns"

[[crossing]]
scheme = "qualified"
from = ["u_packet_buffer.u_writer.queue_entry"]
modes = ["func"]
reason = "end-address queue entries, loaded at the smp_clk edge at which the queue's Gray count moves and read in rd_clk only once that count has passed its three-flop synchronizer, at least three rd_clk periods (37.5 ns) after that edge, while their paths are bounded to 10 ns"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite's htrans[0] separates SEQ from NONSEQ, and this slave answers both alike"

# SCAN AND TESTER BUDGETS
# In functional mode the scan ports are timed on their chain's clock with a
# 3 ns budget. In shift the tester drives every input up to 10 ns after its
# scan_clk edge and strobes every output 10 ns before the next one.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [1.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["adc*", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "rd_ready", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = ["trig_out", "hreadyout", "hresp", "hrdata*", "rd_data*", "rd_valid", "rd_last", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# COVERAGE
[[coverage.exclude]]
module = "ahb_slave"
text = ["default: begin"]
reason = "the response state only takes its five named codes, and no input leads to the other three"

# GOALS OF RELEASE 1.1
# Power at the workload 10% below release 1.0's 77.40 mW. Throughput and trigger
# latency stay at release 1.0's figures, because the function is unchanged.
[[goal]]
figure = "power_mw"
max = 69.6

[[goal]]
figure = "bench_event_cycles"
min = 8218
max = 8218

[[goal]]
figure = "bench_trigger_latency"
min = 10
max = 10
