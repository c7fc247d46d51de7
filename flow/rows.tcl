# rows under a hard placement blockage are cut out before the taps go in, so no tap or endcap lies
# under a blockage and no short row piece is left without a tap.
proc cut_rows_under_blockages {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set cut 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    set pieces [list [list [$area xMin] [$area xMax]]]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y1 >= [$area yMax] || $y2 <= [$area yMin]} continue
      set kept {}
      foreach piece $pieces {
        lassign $piece left right
        if {$x2 <= $left || $x1 >= $right} {
          lappend kept $piece
          continue
        }
        if {$x1 > $left} { lappend kept [list $left $x1] }
        if {$x2 < $right} { lappend kept [list $x2 $right] }
      }
      set pieces $kept
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$area xMin] [$area xMax]]} continue
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    odb::dbRow_destroy $row
    incr cut
    set index 0
    foreach piece $pieces {
      lassign $piece left right
      set first [expr {int(ceil(double($left - $origin_x) / $step))}]
      set last [expr {int(floor(double($right - $origin_x) / $step))}]
      set count [expr {$last - $first}]
      if {$count < 1} continue
      odb::dbRow_create $block ${name}_$index $site [expr {$origin_x + $first * $step}] $origin_y $orient HORIZONTAL $count $step
      incr index
    }
  }
  puts "rows: $cut rows cut under [llength $boxes] blockages"
}
