# ============================================================================
# scan_trace.tcl
# Scan chains traced through the final database
# ============================================================================

# Each chain is followed from its scan_in port through buffers and
# inverters, flop by flop from QN to SI, to its scan_out port. The traced
# order is written for the shift simulation and must equal the order that
# the stitch wrote.

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Next scan input or port on a net, with the inversions on the way there.
# A scan input anywhere behind the net comes first, since a flop's QN may
# drive a functional port as well as the next flop; a port is taken only
# where no scan input follows. A chain that enters a hardened block at its
# scan_in pin goes on from the same chain's scan_out pin; the block's own
# flops are listed by the block's views. The search passes buffers, delay
# cells, inverters and the AND2 gates that hold a chain's end with
# scan_mode, to a depth of max_depth cells (hold repair strings buffers).
set ::max_depth 64
proc next_stop {net inversions} {
  set found [scan_search $net $inversions 0 0]
  if {[llength $found]} { return $found }
  return [scan_search $net $inversions 0 1]
}

proc scan_search {net inversions depth ports} {
  if {$depth > $::max_depth} { return {} }
  if {$ports} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName] $inversions] }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} continue
    set out [$inst findITerm "scan_out\[$index\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} { return {} }
    return [next_stop [$out getNet] $inversions]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|AND2)} $master kind]} {
      foreach term [$inst getITerms] {
        if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
        set found [scan_search [$term getNet] [expr {$inversions + ($kind eq "INV")}] \
                     [expr {$depth + 1}] $ports]
        if {[llength $found]} { return $found }
      }
    }
  }
  return {}
}

set path    [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME)_scan_chains.txt]
set channel [open $path w]
puts $channel "# chain position instance"
set chain  0
set failed 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set order {}
  set stop  [next_stop [$port getNet] 0]
  while {[llength $stop] && [lindex $stop 0] eq "flop"} {
    lassign $stop kind inst inversions
    if {$inversions % 2} {
      utl::warn FLW 991 "Chain $chain inverts between flops ahead of [$inst getName]"
      incr failed
    }
    lappend order [$inst getName]
    set stop [next_stop [[$inst findITerm QN] getNet] 0]
  }
  if {[lindex $stop 1] ne "scan_out\[$chain\]"} {
    utl::warn FLW 992 "Chain $chain ends at [lindex $stop 1] after [llength $order] flops"
    incr failed
  }
  puts $channel "# chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops, QN to SI"
  set position 0
  foreach name $order {
    puts $channel "$chain $position $name"
    incr position
  }
  utl::info FLW 993 "Chain $chain: [llength $order] flops"
  incr chain
}
close $channel

# Every scan flop on exactly one chain, in the stitched order
set stitched [file join $::env(RESULTS_DIR) scan_chains.txt]
if {[exec grep -v {^#} $stitched] ne [exec grep -v {^#} $path]} {
  utl::warn FLW 994 "Traced chains differ from $stitched"
  incr failed
}
if {$failed} {
  utl::error FLW 995 "Scan trace found $failed faults"
}
utl::info FLW 996 "Scan chains traced into $path"
