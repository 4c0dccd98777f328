# ============================================================================
# write_mode_sdc.tcl
# Hand-off constraints of one mode, as plain SDC
# ============================================================================

# The project's constraints derive port delays from the mean clock arrival
# at the registers. They are read here on the final database with its
# typical parasitics, and written out with every figure resolved, so that
# an integrator reads them without the project's helpers.
set mode    $::env(VIEW_MODE)
set views   $::env(VIEWS_DIR)
set design  $::env(DESIGN_NAME)
set spef    $views/${design}_TT.spef
set source  [file join $::env(PROJECT_ROOT) constraints $design.$mode.sdc]
foreach path [list $spef $source] {
  if {![file readable $path]} {
    utl::error FLW 985 "$path is missing"
  }
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set extra_libs [expr {[info exists ::env(VIEW_LIBS_TT)] ? $::env(VIEW_LIBS_TT) : $::env(ADDITIONAL_LIBS)}]
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $extra_libs] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $spef

set ::clock_tree_built 1
source $source
write_sdc -no_timestamp $views/${design}_$mode.sdc
utl::info FLW 986 "Constraints of $mode mode written to $views/${design}_$mode.sdc"
