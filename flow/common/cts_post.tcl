# Clock tree completion and timing repair

set block [ord::get_db_block]

# Time the built tree
# SDC_FILE is gone by this step, so the level's constraints come under a name of their own.
set ::clock_tree_built 1
source $::env(MXU_SDC)
estimate_parasitics -placement

# Find the mean clock arrival of a group of pins at one corner, in ps
proc ::mxu_mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      if {[dict exists $corners $corner]} {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
    }
  }
  if {![llength $times]} {
    return {}
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Measure the flops' clock arrival at the slow corner
set flop_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend flop_pins [sta::find_pin [$inst getName]/CLK]
  }
}
lassign [::mxu_mean_arrival $flop_pins slow] flop_min flop_mean flop_max
puts [format "cts: flops at slow %.1f / %.1f / %.1f ps (min / mean / max)" $flop_min $flop_mean $flop_max]

# Hang each bank on the register tree, 30 ps ahead of the flops
# Each bank gets a buffer of its own beside its clock pins, since the two pins load a tree net
# with 50 fF. The buffer's input goes to the net of the bank's own tree, reached through
# buffers alone, that brings the bank's pins nearest to the target; the nearest nets whose
# drivers switch 15 to 150 ps before the target are tried.
set target [expr {$flop_mean - 30.0}]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set bank_pins {}
set banks {}
foreach entry $::mxu_bank_pins {
  lassign $entry inst pin original
  dict lappend banks $inst $pin
  dict set roots $inst $original
}
set index 0
dict for {inst pins} $banks {
  # Collect the tree nets below the bank's original clock net
  set tree {}
  set queue [list [$block findNet [dict get $roots $inst]]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match {BUF*} [[$load getMaster] getName]]} {
        set output [$load findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }

  # Place the buffer west of the clock pins, outside the halo
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] ok x y
  set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$index]
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
    lappend bank_pins [sta::find_pin [$inst getName]/$pin]
  }
  $buffer setLocation [expr {[[$inst getBBox] xMin] - [ord::microns_to_dbu 2.5]}] $y
  $buffer setPlacementStatus PLACED
  incr index

  # Rank the candidate nets by the distance of their drivers
  set candidates {}
  foreach tree_net $tree {
    foreach iterm [$tree_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set arrival [lindex [::mxu_mean_arrival [list [sta::find_pin [$driver getName]/[[$iterm getMTerm] getName]]] slow] 1]
      if {$arrival eq "" || $arrival > $target - 15.0 || $arrival < $target - 150.0} {
        continue
      }
      lassign [$driver getLocation] dx dy
      lappend candidates [list [expr {abs($dx - $x) + abs($dy - $y)}] $tree_net]
    }
  }
  if {![llength $candidates]} {
    error "cts: no tree net switches 15 to 150 ps before the target of [$inst getName]"
  }

  # Try the nearest ones and keep the best
  set best {}
  set best_error {}
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 15] {
    set tree_net [lindex $candidate 1]
    [$buffer findITerm A] connect $tree_net
    estimate_parasitics -placement
    set arrival [lindex [::mxu_mean_arrival [lrange $bank_pins end-[expr {[llength $pins] - 1}] end] slow] 1]
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $tree_net
      set best_error $error
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best
  puts [format "cts: %s on %s through %s, %.1f ps from the target" [$inst getName] [$best getName] [$buffer getName] $best_error]
}
detailed_placement

# Stitch the scan chains by clock leaf and placement
source flow/common/scan_stitch.tcl
detailed_placement

# Report the tree against the budgets
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
foreach corner {slow fast} {
  foreach {group pins} [list flops $flop_pins banks $bank_pins] {
    lassign [::mxu_mean_arrival $pins $corner] low mean high
    set line [format "%-5s %-6s %7.1f %7.1f %7.1f ps (min mean max), %d pins" $corner $group $low $mean $high [llength $pins]]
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
