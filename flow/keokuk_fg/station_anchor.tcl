# ============================================================================
# station_anchor.tcl
# Holds pipeline stations of the long buses at their places in the strip
# ============================================================================

# The bus plan puts the middle station of the weight broadcast at the middle
# of the strip, so that its longest hop, to u_part4 or u_part7, is about
# 360 um. Left to itself the global placer drew it toward the launch
# register at the strip's west end (median x 88.7 um in runs T04 and T06),
# which made the hop to u_part7 some 200 um longer: flat timing in run T06
# missed setup there by 49.2 ps at SS. The pair stations of the reduction
# belong over the channel between their two columns and the final adder at
# the middle; in run T06 the placer drew all three toward the force port at
# the west end (medians 216.6, 268.5 and 206.8 um against 146.0, 436.3 and
# 291.2 um).
#
# The launch register of the broadcast belongs over column 0, at the west
# end of the strip; held only at the middle station, run T08 drew it to the
# middle as well (median x 281.4 um after the tree).
#
# The partitions' reset register drives all eight rst_n pins. Left at the
# strip's west end it missed the reset budget of u_part7, so it is held at
# the middle on the strip's first rows.
#
# The registers of each station named in STATION_ANCHORS (launch, middle,
# pair0, pair1, final, reset; default all six) are held FIRM on a grid of rows
# and sites in a box of the strip through global placement;
# global_place_post.tcl releases them, and detailed placement legalizes
# them from there. Sizes are in um; a box's rise is its height above the
# strip's south edge.
set box_width  36.0
set box_height 18.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Strip and the north-row columns
set strip_south 0
set north_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bank_partition"} continue
  set box [$inst getBBox]
  set strip_south [expr {max($strip_south, [$box yMax])}]
  if {[regexp {u_part[0-3]$} [$inst getName]]} {
    lappend north_row [list [$box xMin] [$box xMax]]
  }
}
if {[llength $north_row] != 4} {
  utl::error FLW 1144 "expected four partitions in the north row"
}
set north_row [lsort -integer -index 0 $north_row]
set middle    [expr {([$die xMin] + [$die xMax]) / 2}]
proc pair_channel {pair} {
  upvar north_row north_row
  return [expr {([lindex $north_row [expr {2 * $pair}] 1] + [lindex $north_row [expr {2 * $pair + 1}] 0]) / 2}]
}

# Station: register name pattern, pair number (or -1), centre x in DBU and
# rise in um. Pair p holds pair_sum bits 99p to 99p + 98 (first capture)
# with its parity and valid (second capture, the pair's number).
set pair_pattern {^u_reduction/pair_(?:sum\[(\d+)\]|(?:parity|valid)\[(\d+)\])}
set stations [dict create \
  launch [list {^u_weight_unit/(?:u_axis_[xyz]/weight|launch_[xyz]0|launch_valid)\M} -1 \
               [expr {([lindex $north_row 0 0] + [lindex $north_row 0 1]) / 2}] 4.0] \
  middle [list {^u_bcast_station/bcast_(?:data|valid)\M} -1 $middle 4.0] \
  pair0  [list $pair_pattern 0 [pair_channel 0] 4.0] \
  pair1  [list $pair_pattern 1 [pair_channel 1] 4.0] \
  final  [list {^u_reduction/(?:final_(?:operand|parity|valid)\M|sum\[\d+\]|sum_parity\M|sum_valid\M)} -1 $middle 22.5] \
  reset  [list {^u_reset_tree/rst_part_n\M} -1 $middle 0.5]]

# The held registers, for global_place_post.tcl in the same session
set ::station_anchored {}

set anchors [expr {[info exists ::env(STATION_ANCHORS)] ? $::env(STATION_ANCHORS) : "launch middle pair0 pair1 final reset pins"}]
set pin_station [expr {"pins" in $anchors}]
set anchors [lsearch -all -inline -not -exact $anchors pins]

# Rows by their south edge, with their origin, site width and orientation
set all_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend all_rows [list [$box yMin] [$box xMin] [[$row getSite] getWidth] [$row getOrient] [$box xMax]]
}
set all_rows [lsort -integer -index 0 -unique $all_rows]

