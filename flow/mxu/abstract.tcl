# Partition abstract for the top

# Find the level's floorplan database
set level $::env(MXU_ABSTRACT_LEVEL)
set database $::env([string toupper [string map {mxu_ MXU_} $level]]_DB)
set lef $::env(MXU_ABSTRACTS)/$level.lef
if {![file exists $database]} {
    puts "abstract: no floorplan database for $level at $database"
    exit 1
}
file mkdir $::env(MXU_ABSTRACTS)
read_db $database

# Close every layer that the partition owns
# An early database has wires on only some of them, and write_abstract_lef would open the rest
# to the top. Both partitions own M1 to M6: signals to M5 or M6, supply pins on M6.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set highest [[$tech findLayer M6] getRoutingLevel]
set owned {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $highest} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        lappend owned [$layer getName]
    }
}

write_abstract_lef -bloat_occupied_layers $lef

# Open the obstruction at each signal pin
# write_abstract_lef closes an occupied layer over the whole outline, over the partition's own
# pins too, so that the top could reach none of them. Each signal pin gets a window in the
# obstruction of its layer and of the routing layer above, the pin's shape grown by two
# routing pitches of that layer on every side and clipped to the outline, so that the top can
# drop a via onto the pin's outer end. The platform treats an obstruction as wide metal
# (USEMINSPACING OBS OFF), 72 nm from any other shape on M4 to M6: with one pitch of room the
# router found no access point on the stager's M4 pins. The abstract is written from the floorplan, before the
# partition is routed, so nothing keeps the partition's own wires out of the windows: a top
# wire that meets one shows only in the merged layout, in sign-off's DRC at the top. The supply
# pins stay covered: the top reaches them by vias from M7.

source flow/common/windows.tcl

# The windows' margin in routing pitches; the project's bad case sets it to one
set pitches 2
if {[info exists ::env(MXU_PIN_WINDOW_PITCHES)]} {
    set pitches $::env(MXU_PIN_WINDOW_PITCHES)
}
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
array set windows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name [$layer getName]
            if {$name ni $owned} {
                continue
            }
            # The detailed router reaches a block's pin only by a via onto the pin's shape, so
            # the routing layer above gets the same window
            set upper [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
            foreach open [list $layer $upper] {
                if {[$open getName] ni $owned} {
                    continue
                }
                set pitch [expr {$pitches * [$open getPitch]}]
                lappend windows([$open getName]) \
                    [windows_grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $pitch $outline]
            }
        }
    }
}

set dbu [$tech getDbUnitsPerMicron]
proc abstract_um {value} {
    global dbu
    return [string trimright [string trimright [format %.4f [expr {double($value) / $dbu}]] 0] .]
}
array set covers {}
foreach name [array names windows] {
    set covers($name) [windows_cover $outline $windows($name)]
}

# Leave M6 out of the abstract
# Global routing treats a block's obstruction on its highest closed layer as closing the layer
# above too: with M6 closed here it found no M7 over the partitions. The top closes M6 over
# each partition with obstructions of its own, with the same windows at the M6 signal pins
# (flow/mxu/partition_m6.tcl).
set dropped M6

# Replace each such layer's one cover rectangle in the OBS section
set in [open $lef r]
set lines [split [read $in] "\n"]
close $in
set out {}
set section ""
set layer ""
set replaced {}
set full "RECT  [abstract_um [$die xMin]] [abstract_um [$die yMin]] [abstract_um [$die xMax]] [abstract_um [$die yMax]] ;"
foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} {
        set section OBS
    } elseif {$section eq "OBS" && $text eq "END"} {
        set section ""
    }
    if {$section eq "OBS" && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
        if {$layer ne $dropped} {
            lappend out $line
        } else {
            lappend replaced $layer
        }
        continue
    }
    if {$section eq "OBS" && $layer eq $dropped} {
        continue
    }
    if {$section eq "OBS" && [info exists covers($layer)] && [regsub -all {\s+} $text " "] eq [regsub -all {\s+} $full " "]} {
        foreach rect $covers($layer) {
            lappend out "     RECT  [join [lmap value $rect {abstract_um $value}] { }] ;"
        }
        lappend replaced $layer
        continue
    }
    lappend out $line
}
foreach name [lsort -unique [concat [array names covers] $dropped]] {
    if {$name ni $replaced} {
        puts "abstract: no cover of $name over the outline in $lef"
        exit 1
    }
    if {$name eq $dropped} {
        puts "abstract: $name left to the top"
    } else {
        puts "abstract: $name open at [llength $windows($name)] pin shapes, [llength $covers($name)] obstruction rectangles"
    }
}
set handle [open $lef w]
puts -nonewline $handle [join $out "\n"]
close $handle
puts "abstract: $level from $database, M1 to M5 closed but at the signal pins, written to $lef"
