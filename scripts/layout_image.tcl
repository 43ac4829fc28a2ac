# ==============================================================================
# layout_image.tcl : PNG picture of a saved database
# ==============================================================================

# Run as: openroad -no_init scripts/layout_image.tcl under xvfb-run, with
# IMAGE_DB and IMAGE_PNG in the environment. The picture is taken inside
# gui::show, since a script given to openroad -gui runs before the view exists.
if {![info exists ::image_inside_gui]} {
    read_db $::env(IMAGE_DB)
    set ::image_inside_gui 1
    gui::show "source [info script]" false
    exit
}

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Cells, macros and pins; the grid would hide them
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false

# A routed picture shows the signal and clock wires, with the grid hidden
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Cells named in IMAGE_HIGHLIGHT (a file, one name a line) stand out
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
    set channel [open $::env(IMAGE_HIGHLIGHT)]
    foreach name [split [string trim [read $channel]] \n] {
        gui::highlight_inst $name 0
    }
    close $channel
}

# About 1,000 pixels across the die, so that cells are drawn
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 1000.0}] $::env(IMAGE_PNG)
