# ==============================================================================
# hold_recovery.tcl : delay cells on chain hops that shift mode does not need
# ==============================================================================

# The tree and routing stages time the chain hops (Q to SI) on the
# functional clocks, since flow.sdc leaves scan_enable free, and in run 009
# they put 6,891 of the 10,989 delay cells on them. Sign-off times a hop
# only in shift mode: func, bist and capture hold scan_enable at 0, where
# SI is not selected. This session reads the routed design with the shift
# constraints (scan_enable free, as in the shift-mode stage, so that gated
# registers are timed) and lists the delay cells of each hop that its
# shift hold slack can spare at both corners with a margin. eco.tcl
# removes them before its own repair, which holds scan_enable at 0 as
# sign-off's func mode does.
#
# A hop's delay cells form a chain: each drives only the next, and the
# last drives only the SI pin, so every path through them ends at that pin
# and its slack falls by exactly the delay of the cells removed.

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

source flow/corners.tcl
read_db $build/5_2_detail_route.odb
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_detail_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_enable]

# Slack left at the SI pin after the removal, at each corner
set recovery_margin 8.0

proc is_delay_cell {inst} {
    return [string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]]
}

# The single load of an output net, or ""
proc only_load {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set loads {}
    foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} {
            lappend loads $candidate
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        return ""
    }
    return [lindex $loads 0]
}

# Chains that start at a delay cell not driven by another delay cell
set chains {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_delay_cell $inst]} {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    set fed_by_delay 0
    foreach candidate [$input_net getITerms] {
        if {[$candidate isOutputSignal] && [is_delay_cell [$candidate getInst]] &&
            [only_load $candidate] ne ""} {
            set fed_by_delay 1
        }
    }
    if {$fed_by_delay} {
        continue
    }
    set chain [list $inst]
    set cell $inst
    while 1 {
        set load [only_load [$cell findITerm Y]]
        if {$load eq ""} {
            set chain {}
            break
        }
        set next [$load getInst]
        if {[is_delay_cell $next]} {
            lappend chain $next
            set cell $next
            continue
        }
        if {[[$load getMTerm] getName] ne "SI"} {
            set chain {}
        }
        break
    }
    if {[llength $chain]} {
        lappend chains [list "[[$load getInst] getName]/SI" $chain]
    }
}

# The worst hold path to each SI pin at each corner, with the delay of
# every chain cell on it
proc hop_timing {pin corner names} {
    sta::redirect_string_begin
    report_checks -path_delay min -scenes $corner -to [get_pins $pin] -format json
    set text [sta::redirect_string_end]
    if {![regexp {"slack":\s*([-0-9.eE+]+)} $text -> slack]} {
        return ""
    }
    set delays [dict create]
    set previous ""
    foreach {match pin_name arrival} [regexp -all -inline {"pin":\s*"([^"]+)",[^\}]*?"arrival":\s*([-0-9.eE+]+)} $text] {
        set cell [lindex [split $pin_name /] 0]
        if {[string match */Y $pin_name] && $cell in $names && $previous ne ""} {
            dict set delays $cell [expr {$arrival - $previous}]
        }
        set previous $arrival
    }
    # seconds to ps
    return [list [expr {$slack * 1e12}] [dict map {cell delay} $delays {expr {$delay * 1e12}}]]
}

# Delay of each smaller delay cell as a share of HB4xp67's, taken a little
# below the kit's tables (FF and SS, the second slew row: HB1 0.43,
# HB2 0.60, HB3 0.79), so that the delay lost in a downsizing is not
# underestimated
set smaller {HB1xp67 0.40 HB2xp67 0.57 HB3xp67 0.76}

set listing [open $build/5_2_hold_recovery.txt w]
puts $listing "# delay cells on chain hops that shift-mode hold can spare (hold_recovery.tcl):"
puts $listing "# cell, SI pin, action (remove or the smaller master), delay at FF and SS in ps"
# Every timed hop with its slack and cell delays at both corners, in ps
set hop_listing [open $build/5_2_hold_recovery_hops.txt w]
set removed 0
set downsized 0
set kept 0
set hops 0
set unparsed 0
foreach entry $chains {
    lassign $entry pin chain
    set names {}
    foreach cell $chain {
        lappend names [$cell getName]
    }
    set timing [dict create]
    foreach corner {fast slow} {
        dict set timing $corner [hop_timing $pin $corner $names]
    }
    if {[dict get $timing fast] eq "" || [dict get $timing slow] eq ""} {
        # An untimed hop keeps its cells
        incr unparsed
        incr kept [llength $names]
        continue
    }
    incr hops
    puts $hop_listing [list $pin [lindex [dict get $timing fast] 0] [lindex [dict get $timing slow] 0] \
        [lindex [dict get $timing fast] 1] [lindex [dict get $timing slow] 1]]
    set spare_fast [expr {[lindex [dict get $timing fast] 0] - $recovery_margin}]
    set spare_slow [expr {[lindex [dict get $timing slow] 0] - $recovery_margin}]
    set delays_fast [lindex [dict get $timing fast] 1]
    set delays_slow [lindex [dict get $timing slow] 1]
    # Whole cells first, then the rest made smaller where the slack allows
    set rest {}
    foreach name $names {
        if {![dict exists $delays_fast $name] || ![dict exists $delays_slow $name]} {
            incr kept
            continue
        }
        set d_fast [dict get $delays_fast $name]
        set d_slow [dict get $delays_slow $name]
        if {$d_fast <= $spare_fast && $d_slow <= $spare_slow} {
            set spare_fast [expr {$spare_fast - $d_fast}]
            set spare_slow [expr {$spare_slow - $d_slow}]
            puts $listing [format "%s %s remove %.1f %.1f" $name $pin $d_fast $d_slow]
            incr removed
        } else {
            lappend rest $name
        }
    }
    foreach name $rest {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        set d_fast [dict get $delays_fast $name]
        set d_slow [dict get $delays_slow $name]
        set chosen ""
        if {[string match HB4xp67_* $master]} {
            foreach {cell share} $smaller {
                set lost_fast [expr {$d_fast * (1.0 - $share)}]
                set lost_slow [expr {$d_slow * (1.0 - $share)}]
                if {$lost_fast <= $spare_fast && $lost_slow <= $spare_slow} {
                    set spare_fast [expr {$spare_fast - $lost_fast}]
                    set spare_slow [expr {$spare_slow - $lost_slow}]
                    set chosen [string map [list HB4xp67 $cell] $master]
                    break
                }
            }
        }
        if {$chosen ne ""} {
            puts $listing [format "%s %s %s %.1f %.1f" $name $pin $chosen $d_fast $d_slow]
            incr downsized
        } else {
            incr kept
        }
    }
}
set summary "hold recovery: $hops chain hops timed, $unparsed without a path; of their delay cells $removed to remove, $downsized to make smaller, $kept kept"
puts $listing "# $summary"
close $listing
close $hop_listing
puts $summary
