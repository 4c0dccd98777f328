# ============================================================================
# global_route_layers.tcl
# Global routing layers and their adjustments
# ============================================================================

# M7 is the top signal layer and the only one over a partition. The global
# router takes a layer over a macro as blocked where the layer below is
# obstructed and the layer above lies outside the routing range, which with
# M7 last would close M7 over every partition. M8 therefore joins the range
# at zero capacity: M7 keeps its tracks there and no wire is put on M8.
# Detailed routing stops at M7.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M8 1.0

# M7 reserve
# Every wire to a south-row partition crosses the north row on M7, about 540
# a column, over pins that lie within 15 to 41 um for each bus. A wire cannot
# jog over a partition, and in the gcells that hold a supply strap the usual
# 25% reserve left M7 three tracks against four wires. M7 has no pins and no
# vias over a partition but at its edges, so it keeps no reserve.
set_global_routing_layer_adjustment M7 0.0

# Column channels and margins
# In run T06 the wires from the strip to the south-row partitions went down
# the column channels on M3 and M5 (u_part7/bcast_data[91]: 127 um of M3,
# 460 ps of slew at SS), where no row can take a repeater; the bus plan has
# them on M7 over the north row. Each channel between two north-row
# partitions, from the south row's north edge to the strip, kept a tenth of
# its M3 and M5 from then on. In run T07 that moved those wires to M7 with no overflow,
# and setup at global route went from -22.0 to +7.3 ps at SS.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set north_row {}
set south_row_north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bank_partition"} continue
  set box [$inst getBBox]
  if {[regexp {u_part[0-3]$} [$inst getName]]} {
    lappend north_row [list [$box xMin] [$box xMax] [$box yMax] [$box yMin]]
  } else {
    lappend south_row_north [$box yMax]
  }
}
if {[llength $north_row] != 4 || [llength $south_row_north] != 4} {
  utl::error FLW 1130 "expected four partitions in each row"
}
set north_row    [lsort -integer -index 0 $north_row]
set channel_low  [tcl::mathfunc::max {*}$south_row_north]
set channel_high [tcl::mathfunc::max {*}[lmap entry $north_row {lindex $entry 2}]]
# The margins west of column 0 and east of column 3 are treated alike: in
# run T09, with only the three column channels kept clear, the router took
# the same wires down the 5 um margins on M3 instead (u_part4/bcast_data[47]
# and u_part7/load_data[141], 123 um of M3 each, up to 464 ps of slew at SS).
# Run R2's routed buses still broke the plan 1,510 times, nearly all on
# hops that took M7 down a channel or margin, where it had its full capacity,
# in place of M7 over the north partition. On run R3's tree (4_cts.odb),
# route guides alone gave 615 breaches with M3 and M5 at a tenth, 241 with M7
# at a tenth too, and 118 with all three closed, with no overflow in any and
# 3% less wire (1,042,917 against 1,013,266 um). The vertical layers of the
# channels and margins are therefore closed.
#
# The global router closes only the gcells (0.57 um here) that lie wholly
# inside a region, and none of the gcell columns at the die's edges. On
# run R4's tree the guides still broke the plan 115 times with the regions
# on the partition edges, nearly all in gcells that straddle a partition
# edge (x = 287.0 um) or at the die's edges (x = 0.28 and 581.87 um). Each
# region therefore reaches 0.6 um over the partitions beside it, where M3 and
# M5 are blocked anyway and M7 loses 0.6 um of a 136.5 um row, and the die's
# edges outside the core, where no cell or pin stands, get obstructions on
# M3, M5 and M7, which the detailed router keeps too. On the same tree that
# left 9 breaches, all east-west wires in the row channel, with no overflow
# and 1% less wire (1,008,444 against 1,018,694 um).
# ORFS sources this hook inside a procedure, so what the procedures below
# read is global.
set region_reach [expr {round(0.6 * $dbu)}]
set die   [$block getDieArea]
set edges [list [$die xMin]]
foreach entry $north_row {
  lappend edges [lindex $entry 0] [lindex $entry 1]
}
lappend edges [$die xMax]
set ::route_dbu    $dbu
set ::route_reach  $region_reach
set ::route_die    $die
set ::route_core   [$block getCoreArea]
set ::route_edges  $edges

proc microns {values} {
  return [lmap value $values {expr {$value / double($::route_dbu)}}]
}

# Every gap between the partitions' spans (the margins and the column
# channels), widened by region_reach, closed on the layers from south to north
proc close_gaps {layers south north} {
  set closed {}
  foreach {west east} $::route_edges {
    if {$east <= $west} continue
    set west [expr {max([$::route_die xMin], $west - $::route_reach)}]
    set east [expr {min([$::route_die xMax], $east + $::route_reach)}]
    set region [microns [list $west $south $east $north]]
    foreach layer $layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    lappend closed $region
  }
  return $closed
}

# The die's edges outside the core obstructed on the layers from south to
# north. The hook runs again in each ECO, which finds the obstructions in
# place.
proc obstruct_die_edges {layers south north} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set obstructed {}
  foreach {west east} [list [$::route_die xMin] [$::route_core xMin] [$::route_core xMax] [$::route_die xMax]] {
    if {$east <= $west} continue
    foreach layer $layers {
      set tech_layer [$tech findLayer $layer]
      set present 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $tech_layer && [$box xMin] == $west && [$box xMax] == $east
            && [$box yMin] == $south && [$box yMax] == $north} {
          set present 1
        }
      }
      if {!$present} {
        odb::dbObstruction_create $block $tech_layer $west $south $east $north
      }
    }
    lappend obstructed [microns [list $west $south $east $north]]
  }
  return $obstructed
}

foreach region [close_gaps {M3 M5 M7} $channel_low $channel_high] {
  utl::info FLW 1131 "Channel or margin: M3, M5 and M7 closed over $region"
}
foreach region [obstruct_die_edges {M3 M5 M7} $channel_low $channel_high] {
  utl::info FLW 1132 "Die edge: M3, M5 and M7 obstructed over $region"
}

# Row channel crossings
# The row channel between the two rows may carry a hop east or west only
# within a column's span (the bus plan, specification section 7). On run
# R6's tree (4_cts.odb, commit edc3fcf) the route guides still broke the plan
# 10 times, every one a south-row hop that came down M7 over the next column
# and crossed a column channel in the row channel on M4 or M6 (for example
# south_hop_in_489_net21837, M6 from x = 139.9 to 152.5 um at y = 125.1 um).
# Where the row channel meets a column channel or a margin, M2, M4 and M6 are
# therefore closed too, reaching one gcell over the rows' edges as well; over
# a partition those layers are blocked by its abstract anyway. The die's
# edges there get obstructions on the same layers.
set row_low  [expr {$channel_low - $region_reach}]
set row_high [expr {[tcl::mathfunc::min {*}[lmap entry $north_row {lindex $entry 3}]] + $region_reach}]
foreach region [close_gaps {M2 M4 M6} $row_low $row_high] {
  utl::info FLW 1133 "Row channel crossing: M2, M4 and M6 closed over $region"
}
foreach region [obstruct_die_edges {M2 M4 M6} $row_low $row_high] {
  utl::info FLW 1134 "Die edge in the row channel: M2, M4 and M6 obstructed over $region"
}
