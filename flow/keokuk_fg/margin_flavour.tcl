# ============================================================================
# margin_flavour.tcl
# Setup and hold margins of the routed top, mended by flavour swaps
# ============================================================================

# The last step of the flavour stage. Paths under setup_target at SS get
# faster twins (RVT to LVT, LVT to SLVT) of their cells, and paths under
# hold_target at FF slower ones (SLVT to LVT, LVT to RVT): first the cells
# between the registers, the largest stage delay first, then the launching
# register, then the capturing one, whose setup and hold times follow its
# flavour. Twins have the same outline and pins, so the routing stays
# valid. A swap stands only if its path gains and no path through the
# swapped cell falls under a target, or under its slack before the swap
# where that was already lower; otherwise it is undone. Clock cells keep
# their flavour, since the clock window rests on them (port_window.tcl).
# Setup swaps leave the port registers and the cells between them and the
# partition pins alone, since those set the port budgets' arrivals; a hold
# swap may slow them, and flat timing judges the budgets after the stage.
#
# The SLVT share of the cells is held to slvt_share percent: a setup swap
# to SLVT needs room under it, and at the end SLVT data cells with the most
# setup slack go back to LVT until the share is under it again, since the
# port window's swaps add SLVT clock buffers.
#
# Slacks are in ps, read with the slow and the fast corner loaded and the
# flow's SDC, in which scan_en is free, so that scan links are timed too.
# Paths from scan_in and scan_en are shift paths, which sign-off times at
# the shift clock, so the setup search leaves them out. In run R12 this
# session's worst setup and hold slack equalled sign-off's (+8.4 ps at SS,
# +11.2 ps at FF). Input and output are MARGIN_FLAVOUR_DB;
# MARGIN_FLAVOUR_SPEF is its extraction.

# The targets lie 0.5 ps above the top's slacks in Release 1.1 (run R10:
# setup +12.3 ps at SS, hold +14.9 ps at FF), and the SLVT ceiling is that
# release's share (19.5%), so that the step keeps what R10 met.
set setup_target 12.8
set hold_target  15.4
set slvt_share   19.5
set max_rounds   6
set path_count   300
set slvt_floor   60.0

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(MARGIN_FLAVOUR_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(MARGIN_FLAVOUR_SPEF)
}
set ::clock_tree_built 1
source $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $::env(PROJECT_ROOT) flow keokuk_fg partition_clock.tcl]
source [file join $::env(PROJECT_ROOT) flow keokuk_fg port_registers.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells that keep their flavour
# ----------------------------------------------------------------------------

set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
  }
}

set port_side [dict create]
dict for {bus registers} [bus_port_registers port_side] {
  foreach name $registers { dict set port_side $name 1 }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

set counted 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
  incr counted
  if {$flavour eq "SL"} { incr slvt_count }
}
set slvt_allowed [expr {int($counted * $slvt_share / 100.0)}]
set slvt_before  $slvt_count

# ----------------------------------------------------------------------------
# Slacks and swaps
# ----------------------------------------------------------------------------

# Cells are handled as timer objects and named by their database names,
# since the database escapes brackets in names and the timer does not.
proc db_name {inst} {
  return [[sta::sta_to_db_inst $inst] getName]
}

# Worst setup and hold slack over the paths through a cell's pins
proc cell_slacks {inst} {
  set setup 1e9
  set hold  1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    set value [get_property $pin slack_max]
    if {$value ne "INF" && $value < $setup} { set setup $value }
    set value [get_property $pin slack_min]
    if {$value ne "INF" && $value < $hold} { set hold $value }
  }
  return [list $setup $hold]
}

proc endpoint_slack {pin kind} {
  set value [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
  return [expr {$value eq "INF" ? 1e9 : $value}]
}

# The twin of a master one flavour faster or slower, or ""
proc twin {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} { return "" }
  set steps [expr {$direction eq "faster" ? {R L L SL} : {SL L L R}}]
  if {![dict exists $steps $flavour]} { return "" }
  set cell [get_lib_cells -quiet */$stem[dict get $steps $flavour]]
  return [lindex $cell 0]
}

