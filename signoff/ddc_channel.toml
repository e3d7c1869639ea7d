include = "signoff/ddc_channel.limits.toml"
design = "designs/ddc_channel.json"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# The packet buffer of the top, simulated where the partition is tested in the top's bench
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/ddc_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ddc_channel_shift.sdc"]

# IMPLEMENTATION
[files]
synth = "build/flow/orfs/results/ihp-sg13g2/ddc_channel/base/1_2_yosys.v"
odb = "build/flow/ddc_channel/6_final.odb"
gds = "build/flow/ddc_channel/6_final.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop before the power grid and stitches the two chains after global placement, so the synthesized netlist has plain flops and scan_out tied low"

# PORT BUDGETS
# The ADC pins carry the top's pin budget. Every other port faces a register
# of the top, which keeps 6 ns of each cycle and guarantees 1 ns of hold.
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.4, 3.5]
against = "pin"

[[timing.port]]
name = ["smp_rst_n", "cfg_enable", "cfg_sel", "cfg_write", "cfg_addr*", "cfg_wdata*", "ring_freeze", "ring_rd_en", "ring_rd_addr*", "scan_in*"]
modes = ["func"]
input_ns = [1.0, 6.0]

[[timing.port]]
name = ["cfg_rdata*", "trig_hit", "trig_blank", "ring_wr", "ring_rd_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.0]

# In shift the tester's 10 ns at the top's pins and up to 4 ns of top wiring
# give every port 14 ns.
[[timing.port]]
name = ["adc_data*", "cfg_enable", "cfg_sel", "cfg_write", "cfg_addr*", "cfg_wdata*", "ring_freeze", "ring_rd_en", "ring_rd_addr*", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [1.0, 14.0]

[[timing.port]]
name = ["cfg_rdata*", "trig_hit", "trig_blank", "ring_wr", "ring_rd_data*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 14.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.offset]]
name = ["u_capture.captured*"]
reason = "the ADC pairs are captured on the falling edge of smp_clk, half a period after the rising edge that the other port registers use, because the ADC switches while our delayed rising edge arrives"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["smp_rst_n"]
modes = ["shift"]
reason = "in shift the top's scan_mode bypass puts the raw reset pin on this port, and the tester holds it inactive while it shifts"

# GOALS OF RELEASE 1.1
# Power at the workload 10% below release 1.0's 13.70 mW. Throughput and trigger
# latency stay at release 1.0's figures, because the function is unchanged.
[[goal]]
figure = "power_mw"
max = 12.3

[[goal]]
figure = "bench_event_cycles"
min = 8218
max = 8218

[[goal]]
figure = "bench_trigger_latency"
min = 10
max = 10
