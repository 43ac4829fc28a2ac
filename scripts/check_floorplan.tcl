# ==============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ==============================================================================

source flow/setup.tcl
source flow/scan_groups.tcl

set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/3_place.odb"}]
if {[file extension $design] eq ".def"} {
    read_views
    read_def $design
} else {
    read_db $design
}

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
    global failures
    if {$condition} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core. The outline is
# sized at 54% before placement, and taps and repair may add up to 6 points.
set utilization_low   0.53
set utilization_high  0.60
set aspect_target     1.6
set aspect_tolerance  0.01
set halo              2.0
set balance_limit     0.02
set group_share_limit 0.27
set chain_count       16
set macro_grid        2.16

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "core %.3f x %.3f um, aspect %.3f (target %.1f +- %.2f)" $core_width $core_height $aspect $aspect_target $aspect_tolerance]

set used 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
check [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "utilization %.1f%% (target 54%%, accepted %.0f to %.0f%%)" [expr {100 * $utilization}] \
        [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Expected orientation by instance name: the west column of first doublewords
# is mirrored so that both columns face the compare channel.
set orientations {
    u_group_buffer.u_first_0_*.u_macro  MY
    u_group_buffer.u_first_1_*.u_macro  R0
    u_group_buffer.u_second_*.u_macro   R0
    u_group_buffer.u_tag_*.u_macro      R0
    u_segment_buffer.u_vsid_*.u_macro   R0
}
set flush_north {u_group_buffer.u_first_*_0.u_macro u_group_buffer.u_second_0.u_macro u_group_buffer.u_second_1.u_macro}

set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} { lappend macros $instance }
}
check [expr {[llength $macros] == 12}] "[llength $macros] macros placed (12 planned)"

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

foreach instance $macros {
    set name [$instance getName]
    set expected ""
    dict for {pattern orientation} $orientations {
        if {[string match $pattern $name]} { set expected $orientation; break }
    }
    set box [$instance getBBox]
    check [expr {$expected ne "" && [$instance getOrient] eq $expected}] \
        "$name orientation [$instance getOrient] (planned $expected)"
    check [expr {[$instance getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    set offset_x [expr {[microns [$box xMin]] - [microns [$core xMin]]}]
    set offset_y [expr {[microns [$box yMin]] - [microns [$core yMin]]}]
    set on_grid [expr {abs($offset_x / $site_width - round($offset_x / $site_width)) < 1e-3 &&
                       abs($offset_y / $row_height - round($offset_y / $row_height)) < 1e-3}]
    check [expr {$on_grid && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                 [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        [format "%s inside the core on the placement grid at (%.3f, %.3f)" $name [microns [$box xMin]] [microns [$box yMin]]]
    foreach pattern $flush_north {
        if {[string match $pattern $name]} {
            set gap [microns [expr {[$core yMax] - [$box yMax]}]]
            check [expr {$gap >= 0 && $gap < $macro_grid}] [format "%s flush with the north edge (gap %.3f um, under one %.2f um grid step)" $name $gap $macro_grid]
        }
    }
}

# ------------------------------------------------------------------------------
# Halos and channel blockages
# ------------------------------------------------------------------------------

set halo_breaches 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach instance $macros {
        set box [$instance getBBox]
        set reach [expr {round(($halo - 0.001) * $micron)}]
        if {[$row_box xMin] < [$box xMax] + $reach && [$row_box xMax] > [$box xMin] - $reach &&
            [$row_box yMin] < [$box yMax] + $reach && [$row_box yMax] > [$box yMin] - $reach} {
            incr halo_breaches
        }
    }
}
check [expr {$halo_breaches == 0}] "no row within the $halo um halo of a macro ($halo_breaches found)"

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
check [expr {$soft >= 2}] "soft blockages in the second-doubleword channels: $soft (2 planned)"

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set sides {
    core_*   west
    l2_*     east
    inv_*    east
    h*       south
    test_*   south
    scan_*   south
}
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {pattern side} $sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    if {$name in {core_clk core_rst_n}} { set expected centre }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $expected {
        west   { set fits [expr {[$box xMin] == [$die xMin]}] }
        east   { set fits [expr {[$box xMax] == [$die xMax]}] }
        south  { set fits [expr {[$box yMin] == [$die yMin]}] }
        centre { set fits [expr {[$box yMin] == [$die yMin] && abs($x - $centre) <= 5 * $micron}] }
        default { set fits 0 }
    }
    if {!$fits} { lappend misplaced "$name ($expected expected)" }
}
check [expr {![llength $misplaced]}] "every port on its edge ([llength $misplaced] misplaced: [lrange $misplaced 0 5])"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

check [expr {$signal_layers eq "M2-M7" && $clock_layers eq "M4-M7"}] \
    "flow routing layers: signal $signal_layers, clock $clock_layers (top M7)"

set supply_layers {}
set misplaced_layers {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$supply && $layer ni $supply_layers} { lappend supply_layers $layer }
            if {!$supply && $layer in {M8 M9}} { lappend misplaced_layers "[$net getName] on $layer" }
        }
    }
}
check [expr {"M8" in $supply_layers && "M9" in $supply_layers}] "supply straps on [lsort $supply_layers]"
check [expr {![llength $misplaced_layers]}] "no signal shape on M8 or M9"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set scan_flops {}
foreach instance [$block getInsts] {
    if {[is_scan_flop $instance]} { lappend scan_flops [$instance getName] }
}
set total [llength $scan_flops]
foreach group {0 1 2 3} { set group_flops($group) 0 }

# A chain is followed from its scan input through SI pins and QN outputs, and
# through any buffers on the way, to its scan output.
proc scan_successor {net chain {depth 0}} {
    if {$net eq "NULL" || $depth > 8} { return [list none {}] }
    set buffers {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { return [list flop [$iterm getInst]] }
        if {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend buffers [$iterm getInst] }
    }
    foreach port [$net getBTerms] {
        if {[$port getName] eq "scan_out\[$chain\]"} { return [list port {}] }
    }
    foreach buffer $buffers {
        set found [scan_successor [[$buffer findITerm Y] getNet] $chain [expr {$depth + 1}]]
        if {[lindex $found 0] ne "none"} { return $found }
    }
    return [list none {}]
}

set visited [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [expr {$chain / 4}]
    set length 0
    set wrong_group 0
    set last ""
    set ends_at_port 0
    set bterm [$block findBTerm scan_in\[$chain\]]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$length <= $total} {
        lassign [scan_successor $net $chain] kind next
        if {$kind eq "port"} { set ends_at_port 1 }
        if {$kind ne "flop"} break
        incr length
        dict set visited [$next getName] $chain
        if {[lindex [clock_group $next] 0] ne $group} { incr wrong_group }
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    set chain_length($chain) $length
    incr group_flops($group) $length
    check [expr {$ends_at_port && $length > 0}] "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
    check [expr {$wrong_group == 0}] "chain $chain: every flop in group $group ($wrong_group outside)"
    check [expr {$last ne "" && ![string match *sync_stage_1* [$last getName]]}] \
        "chain $chain: does not end on a synchronizer first stage"
}
check [expr {[dict size $visited] == $total}] "[dict size $visited] of $total scan flops on a chain"

foreach group {0 1 2 3} {
    set lengths [lmap chain [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]] { set chain_length($chain) }]
    set mean [expr {([tcl::mathop::+ {*}$lengths]) / 4.0}]
    set spread [expr {$mean > 0 ? ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean : 1}]
    check [expr {$spread <= $balance_limit}] [format "group %d chains %s balanced within %.2f%% (limit 2%%)" $group $lengths [expr {100 * $spread}]]
    set share [expr {$total ? $group_flops($group) / double($total) : 1}]
    check [expr {$share <= $group_share_limit}] [format "group %d holds %.1f%% of the scan flops (limit 27%%)" $group [expr {100 * $share}]]
}

