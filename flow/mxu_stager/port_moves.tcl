# Stager global placement hook: each output register beside its pin
#
# Every stager output to a quadrant and to the L2 write port comes from a register. Left to the
# timing-driven placer, the west quadrant ports' registers stood up to 150 um east of their
# pins, drawn towards the B SRAMs, and the L2 write port's address registers near the stager's
# middle (run final-13 R13), so that their outputs ended in long wires that ate the output
# budget and read early in the fast timing view.
#
# After the global placement this hook moves each register of a quadrant port (u_portN) or of
# the L2 write port (u_slice/l2w_*) that drives an output pin, together with the single-input
# cells between it and the pin (its inverter and the port buffer), to that pin: at the pin's x,
# MXU_PORT_MOVE_ROWS rows in from the north or south edge, or MXU_PORT_MOVE_EAST um in from the
# east edge at the pin's y. The flow's repair and legaliser follow. The long wire from an SRAM
# or from the slice then lies on the register's input, inside the cycle.
#
# Regions for the same registers (inclusive odb regions at each pin window, tried in run
# final-15 S5) kept every other cell out of the boxes, which their members filled to 18%: about
# 650 um2 of logic moved into the stager's middle, and detailed routing there converged far
# more slowly than without them. A move leaves the other cells where the placer put them.

source flow/common/checks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_in $::env(MXU_PORT_MOVE_ROWS)
set east_in [ord::microns_to_dbu $::env(MXU_PORT_MOVE_EAST)]

# A register and the single-input cells (at most four) between it and the output pin that it
# drives; nothing for a register that drives no pin that way
proc port_move_chain {inst} {
  set chain [list $inst]
  set cell $inst
  for {set depth 0} {$depth < 4} {incr depth} {
    set next NULL
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        return [list $chain [lindex [$net getBTerms] 0]]
      }
      foreach load [$net getITerms] {
        set load_cell [$load getInst]
        if {$load_cell eq $cell || ![$load isInputSignal]} {
          continue
        }
        set master [$load_cell getMaster]
        if {[llength [$master getMTerms]] <= 4 && ![$master isSequential]} {
          set next $load_cell
        }
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    lappend chain $next
    set cell $next
  }
  return {}
}

set moved 0
set registers 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_port[0-3]/|u_slice/l2w_)} $name] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set found [port_move_chain $inst]
  if {![llength $found]} {
    continue
  }
  lassign $found chain pin
  set box [$pin getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  if {$y >= [$core yMax]} {
    set y [expr {[$core yMax] - $rows_in * $row}]
  } elseif {$y <= [$core yMin]} {
    set y [expr {[$core yMin] + ($rows_in - 1) * $row}]
  } elseif {$x >= [$core xMax]} {
    set x [expr {[$core xMax] - $east_in}]
  } else {
    error "port moves: pin [$pin getName] of $name lies on no north, south or east edge"
  }
  set x [expr {max([$core xMin], min([$core xMax] - $east_in, $x))}]
  foreach cell $chain {
    $cell setLocation $x $y
    incr moved
  }
  incr registers
}
if {!$registers} {
  error "port moves: no register of the quadrant or L2 write ports drives an output pin"
}
puts "port moves: $registers output registers and their $moved cells moved beside their pins"
