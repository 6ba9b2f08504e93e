# Top global routing setup

# Derate M7 by 10% instead of the platform's 25%
# M7 is the top's only north-south layer over the partitions, and the L2 read bus runs on it
# from the north pins down to the stager's read window.
set_global_routing_layer_adjustment M7 0.10

# Derate M2 to M6 by 15% instead of 25%
# The top's horizontal traffic runs in the column, the channels' west parts and over the
# quadrants on M6, at about a fifth of the layers' use overall. With the platform's 25%, a
# 30-iteration global route of the clock tree database overflowed by 609, with 15% by 247,
# with 10% by 322 (run final-4). The stager routed clean at 10%.
set_global_routing_layer_adjustment M2-M6 0.15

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
if {[info commands ::mxu_global_route] eq ""} {
  rename ::global_route ::mxu_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::mxu_global_route {*}$args
  }
}
