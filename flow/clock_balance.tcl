# ==============================================================================
# clock_balance.tcl : delay early group and gated subtrees to the latest mean
# ==============================================================================

# The tree builder builds a tree below each clock mux and each clock gate
# and balances them coarsely. After the tree, the four group trees of
# core_clk differed by up to 85 ps in mean latency and gated subtrees came
# up to 50 ps ahead of the free flops of their group, which turned most of
# the hold misses into repair buffers. Each early subtree root gets a chain
# of buffers here until its mean sink arrival at the slow corner is within
# a step of the latest subtree of its domain.

set balance_buffer   BUFx4_ASAP7_75t_L
set balance_step     12.0
set balance_max      16

# ------------------------------------------------------------------------------
# Subtree roots
# ------------------------------------------------------------------------------

# A root is the output of a clock mux (AO22) or of a clock gate (ICG). Each
# register's clock pin is traced up through buffers and inverters to it.
proc clock_root_of {iterm} {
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
        set input ""
        foreach candidate [$instance getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] eq "A"} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The domain of a root is the clock mux above it
proc clock_domain_of {root} {
    set name [$root getName]
    if {[regexp {u_(core|bus)_mux_[0-3]} $name -> domain]} {
        return $domain
    }
    foreach candidate [$root getITerms] {
        if {[[$candidate getMTerm] getName] eq "CLK"} {
            set parent [clock_root_of $candidate]
            if {$parent ne ""} {
                return [clock_domain_of $parent]
            }
        }
    }
    return ""
}

# The clock mux above a gate
proc clock_parent_mux {root} {
    while {$root ne "" && ![string match AO22* [[$root getMaster] getName]]} {
        set clock ""
        foreach candidate [$root getITerms] {
            if {[[$candidate getMTerm] getName] eq "CLK"} {
                set clock $candidate
            }
        }
        if {$clock eq ""} {
            return ""
        }
        set root [clock_root_of $clock]
    }
    return $root
}

proc clock_sinks {} {
    set sinks {}
    foreach instance [[ord::get_db_block] getInsts] {
        set master [$instance getMaster]
        if {![$master isSequential] && ![string match fakeram* [$master getName]]} {
            continue
        }
        foreach iterm [$instance getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK clk}} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc sink_arrival {iterm} {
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

# ------------------------------------------------------------------------------
# Mean latency of each root
# ------------------------------------------------------------------------------

proc root_means {sinks_by_root} {
    set means {}
    dict for {root sinks} $sinks_by_root {
        set total 0.0
        set count 0
        foreach iterm $sinks {
            set arrival [sink_arrival $iterm]
            if {$arrival ne ""} {
                set total [expr {$total + $arrival}]
                incr count
            }
        }
        if {$count} {
            dict set means $root [expr {$total / $count}]
        }
    }
    return $means
}

set sinks_by_root [dict create]
foreach iterm [clock_sinks] {
    set root [clock_root_of $iterm]
    if {$root ne ""} {
        dict lappend sinks_by_root $root $iterm
    }
}

set domain_of [dict create]
dict for {root sinks} $sinks_by_root {
    dict set domain_of $root [clock_domain_of $root]
}

# ------------------------------------------------------------------------------
# Outlying sinks
# ------------------------------------------------------------------------------

# The sink clustering left a few registers up to 90 um from their leaf
# buffer. In run 008 one such 57 um wire gave 16 line-buffer flops 99 ps of
# clock slew at the typical corner and clocked them 35 ps late. A register
# further than 25 um from its driver moves to the nearest leaf net of its
# own subtree that has room and whose registers are clocked within 10 ps of
# those of its old net.
set sink_reach  25.0
set leaf_limit  20
set leaf_match  10.0

proc inst_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc net_driver {net} {
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}

proc net_sink_mean {net} {
    set total 0.0
    set counted 0
    foreach load [$net getITerms] {
        if {![$load isOutputSignal] && [[[$load getInst] getMaster] isSequential]} {
            set arrival [sink_arrival $load]
            if {$arrival ne ""} {
                set total [expr {$total + $arrival}]
                incr counted
            }
        }
    }
    return [expr {$counted ? $total / $counted : ""}]
}

proc leaf_nets {sinks} {
    set leaves [dict create]
    foreach iterm $sinks {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $leaves $net]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver ne ""} {
            dict set leaves $net [list $driver [llength [$net getITerms]] [net_sink_mean $net]]
        }
    }
    return $leaves
}

estimate_parasitics -placement
set sinks_moved 0
dict for {root sinks} $sinks_by_root {
    set leaves [leaf_nets $sinks]
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {![dict exists $leaves $net]} {
            continue
        }
        set distance [inst_distance $inst [lindex [dict get $leaves $net] 0]]
        if {$distance <= $sink_reach} {
            continue
        }
        set chosen ""
        set best [expr {$distance - 10.0}]
        set own_mean [lindex [dict get $leaves $net] 2]
        dict for {candidate entry} $leaves {
            lassign $entry driver count mean
            if {$candidate eq $net || $count >= $leaf_limit || $own_mean eq "" || $mean eq "" ||
                abs($mean - $own_mean) > $leaf_match} {
                continue
            }
            set reach [inst_distance $inst $driver]
            if {$reach < $best} {
                set chosen $candidate
                set best $reach
            }
        }
        if {$chosen eq ""} {
            continue
        }
        puts [format "clock_balance: %s moved from %.1f to %.1f um of its leaf buffer" \
            [$inst getName] $distance $best]
        $iterm disconnect
        $iterm connect $chosen
        lassign [dict get $leaves $chosen] driver count mean
        dict set leaves $chosen [list $driver [expr {$count + 1}] $mean]
        incr sinks_moved
    }
}
puts "clock_balance: $sinks_moved outlying sinks moved"

