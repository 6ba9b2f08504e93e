# Top clock tree completion and timing repair

source flow/common/clock_arrival.tcl
source flow/mxu/clock_groups.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Time the built register tree
# SDC_FILE is gone by this step, so the constraints come under a name of their own.
set ::clock_tree_built 1
source $::env(MXU_SDC)

# Estimate the clock wires as they come out routed
# With M5's resistance and capacitance (flow/mxu/cts_pre.tcl), the placement estimate put the
# trunk heads, the delay line and the partition pins of run final-5 38 ps early on average
# against its extracted routed design, and the far trunks up to 95 ps early (standard deviation
# 26 ps), so that groups balanced here reached their flops 524 to 670 ps after the root. Routed,
# the top's clock nets run on M4 to M7 with detours round the column's logic: M5's resistance
# with 0.30 fF/um put the same points 14 ps late on average, with a deviation of 18 ps (-36 to
# +46 ps). Resistance barely moved the fit. scripts/clock_arrivals.tcl measures both.
set_wire_rc -clock -resistance 0.0193 -capacitance 0.30

# Move each leaf buffer of the tree builder's to its registers
# In run final-6 a ring_clk leaf buffer stood at x 59.2 um with its registers at x 1.5 to 10 um,
# and they saw 101.8 ps of clock slew. A leaf buffer more than 15 um from its registers' centroid
# goes to the centroid.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {!$leaf || !$sinks} {
    continue
  }
  lassign [$inst getLocation] x y
  set centre_x [expr {round($sum_x / $sinks)}]
  set centre_y [expr {round($sum_y / $sinks)}]
  if {abs($centre_x - $x) + abs($centre_y - $y) > [ord::microns_to_dbu 15.0]} {
    $inst setLocation $centre_x $centre_y
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to their registers"
detailed_placement
estimate_parasitics -placement

# Measure the top's own flops
set flop_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend flop_pins [sta::find_pin [$inst getName]/CLK]
  }
}

# Build the partitions' tree from the south hub (flow/mxu/trunk.tcl)
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set before [llength $::mxu_trunk_nets]
set trunks [::mxu_partition_tree]
set tree_nets [lrange $::mxu_trunk_nets $before end]
dict for {inst head} $trunks {
  puts "cts: [$inst getName] from [$head getName]"
}
detailed_placement
estimate_parasitics -placement

# Balance the partitions' flops and the top's own against the latest of them
# A partition's flops switch at its pin's arrival plus its view's insertion; the top's
# registers count group by group, each from its tap's trunk (flow/mxu/cts_pre.tcl). Each
# trunk's head is fed from the stage of a delay line at the root that brings its group
# closest below the latest one, and delay buffers at the trunk's head make up the rest.
set groups {}
foreach tap $::mxu_taps {
  lassign $tap name head sinks
  lappend groups flops [lmap sink $sinks {sta::find_pin $sink}] [$block findNet $head] $name
}
dict for {inst head} $trunks {
  lappend groups partition $inst $head [$inst getName]
}
set target -1e9
set arrivals {}
foreach {kind object head label} $groups {
  set arrival [::mxu_group_arrival $kind $object]
  lappend arrivals $arrival
  puts [format "cts: %s at %.1f ps at slow before balancing" $label $arrival]
  set target [expr {max($target, $arrival)}]
}
puts [format "cts: balancing every group to %.1f ps at slow" $target]

