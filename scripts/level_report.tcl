# Hold buffers, Vt share, utilization and channels of one level

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set level [expr {[info exists ::env(REPORT_LEVEL)] ? $::env(REPORT_LEVEL) : "mxu"}]
set path [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build/$level/6_final.odb"}]
set failed 0

# Limits and targets
set hold_limit 8.0
set slvt_limit 32.0
set channel_limit 12.0
array set utilization_target {mxu_quadrant 52.0 mxu_stager 46.0}
set partitions {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3 u_stager}

proc stop {why} {
    puts "level report: FAIL $why"
    exit 1
}

proc result {name ok detail} {
    global failed
    if {!$ok} {
        incr failed
    }
    puts "$name: [expr {$ok ? "PASS" : "FAIL"}] $detail"
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlap {a b} {
    set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc area_of {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Read the database
if {![file readable $path]} {
    stop "missing database $path"
}
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "no block in $path"
}
set dbu [$block getDbUnitsPerMicron]
set name [$block getName]
puts "level report: $name from $path"

# Apply a bad-input case
if {[info exists ::env(REPORTS_EDIT)]} {
    puts "edit: sourcing $::env(REPORTS_EDIT)"
    source $::env(REPORTS_EDIT)
}

# Sort the cells
# Standard cells are every cell but macros, taps, fillers and decaps. repair_timing -hold
# names each buffer that it inserts hold followed by a number.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set slvt_count 0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        lappend macros $inst
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [area_of $master]}]
        continue
    }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set area [area_of $master]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt_count
    }
}
if {!$cell_count} {
    stop "no standard cells in $name"
}
puts [format "cells: %d standard cells, %.1f um2, %d macros, %.1f um2 of taps" $cell_count $cell_area [llength $macros] $tap_area]

# Hold buffers
set share [expr {100.0 * $hold_area / $cell_area}]
result hold_buffers [expr {$share < $hold_limit}] \
    [format "%d buffers, %.1f um2, %.2f%% of standard cell area (limit under %.0f%%)" $hold_count $hold_area $share $hold_limit]

# SLVT share
set share [expr {100.0 * $slvt_count / $cell_count}]
result slvt [expr {$share < $slvt_limit}] \
    [format "%d SLVT cells, %.2f%% of standard cells (limit under %.0f%%)" $slvt_count $share $slvt_limit]

# Utilization
# A partition counts cells, taps and macros over its core. The top counts its own cells and
# taps over the core that the partitions and placement blockages leave free.
set used [expr {$cell_area + $tap_area + $macro_area}]
set core [$block getCoreArea]
if {[info exists utilization_target($name)]} {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    puts [format "utilization: %.1f%% of the %.1f um2 core (target %.0f%%)" \
              [expr {100.0 * $used / $core_area}] $core_area $utilization_target($name)]
} else {
    set free [expr {double([$core dx]) * [$core dy]}]
    foreach inst $macros {
        set free [expr {$free - [overlap $core [$inst getBBox]]}]
    }
    foreach blockage [$block getBlockages] {
        set free [expr {$free - [overlap $core [$blockage getBBox]]}]
    }
    set free [expr {[um [um $free]]}]
    if {$free <= 0} {
        stop "no free core in $name"
    }
    puts [format "utilization: %.1f%% of %.1f um2 of core outside the partitions (cells and taps)" \
              [expr {100.0 * ($cell_area + $tap_area) / $free}] $free]
}

# Channels between the partitions and to the die edge
# Each side of each partition is measured to the nearest partition that faces it, or else to
# the die edge, which on the west side is the far edge of the west column.
if {$name eq "mxu"} {
    set die [$block getDieArea]
    set boxes {}
    foreach partition $partitions {
        set inst [$block findInst $partition]
        if {$inst eq "NULL"} {
            stop "the top has no $partition"
        }
        set box [$inst getBBox]
        lappend boxes $partition [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach first $partitions {
        foreach second $partitions {
            if {[string compare $first $second] < 0} {
                set shared [overlap [[$block findInst $first] getBBox] [[$block findInst $second] getBBox]]
                if {$shared > 0} {
                    result overlap/$first/$second 0 [format "%.1f um2 shared" [um [um $shared]]]
                }
            }
        }
    }
    foreach {partition box} $boxes {
        lassign $box x1 y1 x2 y2
        foreach side {west east south north} {
            set gap [dict get [list west [expr {$x1 - [$die xMin]}] east [expr {[$die xMax] - $x2}] \
                                   south [expr {$y1 - [$die yMin]}] north [expr {[$die yMax] - $y2}]] $side]
            set facing die
            foreach {other other_box} $boxes {
                if {$other eq $partition} {
                    continue
                }
                lassign $other_box ox1 oy1 ox2 oy2
                set beside [expr {min($y2, $oy2) > max($y1, $oy1)}]
                set above [expr {min($x2, $ox2) > max($x1, $ox1)}]
                switch $side {
                    west  { set distance [expr {$beside && $ox2 <= $x1 ? $x1 - $ox2 : ""}] }
                    east  { set distance [expr {$beside && $ox1 >= $x2 ? $ox1 - $x2 : ""}] }
                    south { set distance [expr {$above && $oy2 <= $y1 ? $y1 - $oy2 : ""}] }
                    north { set distance [expr {$above && $oy1 >= $y2 ? $oy1 - $y2 : ""}] }
                }
                if {$distance ne "" && $distance < $gap} {
                    set gap $distance
                    set facing $other
                }
            }
            set gap [um $gap]
            result channel/$partition/$side [expr {$gap >= 0 && $gap <= $channel_limit + 0.001}] \
                [format "%.3f um to %s (limit %.0f um)" $gap $facing $channel_limit]
        }
    }
}

puts "level report $name: [expr {$failed ? "FAIL, $failed limits broken" : "PASS"}]"
exit [expr {$failed > 0}]
