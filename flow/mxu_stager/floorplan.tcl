# Stager floorplan

# Swap in the scan flops and size the clock gates
source flow/common/scan.tcl
source flow/common/clock_gates.tcl

# Reserve the thermal sensor's keep-out: 15 x 15 um on the south edge,
# between the operand SRAMs and the u_quadrant2 pin window, west of the die's
# centre line. No cell and no wiring on M1 to M6 may enter it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set keepout $::env(MXU_KEEPOUT)
lassign [lmap value $keepout {ord::microns_to_dbu $value}] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
puts "stager keep-out: $keepout um, placement and M1 to M6 routing blockage"

# Cut the rows over the keep-out and over the stager's whole height above it, 1 um wider on
# each side (MXU_KEEPOUT_ROWS), so that no tap, end cap or rail is left inside the keep-out and
# the 25 um above it is a routing channel without cells. Every net between the stager's west
# and east parts crosses there on M2, M4 and M6. With rows above the keep-out, its cells' pins
# and rails took those tracks, and detailed routing stopped at 472 violations after eleven
# iterations, all of them within 8 um of the keep-out's north corners (run final-3).
lassign [lmap value $::env(MXU_KEEPOUT_ROWS) {ord::microns_to_dbu $value}] cut_x0 cut_y0 cut_x1 cut_y1
if {$cut_x0 > $x0 || $cut_y0 > $y0 || $cut_x1 < $x1 || $cut_y1 < $y1} {
  error "stager floorplan: MXU_KEEPOUT_ROWS $::env(MXU_KEEPOUT_ROWS) does not cover the keep-out $keepout"
}
source flow/common/rows.tcl
set cut [cut_rows_in_box $block $cut_x0 $cut_y0 $cut_x1 $cut_y1]
puts "stager keep-out: $cut rows cut over $::env(MXU_KEEPOUT_ROWS) um"

# Cut the rows beside the keep-out's north corners (MXU_CORNER_ROWS, boxes of four values)
# North-west: the u_quadrant2 slice pins end 1.3 um west of the keep-out, and their wires turn
# north and then east round its corner. With rows there at 60% to 87% density, 289 of the 349
# violations after five detailed routing iterations lay in x 73 to 80 um, y 12 to 16 um
# (run final-4).
# North-east: nineteen repeaters stood stacked in the first sites east of the gap, at x 95.6
# to 96.0 um and y 13.2 to 18.4 um, where the wires that turn round that corner come down, and
# detailed routing kept one M3 short there from its 43rd iteration to beyond its 52nd (run
# final-9, S1). The box mirrors the north-west one about the keep-out.
set corners $::env(MXU_CORNER_ROWS)
if {[llength $corners] == 0 || [llength $corners] % 4 != 0} {
  error "stager floorplan: MXU_CORNER_ROWS '$corners' is not a list of boxes x0 y0 x1 y1"
}
foreach {cx0 cy0 cx1 cy1} $corners {
  lassign [lmap value [list $cx0 $cy0 $cx1 $cy1] {ord::microns_to_dbu $value}] corner_x0 corner_y0 corner_x1 corner_y1
  set cut [cut_rows_in_box $block $corner_x0 $corner_y0 $corner_x1 $corner_y1]
  puts "stager keep-out: $cut rows cut over $cx0 $cy0 $cx1 $cy1 um"
}
