# ============================================================================
# vt_hold.tcl
# Hold misses left by the ECO, mended by a slower flavour of the launching
# register
# ============================================================================

# The ECO delays the clock of registers that miss setup, and its hold repair
# sees the new clock nets unrouted. In run T06 two scan links into such
# registers came out at -2.0 and 0.0 ps at FF after routing, each a register's
# QN wired straight to the next one's SI. The launching register of each
# such link takes its RVT twin, whose outline, pins and obstructions are
# those of its own flavour, so the routing stays as it is. A register is
# swapped only where its outputs keep 50 ps of setup at SS. Runs in the ECO
# variant on 5_route.odb, with the ECO's extracted wires. Slacks are in ps.

source $::env(SCRIPTS_DIR)/util.tcl

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
set database [file join $::env(RESULTS_DIR) 5_route.odb]
read_db $database
set block [ord::get_db_block]
set spef [file join [file dirname $::env(OBJECTS_DIR)] base 5_4_eco.spef]
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]

set hold_margin  3.0
set setup_spare 50.0

# Endpoints first: a path object does not outlive another search.
set misses {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 50 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend misses [list [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

set swapped 0
foreach miss $misses {
  lassign $miss start end slack
  set start_pin [get_pins -quiet $start]
  if {$start_pin eq "" || [get_property $start_pin is_port]} {
    utl::warn FLW 1150 [format "Hold at %s (%.1f ps) starts at no register; left as it is" $end $slack]
    continue
  }
  set inst   [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
  set master [$inst getMaster]
  if {![regexp {^(SDFH.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem flavour]} {
    utl::warn FLW 1151 [format "Hold at %s (%.1f ps): %s is no LVT or SLVT scan register; left as it is" \
      $end $slack [$master getName]]
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}R]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    utl::warn FLW 1152 "Hold at $end: no RVT twin of [$master getName] with its outline"
    continue
  }
  set spare [get_property [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "lib_pin_name == QN"] slack_max]
  if {$spare < $setup_spare} {
    utl::warn FLW 1153 [format "Hold at %s (%.1f ps): %s keeps only %.1f ps of setup; left as it is" \
      $end $slack [$inst getName] $spare]
    continue
  }
  $inst swapMaster $twin
  utl::info FLW 1154 [format "Hold at %s (%.1f ps): %s to %s" $end $slack [$inst getName] [$twin getName]]
  incr swapped
}

# The timer's figures after swapMaster in this session are not reliable
# (run T06: setup read -1,630 ps here, +7.3 ps in a fresh session on the
# written database), so the result is timed by the sessions that follow.
write_db $database
utl::info FLW 1156 "Registers swapped to RVT for hold: $swapped"
