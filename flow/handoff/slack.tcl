# Worst setup and hold over every path, and over the paths from inputs and
# to outputs, where the port budgets count.
proc slack_figures {} {
    foreach side {max min} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        puts [format "RESULT slack all %s %.4f" $side $worst]
        foreach {group option objects} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
            set worst ""
            foreach end [find_timing_paths -path_delay $side $option $objects -group_path_count 1 -sort_by_slack] {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst ne ""} {
                puts [format "RESULT slack %s %s %.4f" $group $side $worst]
            }
        }
    }
}
