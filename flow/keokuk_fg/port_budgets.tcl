# ============================================================================
# port_budgets.tcl
# Partition input budgets as constraints of the ECO's repair
# ============================================================================

# The top times a partition input against the partition's Liberty view,
# which holds the partition's own short path from the pin to its register.
# The specification's budget (section 6.4) is stricter: an input arrives at
# the pin within 629 ps of the partition's mean register clock arrival at SS.
# In run R5 flat timing found u_part4/load_valid 67.2 ps past that budget
# while the view's setup check kept 79.7 ps, so repair never saw the miss.
# Its path starts at an x1 port register clocked 21 ps after the top's mean
# and runs through BUFx3 placement repeaters with 56 ps of wire between two
# of them.
#
# Each partition input of the broadcast, the grid load and the reset gets a
# max and a min delay for this repair alone, set so that its required times
# are the late budget at SS and the early budget (20 ps) at FF, each with a
# margin. With a path delay to a pin that has a timing check, the timer keeps
# the check's clock latency and library setup or hold time in the required
# time, so each delay is derived from the pin's own required time without
# the exception: the two differ by the delay alone (and the period, at setup).
# The names of the pins are left in ::eco_repair_only_to; eco.tcl takes the
# delays out after repair, before it writes the SDC. Times are in ps.

set port_budget_late   629.0
set port_budget_early  20.0
set port_budget_margin 5.0
set port_budget_period 943.0
set port_budget_ports  {bcast_valid bcast_data[*] load_valid load_addr[*] load_data[*] rst_n}

proc pin_arrival_bound {pin bound} {
  return [expr "$bound\([get_property $pin arrival_${bound}_rise], [get_property $pin arrival_${bound}_fall])"]
}

# A pin that no path reaches has nothing to repair.
proc timed_slack {pin delay} {
  set slack [get_property $pin slack_$delay]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} { return "" }
  return $slack
}

# {pin late_delay late_margin early_delay early_margin} for each input: the
# late budget at SS, where arrivals are latest, and the early one at FF,
# where they are earliest, each against that corner's mean clock arrival.
set budget_rows {}
foreach clk_pin [partition_pins] {
  set partition [lindex [split $clk_pin /] 0]
  set mean_slow [expr {[pin_arrival $clk_pin slow] + [partition_insertion slow [pin_slew $clk_pin slow]]}]
  set mean_fast [expr {[pin_arrival $clk_pin fast] + [partition_insertion fast [pin_slew $clk_pin fast]]}]
  set late_target  [expr {$mean_slow + $port_budget_late - $port_budget_margin}]
  set early_target [expr {$mean_fast + $port_budget_early + $port_budget_margin}]
  foreach port $port_budget_ports {
    foreach pin [get_pins -quiet $partition/$port] {
      set setup [timed_slack $pin max]
      set hold  [timed_slack $pin min]
      if {$setup eq "" || $hold eq ""} continue
      set late  [pin_arrival_bound $pin max]
      set early [pin_arrival_bound $pin min]
      # Setup: slack = required - arrival, and the delay replaces the period.
      # Hold: slack = arrival - required, and the delay adds to the same edge.
      lappend budget_rows [list [get_full_name $pin] \
        [expr {$late_target - ($setup + $late) + $port_budget_period}] [expr {$mean_slow + $port_budget_late - $late}] \
        [expr {$early_target - ($early - $hold)}] [expr {$early - $mean_fast - $port_budget_early}]]
    }
  }
}
if {[llength $budget_rows] == 0} {
  utl::error FLW 1190 "no partition input found for the port budgets"
}

set ::eco_repair_only_to {}
set late_worst  {}
set early_worst {}
set late_under  0
set early_under 0
foreach row $budget_rows {
  lassign $row name late_delay late_margin early_delay early_margin
  set_max_delay $late_delay -to [get_pins $name]
  set_min_delay $early_delay -to [get_pins $name]
  lappend ::eco_repair_only_to $name
  if {$late_worst eq "" || $late_margin < [lindex $late_worst 1]} { set late_worst [list $name $late_margin] }
  if {$early_worst eq "" || $early_margin < [lindex $early_worst 1]} { set early_worst [list $name $early_margin] }
  if {$late_margin < $port_budget_margin} { incr late_under }
  if {$early_margin < $port_budget_margin} { incr early_under }
}
utl::info FLW 1191 [format "Port budgets on %d partition inputs, %.0f ps margin kept: late %.0f ps at SS, %d under the margin, worst %s %+.1f ps" \
  [llength $budget_rows] $port_budget_margin $port_budget_late $late_under {*}$late_worst]
utl::info FLW 1191 [format "Port budgets on %d partition inputs, %.0f ps margin kept: early %.0f ps at FF, %d under the margin, worst %s %+.1f ps" \
  [llength $budget_rows] $port_budget_margin $port_budget_early $early_under {*}$early_worst]

# The timer's slack at each worst pin is to be its margin less the margin
# kept, or the derivation above does not hold for this timer.
foreach {delay worst} [list max $late_worst min $early_worst] {
  lassign $worst name margin
  set seen [get_property [get_pins $name] slack_$delay]
  if {abs($seen - ($margin - $port_budget_margin)) > 0.5} {
    utl::error FLW 1192 [format "port budget at %s (%s): slack %.1f ps where %.1f ps was set" \
      $name $delay $seen [expr {$margin - $port_budget_margin}]]
  }
}
