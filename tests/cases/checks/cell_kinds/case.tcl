# CELLS_CASE_ODB is written: a few cells named as the flow names them, and
# one buffer under a name that no rule knows.
set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip cells_case]

foreach {name master} {_100_ sg13g2_nand2_1 u_core.count_reg sg13g2_sdfrbpq_1 clkbuf_0_clk sg13g2_buf_8
                       hold1 sg13g2_dlygate4sd3_1 place2 sg13g2_buf_2 spare_buffer sg13g2_buf_4 fill0 sg13g2_fill_8} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation 0 0
    $inst setPlacementStatus PLACED
}

write_db $::env(CELLS_CASE_ODB)
