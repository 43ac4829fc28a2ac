# ==============================================================================
# final_setup.tcl : setup and slew on the routed design, first step of the
# final ECO
# ==============================================================================

# Run 011 ended with func setup at SS 17 ps short on the core_rsp_ready
# paths into the core response registers (sign-off). Every cell on them was
# of the super-low flavour already, and the path is the port buffer, the
# load select (OR3, NAND2), a two-level buffer tree over 150 register
# inputs and the bit's mux (AO21, OA222, INV): 235 ps, against 350 ps less
# the clock uncertainty, the setup time and the 5% derate on both clock
# latencies (47 ps at this depth of tree). The capture registers launch
# into nothing near critical (500 ps of slack at output_side, over 100 ps
# at output_data), so their clocks are taken one buffer delay later: a
# register of a port input path short of the goal, whose own outputs have
# the room, moves to a new BUFx4 below its leaf net, placed at the centre
# of the registers that it takes. A register that sign-off would then find
# over the port-register skew limit (50 ps from the mean arrival) goes
# back. The hold that the later clock costs at these registers' D and SI
# pins is listed by final_hold_list.tcl and mended by final_eco.tcl, away
# from the port path.
#
# The rest, and the paths that the moved registers launch, are then
# repaired without cloning (the clones of the repair stage gave run 011
# its data-pin slew misses), and slew and load repaired on the routed
# parasitics. final_eco.tcl sources this file in its own session, after
# it has opened incremental global routing, so that the global router
# routes every net that these repairs change; the database is written for
# the hold listings of final_hold_list.tcl.

set summary $build/reports/${::final_stem}_final_setup.txt
set report [open $summary w]
proc slew_lines {} {
    sta::redirect_string_begin
    report_check_types -scenes {slow fast} -max_slew -max_capacitance -violators
    return [sta::redirect_string_end]
}
puts $report "routed, before this round of the final ECO (func)"
foreach corner {slow fast} { puts $report [final_slack $corner] }
puts $report [slew_lines]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Later clocks for the capture registers of short port paths
# ------------------------------------------------------------------------------

# Setup slack wanted at SS on the port paths, in ps
set skew_goal 20.0
# Setup slack that a register needs on the paths it launches to move: the
# buffer takes about 22 ps of it at SS, and the repair below then works on
# those paths too. The credit counter's own paths (21 and 25 ps) run through
# weak buffers and a loaded OA211 into the response-entry clock gates,
# which sizing can speed; its port paths run through the adder.
set skew_launch_room 15.0
# Sign-off allows 50 ps between a port register and the mean arrival, at
# every corner. A move is judged before the new clock net has any wire, so
# it is held to 40 ps here; the second round judges it again on the routed
# wire of the first and takes back what is over 45 ps (below).
set skew_limit 40.0
# The registers of one leaf net that move are split into clusters whose
# box is at most this wide and high together (in um), each below a buffer
# of its own at its centre. The sign-off of commit 839cc53's layout, where
# one buffer a leaf took every moving register of that leaf and the moves
# were judged only without wire, read clock-pin slew up to 112 ps at TT
# (60 allowed) and port registers up to 64 ps from the mean at SS (50
# allowed), u_core_port.output_side[93] the furthest, and hold short at
# TT and SS on the core request registers' port inputs.
set skew_cluster_span 20.0

