# The ECO's closing check: the last pass's database timed in one mode at
# every corner, on parasitics extracted as sign-off extracts them. Any
# endpoint short of setup or hold, output ports included through each
# corner's worst slack, stops the build. The last repair pass times only
# its own mode, so each mode is checked here after it.
set corners {slow typ fast}
source flow/scripts/open.tcl
set build build/flow/weever_ddc_eco
set mode $::env(ECO_MODE)
read_db $build/7_4_func.odb
source flow/scripts/parasitics.tcl
source flow/scripts/clock_macros.tcl
source flow/scripts/reports.tcl
source flow/weever_ddc_eco/common.tcl
set block [ord::get_db_block]
# make check-eco-timing-bad gives the check a constraint file that the
# design cannot meet, and a name of its own for what it writes.
set sdc flow/sdc/weever_ddc_$mode.sdc
set name check_$mode
if {[info exists ::env(ECO_CHECK_SDC)]} {
    set sdc $::env(ECO_CHECK_SDC)
    set name check_bad_$mode
}
set ::clock_tree_built 1
read_sdc $sdc
extract_corners $name
timing_reports $name

set endpoints [all_endpoints]
set misses [concat [lmap item [short_endpoints $endpoints slack_min 0] {string cat "hold " $item}] \
    [lmap item [short_endpoints $endpoints slack_max 0] {string cat "setup " $item}]]
set lines {}
dict for {scene slacks} [worst_slacks] {
    lassign $slacks setup hold
    lappend lines [format "%s %s worst_setup_ns %.3f worst_hold_ns %.3f" $mode $scene $setup $hold]
    if {$setup < 0 || $hold < 0} {
        lappend misses [format "%s worst setup %.3f hold %.3f" $scene $setup $hold]
    }
}
lappend lines "$mode endpoints [llength $endpoints] misses [llength $misses]"
set file [open $build/$name.txt w]
puts $file [join [concat $lines $misses] "\n"]
close $file
puts [join $lines "\n"]
if {[llength $misses]} {
    error "the ECO's database misses timing in $mode: [join [lrange $misses 0 19] {, }]"
}
