# Stager clock tree completion

# Move each leaf buffer of the tree builder's to its registers
# In run final-10 (S3) the leaf clkbuf_2_0__f_u_port2/beat_clk stood at x 139.8 um, beside the
# dummy load that the tree builder gave its net, with its six registers at x 194 to 225 um:
# they saw 94.0 ps of clock slew at TT in sign-off (limit 60 ps). A leaf buffer, whose net
# reaches registers, SRAM pins or the tree builder's dummy loads only, goes to its registers'
# centroid when it stands more than 15 um from it, and the net's dummy loads go with it, so
# that the net stays short. The top does the same (flow/mxu/cts_post.tcl).
set block [ord::get_db_block]
set moved 0
set moved_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
      continue
    }
    if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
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
  set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  if {$distance > [ord::microns_to_dbu 15.0]} {
    $inst setLocation $centre_x $centre_y
    foreach dummy $dummies {
      $dummy setLocation $centre_x $centre_y
    }
    puts [format "cts: %s moved %.1f um to its %d registers, with %d dummy loads" [$inst getName] \
      [ord::dbu_to_microns $distance] $sinks [llength $dummies]]
    incr moved
    lappend moved_leaves $inst
  }
}
puts "cts: $moved leaf buffers moved to their registers"

# Hang each moved leaf on the nearest buffer of its parent's level
# The tree builder clusters sinks before it places the branches, and in run final-10 (S5) it
# hung clkbuf_2_0__f_u_port2/beat_clk, whose six registers stand at x 215 um, on the branch
# buffer at x 138.3 um, while the branch buffer of the same level serving the east half stood
# at x 206.9 um. Moved to its registers, the leaf sat at the end of a 77 um wire: its registers
# came 52.4 ps after the mean of the stager's port registers at SS (sign-off's port skew, limit
# 50 ps). A moved leaf whose parent is more than 15 um farther than another buffer driven by
# the parent's own driver is connected to that buffer instead.
proc ::stager_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc ::stager_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
proc ::stager_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc ::stager_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set rehung 0
foreach leaf $moved_leaves {
  set input [::stager_input_iterm $leaf]
  if {$input eq "NULL"} {
    continue
  }
  set parent [::stager_net_driver [$input getNet]]
  if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
    continue
  }
  set parent_input [::stager_input_iterm $parent]
  if {$parent_input eq "NULL"} {
    continue
  }
  set best $parent
  set best_distance [::stager_distance $parent $leaf]
  foreach iterm [[$parent_input getNet] getITerms] {
    set sibling [$iterm getInst]
    if {![$iterm isInputSignal] || $sibling eq $parent || [string match clkload* [$sibling getName]]
        || ![string match BUF* [[$sibling getMaster] getName]]} {
      continue
    }
    set distance [::stager_distance $sibling $leaf]
    if {$distance < $best_distance} {
      set best $sibling
      set best_distance $distance
    }
  }
  set saved [expr {[::stager_distance $parent $leaf] - $best_distance}]
  if {$best ne $parent && $saved > [ord::microns_to_dbu 15.0]} {
    $input disconnect
    $input connect [::stager_output_net $best]
    puts [format "cts: %s hung from %s instead of %s, %.1f um nearer" [$leaf getName] \
      [$best getName] [$parent getName] [ord::dbu_to_microns $saved]]
    incr rehung
  }
}
puts "cts: $rehung moved leaf buffers hung from a nearer branch buffer"
if {$moved} {
  detailed_placement
}

source flow/common/cts_post.tcl
