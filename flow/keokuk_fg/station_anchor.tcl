# ============================================================================
# station_anchor.tcl
# Holds the broadcast middle station at the middle of the strip
# ============================================================================

# The bus plan puts the middle station of the weight broadcast at the middle
# of the strip, so that its longest hop, to u_part4 or u_part7, is about
# 360 um. Left to itself the global placer drew it toward the launch
# register at the strip's west end (median x 88.7 um in runs T04 and T06),
# which made the hop to u_part7 some 200 um longer: flat timing in run T06
# missed setup there by 49.2 ps at SS. Its registers are therefore held,
# FIRM, on a grid of rows and sites in a box at the middle of the strip
# through global placement (global_place_post.tcl releases them), and
# detailed placement legalizes them from there. The box is set in um.
set box_width  36.0
set box_height 18.0
set box_rise   4.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_bcast_station/bcast_(data|valid)\M} $name] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 1140 "no register of the broadcast middle station found"
}
set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]

# Strip: above the north row of partitions
set strip_south 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bank_partition"} {
    set strip_south [expr {max($strip_south, [[$inst getBBox] yMax])}]
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set x_low  [expr {$middle - round($box_width * $dbu / 2)}]
set y_low  [expr {$strip_south + round($box_rise * $dbu)}]
set y_high [expr {$y_low + round($box_height * $dbu)}]

# Rows of the box, and a site pitch shared by every row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y_low && [$box yMax] <= $y_high && [$box xMin] <= $x_low} {
    lappend rows [list [$box yMin] [$box xMin] [[$row getSite] getWidth] [$row getOrient]]
  }
}
set rows [lsort -integer -index 0 -unique $rows]
if {[llength $rows] < 2} {
  utl::error FLW 1141 "the strip has no rows in the station box"
}

# Registers stand about equally far apart in x and y: every stride-th row
set count  [llength $registers]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set spacing [expr {sqrt($box_width * $box_height / $count) * $dbu}]
set stride [expr {max(1, int(round($spacing / $row_height)))}]
set kept {}
for {set row 0} {$row < [llength $rows]} {incr row $stride} {
  lappend kept [lindex $rows $row]
}
set rows $kept

# Columns of equal pitch across the box, filled row by row
set columns [expr {int(ceil($count / double([llength $rows])))}]
set pitch   [expr {round($box_width * $dbu / $columns)}]
set index 0
foreach inst $registers {
  lassign [lindex $rows [expr {$index / $columns}]] row_y row_x site orient
  set x [expr {$x_low + ($index % $columns) * $pitch}]
  set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  incr index
}
utl::info FLW 1142 [format "Broadcast middle station: %d registers held in %d rows at x = %.1f um +- %.1f" \
  $count [llength $rows] [expr {$middle / double($dbu)}] [expr {$box_width / 2}]]
