# Top clock tree completion and timing repair

source flow/common/clock_arrival.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Time the built register tree
# SDC_FILE is gone by this step, so the constraints come under a name of their own.
set ::clock_tree_built 1
source $::env(MXU_SDC)
estimate_parasitics -placement

# Insert a buffer between a net and some of its loads, next to a point
proc ::mxu_split_net {net loads master x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# Read a partition's internal clock insertion from its slow view: the mean of the rising
# clock tree paths, in ps
proc ::mxu_view_insertion {master} {
  foreach path $::env(MXU_SLOW_VIEWS) {
    if {[file tail $path] ne "${master}_slow.lib"} {
      continue
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set values [regexp -all -inline {timing_type : m(?:in|ax)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text]
    set times [lmap {match value} $values {set value}]
    if {[llength $times] != 2} {
      error "cts: no clock tree paths for $master in $path"
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  }
  error "cts: no slow view of $master"
}

# Measure the top's own flops
set flop_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend flop_pins [sta::find_pin [$inst getName]/CLK]
  }
}

# Run a trunk from the clock port to each partition's clock pin
# The trunk goes along the west column, then along the channel beside the pin, with a buffer
# every 40 um and the last one in the channel next to the pin.
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMax]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set column_x [expr {$::env(MXU_WEST_COLUMN) / 2.0}]
set step 40.0
set trunks {}
foreach entry $::mxu_partition_pins {
  lassign $entry inst original
  set name [$inst getName]
  lassign [[$inst findITerm core_clk] getAvgXY] ok pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]
  set box [$inst getBBox]

  # Stand the last buffer 3 um off the pin's edge, outside the partition
  set end_x $pin_x
  set end_y $pin_y
  if {abs($pin_y - [ord::dbu_to_microns [$box yMin]]) < 0.5} {
    set end_y [expr {$pin_y - 3.0}]
  } elseif {abs($pin_y - [ord::dbu_to_microns [$box yMax]]) < 0.5} {
    set end_y [expr {$pin_y + 3.0}]
  } elseif {abs($pin_x - [ord::dbu_to_microns [$box xMin]]) < 0.5} {
    set end_x [expr {$pin_x - 3.0}]
  } else {
    set end_x [expr {$pin_x + 3.0}]
  }

  # Lay the buffers out from the pin back towards the port
  set points [list [list $end_x $end_y]]
  set x $end_x
  set y $end_y
  while {abs($x - $column_x) > $step} {
    set x [expr {$x > $column_x ? $x - $step : $x + $step}]
    lappend points [list $x $end_y]
  }
  set y $end_y
  while {abs($y - $port_y) > $step} {
    set y [expr {$y > $port_y ? $y - $step : $y + $step}]
    lappend points [list $column_x $y]
  }

  # Build the chain from the port
  set net $port_net
  set index 0
  foreach point [lreverse $points] {
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_${name}_$index]
    set output [odb::dbNet_create $block clock_trunk_${name}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
    $buffer setPlacementStatus PLACED
    set net $output
    incr index
  }
  [$inst findITerm core_clk] connect $net
  dict set trunks $inst [list [$block findNet clock_trunk_${name}_0_net] $index]
  puts "cts: $name on a trunk of $index buffers"
}
detailed_placement
estimate_parasitics -placement

# Balance the partitions' flops and the top's own against the latest of them
# A partition's flops switch at its pin's arrival plus its view's insertion. Delay buffers at
# the head of each trunk, and at the head of the register tree, bring every group to the
# latest one.
proc ::mxu_group_arrival {kind object} {
  if {$kind eq "flops"} {
    return [lindex [::mxu_mean_arrival $object slow] 1]
  }
  set pin [sta::find_pin [$object getName]/core_clk]
  return [expr {[lindex [::mxu_mean_arrival [list $pin] slow] 1] + [::mxu_view_insertion [[$object getMaster] getName]]}]
}
set target [lindex [::mxu_mean_arrival $flop_pins slow] 1]
dict for {inst trunk} $trunks {
  set target [expr {max($target, [::mxu_group_arrival partition $inst])}]
}
puts [format "cts: balancing every group to %.1f ps at slow" $target]

set register_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
    lappend register_loads $iterm
  }
}
set groups [list flops $flop_pins $port_net $register_loads]
dict for {inst trunk} $trunks {
  set loads {}
  foreach iterm [[lindex $trunk 0] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lappend groups partition $inst [lindex $trunk 0] $loads
}
set count 0
foreach {kind object net loads} $groups {
  set arrival [::mxu_group_arrival $kind $object]
  while {$arrival < $target - 4.0} {
    if {[incr count] > 200} {
      error "cts: more than 200 delay buffers"
    }
    lassign [[lindex $loads 0] getAvgXY] ok x y
    set output [::mxu_split_net $net $loads $delay_master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] clock_delay_$count]
    set net $output
    estimate_parasitics -placement
    set arrival [::mxu_group_arrival $kind $object]
  }
  set label [expr {$kind eq "flops" ? "top flops" : [$object getName]}]
  puts [format "cts: %s at %.1f ps" $label $arrival]
}
detailed_placement

# Stitch the scan chains by clock leaf and placement
source flow/common/scan_stitch.tcl
detailed_placement

# Report the tree against the budgets
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
foreach corner {slow fast} {
  foreach clock {core_clk ring_clk} {
    lassign [::mxu_mean_arrival $flop_pins $corner $clock] low mean high
    set line [format "%-5s %-8s top flops %7.1f %7.1f %7.1f ps (min mean max)" $corner $clock $low $mean $high]
    puts "cts: $line"
    puts $report $line
  }
  dict for {inst trunk} $trunks {
    set pin [sta::find_pin [$inst getName]/core_clk]
    set line [format "%-5s core_clk %s pin %7.1f ps" $corner [$inst getName] [lindex [::mxu_mean_arrival [list $pin] $corner] 1]]
    puts "cts: $line"
    puts $report $line
  }
}
close $report

# Repair setup and hold on the propagated tree
source $::env(MXU_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
