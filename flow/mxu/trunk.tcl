# Buffered clock trunks of the top

# The root: one BUFx24 beside the clock port drives the head of every trunk
# The port's own driver in the constraints is a BUFx4, which cannot drive some twenty trunk
# heads along the column itself.
proc ::mxu_clock_root {} {
  set block [ord::get_db_block]
  set net [$block findNet clock_root_net]
  if {$net ne "NULL"} {
    return $net
  }
  set port [$block findBTerm core_clk]
  set port_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clock_root]
  set net [odb::dbNet_create $block clock_root_net]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {[$port_box xMax] + [ord::microns_to_dbu 1.0]}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Run a trunk from the clock root to a point, and return its first and last nets and length
# The trunk goes along the west column, then along the row of the point, with a BUFx12 every
# 40 um and the last one on the point. Each buffer is placed where it is laid out; the next
# detailed placement legalizes it.
proc ::mxu_trunk {name end_x end_y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port [$block findBTerm core_clk]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set master [$db findMaster BUFx12_ASAP7_75t_L]
  set column_x [expr {$::env(MXU_WEST_COLUMN) / 2.0}]
  set step 40.0

  # Lay the buffers out from the end back towards the port
  set points [list [list $end_x $end_y]]
  set x $end_x
  while {abs($x - $column_x) > $step} {
    set x [expr {$x > $column_x ? $x - $step : $x + $step}]
    lappend points [list $x $end_y]
  }
  set y $end_y
  while {abs($y - $port_y) > $step} {
    set y [expr {$y > $port_y ? $y - $step : $y + $step}]
    lappend points [list $column_x $y]
  }

  # Build the chain from the root
  set net [::mxu_clock_root]
  set index 0
  foreach point [lreverse $points] {
    set buffer [odb::dbInst_create $block $master clock_trunk_${name}_$index]
    set output [odb::dbNet_create $block clock_trunk_${name}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
    $buffer setPlacementStatus PLACED
    set net $output
    incr index
  }
  return [list [$block findNet clock_trunk_${name}_0_net] $net $index]
}
