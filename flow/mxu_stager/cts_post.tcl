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
  }
}
puts "cts: $moved leaf buffers moved to their registers"
if {$moved} {
  detailed_placement
}

source flow/common/cts_post.tcl
