# ==============================================================================
# final_hold_list.tcl : hold ends short in one sign-off mode, for the final ECO
# ==============================================================================

# Run 011's sign-off found hold short at FF in every mode, at ends that the
# flow's stages had met or did not time in that mode: chain hops and D
# paths of probe-slot registers behind clock buffers that the repair stage
# added after its test-mode listings (func, bist, shift), and D paths
# between registers of different group clocks in capture mode (45 ends).
# The later clocks of final_setup.tcl take hold from the D and SI pins of
# the registers that they move. This session reads the database that
# final_setup.tcl wrote with the routed parasitics (its new and changed
# nets without wire), with the constraints of one sign-off mode
# (HOLD_MODE = func, bist, shift or capture), and lists every end within
# the target at SS, TT or FF, with the input pins of its worst hold path from
# the end back to the start. final_eco.tcl chooses where on that path a
# delay cell costs no setup, and inserts it.

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
if {![info exists ::env(HOLD_MODE)] || $::env(HOLD_MODE) ni {func bist shift capture}} {
    error "final_hold_list: HOLD_MODE must be func, bist, shift or capture"
}
set mode $::env(HOLD_MODE)
# the round of final_eco.tcl: the stem of its files and its parasitics
set stem $::env(FINAL_STEM)
set spef $::env(FINAL_SPEF)

# Sign-off judges hold at SS, TT and FF, so this session loads all three:
# with SS and FF alone, the listing left the request registers' port
# inputs short at TT, behind the later clocks of final_setup.tcl.
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/liberty.tcl
read_corner_libraries {slow SS typical TT fast FF}
read_db $build/${stem}_final_setup.odb
foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$mode eq "shift"} {
    # As in hold_additions.tcl: with scan_enable held at 1 the timer passes
    # no edge through a clock gate, and hops at gated registers go untimed,
    # where sign-off times them
    unset_case_analysis [get_ports scan_enable]
}

# Hold slack wanted at each listed end, in ps, at both corners. Routing the
# changed nets again moves a few ends by a picosecond or two.
set target 5.0

set listing [open $build/${stem}_hold_list_$mode.txt w]
puts $listing "# hold ends within $target ps in $mode mode (final_hold_list.tcl):"
puts $listing "# corner, slack in ps, end (instance and pin, or port), input pins of the path from the end back (up to three paths an end)"
set ends 0
foreach corner {fast typical slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $target \
                      -group_path_count 100000 -endpoint_path_count 3 -unique_paths_to_endpoint] {
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            error "final_hold_list: no slack read for [get_full_name $end]: '$slack'"
        }
        set pins {}
        # the first point is the start: a register's clock pin or a port
        foreach point [lrange [get_property $path points] 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
                continue
            }
            # the database's names, with the escapes that final_eco.tcl's
            # lookup needs
            set inst [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
            lappend pins [list $inst [get_property $pin lib_pin_name]]
        }
        if {[get_property $end is_port]} {
            set end_name [list port [get_full_name $end]]
        } else {
            set end_name [list [[sta::sta_to_db_inst [get_cells -of_objects $end]] getName] \
                [get_property $end lib_pin_name]]
        }
        puts $listing [list $corner [format %.1f $slack] $end_name [lreverse $pins]]
        incr ends
    }
}
set summary "hold list ($mode): $ends paths within $target ps at FF, TT or SS"
puts $listing "# $summary"
close $listing
puts $summary
