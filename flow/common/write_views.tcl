# ============================================================================
# write_views.tcl
# Timing view, parasitics and abstract of one corner
# ============================================================================

# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output.

set corner    $::env(VIEW_CORNER)
set views     $::env(VIEWS_DIR)
set design    $::env(DESIGN_NAME)
set role      [dict get {SS slow TT typical FF fast} $corner]
set lib_files [dict get [dict create \
  SS $::env(WC_NLDM_LIB_FILES) TT $::env(TC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)] $corner]

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# A level that holds hardened blocks names their view of this corner in
# VIEW_LIBS_<corner>, since ADDITIONAL_LIBS gives only the slow one.
set extra_libs $::env(ADDITIONAL_LIBS)
if {[info exists ::env(VIEW_LIBS_$corner)]} {
  set extra_libs $::env(VIEW_LIBS_$corner)
}
foreach lib [concat $lib_files $extra_libs] {
  read_liberty $lib
}
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so the three corners share one RC.
# Views of an unrouted stage, for the top's early checks, use the placement
# estimate instead.
if {$stage eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow's SDC less its driving cell, which write_timing_model would fold
# into every input arc and so count twice at the top. The SDC files that it
# sources from constraints/ are copied in, and scan_en stays free, as in the
# flow, so that the view keeps the shift arcs.
proc flat_sdc {path} {
  set channel [open $path]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^\s*source\s+(.*\mconstraints\M.*)$} $line -> argument]} {
      lappend lines {*}[flat_sdc [uplevel #0 [list subst $argument]]]
      continue
    }
    lappend lines $line
  }
  close $channel
  return $lines
}

set view_sdc $views/${design}_view.sdc
set output   [open $view_sdc w]
puts $output [join [flat_sdc $::env(REPAIR_SDC_FILE)] "\n"]
close $output

set ::clock_tree_built 1
source $view_sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

utl::info FLW 981 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${design}_$role -cell_name $design $views/${design}_$role.lib

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# ----------------------------------------------------------------------------
# Clock arrival against the slew at clk
# ----------------------------------------------------------------------------

# The view's clock-tree arcs on clk are single figures: at SS in run R3 the
# partition's gave 177.4 ps (the mean of max rise and fall), where its
# registers' mean arrival was 162.3 ps at 20 ps of slew at clk and 167.7 ps
# at 40. A level above balances its clock pins on this table instead: the
# registers' mean arrival, midway between early and late as sign-off counts
# it, for each slew at clk. It is written after the views, which keep the
# SDC's own slew.
set table [open $views/${design}_${role}_clock.txt w]
puts $table "# Written by flow/common/write_views.tcl: $design, corner $corner, mean clock arrival at the"
puts $table "# registers of clk (ps, rising edge, midway between early and late) against the slew at clk (ps)"
foreach slew {0 10 20 30 40 60 80} {
  set_input_transition $slew [get_ports clk]
  puts $table [format "%d %.2f" $slew [mean_clock_arrival clk]]
}
close $table
