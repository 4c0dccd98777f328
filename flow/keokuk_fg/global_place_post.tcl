# ============================================================================
# global_place_post.tcl
# Releases the held station registers, then stitches the top's scan chains
# ============================================================================

# station_anchor.tcl held the broadcast middle station FIRM through global
# placement; detailed placement may now move its registers to legal sites.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_bcast_station/bcast_(data|valid)\M} $name] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 1143 "Released $released station registers"

source [file join [file dirname [info script]] scan_stitch.tcl]
