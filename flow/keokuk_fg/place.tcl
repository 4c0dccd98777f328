# ============================================================================
# place.tcl
# Top placement hook: supplies of added buffers
# ============================================================================

# Port, repair and timing buffers arrive after the power grid was built, so
# their supply pins are joined here, before anything reads the placed design.
global_connect

source [file join [file dirname [info script]] south_row.tcl]
