# Split wide nets by placement
#
# A signal net with more than MXU_FANOUT_SPLIT loads is cut into groups of neighbouring loads,
# each driven by a buffer of its own at the group's centre; the old driver drives the
# buffers. The loads are ordered along the axis in which they spread most, and cut into
# groups of at most two thirds of the bound. The flow's repair after global routing then
# sizes the new buffers. Nets with a clock pin among their loads are left alone.
#
# The flow's own fanout bound (set_max_fanout) splits such a net by fanout only, as a chain
# of buffers one after another: on the stager it strung an inverted select net into twelve
# buffers, about 500 ps, and setup missed by 25.3 ps (run final-8).

proc fanout_split {block bound master_name} {
    if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
        error "fanout split: no master $master_name"
    }
    set dbu [$block getDbUnitsPerMicron]
    set group_size [expr {max(2, (2 * $bound) / 3)}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads {}
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK}} {
                    set clocked 1
                }
                lappend loads $iterm
            }
        }
        if {$driver eq "" || $clocked || [llength $loads] <= $bound} {
            continue
        }
        lappend nets [list $net $driver $loads]
    }
    set buffers 0
    foreach entry $nets {
        lassign $entry net driver loads
        set points {}
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend points [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
        set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set count [llength $points]
        set groups [expr {($count + $group_size - 1) / $group_size}]
        set name [$net getName]
        for {set g 0} {$g < $groups} {incr g} {
            set first [expr {($g * $count) / $groups}]
            set last [expr {(($g + 1) * $count) / $groups - 1}]
            set part [lrange $points $first $last]
            set sum_x 0
            set sum_y 0
            foreach point $part {
                set sum_x [expr {$sum_x + [lindex $point 1]}]
                set sum_y [expr {$sum_y + [lindex $point 2]}]
            }
            set index [incr ::fanout_split_count]
            set pins [lmap point $part {
                set iterm [lindex $point 0]
                get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }]
            # insert_buffer keeps the netlist's hierarchy: the buffer goes into the module of
            # the loads' net
            insert_buffer -buffer_cell $master_name -net [get_nets $name] -load_pins $pins \
                -location [list [expr {$sum_x / [llength $part] / $dbu}] [expr {$sum_y / [llength $part] / $dbu}]] \
                -buffer_name fanout_split_$index -net_name fanout_split_net_$index
            incr buffers
        }
        puts "fanout split: $name, $count loads in $groups groups"
    }
    puts "fanout split: [llength $nets] nets over $bound loads, $buffers buffers"
    return $buffers
}

if {![info exists ::fanout_split_count]} {
    set ::fanout_split_count 0
}
fanout_split [ord::get_db_block] $::env(MXU_FANOUT_SPLIT) BUFx8_ASAP7_75t_R
