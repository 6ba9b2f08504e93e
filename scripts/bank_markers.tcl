# Place the top's M4.W.3 markers against the banks inside the partitions
#
# At the top, sign-off's DRC reads each partition's layout with the banks (fakeregfile_64x64,
# which has no layout) as empty cells, and its M4.W.3 markers fall where the partitions' via
# pads meet the banks' M4 supply rails. This check stands in for that rule at the top until
# the command reads the banks as their LEF pins: it fails when any M4.W.3 marker of the top's
# DRC lies farther than BANK_MARKERS_REACH um from every bank's outline, which would be a
# marker of the rule's own kind in the top's wiring.
#
# Settings (environment):
#   BANK_MARKERS_BUILD  the flow's build folder (build/flow)
#   BANK_MARKERS_DRC    the top's sign-off DRC folder with the windows' .lyrdb (build/signoff/mxu/drc)
#   BANK_MARKERS_RULE   the rule (M4.W.3)
#   BANK_MARKERS_REACH  the distance in um (2.5)
#   BANK_MARKERS_EXTRA  extra markers "x y ..." in um, for the bad case

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set build [setting BANK_MARKERS_BUILD build/flow]
set drc [setting BANK_MARKERS_DRC build/signoff/mxu/drc]
set rule [setting BANK_MARKERS_RULE M4.W.3]
set reach [setting BANK_MARKERS_REACH 2.5]
set extra [setting BANK_MARKERS_EXTRA ""]

proc fail {text} {
  puts "bank markers: FAIL: $text"
  exit 1
}

# Read a database of its own
proc open_db {path} {
  if {![file exists $path]} {
    fail "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

# List the banks of a partition in its own frame, in um
proc banks_of {path} {
  set db [open_db $path]
  set block [[$db getChip] getBlock]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
        [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
    }
  }
  if {![llength $boxes]} {
    fail "no bank in $path"
  }
  return $boxes
}
set partition_banks [dict create \
  mxu_quadrant [banks_of $build/mxu_quadrant/6_final.odb] \
  mxu_stager [banks_of $build/mxu_stager/6_final.odb]]

# Place each partition's banks in the top's frame by the instance's box and orientation
set top [[[open_db $build/mxu/6_final.odb] getChip] getBlock]
set scale [expr {double([$top getDbUnitsPerMicron])}]
set banks {}
foreach inst [$top getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $partition_banks $master]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $scale}]
  set y0 [expr {[$box yMin] / $scale}]
  set width [expr {([$box xMax] - [$box xMin]) / $scale}]
  set height [expr {([$box yMax] - [$box yMin]) / $scale}]
  set orient [$inst getOrient]
  foreach bank [dict get $partition_banks $master] {
    lassign $bank x1 y1 x2 y2
    switch $orient {
      R0 { set placed [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]] }
      MY { set placed [list [expr {$x0 + $width - $x2}] [expr {$y0 + $y1}] [expr {$x0 + $width - $x1}] [expr {$y0 + $y2}]] }
      MX { set placed [list [expr {$x0 + $x1}] [expr {$y0 + $height - $y2}] [expr {$x0 + $x2}] [expr {$y0 + $height - $y1}]] }
      R180 { set placed [list [expr {$x0 + $width - $x2}] [expr {$y0 + $height - $y2}] [expr {$x0 + $width - $x1}] [expr {$y0 + $height - $y1}]] }
      default { fail "[$inst getName] has orientation $orient, which this check does not place" }
    }
    lappend banks [list [$inst getName] {*}$placed]
  }
}
if {![llength $banks]} {
  fail "no partition with banks in the top's database"
}

# Collect the rule's markers from every window's report: the first point of each item
set markers {}
set files [glob -nocomplain $drc/*.lyrdb]
if {![llength $files]} {
  fail "no DRC reports in $drc"
}
foreach path $files {
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach {all item} [regexp -all -inline {<item>(.*?)</item>} $text] {
    if {[string first "'$rule'" $item] < 0} {
      continue
    }
    if {![regexp {(-?[0-9.]+),(-?[0-9.]+)} [regsub {<category>.*?</category>} $item {}] -> x y]} {
      fail "an item of $rule in $path has no point"
    }
    lappend markers [list $x $y]
  }
}
foreach {x y} $extra {
  lappend markers [list $x $y]
}
if {![llength $markers]} {
  puts "bank markers: PASS, no $rule marker in [llength $files] reports"
  exit 0
}

# Measure each marker's distance to the nearest bank
set far {}
foreach marker $markers {
  lassign $marker x y
  set nearest Inf
  foreach bank $banks {
    lassign $bank name x1 y1 x2 y2
    set dx [expr {max($x1 - $x, 0.0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0.0, $y - $y2)}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  if {$nearest > $reach} {
    lappend far [format "(%.2f, %.2f) %.2f um" $x $y $nearest]
  }
}
if {[llength $far]} {
  fail "[llength $far] of [llength $markers] $rule markers lie farther than $reach um from every bank: [join [lrange $far 0 4] {, }]"
}
puts "bank markers: PASS, all [llength $markers] $rule markers of [llength $files] reports within $reach um of one of [llength $banks] banks"
