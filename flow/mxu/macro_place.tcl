# Partition placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$tech getDbUnitsPerMicron]

# Read a partition's outline from its abstract
proc size_of {instance} {
    set master [[[ord::get_db_block] findInst $instance] getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Stack the rows from the north strip down
lassign [size_of u_quadrant0] quadrant_width quadrant_height
lassign [size_of u_stager] stager_width stager_height
set die_height [expr {[$die yMax] / double($dbu)}]
set channel $::env(MXU_CHANNEL)
set north_y [expr {$die_height - $::env(MXU_NORTH_STRIP) - $quadrant_height}]
set stager_y [expr {$north_y - $channel - $stager_height}]
# The south quadrants stand on the die's south edge
# Between them and the edge the die had a margin of 2.45 um with two rows of top cells along
# its whole width. The placer strung the ring station along those rows, up to 85 um from the
# west column: on a global route of the top, a NAND2x1 there drove a sink 85 um away at 874 ps
# of slew, and a counter path of the ring station missed setup by 182 ps (run final-7 B). The
# quadrants now stand MXU_SOUTH_EDGE um above the edge, clear of the top's M6 strap pair at
# 0.51 to 1.19 um, the rows below them are cut, and the rest of the margin goes to the channel
# south of the stager, where the top's logic spills from the column.
set south_y $::env(MXU_SOUTH_EDGE)
if {$stager_y - $south_y - $quadrant_height > $::env(MXU_MAX_CHANNEL)} {
    error "macro placement: the south channel would be wider than $::env(MXU_MAX_CHANNEL) um"
}

# Ask for one track-grid step (0.144 um) west of the column's edge
# place_macro moves each partition up to one step east or north to put its pins on the top's
# tracks, and the column must stay within its 12 um.
set west_x [expr {$::env(MXU_WEST_COLUMN) - 0.144}]
set east_x [expr {$west_x + $quadrant_width + $channel}]

# The stager goes one step further west
# Global routing joins a pin to the routing cell that holds the pin's centre. At 11.952 um the
# stager's 180 west pins lay in cells that the stager covers from 11.97 um, and each cost one
# unit of overflow that no iteration removed: 170 were left after 60 iterations. One step west
# puts them in the cells from 11.40 um, which open onto the column, and the same global route
# converged in 30 iterations (run final-4).
set stager_x [expr {$west_x - 0.144}]

# Mirror each quadrant so that its pin edge faces the stager
place_macro -macro_name u_quadrant0 -location "$west_x $north_y" -orientation R0
place_macro -macro_name u_quadrant1 -location "$east_x $north_y" -orientation MY
place_macro -macro_name u_stager -location "$stager_x $stager_y" -orientation R0
place_macro -macro_name u_quadrant2 -location "$west_x $south_y" -orientation MX
place_macro -macro_name u_quadrant3 -location "$east_x $south_y" -orientation R180
foreach name {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3 u_stager} {
    [$block findInst $name] setPlacementStatus LOCKED
}

# Close M7 over the keep-out
# The stager blocks M1 to M6 there in its own layout, so the top adds only its own layer.
set stager [$block findInst u_stager]
lassign [$stager getOrigin] origin_x origin_y
lassign $::env(MXU_KEEPOUT_STAGER) x1 y1 x2 y2
odb::dbObstruction_create $block [$tech findLayer M7] \
    [expr {$origin_x + round($x1 * $dbu)}] [expr {$origin_y + round($y1 * $dbu)}] \
    [expr {$origin_x + round($x2 * $dbu)}] [expr {$origin_y + round($y2 * $dbu)}]

# Keep the middle of the two channels beside the stager free of cells
# The top's logic does not fit the west column and spills into the channels. Spread along
# them at a placement density of 0.8, it reached x 140 um, and every wire back to the column
# ran east-west in a 6 um channel or, over a partition, on M6 alone: a three-iteration global
# route of the placed top overflowed by 6,520 with M6 open over the quadrants, and by 3,910 with
# these parts of the channels cut from the rows and the top's M6 straps at 6.48 um (run
# final-4). The cut parts carry only routing; the channels keep their rows west of x 95 um, for
# the logic that spills from the column, east of x 175 um, for repeaters and the hop wires of
# the east quadrants, and round the channel between the quadrants, where the clock tree's hubs
# stand (flow/mxu/trunk.tcl).
source flow/common/rows.tcl
set cut 0
foreach {quadrant spans} [list u_quadrant0 $::env(MXU_NORTH_ROUTE_ONLY) u_quadrant2 $::env(MXU_SOUTH_ROUTE_ONLY)] {
    foreach {from to} $spans {
        set route_x1 [expr {round($from * $dbu)}]
        set route_x2 [expr {round($to * $dbu)}]
        set box [[$block findInst $quadrant] getBBox]
        set stager_box [$stager getBBox]
        if {[$box yMin] > [$stager_box yMax]} {
            set channel_y1 [$stager_box yMax]
            set channel_y2 [$box yMin]
        } else {
            set channel_y1 [$box yMax]
            set channel_y2 [$stager_box yMin]
        }
        incr cut [cut_rows_in_box $block $route_x1 $channel_y1 $route_x2 $channel_y2]
    }
}
puts "top floorplan: $cut channel rows cut, north over x $::env(MXU_NORTH_ROUTE_ONLY), south over x $::env(MXU_SOUTH_ROUTE_ONLY) um"

# Cut the rows under the south quadrants, east of the west column
set south_box [[$block findInst u_quadrant2] getBBox]
set cut [cut_rows_in_box $block [$south_box xMin] 0 [$die xMax] [$south_box yMin]]
puts "top floorplan: $cut rows cut south of the south quadrants"
