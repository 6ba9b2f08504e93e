# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires for both corners
# The final report reads its SPEF once, for the first corner only.
proc ::eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Report setup, hold and slew
proc ::eco_report {when} {
  foreach corner $::env(CORNERS) {
    puts "eco $when: $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  puts "eco $when: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

# Time the routed database on its extraction, with the budgets from its own tree
::eco_extract 6_1_eco_before
set ::clock_tree_built 1
source $::env(MXU_SDC)
set_propagated_clock [all_clocks]
::eco_report before

# List each instance's place and master, and each net's pins
proc ::eco_snapshot {} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

remove_fillers
lassign [::eco_snapshot] insts_before nets_before
global_route -start_incremental

# Buffer every scan input that meets logic directly
# Some scan inputs had no load when the flow buffered the ports, and the chains reach them
# after the clock tree. A delay cell serves as their buffer, since each drives the first flop
# of a chain, whose hold time a plain buffer at the port would take.
set port_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_in* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_master scan_input_buffer_$count]
  set port_net [odb::dbNet_create $block scan_input_net_$count]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
puts "eco: $count scan inputs buffered"

# Give far clock sinks a buffer of their own
# Some gated leaves reach flops on both sides of the keep-out, and their far sinks see clock
# edges slower than the specification's limit. Those sinks move to a buffer placed among them,
# one for each window of the leaf's span.
set clock_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set window [ord::microns_to_dbu $::env(MXU_ECO_CLOCK_WINDOW)]
set far [dict create]
foreach inst [$block getInsts] {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  if {[get_property [sta::find_pin [$inst getName]/CLK] slew_max] > $::env(MXU_ECO_CLOCK_SLEW)} {
    dict lappend far [[$clock_iterm getNet] getName] $clock_iterm
  }
}
set count 0
dict for {name iterms} $far {
  set groups [dict create]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    dict lappend groups [expr {$x / $window}] [list $iterm $x $y]
  }
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $clock_master clock_split_buffer_$count]
    set net [odb::dbNet_create $block clock_split_net_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
}
global_connect
puts "eco: $count clock buffers for [dict size $far] leaves"

# Repair slew, then setup and hold, on the extracted wires
repair_design -slew_margin $::env(MXU_ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(MXU_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# List the nets whose pins changed or moved
lassign [::eco_snapshot] insts_after nets_after
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name place} $insts_after {
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "eco: [dict size $touched] nets changed"

# Route again from the global route's guides
# The detailed router reroutes every net that has guides over the wires it keeps, and on the
# routed database it met pins without an access point (DRT-1231) on nets that the repair had
# not touched. So every signal wire goes, and the guides, which change only for the repaired
# nets, lead a full detailed route.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Time the result on its own extraction
::eco_extract 6_1_eco_after
::eco_report after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
