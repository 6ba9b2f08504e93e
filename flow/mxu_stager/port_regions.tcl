# Port registers beside their pins
#
# Every stager output to a quadrant and to the L2 write port comes from a register. Left to
# the timing-driven placer, the registers of each quadrant port stood between their pins and
# the SRAMs that feed them, and the L2 write port's registers near the middle of the stager,
# so that their outputs ended in long wires that ate the output budget and read early in the
# fast timing view. Here, before the first placement, each port's cells join an inclusive
# region at its pin window, so that the long wire lies on the register's input, inside the
# cycle:
#   - a quadrant port's output registers (u_portN/*, each register that drives an output pin,
#     with the inverter or buffer between them): a band MXU_PORT_REGION_DEPTH um deep along the
#     extent of the port's output pins, grown by MXU_PORT_REGION_MARGIN um at each end. The
#     port's logic and its input registers stay free: with every cell of the ports in the bands,
#     the first global route read 20% more wire than without the bands and overflowed in the
#     middle of the stager (run final-15, S4);
#   - the L2 write port's registers (MXU_WRITE_REGION_CELLS): the box of MXU_WRITE_REGION_NORTH
#     or of MXU_WRITE_REGION_SOUTH, whichever lies nearer in y to the register's own pin. The
#     pins stand on the east edge beside the B SRAMs, and the strip between those SRAMs and
#     the edge holds the odd B SRAM's logic, so the boxes are the channels north and south of
#     the SRAMs.
# Every box is cut to whole rows and sites, since the detailed placer's final check counts a
# cell that sticks out of its region, though its improvement passes do not.

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# A box in dbu shrunk to whole rows and sites of the core
proc port_region_snap {core row_height site_width x0 y0 x1 y1} {
    set cx [$core xMin]
    set cy [$core yMin]
    set x0 [expr {max($x0, $cx)}]
    set y0 [expr {max($y0, $cy)}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    set x0 [expr {$cx + (($x0 - $cx + $site_width - 1) / $site_width) * $site_width}]
    set y0 [expr {$cy + (($y0 - $cy + $row_height - 1) / $row_height) * $row_height}]
    set x1 [expr {$cx + (($x1 - $cx) / $site_width) * $site_width}]
    set y1 [expr {$cy + (($y1 - $cy) / $row_height) * $row_height}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        error "port regions: box shrinks to nothing on the row grid"
    }
    return [list $x0 $y0 $x1 $y1]
}

# The band along a set of pins on the north or south edge
proc port_region_band {block pins depth margin} {
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set xs {}
    set ys {}
    foreach bterm $pins {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
    if {[tcl::mathfunc::max {*}$ys] <= [$die yMin] + 1000} {
        return [list $x0 [$core yMin] $x1 [expr {[$core yMin] + $depth}]]
    } elseif {[tcl::mathfunc::min {*}$ys] >= [$die yMax] - 1000} {
        return [list $x0 [expr {[$core yMax] - $depth}] $x1 [$core yMax]]
    }
    error "port regions: pins from [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] to\
        [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] um lie on neither the north nor the south edge"
}

proc port_region_make {block name box cells} {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    if {$region eq "NULL"} {
        error "port regions: region $name exists already"
    }
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set area 0
    foreach inst $cells {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "port regions: %s, %d cells of %.1f um2 in x %.3f to %.3f, y %.3f to %.3f um (%.0f%% of the box)" \
        $name [llength $cells] [expr {$area / 1e6}] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] \
        [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] [expr {100.0 * $area / $box_area}]]
}

# A register that drives an output pin, directly or through one inverter or buffer, with that
# cell; nothing for any other register
proc port_output_cells {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return [list $inst]
        }
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [llength [[$cell getMaster] getMTerms]] > 4} {
                continue
            }
            foreach out [$cell getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]]} {
                    return [list $inst $cell]
                }
            }
        }
    }
    return {}
}

# Quadrant ports
set depth [ord::microns_to_dbu $::env(MXU_PORT_REGION_DEPTH)]
set margin [ord::microns_to_dbu $::env(MXU_PORT_REGION_MARGIN)]
foreach q {0 1 2 3} {
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[string match "q${q}_*" [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
            lappend pins $bterm
        }
    }
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "u_port$q/*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            set cells [concat $cells [port_output_cells $inst]]
        }
    }
    if {![llength $pins] || ![llength $cells]} {
        error "port regions: port$q has [llength $pins] output pins and [llength $cells] cells"
    }
    port_region_make $block port$q \
        [port_region_snap $core $row_height $site_width {*}[port_region_band $block $pins $depth $margin]] $cells
}

# L2 write port: each register goes to the channel nearer its pin
foreach side {NORTH SOUTH} {
    set um $::env(MXU_WRITE_REGION_$side)
    if {[llength $um] != 4} {
        error "port regions: MXU_WRITE_REGION_$side '$um' is not a box x0 y0 x1 y1"
    }
    set write_box($side) [port_region_snap $core $row_height $site_width {*}[lmap v $um {ord::microns_to_dbu $v}]]
    set write_cells($side) {}
}
set matched 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set wanted 0
    foreach pattern $::env(MXU_WRITE_REGION_CELLS) {
        if {[string match $pattern $name]} {
            set wanted 1
        }
    }
    if {!$wanted || ![[$inst getMaster] isSequential]} {
        continue
    }
    incr matched
    if {![regexp {^u_slice/(l2w_[a-z]+(\[[0-9]+\])?)} $name -> pin_name]} {
        error "port regions: register $name names no L2 write port pin"
    }
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
        error "port regions: register $name has no pin $pin_name"
    }
    set pin_y [[$bterm getBBox] yCenter]
    set north_y [expr {([lindex $write_box(NORTH) 1] + [lindex $write_box(NORTH) 3]) / 2}]
    set south_y [expr {([lindex $write_box(SOUTH) 1] + [lindex $write_box(SOUTH) 3]) / 2}]
    if {abs($pin_y - $north_y) < abs($pin_y - $south_y)} {
        lappend write_cells(NORTH) $inst
    } else {
        lappend write_cells(SOUTH) $inst
    }
}
if {!$matched} {
    error "port regions: no register matches MXU_WRITE_REGION_CELLS '$::env(MXU_WRITE_REGION_CELLS)'"
}
foreach side {NORTH SOUTH} {
    if {[llength $write_cells($side)]} {
        port_region_make $block l2w_[string tolower $side] $write_box($side) $write_cells($side)
    }
}
