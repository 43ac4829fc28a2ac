# ==============================================================================
# eco_edit.tcl : lock-retry limit patch on the routed 1.0 database
# ==============================================================================

# The netlist change is derived by hand from eco/rtl.patch (see
# doc/eco_retry_limit.rst, section 2) and written in eco/patch_logic.v, whose
# inputs are nets of the 1.0 netlist. patch_synth.tcl maps it to kit cells
# (patch.json). This session adds those cells and the 28 new scan flops to
# the final 1.0 database, moves the 1.0 loads that the patch replaces,
# places the new cells with every 1.0 cell locked, and leaves the changed
# nets without wires for flow/final_route.tcl, as a round of the final ECO
# does.

package require json

set build     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/eco/flow"}]
set start_db  $::env(ECO_START_DB)
set patch_dir $::env(ECO_PATCH_DIR)

source flow/corners.tcl
source flow/supply_blockage.tcl
read_db $start_db
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/reports

# ------------------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------------------

# Registers by their RTL name, without the escapes and the cell suffix
set flops [dict create]
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        set name [string map {\\ ""} [$inst getName]]
        dict set flops [lindex [split $name \$] 0] $inst
    }
}

proc flop {name} {
    global flops
    if {![dict exists $flops $name]} {
        error "eco_edit: no register $name in the start database"
    }
    return [dict get $flops $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco_edit: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match "BUF*" $master] || [string match "HB*" $master]}]
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco_edit: buffer [$inst getName] has no output net"
}

# A load leads to a scan input when it is an SI pin or a buffer whose
# fanout reaches one
proc reaches_scan {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
        return 0
    }
    set net [buffer_output $inst]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [reaches_scan $load]} {
            return 1
        }
    }
    return 0
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

# The loads of a register output that are not on its scan path; a buffer
# that feeds both is entered, one that feeds only logic is moved whole
proc logic_loads {net} {
    set result {}
    foreach iterm [loads $net] {
        if {![reaches_scan $iterm]} {
            lappend result $iterm
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
            set result [concat $result [logic_loads [buffer_output [$iterm getInst]]]]
        }
    }
    return $result
}

# The load of a register output that starts its scan path
proc scan_load {net} {
    set found {}
    foreach iterm [loads $net] {
        if {[reaches_scan $iterm]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco_edit: [$net getName] has [llength $found] scan loads"
    }
    return [lindex $found 0]
}

# The net behind an input port's buffer
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco_edit: no port $name"
    }
    set net [$bterm getNet]
    set port_loads [loads $net]
    if {[llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]} {
        return [buffer_output [[lindex $port_loads 0] getInst]]
    }
    return $net
}

set new_nets 0
proc new_net {name} {
    global block new_nets
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco_edit: net $name exists already"
    }
    $net setSigType SIGNAL
    incr new_nets
    return $net
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# New scan flops
# ------------------------------------------------------------------------------

# Each new register follows a neighbour of its unit and shift group in that
# neighbour's chain, takes the neighbour's clock leaf and scan enable, and
# is named as in the synthesis of the patched RTL.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_flops [dict create]

proc add_flop {name cell_suffix neighbour} {
    global block flop_master new_flops
    set after [flop $neighbour]
    set db_name "[string map {\[ \\\[ \] \\\]} $name]\$$cell_suffix"
    set inst [odb::dbInst_create $block $flop_master $db_name]
    if {$inst eq "NULL"} {
        error "eco_edit: cannot create $name"
    }
    [$inst findITerm CLK] connect [pin_net $after CLK]
    [$inst findITerm SE] connect [pin_net $after SE]
    set neighbour_q [pin_net $after QN]
    set q [new_net "eco_q_[string map {[ _ ] _ . _} $name]"]
    [$inst findITerm QN] connect $q
    move_pin [scan_load $neighbour_q] $q
    [$inst findITerm SI] connect $neighbour_q
    dict set new_flops $name $inst
    return $inst
}

# Pairs are added last first, so that the chain runs in bit order
foreach bit {3 2 1 0} {
    set suffix [expr {$bit < 2 ? "_SDFFE_PN1P_" : "_SDFFE_PN0P_"}]
    add_flop "u_ahb_registers.retry_limit\[$bit\]" $suffix u_ahb_registers.lookup_enable
}
foreach bit {3 2 1 0} {
    add_flop "u_ahb_registers.hold_retry_limit\[$bit\]" _DFFE_PP_ u_ahb_registers.hold_lookup_enable
}
foreach bit {3 2 1 0} {
    set suffix [expr {$bit < 2 ? "_SDFFE_PP1P_" : "_SDFFE_PP0P_"}]
    add_flop "u_ahb_registers.config_retry_limit\[$bit\]" $suffix u_ahb_registers.config_lookup_enable
}
for {set slot 0} {$slot < 8} {incr slot} {
    foreach bit {3 2} {
        add_flop "u_probe_engine.probe_slot\[$slot\].retries\[$bit\]" _SDFFE_PP0P_ \
            "u_probe_engine.probe_slot\[$slot\].retries\[1\]"
    }
}

