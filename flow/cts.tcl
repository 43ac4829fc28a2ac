# ==============================================================================
# cts.tcl : clock trees, timing repair at both corners
# ==============================================================================

set build    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

source flow/corners.tcl

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_db $build/3_place.odb
read_sdc constraints/flow.sdc

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire figure is an average over M1 to M7. The trees
# run on M5 and above, so M5 is the better estimate.
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder gives the SRAMs a macro tree of their own and delays it to
# the flops' latency with buffer chains. In run 007 that clocked the VSID
# macros 95 ps after the flops that take their read data. The clock pins
# leave their net here and join the register tree once it is built.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
        }
    }
    lappend sram_clock_pins [list $iterm $driver]
    $iterm disconnect
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Each group tree below its clock mux is built on its own and balanced
# afterwards by clock_balance.tcl. Clusters of 16 sinks within 30 um keep
# the leaf slews down (30 within 60 um left 382 clock pins over 60 ps at the
# typical corner). The default non-default rule on the root nets stops
# later repair with ODB-0445, so none is applied. The builder's own repair
# of the clock nets (-repair_clock_nets) stopped with RSZ-0086 on the
# placement of release 1.2: it had put buffers up to 1.5 um below the south
# edge of the die, and a buffer inserted at their mean got a negative
# location. The tree is therefore legalized first and its nets repaired
# after that.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 30 \
    -apply_ndr none
detailed_placement
repair_clock_nets

# A clock gate drives its subtree's first buffers over long wires, which at
# ICGx2 gave the slowest clock-pin slews of the first tree
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_R"} {
        replace_cell [$inst getName] ICGx4_ASAP7_75t_R
    }
}

# ------------------------------------------------------------------------------
# Wide clock nets
# ------------------------------------------------------------------------------

# Below some clock gates the builder drove up to 20 leaf buffers from one
# net spread over the subtree, and their inputs saw 206 ps of slew at the
# typical corner. Every clock net that drives more than six buffers is split
# by location into groups of at most six, each behind a BUFx12 at its centre.
proc clock_buffer {inst} {
    set name [$inst getName]
    return [expr {[string match BUF* [[$inst getMaster] getName]] &&
                  [regexp {^(clkbuf_|clock_balance_|clock_split_|delaybuf_)} $name]}]
}

proc load_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$x_span >= $y_span ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [load_groups [lrange $sorted $half end] $limit]]
}

set split_limit 6
set split_count 0
set wide_nets {}
foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set loads {}
    set all_buffers 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[clock_buffer $inst]} {
            set box [$iterm getBBox]
            lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" \
                [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        } else {
            set all_buffers 0
        }
    }
    if {$driver eq "" || !$all_buffers || [llength $loads] <= $split_limit} {
        continue
    }
    if {![clock_buffer $driver] && ![string match ICG* [[$driver getMaster] getName]]} {
        continue
    }
    lappend wide_nets [list [$net getName] $loads]
}
foreach entry $wide_nets {
    lassign $entry net_name loads
    foreach group [load_groups $loads $split_limit] {
        set x 0.0
        set y 0.0
        set pins {}
        foreach load $group {
            lappend pins [get_pins [lindex $load 0]]
            set x [expr {$x + [lindex $load 1] / [llength $group]}]
            set y [expr {$y + [lindex $load 2] / [llength $group]}]
        }
        insert_buffer -net $net_name -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
            -location [list $x $y] -buffer_name clock_split_$split_count \
            -net_name clock_split_net_$split_count
        incr split_count
    }
}
puts "cts: [llength $wide_nets] wide clock nets split by $split_count buffers"

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

file mkdir $build/reports
source flow/clock_balance.tcl

# ------------------------------------------------------------------------------
# SRAMs on the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a BUFx12 at its clock pin, driven from the net of its group
# tree whose arrival at the slow corner lies closest to 40 ps ahead of the
# mean of the group's flops, among nets driven within 120 um of the pin. The
# macro is then clocked a little ahead of the flops that take its read data.
# Gated subtrees are not entered. The buffer is counted at 25 ps and the
# wire to it at 0.5 ps a micron. Hung on a leaf net without the buffer, the
# 28 fF clock pins raised the leaf slew to 137 ps.
set sram_lead     40.0
set sram_reach    120.0
set sram_buffer   25.0
set sram_wire_ps  0.5

