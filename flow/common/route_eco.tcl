# Routing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# Read the nets of the detailed router's last markers
proc route_eco_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set markers 0
    set names {}
    foreach line [split $text "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {net:\S+} $sources] {
                lappend names [string range $source 4 end]
            }
        }
    }
    return [list $markers [lsort -unique $names]]
}

# Repair timing and slew on the extracted parasitics first, where the level asks for it
# (flow/common/timing_eco.tcl); its own detailed route's report then stands for the router's
set ::mxu_eco_drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set ::mxu_eco_changed 0
if {[info exists ::env(MXU_ECO_TIMING)] && $::env(MXU_ECO_TIMING)} {
    source flow/common/timing_eco.tcl
}

lassign [route_eco_nets $::mxu_eco_drc_report] markers names
puts "route eco: $markers markers after detailed routing, [llength $names] nets"
if {$markers == 0} {
    puts "route eco: nothing to repair"
    if {$::mxu_eco_changed} {
        orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    }
    exit
}

# Take the wires off the signal nets at the markers
# Supply nets keep their wires. The router then routes those nets afresh among the wires
# that stay.
set destroyed 0
foreach name $names {
    # The report escapes brackets; the database keeps some names with the escapes (u_slice's
    # nets) and some without (a port's net, such as the top's ld_addr[12])
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        error "route eco: no net $name"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "route eco: wires of $destroyed nets destroyed"

# Route again from the guides that the database keeps
set report $::env(REPORTS_DIR)/6_1_eco_drc.rpt
detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter $::env(MXU_ECO_ROUTE_ITERATIONS) -verbose 1
lassign [route_eco_nets $report] markers names
puts "route eco: $markers markers after the repair"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
