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
    lappend north_row [list [$box xMin] [$box xMax] [$box yMax]]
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
set region_reach [expr {round(0.6 * $dbu)}]
set die   [$block getDieArea]
set edges [list [$die xMin]]
foreach entry $north_row {
  lappend edges [lindex $entry 0] [lindex $entry 1]
}
lappend edges [$die xMax]
foreach {west east} $edges {
  if {$east <= $west} continue
  set west [expr {max([$die xMin], $west - $region_reach)}]
  set east [expr {min([$die xMax], $east + $region_reach)}]
  set region [lmap value [list $west $channel_low $east $channel_high] {expr {$value / double($dbu)}}]
  foreach layer {M3 M5 M7} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  utl::info FLW 1131 "Channel or margin: M3, M5 and M7 closed over $region"
}

# Die edges outside the core. The hook runs again in each ECO, which finds
# the obstructions in place.
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
foreach {west east} [list [$die xMin] [$core xMin] [$core xMax] [$die xMax]] {
  if {$east <= $west} continue
  foreach layer {M3 M5 M7} {
    set tech_layer [$tech findLayer $layer]
    set present 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $tech_layer && [$box xMin] == $west && [$box xMax] == $east
          && [$box yMin] == $channel_low && [$box yMax] == $channel_high} {
        set present 1
      }
    }
    if {!$present} {
      odb::dbObstruction_create $block $tech_layer $west $channel_low $east $channel_high
    }
  }
  utl::info FLW 1132 "Die edge: M3, M5 and M7 obstructed over\
    [lmap value [list $west $channel_low $east $channel_high] {expr {$value / double($dbu)}}]"
}