foreach station $anchors {
  if {![dict exists $stations $station]} {
    utl::error FLW 1145 "unknown station $station in STATION_ANCHORS (launch, middle, pair0, pair1, final, reset, pins)"
  }
  lassign [dict get $stations $station] pattern pair centre rise

  set registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $pattern $name -> bit number]} continue
    if {$pair >= 0} {
      set found [expr {$bit ne "" ? $bit / 99 : $number}]
      if {$found != $pair} continue
    }
    lappend registers $inst
  }
  if {[llength $registers] == 0} {
    utl::error FLW 1140 "no register of station $station found"
  }
  set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]

  set x_low  [expr {$centre - round($box_width * $dbu / 2)}]
  set y_low  [expr {$strip_south + round($rise * $dbu)}]
  set y_high [expr {$y_low + round($box_height * $dbu)}]
  set rows {}
  foreach row $all_rows {
    lassign $row row_y row_x site orient row_east
    if {$row_y >= $y_low && $row_y + ($y_high - $y_low) / 100 <= $y_high && $row_x <= $x_low && $row_east >= $x_low + $box_width * $dbu} {
      lappend rows $row
    }
  }
  if {[llength $rows] < 2} {
    utl::error FLW 1141 "the strip has no rows in the box of station $station"
  }

  # Registers stand about equally far apart in x and y: every stride-th row,
  # and columns of equal pitch across the box, filled row by row.
  set count   [llength $registers]
  set spacing [expr {sqrt($box_width * $box_height / $count) * $dbu}]
  set stride  [expr {max(1, int(round($spacing / ([lindex $rows 1 0] - [lindex $rows 0 0]))))}]
  set kept {}
  for {set row 0} {$row < [llength $rows]} {incr row $stride} {
    lappend kept [lindex $rows $row]
  }
  set columns [expr {int(ceil($count / double([llength $kept])))}]
  set pitch   [expr {round($box_width * $dbu / $columns)}]
  set index 0
  foreach inst $registers {
    lassign [lindex $kept [expr {$index / $columns}]] row_y row_x site orient
    set x [expr {$x_low + ($index % $columns) * $pitch}]
    set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend ::station_anchored $inst
    incr index
  }
  utl::info FLW 1142 [format "Station %s: %d registers held in %d rows at x = %.1f um +- %.1f, y from %.1f um" \
    $station $count [llength $kept] [expr {$centre / double($dbu)}] [expr {$box_width / 2}] \
    [expr {$y_low / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Grid pin registers
# ----------------------------------------------------------------------------

# The grid-load pin registers belong under their own pins at the middle of
# the north edge. In run T09 the placer left 28 of them away from the pins,
# and one of them, u_load_dist/pin_data[27], was clocked 47.8 ps from the
# port registers' mean against the 47.2 ps allowed. Each register is held
# below its pin, in the first of the strip's northernmost rows that has
# room at that x; pin_valid, which no pin feeds, goes to their middle.
set pin_rows 8

proc port_behind {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [lindex $bterms 0] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

if {$pin_station} {
  set placed {}
  set unplaced {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {![regexp {^u_load_dist/pin_(?:data|row|valid)\M} [string map {\\ {}} [$inst getName]]]} continue
    set port ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} { set port [port_behind $iterm] }
    }
    if {$port eq ""} {
      lappend unplaced $inst
      continue
    }
    lappend placed [list [[$port getBBox] xCenter] $inst]
  }
  if {[llength $placed] == 0} {
    utl::error FLW 1146 "no grid pin register found behind a port"
  }
  set placed [lsort -integer -index 0 $placed]
  set centre [lindex $placed [expr {[llength $placed] / 2}] 0]
  foreach inst $unplaced {
    lappend placed [list $centre $inst]
  }

  set top_rows [lrange [lsort -integer -decreasing -index 0 $all_rows] 0 [expr {$pin_rows - 1}]]
  set row_end [lrepeat $pin_rows -1]
  foreach entry $placed {
    lassign $entry x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {$x - $width / 2}]
    set done 0
    for {set row 0} {$row < $pin_rows} {incr row} {
      lassign [lindex $top_rows $row] row_y row_x site orient row_east
      set start [expr {max($x, [lindex $row_end $row])}]
      set start [expr {$row_x + (($start - $row_x + $site - 1) / $site) * $site}]
      if {$start - $x > 4 * $width} continue
      $inst setOrient $orient
      $inst setLocation $start $row_y
      $inst setPlacementStatus FIRM
      lappend ::station_anchored $inst
      lset row_end $row [expr {$start + $width}]
      set done 1
      break
    }
    if {!$done} {
      utl::error FLW 1147 "no room below the pins for [$inst getName] in $pin_rows rows"
    }
  }
  utl::info FLW 1142 [format "Station pins: %d registers held below their pins in the top %d rows" \
    [llength $placed] $pin_rows]
}
