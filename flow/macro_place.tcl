# ==============================================================================
# macro_place.tcl : SRAM placement along the data flow
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

set core_left   [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right  [expr {[$core xMax] / double($micron)}]
set core_top    [expr {[$core yMax] / double($micron)}]
set core_width  [expr {$core_right - $core_left}]

# Macro origins sit on the sites in x and, in y, on 2.16 um, which is a
# whole number of rows and of M4 tracks, so that every pin lands on a track.
set site_width  0.054
set macro_pitch 2.160

# ------------------------------------------------------------------------------
# Macros by name
# ------------------------------------------------------------------------------

proc macro_named {pattern} {
    set found [lsort [lmap instance [[ord::get_db_block] getInsts] {
        expr {[[$instance getMaster] isBlock] && [string match $pattern [$instance getName]] ? [$instance getName] : [continue]}
    }]]
    if {![llength $found]} { error "macro_place: no macro matches $pattern" }
    return $found
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# Lower left corners are rounded down onto the grid, so that a macro flush
# with the north edge never leaves the core.
proc place_on_grid {name x y orientation} {
    global core_left core_bottom site_width macro_pitch
    set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_bottom + floor(($y - $core_bottom) / $macro_pitch + 1e-6) * $macro_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set second_doublewords [macro_named u_group_buffer.u_second_*.u_macro]
set first_doublewords  [macro_named u_group_buffer.u_first_*.u_macro]
set tags               [macro_named u_group_buffer.u_tag_*.u_macro]
set segment_data       [macro_named u_segment_buffer.u_vsid_*.u_macro]

lassign [macro_size [lindex $second_doublewords 0]] second_width second_height
lassign [macro_size [lindex $first_doublewords 0]]  first_width  first_height
lassign [macro_size [lindex $tags 0]]               tag_width    tag_height
lassign [macro_size [lindex $segment_data 0]]       segment_width segment_height

# Heights rounded up to the grid give the pitch of stacked macros
proc stack_pitch {height} {
    global macro_pitch
    return [expr {ceil($height / $macro_pitch - 1e-6) * $macro_pitch}]
}

# ------------------------------------------------------------------------------
# Bands and channels
# ------------------------------------------------------------------------------

# Channels between macro columns, in um. The second-doubleword channel takes
# the pins of the east column, the compare channel the pins of all four
# first-doubleword macros.
set second_channel  6.0
set block_gap       4.0
set compare_channel 26.0

# What the two macro blocks leave is shared by the west and east bands in the
# ratio of their first estimates, 55 to 38 um.
set macro_span [expr {2 * $second_width + $second_channel + $block_gap + 2 * $first_width + $compare_channel}]
set spare      [expr {$core_width - $macro_span}]
if {$spare < 40} { error "macro_place: core width $core_width um leaves $spare um for the west and east bands" }
set west_band  [expr {$spare * 55.0 / 93.0}]
set east_band  [expr {$spare - $west_band}]

set second_left   [expr {$core_left + $west_band}]
set first_left    [expr {$second_left + 2 * $second_width + $second_channel + $block_gap}]
set compare_left  [expr {$first_left + $first_width}]
set compare_right [expr {$compare_left + $compare_channel}]

puts [format "macro_place: west band %.1f um, macro span %.1f um, east band %.1f um" $west_band $macro_span $east_band]

# ------------------------------------------------------------------------------
# Second doublewords
# ------------------------------------------------------------------------------

# A 2x2 block flush with the north edge, all pins west toward the response
# stage. Macro m sits in column m mod 2 and row m div 2.
foreach name $second_doublewords {
    regexp {u_second_([0-9]+)} $name -> index
    set x [expr {$second_left + ($index % 2) * ($second_width + $second_channel)}]
    set y [expr {$core_top - $second_height - ($index / 2) * [stack_pitch $second_height]}]
    place_on_grid $name $x $y R0
}

# ------------------------------------------------------------------------------
# First doublewords
# ------------------------------------------------------------------------------

# A 2x2 block flush with the north edge around the compare channel. Way 0 is
# the west column, mirrored so that its pins face the channel, and way 1 the
# east column. Half h of a way is row h from the top.
foreach name $first_doublewords {
    regexp {u_first_([0-9])_([0-9])} $name -> way half
    set y [expr {$core_top - $first_height - $half * [stack_pitch $first_height]}]
    if {$way == 0} {
        place_on_grid $name $first_left $y MY
    } else {
        place_on_grid $name $compare_right $y R0
    }
}

# ------------------------------------------------------------------------------
# Tags
# ------------------------------------------------------------------------------

# Both tag macros are stacked under the south mouth of the compare channel,
# way 0 on top, pins west.
set tag_left [expr {$compare_left + ($compare_channel - $tag_width) / 2}]
set first_bottom [expr {$core_top - $first_height - [stack_pitch $first_height]}]
foreach name $tags {
    regexp {u_tag_([0-9])} $name -> way
    set y [expr {$first_bottom - $block_gap - $tag_height - $way * [stack_pitch $tag_height]}]
    place_on_grid $name $tag_left $y R0
}

# ------------------------------------------------------------------------------
# Segment data
# ------------------------------------------------------------------------------

# Both VSID macros are stacked in the middle of the west band, pins west
# toward the segment compare and the request port.
set segment_left [expr {$core_left + ($west_band - $segment_width) / 2}]
set segment_middle [expr {$core_bottom + ($core_top - $core_bottom) / 2}]
foreach name $segment_data {
    regexp {u_vsid_([0-9])} $name -> index
    set y [expr {$segment_middle - $index * [stack_pitch $segment_height]}]
    place_on_grid $name $segment_left $y R0
}

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

proc soft_blockage {left bottom right top} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
        [expr {round($right * $micron)}] [expr {round($top * $micron)}]]
    $blockage setSoft
    return $blockage
}

# The narrow channels inside and beside the second-doubleword block take
# buffers only, so the placer does not crowd their mouths with logic.
set second_bottom [expr {$core_top - $second_height - [stack_pitch $second_height]}]
soft_blockage [expr {$second_left + $second_width}] $second_bottom \
    [expr {$second_left + $second_width + $second_channel}] $core_top
soft_blockage [expr {$second_left + 2 * $second_width + $second_channel}] $first_bottom \
    $first_left $core_top
