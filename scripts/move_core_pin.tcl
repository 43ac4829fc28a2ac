# ==============================================================================
# move_core_pin.tcl : placed design with one core pin on the east edge
# ==============================================================================

source flow/setup.tcl
read_db $build/3_place.odb

set block [ord::get_db_block]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Pin move
# ------------------------------------------------------------------------------

set bterm [$block findBTerm core_req_valid]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set low   [$box yMin]
set high  [$box yMax]

odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high

# ------------------------------------------------------------------------------
# Bad copy
# ------------------------------------------------------------------------------

file mkdir $build/negative
write_def $build/negative/core_pin_moved.def
