# Top abstract for chip integration

# Read the final database
set database $::env(HANDOFF_DB)
set lef $::env(HANDOFF_LEF)
if {![file exists $database]} {
    puts "handoff lef: no final database at $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Find the keep-out, the top's only obstruction on M7
set keepouts {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $keepouts] != 1} {
    puts "handoff lef: FAIL: [llength $keepouts] obstructions on M7, expected the keep-out alone"
    exit 1
}
lassign [lindex $keepouts 0] keep_x1 keep_y1 keep_x2 keep_y2

# Close M1 to M7 over the whole die
# The top routes signals to M7 and owns every layer below it. write_abstract_lef closes only
# the bounding box of a layer's shapes, which stops short of the die edge.
set highest [[$tech findLayer M7] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $highest} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
}

# Drop the M9 straps, which are the supply pins
# With the straps as shapes, -bloat_occupied_layers would close M9 over the whole die, and the
# chip's grid could not reach the pins. The database is read only here and never written.
set strap_layer [$tech findLayer M9]
set dropped 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set top [$via getTopLayer]
            } else {
                set top [$box getTechLayer]
            }
            if {$top eq $strap_layer} {
                odb::dbSBox_destroy $box
                incr dropped
            }
        }
    }
}
puts "handoff lef: M1 to M7 closed, $dropped M9 strap and via shapes dropped"

write_abstract_lef -bloat_occupied_layers $lef

# Open M1 to M7 over the keep-out
# The chip places its thermal sensor there. -bloat_occupied_layers writes one rectangle a layer,
# so each of those layers gets the four rectangles around the keep-out instead.
set microns {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] $keep_x1 $keep_y1 $keep_x2 $keep_y2] {
    lappend microns [format %.3f [ord::dbu_to_microns $value]]
}
lassign $microns x1 y1 x2 y2 kx1 ky1 kx2 ky2
set around [join [list \
    "     RECT  $x1 $y1 $x2 $ky1 ;" \
    "     RECT  $x1 $ky2 $x2 $y2 ;" \
    "     RECT  $x1 $ky1 $kx1 $ky2 ;" \
    "     RECT  $kx2 $ky1 $x2 $ky2 ;"] \n]
set channel [open $lef]
set text [read $channel]
close $channel
set opened 0
for {set level 1} {$level <= 7} {incr level} {
    incr opened [regsub "(\n    LAYER M$level ;)\n     RECT \[^\n\]*;" $text "\\1\n$around" text]
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts "handoff lef: keep-out at $kx1 $ky1 $kx2 $ky2 opened on $opened layers"

# Check the written abstract
set failures {}
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
    lappend failures "no OBS section"
    set obstructions ""
}
set closed [regexp -all -inline {LAYER (\S+) ;} $obstructions]
for {set level 1} {$level <= 7} {incr level} {
    if {"M$level" ni $closed} {
        lappend failures "M$level is open"
    }
}
if {"M9" in $closed} {
    lappend failures "M9 is closed"
}
if {$opened != 7} {
    lappend failures "keep-out opened on $opened of M1 to M7"
}
foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\n.*?LAYER M9 ;.*?END $supply\n" $text]} {
        lappend failures "$supply has no pin on M9"
    }
}
set pins [regexp -all {\n  PIN } $text]
set ports [llength [$block getBTerms]]
if {$pins != $ports} {
    lappend failures "$pins pins for $ports ports"
}
if {[llength $failures]} {
    puts "handoff lef: FAIL: [join $failures {, }]"
    exit 1
}
puts "handoff lef: $pins pins, closed [lsearch -all -inline -regexp $closed {^M}], written to $lef"
