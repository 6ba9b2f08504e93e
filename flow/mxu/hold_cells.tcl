# Hold delay cells at the end of their long wires
#
# The resizer puts each hold delay cell halfway between the driver and the load that it
# delays, and the legaliser then moves it to the nearest free row. On the L2 read inputs the
# load is a stager pin and the driver either the pin on the top's north edge or a port buffer
# in the channel between the north quadrants, so that the delay cells stood in the north edge's
# strip or in that channel and drove the 30 to 70 um of M7 down to the stager (run final-14,
# T14: 50 delay cells with an output wire over 30 um, among them hold5452, HB4xp67, 0.686 ns of
# slew on 28.6 fF into u_stager/l2r_rsp_data[120]; the worst setup path of the top, the flat
# miss and the top's views' largest difference all ran through it).
#
# ::mxu_hold_cells_to_loads moves each chain of hold cells on a path between a top input and a
# partition pin whose last cell drives a wire longer than the bound to that wire's loads, so
# that the long wire is driven by the cell ahead of the chain (the port buffer or the pin's
# driver) and each delay cell drives a few um. It returns the number of cells moved; the caller
# legalises. Chains elsewhere stay where the resizer put them: moved to their loads, the scan
# links' delay cells of the ring station piled up in the die's north-west corner, at 86% of
# its area, and the routing stage's legaliser then failed there (DPL-0036, run final-15, T2).

# The half-perimeter of a net's pins, in um
proc ::mxu_net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc ::mxu_is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

# The one hold cell that drives a net alone, or NULL
proc ::mxu_hold_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [::mxu_is_hold_cell [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc ::mxu_hold_cells_to_loads {bound_um} {
  set block [ord::get_db_block]
  set moved 0
  set chains 0
  foreach inst [$block getInsts] {
    if {![::mxu_is_hold_cell $inst]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [::mxu_net_hpwl $out] <= $bound_um} {
      continue
    }
    # The loads' centre
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr loads
        }
      }
    }
    foreach bterm [$out getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr loads
    }
    if {!$loads} {
      continue
    }
    set x [expr {round($sum_x / $loads)}]
    set y [expr {round($sum_y / $loads)}]
    # The chain: this cell and each hold cell that feeds the one after it alone
    set chain [list $inst]
    set cell $inst
    while {1} {
      set in [[$cell findITerm A] getNet]
      if {$in eq "NULL" || [llength [$in getITerms]] != 2 || [llength [$in getBTerms]]} {
        break
      }
      set previous [::mxu_hold_driver $in]
      if {$previous eq "NULL" || [lsearch -exact $chain $previous] >= 0} {
        break
      }
      lappend chain $previous
      set cell $previous
    }
    # Only chains fed by a top input or its port buffer, or that feed a partition pin
    set head_net [[[lindex $chain end] findITerm A] getNet]
    set wanted [expr {[llength [$head_net getBTerms]] > 0}]
    foreach iterm [$head_net getITerms] {
      if {[$iterm isOutputSignal] && [string match input* [[$iterm getInst] getName]]} {
        set wanted 1
      }
    }
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    foreach cell $chain {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr moved
    }
    incr chains
  }
  puts "hold cells: $moved cells of $chains chains between top inputs and partition pins moved to the loads of wires over $bound_um um"
  return $moved
}
