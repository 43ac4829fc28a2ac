# ==============================================================================
# eco_clock.tcl : clock-pin moves on the routed design, sourced by eco.tcl
# ==============================================================================

# The tree stage balances on placement estimates. After detailed routing,
# run 009 still had port registers clocked up to 80 ps after the mean of
# their clock (sign-off allows 50) and register clock pins with up to 73 ps
# of slew at the typical corner (sign-off allows 60), each at the far end
# of a long leaf wire. Both are mended here on the extracted parasitics,
# before any timing repair: such a register's clock pin moves to another
# leaf net of its own subtree (the same gate or mux above it, so the same
# enable), whose driver is near and whose registers are clocked where this
# one should be. Moved pins are logged and counted in the eco report.

# Port registers further than this from the mean of their clock move
set eco_port_spread 25.0
# Register clock pins with more slew than this at the slow corner move.
# In run 009 the slow corner read 1.09 times the typical corner's clock-pin
# slew, and sign-off allows 60 ps at the typical corner (65.5 ps at SS).
set eco_slew_goal   62.0
# A new leaf driver lies within this of the register
set eco_reach       30.0
# A leaf net takes at most this many sinks
set eco_leaf_limit  28
# A slew move keeps the register's arrival within this
set eco_slew_match  8.0

# A root is the output of a clock mux (AO22) or of a clock gate (ICG). A
# register's clock pin is traced up through buffers and inverters to it.
proc eco_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set instance [$driver getInst]
        set master [[$instance getMaster] getName]
        if {[string match ICG* $master] || [string match AO22* $master]} {
            return $instance
        }
        set input [$instance findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The clock of a root: the domain mux above it, core or bus
proc eco_clock_domain {root} {
    for {set depth 0} {$depth < 10 && $root ne ""} {incr depth} {
        if {[regexp {u_(core|bus)_mux_[0-3]} [$root getName] -> domain]} {
            return $domain
        }
        set clock [$root findITerm CLK]
        if {$clock eq "NULL"} {
            return ""
        }
        set root [eco_clock_root $clock]
    }
    return ""
}

proc eco_arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return ""
    }
    return $arrival
}

proc eco_slew {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin slew_max]
}

proc eco_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Registers that a port reaches through combinational cells, up to ten
# levels, in either direction
source flow/port_registers.tcl