# ------------------------------------------------------------------------------
# Patch inputs and outputs
# ------------------------------------------------------------------------------

# Input port bits of the patch and the 1.0 nets that they read
set inputs [dict create]
foreach {port register} {
    bus_reset                 u_clock_reset.u_bus_reset_sync.sync_stage_2
    core_reset_in_bus         u_clock_reset.u_core_reset_to_bus_sync.sync_stage_2
    core_reset                u_clock_reset.u_core_reset_sync.sync_stage_2
    bus_reset_in_core         u_clock_reset.u_bus_reset_to_core_sync.sync_stage_2
    access_valid_n            u_ahb_registers.access_valid
    access_write_n            u_ahb_registers.access_write
    access_lane_0_n           u_ahb_registers.access_lanes[0]
    reset_taken_n             u_ahb_registers.reset_taken
    reset_taken_earlier_n     u_ahb_registers.reset_taken_earlier
    error_first_n             u_ahb_registers.error_first
    size_wait_n               u_ahb_registers.size_wait
    count_wait_n              u_ahb_registers.count_wait
    read_wait_n               u_ahb_registers.read_wait
    snapshot_pending_n        u_ahb_registers.snapshot_pending
    snapshot_high_n           u_ahb_registers.snapshot_phase[1]
    config_idle_n             u_ahb_registers.config_phase[0]
    config_acknowledge_seen_n u_ahb_registers.u_config_acknowledge_sync.sync_stage_2
    config_request_seen_n     u_ahb_registers.u_config_request_sync.sync_stage_2
    config_acknowledge_n      u_ahb_registers.config_acknowledge
} {
    dict set inputs "$port 0" [pin_net [flop $register] QN]
}
for {set bit 0} {$bit < 10} {incr bit} {
    dict set inputs "access_word_n $bit" [pin_net [flop "u_ahb_registers.access_word\[$bit\]"] QN]
}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set inputs "retry_limit_n $bit" \
        [pin_net [dict get $new_flops "u_ahb_registers.retry_limit\[$bit\]"] QN]
    dict set inputs "hold_retry_limit_n $bit" \
        [pin_net [dict get $new_flops "u_ahb_registers.hold_retry_limit\[$bit\]"] QN]
    dict set inputs "config_retry_limit_n $bit" \
        [pin_net [dict get $new_flops "u_ahb_registers.config_retry_limit\[$bit\]"] QN]
}

# Output port bits and the pins that each drives: D pins of new flops,
# D pins of 1.0 registers (whose old D net becomes a patch input), and the
# logic loads of the old count outputs
set outputs [dict create]
for {set bit 0} {$bit < 4} {incr bit} {
    dict set outputs "retry_limit_next $bit" \
        [list [[dict get $new_flops "u_ahb_registers.retry_limit\[$bit\]"] findITerm D]]
    dict set outputs "hold_retry_limit_next $bit" \
        [list [[dict get $new_flops "u_ahb_registers.hold_retry_limit\[$bit\]"] findITerm D]]
    dict set outputs "config_retry_limit_next $bit" \
        [list [[dict get $new_flops "u_ahb_registers.config_retry_limit\[$bit\]"] findITerm D]]
}
foreach bit {4 5 6 7} {
    set register [flop "u_ahb_registers.hrdata\[$bit\]"]
    dict set inputs "hrdata_next_old [expr {$bit - 4}]" [pin_net $register D]
    dict set outputs "hrdata_next [expr {$bit - 4}]" [list [$register findITerm D]]
}
set substituted 0
for {set slot 0} {$slot < 8} {incr slot} {
    foreach bit {0 1} {
        set register [flop "u_probe_engine.probe_slot\[$slot\].retries\[$bit\]"]
        set index [expr {2 * $slot + $bit}]
        set q [pin_net $register QN]
        dict set inputs "slot_count_low_n $index" $q
        dict set inputs "slot_next_old $index" [pin_net $register D]
        dict set outputs "slot_count_next [expr {4 * $slot + $bit}]" [list [$register findITerm D]]
        set moved [logic_loads $q]
        if {[llength $moved] == 0} {
            error "eco_edit: [$register getName] has no logic load"
        }
        dict set outputs "slot_view_n $index" $moved
        incr substituted [llength $moved]
    }
    foreach bit {2 3} {
        set register [dict get $new_flops "u_probe_engine.probe_slot\[$slot\].retries\[$bit\]"]
        dict set inputs "slot_count_high_n [expr {2 * $slot + $bit - 2}]" [pin_net $register QN]
        dict set outputs "slot_count_next [expr {4 * $slot + $bit}]" [list [$register findITerm D]]
    }
}
foreach bit {4 5 6 7} {
    dict set inputs "hwdata [expr {$bit - 4}]" [port_net "hwdata\[$bit\]"]
}

