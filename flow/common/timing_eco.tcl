# Timing and electrical repair on the routed database
#
# Sourced by flow/common/route_eco.tcl in the final stage when MXU_ECO_TIMING is 1, with the
# filled database loaded. The repairs of the routing stage time global-route parasitics; the
# routed wires then leave a few misses. Run final-10's stager (S3) stood at +19.6 ps of setup
# on its global route, and sign-off then found -20.4 ps on six outputs (u_port2's bc_b[37]
# register to q2_bc_b[37]), -10.3 ps on a scan input into u_slice and six pins over the
# 0.32 ns slew limit at SS (the write clock gates' enables in u_writer_a and u_writer_b).
# Here the design is extracted as the final report extracts it, timed at both corners on those
# parasitics, repaired with the margins MXU_ECO_SLEW_MARGIN (%), MXU_ECO_SETUP_MARGIN and
# MXU_ECO_HOLD_MARGIN (ps), legalised and routed again.

set block [ord::get_db_block]

# Extract, and time each corner on the extracted parasitics
# A placement estimate first gives the nets that the repair changes an estimate of their own.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

proc ::mxu_eco_report {when} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "timing eco: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $when [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $cap]
  return [list $setup $hold $slew $cap]
}
lassign [::mxu_eco_report "before"] setup hold slew cap
set setup_margin [expr {$::env(MXU_ECO_SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(MXU_ECO_HOLD_MARGIN) * 1e-12}]
if {$setup >= $setup_margin && $hold >= $hold_margin && $slew == 0 && $cap == 0} {
  puts "timing eco: nothing to repair"
  return
}

# Each net's pins and their places, to find the nets that the repair changes
proc ::mxu_eco_net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [::mxu_eco_net_shapes $block]

# The repairs estimate the nets that they change by placement. (With an incremental global
# route opened on the routed database first, the repair stopped with GRT-0703, a pin without a
# routed segment.)
remove_fillers
repair_design -slew_margin $::env(MXU_ECO_SLEW_MARGIN) -cap_margin $::env(MXU_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(MXU_ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(MXU_ECO_HOLD_MARGIN)
detailed_placement
check_placement

# Route the repaired design again: every signal net loses its wires and guides, a global
# route with the level's layer settings (MXU_ECO_GRT_TCL) gives new guides, and detailed
# routing starts afresh. Two incremental ways failed on the routed database of run final-10
# (S3): with an incremental global route opened before the repair, the repair stopped with
# GRT-0703 (a pin without a routed segment); with only the changed nets' wires and guides
# taken off and routed again incrementally (166 nets), and with a full global route over the
# kept wires, detailed routing found nets whose guides missed their pins ("pin not visited")
# and crashed.
set after [::mxu_eco_net_shapes $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  incr cleared
}
puts "timing eco: $changed nets changed; $cleared signal nets routed again"
if {[info exists ::env(MXU_ECO_GRT_TCL)]} {
  source $::env(MXU_ECO_GRT_TCL)
}
global_route -congestion_iterations 30 -allow_congestion
set ::mxu_eco_drc_report $::env(REPORTS_DIR)/6_1_eco_timing_drc.rpt
detailed_route -output_drc $::mxu_eco_drc_report -output_maze $::env(RESULTS_DIR)/maze_eco_timing.log \
  -droute_end_iter $::env(MXU_ECO_ROUTE_ITERATIONS) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
set ::mxu_eco_changed 1

# Time the repaired design on its new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
::mxu_eco_report "after"
