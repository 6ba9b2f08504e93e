# Row cutting

# Cut every row of the block that crosses the box x0 y0 x1 y1 (database units) at the box's
# west and east edges, keeping the parts outside it. Returns the number of rows cut.
proc cut_rows_in_box {block x0 y0 x1 y1} {
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set count [$row getSiteCount]
    set west [expr {($x0 - $origin_x) / $pitch}]
    set east [expr {($x1 - $origin_x + $pitch - 1) / $pitch}]
    odb::dbRow_destroy $row
    incr cut
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west $pitch
    }
    if {$east < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east * $pitch}] $origin_y $orient HORIZONTAL [expr {$count - $east}] $pitch
    }
  }
  return $cut
}
