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
    set pins 0
    set markers 0
    foreach line $listed {
        if {[string match "#*" $line]} {
            continue
        }
        if {[lindex $line 0] eq "marker"} {
            incr dropped [drop_wires_at_marker $block {*}[lrange $line 1 end]]
            incr markers
            continue
        }
        set inst_name [string range $line 0 [expr {[string last / $line] - 1}]]
        incr dropped [drop_wires_near $block $inst_name]
        incr pins
    }
    return [format "routing: changed nets, and %d nets around %d pins that an earlier attempt found without access and %d markers that it left" \
        $dropped $pins $markers]
}

# The wires of the nets that a marker names and of every net of the
# instances within 2 um of its box. Returns the count of wires taken out.
proc drop_wires_at_marker {block x0 y0 x1 y1 args} {
    set margin [ord::microns_to_dbu 2.0]
    set box_x0 [expr {[ord::microns_to_dbu $x0] - $margin}]
    set box_x1 [expr {[ord::microns_to_dbu $x1] + $margin}]
    set box_y0 [expr {[ord::microns_to_dbu $y0] - $margin}]
    set box_y1 [expr {[ord::microns_to_dbu $y1] + $margin}]
    set nets {}
    foreach name $args {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $box_x0 || [$box xMin] > $box_x1 ||
            [$box yMax] < $box_y0 || [$box yMin] > $box_y1} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    set dropped 0
    foreach net [lsort -unique $nets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    return $dropped
}

# The markers of a detailed-route report, each as {x0 y0 x1 y1 net ...} in
# microns with the signal nets that it names. Every marker must be read.
proc route_markers {drc_report} {
    if {![file exists $drc_report]} {
        error "route access: $drc_report is missing"
    }
    set text [exec cat $drc_report]
    set markers {}
    foreach {all srcs x0 y0 x1 y1} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
        set nets {}
        foreach src [regexp -all -inline {net:\S+} $srcs] {
            set name [string range $src 4 end]
            if {$name ni {VDD VSS}} {
                lappend nets $name
            }
        }
        lappend markers [list $x0 $y0 $x1 $y1 {*}$nets]
    }
    set violations [llength [regexp -all -inline {violation type} $text]]
    if {$violations != [llength $markers]} {
        error "route access: $drc_report has $violations markers, of which [llength $markers] were read"
    }
    return $markers
}

# Attempts so far that ended on markers left by the router
proc marker_attempts {access_file} {
    if {![file exists $access_file]} {
        return 0
    }
    return [llength [regexp -all -inline {# markers left} [exec cat $access_file]]]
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
        check_route_markers $drc_report $access_file $full_route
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

# Markers that the router leaves. In run 023's ECO route the last marker,
# an M3 spacing between a changed scan net and a VDD via pad at the west
# edge, stayed from the 20th pass through every later pass; a route that
# stops so would keep it through each later route of the flow. So the
# session lists the markers and stops, make starts it again, and the next
# session first takes out the wires around them (drop_wires_at_marker).
# After three such attempts the route stands with its markers, which its
# report counts and sign-off judges.
proc check_route_markers {drc_report access_file full_route} {
    set markers [route_markers $drc_report]
    if {![llength $markers] || $full_route} {
        return
    }
    set earlier [marker_attempts $access_file]
    if {$earlier >= 3} {
        puts "route access: [llength $markers] markers stand after $earlier attempts that took out the wires around earlier markers"
        return
    }
    set out [open $access_file a]
    puts $out "# markers left by attempt [expr {$earlier + 1}]"
    foreach marker $markers {
        puts $out [list marker {*}$marker]
    }
    close $out
    puts "route access: [llength $markers] markers left after detailed routing, added to $access_file for the next attempt"
    error "route access: [llength $markers] markers left after detailed routing"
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
