# PATHS_CASE is written as a level folder: two flops in a loop through an
# inverter, with a SPEF of one net for each corner.
set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip paths_case]
set flop [$db findMaster sg13g2_dfrbpq_1]
set inverter [$db findMaster sg13g2_inv_1]

foreach name {clk rst_n q0 d1 q1} {
    set net($name) [odb::dbNet_create $block $name]
}
foreach {name direction} {clk INPUT rst_n INPUT q1 OUTPUT} {
    [odb::dbBTerm_create $net($name) $name] setIoType $direction
}

set first [odb::dbInst_create $block $flop first]
set second [odb::dbInst_create $block $flop second]
set middle [odb::dbInst_create $block $inverter middle]
foreach {inst pin name} {first CLK clk first RESET_B rst_n first D q1 first Q q0
                         second CLK clk second RESET_B rst_n second D d1 second Q q1
                         middle A q0 middle Y d1} {
    [[set $inst] findITerm $pin] connect $net($name)
}

set folder $::env(PATHS_CASE)
file mkdir $folder
write_db $folder/6_final.odb
foreach corner {slow fast} {
    set spef [open $folder/6_final_$corner.spef w]
    puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"paths_case\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $spef "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
    puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    puts $spef "*D_NET d1 0.002\n*CONN\n*I middle:Y O\n*I second:D I\n*CAP\n1 d1 0.002\n*END"
    close $spef
}
