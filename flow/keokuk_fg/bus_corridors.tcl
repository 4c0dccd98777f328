# ============================================================================
# bus_corridors.tcl
# Global routing hook of the corridor stage: the bus plan's corridors only
# ============================================================================

# The top's own layer settings come first (global_route_layers.tcl). Outside
# the partitions the bus plan allows a bus wire only in the strip, in the row
# channel under its own south partition's column, and on M7 straight down
# over the north row. In run R6 the routed top broke it 30 times, all in the
# column channels and margins: 21 south-row hops came down M7 over the
# column to the west and crossed the column channel in the row channel on M4
# or M6, and 9 strip wires ran within 0.2 um below the strip's edge over a
# column channel. Closing the row channel's crossings at the base flow's
# global route left two hops no way to their pins (run R7, GRT-0116).
#
# In the corridor stage only the nets that break the plan are routed again,
# with every other wire in place. For them M2, M4 and M6 are closed over
# each column channel and margin, from the south row's north edge to one
# gcell above the strip's edge, widened by the same reach as the channels'
# M3, M5 and M7 (closed there already). Nets that are not rerouted keep
# their wires, so the closure does not move the clock or any other net.
#
# It does not hold: in run R8 the 17 nets that broke the plan were routed
# again on the same paths (29 breaches against R6's 30). Obstructing the
# same areas for the detailed router as well, in two trials on R8's result,
# left 35 unresolved shorts at the row channel's cells (M2 to M6), or
# routed the hops through the crossing on M2 and around the partition
# corners (M4 to M6 in the row channel: 59 breaches). Each such hop comes
# down M7 over the column to the west of its pin, which this stage does not
# change. The bus plan stays open (signoff/pending).

source [file join $::env(PROJECT_ROOT) flow keokuk_fg global_route_layers.tcl]

set corridor_reach [expr {round(1.2 * $dbu)}]
set corridor_closed 0
foreach {west east} $edges {
  if {$east <= $west} continue
  set west [expr {max([$die xMin], $west - $region_reach)}]
  set east [expr {min([$die xMax], $east + $region_reach)}]
  set north [expr {min([$die yMax], $channel_high + $corridor_reach)}]
  set region [lmap value [list $west $channel_low $east $north] {expr {$value / double($dbu)}}]
  foreach layer {M2 M4 M6} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  incr corridor_closed
  utl::info FLW 1201 "Corridor stage: M2, M4 and M6 closed over $region"
}
if {$corridor_closed == 0} {
  utl::error FLW 1202 "corridor stage: no column channel or margin found to close"
}
