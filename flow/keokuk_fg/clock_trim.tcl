# ============================================================================
# clock_trim.tcl
# Partitions' clock arrivals trimmed into the window at SS
# ============================================================================

# The eight partitions' mean clock arrivals, and the top's port registers
# of each bus, are to lie within 20 ps of one another at SS in flat timing
# (specification, section 6.4). The ECO balances each partition against
# the top's registers at SS and FF together, since the branch to the south
# row is mostly wire, which keeps its delay at FF while buffers lose about
# half of theirs. In run R6 that left the partitions at 581.1 to 604.0 ps at
# SS and the top's port registers at 598.5 (broadcast), 604.0 (grid load)
# and 611.8 ps (partial force): a window of 30.7 ps.
#
# Here the two partitions of each column whose means do not both lie in
# the window that the top's port registers leave are moved into it at SS by
# flavour swaps alone (L, R and SL twins have one outline and the same
# pins), on the two buffers that clock the column, the two nearest the
# south partition's pin and the three nearest the north partition's pin. A
# swap leaves the nets as extracted, so the estimate holds; an inserted
# buffer adds nets that the extraction has not seen, and on R6's final top
# the smallest, a BUFx2 of RVT ahead of u_part4/clk, took 48 ps at SS, more
# than the window leaves. eco.tcl still routes a swapped cell's nets again,
# since the twins' implant layers differ. Of the settings, the one with the
# least distance outside the window, then the least offset at FF
# from the top's registers, then the fewest swaps is kept. The figures are
# the partition clock estimate of partition_clock.tcl on the extracted
# wires; on R6's final top it read 1.3 to 2.2 ps later than flat timing for
# every partition, so the window is narrowed by trim_margin at both ends.
# The port budgets are then repaired again (port_budgets.tcl, sourced by the
# stage), since a partition clocked later at FF leaves its inputs less of
# the early budget.

source [file join $::env(PROJECT_ROOT) flow keokuk_fg partition_clock.tcl]

# eco.tcl sources this hook inside a procedure, so what the procedures below
# read is global.

set trim_window     20.0
set trim_margin     4.0
set trim_flavours   {L R SL}
set ::trim_shared_limit 2
set ::trim_south_limit  2
set ::trim_north_limit  3

# ----------------------------------------------------------------------------
# The top's port registers of each bus
# ----------------------------------------------------------------------------

# Registers reached from a partition pin through buffers and logic of the
# top, backwards from an input and forwards from an output
proc trim_is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne "bank_partition"}]
}

proc trim_registers_behind {iterm visited_name} {
  upvar 1 $visited_name visited
  set found {}
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] eq "bank_partition"} continue
      if {[trim_is_register $inst]} { lappend found [$inst getName]; continue }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  return $found
}

proc trim_registers_ahead {iterm visited_name} {
  upvar 1 $visited_name visited
  set found {}
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] getName] eq "bank_partition"} continue
      if {[trim_is_register $inst]} { lappend found [$inst getName]; continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}

proc trim_mean_arrival {registers corner} {
  set sum 0.0
  foreach name $registers {
    set vertex [lindex [[sta::find_pin $name/CLK] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    set sum [expr {$sum + [dict get $times clk $corner] * 1e12}]
  }
  return [expr {$sum / [llength $registers]}]
}

set ::trim_block [ord::get_db_block]
set trim_port_means [dict create]
foreach {bus patterns direction} {
  broadcast     {bcast_valid bcast_data*}              in
  grid_load     {load_valid load_addr* load_data*}     in
  partial_force {psum_valid psum_data*}                out
} {
  set visited [dict create]
  set registers {}
  foreach pin [partition_pins] {
    set inst [$::trim_block findInst [lindex [split $pin /] 0]]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set match 1 }
      }
      if {!$match || [$iterm getNet] eq "NULL"} continue
      if {$direction eq "in"} {
        lappend registers {*}[trim_registers_behind $iterm visited]
      } else {
        lappend registers {*}[trim_registers_ahead $iterm visited]
      }
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    utl::error FLW 1210 "clock trim: no port register of the top found for $bus"
  }
  dict set trim_port_means $bus [trim_mean_arrival $registers slow]
  utl::info FLW 1211 [format "Clock trim: %s port registers of the top, %d, mean %.1f ps at SS, %.1f ps at FF" \
    $bus [llength $registers] [dict get $trim_port_means $bus] [trim_mean_arrival $registers fast]]
}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

