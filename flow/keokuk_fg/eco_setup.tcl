# ============================================================================
# eco_setup.tcl
# Top edits ahead of the timing ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Clock leaf nets
# ----------------------------------------------------------------------------

# A leaf net whose far sinks lie a long wire from its buffer exceeds the
# clock pin slew limit (60 ps at TT). Sinks above the figure below at the slow
# corner, where slew runs about 12% above TT, move to a second buffer of the
# leaf's own kind at their centre, driven from the net that drives the leaf
# buffer. They keep their level of the tree: in run T06 a buffer inserted
# after the leaf instead brought the clock pins to 63.0 ps and made two port
# registers of u_load_dist 57 ps late against the 47 ps allowed. Slews are
# in ps.
set slew_limit    58.0
set cluster_reach 40.0
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set split 0
# Every leaf is read before any is changed: an STA object does not outlive a
# change to the netlist.
set leaves {}
foreach net [get_nets -hierarchical clknet_leaf_*] {
  set far {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin slew_max_rise] > $slew_limit} {
      lappend far [sta::sta_to_db_pin $pin]
    }
  }
  if {[llength $far] == 0} continue
  lappend leaves [list [get_full_name $net] [sta::sta_to_db_net $net] $far]
}
foreach leaf $leaves {
  lassign $leaf net_name leaf_net far
  set driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver findITerm A] getNet] eq "NULL"} {
    utl::error FLW 1124 "clock leaf $net_name has no buffer with a driven input"
  }
  # Far sinks within cluster_reach of one another share a buffer: in run
  # T06 one buffer at the centre of two clusters 180 um apart left four
  # clock pins at 64.3 ps at TT.
  set clusters {}
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set joined {}
    set rest {}
    foreach cluster $clusters {
      set near 0
      foreach member $cluster {
        lassign $member other ox oy
        if {abs($ox - $x) + abs($oy - $y) <= $cluster_reach * $dbu} { set near 1; break }
      }
      if {$near} { lappend joined {*}$cluster } else { lappend rest $cluster }
    }
    lappend joined [list $iterm $x $y]
    set clusters [concat $rest [list $joined]]
  }
  set master [$driver getMaster]
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach member $cluster {
      lassign $member iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set sibling [odb::dbInst_create $block $master clock_split_$split]
    $sibling setLocation [expr {round($sum_x / double([llength $cluster]) - [$master getWidth] / 2.0)}] \
      [expr {round($sum_y / double([llength $cluster]))}]
    $sibling setPlacementStatus PLACED
    [$sibling findITerm A] connect [[$driver findITerm A] getNet]
    set sibling_net [odb::dbNet_create $block clock_split_${split}_net]
    $sibling_net setSigType CLOCK
    [$sibling findITerm Y] connect $sibling_net
    foreach member $cluster {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $sibling_net
    }
    utl::info FLW 1120 "Clock leaf $net_name: [llength $cluster] far sinks on a second [$master getName] beside its own"
    incr split
  }
}
global_connect

# ----------------------------------------------------------------------------
# Useful skew at setup misses
# ----------------------------------------------------------------------------

# Timing repair here sees the nets that it changes without their routed
# wires, and in run T06 it left the final sum of the reduction 23.4 ps short
# at SS where it expected +10.4 ps. Those registers are clocked up to 64 ps
# before the pair sums that feed them, and their own outputs have more than
# 200 ps to spare. A register that misses setup and whose outputs keep at
# least the needed delay plus 50 ps gets buffers ahead of its clock pin, one
# for each 15 ps that it needs with 10 ps of margin, unless a port's path
# starts or ends at it. Hold on its inputs is repaired after. Slacks are in
# ps.
set skew_step   15.0
set skew_margin 10.0
# An output that reaches a port through buffers and inverters
proc skew_drives_port {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 4} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} continue
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [skew_drives_port $output [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

# The misses are listed first, with nothing else asked of the timer in
# between: a path object outlives neither a change to the netlist nor
# another search.
set endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  lappend endpoints [list [get_full_name $end] [get_property $path slack] \
    [get_property $start is_port] [get_property $end is_port]]
}
set misses {}
foreach entry $endpoints {
  lassign $entry endpoint slack from_port to_port
  # An output port has no clock pin to delay.
  if {$to_port} {
    utl::info FLW 1121 [format "Setup miss at port %s (%.1f ps) left to repair" $endpoint $slack]
    continue
  }
  set cell [get_cells -of_objects [get_pins $endpoint]]
  if {![string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} continue
  # A port register keeps its clock: its arrival is held to the mean.
  if {$from_port} {
    utl::info FLW 1121 [format "Setup miss at %s (%.1f ps) left to repair: a port register" $endpoint $slack]
    continue
  }
  if {[skew_drives_port [[sta::sta_to_db_inst $cell] findITerm QN] 0]} {
    utl::info FLW 1121 [format "Setup miss at %s (%.1f ps) left to repair: a port register" $endpoint $slack]
    continue
  }
  set spare [get_property [get_pins -of_objects $cell -filter "lib_pin_name == QN"] slack_max]
  lappend misses [list $cell $endpoint $slack $spare]
}
set skewed 0
foreach miss $misses {
  lassign $miss cell endpoint slack spare
  set need [expr {$skew_margin - $slack}]
  if {$spare < $need + 50.0} {
    utl::info FLW 1121 [format "Setup miss at %s (%.1f ps) left to repair: its outputs keep %.1f ps" \
      $endpoint $slack $spare]
    continue
  }
  set steps [expr {int(ceil($need / $skew_step))}]
  for {set step 0} {$step < $steps} {incr step} {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
      -buffer_name clock_skew_${skewed}_$step -net_name clock_skew_${skewed}_${step}_net
    # insert_buffer may number the net name that it is given, so the new
    # net is taken from the register's clock pin.
    [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet] setSigType CLOCK
  }
  utl::info FLW 1122 [format "Setup miss at %s (%.1f ps): %d buffers ahead of its clock pin" $endpoint $slack $steps]
  incr skewed
}
utl::info FLW 1123 "Useful skew: $skewed registers delayed"
