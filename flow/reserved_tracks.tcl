# One track in four on M6 and M7 stays empty over the whole outline
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half_width [expr { [$layer getWidth] / 2 }]
  set count 0
  if { [$layer getDirection] == "HORIZONTAL" } {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  foreach position [lrange $positions 0 end] {
    if { $count % 4 == 0 } {
      if { [$layer getDirection] == "HORIZONTAL" } {
        odb::dbObstruction_create $block $layer [$die xMin] [expr { $position - $half_width }] \
          [$die xMax] [expr { $position + $half_width }]
      } else {
        odb::dbObstruction_create $block $layer [expr { $position - $half_width }] [$die yMin] \
          [expr { $position + $half_width }] [$die yMax]
      }
    }
    incr count
  }
  utl::report "Reserved [expr { ($count + 3) / 4 }] of $count $layer_name tracks"
}