# ------------------------------------------------------------------------------
# Patch cells
# ------------------------------------------------------------------------------

set channel [open $patch_dir/patch.json]
set patch [dict get [json::json2dict [read $channel]] modules eco_patch]
close $channel

# Yosys bit numbers of the ports
set bit_nets [dict create]
set port_width [dict create]
dict for {port info} [dict get $patch ports] {
    set bits [dict get $info bits]
    dict set port_width $port [llength $bits]
    for {set index 0} {$index < [llength $bits]} {incr index} {
        set key "$port $index"
        set bit [lindex $bits $index]
        if {[dict get $info direction] eq "input"} {
            if {![dict exists $inputs $key]} {
                error "eco_edit: patch input $key has no net"
            }
            dict set bit_nets $bit [dict get $inputs $key]
        } else {
            if {![dict exists $outputs $key]} {
                error "eco_edit: patch output $key drives nothing"
            }
            set net [new_net "eco_[lindex $key 0]_[lindex $key 1]"]
            dict set bit_nets $bit $net
            foreach iterm [dict get $outputs $key] {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $net
            }
        }
    }
}
foreach key [dict keys $inputs] {
    lassign $key port index
    if {![dict exists $port_width $port] || $index >= [dict get $port_width $port]} {
        error "eco_edit: net for $key, which the patch does not have"
    }
}

set new_cells {}
set cell_index 0
dict for {cell_name info} [dict get $patch cells] {
    set master [$db findMaster [dict get $info type]]
    if {$master eq "NULL"} {
        error "eco_edit: no master [dict get $info type]"
    }
    set inst [odb::dbInst_create $block $master "eco_patch_$cell_index"]
    incr cell_index
    dict for {pin bits} [dict get $info connections] {
        set bit [lindex $bits 0]
        if {![dict exists $bit_nets $bit]} {
            dict set bit_nets $bit [new_net "eco_patch_net_$bit"]
        }
        [$inst findITerm $pin] connect [dict get $bit_nets $bit]
    }
    lappend new_cells $inst
}

# Every patch net has one driver and a load
dict for {bit net} $bit_nets {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 || [llength [loads $net]] == 0} {
        error "eco_edit: net [$net getName] has $drivers drivers and [llength [loads $net]] loads"
    }
}

set edit_summary [format "netlist: %d scan flops, %d patch cells, %d new nets, %d loads of the old count outputs moved" \
    [dict size $new_flops] [llength $new_cells] $new_nets $substituted]
puts $edit_summary

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Fill goes out, as in a round of the final ECO
remove_fillers

set new_insts [concat [dict values $new_flops] $new_cells]
set is_new [dict create]
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}

# Each new cell starts at the mean of the placed pins that it connects,
# repeated so that cells between new cells settle between their neighbours
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $is_new [$other_inst getName]] && ![dict exists $placed [$other_inst getName]]} {
                    continue
                }
                lassign [pin_centre $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} {
        error "eco_edit: no place found for [$inst getName]"
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The global router starts from the 1.0 routes with every instance placed,
# so the new cells are cut off while it starts and joined again after it,
# which marks each net that they touch for routing
set joins {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend joins $iterm $net
            $iterm disconnect
        }
    }
}
add_supply_blockage
global_route -start_incremental
foreach {iterm net} $joins {
    $iterm connect $net
}

global_route -end_incremental -congestion_report_file $build/reports/5_5_final_eco_congestion.rpt

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

# Every net of a new cell loses its wires; this covers each 1.0 net that
# lost or gained a pin, since each such net also reaches a new cell
set rerouted [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
set route_summary [format "changed nets: wires of %d nets taken out (%d nets of new cells)" \
    $destroyed [dict size $rerouted]]
puts $route_summary

set report [open $build/reports/5_5_final_eco.txt w]
puts $report "lock-retry limit patch on [file tail $start_db] (eco_edit.tcl)"
puts $report $edit_summary
puts $report $route_summary
close $report

remove_supply_blockage
file delete $build/reports/5_5_final_access.txt
write_db $build/5_5_final_preroute.odb