# ------------------------------------------------------------------------------
# Constraints, placement and supplies
# ------------------------------------------------------------------------------

# Each tool report is captured whole. A report that is missing or raises an
# error counts as a failure, and so does every line not accepted below.
proc tool_report {name command} {
    set text ""
    set failed [catch { tee -quiet -variable text $command } message]
    set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$}]
    if {$failed} { lappend lines "error: $message" }
    return $lines
}

proc show_lines {name lines} {
    foreach line [lrange $lines 0 9] { puts "  $name: $line" }
}

set sdc_lines [tool_report read_sdc {read_sdc constraints/flow.sdc}]
show_lines read_sdc $sdc_lines
check [expr {[llength $sdc_lines] == 0}] "flow constraints read with no message ([llength $sdc_lines] lines)"

# The timer lists the asynchronous resets as inputs without a delay and the
# first stages of their synchronizers as unconstrained, although the
# set_max_delay from each reset times them. Only those exact items pass.
set reset_ports {core_rst_n hresetn}
set reset_stages {u_clock_reset.u_*reset*_sync.sync_stage_1*/D}
set setup_lines [tool_report check_setup {check_setup -verbose}]
set refused {}
set section ""
foreach line $setup_lines {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
    set item [string trim $line]
    set accepted 0
    if {$section eq "input ports missing set_input_delay" && $item in $reset_ports} { set accepted 1 }
    if {$section eq "unconstrained endpoints"} {
        foreach pattern $reset_stages {
            if {[string match $pattern $item]} { set accepted 1 }
        }
    }
    if {!$accepted} { lappend refused "$section: $item" }
}
show_lines check_setup $refused
check [expr {![llength $refused]}] \
    "check_setup: no unconstrained endpoint, unclocked register or loop beyond the reset synchronizers ([llength $refused] refused)"

set placement_lines [tool_report check_placement {check_placement -verbose}]
show_lines check_placement $placement_lines
check [expr {[llength $placement_lines] == 0}] "check_placement clean ([llength $placement_lines] lines)"

# A clean grid gives exactly one line, the connectivity notice
foreach supply {VDD VSS} {
    set grid_lines [tool_report check_power_grid "check_power_grid -net $supply"]
    set clean [list "\[INFO PSM-0040\] All shapes on net $supply are connected."]
    show_lines check_power_grid $grid_lines
    check [expr {$grid_lines eq $clean}] "check_power_grid $supply: every shape and instance connected"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all targets met"
