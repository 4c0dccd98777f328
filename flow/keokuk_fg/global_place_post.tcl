# ============================================================================
# global_place_post.tcl
# Releases the held station registers, then stitches the top's scan chains
# ============================================================================

# station_anchor.tcl held the station registers FIRM through global
# placement in this session; detailed placement may now move them to legal
# sites.
foreach inst $::station_anchored {
  $inst setPlacementStatus PLACED
}
utl::info FLW 1143 "Released [llength $::station_anchored] station registers"

source [file join [file dirname [info script]] scan_stitch.tcl]
