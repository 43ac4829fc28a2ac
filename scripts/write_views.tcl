# ==============================================================================
# write_views.tcl : hand-off LEF, pin order, Liberty and SDC
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set step     $::env(VIEWS_STEP)
set views    $::env(VIEWS_DIR)
set macros   {fakeram_32x46 fakeram7_64x28 fakeram7_64x256 fakeram_256x64}

file mkdir $views

# ------------------------------------------------------------------------------
# Abstract and pin order
# ------------------------------------------------------------------------------

if {$step eq "abstract"} {
    read_db $::env(VIEWS_DB)
    write_abstract_lef -bloat_occupied_layers $views/mussel_hpt.lef

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]

    # Each pin is given the edge nearest to the centre of its shape
    set pins {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set pin [lindex [$port getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set edges [list \
            [list west  [expr {$x - [$die xMin]}] $y] \
            [list east  [expr {[$die xMax] - $x}] $y] \
            [list south [expr {$y - [$die yMin]}] $x] \
            [list north [expr {[$die yMax] - $y}] $x]]
        lassign [lindex [lsort -real -index 1 $edges] 0] side distance along
        lappend pins [list $side $along [$port getName] [[$box getTechLayer] getName] \
            [expr {$x / $units}] [expr {$y / $units}]]
    }

    # West and east run south to north, south and north run west to east
    set order [open $views/mussel_hpt_pins.txt w]
    puts $order [format "%-24s %-6s %-6s %10s %10s" "# pin" side layer x_um y_um]
    foreach side {west east south north} {
        set edge_pins [lsearch -all -inline -index 0 $pins $side]
        foreach entry [lsort -real -index 1 $edge_pins] {
            lassign $entry side along name layer x y
            puts $order [format "%-24s %-6s %-6s %10.3f %10.3f" $name $side $layer $x $y]
        }
    }
    close $order
    exit
}

# ------------------------------------------------------------------------------
# Liberty of one corner
# ------------------------------------------------------------------------------

# The timing model is written with one corner loaded. With several, the fast
# model takes the slow corner's clock-to-output delays.
set corner  [expr {$step eq "liberty" ? $::env(VIEWS_TARGET) : "slow"}]
set process [dict get {slow SS typical TT fast FF} $corner]

source $platform/liberty_suppressions.tcl

foreach flavour {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
}

# The fakeram views have a typical corner only, which serves every corner
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

read_db $::env(VIEWS_DB)

# An unrouted database, used to try the views before routing ends, takes
# placement estimates in place of the extracted parasitics.
if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Timing model in the functional mode
# ------------------------------------------------------------------------------

# The func clocks, mode and crossings are read without the port drivers,
# loads and budgets of constraints/functional_ports.sdc. write_timing_model
# counts a clock port's driving cell into every arc, and the integrating level
# gives its own drivers and loads.
if {$step eq "liberty"} {
    read_sdc constraints/clocks.sdc

    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_enable]
    set_disable_timing -from A1 -to Y [get_cells {u_clock_reset.u_core_mux_*.u_mux u_clock_reset.u_bus_mux_*.u_mux}]

    read_sdc constraints/crossings.sdc

    write_timing_model -library_name mussel_hpt_$corner -cell_name mussel_hpt $views/mussel_hpt_$corner.lib
    exit
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of this layout, so the
# written SDC names the reference register pins of the final netlist.
if {$step eq "constraints"} {
    set mode $::env(VIEWS_TARGET)
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $views/mussel_hpt_$mode.sdc

    # write_sdc puts the derates of the macro cells in an order that changes
    # from session to session, so they are sorted in place to give the same
    # file on every rebuild
    set channel [open $views/mussel_hpt_$mode.sdc]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set derates [lsearch -all -inline -glob $lines {set_timing_derate * \[get_lib_cells *}]
    set first [lsearch -glob $lines {set_timing_derate * \[get_lib_cells *}]
    if {$first >= 0} {
        set last [expr {$first + [llength $derates] - 1}]
        if {[lsearch -all -glob [lrange $lines $first $last] {set_timing_derate * \[get_lib_cells *}] ne [lsearch -all -glob [lrange $lines $first $last] *]} {
            error "write_views.tcl: the macro derates of $mode are not one block"
        }
        set lines [lreplace $lines $first $last {*}[lsort $derates]]
    }
    set channel [open $views/mussel_hpt_$mode.sdc w]
    puts $channel [join $lines \n]
    close $channel
    exit
}

error "write_views.tcl: VIEWS_STEP is abstract, liberty or constraints, not $step"