# The ends and slacks are read first: a slack query on a pin starts a new
# search, which frees the path ends of the earlier one (signal 11)
set short_ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -from [all_inputs] -slack_max $skew_goal \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[string match */D [get_full_name $end]]} {
        lappend short_ends [list $end [get_property $path slack]]
    }
}
set by_leaf [dict create]
set skew_skipped 0
# the second round of final_eco.tcl moves no clock again
if {$::final_stem ne "5_5"} {
    set short_ends {}
}
foreach entry $short_ends {
    lassign $entry end slack
    set cell [get_cells -of_objects $end]
    set launch [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    if {![string is double -strict $launch] || $launch < $skew_launch_room} {
        puts $report [format "skew  %-56s %6.1f ps: stays, %s ps of launch slack" \
            [get_full_name $cell] $slack $launch]
        incr skew_skipped
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] [list $inst $slack]
}

# Offset of a register's clock pin from the mean arrival of core_clk at a
# corner, in ps, as sign-off's SDC procedures measure both (the midpoint of
# the early and late latency). The mean is taken once, before the moves,
# which shift it by well under a picosecond.
set means [dict create]
foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival core_clk $corner]
}
proc mean_offset {inst corner} {
    global means
    sta::worst_slack_cmd max
    set pin [get_pins "[$inst getName]/CLK"]
    set vertex [lindex [$pin vertices] 0]
    set latencies [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $latencies core_clk $corner]} {
        error "final_setup: no core_clk latency at [$inst getName]/CLK at $corner"
    }
    return [expr {[sta::time_sta_ui [dict get $latencies core_clk $corner]] - [dict get $means $corner]}]
}
# The offsets at SS and FF, and the larger of their sizes
proc mean_offsets {inst} {
    return [lmap corner {slow fast} {mean_offset $inst $corner}]
}
proc largest_offset {offsets} {
    return [tcl::mathfunc::max {*}[lmap o $offsets {expr {abs($o)}}]]
}
proc move_clock_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

set skew_buffers 0
set skew_moved 0
set skew_back 0
# Clusters of a leaf's moving registers, taken in order of x: a register
# joins the open cluster while the cluster's box stays within the span
proc skew_clusters {entries span} {
    set sorted [lsort -integer -index 2 [lmap entry $entries {
        list {*}$entry {*}[[lindex $entry 0] getLocation]}]]
    set clusters {}
    set open {}
    foreach entry $sorted {
        lassign $entry inst slack x y
        if {[llength $open]} {
            set nx0 [expr {min($x0, $x)}]
            set nx1 [expr {max($x1, $x)}]
            set ny0 [expr {min($y0, $y)}]
            set ny1 [expr {max($y1, $y)}]
            if {[ord::dbu_to_microns [expr {$nx1 - $nx0 + $ny1 - $ny0}]] <= $span} {
                lappend open [list $inst $slack]
                lassign [list $nx0 $nx1 $ny0 $ny1] x0 x1 y0 y1
                continue
            }
            lappend clusters $open
        }
        set open [list [list $inst $slack]]
        lassign [list $x $x $y $y] x0 x1 y0 y1
    }
    if {[llength $open]} {
        lappend clusters $open
    }
    return $clusters
}

set skew_moves {}
dict for {leaf entries} $by_leaf {
    foreach cluster [skew_clusters $entries $skew_cluster_span] {
        lappend skew_moves $leaf $cluster
    }
}

foreach {leaf entries} $skew_moves {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
        lassign $entry inst slack
        lappend pins [get_pins "[$inst getName]/CLK"]
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]
    set leaf_net [$block findNet $leaf]
    set name final_skew_$skew_buffers
    # the pin objects, as in eco_clock.tcl: a list of names doubles the
    # escapes of bracketed names
    insert_buffer -net $leaf -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list $x $y] -buffer_name $name
    # the buffer is found as the new driver of the first register's clock
    # pin, since insert_buffer may extend the name that it is given
    set new_net [[[lindex [lindex $entries 0] 0] findITerm CLK] getNet]
    set buffer ""
    foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$new_net eq $leaf_net || $buffer eq "" ||
        [[$buffer getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
        error "final_setup: insert_buffer made no buffer on $leaf"
    }
    set name [$buffer getName]
    $new_net setSigType [$leaf_net getSigType]
    incr skew_buffers
    set kept 0
    foreach entry $entries {
        lassign $entry inst slack
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne $new_net} {
            error "final_setup: [$inst getName] is not on [$new_net getName] after insert_buffer"
        }
        set offsets [mean_offsets $inst]
        if {[largest_offset $offsets] > $skew_limit} {
            move_clock_pin $iterm $leaf_net
            incr skew_back
            set verdict "back to $leaf"
        } else {
            incr skew_moved
            incr kept
            set verdict "to $name"
        }
        puts $report [format "skew  %-56s %6.1f ps: %s, %.1f and %.1f ps from the mean at SS and FF" \
            [$inst getName] $slack $verdict {*}$offsets]
    }
    if {!$kept} {
        set buffer_input [$buffer findITerm A]
        $buffer_input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
    }
}
set skew_summary "later clocks: $skew_moved port-path registers moved below $skew_buffers buffers, $skew_back back for the skew limit, $skew_skipped kept for their launch slack"
puts $skew_summary

