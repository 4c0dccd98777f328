# ============================================================================
# scan_stitch.tcl
# Top's own scan chains, stitched by placed location
# ============================================================================

# The partitions' chains pass through the RTL from scan_in to scan_out. The
# top's own chains are those whose scan_in pin reads nothing. The last of them
# is on ring_clk and the rest on clk, as the constraints time them. Each chain
# ends on the RTL's gate with scan_mode; synthesis folds that gate into a tie,
# so it is rebuilt here as an AND2.

set block  [ord::get_db_block]
set db     [ord::get_db]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set gate   [$db findMaster AND2x2_ASAP7_75t_L]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chains of the top
# ----------------------------------------------------------------------------

set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chains $chain
  }
}
if {[llength $chains] < 2} {
  utl::error FLW 955 "Expected the top's clk and ring_clk chains, found scan_in ports [join $chains {, }] unread"
}
set ring_chain   [lindex $chains end]
set clock_chains [lrange $chains 0 end-1]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# The clock of a flop is the port that its clock net leads back to, through
# buffers, inverters and gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 956 "[$inst getName] already has a scan input"
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 957 "[$inst getName] is clocked from '$clock', neither clk nor ring_clk"
  }
  lassign [centre [$inst getBBox]] x y
  dict lappend flops $clock [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The strip is long and low, and every scan pin is at its west end. The flops
# of a clock are cut into one horizontal band a chain, north to south, with
# equal counts. A chain runs east through the north half of its band and back
# west through the south half, so that both of its ends lie at the pins and
# each link joins neighbours.
proc band_orders {members count} {
  set members [lsort -real -decreasing -index 1 $members]
  set total   [llength $members]
  set orders  {}
  for {set band 0} {$band < $count} {incr band} {
    set first  [expr {$band * $total / $count}]
    set last   [expr {($band + 1) * $total / $count - 1}]
    set slice  [lrange $members $first $last]
    set middle [expr {[llength $slice] / 2}]
    set east   [lsort -real -increasing -index 0 [lrange $slice 0 [expr {$middle - 1}]]]
    set west   [lsort -real -decreasing -index 0 [lrange $slice $middle end]]
    lappend orders [lmap member [concat $east $west] { lindex $member 2 }]
  }
  return $orders
}

set chain_order [dict create]
foreach chain $clock_chains order [band_orders [dict get $flops clk] [llength $clock_chains]] {
  dict set chain_order $chain $order
}
dict set chain_order $ring_chain [lindex [band_orders [dict get $flops ring_clk] 1] 0]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] $name]
    $iterm connect $net
  }
  return $net
}

proc add_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set mode_net [[$block findBTerm scan_mode] getNet]
set core_box [$block getCoreArea]
set length   0.0
dict for {chain order} $chain_order {
  set port_in  [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]

  # Input buffer at the pin
  set pin_net [$port_in getNet]
  if {$pin_net eq "NULL"} {
    set pin_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $pin_net
  }
  lassign [centre [$port_in getBBox]] x y
  set input [add_cell $buffer "scan_input$chain" [list [$core_box xMin] $y]]
  [$input findITerm A] connect $pin_net
  set head [odb::dbNet_create $block "scan_chain${chain}_head"]
  [$input findITerm Y] connect $head
  [[lindex $order 0] findITerm SI] connect $head

  # QN to SI
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [output_net $previous QN "scan_chain${chain}_[$previous getName]"]
    lassign [centre [$previous getBBox]] x0 y0
    lassign [centre [$inst getBBox]] x1 y1
    set length [expr {$length + [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    set previous $inst
  }

  # Tail gate with scan_mode, in place of the folded tie
  set out_net [$port_out getNet]
  set loads   0
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
      continue
    }
    set driver [$iterm getInst]
    if {![string match TIELO* [[$driver getMaster] getName]]} {
      utl::error FLW 958 "scan_out\[$chain\] is driven by [$driver getName], not by a tie"
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $driver
  } else {
    $port_out disconnect
    set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
    $port_out connect $out_net
  }
  lassign [centre [$port_out getBBox]] x y
  set tail [add_cell $gate "scan_output$chain" [list [$core_box xMin] $y]]
  [$tail findITerm A] connect $mode_net
  [$tail findITerm B] connect [output_net $previous QN "scan_chain${chain}_tail"]
  [$tail findITerm Y] connect $out_net
}

# ----------------------------------------------------------------------------
# Output buffers
# ----------------------------------------------------------------------------

# The flow buffers every port at the floorplan, but scan_out is held at 0 in
# the flow's functional constraints and buffer_ports leaves such outputs out.
# Sign-off found all of them driven straight from logic (run T05), so each
# scan_out gets a buffer at its pin here, as each scan_in has.
# The port keeps its net, whose name is the port's, and the logic moves to
# a net of its own, so that the netlist written from the database reads the
# port as the buffer's output.
set buffered 0
for {set chain 0} {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
  set port_net [$port getNet]
  set drivers  {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 972 "scan_out\[$chain\] has [llength $drivers] drivers, expected one"
  }
  set driver [lindex $drivers 0]
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set logic_net [odb::dbNet_create $block "scan_output_logic$chain"]
  $driver disconnect
  $driver connect $logic_net
  lassign [centre [$port getBBox]] x y
  set cell [add_cell $buffer "scan_output_buffer$chain" [list [$core_box xMin] $y]]
  [$cell findITerm A] connect $logic_net
  [$cell findITerm Y] connect $port_net
  incr buffered
}
utl::info FLW 960 "Scan: $buffered scan_out ports buffered"

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

# One line a flop, in shift order. Every link from QN to SI inverts. The
# partitions' chains are listed in their own hand-off.
set path    [file join $::env(RESULTS_DIR) scan_chains.txt]
set channel [open $path w]
puts $channel "# chain position instance"
dict for {chain order} $chain_order {
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  puts $channel "# chain $chain: scan_in\[$chain\] to scan_out\[$chain\] on $clock, [llength $order] flops, QN to SI"
  set position 0
  foreach inst $order {
    puts $channel "$chain $position [$inst getName]"
    incr position
  }
}
close $channel

set counts [lmap chain [dict keys $chain_order] { llength [dict get $chain_order $chain] }]
utl::info FLW 959 [format "Scan: chains %s of %s flops, %.0f um flop to flop, order in %s" \
  [join [dict keys $chain_order] ,] [join $counts ,] $length $path]

# ----------------------------------------------------------------------------
# Supplies of the added cells
# ----------------------------------------------------------------------------

global_connect
