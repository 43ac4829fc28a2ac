# ==============================================================================
# scan_groups.tcl : shift group of a flop from its clock
# ==============================================================================

# The group and domain of a flop are those of the clock mux that its clock pin
# traces back to, through clock gates and buffers.
proc clock_group {instance} {
    set iterm [$instance findITerm CLK]
    for {set depth 0} {$depth < 16 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq "NULL"} { return {} }
        set source [$driver getInst]
        if {[regexp {^u_clock_reset\.u_(core|bus)_mux_([0-3])\.} [$source getName] -> domain group]} {
            return [list $group $domain]
        }
        set iterm [$source findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$source findITerm A] }
    }
    return {}
}

proc is_scan_flop {instance} {
    return [string match SDFH* [[$instance getMaster] getName]]
}

# Synchronizer stages are found by the register names of the synchronizer.
proc is_synchronizer_stage {instance} {
    return [string match *sync_stage_* [$instance getName]]
}