# Build the delay line until it spans the largest need
# Its stages run south along the column from the root, one every 2 um. Stacked beside the root
# at the mouth of the channel south of the stager, with the trunks' heads on them and the top's
# logic spilling there from the column, they left 1,511 of 2,600 routing violations in x 10 to
# 60 um, y 60 to 70 um after five iterations of detailed routing (run final-7).
set root_net [::mxu_clock_root]
lassign [[$block findInst clock_root] getLocation] root_x root_y
set root_arrival [::mxu_pin_arrival clock_root/Y]
set need 0.0
foreach {kind object head label} $groups arrival $arrivals {
  if {$kind eq "flops"} {
    set need [expr {max($need, $target - 4.0 - $arrival)}]
  }
}
set stage_nets [list $root_net]
set stage_delays [list 0.0]
set net $root_net
while {[lindex $stage_delays end] < $need} {
  set index [llength $stage_nets]
  if {$index > 60} {
    error "cts: delay line longer than 60 stages"
  }
  set name clock_delay_line_$index
  set buffer [odb::dbInst_create $block $delay_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu [expr {$::env(MXU_WEST_COLUMN) / 2.0}]] \
    [expr {$root_y - [ord::microns_to_dbu [expr {4.0 + 2.0 * $index}]]}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  lappend stage_nets $output
  lappend stage_delays [expr {[::mxu_pin_arrival $name/Y] - $root_arrival}]
  set net $output
}
puts [format "cts: delay line of %d stages, %.1f ps at slow" [expr {[llength $stage_nets] - 1}] [lindex $stage_delays end]]

# Feed each trunk from its stage
# The groups go on in order of their need, the least first, and the line is measured again
# before each, since every trunk head on a stage slows that stage and those after it.
set order {}
foreach {kind object head label} $groups arrival $arrivals {
  if {$kind eq "flops"} {
    lappend order [list $arrival $head $label]
  }
}
foreach entry [lsort -real -decreasing -index 0 $order] {
  lassign $entry arrival head label
  set stage 0
  foreach net [lrange $stage_nets 1 end] {
    set delay [expr {[::mxu_pin_arrival [[[$net getFirstOutput] getInst] getName]/Y] - $root_arrival}]
    if {$arrival + $delay > $target - 4.0} {
      break
    }
    incr stage
  }
  foreach iterm [$head getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
    }
  }
  $input disconnect
  $input connect [lindex $stage_nets $stage]
  estimate_parasitics -placement
  puts [format "cts: %s from delay stage %d" $label $stage]
}

set stage_names [lmap net $stage_nets {$net getName}]

# Make up the rest at each trunk's head
# Each group's head net moves down to its last delay buffer, where a later pass adds more.
set count 0
set head_nets [dict create]
proc ::mxu_make_up {label kind object net target offset} {
  upvar count count delay_master delay_master
  set loads [::mxu_net_loads $net]
  set arrival [expr {[::mxu_group_arrival $kind $object] + $offset}]
  while {$arrival < $target - 4.0} {
    if {[incr count] > 160} {
      error "cts: more than 160 delay buffers"
    }
    lassign [[lindex $loads 0] getAvgXY] ok x y
    set net [::mxu_split_net $net $loads $delay_master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] clock_delay_$count]
    estimate_parasitics -placement
    set arrival [expr {[::mxu_group_arrival $kind $object] + $offset}]
  }
  puts [format "cts: %s at %.1f ps" $label $arrival]
  return $net
}
foreach {kind object net label} $groups {
  dict set head_nets $label [::mxu_make_up $label $kind $object $net $target 0.0]
}
detailed_placement

# Bring the ring clock's registers to the core clock's
# The tester drives both clocks from one source in shift, where the constraints time them
# together (constraints/mxu.shift.sdc). The tree builder's ring tree reaches its registers in
# about 180 ps at SS against the core groups' 510 to 530 ps, and every path from the ring
# station into a core register then missed hold in shift, by up to 469 ps (run final-5).
# Delay buffers at the ring tree's root close the gap.
set ring_pins {}
foreach pin $flop_pins {
  if {[llength [::mxu_mean_arrival [list $pin] slow ring_clk]]} {
    lappend ring_pins $pin
  }
}
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_loads [::mxu_net_loads $ring_net]
set ring_arrival [lindex [::mxu_mean_arrival $ring_pins slow ring_clk] 1]
puts [format "cts: ring_clk registers (%d) at %.1f ps at slow before balancing" [llength $ring_pins] $ring_arrival]
set ring_count 0
while {$ring_arrival < $target - 4.0} {
  if {[incr ring_count] > 40} {
    error "cts: more than 40 delay buffers on ring_clk"
  }
  lassign [[lindex $ring_loads 0] getAvgXY] ok x y
  set ring_net [::mxu_split_net $ring_net $ring_loads $delay_master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] ring_clock_delay_$ring_count]
  estimate_parasitics -placement
  set ring_arrival [lindex [::mxu_mean_arrival $ring_pins slow ring_clk] 1]
}
puts [format "cts: ring_clk registers at %.1f ps after %d delay buffers" $ring_arrival $ring_count]
detailed_placement

