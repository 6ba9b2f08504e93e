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
