# Clock trunks of the top

# Place a clock buffer that drives a new net from a given one
proc ::mxu_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend ::mxu_trunk_nets $output
  return $output
}

# The root: one BUFx24 beside the clock port
# The port's own driver in the constraints is a BUFx4, which cannot drive the trunk to the hub
# and the heads of the top's register groups.
proc ::mxu_clock_root {} {
  set block [ord::get_db_block]
  set net [$block findNet clock_root_net]
  if {$net ne "NULL"} {
    return $net
  }
  set port [$block findBTerm core_clk]
  set port_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set loads [$port_net getITerms]
  set net [::mxu_clock_buffer clock_root BUFx24_ASAP7_75t_L $port_net \
    [ord::dbu_to_microns [expr {[$port_box xMax] + [ord::microns_to_dbu 1.0]}]] \
    [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# Move a point along a channel back out of the parts without rows, towards a given x
proc ::mxu_row_x {x towards y} {
  set stager_box [[[ord::get_db_block] findInst u_stager] getBBox]
  set spans [expr {$y > [ord::dbu_to_microns [$stager_box yMax]] ? $::env(MXU_NORTH_ROUTE_ONLY) : $::env(MXU_SOUTH_ROUTE_ONLY)}]
  foreach {from to} $spans {
    if {$x > $from && $x < $to} {
      return [expr {$towards < $x ? $from - 0.5 : $to + 0.5}]
    }
  }
  return $x
}

# Run a chain of buffers from a net along a row to a point, one every step um at most, and
# return the nets that they drive
proc ::mxu_row_chain {name net from_x y to_x step master} {
  set points {}
  set x $from_x
  while {abs($to_x - $x) > $step} {
    set next [expr {$to_x > $x ? $x + $step : $x - $step}]
    set moved [::mxu_row_x $next $x $y]
    if {abs($moved - $x) < 1.0 || abs($moved - $x) > $step + 1.0} {
      error "trunk: no row for $name between x $x and $next um"
    }
    set x $moved
    lappend points $x
  }
  lappend points $to_x
  set nets {}
  set index 0
  foreach x $points {
    set net [::mxu_clock_buffer ${name}_$index $master $net $x $y]
    lappend nets $net
    incr index
  }
  return $nets
}

# Build the partitions' tree: one trunk to the south hub, branches to every partition pin
# The stager's clock pin stands midway between the south quadrants' windows, over the channel
# between the quadrants, so a hub in the south channel below it lies about 81 um from each
# quadrant's pin in its row. The trunk runs east along the south channel from the root with a
# BUFx24 every 70 um at most, the last of them the south hub. The hub drives the stager's head
# buffer, the two south quadrants' branches and a hop over the stager on M7 to the north hub,
# which drives the two north quadrants' branches. Each branch has a BUFx12 every 40 um, the
# last beside the quadrant's pin. Returns the net of each partition where the balancing adds
# delay: the stager's head and each branch's first stage.
proc ::mxu_partition_tree {} {
  set block [ord::get_db_block]
  set stager [$block findInst u_stager]
  lassign [[$stager findITerm core_clk] getAvgXY] ok pin_x pin_y
  set hub_x [ord::dbu_to_microns $pin_x]
  set stager_box [$stager getBBox]
  if {abs([ord::dbu_to_microns [expr {$pin_y - [$stager_box yMin]}]]) > 0.5} {
    error "trunk: the stager's clock pin is not on its south edge"
  }
  set south_y [expr {([ord::dbu_to_microns [$stager_box yMin]] + [ord::dbu_to_microns [[[$block findInst u_quadrant2] getBBox] yMax]]) / 2.0}]
  set north_y [expr {([ord::dbu_to_microns [$stager_box yMax]] + [ord::dbu_to_microns [[[$block findInst u_quadrant0] getBBox] yMin]]) / 2.0}]

  # Run the trunk from the root to the south hub
  set root [::mxu_clock_root]
  lassign [[$block findInst clock_root] getLocation] root_x root_y
  set south [lindex [::mxu_row_chain clock_trunk $root [ord::dbu_to_microns $root_x] $south_y $hub_x 70.0 BUFx24_ASAP7_75t_L] end]

  # Cross the stager to the north hub
  set north [::mxu_clock_buffer clock_hub_north BUFx24_ASAP7_75t_L $south $hub_x $north_y]

  # Branch to each partition
  set heads [dict create]
  set head [::mxu_clock_buffer clock_head_u_stager BUFx12_ASAP7_75t_L $south [expr {$hub_x + 1.0}] $south_y]
  [$stager findITerm core_clk] connect $head
  dict set heads $stager $head
  foreach {name hub hub_y} [list u_quadrant2 $south $south_y u_quadrant3 $south $south_y \
      u_quadrant0 $north $north_y u_quadrant1 $north $north_y] {
    set inst [$block findInst $name]
    lassign [[$inst findITerm core_clk] getAvgXY] ok x y
    set x [ord::dbu_to_microns $x]
    set side [expr {$x < $hub_x ? -1.0 : 1.0}]
    set nets [::mxu_row_chain clock_branch_$name $hub [expr {$hub_x + $side * 1.5}] $hub_y $x 40.0 BUFx12_ASAP7_75t_L]
    [$inst findITerm core_clk] connect [lindex $nets end]
    dict set heads $inst [lindex $nets 0]
  }
  return $heads
}

# Run a trunk from a net to a point, and return its first and last nets and length
# The trunk goes along the west column, then along the row of the point, with a BUFx12 every
# 40 um and the last one on the point. Each buffer is placed where it is laid out; the next
# detailed placement legalizes it.
proc ::mxu_trunk {name end_x end_y} {
  set block [ord::get_db_block]
  set port [$block findBTerm core_clk]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set column_x [expr {$::env(MXU_WEST_COLUMN) / 2.0}]
  set step 40.0

  # Lay the buffers out from the end back towards the port
  set points [list [list $end_x $end_y]]
  set x $end_x
  while {abs($x - $column_x) > $step} {
    set x [expr {$x > $column_x ? $x - $step : $x + $step}]
    lappend points [list [::mxu_row_x $x $end_x $end_y] $end_y]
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
    set net [::mxu_clock_buffer clock_trunk_${name}_$index BUFx12_ASAP7_75t_L $net {*}$point]
    incr index
  }
  return [list [$block findNet clock_trunk_${name}_0_net] $net $index]
}
