# ============================================================================
# port_window.tcl
# The top's port registers drawn into the clock window at SS
# ============================================================================

# The partitions' mean clock arrivals and the top's port registers of each
# bus are to lie within 20 ps of one another at SS (specification, section
# 6.4). The corridor stage moves only the partitions (clock_trim.tcl), so it
# cannot close a window that the port registers open among themselves. In
# run R11 they spread 22.4 ps at SS (broadcast 603.3, grid load 611.6,
# partial force 625.7 ps), and flat timing found the window 22.5 ps wide.
#
# Here, in each round, the leaf clock buffers of the bus whose port
# registers set the late end of the window (those buffers whose clock loads
# are at least leaf_share port registers of that bus) are swapped one
# flavour faster. Twins have the same outline and pins, so the routing
# stays valid. The early end is not moved: a slower clock at the port
# registers of an input bus takes the same time from that bus's late budget
# into the partitions. In run R12 six leaves of the broadcast port registers
# one flavour slower took 11.0 ps of the broadcast late margin in flat
# timing. Rounds go on while the window over the partitions and the port
# registers exceeds window_target and a swap is left. The figures are the
# clock arrivals on the extracted wires of the input (SLOW_LIB_FILES only,
# the SS corner) and the partitions' arrival tables (partition_clock.tcl).
# Input and output are PORT_WINDOW_DB, PORT_WINDOW_SPEF is its extraction.

set window_target 16.0
set leaf_share    0.5
set max_rounds    3

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PORT_WINDOW_DB)
read_spef $::env(PORT_WINDOW_SPEF)
set ::clock_tree_built 1
source $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $::env(PROJECT_ROOT) flow keokuk_fg partition_clock.tcl]

set block [ord::get_db_block]

# Clock arrival at a pin in ps, as the clock trim reads it
proc window_arrival {name} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set times [dict get [::clock_arrival::at_vertex $vertex rise 1] clk]
  return [expr {[lindex [dict values $times] 0] * 1e12}]
}

source [file join $::env(PROJECT_ROOT) flow keokuk_fg port_registers.tcl]
set passed [dict create]
set bus_registers [bus_port_registers passed]

# Means of each bus's port registers and of each partition, and the window
proc window_means {} {
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {bus registers} $::bus_registers {
    set sum 0.0
    foreach name $registers { set sum [expr {$sum + [window_arrival $name/CLK]}] }
    dict set means $bus [expr {$sum / [llength $registers]}]
  }
  foreach pin [partition_pins] {
    dict set means [lindex [split $pin /] 0] \
      [expr {[window_arrival $pin] + [partition_insertion slow [pin_slew $pin slow]]}]
  }
  return $means
}

proc window_report {label means} {
  set values [dict values $means]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set each {}
  dict for {name mean} $means { lappend each [format "%s %.1f" $name $mean] }
  utl::info FLW 1241 [format "Port window, %s: %.1f ps (%.1f to %.1f ps at SS): %s" \
    $label [expr {$high - $low}] $low $high [join $each {, }]]
  return [expr {$high - $low}]
}

# ASAP7's flavours from fast to slow: SL, L, R
set faster {R L L SL}

# Swaps the leaf clock buffers of one bus's port registers one step of
# steps; returns the number of swaps
proc window_swap {bus steps} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach name [dict get $::bus_registers $bus] { dict set members $name 1 }
  set leaves [dict create]
  foreach name [dict get $::bus_registers $bus] {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set leaves [[$iterm getInst] getName] $net }
    }
  }
  set swaps 0
  dict for {leaf net} $leaves {
    set clocked 0
    set members_clocked 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr clocked
      if {[dict exists $members [[$iterm getInst] getName]]} { incr members_clocked }
    }
    if {$members_clocked < $::leaf_share * $clocked} continue
    set master [[[$block findInst $leaf] getMaster] getName]
    if {![regexp {^(BUF.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} continue
    if {![dict exists $steps $flavour]} continue
    set twin [lindex [get_lib_cells */${stem}[dict get $steps $flavour]] 0]
    if {$twin eq ""} continue
    replace_cell [get_cells $leaf] $twin
    incr swaps
  }
  return $swaps
}

set swapped 0
set means [window_means]
set width [window_report before $means]
for {set round 1} {$round <= $max_rounds && $width > $window_target} {incr round} {
  # The bus whose port registers set the late end of the window moves in
  set high [tcl::mathfunc::max {*}[dict values $means]]
  set round_swaps 0
  dict for {bus registers} $bus_registers {
    if {[dict get $means $bus] == $high} {
      set swaps [window_swap $bus $faster]
      utl::info FLW 1242 "Port window, round $round: $swaps leaf buffers of the $bus port registers one flavour faster"
      incr round_swaps $swaps
    }
  }
  if {$round_swaps == 0} break
  incr swapped $round_swaps
  set means [window_means]
  set width [window_report "after round $round" $means]
}
if {$width > $window_target} {
  utl::warn FLW 1243 [format "Port window: %.1f ps at SS after %d swaps, over the %.1f ps target" $width $swapped $window_target]
}
utl::info FLW 1244 "Port window: $swapped leaf buffer swaps"
write_db $::env(PORT_WINDOW_DB)
