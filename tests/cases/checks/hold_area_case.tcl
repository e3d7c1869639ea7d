# HOLD_CASE_ODB is written: ten inverters and two delay cells named as the
# hold repair names its buffers, far over 8% of the cell area.
set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip hold_case]
set inverter [$db findMaster sg13g2_inv_1]
set delay [$db findMaster sg13g2_dlygate4sd3_1]
set fill [$db findMaster sg13g2_fill_8]

for {set i 0} {$i < 10} {incr i} {
    odb::dbInst_create $block $inverter logic$i
}
for {set i 0} {$i < 2} {incr i} {
    odb::dbInst_create $block $delay hold$i
}
odb::dbInst_create $block $fill fill0

write_db $::env(HOLD_CASE_ODB)
