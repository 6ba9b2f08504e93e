# Clock groups of the top: arrivals of the top's register groups and the partitions
# Sourced by the tree stage (flow/mxu/cts_post.tcl) and the routing stage's balance
# (flow/mxu/route_balance.tcl).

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

# A group's arrival at slow, in ps: the mean over a group of the top's registers, or a
# partition's pin plus its view's insertion
proc ::mxu_group_arrival {kind object} {
  if {$kind eq "flops"} {
    return [lindex [::mxu_mean_arrival $object slow] 1]
  }
  set pin [sta::find_pin [$object getName]/core_clk]
  return [expr {[lindex [::mxu_mean_arrival [list $pin] slow] 1] + [::mxu_view_insertion [[$object getMaster] getName]]}]
}
proc ::mxu_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc ::mxu_pin_arrival {pin} {
  return [lindex [::mxu_mean_arrival [list [sta::find_pin $pin]] slow] 1]
}