# Give the partitions' tree a rule of double width and spacing on M6 and M7
# On M4 and M5 the rule took tracks from the signals in the channel's mouth (run final-7).
# Trunk nets of single width ran round the column's logic in run final-6 (a 40 um hop routed
# with 50.6 fF). The rule holds their tracks and halves their resistance. The trunks of the
# top's own groups keep the default rule: with it on them too, the tree stage's global route
# dropped it again on the congested ones (GRT-0273) and took three times as long.
create_ndr -name clock_trunk -spacing {M6:M7 *2} -width {M6:M7 *2}
set ruled 0
foreach net [concat [list [::mxu_clock_root]] $tree_nets] {
  if {[$block findNet [$net getName]] ne "NULL"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled
  }
}
puts "cts: $ruled trunk nets on the double rule"

# Balance again on global-route parasitics
# On run final-6 the placement estimate put the tree's points 32.1 ps late on average against
# the routed design, with a deviation of 28.6 ps, and a global route of the tree stage's
# database came within 9.7 ps (scripts/clock_arrivals.tcl). Every group's arrival is read on
# a global route with the top's layer settings, the latest partition sets the target, each
# group of the top's registers is fed again from the delay line's stage that suits it, and
# each head gets delay buffers for its shortfall, counted on the placement estimate plus the
# group's difference between the two.
lappend groups ring $ring_pins $ring_net ring_clk
dict set head_nets ring_clk $ring_net
proc ::mxu_all_arrivals {groups} {
  set arrivals {}
  foreach {kind object net label} $groups {
    if {$kind eq "ring"} {
      dict set arrivals $label [lindex [::mxu_mean_arrival $object slow ring_clk] 1]
    } else {
      dict set arrivals $label [::mxu_group_arrival $kind $object]
    }
  }
  return $arrivals
}
proc ::mxu_group_arrival_ring {kind object} {
  if {$kind eq "ring"} {
    return [lindex [::mxu_mean_arrival $object slow ring_clk] 1]
  }
  return [::mxu_group_arrival $kind $object]
}
if {$::env(MXU_CTS_GLOBAL_ROUTE)} {
  estimate_parasitics -placement
  set placed [::mxu_all_arrivals $groups]
  set_routing_layers -signal $::env(MXU_SIGNAL_LAYERS) -clock $::env(MXU_CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(MXU_SIGNAL_LAYERS) 0.25
  source flow/mxu/route_layers.tcl
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  set routed [::mxu_all_arrivals $groups]

  # Take the target from the partitions, whose pins hang on the hub tree
  # A group of the top's own registers on a long trunk can read far later on the global route
  # than on the estimate (tap_c3_3, 536.0 ps placed and 683.5 ps routed, in the first trial of
  # the hub tree); such a group moves up the delay line instead of delaying every other one.
  set target -1e9
  foreach {kind object net label} $groups {
    if {$kind eq "partition"} {
      set target [expr {max($target, [dict get $routed $label])}]
    }
  }
  puts [format "cts: balancing every group to %.1f ps at slow on global-route parasitics" $target]
  estimate_parasitics -placement
  foreach {kind object net label} $groups {
    set offset [expr {[dict get $routed $label] - [dict get $placed $label]}]
    puts [format "cts: %s at %.1f ps routed, %.1f ps placed" $label [dict get $routed $label] [dict get $placed $label]]
    if {$kind eq "flops"} {
      # Feed the trunk from the stage that leaves it just short of the target
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set input [[$iterm getInst] findITerm A]
        }
      }
      set stage [lsearch -exact $stage_names [[$input getNet] getName]]
      if {$stage < 0} {
        error "cts: the trunk of $label is not on the delay line"
      }
      set want [expr {$target - [dict get $routed $label]}]
      set best 0
      for {set index 0} {$index < [llength $stage_nets]} {incr index} {
        if {[lindex $stage_delays $index] - [lindex $stage_delays $stage] <= $want + 4.0} {
          set best $index
        }
      }
      if {$best != $stage} {
        $input disconnect
        $input connect [lindex $stage_nets $best]
        estimate_parasitics -placement
        set offset [expr {[dict get $routed $label] - [lindex $stage_delays $stage] + [lindex $stage_delays $best] \
          - [::mxu_group_arrival $kind $object]}]
        puts [format "cts: %s from delay stage %d to %d" $label $stage $best]
      }
    }
    if {$kind eq "ring"} {
      set loads [::mxu_net_loads [dict get $head_nets $label]]
      set ring_net [dict get $head_nets $label]
      set arrival [expr {[::mxu_group_arrival_ring ring $object] + $offset}]
      while {$arrival < $target - 4.0} {
        if {[incr ring_count] > 60} {
          error "cts: more than 60 delay buffers on ring_clk"
        }
        lassign [[lindex $loads 0] getAvgXY] ok x y
        set ring_net [::mxu_split_net $ring_net $loads $delay_master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] ring_clock_delay_$ring_count]
        estimate_parasitics -placement
        set arrival [expr {[::mxu_group_arrival_ring ring $object] + $offset}]
      }
      puts [format "cts: ring_clk at %.1f ps" $arrival]
      continue
    }
    ::mxu_make_up $label $kind $object [dict get $head_nets $label] $target $offset
  }
  detailed_placement
}

