# ==============================================================================
# final_eco.tcl : the final ECO on the routed design, in the four sign-off
# modes
# ==============================================================================

# One session on the routed database of the flavour pass, in func mode with
# its extracted parasitics, with incremental global routing open from the
# start, so that the global router routes again every net that a step
# changes. final_setup.tcl (sourced) takes the capture clocks of short port
# paths later and repairs setup, slew and load, and writes its database;
# four final_hold_list.tcl sessions, one for each sign-off mode, run on it
# side by side and list the hold ends that are short at SS, TT or FF. Each
# listed end then gets delay cells for its largest shortfall at FF or TT
# and at SS, at the pin of
# its worst hold path nearest the end whose func setup slack at SS pays for
# them, at the slew there, with 20 ps to spare: on the core_rsp_ready
# registers that is the mux input of the held word, not the D pin that the
# port path shares. An end with no such pin is left and counted.
#
# Only new and resized cells move in legalisation. The nets that the
# global router routes again lose their wires, and final_route.tcl, in a
# session of its own, routes them; every other wire stays. In a trial
# with final_setup.tcl in a session of its own, the global router of this
# session left 9 of the nets that it had made (5 clock nets of the new
# buffers, 4 nets of its slew buffers) without routes, so it now runs
# here.

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# Two rounds. In run 012 the one round ended at -31.1 ps of func setup at
# SS once routed, where its own estimates (new nets without wire) had read
# +15.3 ps: a slew buffer of the repair sat on a 51-load net of the credit
# paths, 96 ps of wire away from its far load. The second round repeats
# the repairs and the hold listings on the first round's routed and
# extracted database, without moving clocks again, so that both see the
# wires of the nets that the first round made.
set round [expr {[info exists ::env(FINAL_ROUND)] ? $::env(FINAL_ROUND) : 1}]
if {$round ni {1 2}} {
    error "final_eco: FINAL_ROUND must be 1 or 2"
}
set ::final_stem [expr {$round == 1 ? "5_5" : "5_6"}]
set stem $::final_stem
set round_input [expr {$round == 1 ? "5_route" : "5_5_final_eco"}]

source flow/corners.tcl
source flow/final_report.tcl
read_db $build/$round_input.odb
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $build/$round_input.spef
}
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

source flow/supply_blockage.tcl
add_supply_blockage
remove_fillers
global_route -start_incremental

# The regions where the detailed-route stage was slow to converge
# (hard_regions.tcl). In run 018 the first round, which did not hold them,
# resized and moved cells there, and its route kept 719 markers after
# five passes, all in those four squares.
source flow/hard_regions.tcl
set hard_boxes [hard_region_boxes $build/reports/5_route_drc.rpt-5.rpt 20]

source flow/final_setup.tcl

