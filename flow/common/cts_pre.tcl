# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the banks' clock pins off the tree
# The tree builder would put the banks on a macro tree of their own, clocked apart from the
# flops. They go back on the register tree once it stands (flow/common/cts_post.tcl).
set ::mxu_bank_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::mxu_bank_pins [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::mxu_bank_pins] bank clock pins taken off the tree"