proc eco_clock_moves {report_file} {
    global eco_port_spread eco_slew_goal eco_reach eco_leaf_limit eco_slew_match
    set report [open $report_file w]

    # Register clock pins, their roots and leaf nets. ICG clock pins stay.
    set root_of [dict create]
    set leaves [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set root [eco_clock_root $iterm]
        if {$root eq ""} {
            continue
        }
        dict set root_of $inst $root
        set net [$iterm getNet]
        if {![dict exists $leaves $net]} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            dict set leaves $net [dict create driver $driver root $root arrivals {} count 0]
        }
        dict set leaves $net arrivals [concat [dict get $leaves $net arrivals] [list [eco_arrival $iterm]]]
        dict set leaves $net count [expr {[dict get $leaves $net count] + 1}]
    }
    # Leaf nets by root, with the mean arrival of their registers
    set leaves_of [dict create]
    dict for {net entry} $leaves {
        set total 0.0
        set counted 0
        foreach arrival [dict get $entry arrivals] {
            if {$arrival ne ""} {
                set total [expr {$total + $arrival}]
                incr counted
            }
        }
        if {$counted == 0 || [dict get $entry driver] eq ""} {
            continue
        }
        dict set leaves $net mean [expr {$total / $counted}]
        dict lappend leaves_of [dict get $entry root] $net
    }

    # The best leaf net for a register: same root, driver within reach,
    # room left, mean arrival nearest the goal; "" if none is within the
    # allowed error
    proc best_leaf {inst iterm goal allowed {reach_limit ""}} {
        upvar leaves leaves leaves_of leaves_of root_of root_of
        global eco_reach eco_leaf_limit
        if {$reach_limit eq ""} {
            set reach_limit $eco_reach
        }
        set own [$iterm getNet]
        set chosen ""
        set best $allowed
        set root [dict get $root_of $inst]
        if {![dict exists $leaves_of $root]} {
            return ""
        }
        foreach net [dict get $leaves_of $root] {
            if {$net eq $own || [dict get $leaves $net count] >= $eco_leaf_limit} {
                continue
            }
            set reach [eco_distance $inst [dict get $leaves $net driver]]
            if {$reach > $reach_limit} {
                continue
            }
            set error [expr {abs([dict get $leaves $net mean] - $goal)}]
            if {$error < $best} {
                set chosen $net
                set best $error
            }
        }
        return $chosen
    }

    proc move_pin {iterm net} {
        upvar leaves leaves
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        dict set leaves $net count [expr {[dict get $leaves $net count] + 1}]
        dict set leaves $old count [expr {[dict get $leaves $old count] - 1}]
    }

    # Port registers to the mean of their clock
    set ports {}
    set total [dict create]
    set counted [dict create]
    foreach inst [port_registers] {
        if {![dict exists $root_of $inst]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        set domain [eco_clock_domain [dict get $root_of $inst]]
        set arrival [eco_arrival $iterm]
        if {$domain eq "" || $arrival eq ""} {
            continue
        }
        lappend ports [list $inst $iterm $domain $arrival]
        dict incr counted $domain
        if {![dict exists $total $domain]} {
            dict set total $domain 0.0
        }
        dict set total $domain [expr {[dict get $total $domain] + $arrival}]
    }
    set port_moves 0
    set port_left 0
    # The furthest from the mean choose first, and a register with no leaf
    # net within reach looks twice as far. In run 010 three L2 fill-slot
    # registers 62 ps after the mean found no leaf net with room within
    # 30 um, once the registers before them had filled the near ones.
    set deviation {}
    foreach entry $ports {
        lassign $entry inst iterm domain arrival
        set mean [expr {[dict get $total $domain] / [dict get $counted $domain]}]
        lappend deviation [list [expr {abs($arrival - $mean)}] $entry]
    }
    set ports {}
    foreach entry [lsort -real -decreasing -index 0 $deviation] {
        lappend ports [lindex $entry 1]
    }
    foreach entry $ports {
        lassign $entry inst iterm domain arrival
        set mean [expr {[dict get $total $domain] / [dict get $counted $domain]}]
        if {abs($arrival - $mean) <= $eco_port_spread} {
            continue
        }
        set chosen [best_leaf $inst $iterm $mean $eco_port_spread]
        if {$chosen eq ""} {
            set chosen [best_leaf $inst $iterm $mean $eco_port_spread [expr {2.0 * $eco_reach}]]
        }
        puts $report [format "port  %-60s %7.1f ps, mean %7.1f: %s" [$inst getName] \
            [expr {$arrival * 1.0}] $mean [expr {$chosen eq "" ? "no leaf net within reach" : "to [$chosen getName], mean [format %.1f [dict get $leaves $chosen mean]]"}]]
        if {$chosen eq ""} {
            incr port_left
        } else {
            move_pin $iterm $chosen
            incr port_moves
        }
    }

    # Clock pins with high slew to a nearer leaf net at the same arrival
    set slew_moves 0
    set slew_left 0
    dict for {inst root} $root_of {
        set iterm [$inst findITerm CLK]
        set slew [eco_slew $iterm]
        if {$slew eq "" || $slew <= $eco_slew_goal} {
            continue
        }
        set arrival [eco_arrival $iterm]
        set own [$iterm getNet]
        set distance [eco_distance $inst [dict get $leaves $own driver]]
        set chosen [best_leaf $inst $iterm $arrival $eco_slew_match]
        if {$chosen ne "" &&
            [eco_distance $inst [dict get $leaves $chosen driver]] >= $distance - 5.0} {
            set chosen ""
        }
        puts $report [format "slew  %-60s %5.1f ps, %5.1f um from its driver: %s" [$inst getName] \
            $slew $distance [expr {$chosen eq "" ? "no nearer leaf net" : "to [$chosen getName]"}]]
        if {$chosen eq ""} {
            incr slew_left
        } else {
            move_pin $iterm $chosen
            incr slew_moves
        }
    }
    # Where no nearer leaf net serves, the leaf driver is brought to the
    # largest tree buffer, and registers still over the goal more than
    # 25 um from it get a buffer of their own beside them, which clocks them
    # one buffer delay later
    set drivers_sized 0
    set split_buffers 0
    set largest [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set split_nets [dict create]
    dict for {inst root} $root_of {
        set iterm [$inst findITerm CLK]
        set slew [eco_slew $iterm]
        if {$slew eq "" || $slew <= $eco_slew_goal} {
            continue
        }
        set net [$iterm getNet]
        set driver [dict get $leaves $net driver]
        if {[string match BUFx*_ASAP7_75t_* [[$driver getMaster] getName]] &&
            [[$driver getMaster] getName] ne [$largest getName]} {
            puts $report [format "size  %-60s %s to %s" [$driver getName] \
                [[$driver getMaster] getName] [$largest getName]]
            $driver swapMaster $largest
            incr drivers_sized
        }
        dict lappend split_nets $net $inst
    }
    dict for {net insts} $split_nets {
        set driver [dict get $leaves $net driver]
        set far {}
        set far_insts {}
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            set slew [eco_slew [$inst findITerm CLK]]
            if {$slew > $eco_slew_goal && [eco_distance $inst $driver] > 25.0} {
                # the pin object, since a list of names doubles the
                # escapes of the bracketed names and matched no pin in run
                # 010, where insert_buffer then inserted nothing
                lappend far [get_pins "[$inst getName]/CLK"]
                lappend far_insts $inst
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {![llength $far]} {
            continue
        }
        set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
        set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
        insert_buffer -net [$net getName] -load_pins $far \
            -buffer_cell BUFx8_ASAP7_75t_L -location [list $x $y] \
            -buffer_name eco_clock_split_$split_buffers
        foreach inst $far_insts {
            if {[[$inst findITerm CLK] getNet] eq $net} {
                error "eco_clock: [$inst getName] is still on [$net getName] after insert_buffer"
            }
        }
        puts $report [format "split %-60s %d far registers to eco_clock_split_%d at (%.1f, %.1f)" \
            [$net getName] [llength $far] $split_buffers $x $y]
        incr split_buffers
    }

    set summary [format "clock moves: %d port registers moved, %d left; %d clock pins moved for slew, %d left; %d leaf drivers sized up, %d split buffers" \
        $port_moves $port_left $slew_moves $slew_left $drivers_sized $split_buffers]
    puts $report $summary
    close $report
    return $summary
}
