# ==============================================================================
# pin_place.tcl : port sides by interface
# ==============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return [join [lsort -dictionary $names] " "]
}

# The pin placer mishandles pins that are fixed ahead of it, so the clock and
# reset pins of an earlier placement are taken off and set again at the end.
foreach name {core_clk core_rst_n} {
    foreach bpin [[$block findBTerm $name] getBPins] { odb::dbBPin_destroy $bpin }
}

# ------------------------------------------------------------------------------
# West: core request and response
# ------------------------------------------------------------------------------

set_io_pin_constraint -region left:* \
    -pin_names [ports_matching {core_req_* core_rsp_*}]

# ------------------------------------------------------------------------------
# East: L2 and invalidation
# ------------------------------------------------------------------------------

set_io_pin_constraint -region right:* \
    -pin_names [ports_matching {l2_req_* l2_fill_* inv_*}]

# ------------------------------------------------------------------------------
# South: AHB-Lite west of the centre, test east of it
# ------------------------------------------------------------------------------

set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
set_io_pin_constraint -region bottom:[expr {[$die xMin] / double($micron) + 5}]-[expr {$centre - 6}] \
    -pin_names [ports_matching {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}]
set_io_pin_constraint -region bottom:[expr {$centre + 6}]-[expr {[$die xMax] / double($micron) - 5}] \
    -pin_names [ports_matching {test_clk test_mode scan_enable scan_in* scan_out*}]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set pin_arguments {-hor_layers M4 -ver_layers M5 -corner_avoidance 2}
place_pins {*}$pin_arguments

# ------------------------------------------------------------------------------
# South: core clock and reset at the centre
# ------------------------------------------------------------------------------

# Both are fixed on M5 tracks 2.4 um either side of the centre, in the gap
# that the AHB-Lite and test regions leave.
set track [expr {0.012 + round(($centre - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk   -layer M5 -location [list [expr {$track - 2.4}] 0] -pin_size {0.024 0.6} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$track + 2.4}] 0] -pin_size {0.024 0.6} -force_to_die_boundary
