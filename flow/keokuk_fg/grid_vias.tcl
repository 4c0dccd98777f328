# ============================================================================
# grid_vias.tcl
# Grid vias that sit off their M6 strap's centre line
# ============================================================================

# Where the row channel meets a column channel, the grid builder adds a short
# M5 piece that ends inside an M6 strap, and centres its via array on the
# overlap, below the strap's centre line. In the GDS that array's M6 cover
# then leaves the strap by 21 nm, and the deck reads the step as a bend of M6
# (M6.AUX.3: runs T05 and T06, both at (435.18, 125.73) um). Each such array
# is replaced by one via of the kit's own M5 to M6 cut, whose covers lie
# inside both the M5 piece and the M6 strap. The supply is not cut: the piece
# is one of several straps between the same rails.

proc grid_vias_strap {net layer x y} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $box
      }
    }
  }
  return ""
}

proc grid_vias_repair {} {
  set block  [ord::get_db_block]
  set single [[[ord::get_db] getTech] findVia VIA56]
  if {$single eq "NULL"} {
    utl::error FLW 1130 "the technology has no via VIA56"
  }
  set replaced {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} continue
        lassign [$box getViaXY] x y
        set strap [grid_vias_strap $net M6 $x $y]
        set piece [grid_vias_strap $net M5 $x $y]
        if {$strap eq "" || $piece eq ""} {
          utl::error FLW 1131 "grid via of [$net getName] at ($x, $y) lies on no M5 and M6 shape of its net"
        }
        # M6 straps run east-west, so the centre line is in y.
        if {abs(2 * $y - [$strap yMin] - [$strap yMax]) <= 2} continue
        set overlap_y [expr {([tcl::mathfunc::max [$strap yMin] [$piece yMin]] + [tcl::mathfunc::min [$strap yMax] [$piece yMax]]) / 2}]
        set overlap_x [expr {([tcl::mathfunc::max [$strap xMin] [$piece xMin]] + [tcl::mathfunc::min [$strap xMax] [$piece xMax]]) / 2}]
        foreach cover [$single getBoxes] {
          set shape [expr {[[$cover getTechLayer] getName] eq "M5" ? $piece : ([[$cover getTechLayer] getName] eq "M6" ? $strap : "")}]
          if {$shape eq ""} continue
          if {$overlap_x + [$cover xMin] < [$shape xMin] || $overlap_x + [$cover xMax] > [$shape xMax] ||
              $overlap_y + [$cover yMin] < [$shape yMin] || $overlap_y + [$cover yMax] > [$shape yMax]} {
            utl::error FLW 1132 "no room for VIA56 at ($overlap_x, $overlap_y) on [$net getName]"
          }
        }
        lappend replaced [list $swire $box $overlap_x $overlap_y [$net getName]]
      }
    }
  }
  if {[llength $replaced] > 8} {
    utl::error FLW 1134 "[llength $replaced] grid vias off their strap's centre line, where the floorplan gives one or two"
  }
  foreach entry $replaced {
    lassign $entry swire box x y name
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $single $x $y $type
    utl::info FLW 1133 [format "Grid via of %s at (%.3f, %.3f) um replaced by one VIA56" $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  utl::info FLW 1135 "Grid vias off their strap's centre line: [llength $replaced] replaced"
}

# Run on its own, the script repairs the database that GRID_VIAS_DB names in
# place; sourced from a flow step, it repairs the loaded design.
if {[info exists ::env(GRID_VIAS_DB)]} {
  read_db $::env(GRID_VIAS_DB)
  grid_vias_repair
  write_db $::env(GRID_VIAS_DB)
} else {
  grid_vias_repair
}
