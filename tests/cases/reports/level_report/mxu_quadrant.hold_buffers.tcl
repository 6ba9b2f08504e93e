# Hold buffers over 8% of the quadrant

# Add unplaced hold buffers with a tenth of the quadrant's standard cell area, named as
# repair_timing names them.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set count [expr {int(ceil(0.1 * $area / ([$buffer getWidth] * double([$buffer getHeight]))))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}
puts "edit: $count buffers added"
