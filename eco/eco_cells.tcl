# ==============================================================================
# eco_cells.tcl : cells that the ECO added to the 1.0 database
# ==============================================================================

# Lists the instances of ECO_DB that ECO_START_DB does not have, fill aside,
# one name a line, for the layout picture and the run record.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(ECO_START_DB)
set start_names [dict create]
foreach inst [[[$start getChip] getBlock] getInsts] {
    dict set start_names [$inst getName] 1
}

read_db $::env(ECO_DB)
set added {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "FILLER*" $master] || [string match "DECAP*" $master] || [string match "TAP*" $master]} {
        continue
    }
    if {![dict exists $start_names [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set channel [open $::env(ECO_CELLS) w]
puts $channel [join [lsort $added] \n]
close $channel
puts "eco_cells: [llength $added] cells added to [file tail $::env(ECO_START_DB)]"
