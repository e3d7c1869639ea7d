# Every flop becomes the scan flop of the same drive, with its enable on
# scan_en and its scan input left open until the chains are stitched after
# global placement. This runs before the power grid, because the kit's
# scan_replace fails once the grid is built, and it keeps each flop's name.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]

    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> base]} continue
        set scan_master [$db findMaster sg13g2_s$base]
        if {$scan_master eq "NULL"} {
            error "no scan flop for [$master getName]"
        }

        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
        odb::dbInst_destroy $inst
        $scan rename $name
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    puts "SCAN $count flops replaced by scan flops"
}
