# Top clock tree preparation

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the partitions' clock pins off the tree
# The tree builder would give them a macro tree with long unbuffered wires and balance it only
# coarsely against the flops. Each partition gets a trunk of its own once the register tree
# stands (flow/mxu/cts_post.tcl).
set ::mxu_partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  lappend ::mxu_partition_pins [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $::mxu_partition_pins] partition clock pins taken off the tree"

# Give the top's own registers taps of their own
# The tree builder's H-tree over the whole die put its branch points over the partitions, and
# legalization moved them into the channels: one branch ran from the south channel to the
# die's south edge and back (65 um each way), and the top's flops came out at 503 to 617 ps
# at SS, which set the arrival that every partition was then delayed to (run final-5). So the
# registers are grouped where they stand, each group gets a tap buffer among its registers at
# the end of a buffered trunk from a root buffer at the clock port (flow/mxu/trunk.tcl), and the tree builder
# builds only below the taps and on the ring clock. The column is cut every 44 um, the other
# places into cells of 40 x 20 um.
source flow/mxu/trunk.tcl
set ::mxu_trunk_nets {}
set block [ord::get_db_block]
set column [expr {double($::env(MXU_WEST_COLUMN))}]
set groups [dict create]
foreach iterm [[::mxu_clock_root] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if {$x < $column} {
    set key [format "w%d" [expr {int($y / 44.0)}]]
  } else {
    set key [format "c%d_%d" [expr {int($y / 20.0)}] [expr {int($x / 40.0)}]]
  }
  dict lappend groups $key [list $iterm $x $y]
}
set ::mxu_taps {}
set clock_nets {}
dict for {key members} [lsort -stride 2 -dictionary $groups] {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  lassign [::mxu_trunk tap_$key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] head tap length
  set sinks {}
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $tap
    lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lappend ::mxu_taps [list tap_$key [$head getName] $sinks]
  lappend clock_nets [$tap getName]
  puts [format "cts: tap %s, %d sinks, %d trunk buffers" $key $count $length]
}
lappend clock_nets [[[$block findBTerm ring_clk] getNet] getName]

# Build the tree below the taps only
# cts.tcl reads CTS_ARGS after this hook. With -clk_nets the tree builder leaves the trunks
# alone; without it, it buffers them again.
# The tree builder gives the root net of every tree it builds a rule of its own (double
# spacing, CTS_NDR_*) unless told otherwise: below each tap that net runs from the tap's
# first buffer to its first level of BUFx12, and the taps of the groups from x 40 to 80 um in
# both channels put those rules and buffers round x 60 um. Of the 1,475 markers left after
# eight iterations of detailed routing, 1,068 lay at x 60 to 70 um in the two channels, and
# those tap nets were among the nets with the most (run final-8). MXU_CTS_NDR sets the rule.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -apply_ndr $::env(MXU_CTS_NDR) -clk_nets [join $clock_nets]]
puts "cts: [llength $::mxu_taps] taps"