# ------------------------------------------------------------------------------
# Later clocks on their routed wires (second round)
# ------------------------------------------------------------------------------

# The first round judges each move with no wire on the new clock net. The
# second reads the routed and extracted wires of the first: a later-clock
# buffer whose registers read more clock-pin slew at SS than the goal
# takes the next larger buffer (sign-off allows 60 ps at TT, and SS read
# 1.09 times TT in run 009, as in eco_clock.tcl), up to three steps, and a
# register still further than 45 ps from the mean at SS or FF goes back
# to the leaf net above its buffer. A buffer left without registers is
# taken out. Setup and hold of the registers that go back are repaired
# below and by the hold cells of final_eco.tcl.
set routed_skew_limit 45.0
set clock_slew_goal   62.0
set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set routed_sized 0
set routed_back 0
set routed_removed 0
set routed_kept 0
if {$::final_stem eq "5_6"} {
    set skew_buffers_found {}
    foreach inst [$block getInsts] {
        if {[string match final_skew_* [$inst getName]]} {
            lappend skew_buffers_found $inst
        }
    }
    foreach buffer $skew_buffers_found {
        set buffer_name [$buffer getName]
        set out_net [[$buffer findITerm Y] getNet]
        set leaf_net [[$buffer findITerm A] getNet]
        if {$out_net eq "NULL" || $leaf_net eq "NULL"} {
            error "final_setup: later-clock buffer $buffer_name is not connected"
        }
        set loads {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $buffer} {
                lappend loads $iterm
            }
        }
        for {set step 0} {$step < 3} {incr step} {
            set worst 0.0
            foreach iterm $loads {
                set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
                if {![string is double -strict $slew]} {
                    error "final_setup: no clock slew read below $buffer_name: '$slew'"
                }
                set worst [expr {max($worst, $slew)}]
            }
            set master [[$buffer getMaster] getName]
            set index [lsearch -exact $clock_sizes $master]
            if {$worst <= $clock_slew_goal || $index < 0 || $index == [llength $clock_sizes] - 1} {
                break
            }
            set next [lindex $clock_sizes [expr {$index + 1}]]
            replace_cell [get_cells $buffer_name] [lindex [get_lib_cells */$next] 0]
            incr routed_sized
            puts $report [format "clock %-40s %d registers, %.1f ps of slew at SS: %s to %s" \
                $buffer_name [llength $loads] $worst $master $next]
        }
        set kept 0
        foreach iterm $loads {
            set inst [$iterm getInst]
            set offsets [mean_offsets $inst]
            if {[largest_offset $offsets] > $routed_skew_limit} {
                move_clock_pin $iterm $leaf_net
                incr routed_back
                set verdict "back to [$leaf_net getName]"
            } else {
                incr kept
                incr routed_kept
                set verdict "stays"
            }
            puts $report [format "clock %-56s %.1f and %.1f ps from the mean at SS and FF, routed: %s" \
                [$inst getName] {*}$offsets $verdict]
        }
        if {!$kept} {
            [$buffer findITerm A] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out_net
            incr routed_removed
        }
    }
    set skew_summary "later clocks on routed wires: [llength $skew_buffers_found] buffers, $routed_sized size steps, $routed_back registers back for the skew limit, $routed_kept stay, $routed_removed buffers taken out"
    puts $skew_summary
}

