# ==============================================================================
# route_access.tcl : ECO detailed routing with access-point retries
# ==============================================================================

# The router can stop with DRT-1231, a pin without an access point, on a
# net whose wires were kept: in run 013's second final round the scan
# input of a response-entry word register, with no changed cell within
# 2 um. A second detailed_route in the same session then started from the
# first one's state and kept its 158 markers through 64 passes. So the
# session lists the pins that the router names and stops, make starts it
# again, and each new session first takes out the wires of every net of
# the listed pins' instances and of the instances within 2 um of them.

proc drop_wires_near {block inst_name} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "route access: the router named $inst_name, which is not in the design"
    }
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu 2.0]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set dropped 0
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 ||
            [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr dropped
            }
        }
    }
    return $dropped
}

# Wires out before routing: every signal and clock net for a full route,
# else those around the pins of the access file. Returns the report line.
proc drop_wires_for_route {block access_file full_route} {
    set dropped 0
    if {$full_route} {
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr dropped
            }
        }
        return "routing: every net again, wires of $dropped nets taken out"
    }
    set listed {}
    if {[file exists $access_file]} {
        set listed [split [string trim [exec cat $access_file]] \n]
    }
    foreach pin $listed {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        incr dropped [drop_wires_near $block $inst_name]
    }
    return [format "routing: changed nets, and %d nets around %d pins that an earlier attempt found without access" \
        $dropped [llength $listed]]
}

# detailed_route with its log copied to route_log. A DRT-1231 stop adds
# the named pins to the access file and ends the session with an error.
#
# After run 018's ECO edits the router stopped with DRT-1231 in each
# attempt at a pin of an unchanged flop next to changed cells, although
# the database held an access point for it, computed before its
# neighbours changed. pin_access first computes the access points of
# every cell on the placement as it now is.
proc route_with_access_list {drc_report route_log access_file full_route} {
    utl::teeFileBegin $route_log
    pin_access
    set route_failed [catch {
        detailed_route \
            -output_drc $drc_report \
            -drc_report_iter_step 5 \
            -verbose 1
    } route_message]
    utl::teeFileEnd
    if {!$route_failed} {
        return
    }
    set named [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $route_log]]
    if {[string match "*DRT-1231*" $route_message] && [llength $named] && !$full_route} {
        set out [open $access_file a]
        foreach {line pin} $named {
            puts $out $pin
        }
        close $out
        error "route access: DRT-1231 at [expr {[llength $named] / 2}] pins, added to $access_file for the next attempt"
    }
    error "route access: detailed routing stopped: $route_message"
}

# Every net with two or more pins has wires
proc require_routed_nets {block} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        error "route access: [llength $unrouted] nets without wires after detailed routing, such as [lrange $unrouted 0 4]"
    }
}

# The nets of every new or resized instance lose their wires (the global
# router has taken out those of the nets it routed again). Returns the
# report line.
proc drop_changed_wires {block masters_before} {
    set rerouted [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name] &&
            [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
            continue
        }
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
    return [format "changed nets: wires of %d nets taken out (%d nets of changed instances)" \
        $destroyed [dict size $rerouted]]
}

# Each threshold flavour has its own implant, so each gets fill of its own
proc place_fill {} {
    set fill_cells {}
    foreach flavour {R L SL} {
        foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${size}_ASAP7_75t_${flavour}
        }
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}