# ------------------------------------------------------------------------------
# Buffer chains on early roots
# ------------------------------------------------------------------------------

# Mux roots come first, since a chain there also moves the gates below. All
# eight trees are brought to the latest mean of their free flops, and each
# gate to the mean of the free flops of its own mux. The core and bus trees
# of a group run on one group clock in shift and capture, where chain hops
# and crossings between them need equal latency. Each
# round adds one buffer to every root still early by more than a step, and
# the parasitics are estimated once a round.
set balance_report [open $build/reports/4_cts_balance.txt w]
set balance_added 0
foreach pass {mux gate} {
    for {set round 0} {$round < $balance_max} {incr round} {
        estimate_parasitics -placement
        set means [root_means $sinks_by_root]
        set target [dict create]
        dict for {root mean} $means {
            set domain [dict get $domain_of $root]
            if {$domain eq "" || ![string match AO22* [[$root getMaster] getName]]} {
                continue
            }
            if {![dict exists $target all] || $mean > [dict get $target all]} {
                dict set target all $mean
            }
        }
        set inserted 0
        dict for {root mean} $means {
            set domain [dict get $domain_of $root]
            set is_mux [string match AO22* [[$root getMaster] getName]]
            if {$domain eq "" || ($pass eq "mux") != $is_mux} {
                continue
            }
            set goal [dict get $target all]

            # A gate is brought to the mean of the free flops of its mux
            if {$pass eq "gate"} {
                set parent [clock_parent_mux $root]
                if {$parent eq "" || ![dict exists $means $parent]} {
                    continue
                }
                set goal [dict get $means $parent]
            }
            puts $balance_report [format "%-5s round %d  %-56s %-4s mean %7.1f  goal %7.1f" \
                $pass $round [$root getName] $domain $mean $goal]
            if {$goal - $mean <= $balance_step} {
                continue
            }
            # A gate is delayed at its clock input. On its output, in run
            # 008, the chain's BUFx4 drove the split buffers of the whole
            # gated subtree, and the gate was clocked up to 168 ps ahead of
            # its flops, which cost its enable path as much.
            if {$is_mux} {
                foreach candidate [$root getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set net [[$candidate getNet] getName]
                    }
                }
                insert_buffer -net $net -buffer_cell $balance_buffer \
                    -buffer_name clock_balance_${balance_added} -net_name clock_balance_net_${balance_added}
            } else {
                set clock_pin [$root findITerm CLK]
                insert_buffer -net [[$clock_pin getNet] getName] \
                    -load_pins [get_pins "[$root getName]/CLK"] -buffer_cell $balance_buffer \
                    -buffer_name clock_balance_${balance_added} -net_name clock_balance_net_${balance_added}
            }
            incr balance_added
            incr inserted
        }
        if {!$inserted} {
            break
        }
    }
}
close $balance_report
estimate_parasitics -placement
puts "clock_balance: $balance_added buffers"

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival at the port registers, and
# sign-off allows 50 ps of skew there. In run 008 four L2 port registers
# were clocked 51 ps after the mean. A port register more than 20 ps from
# the mean of its clock moves to the leaf net of its own subtree, within
# 30 um, whose registers' mean arrival lies nearest that mean.
set port_spread 20.0
set port_reach  30.0

# The registers that the ports reach (port_registers.tcl)
source flow/port_registers.tcl

estimate_parasitics -placement
set block [ord::get_db_block]
set port_sinks {}
foreach inst [port_registers] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set root [clock_root_of $iterm]
    set domain [expr {$root eq "" ? "" : [dict get $domain_of $root]}]
    set arrival [sink_arrival $iterm]
    if {$domain eq "" || $arrival eq ""} {
        continue
    }
    lappend port_sinks [list $iterm $root $domain $arrival]
}

set port_total [dict create]
set port_count [dict create]
foreach entry $port_sinks {
    lassign $entry iterm root domain arrival
    if {![dict exists $port_total $domain]} {
        dict set port_total $domain 0.0
    }
    dict set port_total $domain [expr {[dict get $port_total $domain] + $arrival}]
    dict incr port_count $domain
}

set ports_moved 0
foreach entry $port_sinks {
    lassign $entry iterm root domain arrival
    set mean [expr {[dict get $port_total $domain] / [dict get $port_count $domain]}]
    if {abs($arrival - $mean) <= $port_spread} {
        continue
    }
    set inst [$iterm getInst]
    set chosen ""
    set best [expr {abs($arrival - $mean) - 10.0}]
    dict for {net entry} [leaf_nets [dict get $sinks_by_root $root]] {
        lassign $entry driver count net_mean
        if {$net eq [$iterm getNet] || $count >= $leaf_limit || $net_mean eq "" ||
            [inst_distance $inst $driver] > $port_reach} {
            continue
        }
        set error [expr {abs($net_mean - $mean)}]
        if {$error < $best} {
            set chosen $net
            set best $error
        }
    }
    puts [format "clock_balance: port register %s at %.1f ps against a mean of %.1f%s" \
        [$inst getName] $arrival $mean [expr {$chosen eq "" ? ", no nearer leaf" : ", moved"}]]
    if {$chosen ne ""} {
        $iterm disconnect
        $iterm connect $chosen
        incr ports_moved
    }
}
estimate_parasitics -placement
puts "clock_balance: $ports_moved port registers moved"
