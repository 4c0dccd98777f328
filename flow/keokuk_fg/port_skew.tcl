# ============================================================================
# port_skew.tcl
# Early port registers held back toward the mean clock
# ============================================================================

# The top's port budgets count from the mean clock arrival at its registers,
# and a port register may stand at most 47 ps from it. After the ECO of run
# T11 the grid-load pin registers, held below their pins near the clock
# root, were clocked up to 50.3 ps early at SS (73 of 476 port registers
# over). A port register more than the figure below early gets a buffer of
# its leaf's kind ahead of its clock pin, shared with the other early port
# registers of that leaf, until it is inside. Times are in ps at SS.
source [file join $::env(PROJECT_ROOT) flow keokuk_fg partition_clock.tcl]

set port_skew_limit 38.0
set port_skew_cell  BUFx2_ASAP7_75t_L
set port_skew_fanout 6

proc port_traced {iterm forward depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 12} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach other [$net getITerms] {
    if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
    set inst [$other getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach next [$inst getITerms] {
      if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [port_traced $next $forward [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set ::port_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set found 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {($name eq "D" && [port_traced $iterm 0 0]) || ($name in {Q QN} && [port_traced $iterm 1 0])} {
      set found 1
    }
  }
  if {$found} { lappend ::port_registers $inst }
}
if {[llength $::port_registers] == 0} {
  utl::error FLW 1160 "no port register found"
}

proc early_port_registers {limit} {
  set mean [mean_clock_arrival clk slow]
  set early [dict create]
  foreach inst $::port_registers {
    set clock [$inst findITerm CLK]
    set arrival [pin_arrival "[$inst getName]/CLK" slow]
    if {$arrival < $mean - $limit} {
      dict lappend early [[$clock getNet] getName] $inst
    }
  }
  return $early
}

set port_skew_added 0
for {set round 0} {$round < 3} {incr round} {
  set early [early_port_registers $port_skew_limit]
  if {[dict size $early] == 0} break
  dict for {leaf registers} $early {
    # Neighbours in x share a buffer, at most port_skew_fanout of them, so
    # that the buffer's own output slew stays inside the clock limit (run
    # T11's second pass: 21 clock pins at 61.2 ps against 60 ps at TT
    # behind buffers that took a whole leaf's early registers).
    set registers [lsort -integer -index 1 [lmap inst $registers { list $inst [lindex [$inst getLocation] 0] }]]
    for {set first 0} {$first < [llength $registers]} {incr first $port_skew_fanout} {
      set group [lmap entry [lrange $registers $first [expr {$first + $port_skew_fanout - 1}]] { lindex $entry 0 }]
      set pins [lmap inst $group { get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK" }]
      insert_buffer -buffer_cell $port_skew_cell -load_pins $pins \
        -buffer_name clock_port_skew_$port_skew_added -net_name clock_port_skew_${port_skew_added}_net
      [[[lindex $group 0] findITerm CLK] getNet] setSigType CLOCK
      incr port_skew_added
    }
  }
}
utl::info FLW 1161 [format "Port registers: %d, %d clock buffers added for early ones, %d still early by more than %.0f ps" \
  [llength $::port_registers] $port_skew_added [llength [concat {*}[dict values [early_port_registers $port_skew_limit]]]] $port_skew_limit]
