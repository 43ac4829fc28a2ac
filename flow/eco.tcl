# ==============================================================================
# eco.tcl : repair on extracted parasitics after detailed routing
# ==============================================================================

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

source flow/corners.tcl

# ------------------------------------------------------------------------------
# Routed design and its parasitics
# ------------------------------------------------------------------------------

# The parasitics come from extract.tcl, run on the same database in a
# session of its own. Extraction in this session would rewrite routed
# wires, which the router then routes again.
read_db $build/5_2_detail_route.odb
set ::clock_tree_built 1

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir $build/reports

foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_detail_route.spef
}
read_sdc constraints/flow.sdc
# Sign-off's func and bist modes hold scan_enable at 0, where SI is not
# selected. Hold on the chain hops is a shift-mode matter, judged by
# hold_recovery.tcl, so this session does not repair it on the functional
# clocks again.
set_case_analysis 0 [get_ports scan_enable]

set summary $build/reports/5_3_eco.txt
proc eco_report {title mode} {
    global summary
    set report [open $summary $mode]
    puts $report $title
    foreach corner {slow fast} { puts $report [corner_slack $corner] }
    sta::redirect_string_begin
    report_check_types -scenes slow -max_slew -max_capacitance -violators
    puts $report [sta::redirect_string_end]
    close $report
}

eco_report "routed, extracted, before repair" w

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every instance's master is noted, so that only new and resized cells move
# in legalisation
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

source flow/supply_blockage.tcl
add_supply_blockage
global_route -start_incremental

# Delay cells on chain hops that shift-mode hold can spare, listed by
# hold_recovery.tcl in a session of its own with the shift constraints
set recovered {}
set downsized 0
foreach line [split [exec cat $build/5_2_hold_recovery.txt] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name pin action
    if {$action eq "remove"} {
        lappend recovered $name
    } else {
        [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $action]
        incr downsized
    }
}
# remove_buffers stops with GRT-0703 on a routed net under incremental
# global routing, so each cell is taken out here: the wires of its two
# nets are destroyed, so that the global router routes them again, and
# its loads move to its input net.
proc remove_delay_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "hold recovery: no instance $name"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach net [list $in_net $out_net] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
        odb::dbNet_destroy $out_net
    }
}
foreach name $recovered {
    remove_delay_cell $name
}
set recovery_summary "delay cells on chain hops: [llength $recovered] removed, $downsized made smaller"
puts $recovery_summary

# Delay cells that shift and capture hold still need on the routed
# parasitics, listed by hold_additions.tcl in a session for each mode. An
# end listed in both modes takes the longer list. Each cell goes before its
# pin, at the pin, and legalisation places it. A port end is a functional
# path too: it takes its cells only where its func setup slack at SS
# covers them, at the largest delay that the kit's tables give a delay
# cell at SS (HB4xp67 about 80 ps) plus 30 ps.
set slow_delay_bound {HB1xp67_ASAP7_75t_R 40 HB2xp67_ASAP7_75t_R 55 HB3xp67_ASAP7_75t_R 70 HB4xp67_ASAP7_75t_R 90}
set additions [dict create]
set kinds [dict create]
foreach mode {shift capture} {
    foreach line [split [exec cat $build/5_2_hold_additions_$mode.txt] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line inst_name port kind short_fast short_slow cells
        set key [list $inst_name $port]
        dict set kinds $key $kind
        if {![dict exists $additions $key] || [llength $cells] > [llength [dict get $additions $key]]} {
            dict set additions $key $cells
        }
    }
}
set added 0
set ports_skipped 0
dict for {key cells} $additions {
    lassign $key inst_name port
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "hold additions: no instance $inst_name"
    }
    if {[dict get $kinds $key] eq "port"} {
        set cost 30
        foreach cell $cells {
            incr cost [dict get $slow_delay_bound $cell]
        }
        set setup_slack [get_property [get_pins "[$inst getName]/$port"] slack_max]
        if {![string is double -strict $setup_slack]} {
            error "hold additions: no setup slack read at $inst_name/$port: '$setup_slack'"
        }
        if {$setup_slack < $cost} {
            puts [format "eco: port end %s/%s keeps no delay cell: setup slack %.1f ps, cost %d ps" \
                $inst_name $port $setup_slack $cost]
            incr ports_skipped
            continue
        }
    }
    foreach cell $cells {
        set iterm [$inst findITerm $port]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        # the pin object, as in eco_clock.tcl: a list of names doubles the
        # escapes of bracketed names
        insert_buffer -load_pins [get_pins "[$inst getName]/$port"] \
            -buffer_cell $cell -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold_$added
        if {[[$inst findITerm $port] getNet] eq $net} {
            error "hold additions: $inst_name/$port is still on [$net getName] after insert_buffer"
        }
        incr added
    }
}
set addition_summary "delay cells for shift and capture hold: $added at [dict size $additions] ends; $ports_skipped port ends left to the hold repair for lack of setup slack"
puts $addition_summary

