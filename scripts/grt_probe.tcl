# Global routing probe
#
# A short global route (GRT_ITERATIONS, 3 unless set) of GRT_DB with the clock nets' rules
# taken off, to compare floorplans or placements in minutes. It is not the flow's global
# route, which keeps the clock rules and iterates further. GRT_ADJUSTMENTS holds pairs of
# layers and derating applied after the flow's own.

if {![info exists ::env(GRT_DB)] || ![file exists $::env(GRT_DB)]} {
  puts "grt probe: GRT_DB is not set or does not exist"
  exit 1
}
set out [expr {[info exists ::env(GRT_OUT)] ? $::env(GRT_OUT) : "build"}]
set iterations [expr {[info exists ::env(GRT_ITERATIONS)] ? $::env(GRT_ITERATIONS) : 3}]
file mkdir $out

read_db $::env(GRT_DB)
# The top's routing layers unless the caller gives a level's own
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
set_global_routing_layer_adjustment M7 0.10
if {[info exists ::env(GRT_ADJUSTMENTS)]} {
  foreach {layers value} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $value
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set log $out/grt_probe.log
tee -file $log [list global_route -congestion_iterations $iterations -allow_congestion -verbose \
  -congestion_report_file $out/grt_probe.rpt]
set overflow ""
set handle [open $log]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> value]} {
    set overflow $value
  }
}
close $handle
if {$overflow eq ""} {
  puts "grt probe: no overflow figure in $log"
  exit 1
}
puts "grt probe: overflow $overflow"

# Write the guides when asked
if {[info exists ::env(GRT_GUIDES)]} {
  write_guides $::env(GRT_GUIDES)
}