# Stitch the scan chains by clock leaf and placement
source flow/common/scan_stitch.tcl

# Put each lockup latch beside the flop that launches into it
# The stitching places a latch beside the next flop of its chain, but clocks it from the
# launching flop's leaf, which at the top can stand in another group of the tree: in run
# final-5, 26 latch clock pins had up to 369.8 ps of slew at TT. Beside the launching flop the
# latch sits on its own leaf, and the long hop to the next flop is a data wire that repair
# buffers.
set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set source NULL
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq "NULL" || [[$source getMaster] getType] eq "BLOCK"} {
    continue
  }
  scan_place $inst {*}[scan_centre $source]
  incr moved
}
puts "cts: $moved lockup latches moved beside their launching flops"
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
  dict for {inst head} $trunks {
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

# Put the hold delay cells at the far end of their long wires (flow/mxu/hold_cells.tcl) and
# repair hold again with them there, until no delay cell drives a long wire
source flow/mxu/hold_cells.tcl
for {set round 1} {$round <= 4} {incr round} {
  if {![::mxu_hold_cells_to_loads $::env(MXU_HOLD_WIRE_BOUND)]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper -hold
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Hand the groups to the routing stage's balance (flow/mxu/route_balance.tcl)
# Each group of the top's registers by its trunk's first net and its sinks, each partition by
# its instance. The file is a result of this stage, written by this script.
set channel [open $::env(RESULTS_DIR)/4_clock_groups.tcl w]
puts $channel "# Generated by flow/mxu/cts_post.tcl: the top's clock groups, read by flow/mxu/route_balance.tcl"
puts $channel "set ::mxu_clock_groups {}"
foreach {kind object net label} $groups {
  switch $kind {
    flops {
      set members [lmap pin $object {get_full_name $pin}]
    }
    partition {
      set members [list [$object getName]]
    }
    default {
      continue
    }
  }
  puts $channel [list lappend ::mxu_clock_groups $kind $label [$net getName] $members]
}
puts $channel [list set ::mxu_delay_stages $stage_names]
close $channel
puts "cts: [expr {[llength $groups] / 4}] clock groups written for the routing stage"
