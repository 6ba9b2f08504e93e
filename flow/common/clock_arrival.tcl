# Clock arrival measurement

# Find the clock arrival of a group of pins at one corner, in ps: min, mean and max
proc ::mxu_mean_arrival {pins corner {wanted core_clk}} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      if {$clock eq $wanted && [dict exists $corners $corner]} {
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
