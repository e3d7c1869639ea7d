include = "signoff/weever_ddc.limits.toml"
name = "weever_ddc_eco"
design = "designs/weever_ddc_eco.json"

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
synth = "build/flow/orfs/results/ihp-sg13g2/weever_ddc/eco/1_2_yosys.v"
odb = "build/flow/weever_ddc_eco/6_final.odb"
gds = "build/flow/weever_ddc_eco/6_final.gds"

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

# FROZEN RELEASE 1.1 LAYOUT
# The functional ECO starts from the top's final routed database, as make
# builds it with release 1.1's top flow (since run record 47 with the clock
# routes of its global-route stage and the changes to its timing passes).
# It adds cells in free sites, reroutes nets, sizes cells in place and
# removes the gates of the replaced cones, but moves nothing and leaves the
# ports, pins, outline and clock tree as they are, apart from the clock
# tree's 35 new sinks.
[frozen]
start = "build/flow/weever_ddc/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the gates of the replaced read multiplexer, ID and bridge answer cones, with the diodes on their nets, once the changed registers take their new cones, and hangs the 35 new flops on existing smp_clk leaves"
# BEGIN EXCEPTIONS written by python3 flow/weever_ddc_eco/frozen.py, do not edit
except = [
    "u_register_bank.request_open$_DFFE_PN0P_",
    "u_time_stamp.edge_seen$_DFFE_PN0P_",
    "u_time_stamp.period_valid$_DFFE_PN0P_",
    "u_time_stamp.pps_period[0]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[10]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[11]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[12]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[13]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[14]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[15]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[16]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[17]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[18]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[19]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[1]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[20]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[21]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[22]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[23]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[24]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[25]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[26]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[27]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[28]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[29]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[2]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[30]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[31]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[3]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[4]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[5]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[6]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[7]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[8]$_DFFE_PN0P_",
    "u_time_stamp.pps_period[9]$_DFFE_PN0P_",
    "_18192_",
    "_18193_",
    "_18195_",
    "_18199_",
    "_18200_",
    "_18203_",
    "_18204_",
    "_18212_",
    "_18213_",
    "_18217_",
    "_18219_",
    "_18222_",
    "_18223_",
    "_18225_",
    "_18226_",
    "_18228_",
    "_18229_",
    "_18230_",
    "_18231_",
    "_18234_",
    "_18235_",
    "_18236_",
    "_18237_",
    "_18240_",
    "_18241_",
    "_18242_",
    "_18243_",
    "_18246_",
    "_18248_",
    "_18249_",
    "_18250_",
    "_18252_",
    "_18254_",
    "_18255_",
    "_18256_",
    "_18258_",
    "_18260_",
    "_18261_",
    "_18262_",
    "_18266_",
    "_18268_",
    "_18269_",
    "_18270_",
    "_18273_",
    "_18274_",
    "_18275_",
    "_18276_",
    "_18279_",
    "_18282_",
    "_18283_",
    "_18284_",
    "_18324_",
    "_18329_",
    "_18330_",
    "_18332_",
    "_18333_",
    "_18367_",
    "_18368_",
    "_18370_",
    "_18371_",
    "_18372_",
    "_18373_",
    "_18374_",
    "_18395_",
    "_18397_",
    "_18398_",
    "_18399_",
    "_18400_",
    "_18401_",
    "_18404_",
    "_18405_",
    "_18406_",
    "_18425_",
    "_18426_",
    "_18431_",
    "_18432_",
    "_18433_",
    "_18458_",
    "_18459_",
    "_18483_",
    "_18484_",
    "_18485_",
    "_18486_",
    "_18487_",
    "_18488_",
    "_18489_",
    "_18506_",
    "_18509_",
    "_18510_",
    "_18511_",
    "_18512_",
    "_18513_",
    "_18514_",
    "_18515_",
    "_18516_",
    "_18530_",
    "_18531_",
    "_18532_",
    "_18533_",
    "_18534_",
    "_18535_",
    "_18536_",
    "_18537_",
    "_18538_",
    "_18555_",
    "_18556_",
    "_18557_",
    "_18558_",
    "_18559_",
    "_18560_",
    "_18561_",
    "_18581_",
    "_18582_",
    "_18583_",
    "_18584_",
    "_18585_",
    "_18586_",
    "_18587_",
    "_18592_",
    "_18611_",
    "_18613_",
    "_18615_",
    "_18616_",
    "_18617_",
    "_18618_",
    "_18619_",
    "_18622_",
    "_18625_",
    "_18626_",
    "_18627_",
    "_18628_",
    "_18629_",
    "_18646_",
    "_18647_",
    "_18648_",
    "_18651_",
    "_18661_",
    "_18662_",
    "_18663_",
    "_18664_",
    "_18665_",
    "_18666_",
    "_18667_",
    "_18668_",
    "_18669_",
    "_18670_",
    "_18671_",
    "_18672_",
    "_18673_",
    "_18674_",
    "_18675_",
    "_18676_",
    "_18679_",
    "_18696_",
    "_18698_",
    "_18699_",
    "_18700_",
    "_18701_",
    "_18702_",
    "_18703_",
    "_18704_",
    "_18707_",
    "_18708_",
    "_18726_",
    "_18727_",
    "_18729_",
    "_18730_",
    "_18731_",
    "_18732_",
    "_18735_",
    "_18736_",
    "_18753_",
    "_18754_",
    "_18755_",
    "_18756_",
    "_18757_",
    "_18758_",
    "_18761_",
    "_18779_",
    "_18780_",
    "_18781_",
    "_18782_",
    "_18783_",
    "_18784_",
    "_18787_",
    "_18789_",
    "_18807_",
    "_18808_",
    "_18809_",
    "_18810_",
    "_18811_",
    "_18812_",
    "_18813_",
    "_18814_",
    "_18816_",
    "_18817_",
    "_18818_",
    "_18819_",
    "_18820_",
    "_18821_",
    "_18822_",
    "_18823_",
    "_18843_",
    "_18844_",
    "_18845_",
    "_18848_",
    "_18864_",
    "_18865_",
    "_18866_",
    "_18870_",
    "_18871_",
    "_18873_",
    "_18874_",
    "_18875_",
    "_18876_",
    "_18877_",
    "_18880_",
    "_18883_",
    "_18884_",
    "_18885_",
    "_18886_",
    "_18902_",
    "_18904_",
    "_18905_",
    "_18906_",
    "_18907_",
    "_18908_",
    "_18909_",
    "_21888_",
    "_21890_",
    "_21917_",
    "_21935_",
    "_21937_",
    "_21938_",
    "_21939_",
    "_21940_",
    "_21941_",
    "_22410_",
    "_22411_",
    "_22412_",
    "_22413_",
    "_22414_",
    "_22415_",
    "place6075",
    "place6124",
    "place6125",
    "place6158",
    "place6159",
    "place6161",
    "place6162",
    "place6163",
    "place6164",
    "place6174",
    "place6209",
    "place6210",
    "place6211",
    "place6212",
    "place6213",
    "place6214",
    "place6215",
    "place6216",
    "place6217",
    "place6253",
    "place6256",
    "place6296",
    "place6297",
    "place6481",
    "place6482",
    "place6483",
    "place6724",
    "place6725",
    "place6726",
    "place6989",
    "place6990",
    "place6991",
    "place6992",
    "place6993",
    "place6994",
    "place6995",
    "place6996",
    "place6997",
    "place6998",
    "place6999",
    "place7000",
    "place7001",
    "place7002",
    "place7003",
    "place7004",
    "place7005",
    "place7006",
    "place7064",
    "place7065",
    "place7074",
    "place7075",
    "place7179",
    "place7180",
    "place7181",
    "place7182",
    "place7183",
    "place7184",
    "place7185",
    "place7186",
    "place7187",
    "place7188",
    "place7189",
    "place7190",
    "place7191",
    "place7192",
    "place7193",
    "place7194",
    "place7195",
    "place7196",
    "place7197",
    "place7198",
    "place7199",
    "place7200",
    "place7201",
    "place7202",
    "place7203",
    "place7204",
    "place7205",
    "place7206",
    "place7207",
    "place7208",
    "place7209",
    "place7210",
    "place7211",
    "place7212",
    "place7213",
    "place7214",
    "place7215",
    "place7216",
    "place7217",
    "place7218",
    "place7219",
    "place7220",
    "place7221",
    "place7222",
    "place7223",
    "place7224",
    "place7225",
    "place7226",
    "place7227",
    "place8067",
    "wire10301",
    "wire10361",
    "wire10362",
    "wire9649",
    "wire9650",
    "wire9651",
    "wire9652",
]
# END EXCEPTIONS

# GOALS OF RELEASE 1.2
# Power at the workload within release 1.1's goal, and throughput and trigger
# latency at release 1.0's figures, because the event path is unchanged.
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

# The ECO's size, against the reviewed estimate of Weever-DDC release 1.2
# ECO: about 700 cells added, none moved.
[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "cells_moved"
max = 0
