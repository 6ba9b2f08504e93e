# Obstruction covers with windows at pins
#
# Rectangles are {x1 y1 x2 y2} in database units. The partitions' abstracts (flow/mxu/abstract.tcl),
# the top's M6 cover over the partitions (flow/mxu/partition_m6.tcl) and the pin access check
# (scripts/pin_access.tcl) share these procedures.

# Rectangles of a minus b. A window on a north or south edge of the outline splits the rectangle
# across first, one on a west or east edge along, so that the cover stays one large rectangle
# and a row of short ones between the windows.
proc windows_subtract {a b across} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} {
        return [list $a]
    }
    set pieces {}
    if {$across} {
        if {$by1 > $ay1} { lappend pieces [list $ax1 $ay1 $ax2 $by1] }
        if {$by2 < $ay2} { lappend pieces [list $ax1 $by2 $ax2 $ay2] }
        set my1 [expr {max($ay1, $by1)}]
        set my2 [expr {min($ay2, $by2)}]
        if {$bx1 > $ax1} { lappend pieces [list $ax1 $my1 $bx1 $my2] }
        if {$bx2 < $ax2} { lappend pieces [list $bx2 $my1 $ax2 $my2] }
    } else {
        if {$bx1 > $ax1} { lappend pieces [list $ax1 $ay1 $bx1 $ay2] }
        if {$bx2 < $ax2} { lappend pieces [list $bx2 $ay1 $ax2 $ay2] }
        set mx1 [expr {max($ax1, $bx1)}]
        set mx2 [expr {min($ax2, $bx2)}]
        if {$by1 > $ay1} { lappend pieces [list $mx1 $ay1 $mx2 $by1] }
        if {$by2 < $ay2} { lappend pieces [list $mx1 $by2 $mx2 $ay2] }
    }
    return $pieces
}

# A pin's window: its shape grown by margin on every side, clipped to the outline
proc windows_grow {shape margin outline} {
    lassign $shape x1 y1 x2 y2
    lassign $outline ox1 oy1 ox2 oy2
    return [list [expr {max($x1 - $margin, $ox1)}] [expr {max($y1 - $margin, $oy1)}] \
        [expr {min($x2 + $margin, $ox2)}] [expr {min($y2 + $margin, $oy2)}]]
}

# The outline less its windows
proc windows_cover {outline windows} {
    lassign $outline ox1 oy1 ox2 oy2
    set rects [list $outline]
    foreach window $windows {
        set across [expr {[lindex $window 1] == $oy1 || [lindex $window 3] == $oy2}]
        set next {}
        foreach rect $rects {
            lappend next {*}[windows_subtract $rect $window $across]
        }
        set rects $next
    }
    return $rects
}
