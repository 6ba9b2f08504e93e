# Stager operand SRAMs

# Find the four operand SRAMs by name
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach operand {a_even a_odd b_even b_odd} {
    if {[string match *${operand}* [$inst getName]]} {
      set sram($operand) [$inst getName]
    }
  }
}
if {[array size sram] != 4} {
  error "stager macros: expected a_even, a_odd, b_even and b_odd, found [array names sram]"
}

# Stand each pair upright and back to back, centred in the height. The even
# SRAM faces west and the odd one east, each towards its own logic. The A pair
# sits at the west end, with 12 um of rows for a_even's logic in front of it,
# and the B pair east of the u_quadrant1 and u_quadrant3 windows beside the L2
# write port. A pair in the middle of the stager cut the horizontal routing of
# M2 and M4 to a third, under all the traffic between the west quadrants, the
# L2 read port and the store slice, and global routing overflowed there.
set die [$block getDieArea]
set halo 2.0
set width 8.36
set height 28.0
set y [expr {([ord::dbu_to_microns [$die dy]] - $height) / 2}]
set a_x 14.0
set b_x 217.6
foreach {operand x orient} [list \
    a_even $a_x R0 a_odd [expr {$a_x + $width + $halo}] MY \
    b_even $b_x R0 b_odd [expr {$b_x + $width + $halo}] MY] {
  place_macro -macro_name $sram($operand) -location [list $x $y] -orientation $orient
  set inst [$block findInst $sram($operand)]
  $inst setPlacementStatus FIRM
  puts "stager macros: $operand [$inst getName] at [$inst getLocation] [$inst getOrient]"
}
