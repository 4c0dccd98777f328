# ============================================================================
# eco.tcl
# Timing repair ECO on a routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# Extraction session
# extract_parasitics rewrites every wire that it reads, and the router then
# takes the rewritten wires for broken routes. The routed input is therefore
# extracted by a second session of this script, which writes only the SPEF.
if {[env_var_exists_and_non_empty ECO_EXTRACT]} {
  lassign $::env(ECO_EXTRACT) database spef
  read_db $database
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  file delete $::env(DESIGN_NAME).totCap
  write_spef $spef
  exit
}

proc setting {name default} {
  if {[env_var_exists_and_non_empty $name]} { return $::env($name) }
  return $default
}

set script     [file normalize [info script]]
set start_time [clock seconds]
set input      [file join $::env(RESULTS_DIR) [setting ECO_INPUT 5_route.odb]]
set output     [file join $::env(RESULTS_DIR) [setting ECO_OUTPUT 5_4_eco.odb]]
set stage      [file tail [file rootname $output]]
set corners    {slow fast}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

log_cmd read_db {*}[hier_options] $input
set block [ord::get_db_block]

if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
# Each corner reads it on its own, because one read_spef for both left the
# fast corner's hold 6 ps off sign-off.
proc read_corners {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  foreach corner $::corners {
    utl::info FLW 1101 [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $label $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

set spef_before $::env(OBJECTS_DIR)/${stage}_before.spef
log_cmd exec env ECO_EXTRACT=[list $input $spef_before] $::env(OPENROAD_EXE) -exit -no_init -no_splash \
  -threads $::env(NUM_CORES) $script >$::env(LOG_DIR)/${stage}_extract.log 2>@1
read_corners $spef_before

# The SDC picks the register nearest the mean clock arrival as the port
# budgets' reference, so it is read once the extracted wires are in.
set ::clock_tree_built 1
source $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]

report_slack "Before ECO"

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Cells whose masters have the same outline, pins and obstructions (flavour
# twins such as *_L and *_SL) share one footprint, and a swap between them
# leaves the routing valid.
set footprint_ids    [dict create]
set master_footprint [dict create]

proc footprint {master} {
  set name [$master getName]
  if {[dict exists $::master_footprint $name]} { return [dict get $::master_footprint $name] }
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend shapes [box_shape $box] }
    }
    lappend pins [list [$mterm getName] [lsort $shapes]]
  }
  set obstructions [lsort [lmap box [$master getObstructions] { box_shape $box }]]
  set key [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins] $obstructions]
  if {![dict exists $::footprint_ids $key]} {
    dict set ::footprint_ids $key [dict size $::footprint_ids]
  }
  set id [dict get $::footprint_ids $key]
  dict set ::master_footprint $name $id
  return $id
}

proc box_shape {box} {
  set layer [$box getTechLayer]
  set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  return [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# {name {master footprint x y orient}} for every cell
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set states [$inst getName] [list [$master getName] [footprint $master] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $states
}

# {name {sorted pin names}} for every signal net
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

log_cmd remove_fillers
set cells_before [cell_states $block]
set nets_before  [net_pins $block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source_step_tcl PRE GLOBAL_ROUTE
log_cmd global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
set ::env(SETUP_SLACK_MARGIN) [setting ECO_SETUP_MARGIN [setting SETUP_SLACK_MARGIN 0]]
set ::env(HOLD_SLACK_MARGIN)  [setting ECO_HOLD_MARGIN [setting HOLD_SLACK_MARGIN 0]]
set max_utilization           [setting ECO_MAX_UTILIZATION 80]
utl::info FLW 1102 "Repair margins: setup $::env(SETUP_SLACK_MARGIN) ps, hold $::env(HOLD_SLACK_MARGIN) ps,\
  utilization at most $max_utilization%"

# A level's own edits ahead of repair, such as constraints that only this
# round repairs against, or clock nets to split
source_env_var_if_exists ECO_PRE_REPAIR_TCL

# Slew, capacitance and fanout on the extracted wires
if {![env_var_equals ECO_REPAIR_DESIGN 0]} {
  log_cmd repair_design -max_utilization $max_utilization
}
repair_timing_helper -max_utilization $max_utilization

# Path delays that the level's edits set for this repair alone (the top's
# port budgets) are reported and taken out, so that the SDC written below
# holds the flow's constraints only.
if {[info exists ::eco_repair_only_to] && [llength $::eco_repair_only_to]} {
  set repair_only_pins [get_pins $::eco_repair_only_to]
  foreach delay {max min} {
    set worst_pin ""
    foreach pin $repair_only_pins {
      set slack [get_property $pin slack_$delay]
      if {$worst_pin eq "" || $slack < $worst_slack} { set worst_pin [get_full_name $pin]; set worst_slack $slack }
    }
    utl::info FLW 1193 [format "Repair-only path delays (%s) after repair: %d pins, worst %s %+.1f ps" \
      $delay [llength $repair_only_pins] $worst_pin $worst_slack]
  }
  unset_path_exceptions -to $repair_only_pins
}

source [file join $::env(PROJECT_ROOT) flow common slvt_limit.tcl]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new, resized and moved cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  set previous [dict get $cells_before $name]
  if {[lindex $previous 1] != [footprint [$inst getMaster]]} continue
  if {[lrange $previous 2 end] ne [list {*}[$inst getOrigin] [$inst getOrient]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set cells_after [cell_states $block]
set added   {}
set resized {}
set moved   {}
set swapped 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  set previous [dict get $cells_before $name]
  if {[lindex $previous 1] != [lindex $state 1]} {
    lappend resized $name
  } elseif {[lindex $previous 0] ne [lindex $state 0]} {
    incr swapped
  }
  if {[lrange $previous 2 end] ne [lrange $state 2 end]} {
    lappend moved $name
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} { incr removed }
}
utl::info FLW 1103 "ECO cells: [llength $added] added, $removed removed, [llength $resized] resized,\
  $swapped flavour swaps, [llength $moved] moved"

# Nets to reroute
set reroute [dict create]
dict for {name pins} [net_pins $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] 1 }
  }
}

# DRT-1231 (a pin without access point) can stop the router on a net that
# the ECO did not touch. Such nets are named in ECO_REROUTE_NETS and
# rerouted too.
foreach name [setting ECO_REROUTE_NETS {}] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 1104 "ECO_REROUTE_NETS names $name, which is not a net"
  }
  dict set reroute $name 1
}

