# Flat design of all three levels

# Caller sets flat_mode (func or shift) and flat_corner (slow or fast), and defines stop.
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set levels {mxu_quadrant mxu_stager mxu}
set partitions {u_quadrant0 mxu_quadrant u_quadrant1 mxu_quadrant u_quadrant2 mxu_quadrant u_quadrant3 mxu_quadrant u_stager mxu_stager}
foreach level $levels {
    set netlist_file($level) $build/$level/6_final.v
    set spef_file($level) $build/$level/6_final.spef
}
set sdc_file constraints/mxu.$flat_mode.sdc

# Kit libraries of the corner
# These are the platform's WC and BC lists for LVT, RVT and SLVT, which the flow's
# SLOW_LIB_FILES and FAST_LIB_FILES name. The SRAM has a typical view only.
set kit_libraries /opt/orfs/flow/platforms/asap7/lib/NLDM
if {[info exists ::env(FLOW_HOME)]} {
    set kit_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}
set process [dict get {slow SS fast FF} $flat_corner]
set library_files {}
foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                      SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
        lappend library_files $kit_libraries/asap7sc7p5t_$name
    }
}
lappend library_files $kit_libraries/fakeregfile_64x64.lib

# Apply a bad-input case
# The case runs here, so that it can change the files above, and may define edit_design,
# which runs once the design is timed.
if {[info exists ::env(REPORTS_EDIT)]} {
    puts "edit: sourcing $::env(REPORTS_EDIT)"
    source $::env(REPORTS_EDIT)
}

# Check every input before the long reads
set inputs [concat $library_files $sdc_file]
foreach level $levels {
    lappend inputs $netlist_file($level) $spef_file($level)
}
set missing {}
foreach path $inputs {
    if {![file readable $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    stop "missing input: [join $missing {, }]"
}

# Read libraries and netlists
# The partitions enter as their netlists, never as their timing views.
set started [clock seconds]
puts "flat: $flat_mode mode, $flat_corner corner, netlists and parasitics under $build"
foreach path $library_files {
    read_liberty $path
}
foreach level $levels {
    read_verilog $netlist_file($level)
    puts "netlist $level: $netlist_file($level)"
}
if {![link_design mxu]} {
    stop "mxu does not link"
}
foreach {instance level} $partitions {
    if {[get_cells -quiet $instance] eq ""} {
        stop "the top has no $instance"
    }
}

# Read parasitics, each partition's set once for every copy
read_spef $spef_file(mxu)
puts "parasitics mxu: $spef_file(mxu)"
foreach {instance level} $partitions {
    read_spef -path $instance $spef_file($level)
    puts "parasitics $instance: $spef_file($level)"
}

# Count the drivers without parasitics, leaving out outputs that drive nothing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> listed names partial]} {
    stop "cannot read the parasitic annotation report"
}
set unannotated {}
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net eq ""} {
        lappend unannotated $name
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
                   [get_ports -quiet -of_objects $net -filter "direction==output"]]
    if {[llength $loads]} {
        lappend unannotated $name
    }
}
puts "parasitics: $listed drivers without parasitics, [llength $unannotated] of them with loads [lrange $unannotated 0 4]"
puts "parasitics: $partial drivers with parasitics to part of their loads"
set unannotated [expr {[llength $unannotated] + $partial}]

# Read the top's constraints of the mode
# Clocks are propagated through the built tree. The partitions' own constraints derate their
# SRAMs by 10% for the typical-only view, and the top's have no SRAM to name, so the derate
# is set here.
set ::env(SIGNOFF_MODE) $flat_mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
puts "constraints: $sdc_file"

# Time the design
sta::worst_slack_cmd max
if {[info procs edit_design] ne ""} {
    puts "edit: changing the design"
    edit_design
}
puts "flat: timed in [expr {[clock seconds] - $started}] s"

# Group each leaf cell by the instance that holds it
proc owner_of {name} {
    global partitions
    set head [lindex [split $name /] 0]
    return [expr {[dict exists $partitions $head] && $head ne $name ? $head : "top"}]
}