# Port registers off the mean and clock pins with high slew move to other
# leaf nets of their subtree (eco_clock.tcl). A moved net loses its
# extracted parasitics and is timed without wire until the final
# extraction; about one leaf net in fifty changes.
source flow/eco_clock.tcl
set clock_summary [eco_clock_moves $build/reports/5_3_eco_clock.txt]
puts $clock_summary

# The cells of the regions where the detailed route was slow to converge
# stay as they are in the repairs below (hard_regions.tcl). The spare
# delay cells, the delay cells for test-mode hold and the clock moves above
# are made there too.
source flow/hard_regions.tcl
set hard_boxes [hard_region_boxes $build/reports/5_route_drc.rpt-5.rpt 20]
set hard_held [hold_hard_regions [ord::get_db_block] $hard_boxes]
set hard_summary "hard regions: [llength $hard_boxes] squares of 10 um, [llength $hard_held] cells held as they are"
puts $hard_summary

# Slew and load first, 10% inside the library limits, since the routed
# wires are now known. Setup is then repaired by sizing only, and hold last,
# with the setup guard of the earlier stages. In the other order the setup
# pass sized delay cells down and undid hold repairs. Nets that the repairs
# make have no extracted parasitics and are timed without wire (EST-0027).
repair_design -slew_margin 10 -cap_margin 10

# repair_design leaves a two-pin net alone where the smallest driver of its
# footprint drives a long wire: in run 009 six pins ended 7 to 31 ps over
# 320 ps at SS on 40 to 110 um nets from OAI21x1 and INVx1 drivers, which
# have no larger size. A buffer halfway along each such net splits the
# wire.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -scenes slow -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
set slew_nets [dict create]
foreach pin [slew_violators] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ne ""} {
        dict set slew_nets [get_full_name $net] 1
    }
}
set slew_buffers 0
set slew_held 0
foreach name [dict keys $slew_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set driver ""
    set far ""
    set far_distance -1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    # A net with a pin on a cell of a hard region keeps its wire
    set held_pin 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} { set held_pin 1 }
    }
    if {$held_pin} {
        puts "eco: no slew buffer on $name, which has a pin in a hard region"
        incr slew_held
        continue
    }
    lassign [$driver getAvgXY] found dx dy
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found lx ly
        set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
        if {$distance > $far_distance} {
            set far_distance $distance
            set far [list $lx $ly]
        }
    }
    if {$far eq ""} {
        continue
    }
    set x [ord::dbu_to_microns [expr {($dx + [lindex $far 0]) / 2}]]
    set y [ord::dbu_to_microns [expr {($dy + [lindex $far 1]) / 2}]]
    insert_buffer -net $name -buffer_cell BUFx4f_ASAP7_75t_R -location [list $x $y] \
        -buffer_name eco_slew_$slew_buffers
    puts [format "eco: buffer eco_slew_%d on %s at (%.1f, %.1f) um, %.1f um from the driver" \
        $slew_buffers $name $x $y [ord::dbu_to_microns $far_distance]]
    incr slew_buffers
}
puts "eco: $slew_buffers slew buffers"
# In run 010 setup at SS read -7.3 ps after this repair on the extracted
# parasitics (new and changed nets timed without wire) and -38.9 ps once
# routed again. The guard of 20 ps covers part of that loss, and
# vt_swap.tcl takes back more on the routed design.
repair_timing -setup -setup_margin 20 -repair_tns 50 -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# In run 009 the setup guard of 40 ps left 50 core request port registers
# 8 ps short of hold at FF: the parasitics are extracted here, so a guard
# of 15 ps serves.
# Hold buffers are new cells, which legalisation keeps out of the hard
# regions, so the held cells are released for them
release_hard_regions $hard_held
repair_timing -hold -hold_margin 5 -setup_margin 15 -verbose

# Only new and resized cells may move in legalisation
set block [ord::get_db_block]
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
release_hard_regions $hard_held
check_placement -verbose

global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt

# The nets of every new or resized instance lose their wires. In run 018
# the router, given every net again, still had 1,157 markers after 9
# passes and 90 minutes, where the detailed-route stage had 152.
source flow/route_access.tcl
set route_summary [drop_changed_wires $block $masters_before]
puts $route_summary

eco_report "after repair, before routing (new and changed nets without wire)" a
set report [open $summary a]
puts $report $hard_summary
puts $report $recovery_summary
puts $report $addition_summary
puts $report $clock_summary
puts $report "slew buffers on long two-pin nets: $slew_buffers ($slew_held nets with a pin in a hard region left)"
puts $report $route_summary
close $report

# Detailed routing, fill and extraction follow in eco_route.tcl, in
# sessions of their own: this database keeps the global router's guides.
remove_supply_blockage
file delete $build/reports/5_3_eco_access.txt
write_db $build/5_3_eco_preroute.odb
