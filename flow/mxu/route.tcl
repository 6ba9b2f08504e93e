# Top global routing setup

# Derate the layers less than the platform does
source flow/mxu/route_layers.tcl

# Buffer the scan outputs
source flow/common/scan_ports.tcl

# Give every net that bears a port's name without being that port's net a name of its own
# The placer buffered the scan outputs before the port buffers came, so the net from the last
# repeater to the new port buffer kept the name scan_out[i]. The Verilog writer writes it
# unescaped, where it reads as the port itself, and sign-off then found a loop and two drivers
# on each scan output (run final-5).
set renamed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [[ord::get_db_block] findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename [regsub -all {[][]} [$bterm getName] _]inner
    incr renamed
  }
}
puts "route: $renamed nets renamed off their ports' names"

# Let every global route of this stage keep overflow
# The flow's last incremental route drops the congestion flag of GLOBAL_ROUTE_ARGS and stops on
# the few cells left over the stager's west part (332 overflow in run final-5), which detailed
# routing then has to clear.
# The first full global route of the stage is followed by the clock balance on its parasitics
# (flow/mxu/route_balance.tcl), before the flow's repairs.
source flow/mxu/route_balance.tcl
set ::mxu_route_balanced 0
if {[info commands ::mxu_global_route] eq ""} {
  rename ::global_route ::mxu_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::mxu_global_route {*}$args
    if {!$::mxu_route_balanced && "-start_incremental" ni $args && "-end_incremental" ni $args} {
      set ::mxu_route_balanced 1
      ::mxu_route_balance
    }
  }
}

# Put the hold delay cells that the stage's timing repair adds at the far end of their long
# wires (flow/mxu/hold_cells.tcl); the flow legalises and routes them again after the repair
source flow/mxu/hold_cells.tcl
if {[info commands ::mxu_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::mxu_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::mxu_repair_timing_helper {*}$args
    ::mxu_hold_cells_to_loads $::env(MXU_HOLD_WIRE_BOUND)
  }
}

# Let the routing stage's legaliser move a cell farther than its default of 500 sites and 100
# rows. The die's north-west corner, where the ring station stands in the north strip above
# the west column, fills to 86% of its area with the tree stage's hold cells on the station's
# scan links, and the legaliser found no site within the default reach for 18 cells there
# after the stage's slew repair (DPL-0036, run final-15, T2 and T3).
if {[info commands ::mxu_detailed_placement] eq ""} {
  rename ::detailed_placement ::mxu_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement $::env(MXU_ROUTE_PLACE_REACH)
    }
    ::mxu_detailed_placement {*}$args
  }
}
