proc pin_antenna_lef {lef} {
    set block [ord::get_db_block]

    # CELL PIN AREAS
    # The Tcl interface of odb cannot return a pin's antenna areas, so each
    # library of the session is written out by odb and its antenna lines are
    # read back. A pin's figure is its largest over the layers, as the
    # antenna checker takes it.
    set gate [dict create]
    set diff [dict create]
    set scratch $lef.cells
    foreach library [[ord::get_db] getLibs] {
        odb::write_lef $library $scratch
        set source [open $scratch]
        set master ""
        set pin ""
        foreach line [split [read $source] "\n"] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
                set pin ""
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area]} {
                if {$master eq "" || $pin eq ""} {
                    close $source
                    error "pin_antenna: antenna area outside a pin in the LEF of [$library getName]: $line"
                }
                set table [expr {$kind eq "GATE" ? "gate" : "diff"}]
                set key [list $master $pin]
                if {![dict exists [set $table] $key] || $area > [dict get [set $table] $key]} {
                    dict set $table $key $area
                }
            }
        }
        close $source
        file delete $scratch
    }
    if {[dict size $gate] == 0} {
        error "pin_antenna: no cell of the session has a gate area"
    }

    # BLOCK PINS
    set source [open $lef]
    set lines [split [read $source] "\n"]
    close $source
    set output {}
    set pins 0
    set gated 0
    set diffused 0
    set bare {}
    set count [llength $lines]
    for {set i 0} {$i < $count} {incr i} {
        set line [lindex $lines $i]
        if {![regexp {^(\s*)PIN\s+(\S+)\s*$} $line -> indent name]} {
            lappend output $line
            continue
        }
        set section {}
        set end -1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set inner [lindex $lines $j]
            if {[regexp {^\s*END\s+(\S+)\s*$} $inner -> closing] && $closing eq $name} {
                set end $j
                break
            }
            if {[regexp {^\s*(PIN|MACRO)\s} $inner]} break
            lappend section $inner
        }
        if {$end < 0} {
            error "pin_antenna: PIN $name in $lef has no END line"
        }
        set use ""
        set layer ""
        foreach inner $section {
            regexp {^\s*USE\s+(\S+)\s*;} $inner -> use
            if {$layer eq "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $inner -> layer]} {}
        }
        if {$use eq "" || $layer eq "" || [lsearch -regexp $section {^\s*PORT\s*$}] < 0} {
            error "pin_antenna: PIN $name in $lef without USE, PORT or LAYER"
        }
        lappend output $line
        set i $end
        if {$use ne "SIGNAL"} {
            lappend output {*}$section [lindex $lines $end]
            continue
        }
        incr pins

        # Sums over the pin's net
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || $bterm eq ""} {
            error "pin_antenna: PIN $name of $lef is not a port of [$block getName]"
        }
        set gate_area 0.0
        set diff_area 0.0
        set net [$bterm getNet]
        if {$net ne "NULL" && $net ne ""} {
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                set key [list [$master getName] [[$iterm getMTerm] getName]]
                if {[dict exists $gate $key]} {
                    set gate_area [expr {$gate_area + [dict get $gate $key]}]
                }
                set driver [expr {[$iterm getIoType] ne "INPUT" || [$master getType] eq "CORE_ANTENNACELL"}]
                if {$driver && [dict exists $diff $key]} {
                    set diff_area [expr {$diff_area + [dict get $diff $key]}]
                }
            }
        }

        # Lines in the kit's form, before the first PORT
        set added {}
        if {$diff_area > 0} {
            lappend added [format "%s  ANTENNADIFFAREA %.4f LAYER %s ;" $indent $diff_area $layer]
            incr diffused
        }
        if {$gate_area > 0} {
            lappend added "$indent  ANTENNAMODEL OXIDE1 ;"
            lappend added [format "%s    ANTENNAGATEAREA %.4f LAYER %s ;" $indent $gate_area $layer]
            incr gated
        }
        # A pin with neither area gets a comment in place of the lines, so
        # that the hand-off check can tell it from a pin that was missed.
        if {$added eq ""} {
            lappend added "$indent  # no gate or diffusion area on the net inside"
            lappend bare $name
        }
        set placed 0
        foreach inner $section {
            if {[regexp {^\s*(ANTENNA|# no gate or diffusion)} $inner]} continue
            if {!$placed && [regexp {^\s*PORT\s*$} $inner]} {
                lappend output {*}$added
                set placed 1
            }
            lappend output $inner
        }
        lappend output [lindex $lines $end]
    }
    if {$pins == 0} {
        error "pin_antenna: no signal PIN in $lef"
    }

    set target [open $lef w]
    puts -nonewline $target [join $output "\n"]
    close $target
    puts "pin_antenna: $lef has $pins signal pins, $gated with gate area, $diffused with diffusion area"
    if {$bare ne ""} {
        puts "pin_antenna: [llength $bare] pins without gate or diffusion on their net: [join $bare { }]"
    }
}
