# Reserved met4 tracks kept free of fill
# The fill step ignores routing obstructions and put met4 fill on most reserved tracks. Fill that
# reaches into a track's band (its wire and one spacing on each side) is taken out again, so that
# a wire of the chip can run on the track, and the database is written again.
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set dbu [$block getDbUnitsPerMicron]
set band [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
set origin [expr {round(0.46 * $dbu)}]
set pitch [expr {round(4.6 * $dbu)}]

# Spans of each track outside the macros, from its obstructions
set spans [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $met4} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($x - $origin) % $pitch != 0} continue
  dict lappend spans $x [list [$box yMin] [$box yMax]]
}
if {![dict size $spans]} {
  utl::error FLW 917 "No reserved met4 track found."
}

set removed 0
foreach fill [$block getFills] {
  if {[$fill getTechLayer] ne $met4} continue
  set rect [$fill getRect]
  set x1 [$rect xMin]
  set x2 [$rect xMax]
  set y1 [$rect yMin]
  set y2 [$rect yMax]
  set first [expr {int(ceil(double($x1 - $band - $origin) / $pitch))}]
  set last [expr {int(floor(double($x2 + $band - $origin) / $pitch))}]
  set hit 0
  for {set m $first} {$m <= $last && !$hit} {incr m} {
    set x [expr {$origin + $m * $pitch}]
    if {$x1 >= $x + $band || $x2 <= $x - $band || ![dict exists $spans $x]} continue
    foreach span [dict get $spans $x] {
      if {$y1 < [lindex $span 1] && $y2 > [lindex $span 0]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
utl::info FLW 918 "$removed met4 fill shapes taken off [dict size $spans] reserved tracks."
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
