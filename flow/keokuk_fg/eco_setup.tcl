# ============================================================================
# eco_setup.tcl
# Top edits ahead of the timing ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Partition clock balance
# ----------------------------------------------------------------------------

# The partition branch is balanced after the tree on placement estimates,
# and its long wires come out of routing different: in run T09 the
# partitions' registers were clocked from 491.6 to 597.0 ps at SS in flat
# timing, against 542.6 ps for the top's. On the extracted wires, whole
# buffers ahead of each partition's clk pin are added or taken out while
# that lowers the larger offset of SS and FF from the top's registers, and
# the flavour of the two buffers nearest the pin then takes up the rest,
# judged the same way. The balance buffers sit beside the pin, so the nets
# that change are a few um long.
source [file join $::env(PROJECT_ROOT) flow keokuk_fg partition_clock.tcl]
report_balance "Routed"

set balance_cell      BUFx4_ASAP7_75t_L
set balance_step      24.0
set balance_tolerance 3.0

proc pin_driver {pin} {
  set net [[[ord::get_db_block] findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc bypass_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# Offset of a partition's registers from the top's at both corners, and
# its balance error, the larger of the two. The branch down to the south row
# is mostly wire, which keeps its delay at FF while buffers halve theirs, so
# a partition balanced at SS alone comes out late at FF: in run R4 the ECO
# left u_part4 26.2 ps early at SS and 27.9 ps late at FF. On R4's routed
# top the balance below left u_part7 at -13.2 and +12.8 ps, where the one
# at SS alone had left -6.8 and +21.4 ps; u_part4 and u_part5, with no
# buffer to take out, stayed as they were.
proc pin_offsets {pin} {
  return [list [dict get [partition_offsets slow] $pin] [dict get [partition_offsets fast] $pin]]
}

proc balance_error {pin} {
  lassign [pin_offsets $pin] slow fast
  return [expr {max(abs($slow), abs($fast))}]
}

proc balance_insert {pin} {
  insert_buffer -buffer_cell $::balance_cell -load_pins [list [get_pins $pin]] \
    -buffer_name clock_rebalance_$::balance_added -net_name clock_rebalance_${::balance_added}_net
  [[[ord::get_db_block] findITerm $pin] getNet] setSigType CLOCK
  incr ::balance_added
}

# Whole buffers ahead of the pins: one is added while the pin is early at
# both corners taken together, or taken out while it is late, and the step
# is kept only if it lowers the pin's balance error.
proc balance_pins {} {
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach pin [partition_pins] {
      lassign [pin_offsets $pin] slow fast
      set error [expr {max(abs($slow), abs($fast))}]
      if {$slow + $fast < 0} {
        balance_insert $pin
        if {[balance_error $pin] < $error} {
          set changed 1
        } else {
          bypass_buffer [pin_driver $pin]
          incr ::balance_added -1
        }
      } else {
        set driver [pin_driver $pin]
        if {$driver eq "" || ![string match clock_*balance_* [$driver getName]]} {
          if {$round == 0 && $slow > $::balance_step / 2} {
            utl::warn FLW 1125 [format "%s is %.1f ps late with no balance buffer left to take out" $pin $slow]
          }
          continue
        }
        set master [[$driver getMaster] getName]
        bypass_buffer $driver
        if {[balance_error $pin] < $error} {
          incr ::balance_removed
          set changed 1
        } else {
          set saved $::balance_cell
          set ::balance_cell $master
          balance_insert $pin
          incr ::balance_added -1
          set ::balance_cell $saved
        }
      }
    }
    if {!$changed} break
  }
}

# A partition that stays late with nothing left to take out sets the mark:
# the top's registers are held back at their root by whole buffers to meet
# it, and the other partitions follow. In run T11 the west half of the
# branch came out of routing 40 to 60 ps slower than the east half.
set ::balance_cell  $balance_cell
set ::balance_step  $balance_step
set ::balance_added 0
set ::balance_removed 0
set root_added 0
balance_pins
set late [tcl::mathfunc::max {*}[dict values [partition_offsets slow]]]
if {$late > $balance_step / 2} {
  set steps [expr {int(round($late / $balance_step))}]
  for {set step 0} {$step < $steps} {incr step} {
    set root [register_root]
    insert_buffer -buffer_cell $balance_cell -load_pins [list [get_pins $root]] \
      -buffer_name clock_rebalance_root_$step -net_name clock_rebalance_root_${step}_net
    [[[ord::get_db_block] findITerm $root] getNet] setSigType CLOCK
    incr root_added
  }
  balance_pins
}
set balance_added   $::balance_added
set balance_removed $::balance_removed

# Flavours of the two buffers nearest the pin, every pairing tried

set flavours {L R SL}
set balance_swapped 0
foreach pin [partition_pins] {
  set offset [balance_error $pin]
  if {$offset <= $balance_tolerance} continue
  set near [pin_driver $pin]
  set buffers [list $near]
  foreach iterm [[[$near findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match clock_* [[$iterm getInst] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  set stems {}
  foreach inst $buffers {
    regexp {^(.*_ASAP7_75t_)} [[$inst getMaster] getName] -> stem
    lappend stems $stem
  }
  set best [list $offset [lmap inst $buffers { [$inst getMaster] getName }]]
  foreach first $flavours {
    foreach second [lrange $flavours 0 [expr {[llength $buffers] > 1 ? 2 : 0}]] {
      set masters [lrange [list [lindex $stems 0]$first [lindex $stems 1]$second] 0 [expr {[llength $buffers] - 1}]]
      foreach inst $buffers master $masters {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
      }
      set trial [balance_error $pin]
      if {$trial < [lindex $best 0]} { set best [list $trial $masters] }
    }
  }
  foreach inst $buffers master [lindex $best 1] {
    if {[[$inst getMaster] getName] ne $master} { incr balance_swapped }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
  }
}
utl::info FLW 1126 "Partition clock balance: $balance_added buffers added, $balance_removed taken out,\
  $root_added at the register root, $balance_swapped flavour swaps"
report_balance "Balanced on the routed wires"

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
# Port registers
# ----------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow keokuk_fg port_skew.tcl]

# ----------------------------------------------------------------------------
# Slew on the hops to and from the south row
# ----------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow keokuk_fg south_hop_slew.tcl]

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------

# Set once the partitions' clocks are balanced and the hops repeated, ahead of
# useful skew, which then keeps its hands off a register that launches into a
# budget with too little to spare.
source [file join $::env(PROJECT_ROOT) flow keokuk_fg port_budgets.tcl]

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
