# Start of the placement without pins

# Spread the unplaced cells over the west column
# Left at the core's centre, inside the stager, the cells of the first global placement, which
# ignores the pins, stayed in bins that the partition fills and the placer diverged (GPL-0305).
# From the column, where the top's logic belongs, it spreads them into the channels.
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [$core xMin]
set width [expr {[ord::microns_to_dbu $::env(MXU_WEST_COLUMN)] - $x0}]
set y0 [$core yMin]
set height [expr {[$core yMax] - $y0}]

set cells {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst isPlaced]} {
        continue
    }
    lappend cells $inst
}

set columns 8
set rows [expr {max(1, ([llength $cells] + $columns - 1) / $columns)}]
set index 0
foreach inst $cells {
    set x [expr {$x0 + ($index % $columns) * $width / $columns}]
    set y [expr {$y0 + ($index / $columns) * $height / $rows}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr index
}
puts "place seed: [llength $cells] cells spread over the west column"
