# ==============================================================================
# split_wires.tcl : wires that end on a pin away from its access points
# ==============================================================================

# The detailed router writes a wire that crosses a worker's edge as two
# segments, each ending there with no extension. Read back from the
# database for an ECO route, such an end that lies on a pin makes a worker
# that holds the end, but none of the pin's access points, stop with
# DRT-1231 as soon as it rips the net up. After run 018's ECO edits each
# of the five pins at which the route stopped had such an end (checked in
# a session on 5_3_eco_preroute.odb), and their nets had been kept.
#
# drop_split_pin_wires takes out, before routing, the wires of every net
# with a segment end without extension on one of its pins at a point
# that is not the pin's preferred access point (vias are left: the router
# puts them on access points). The router then routes those nets from
# their guides with the access points that it has now. Returns the report
# line.

# A point of the master in the design's coordinates
proc split_wires_place {orient x0 y0 width height x y} {
    switch -- $orient {
        R0   { return [list [expr {$x0 + $x}] [expr {$y0 + $y}]] }
        MX   { return [list [expr {$x0 + $x}] [expr {$y0 + $height - $y}]] }
        MY   { return [list [expr {$x0 + $width - $x}] [expr {$y0 + $y}]] }
        R180 { return [list [expr {$x0 + $width - $x}] [expr {$y0 + $height - $y}]] }
        default { error "split wires: orientation $orient is not handled" }
    }
}

# Routing-layer shapes and access points of a net's instance pins:
# a list of {layer x_low y_low x_high y_high preferred_access_points pin_name}
proc split_wires_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set orient [$inst getOrient]
        lassign [$inst getLocation] x0 y0
        set width  [$master getWidth]
        set height [$master getHeight]
        set access {}
        foreach ap [$iterm getPrefAccessPoints] {
            lappend access [split_wires_place $orient $x0 $y0 $width $height {*}[$ap getPoint]]
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
                lassign [split_wires_place $orient $x0 $y0 $width $height [$box xMin] [$box yMin]] xa ya
                lassign [split_wires_place $orient $x0 $y0 $width $height [$box xMax] [$box yMax]] xb yb
                lappend pins [list [$layer getName] [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] \
                    [expr {max($xa, $xb)}] [expr {max($ya, $yb)}] $access $name]
            }
        }
    }
    return $pins
}

# The pin name if the point lies on a pin shape of the layer away from
# the preferred access points of that pin, else an empty string
proc split_wires_stray {pins layer x y} {
    foreach pin $pins {
        lassign $pin pin_layer xl yl xh yh access name
        if {$pin_layer ne $layer || $x < $xl || $x > $xh || $y < $yl || $y > $yh} { continue }
        if {[lsearch -exact $access [list $x $y]] < 0} {
            return $name
        }
    }
    return ""
}

proc drop_split_pin_wires {block} {
    set end_ext  $odb::dbWireDecoder_POINT_EXT
    set point    $odb::dbWireDecoder_POINT
    set vias     [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
    set paths    [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set done     $odb::dbWireDecoder_END_DECODE
    set decoder  [odb::dbWireDecoder]
    set dropped  0
    set stray    0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getITerms]] == 0} {
            continue
        }
        set pins [split_wires_pins $net]
        if {![llength $pins]} { continue }
        set found {}
        set layer ""
        set x ""
        set y ""
        $decoder begin [$net getWire]
        while {[set op [$decoder next]] != $done} {
            if {$op in $paths} {
                set layer [[$decoder getLayer] getName]
            } elseif {$op == $point} {
                lassign [$decoder getPoint] x y
            } elseif {$op == $end_ext} {
                lassign [$decoder getPoint_ext] x y ext
                if {$ext == 0} {
                    set name [split_wires_stray $pins $layer $x $y]
                    if {$name ne ""} { lappend found $name }
                }
            } elseif {$op in $vias} {
                set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                if {$layer eq [[$via getBottomLayer] getName]} {
                    set layer [[$via getTopLayer] getName]
                } else {
                    set layer [[$via getBottomLayer] getName]
                }
            }
        }
        if {[llength $found]} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
            incr stray [llength [lsort -unique $found]]
        }
    }
    return [format "split wires: wires of %d nets taken out, whose segment ends lie on %d pins away from their preferred access points" \
        $dropped $stray]
}