# The cells of the hard regions (final_eco.tcl) stay as they are in the
# sizing and slew repair below, as in the ECO stage
set hard_held [hold_hard_regions $block $hard_boxes]
set hard_summary "hard regions: [llength $hard_boxes] squares of 10 um, [llength $hard_held] cells held as they are in the sizing and slew repair"
puts $hard_summary

# ------------------------------------------------------------------------------
# Sizing, slew and load
# ------------------------------------------------------------------------------

# Each driver that is over a slew or load limit at SS or FF in the routed
# parasitics takes the next larger cell of its function and flavour, up to
# three steps, until none of its pins is over. A driver that is the largest
# of its kind already gives its far loads (over 80% of the limit) to a new
# BUFx12f at their centre: in run 013 the 51 loads of a BUFx16f of the
# response-entry controls spread over 70 um, and the western half read
# 320 to 326 ps at the end of its wire. A pin that the timer cannot name
# stops the stage; a driver that neither step serves is written down.
proc size_slew_drivers {report} {
    set sized 0
    set left 0
    set given_up [dict create]
    set splits 0
    foreach pass {1 2 3} {
        set lines [split [slew_lines] \n]
        set drivers [dict create]
        foreach line $lines {
            if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit value slack]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
                if {$pin ne ""} {
                    puts $report "slew  $name: a port, left"
                    incr left
                    continue
                }
                error "final_setup: no pin $name in the slew report"
            }
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} {
                puts $report "slew  $name: no single cell driver, left"
                incr left
                continue
            }
            if {![dict exists $given_up [get_full_name $driver]]} {
                dict set drivers [get_full_name $driver] [list $driver $name $limit $value]
            }
        }
        if {![dict size $drivers]} {
            break
        }
        dict for {driver_name entry} $drivers {
            lassign $entry driver name limit value
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set master_name [[$inst getMaster] getName]
            if {[$inst isDoNotTouch]} {
                puts $report [format "slew  %s over %s ps (%s ps at %s): in a hard region, left" \
                    $driver_name $limit $value $name]
                incr left
                dict set given_up $driver_name 1
                continue
            }
            set width [[$inst getMaster] getWidth]
            # the next larger cell of the same function and flavour, by the
            # kit's names (function, drive, flavour), with the same pins
            set next ""
            set next_width 0
            if {[regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $master_name -> function drive flavour]} {
                foreach lib [[ord::get_db] getLibs] {
                    foreach candidate [$lib getMasters] {
                        set candidate_name [$candidate getName]
                        if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $candidate_name -> c_function c_drive c_flavour]
                            || $c_function ne $function || $c_flavour ne $flavour
                            || [$candidate getWidth] <= $width} {
                            continue
                        }
                        set barred 0
                        foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
                            if {[string match $pattern $candidate_name]} {
                                set barred 1
                            }
                        }
                        foreach iterm [$inst getITerms] {
                            if {[$candidate findMTerm [[$iterm getMTerm] getName]] eq "NULL"} {
                                set barred 1
                            }
                        }
                        if {!$barred && ($next eq "" || [$candidate getWidth] < $next_width)} {
                            set next $candidate_name
                            set next_width [$candidate getWidth]
                        }
                    }
                }
            }
            if {$next eq ""} {
                # The largest cell already: the far loads, those over 80%
                # of the limit, move to a new buffer at their centre, so
                # that the wire to them carries one input
                set net [get_nets -of_objects $driver]
                set far {}
                set sum_x 0.0
                set sum_y 0.0
                foreach load [get_pins -of_objects $net -filter "direction == input"] {
                    set load_slew [get_property $load slew_max]
                    set iterm [sta::sta_to_db_pin $load]
                    if {[[$iterm getInst] isDoNotTouch]} {
                        continue
                    }
                    if {[string is double -strict $load_slew] && $load_slew > 0.8 * $limit} {
                        lappend far $load
                        lassign [$iterm getAvgXY] found x y
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                    }
                }
                if {[llength $far] < 2 || [dict exists $given_up $driver_name]} {
                    puts $report [format "slew  %s over %s ps (%s ps at %s): no larger %s, left" \
                        $driver_name $limit $value $name $master_name]
                    incr left
                    dict set given_up $driver_name 1
                    continue
                }
                set x [ord::dbu_to_microns [expr {round($sum_x / [llength $far])}]]
                set y [ord::dbu_to_microns [expr {round($sum_y / [llength $far])}]]
                insert_buffer -net [get_full_name $net] -load_pins $far -buffer_cell BUFx12f_ASAP7_75t_SL \
                    -location [list $x $y] -buffer_name final_split_$splits
                incr splits
                dict set given_up $driver_name 1
                puts $report [format "slew  %s over %s ps (%s ps at %s): %s is the largest; %d loads over %.0f ps to a BUFx12f at (%.1f, %.1f) um" \
                    $driver_name $limit $value $name $master_name [llength $far] [expr {0.8 * $limit}] $x $y]
                continue
            }
            replace_cell [get_cells -of_objects $driver] [lindex [get_lib_cells */$next] 0]
            incr sized
            puts $report [format "slew  %s over %s ps (%s ps at %s): %s to %s" \
                $driver_name $limit $value $name $master_name $next]
        }
    }
    set remaining [llength [lsearch -all [split [slew_lines] \n] "*(VIOLATED)*"]]
    return "slew and load: $sized drivers sized up, $splits nets split, $left left, $remaining pins over a limit after sizing"
}

