# CHANNELS_CASE_ODB is written: three partitions in a row, 40 um and then
# 50 um apart.
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef [file join [file dirname [info script]] partition.lef]

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip channel_case]
$block setDieArea [odb::new_Rect 0 0 500000 200000]
set master [$db findMaster channel_case_partition]

foreach name {u_chan0 u_chan1 u_chan2} x {10000 150000 300000} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x 50000
    $inst setPlacementStatus FIRM
}

write_db $::env(CHANNELS_CASE_ODB)