set destroyed 0
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 1105 "Changed nets: [dict size $reroute], of which $destroyed still had wires to destroy"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt

source_step_tcl PRE DETAIL_ROUTE
set_thread_count $::env(NUM_CORES)

set route_options {}
append_env_var route_options dbProcessNode -db_process_node 1
append_env_var route_options OR_SEED -or_seed 1
append_env_var route_options OR_K -or_k 1
append_env_var route_options VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_options VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_options DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_options REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_options DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_options -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_options $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend route_options -drc_report_iter_step 5
}
set route_options [concat [list -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt \
  -output_maze $::env(OBJECTS_DIR)/${stage}_maze.log] $route_options]

# On DRT-1231 the pins are read back from this session's log. Their nets'
# wires are destroyed and routed again, globally and then in detail, once
# in this session; a second stop names them for a rerun.
proc access_failed_nets {block} {
  set nets {}
  set log_file $::env(LOG_DIR)/[setting RUN_LOG_NAME_STEM $::stage].log
  if {[file readable $log_file]} {
    set channel [open $log_file]
    foreach {line pin} [regexp -all -inline {DRT-1231\]\s+Pin (\S+) does not have access point} [read $channel]] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    close $channel
  }
  return [lsort -unique $nets]
}

set route_failed [catch {log_cmd detailed_route {*}$route_options} message]
if {$route_failed} {
  set nets [access_failed_nets $block]
  if {[llength $nets]} {
    utl::warn FLW 1110 "Detailed routing stopped at pins without access on [llength $nets] nets;\
      their wires are destroyed and routed again: $nets"
    log_cmd global_route -start_incremental
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    log_cmd global_route -end_incremental
    set route_failed [catch {log_cmd detailed_route {*}$route_options} message]
  }
}
if {$route_failed} {
  set nets [access_failed_nets $block]
  write_db [file rootname $output]-failed.odb
  if {[llength $nets]} {
    utl::error FLW 1106 "Detailed routing stopped at pins without access. Run again with\
      ECO_REROUTE_NETS=\"[lsort -unique [concat [setting ECO_REROUTE_NETS {}] $nets]]\""
  }
  utl::error FLW 1107 "Detailed routing failed: $message"
}

if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iteration 1
  if {[repair_antennas]} {
    log_cmd detailed_route {*}$route_options
  }
  while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    log_cmd detailed_route {*}$route_options
    incr iteration
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log

set violations [detailed_route_num_drvs]
utl::info FLW 1108 "Router violations after ECO: $violations"
if {$violations > 0 || ![design_is_routed]} {
  write_db [file rootname $output]-failed.odb
  utl::error FLW 1109 "ECO routing ends with $violations violations or unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
global_connect

if {[catch {check_placement -verbose} message] || ([string is integer -strict $message] && $message > 0)} {
  write_db [file rootname $output]-failed.odb
  utl::error FLW 1110 "ECO placement check failed: $message"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

write_db $output
write_sdc -no_timestamp [file rootname $output].sdc

# Extraction rewrites the wires, so it follows the write.
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
file delete $::env(DESIGN_NAME).totCap
write_spef $::env(OBJECTS_DIR)/${stage}.spef
read_corners $::env(OBJECTS_DIR)/${stage}.spef

report_slack "After ECO"
report_design_area
utl::info FLW 1111 [format "ECO done in %.1f min: %d cells added, %d resized, %d router violations" \
  [expr {([clock seconds] - $start_time) / 60.0}] [llength $added] [llength $resized] $violations]