# Pin swaps, buffer removal and cloning stop on a dont_touch cell
# (ODB-0370), and a load split stops the session when a load is one
# (RSZ-3006), so with held cells the first round flips flavours, sizes and
# buffers only. On run 018's routed design that left -13.9 ps of setup at
# SS before routing, against +4.0 ps with every move, since the short
# paths ran through the held cells.
if {$::final_stem eq "5_5" && [llength $hard_held]} {
    repair_timing -setup -setup_margin 15 -repair_tns 100 -sequence "vt_swap,sizeup,buffer" -verbose
    repair_design -slew_margin 10 -cap_margin 10
    set slew_summary "slew and load: repair_design"
} elseif {$::final_stem eq "5_5"} {
    repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -verbose
    repair_design -slew_margin 10 -cap_margin 10
    set slew_summary "slew and load: repair_design"
} else {
    # The second round sizes only: its timer reads the routed wires of
    # every net that it changes, where a new net has no wire until it is
    # routed (run 013's first round read +15.3 ps before routing and
    # -31.8 ps after). Pins are not swapped either: the parasitics read
    # from the routed design follow the pin names, so after a swap the
    # timer put the wire of one input on the other (in run 013's first
    # second round, an OA211x2 of the credit path read 65 ps before
    # routing and 92 ps after, and setup went from +12.4 to -10.6 ps). repair_design in this round stopped with RSZ-0074
    # (a tree from global routes reached one pin of seven), so the few
    # slew misses of the first round are mended by sizing their drivers.
    repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal \
        -skip_buffering -skip_pin_swap -verbose
    set slew_summary [size_slew_drivers $report]
}
puts $slew_summary

puts $report "\nafter the later clocks, sizing and slew repair (new and changed nets without wire)"
foreach corner {slow fast} { puts $report [final_slack $corner] }
puts $report [slew_lines]
puts $report $skew_summary
puts $report $hard_summary
puts $report $slew_summary
close $report

# Hold cells are new cells, which legalisation keeps out of the hard
# regions, so the held cells are released for them
release_hard_regions $hard_held
write_db $build/${::final_stem}_final_setup.odb
