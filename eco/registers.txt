# Registers that release 1.2's RTL patch changes or adds, for the ECO's cone script
changed u_ahb_slave.hrdata[0]
changed u_ahb_slave.hrdata[1]
changed u_register_bank.bridge_acknowledge
changed u_register_bank.bridge_error
changed u_register_bank.bridge_rdata[0]
changed u_register_bank.bridge_rdata[10]
changed u_register_bank.bridge_rdata[11]
changed u_register_bank.bridge_rdata[12]
changed u_register_bank.bridge_rdata[13]
changed u_register_bank.bridge_rdata[14]
changed u_register_bank.bridge_rdata[15]
changed u_register_bank.bridge_rdata[16]
changed u_register_bank.bridge_rdata[17]
changed u_register_bank.bridge_rdata[18]
changed u_register_bank.bridge_rdata[19]
changed u_register_bank.bridge_rdata[1]
changed u_register_bank.bridge_rdata[20]
changed u_register_bank.bridge_rdata[21]
changed u_register_bank.bridge_rdata[22]
changed u_register_bank.bridge_rdata[23]
changed u_register_bank.bridge_rdata[24]
changed u_register_bank.bridge_rdata[25]
changed u_register_bank.bridge_rdata[26]
changed u_register_bank.bridge_rdata[27]
changed u_register_bank.bridge_rdata[28]
changed u_register_bank.bridge_rdata[29]
changed u_register_bank.bridge_rdata[2]
changed u_register_bank.bridge_rdata[30]
changed u_register_bank.bridge_rdata[31]
changed u_register_bank.bridge_rdata[3]
changed u_register_bank.bridge_rdata[4]
changed u_register_bank.bridge_rdata[5]
changed u_register_bank.bridge_rdata[6]
changed u_register_bank.bridge_rdata[7]
changed u_register_bank.bridge_rdata[8]
changed u_register_bank.bridge_rdata[9]
changed u_register_bank.partition_wait[1]
new u_register_bank.request_open
new u_time_stamp.edge_seen
new u_time_stamp.period_valid
new u_time_stamp.pps_period[0]
new u_time_stamp.pps_period[10]
new u_time_stamp.pps_period[11]
new u_time_stamp.pps_period[12]
new u_time_stamp.pps_period[13]
new u_time_stamp.pps_period[14]
new u_time_stamp.pps_period[15]
new u_time_stamp.pps_period[16]
new u_time_stamp.pps_period[17]
new u_time_stamp.pps_period[18]
new u_time_stamp.pps_period[19]
new u_time_stamp.pps_period[1]
new u_time_stamp.pps_period[20]
new u_time_stamp.pps_period[21]
new u_time_stamp.pps_period[22]
new u_time_stamp.pps_period[23]
new u_time_stamp.pps_period[24]
new u_time_stamp.pps_period[25]
new u_time_stamp.pps_period[26]
new u_time_stamp.pps_period[27]
new u_time_stamp.pps_period[28]
new u_time_stamp.pps_period[29]
new u_time_stamp.pps_period[2]
new u_time_stamp.pps_period[30]
new u_time_stamp.pps_period[31]
new u_time_stamp.pps_period[3]
new u_time_stamp.pps_period[4]
new u_time_stamp.pps_period[5]
new u_time_stamp.pps_period[6]
new u_time_stamp.pps_period[7]
new u_time_stamp.pps_period[8]
new u_time_stamp.pps_period[9]