set trim_port_low  [tcl::mathfunc::min {*}[dict values $trim_port_means]]
set trim_port_high [tcl::mathfunc::max {*}[dict values $trim_port_means]]
set ::trim_low  [expr {$trim_port_high - $trim_window + $trim_margin}]
set ::trim_high [expr {$trim_port_low + $trim_window - $trim_margin}]
if {$::trim_high < $::trim_low} {
  utl::error FLW 1212 [format "clock trim: the top's port registers spread over %.1f ps, which leaves no window" \
    [expr {$trim_port_high - $trim_port_low}]]
}
utl::info FLW 1213 [format "Clock trim: partitions to lie within %.1f to %.1f ps at SS" $::trim_low $::trim_high]

# Absolute mean arrival of one partition's registers at a corner, in ps.
# The early and late arrivals that pin_arrival reads are brought up to date
# first: after a swap they are not, although the slews are.
proc trim_partition_mean {pin corner} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  return [expr {[pin_arrival $pin $corner] + [partition_insertion $corner [pin_slew $pin $corner]]}]
}

proc trim_report {label} {
  set each {}
  foreach pin [partition_pins] {
    lappend each [format "%s %.1f/%.1f" [lindex [split $pin /] 0] [trim_partition_mean $pin slow] \
      [trim_partition_mean $pin fast]]
  }
  utl::info FLW 1214 "Clock trim, $label (SS/FF, ps): [join $each {, }]"
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

proc trim_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

# Buffers of the flavoured kinds on a pin's clock path, nearest first
proc trim_path_buffers {pin} {
  set buffers {}
  foreach iterm [lrange [clock_path [$::trim_block findITerm $pin]] 1 end] {
    set inst [$iterm getInst]
    if {[regexp {^BUF.*_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc trim_stem {master} {
  regexp {^(.*_ASAP7_75t_)} $master -> stem
  return $stem
}

proc trim_masters {buffers} {
  return [lmap inst $buffers {[$inst getMaster] getName}]
}

proc trim_set_masters {buffers masters} {
  foreach inst $buffers master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    }
  }
}

# Every pairing of flavours on the buffers, as lists of masters
proc trim_pairings {buffers} {
  set pairings {{}}
  foreach inst $buffers {
    set stem [trim_stem [[$inst getMaster] getName]]
    set next {}
    foreach pairing $pairings {
      foreach flavour $::trim_flavours {
        lappend next [concat $pairing [list $stem$flavour]]
      }
    }
    set pairings $next
  }
  return $pairings
}

proc trim_changes {pairing original} {
  set changes 0
  foreach master $pairing was $original {
    if {$master ne $was} { incr changes }
  }
  return $changes
}

proc trim_better {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}

proc trim_outside {slow} {
  if {$slow < $::trim_low} { return [expr {$::trim_low - $slow}] }
  if {$slow > $::trim_high} { return [expr {$slow - $::trim_high}] }
  return 0.0
}

# {SS mean, FF offset from the top's registers} of a partition
proc trim_measure {pin} {
  return [list [trim_partition_mean $pin slow] [expr {[trim_partition_mean $pin fast] - $::trim_top_fast}]]
}

set ::trim_flavours $trim_flavours
set ::trim_top_fast [mean_clock_arrival clk fast]
trim_report "before"
set trim_swapped 0
foreach column {0 1 2 3} {
  set north u_part$column/clk
  set south u_part[expr {$column + 4}]/clk
  set north_slow [lindex [trim_measure $north] 0]
  set south_slow [lindex [trim_measure $south] 0]
  if {[trim_outside $north_slow] == 0 && [trim_outside $south_slow] == 0} continue

  # The column's shared buffers and each partition's own, nearest first
  set north_path [trim_path_buffers $north]
  set south_path [trim_path_buffers $south]
  set shared {}
  set south_own {}
  foreach inst $south_path {
    if {$inst in $north_path} {
      if {[llength $shared] < $::trim_shared_limit} { lappend shared $inst }
    } elseif {[llength $shared] == 0 && [llength $south_own] < $::trim_south_limit} {
      lappend south_own $inst
    }
  }
  set north_own {}
  foreach inst $north_path {
    if {$inst in $south_path || [llength $north_own] >= $::trim_north_limit} break
    lappend north_own $inst
  }
  if {[llength $shared] == 0} {
    utl::error FLW 1217 "clock trim: $north and $south share no buffer on their clock paths"
  }
  set shared_was [trim_masters $shared]
  set south_was  [trim_masters $south_own]
  set north_was  [trim_masters $north_own]

  # The north partition's own swaps, measured once: they do not reach the
  # south partition, and their effect is taken to add to the shared swaps'.
  lassign [trim_measure $north] north_base_slow north_base_fast
  set north_options {}
  foreach pairing [trim_pairings $north_own] {
    trim_set_masters $north_own $pairing
    lassign [trim_measure $north] slow fast
    lappend north_options [list $pairing [expr {$slow - $north_base_slow}] [expr {$fast - $north_base_fast}]]
  }
  trim_set_masters $north_own $north_was

  # Shared and south swaps, each with the north swaps that suit it best
  set best {}
  foreach shared_pairing [trim_pairings $shared] {
    trim_set_masters $shared $shared_pairing
    foreach south_pairing [trim_pairings $south_own] {
      trim_set_masters $south_own $south_pairing
      lassign [trim_measure $south] trial_south_slow trial_south_fast
      lassign [trim_measure $north] trial_north_slow trial_north_fast
      foreach option $north_options {
        lassign $option north_pairing north_slow_delta north_fast_delta
        set slow [expr {$trial_north_slow + $north_slow_delta}]
        set fast [expr {$trial_north_fast + $north_fast_delta}]
        set outside [expr {[trim_outside $trial_south_slow] + [trim_outside $slow]}]
        set worst_fast [expr {max(abs($trial_south_fast), abs($fast))}]
        set changes [expr {[trim_changes $shared_pairing $shared_was] + [trim_changes $south_pairing $south_was]
                           + [trim_changes $north_pairing $north_was]}]
        set key [list [format %.1f $outside] [format %.1f $worst_fast] $changes]
        if {$best eq "" || [trim_better $key [lindex $best 0]]} {
          set best [list $key $shared_pairing $south_pairing $north_pairing]
        }
      }
    }
  }
  lassign $best key shared_pairing south_pairing north_pairing
  trim_set_masters $shared $shared_pairing
  trim_set_masters $south_own $south_pairing
  trim_set_masters $north_own $north_pairing
  lassign [trim_measure $north] north_after north_after_fast
  lassign [trim_measure $south] south_after south_after_fast
  incr trim_swapped [lindex $key 2]
  utl::info FLW 1215 [format "Clock trim column %d: %s %.1f to %.1f ps at SS (%+.1f at FF), %s %.1f to %.1f ps at SS (%+.1f at FF);\
    shared {%s} were {%s}, south {%s} were {%s}, north {%s} were {%s}" $column \
    [lindex [split $north /] 0] $north_slow $north_after $north_after_fast \
    [lindex [split $south /] 0] $south_slow $south_after $south_after_fast \
    $shared_pairing $shared_was $south_pairing $south_was $north_pairing $north_was]
  foreach pin [list $north $south] value [list $north_after $south_after] {
    if {[trim_outside $value] > 0} {
      utl::warn FLW 1218 [format "Clock trim: %s stays %.1f ps outside the window at SS" $pin [trim_outside $value]]
    }
  }
}

trim_report "after"
utl::info FLW 1216 "Clock trim: $trim_swapped flavour swaps"
