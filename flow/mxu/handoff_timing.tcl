# Top timing view of one corner

# Check the inputs
set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DB)
set sdc $::env(HANDOFF_SDC)
set spef $::env(HANDOFF_SPEF)
set libraries $::env(HANDOFF_LIBS)
set view $::env(HANDOFF_LIB)
set view_sdc $::env(HANDOFF_VIEW_SDC)
set missing {}
foreach file [concat $database $sdc $spef $libraries] {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    puts "handoff $corner: FAIL: missing [join $missing {, }]"
    exit 1
}

# Read the corner's libraries and the final database
# One corner a session: with several loaded, every view gets the slow clock-to-output.
puts "handoff $corner: reading [llength $libraries] libraries and $database"
foreach library $libraries {
    read_liberty $library
}
read_db $database

# Drop the driving cell of each clock port
# write_timing_model counts it into every arc of the view (about 25 ps here), on top of the
# chip's own clock driver. The data inputs keep theirs.
set channel [open $sdc]
set sdc_lines [split [read $channel] \n]
close $channel
set clock_ports {}
foreach line $sdc_lines {
    if {[regexp {^create_clock .*\[get_ports (?:\{([^\}]+)\}|([^\s\[\]\{\}]+))\]\s*$} $line -> listed single]} {
        lappend clock_ports {*}$listed {*}$single
    }
}
if {![llength $clock_ports]} {
    puts "handoff $corner: FAIL: $sdc creates no clock on a port"
    exit 1
}
set kept {}
set dropped 0
foreach line $sdc_lines {
    if {[regexp {^set_driving_cell .*\[get_ports (?:\{([^\}]+)\}|([^\s\[\]\{\}]+))\]\s*$} $line -> listed single]} {
        set ports [concat $listed $single]
        set clocks [lmap port $ports {expr {$port in $clock_ports ? $port : [continue]}}]
        if {[llength $clocks] == [llength $ports]} {
            incr dropped
            continue
        }
        if {[llength $clocks]} {
            puts "handoff $corner: FAIL: a driving cell names clock ports with others: $line"
            exit 1
        }
    } elseif {[string match set_driving_cell* $line]} {
        puts "handoff $corner: FAIL: unparsed driving cell: $line"
        exit 1
    }
    lappend kept $line
}
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
puts "handoff $corner: driving cell dropped from [join $clock_ports {, }] ($dropped lines), constraints in $view_sdc"

# Read the constraints and the extracted parasitics
read_sdc $view_sdc
read_spef $spef

# Time the built tree, and leave the source latency to the chip
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the view
write_timing_model -library_name mxu_$corner -cell_name mxu $view

# Find the outputs that the partitions tie
# write_timing_model gives such a port no arc. Each gets its constant as a function instead,
# so that the chip sees a tied output and not an unconstrained one.
set constants {}
foreach port [get_ports -filter "direction == output" *] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
    if {$value in {0 1}} {
        dict set constants [get_full_name $port] $value
    }
}

# Mark the tied outputs and check every port of the layout
set channel [open $view]
set view_lines [split [read $channel] \n]
close $channel
set pin ""
set written {}
set untimed {}
set marked 0
set groups 0
set edited {}
foreach line $view_lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> name]} {
        set pin $name
        set output 0
        set timed 0
        lappend written $name
    } elseif {$pin ne "" && [string match {*direction : output;} $line]} {
        set output 1
        if {[dict exists $constants $pin]} {
            append line "\n      function : \"[dict get $constants $pin]\";"
            incr marked
        }
    } elseif {[string match {*timing() \{} $line]} {
        set timed 1
        incr groups
    } elseif {$pin ne "" && $line eq "    \}"} {
        if {$output && !$timed && ![dict exists $constants $pin]} {
            lappend untimed $pin
        }
        set pin ""
    }
    lappend edited $line
}
set channel [open $view w]
puts -nonewline $channel [join $edited \n]
close $channel

set failures {}
if {$marked != [dict size $constants]} {
    lappend failures "marked $marked of [dict size $constants] tied outputs"
}
if {[llength $untimed]} {
    lappend failures "[llength $untimed] outputs without an arc ([lrange $untimed 0 3])"
}
set absent {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $written} {
        lappend absent [$bterm getName]
    }
}
if {[llength $absent]} {
    lappend failures "[llength $absent] ports missing ([lrange $absent 0 3])"
}
if {[llength $failures]} {
    puts "handoff $corner: FAIL: [join $failures {, }] in $view"
    exit 1
}
puts "handoff $corner: [llength $written] pins, $groups timing groups, $marked tied outputs marked, written to $view"
