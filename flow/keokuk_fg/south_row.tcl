# ============================================================================
# south_row.tcl
# Repeaters at both ends of the hops to the south row
# ============================================================================

# A wire between the strip and a south-row partition crosses the north row
# on M7, where no cell can stand, and comes down to the pin in the row
# channel. In run T10 these hops were driven by BUFx3 repeaters in the strip
# or by the partition's own output buffer, and 119 pins ended over the
# 320 ps slew limit at SS, the worst at 463.7 ps (u_part1/bcast_data[132]
# and its neighbours, u_part5 and u_part7 inputs at 370 to 426 ps, u_part4
# and u_part6 partial-force outputs at 370 to 402 ps). Each input of a
# south-row partition gets a repeater of its own in the strip directly above
# its pin, and each output one in the row channel beside its pin, of the
# size that the bus plan derives for the hop.
set hop_cell [expr {[info exists ::env(SOUTH_HOP_CELL)] ? $::env(SOUTH_HOP_CELL) : "BUFx6f_ASAP7_75t_L"}]
if {[[ord::get_db] findMaster $hop_cell] eq "NULL"} {
  utl::error FLW 1150 "SOUTH_HOP_CELL $hop_cell is no cell of the library"
}

set block [ord::get_db_block]
set strip_south 0
set channel_south 0
set south_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bank_partition"} continue
  set box [$inst getBBox]
  if {[regexp {u_part[0-3]$} [$inst getName]]} {
    set strip_south [expr {max($strip_south, [$box yMax])}]
  } else {
    set channel_south [expr {max($channel_south, [$box yMax])}]
    lappend south_row $inst
  }
}
if {[llength $south_row] != 4} {
  utl::error FLW 1151 "expected four partitions in the south row, found [llength $south_row]"
}

# Nets driven by a tie cell, and the clock, which has a branch of its own
# (post_cts.tcl), keep what they have.
proc hop_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { return "" }
  }
  return $net
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

proc hop_buffer {iterm input} {
  foreach other [[$iterm getNet] getITerms] {
    if {$other eq $iterm} continue
    if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
      return [$other getInst]
    }
  }
  utl::error FLW 1153 "no repeater found beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc place_hop {buffer x y} {
  $buffer setLocation [expr {round($x - [[$buffer getMaster] getWidth] / 2.0)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
}

estimate_parasitics -placement
set added_inputs  0
set added_outputs 0
foreach inst $south_row {
  foreach iterm [$inst getITerms] {
    set net [hop_net $iterm]
    if {$net eq ""} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isInputSignal]} {
      set name south_hop_in_$added_inputs
      insert_buffer -buffer_cell $hop_cell -load_pins [list [get_pins $pin]] -buffer_name $name -net_name ${name}_net
      place_hop [hop_buffer $iterm 1] $x $strip_south
      incr added_inputs
    } elseif {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
      set name south_hop_out_$added_outputs
      insert_buffer -buffer_cell $hop_cell -net [get_nets -of_objects [get_pins $pin]] \
        -buffer_name $name -net_name ${name}_net
      place_hop [hop_buffer $iterm 0] $x $channel_south
      incr added_outputs
    }
  }
}
utl::info FLW 1152 "South-row hops: $added_inputs input and $added_outputs output repeaters ($hop_cell)"

global_connect
detailed_placement
check_placement -verbose
