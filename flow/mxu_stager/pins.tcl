# Stager pins

source flow/common/pins.tcl

# The top lines the stager's west edge up with u_quadrant0 (R0) and
# u_quadrant2 (MX), and puts u_quadrant1 (MY) and u_quadrant3 (R180) one
# 6 um channel east of them
set row [quadrant_row]
set quadrant_width [dict get $row width]
set channel 6.0

# Face each quadrant's row: the same order under an upright copy, reversed
# under a mirrored one, so that every wire of the hop runs straight
set count [llength [quadrant_facing_bits q0_]]
set step [expr {[dict get $row span] / $count}]
set west_start [expr {($quadrant_width - [dict get $row span]) / 2}]
set east_start [expr {$quadrant_width + $channel + $west_start}]
foreach {quadrant edge start mirrored} [list 0 top $west_start 0 1 top $east_start 1 2 bottom $west_start 0 3 bottom $east_start 1] {
  set slots [pin_slots [quadrant_facing_bits q${quadrant}_] [dict get $row layer]]
  if {$mirrored} {
    set slots [lreverse $slots]
  }
  place_pin_row $edge $start $step $slots
  puts "stager pins: u_quadrant$quadrant window on the $edge edge from [format %.3f $start] um"
}

# Put the L2 read port between the quadrant windows, east of the A SRAMs
set names [lsort -dictionary [lmap bit [get_ports l2r_*] {get_full_name $bit}]]
place_pin_window top 124.0 170.0 $names {M3 M5}

# Put the L2 write port on the east edge
set names [lsort -dictionary [lmap bit [get_ports l2w_*] {get_full_name $bit}]]
place_pin_window right 1.0 39.5 $names {M4 M6}

# Put the clock pin on the south edge midway between the south quadrants' windows
# Placed at the top, it lies at x 136.4 um, in the middle of the channel between the quadrants,
# where the top's clock tree branches to all five partitions (Floorplan page, Top clock tree).
# On the west edge the stager's own tree spanned its whole 249 um from one end, and its flops
# were reached 264 to 348 ps after the pin (run final-6).
place_pin_window bottom 124.0 125.2 {core_clk} {M5}

# Put the sequencer, configuration, reset and scan ports on the west edge
set names {}
foreach bit [lsort -dictionary [lmap bit [get_ports *] {get_full_name $bit}]] {
  if {![regexp {^(q[0-3]_|l2r_|l2w_|core_clk$)} $bit]} {
    lappend names $bit
  }
}
place_pin_window left 1.0 39.5 $names {M4 M6}

# Check that every port has a pin
set loose [lsearch -all -inline -not [lmap bterm [[ord::get_db_block] getBTerms] {llength [$bterm getBPins]}] 1]
if {[llength $loose]} {
  error "stager pins: [llength $loose] ports without a pin"
}
