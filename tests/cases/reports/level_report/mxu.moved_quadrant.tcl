# Quadrant moved 8 um west

# Move u_quadrant0 into the west column, which widens its channel to u_quadrant1 to about 14 um.
set inst [$block findInst u_quadrant0]
lassign [$inst getOrigin] x y
$inst setPlacementStatus PLACED
$inst setOrigin [expr {$x - 8 * $dbu}] $y
puts "edit: u_quadrant0 moved from x [expr {$x / double($dbu)}] to [expr {[lindex [$inst getOrigin] 0] / double($dbu)}] um"
