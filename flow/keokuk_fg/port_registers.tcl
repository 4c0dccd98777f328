# ============================================================================
# port_registers.tcl
# The top's port registers of each partition bus
# ============================================================================

# Sourced by port_window.tcl and margin_flavour.tcl, after
# partition_clock.tcl (partition_pins).

# Registers of the top next to a partition pin, behind an input or ahead
# of an output, through buffers and logic of the top. The cells passed on
# the way are set in the dict named by passed_name.
proc port_registers {iterm direction visited_name passed_name} {
  upvar 1 $visited_name visited $passed_name passed
  set found {}
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach other [$net getITerms] {
      if {$direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      set inst [$other getInst]
      if {[[$inst getMaster] getName] eq "bank_partition"} continue
      if {[$inst findITerm CLK] ne "NULL"} { lappend found [$inst getName]; continue }
      dict set passed [$inst getName] 1
      foreach next [$inst getITerms] {
        if {$direction eq "in" ? [$next isInputSignal] : [$next isOutputSignal]} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return $found
}

# Dict of bus name to its port registers. The cells between those
# registers and the partition pins are set in the dict named by passed_name.
proc bus_port_registers {passed_name} {
  upvar 1 $passed_name passed
  set block [ord::get_db_block]
  set buses [dict create]
  foreach {bus patterns direction} {
    broadcast     {bcast_valid bcast_data*}              in
    grid_load     {load_valid load_addr* load_data*}     in
    partial_force {psum_valid psum_data*}                out
  } {
    set visited [dict create]
    set registers {}
    foreach pin [partition_pins] {
      set inst [$block findInst [lindex [split $pin /] 0]]
      foreach iterm [$inst getITerms] {
        set match 0
        foreach pattern $patterns {
          if {[string match $pattern [[$iterm getMTerm] getName]]} { set match 1 }
        }
        if {$match && [$iterm getNet] ne "NULL"} {
          lappend registers {*}[port_registers $iterm $direction visited passed]
        }
      }
    }
    if {![llength $registers]} {
      utl::error FLW 1240 "No port register of the top found for $bus"
    }
    dict set buses $bus [lsort -unique $registers]
  }
  return $buses
}
