# ==============================================================================
# check_layout.tcl : cells, outline, pins and scan chains of the layout
# ==============================================================================

source flow/setup.tcl
source flow/scan_groups.tcl

set design [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
if {![file exists $design]} {
    puts "FAIL: database $design not found"
    exit 1
}
read_db $design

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

proc area_um2 {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# A chain is followed from its scan input through SI pins and QN outputs. Hold
# and repair buffers on a hop can come in strings, so up to 32 are crossed.
proc scan_successor {net chain {depth 0}} {
    if {$net eq "NULL" || $depth > 32} { return [list none {}] }
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { return [list flop [$iterm getInst]] }
        if {$pin eq "A" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
        }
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

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set slvt_limit        0.35
set hold_area_limit   0.08
set utilization_low   0.53
set utilization_high  0.60
set aspect_target     1.6
set aspect_tolerance  0.01
set balance_limit     0.02
set group_share_limit 0.27
set chain_count       16

# ------------------------------------------------------------------------------
# Spoiled copy for the negative test
# ------------------------------------------------------------------------------

# With LAYOUT_SPOIL set, every standard cell that has an SLVT twin is swapped
# to it, core_req_valid is moved to the east edge and the first 20 flops of
# chain 5 are cut out of it. The copy is written to that path and nothing is
# checked.
if {[info exists ::env(LAYOUT_SPOIL)]} {
    set swapped 0
    foreach instance [$block getInsts] {
        set name [[$instance getMaster] getName]
        if {![regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} twin_name]} continue
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin eq "NULL"} continue
        $instance swapMaster $twin
        incr swapped
    }

    set die   [$block getDieArea]
    set bpin  [lindex [[$block findBTerm core_req_valid] getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set low   [$box yMin]
    set high  [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high

    set head [[$block findBTerm scan_in\[5\]] getNet]
    lassign [scan_successor $head 5] kind first
    set head [[$first findITerm SI] getNet]
    set net $head
    for {set hop 0} {$hop < 20} {incr hop} {
        lassign [scan_successor $net 5] kind flop
        set net [[$flop findITerm QN] getNet]
    }
    lassign [scan_successor $net 5] kind rest
    [$first findITerm SI] disconnect
    [$rest findITerm SI] disconnect
    [$rest findITerm SI] connect $head

    file mkdir [file dirname $::env(LAYOUT_SPOIL)]
    write_db $::env(LAYOUT_SPOIL)
    puts "check_layout: $swapped cells swapped to SLVT, core_req_valid moved east,\
        20 flops cut from chain 5, written to $::env(LAYOUT_SPOIL)"
    exit 0
}

# ------------------------------------------------------------------------------
# Standard cells and threshold voltage
# ------------------------------------------------------------------------------

# Every instance that is not a macro counts as a standard cell, tie cells and
# clock buffers included, except the physical-only taps, fill and decap. Its
# threshold voltage is the suffix of its master (R, L or SL), and SLVT cells
# are those ending in _ASAP7_75t_SL.
set cell_count 0
set slvt_count 0
set cell_area  0.0
set unknown_vt {}
set standard_cells {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    lappend standard_cells $instance
    incr cell_count
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend unknown_vt $name
        continue
    }
    if {$flavour eq "SL"} { incr slvt_count }
}

check [expr {$cell_count > 0 && ![llength $unknown_vt]}] \
    "$cell_count standard cells, [llength $unknown_vt] of unknown threshold voltage [join [lrange [lsort -unique $unknown_vt] 0 4] {, }]"
set slvt_share [expr {$cell_count ? $slvt_count / double($cell_count) : 1.0}]
check [expr {$slvt_share <= $slvt_limit}] \
    [format "SLVT share %.1f%% (%d of %d cells without taps, fill and decap, limit 35%%)" \
        [expr {100 * $slvt_share}] $slvt_count $cell_count]

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# repair_timing -hold of OpenROAD 26Q2 names every buffer it inserts "hold"
# followed by a running number, and later setup repair keeps the name when it
# resizes one. The flow's own insertions after routing (eco_hold_N of the
# repair stage, final_hold_R_N of the final ECO) are HB delay cells, which
# the flow allows for hold alone, so every HB cell counts too; up to run 012
# this check counted only the "hold" names and missed those cells. The
# share is of the standard cell area counted above.
set hold_count 0
set hold_area  0.0
set odd_holds  {}
foreach instance $standard_cells {
    set is_delay_cell [string match HB* [[$instance getMaster] getName]]
    if {![regexp {^hold[0-9]+$} [$instance getName]] && !$is_delay_cell} continue
    set master [$instance getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} { lappend odd_holds "[$instance getName] [$master getName]" }
    incr hold_count
    set hold_area [expr {$hold_area + [area_um2 $master]}]
}
check [expr {![llength $odd_holds]}] "every hold instance is a buffer ([llength $odd_holds] not [join [lrange $odd_holds 0 4] {, }])"
set hold_share [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
check [expr {$hold_share < $hold_area_limit}] \
    [format "hold buffers %.1f um2 of %.1f um2 cell area, %.2f%% (%d buffers, limit under 8%%)" \
        $hold_area $cell_area [expr {100 * $hold_share}] $hold_count]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
    [format "core %.3f x %.3f um, aspect %.4f (1.6 within 1%%)" $core_width $core_height $aspect]

# Utilization counts cells, taps and macros over the core, as the floorplan
# sized it. Fill and decap are left out.
set used 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [area_um2 $master]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
check [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "utilization %.1f%% (target 54%%, accepted 53 to 60%%)" [expr {100 * $utilization}]]

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

# The AHB-Lite ports sit on the south edge west of the centre, the test ports
# east of it, and core_clk and core_rst_n within 5 um of the centre.
set sides {
    core_clk      centre
    core_rst_n    centre
    core_req_*    west
    core_rsp_*    west
    l2_*          east
    inv_*         east
    h*            south_west
    test_*        south_east
    scan_*        south_east
}
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set misplaced {}
set port_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr port_count
    set expected ""
    dict for {pattern side} $sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    switch $expected {
        west       { set fits [expr {[$box xMin] == [$die xMin]}] }
        east       { set fits [expr {[$box xMax] == [$die xMax]}] }
        south_west { set fits [expr {[$box yMin] == [$die yMin] && $x < $centre}] }
        south_east { set fits [expr {[$box yMin] == [$die yMin] && $x > $centre}] }
        centre     { set fits [expr {[$box yMin] == [$die yMin] && abs($x - $centre) <= 5 * $micron}] }
        default    { set fits 0; set expected "no rule" }
    }
    if {!$fits} { lappend misplaced "$name ($expected expected)" }
}
check [expr {$port_count > 0 && ![llength $misplaced]}] \
    "pin sides: $port_count ports, [llength $misplaced] misplaced [join [lrange $misplaced 0 5] {, }]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set scan_flops {}
foreach instance [$block getInsts] {
    if {[is_scan_flop $instance]} { lappend scan_flops [$instance getName] }
}
set total [llength $scan_flops]
foreach group {0 1 2 3} { set group_flops($group) 0 }

set visited [dict create]
set ungrouped {}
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
        set found [clock_group $next]
        if {![llength $found]} { lappend ungrouped [$next getName] }
        if {[lindex $found 0] ne $group} { incr wrong_group }
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    set chain_length($chain) $length
    incr group_flops($group) $length
    check [expr {$ends_at_port && $length > 0 && $wrong_group == 0}] \
        "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\], $wrong_group outside group $group"
    check [expr {$last ne "" && ![string match *sync_stage_1* [$last getName]]}] \
        "chain $chain: ends on [expr {$last eq "" ? "no flop" : [$last getName]}], not a synchronizer first stage"
}
check [expr {![llength $ungrouped]}] "every chained flop traces to a group clock mux ([llength $ungrouped] do not [join [lrange $ungrouped 0 3] {, }])"
check [expr {$total > 0 && [dict size $visited] == $total}] "[dict size $visited] of $total scan flops on a chain"

# Balance is the spread of a group's four chains over its longest chain
foreach group {0 1 2 3} {
    set lengths {}
    for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} { lappend lengths $chain_length($chain) }
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {$longest > 0 ? ($longest - [tcl::mathfunc::min {*}$lengths]) / double($longest) : 1.0}]
    check [expr {$spread <= $balance_limit}] \
        [format "group %d chains %s, spread %.2f%% of the longest (limit 2%%)" $group $lengths [expr {100 * $spread}]]
    set share [expr {$total ? $group_flops($group) / double($total) : 1.0}]
    check [expr {$share <= $group_share_limit}] \
        [format "group %d holds %d scan flops, %.1f%% (limit 27%%)" $group $group_flops($group) [expr {100 * $share}]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_layout: $failures failures in $design"
    exit 1
}
puts "check_layout: all targets met in $design"