proc tree_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            lappend nets [list [$output getNet] $output]
            foreach load [[$output getNet] getITerms] {
                if {![$load isOutputSignal] && [clock_buffer [$load getInst]]} {
                    lappend pending [$load getInst]
                }
            }
        }
    }
    return $nets
}

proc pin_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

estimate_parasitics -placement
set sram_choices {}
foreach entry $sram_clock_pins {
    lassign $entry iterm driver
    set nets [tree_nets $driver]
    set total 0.0
    set count 0
    foreach pair $nets {
        foreach load [[lindex $pair 0] getITerms] {
            if {![$load isOutputSignal] && [[[$load getInst] getMaster] isSequential] &&
                [[$load getMTerm] getName] eq "CLK"} {
                set total [expr {$total + [pin_arrival $load]}]
                incr count
            }
        }
    }
    set target [expr {$total / $count - $sram_lead}]
    lassign [iterm_centre $iterm] pin_x pin_y
    set chosen ""
    foreach pair $nets {
        lassign $pair net output
        lassign [iterm_centre $output] x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$distance > $sram_reach} {
            continue
        }
        set estimate [expr {[pin_arrival $output] + $sram_buffer + $sram_wire_ps * $distance}]
        set score [expr {abs($estimate - $target)}]
        if {$chosen eq "" || $score < $best} {
            set chosen $net
            set best $score
            set chosen_estimate $estimate
        }
    }
    lappend sram_choices [list $iterm $chosen]
    puts [format "cts: %s on %s, estimate %.1f ps against %.1f" \
        [[$iterm getInst] getName] [$chosen getName] $chosen_estimate $target]
}

# The buffers are made in the database, since the resizer refuses to insert
# them on nets whose parasitics predate the new connection.
set block [ord::get_db_block]
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach choice $sram_choices {
    lassign $choice iterm chosen
    set box [$iterm getBBox]
    set index [incr sram_clock_count]
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_$index]
    $buffer setLocation [expr {[$box xMin] - 2000}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm Y] connect $net
    $iterm connect $net
}
global_connect
estimate_parasitics -placement

# The port budgets count from the mean arrival, which the chains moved
read_sdc constraints/flow.sdc

report_cts -out_file $build/reports/4_cts_tree.txt
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner > $build/reports/4_cts_skew_$corner.txt
    report_clock_latency -scenes $corner >> $build/reports/4_cts_skew_$corner.txt
}

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# Slew and load are repaired 20 and 10% inside the library limits, since
# 168 data pins ended over 320 ps with the extracted parasitics of run 007.
repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 10

# Flat sign-off with extracted parasitics reads hold about 6 ps worse than
# the flow, so hold is repaired with 10 ps to spare and setup with 10.
repair_timing -setup -setup_margin 10 -repair_tns 50 -verbose
# The hold buffers are the kit's delay cells, which the general bar on
# xp cells leaves out. Against BUFx2 they halved the hold-buffer area.
# A delay cell is refused where it would leave under 60 ps of setup slack:
# the check compares the fast corner's hold deficit with the slow corner's
# setup slack, where an HB4 costs about 130 ps. In run 008 two of them cost
# core_rsp_ready 260 ps.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -setup_margin 60 -verbose

detailed_placement
check_placement -verbose

write_db $build/4_cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set summary $build/reports/4_cts_slack.txt
set report [open $summary w]
foreach corner {slow fast} { puts $report [corner_slack $corner] }
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $build/reports/4_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $build/reports/4_cts_hold.txt
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner >> $summary
    report_clock_skew -hold -scenes $corner >> $summary
    report_clock_latency -scenes $corner >> $summary
}
report_design_area >> $summary
puts [exec cat $summary]
