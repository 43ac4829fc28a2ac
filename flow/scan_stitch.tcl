# ==============================================================================
# scan_stitch.tcl : sixteen chains stitched by location
# ==============================================================================

source flow/scan_groups.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Flops by group
# ------------------------------------------------------------------------------

foreach group {0 1 2 3} { set members($group) {} }
foreach instance [$block getInsts] {
    if {![is_scan_flop $instance]} continue
    set found [clock_group $instance]
    if {![llength $found]} { error "scan_stitch: [$instance getName] traces to no group clock" }
    lassign $found group domain
    lassign [$instance getLocation] x y
    lappend members($group) [list $instance [expr {$x / double($micron)}] [expr {$y / double($micron)}] $domain]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each group is cut into four stripes of equal count from west to east, one
# chain a stripe, and each stripe is walked in 5 um bands from south to north,
# turning at every band.
set band_height 5.0

proc chain_order {flops} {
    global band_height
    set keyed {}
    foreach flop $flops {
        lassign $flop instance x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# A chain must begin and end on a core_clk flop outside every synchronizer, so
# that the scan ports keep one clock and no first stage drives a port.
proc fits_chain_end {flop} {
    lassign $flop instance x y domain
    return [expr {$domain eq "core" && ![is_synchronizer_stage $instance]}]
}

proc fit_chain_ends {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[fits_chain_end [lindex $order $index]]} break
    }
    if {$index < 0} { error "scan_stitch: no flop can end a chain" }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        if {[fits_chain_end [lindex $order $index]]} break
    }
    return [linsert [lreplace $order $index $index] 0 [lindex $order $index]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low, and the port buffer, where there is one,
# is kept. Its input moves from the tie to the end of the chain, and the tie
# is removed.
proc connect_scan_out {chain net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm scan_out\[$chain\]]
    set port_net [$bterm getNet]
    set target $bterm
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                set target [$driver findITerm A]
            }
        }
    }
    set tie_net [$target getNet]
    $target disconnect
    $target connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}

set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-6s %-8s %-s" chain group flops "first / last"]

foreach group {0 1 2 3} {
    set by_x [lsort -real -index 1 $members($group)]
    set count [llength $by_x]
    for {set stripe 0} {$stripe < 4} {incr stripe} {
        set chain [expr {4 * $group + $stripe}]
        set first [expr {$stripe * $count / 4}]
        set last  [expr {($stripe + 1) * $count / 4 - 1}]
        set order [chain_order [lrange $by_x $first $last]]
        set order [fit_chain_ends $order]

        set previous [port_net scan_in\[$chain\]]
        foreach flop $order {
            set instance [lindex $flop 0]
            [$instance findITerm SI] connect $previous
            set previous [[$instance findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$instance getName]_scan]
                [$instance findITerm QN] connect $previous
            }
        }
        connect_scan_out $chain $previous

        puts $report [format "%-6d %-6d %-8d %s / %s" $chain $group [llength $order] \
            [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    }
}
close $report

# ------------------------------------------------------------------------------
# Scan input buffers
# ------------------------------------------------------------------------------

# The scan inputs drove nothing when the port buffers were inserted
for {set chain 0} {$chain < 16} {incr chain} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[[$block findBTerm scan_in\[$chain\]] getNet] getName] \
        -buffer_name scan_in_buffer_$chain
}
