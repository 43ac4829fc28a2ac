# ==============================================================================
# hard_regions.tcl : regions where the detailed route was slow to converge
# ==============================================================================

# In run 018 the detailed-route stage had 366 markers after its fifth pass,
# 358 of them in four 10 um squares at the west edge beside the core
# request ports, and needed 29 passes to clear them. The ECO repair then
# resized 103 cells there (to BUFx12f, AO21x2, OR3x2 and others), which
# moved in legalisation, and the ECO route kept over 1,100 markers there
# from its fifth pass on, as the full reroute had.
#
# hard_region_boxes reads the detailed-route stage's marker report after
# pass 5 and returns, in database units, the 10 um squares that hold at
# least min_markers of its markers. The ECO holds every cell that touches
# one as it is (dont_touch), and a placement blockage keeps new and resized
# cells out of them in legalisation.

proc hard_region_boxes {report min_markers} {
    if {![file exists $report]} {
        error "hard regions: $report is missing"
    }
    set bin [ord::microns_to_dbu 10.0]
    set counts [dict create]
    set markers 0
    foreach {all x0 y0 x1 y1} [regexp -all -inline \
            {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [exec cat $report]] {
        set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]]
        set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
        dict incr counts [list [expr {$x / $bin}] [expr {$y / $bin}]]
        incr markers
    }
    set violations [llength [regexp -all -inline {violation type} [exec cat $report]]]
    if {$markers != $violations} {
        error "hard regions: $report has $violations markers, of which $markers were read"
    }
    set boxes {}
    dict for {key count} $counts {
        if {$count < $min_markers} { continue }
        lassign $key i j
        lappend boxes [list [expr {$i * $bin}] [expr {$j * $bin}] \
            [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}]]
    }
    return [lsort $boxes]
}

# Every instance that touches one of the boxes is dont_touch. Returns them.
proc hold_hard_regions {block boxes} {
    set held {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        foreach region $boxes {
            lassign $region x0 y0 x1 y1
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
                continue
            }
            lappend held $inst
            break
        }
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    return $held
}

proc release_hard_regions {held} {
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}

# Placement blockages over the boxes; returns them for removal
proc block_hard_regions {block boxes} {
    set blockages {}
    foreach region $boxes {
        lappend blockages [odb::dbBlockage_create $block {*}$region]
    }
    return $blockages
}

proc unblock_hard_regions {blockages} {
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
}
