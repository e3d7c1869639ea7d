# Every TopMetal2 rectangle of the database's supply wiring and pins, in database units
read_db $::env(TM2_DB)
set block [ord::get_db_block]
puts "UNITS [$block getDbUnitsPerMicron]"

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] eq "NULL"} continue
            if {[[$wire getTechLayer] getName] ne "TopMetal2"} continue
            puts "SHAPE [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            puts "SHAPE [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
puts "END"
