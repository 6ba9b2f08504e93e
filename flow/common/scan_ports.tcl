# Scan output buffers

# Give each scan output a buffer of its own next to its pin
# A chain ends on a flop whose output also feeds logic, and every port that switches needs a
# buffer between it and the logic.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {[llength [$net getITerms]] == 1 && [string match scan_port_buffer* [[[lindex [$net getITerms] 0] getInst] getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $master scan_port_buffer_$count]
  set output [odb::dbNet_create $block scan_port_net_$count]
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
detailed_placement
puts "scan ports: $count scan outputs buffered"
