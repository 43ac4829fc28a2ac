# ==============================================================================
# final_report.tcl : worst slack lines of the final ECO's sessions
# ==============================================================================

# After cells are inserted in a session, the timer's running worst slack
# (corners.tcl's corner_slack) read -1,368 ps of setup at SS on the trial
# of the final ECO, where report_checks found -6.2 ps as the worst path, as
# the final flavour-swap trial of run 011 had read -1,404 ps. These lines
# take the worst of the paths that the timer finds instead, and count the
# ends short of zero.
proc final_slack {corner} {
    set line [format "%-5s" $corner]
    foreach {kind delay} {setup max hold min} {
        set worst ""
        set short 0
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0.0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            incr short
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner \
                -group_path_count 1 -sort_by_slack] 0] slack]
        }
        append line [format "  %s wns %8.1f ends short %5d" $kind $worst $short]
    }
    return $line
}