# Paths under a target: endpoint pin, slack and the cells to try, those
# of the data path first, largest stage delay first, then the launching
# register, then the capturing one
proc short_paths {kind target} {
  if {$kind eq "setup"} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count $::path_count \
                 -endpoint_path_count 1 -slack_max $target]
  } else {
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count $::path_count \
                 -endpoint_path_count 1 -slack_max $target]
  }
  set found {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    if {$kind eq "setup" && [regexp {^scan_(in|en)} $start]} continue
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        set previous $arrival
        continue
      }
      set inst [get_cells -of_objects $pin]
      set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
      set register [expr {[get_property $pin lib_pin_name] eq "QN" || [get_property $pin lib_pin_name] eq "Q"}]
      lappend stages [list $inst $register $delay]
      set previous $arrival
    }
    set stages [lsort -real -decreasing -index 2 $stages]
    set stages [lsort -integer -increasing -index 1 $stages]
    set cells [lmap stage $stages {lindex $stage 0}]
    # The capturing register last: its setup and hold times follow its flavour
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port]} {
      set capture [get_cells -of_objects $endpoint]
      if {[get_pins -quiet -of_objects $capture -filter "lib_pin_name == CLK"] ne ""} {
        lappend cells $capture
      }
    }
    lappend found [list $endpoint [get_property $path slack] $cells]
  }
  return $found
}

# One round: each short path in turn, its cells swapped until it reaches
# the target. Returns the number of swaps that stood.
proc margin_round {kind} {
  set target    [expr {$kind eq "setup" ? $::setup_target : $::hold_target}]
  set direction [expr {$kind eq "setup" ? "faster" : "slower"}]
  set stood 0
  foreach entry [short_paths $kind $target] {
    lassign $entry endpoint slack cells
    foreach inst $cells {
      set slack [endpoint_slack $endpoint $kind]
      if {$slack >= $target} break
      set name [db_name $inst]
      if {[dict exists $::clock_cells $name] || [dict exists $::tried $name,$direction]} continue
      if {$kind eq "setup" && [dict exists $::port_side $name]} continue
      set master [get_property $inst ref_name]
      set twin_cell [twin $master $direction]
      if {$twin_cell eq ""} continue
      set twin_name [get_property $twin_cell name]
      set to_slvt [string match *_SL $twin_name]
      if {$to_slvt && $::slvt_count >= $::slvt_allowed} continue
      dict set ::tried $name,$direction 1
      lassign [cell_slacks $inst] setup_before hold_before
      replace_cell $inst $twin_cell
      lassign [cell_slacks $inst] setup_after hold_after
      set gained [expr {[endpoint_slack $endpoint $kind] - $slack}]
      if {$gained > 0.05 && $setup_after >= min($::setup_target, $setup_before) \
            && $hold_after >= min($::hold_target, $hold_before)} {
        incr stood
        if {$to_slvt} { incr ::slvt_count }
        if {[string match *_SL $master]} { incr ::slvt_count -1 }
        utl::info FLW 1250 [format "Margin, %s at %s: %s %s to %s, %+.1f ps (setup %.1f, hold %.1f ps through it)" \
          $kind [get_full_name $endpoint] $name $master $twin_name $gained $setup_after $hold_after]
      } else {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  return $stood
}

proc margin_report {label} {
  utl::info FLW 1251 [format "Margin, %s: setup %.1f ps at SS, hold %.1f ps at FF, SLVT %d of %d cells (%.2f%%)" \
    $label [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
    $::slvt_count $::counted [expr {100.0 * $::slvt_count / $::counted}]]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set tried [dict create]
margin_report before
set swaps 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set stood [expr {[margin_round hold] + [margin_round setup]}]
  incr swaps $stood
  margin_report "after round $round ($stood swaps)"
  if {$stood == 0} break
}

# ----------------------------------------------------------------------------
# SLVT share back under its limit
# ----------------------------------------------------------------------------

set ranked {}
if {$slvt_count > $slvt_allowed} {
  foreach inst [get_cells -hierarchical *] {
    if {![string match *_ASAP7_75t_SL [get_property $inst ref_name]]} continue
    set name [db_name $inst]
    if {[dict exists $clock_cells $name] || [dict exists $port_side $name]} continue
    lassign [cell_slacks $inst] setup hold
    if {$setup > $slvt_floor && $setup < 1e9} { lappend ranked [list $setup $inst] }
  }
}
set returned 0
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  if {$slvt_count <= $slvt_allowed} break
  set inst [lindex $entry 1]
  regsub {_SL$} [get_property $inst ref_name] _L twin_name
  replace_cell $inst [lindex [get_lib_cells */$twin_name] 0]
  incr slvt_count -1
  incr returned
}
if {$slvt_count > $slvt_allowed} {
  utl::warn FLW 1252 "Margin: SLVT share stays above $slvt_share%, no data cell left with $slvt_floor ps of setup slack"
}
margin_report "after $returned SLVT cells back to LVT"

foreach {kind target} [list setup $setup_target hold $hold_target] {
  set left [llength [short_paths $kind $target]]
  if {$left} {
    utl::warn FLW 1253 "Margin: $left endpoints under the $kind target of $target ps"
  }
}
utl::info FLW 1254 "Margin: $swaps flavour swaps, $returned SLVT cells back to LVT"
write_db $::env(MARGIN_FLAVOUR_DB)
