# Top pin regions

set block [ord::get_db_block]
set die [$block getDieArea]
set height [ord::dbu_to_microns [$die yMax]]

# Put the L2 read port on the north edge, straight over the stager's read window
# The bus runs down on M7 over u_quadrant1 and the channel between the north quadrants, which
# carry no horizontal layer for it. With the pins spread over 80 um about the die's middle, a
# third of them stood over u_quadrant0 and their wires ran along the channel to the window.
# The window's ends come from the stager's abstract, whose origin flow/mxu/macro_place.tcl puts
# 0.144 um west of the west column's edge.
set stager_master [[$block findInst u_stager] getMaster]
set window {}
foreach mterm [$stager_master getMTerms] {
    if {[string match l2r_* [$mterm getName]]} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend window [$box xMin] [$box xMax]
            }
        }
    }
}
if {![llength $window]} {
    error "io: the stager's abstract has no l2r_ pins"
}
set stager_x [expr {$::env(MXU_WEST_COLUMN) - 0.144}]
# M7 over the window alone holds too few tracks for the bus: 46 um of 64 nm tracks, less the
# M9 straps' via stacks (a fifth) and the derating, leave about 520 for its 629 wires. The pins
# therefore spread 24 um west of the window, and the western wires jog east along the channel
# north of the stager. They stop at the window's east end, where u_quadrant1's pin row begins
# and its hop wires fill the channel (the floorplan check holds the port between the two
# quadrants' rows).
set margin 24.0
set window_west [expr {$stager_x + [ord::dbu_to_microns [tcl::mathfunc::min {*}$window]] - $margin}]
set window_east [expr {$stager_x + [ord::dbu_to_microns [tcl::mathfunc::max {*}$window]]}]
set_io_pin_constraint -pin_names [get_ports {l2r_*}] -region top:$window_west-$window_east
puts "io: L2 read pins from x [format %.3f $window_west] to [format %.3f $window_east] um"

# Find the stager's middle from the row stack of flow/mxu/macro_place.tcl
# The partitions are not placed yet when this runs, so their heights come from the abstracts.
set quadrant_height [ord::dbu_to_microns [[[$block findInst u_quadrant0] getMaster] getHeight]]
set stager_height [ord::dbu_to_microns [[[$block findInst u_stager] getMaster] getHeight]]
set stager_middle [expr {$height - $::env(MXU_NORTH_STRIP) - $quadrant_height - $::env(MXU_CHANNEL) - $stager_height / 2}]

# Put the L2 write port on the east edge, beside the stager
set_io_pin_constraint -pin_names [get_ports {l2w_*}] -region right:[expr {$stager_middle - 31}]-[expr {$stager_middle + 31}]

# Put the core clock on the west edge, level with the middle of the channel south of the stager
# Its trunk runs east along that channel to the hub under the stager's clock pin, where the
# tree branches to every partition (flow/mxu/trunk.tcl).
set south_channel [expr {($stager_middle - $stager_height / 2 + $::env(MXU_SOUTH_EDGE) + $quadrant_height) / 2.0}]
set layer [[ord::get_db_tech] findLayer M6]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set track [expr {[lindex $tracks 0] + round(([ord::microns_to_dbu $south_channel] - [lindex $tracks 0]) / double($pitch)) * $pitch}]
place_pin -pin_name core_clk -layer M6 -location [list 0 [ord::dbu_to_microns $track]] \
    -pin_size [list 0.192 [ord::dbu_to_microns [$layer getWidth]]] -force_to_die_boundary
puts "io: core_clk at y [format %.3f [ord::dbu_to_microns $track]] um"

# Put commands, tokens, ring clock, resets and scan on the west edge
# The command word stands in bit order, spread evenly over the west edge level with the
# stager's west side, a pin every 0.45 um on M4 and M6 in turn, where the sequencer's command
# queue in the west column meets the stager's west pins. The tokens and the ring stand as
# groups in bit order in bands north of it, the ring at the band's north end, nearest the ring
# station in the north strip. Left to the pin placer, which orders them by the first global
# placement's cells, the command word split into two clusters 50 um apart; as one group it
# stood packed at 0.09 um over 6 um at the mouth of the channel north of the stager, beside
# the stager's north-west corner, where the routing markers then gathered. The reset and scan
# ports take what the bands leave.
set middle [expr {$height / 2}]
proc io_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
proc io_place_spread {pins y0 y1 layers} {
    set block [ord::get_db_block]
    set step [expr {($y1 - $y0) / double([llength $pins] - 1)}]
    set index 0
    foreach pin $pins {
        set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
        set tracks [[$block findTrackGrid $layer] getGridY]
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set want [ord::microns_to_dbu [expr {$y0 + $index * $step}]]
        set track [expr {[lindex $tracks 0] + round(($want - [lindex $tracks 0]) / double($pitch)) * $pitch}]
        place_pin -pin_name $pin -layer [$layer getName] -location [list 0 [ord::dbu_to_microns $track]] \
            -pin_size [list 0.192 [ord::dbu_to_microns [$layer getWidth]]] -force_to_die_boundary
        incr index
    }
    puts "io: [llength $pins] pins from y [format %.3f $y0] to [format %.3f $y1] um"
}
io_place_spread [concat cmd_valid cmd_ready [io_bits cmd_data 64]] \
    [expr {$stager_middle - 18}] [expr {$stager_middle + 11.25}] {M4 M6}
set_io_pin_constraint -pin_names [io_bits tok_release 32] \
    -region left:[expr {$middle + 30}]-[expr {$middle + 50}] -group -order
set_io_pin_constraint -pin_names {ring_clk ring_rst_n ring_in ring_shift ring_capture ring_update ring_out} \
    -region left:[expr {$middle + 50}]-[expr {$middle + 60}] -group -order
set_io_pin_constraint -pin_names [get_ports {rst_n scan_*}] \
    -region left:[expr {$middle - 60}]-[expr {$middle + 60}]