# The hold listings, one session for each sign-off mode, side by side;
# each is a timing report, whose result does not depend on threads. Each
# listing of an earlier run goes first: in run 013's first round the four
# sessions stopped at once, since final_setup.tcl had reused the name of
# this session's input for a clock buffer's pin (their parasitics file was
# then named after the pin), and the stage went on with the listings that
# run 012 had left in the folder, whose summary lines it found. A
# session's output goes to a file of its own.
foreach mode {func bist shift capture} {
    file delete $build/${stem}_hold_list_$mode.txt
}
foreach pair {{func bist shift capture}} {
    set listings {}
    foreach mode $pair {
        lappend listings [exec env HOLD_MODE=$mode FINAL_STEM=$stem FINAL_SPEF=$build/$round_input.spef \
            openroad -threads 4 -no_init -exit \
            -log $build/logs/final_hold_list_${stem}_$mode.log flow/final_hold_list.tcl \
            >& $build/logs/final_hold_list_${stem}_$mode.out &]
    }
    foreach pid $listings {
        # a session that fails leaves no listing or one without the
        # summary line, which the reading below requires
        while {![catch {exec kill -0 $pid}]} {
            after 5000
        }
    }
}
foreach mode {func bist shift capture} {
    if {![file exists $build/${stem}_hold_list_$mode.txt] ||
        ![regexp {# hold list} [exec tail -n 1 $build/${stem}_hold_list_$mode.txt]]} {
        error "final_eco: the $mode hold listing did not finish (see $build/logs/final_hold_list_${stem}_$mode.log and .out)"
    }
}

unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set summary $build/reports/${stem}_final_eco.txt
set report [open $summary w]
puts $report "round $round, after final_setup.tcl, before the hold cells (func; new and changed nets without wire)"
foreach corner {slow fast} { puts $report [final_slack $corner] }
close $report

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

# Delay of each delay cell at FF and SS in ps, below the kit's tables (as
# in hold_additions.tcl), and the most it can cost setup at SS (as in
# eco.tcl)
set cell_delays {
    HB1xp67_ASAP7_75t_R 16 28
    HB2xp67_ASAP7_75t_R 23 40
    HB3xp67_ASAP7_75t_R 30 53
    HB4xp67_ASAP7_75t_R 40 70
}
set slow_delay_bound {HB1xp67_ASAP7_75t_R 40 HB2xp67_ASAP7_75t_R 55 HB3xp67_ASAP7_75t_R 70 HB4xp67_ASAP7_75t_R 90}
set setup_room 20.0
# A delay cell's delay grows with the slew at its input and with its load:
# in the trial, an HB1xp67 put at a macro data pin at the far end of a
# 12 fF wire from an AO21x1 (190 ps of slew there) took 112 ps at SS, and
# one at a macro data pin with 65 ps of slew took 90 ps, where 40 ps were
# allowed. Delay cells go only before the inputs of standard cells (a
# macro pin is about 5 fF, a flop's D or SI under 1 fF), and each cell's
# setup cost at a pin is its bound times 1 + (slew - 40 ps) / 60 ps where
# the pin's slew at SS is over 40 ps (about 2.8 at 150 ps). A hard slew
# limit of 60 ps, then 100 ps, left the held-word mux inputs of the later
# response registers without a place: behind flop outputs they have
# 80 to 120 ps of slew and 700 ps of setup slack.
proc slew_factor {slew} {
    return [expr {1.0 + max(0.0, $slew - 40.0) / 60.0}]
}

proc cells_for {short_fast short_slow} {
    global cell_delays
    set cells {}
    while {$short_fast > 0 || $short_slow > 0} {
        set chosen ""
        foreach {cell d_fast d_slow} $cell_delays {
            if {$d_fast >= $short_fast && $d_slow >= $short_slow} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} {
            lassign [lrange $cell_delays end-2 end] chosen d_fast d_slow
        }
        lappend cells $chosen
        set short_fast [expr {$short_fast - $d_fast}]
        set short_slow [expr {$short_slow - $d_slow}]
    }
    return $cells
}

# Shortfall of each end at each corner over the four modes, and its path
set need [dict create]
set paths [dict create]
set target ""
foreach mode {func bist shift capture} {
    foreach line [split [exec cat $build/${stem}_hold_list_$mode.txt] \n] {
        if {[regexp {^# hold ends within ([0-9.]+) ps} $line -> listed]} {
            set target $listed
        }
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {$target eq ""} {
            error "final_eco: no target in the $mode listing"
        }
        lassign $line corner slack end pins
        # each listed path of an end, from any mode and corner, is mended
        # on its own: the listings give up to three paths an end, since
        # run 012's single path left the other held-word branches of the
        # response registers short in capture
        set key [list $end $pins]
        if {![dict exists $need $key]} {
            dict set need $key [dict create fast 0.0 slow 0.0]
            dict set paths $key $pins
        }
        # a shortfall at TT is counted with those at FF: each delay cell
        # is slower at TT than at FF, so the FF delays below cover it
        set column [expr {$corner eq "slow" ? "slow" : "fast"}]
        set short [expr {$target - $slack}]
        if {$short > [dict get $need $key $column]} {
            dict set need $key $column $short
        }
    }
}

proc pin_slew {inst_name port} {
    set slew [get_property [get_pins "$inst_name/$port"] slew_max]
    if {![string is double -strict $slew]} {
        error "final_eco: no slew read at $inst_name/$port: '$slew'"
    }
    return $slew
}

proc setup_slack {inst_name port} {
    set slack [get_property [get_pins "$inst_name/$port"] slack_max]
    if {$slack eq "INF"} {
        return 1e9
    }
    if {![string is double -strict $slack]} {
        error "final_eco: no setup slack read at $inst_name/$port: '$slack'"
    }
    return $slack
}

set inserted 0
set left 0
set at_pins [dict create]
set hold_log [open $build/reports/${stem}_final_hold.txt w]
dict for {key shorts} $need {
    set end [lindex $key 0]
    set cells [cells_for [dict get $shorts fast] [dict get $shorts slow]]
    set bound 0.0
    foreach cell $cells {
        set bound [expr {$bound + [dict get $slow_delay_bound $cell]}]
    }
    set chosen ""
    foreach pin [dict get $paths $key] {
        lassign $pin inst_name port
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "final_eco: no instance $inst_name"
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cost [expr {$setup_room + $bound * [slew_factor [pin_slew $inst_name $port]]}]
        if {[setup_slack $inst_name $port] >= $cost} {
            set chosen $pin
            break
        }
    }
    # Where no pin pays for the listing's margin as well, the cells cover
    # the shortfall below 0 ps alone. In run 024's first round 80 core
    # request data inputs were 23.5 ps short at FF and 6 at SS, with about
    # 100 ps of setup slack at SS; with the margin each needed an HB4,
    # bounded at 90 ps at SS, and no pin paid for it.
    set note ""
    if {$chosen eq ""} {
        set bare_fast [expr {max(0.0, [dict get $shorts fast] - $target)}]
        set bare_slow [expr {max(0.0, [dict get $shorts slow] - $target)}]
        if {$bare_fast > 0.0 || $bare_slow > 0.0} {
            set bare_cells [cells_for $bare_fast $bare_slow]
            set bare_bound 0.0
            foreach cell $bare_cells {
                set bare_bound [expr {$bare_bound + [dict get $slow_delay_bound $cell]}]
            }
            foreach pin [dict get $paths $key] {
                lassign $pin inst_name port
                if {[[[$block findInst $inst_name] getMaster] isBlock]} {
                    continue
                }
                set cost [expr {$setup_room + $bare_bound * [slew_factor [pin_slew $inst_name $port]]}]
                if {[setup_slack $inst_name $port] >= $cost} {
                    set chosen $pin
                    set cells $bare_cells
                    set note " (without the listing's margin)"
                    break
                }
            }
        }
    }
    if {$chosen eq ""} {
        puts $hold_log [format "left  %-64s short %5.1f/%5.1f ps: no cell pin on the path whose setup slack pays for %.0f ps at its slew" \
            [join $end /] [dict get $shorts fast] [dict get $shorts slow] $bound]
        incr left
        continue
    }
    lassign $chosen inst_name port
    # cells already put before this pin for another path count
    set pin_key "$inst_name/$port"
    set before [expr {[dict exists $at_pins $pin_key] ? [dict get $at_pins $pin_key] : 0}]
    if {[llength $cells] <= $before} {
        puts $hold_log [format "held  %-64s short %5.1f/%5.1f ps: %s/%s has its cells already" \
            [join $end /] [dict get $shorts fast] [dict get $shorts slow] $inst_name $port]
        continue
    }
    set cells [lrange $cells $before end]
    dict set at_pins $pin_key [expr {$before + [llength $cells]}]
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $port]
    lassign [$iterm getAvgXY] found x y
    foreach cell $cells {
        set net [$iterm getNet]
        insert_buffer -load_pins [get_pins "$inst_name/$port"] -buffer_cell $cell \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name final_hold_${round}_$inserted
        if {[[$inst findITerm $port] getNet] eq $net} {
            error "final_eco: $inst_name/$port is still on [$net getName] after insert_buffer"
        }
        incr inserted
    }
    puts $hold_log [format "cells %-64s short %5.1f/%5.1f ps: %s at %s/%s%s" \
        [join $end /] [dict get $shorts fast] [dict get $shorts slow] $cells $inst_name $port $note]
}
set hold_summary "hold cells (round $round): $inserted for [expr {[dict size $need] - $left}] paths, $left paths without a pin that pays"
puts $hold_log $hold_summary
close $hold_log
puts $hold_summary

set report [open $summary a]
puts $report "\nafter the hold cells (func; new and changed nets without wire)"
foreach corner {slow fast} { puts $report [final_slack $corner] }
close $report

# ------------------------------------------------------------------------------
# Legalisation and routing
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set hard_blockages [block_hard_regions $block $hard_boxes]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
unblock_hard_regions $hard_blockages
check_placement -verbose

global_route -end_incremental -congestion_report_file $build/reports/${stem}_final_eco_congestion.rpt

# The nets of every new or resized instance lose their wires
source flow/route_access.tcl
set route_summary [drop_changed_wires $block $masters_before]
puts $route_summary

set report [open $summary a]
puts $report $hard_summary
puts $report $hold_summary
puts $report $route_summary
close $report

# Detailed routing, fill and extraction follow in final_route.tcl, in
# sessions of their own: this database keeps the global router's guides.
# The supply blockage goes out here and final_route.tcl puts it back.
remove_supply_blockage
file delete $build/reports/${stem}_final_access.txt
write_db $build/${stem}_final_preroute.odb
