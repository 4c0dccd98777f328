# ============================================================================
# bus_slew.tcl
# Slew, stations, layers and repeaters of the top's buses
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "ERROR $message"
  puts "BUS SLEW FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env(BUS_SLEW_$name)] || $::env(BUS_SLEW_$name) eq ""} {
    fail "BUS_SLEW_$name is not set"
  }
  return $::env(BUS_SLEW_$name)
}

proc input_file {path} {
  if {![file readable $path] || [file size $path] == 0} { fail "$path is missing or empty" }
  return $path
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Median, 90th percentile by nearest rank, least and largest
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {!$count} { fail "no values to summarize" }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $sorted $middle]
  } else {
    set median [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
  }
  set rank [expr {max(int(ceil(0.9 * $count)) - 1, 0)}]
  return [list $median [lindex $sorted $rank] [lindex $sorted 0] [lindex $sorted end]]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set database      [input_file [setting DB]]
set spef          [input_file [setting SPEF]]
set partition_lib [input_file [setting PARTITION_LIB]]
set report        [setting REPORT]
if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} { fail "FLOW_HOME is not set" }
file mkdir [file dirname $report]
file delete -force $report

set slew_limit 320.0

# Bus name, partition ports, station patterns with their labels
set buses {
  broadcast {bcast_valid bcast_data} {
    {^u_weight_unit/(u_axis_[xyz]/weight|launch_[xyz]0|launch_valid)\M} launch
    {^u_bcast_station/bcast_(data|valid)\M}                               middle
  }
  partial_force {psum_valid psum_data} {
    {^u_reduction/column_(partial|parity|valid)\[}                                          column
    {^u_reduction/pair_(sum|parity|valid)\[}                                                pair
    {^u_reduction/(final_operand\[|final_parity|final_valid|sum\[|sum_parity|sum_valid)}    final
  }
  grid_load {load_valid load_addr load_data} {
    {^u_load_dist/pin_(data|row|valid)\M}      {pin register}
    {^u_load_dist/station1_(data|row|valid)\M} {station 1}
    {^u_load_dist/load_(data|addr|valid)\M}    {station 2}
  }
}
set grid_ports {grid_valid grid_row grid_data}

# The final station registers the pair sums and, a cycle later, their sum
# for charge scaling, which is no part of the bus, so its outputs are not
# followed.
set last_stations {final}

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $partition_lib
foreach library $libraries {
  input_file $library
  if {[catch {read_liberty $library} message]} { fail "read_liberty $library: $message" }
}

# ----------------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------------

if {[catch {read_db $database} message]} { fail "read_db $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "keokuk_fg"} { fail "$database holds no keokuk_fg block" }
set dbu [$block getDbUnitsPerMicron]

# The SDC takes its port budgets from the built tree, as sign-off does.
set clock_tree_built 1
set sdc [file join $root constraints keokuk_fg.func.sdc]
input_file $sdc
if {[catch {read_sdc $sdc} message]} { fail "read_sdc $sdc: $message" }
if {[catch {read_spef $spef} message]} { fail "read_spef $spef: $message" }
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  fail "unparsed parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} { dict set unannotated [plain $name] 1 }
}

# ----------------------------------------------------------------------------
# Partitions and stations
# ----------------------------------------------------------------------------

set partition_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bank_partition"} continue
  if {![regexp {^u_part([0-7])$} [$inst getName] -> index]} { fail "unexpected partition [$inst getName]" }
  dict set partition_row [$inst getName] [expr {$index < 4 ? "north row" : "south row"}]
}
if {[dict size $partition_row] != 8} { fail "[dict size $partition_row] partitions, where 8 are needed" }

set station_of {}
set station_count {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [plain [$inst getName]]
  foreach {bus ports stations} $buses {
    foreach {pattern label} $stations {
      if {[regexp $pattern $name]} {
        dict set station_of [$inst getName] [list $bus $label]
        dict incr station_count "$bus $label"
        break
      }
    }
  }
}
foreach {bus ports stations} $buses {
  foreach {pattern label} $stations {
    if {![dict exists $station_count "$bus $label"]} { fail "no register of station $label on $bus" }
  }
}

# ----------------------------------------------------------------------------
# Station places
# ----------------------------------------------------------------------------

# The reduction's packed arrays are flattened by synthesis, so bit i of
# column_partial belongs to column i / 198 and bit i of pair_sum to pair i / 99.
set place_split {
  column {
    {^u_reduction/column_partial\[(\d+)\]}             198
    {^u_reduction/column_(?:parity|valid)\[(\d+)\]}    1
  }
  pair {
    {^u_reduction/pair_sum\[(\d+)\]}                   99
    {^u_reduction/pair_(?:parity|valid)\[(\d+)\]}      1
  }
}
set place_list {
  broadcast     {launch middle}
  partial_force {{column 0} {column 1} {column 2} {column 3} {pair 0} {pair 1} final}
  grid_load     {{pin register} {station 1} {station 2}}
}

set place_points {}
dict for {name station} $station_of {
  lassign $station bus label
  set place $label
  if {[dict exists $place_split $label]} {
    set place ""
    foreach {pattern bits} [dict get $place_split $label] {
      if {[regexp $pattern [plain $name] -> bit]} {
        set place "$label [expr {$bit / $bits}]"
        break
      }
    }
    if {$place eq ""} { fail "register [plain $name] of station $label on $bus has no place index" }
  }
  if {$place ni [dict get $place_list $bus]} { fail "register [plain $name] falls in unplanned station $place on $bus" }
  set box [[$block findInst $name] getBBox]
  dict lappend place_points [list $bus $place] \
    [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set place_rows {}
dict for {bus places} $place_list {
  foreach place $places {
    if {![dict exists $place_points [list $bus $place]]} { fail "no register of station $place on $bus" }
    set points [dict get $place_points [list $bus $place]]
    set xs {}
    set ys {}
    foreach point $points {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    lassign [spread $xs] x_median - x_low x_high
    lassign [spread $ys] y_median - y_low y_high
    lappend place_rows [list $bus $place [llength $points] $x_median $x_low $x_high $y_median $y_low $y_high]
  }
}

# ----------------------------------------------------------------------------
# Bus nets
# ----------------------------------------------------------------------------

# Walks forward from a bus's sources through combinational cells. A net's
# destinations are the stations and partition rows that its loads reach,
# and a net that reaches none (a scan path, say) is no part of the bus.
proc walk {bus ports sources} {
  global station_of partition_row
  set origin {}
  set following {}
  set ends {}
  set frontier {}
  foreach {net label} $sources {
    dict set origin $net $label 1
    lappend frontier $net
  }
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $following $net]} continue
    dict set following $net {}
    dict set ends $net {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set port [lindex [split [[$iterm getMTerm] getName] "\["] 0]
        if {$port in $ports} { dict set ends $net [dict get $partition_row [$inst getName]] 1 }
        continue
      }
      if {[$master isSequential]} {
        set station [expr {[dict exists $station_of [$inst getName]] ? [dict get $station_of [$inst getName]] : {}}]
        if {[lindex $station 0] eq $bus && [[$iterm getMTerm] getName] eq "D"} {
          dict set ends $net [lindex $station 1] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set after [$output getNet]
        dict lappend following $net $after
        lappend frontier $after
      }
    }
  }

  # Origins forward, destinations backward
  set order [dict keys $following]
  set changed 1
  while {$changed} {
    set changed 0
    foreach net $order {
      if {![dict exists $origin $net]} continue
      foreach after [dict get $following $net] {
        foreach label [dict keys [dict get $origin $net]] {
          if {![dict exists $origin $after $label]} {
            dict set origin $after $label 1
            set changed 1
          }
        }
      }
    }
  }
  set reach {}
  foreach net $order { dict set reach $net [dict get $ends $net] }
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [lreverse $order] {
      foreach after [dict get $following $net] {
        foreach label [dict keys [dict get $reach $after]] {
          if {![dict exists $reach $net $label]} {
            dict set reach $net $label 1
            set changed 1
          }
        }
      }
    }
  }

  set nets {}
  foreach net $order {
    set destinations [dict keys [dict get $reach $net]]
    if {![llength $destinations]} continue
    dict set nets $net [list [lsort [dict keys [dict get $origin $net]]] [lsort $destinations]]
  }
  return $nets
}

proc sources_of {bus ports} {
  global block station_of partition_row grid_ports last_stations
  set sources {}
  dict for {name station} $station_of {
    lassign $station station_bus label
    if {$station_bus ne $bus || $label in $last_stations} continue
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend sources [$iterm getNet] $label }
    }
  }
  dict for {name row} $partition_row {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[lindex [split [[$iterm getMTerm] getName] "\["] 0] in $ports} { lappend sources [$iterm getNet] $row }
    }
  }
  if {$bus eq "grid_load"} {
    foreach bterm [$block getBTerms] {
      if {[lindex [split [plain [$bterm getName]] "\["] 0] in $grid_ports && [$bterm getNet] ne "NULL"} {
        lappend sources [$bterm getNet] {grid ports}
      }
    }
  }
  return $sources
}

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------

set wire_opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set wire_opcodes [set odb::dbWireDecoder_$name] $name
}

# A routed net as pieces, {wire layer x1 y1 x2 y2} for a segment on its
# centre line and {via bottom x y top} for a via. Patches are left out.
proc wire_pieces {net} {
  global wire_opcodes
  set wire [$net getWire]
  if {$wire eq "NULL"} { fail "bus net [plain [$net getName]] has no routed wire" }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set layer ""
  set point {}
  while 1 {
    set opcode [$decoder next]
    if {![dict exists $wire_opcodes $opcode]} { fail "unparsed wire opcode $opcode on [plain [$net getName]]" }
    switch -- [dict get $wire_opcodes $opcode] {
      PATH {
        set layer [[$decoder getLayer] getName]
        set point {}
      }
      JUNCTION - SHORT - VWIRE {
        set layer [[$decoder getLayer] getName]
        set point [lrange [$wire getCoord [$decoder getJunctionValue]] 0 1]
      }
      POINT - POINT_EXT {
        set next [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $point]} {
          lassign $point x1 y1
          lassign $next x2 y2
          if {$x1 != $x2 && $y1 != $y2} { fail "diagonal wire on [plain [$net getName]]" }
          lappend pieces [list wire $layer $x1 $y1 $x2 $y2]
        }
        set point $next
      }
      VIA - TECH_VIA {
        if {![llength $point]} { fail "via without a point on [plain [$net getName]]" }
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lappend pieces [list via $bottom {*}$point $top]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
      END_DECODE { break }
    }
  }
  if {![llength $pieces]} { fail "routed wire of [plain [$net getName]] decodes to nothing" }
  return $pieces
}

proc piece_length {piece} {
  lassign $piece kind layer x1 y1 x2 y2
  return [expr {$kind eq "wire" ? abs($x2 - $x1) + abs($y2 - $y1) : 0}]
}

# Length by layer in database units
proc wire_lengths {net} {
  global wire_cache
  if {[dict exists $wire_cache $net]} { return [dict get $wire_cache $net] }
  set lengths {}
  foreach piece [wire_pieces $net] {
    if {[lindex $piece 0] eq "wire"} { dict incr lengths [lindex $piece 1] [piece_length $piece] }
  }
  dict set wire_cache $net $lengths
  return $lengths
}
set wire_cache {}

proc contacts {piece} {
  if {[lindex $piece 0] eq "wire"} {
    lassign $piece - layer x1 y1 x2 y2
    return [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
  }
  lassign $piece - bottom x y top
  return [list [list $bottom $x $y] [list $top $x $y]]
}

# Pin shapes as {layer x1 y1 x2 y2}. A cell pin is taken as its bounding
# box on each of its layers.
proc pin_boxes {terminal} {
  if {[string match *dbBTerm* $terminal]} {
    set boxes {}
    foreach bpin [$terminal getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $boxes
  }
  set layers {}
  foreach mpin [[$terminal getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  set bound [$terminal getBBox]
  set boxes {}
  foreach layer [dict keys $layers] {
    lappend boxes [list $layer [$bound xMin] [$bound yMin] [$bound xMax] [$bound yMax]]
  }
  return $boxes
}

proc terminal_name {terminal} {
  if {[string match *dbBTerm* $terminal]} { return [plain [$terminal getName]] }
  return [plain "[[$terminal getInst] getName]/[[$terminal getMTerm] getName]"]
}

# Shares a net's wire out among hops. The wire is walked as a tree from the
# driver pin, and each segment goes to the hop of the destinations of the
# loads beyond it, so a trunk that feeds both rows counts once, under both
# rows, and each branch under its own row.
proc split_wire {net driver loads origins fallback} {
  set name [plain [$net getName]]
  set pieces [wire_pieces $net]

  # Pieces by line and point
  set index {}
  set i 0
  foreach piece $pieces {
    if {[lindex $piece 0] eq "wire"} {
      lassign $piece - layer x1 y1 x2 y2
      if {$y1 == $y2} { dict lappend index "$layer h $y1" $i }
      if {$x1 == $x2} { dict lappend index "$layer v $x1" $i }
    } else {
      lassign $piece - bottom x y top
      dict lappend index "$bottom p $x $y" $i
      dict lappend index "$top p $x $y" $i
    }
    incr i
  }

  # Touching pieces
  set neighbours {}
  set i 0
  foreach piece $pieces {
    foreach contact [contacts $piece] {
      lassign $contact layer x y
      set found {}
      if {[dict exists $index "$layer h $y"]} {
        foreach j [dict get $index "$layer h $y"] {
          lassign [lindex $pieces $j] - - x1 - x2
          if {min($x1, $x2) <= $x && $x <= max($x1, $x2)} { lappend found $j }
        }
      }
      if {[dict exists $index "$layer v $x"]} {
        foreach j [dict get $index "$layer v $x"] {
          lassign [lindex $pieces $j] - - - y1 - y2
          if {min($y1, $y2) <= $y && $y <= max($y1, $y2)} { lappend found $j }
        }
      }
      if {[dict exists $index "$layer p $x $y"]} { lappend found {*}[dict get $index "$layer p $x $y"] }
      foreach j $found {
        if {$j == $i} continue
        dict set neighbours $i $j 1
        dict set neighbours $j $i 1
      }
    }
    incr i
  }

  # Pieces at each pin
  set at_pin {}
  foreach terminal [list $driver {*}[lmap load $loads {lindex $load 0}]] {
    set found {}
    foreach box [pin_boxes $terminal] {
      lassign $box layer x_low y_low x_high y_high
      set i 0
      foreach piece $pieces {
        foreach contact [contacts $piece] {
          lassign $contact contact_layer x y
          if {$contact_layer eq $layer && $x_low <= $x && $x <= $x_high && $y_low <= $y && $y <= $y_high} {
            lappend found $i
          }
        }
        incr i
      }
    }
    if {![llength $found]} { fail "routed wire of $name does not reach pin [terminal_name $terminal]" }
    dict set at_pin $terminal [lsort -unique -integer $found]
  }

  # Tree from the driver
  set parent {}
  set order {}
  foreach i [dict get $at_pin $driver] {
    dict set parent $i -1
    lappend order $i
  }
  for {set k 0} {$k < [llength $order]} {incr k} {
    set i [lindex $order $k]
    if {![dict exists $neighbours $i]} continue
    foreach j [dict keys [dict get $neighbours $i]] {
      if {[dict exists $parent $j]} continue
      dict set parent $j $i
      lappend order $j
    }
  }
  if {[llength $order] != [llength $pieces]} {
    fail "[expr {[llength $pieces] - [llength $order]}] pieces of the routed wire of $name are not connected to its driver"
  }

  # Destinations beyond each piece
  set beyond {}
  foreach load $loads {
    lassign $load terminal own
    foreach i [dict get $at_pin $terminal] {
      foreach destination $own { dict set beyond $i $destination 1 }
    }
  }
  foreach i [lreverse $order] {
    set up [dict get $parent $i]
    if {$up < 0 || ![dict exists $beyond $i]} continue
    foreach destination [dict keys [dict get $beyond $i]] { dict set beyond $up $destination 1 }
  }

  set shares {}
  foreach i $order {
    set piece [lindex $pieces $i]
    if {[lindex $piece 0] ne "wire"} continue
    set destinations [expr {[dict exists $beyond $i] ? [lsort [dict keys [dict get $beyond $i]]] : $fallback}]
    dict incr shares [list [hop_name $origins $destinations] [lindex $piece 1]] [piece_length $piece]
  }
  return $shares
}

# ----------------------------------------------------------------------------
# Slew, stages and wire of each hop
# ----------------------------------------------------------------------------

proc pin_slew {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { fail "no timing pin $name" }
  set worst ""
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {![string is double -strict $value] || abs($value) > 1e20} { fail "no slew at $name" }
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  return $worst
}

proc layer_lengths {net} {
  set lengths [wire_lengths $net]
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.1f" $layer [um [dict get $lengths $layer]]]
  }
  return [join $text ", "]
}

# A pin belongs to the hop of the stations and rows that it leads to, so a
# buffer on a shared trunk that feeds only the south row counts there. A
# pin that leads nowhere (a scan input on a bus net) takes its net's hop.
proc pin_destinations {bus ports iterm nets} {
  global station_of partition_row
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set port [lindex [split [[$iterm getMTerm] getName] "\["] 0]
    return [expr {$port in $ports ? [list [dict get $partition_row [$inst getName]]] : {}}]
  }
  if {[$master isSequential]} {
    if {![dict exists $station_of [$inst getName]]} { return {} }
    lassign [dict get $station_of [$inst getName]] station_bus label
    return [expr {$station_bus eq $bus && [[$iterm getMTerm] getName] eq "D" ? [list $label] : {}}]
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || ![dict exists $nets [$output getNet]]} continue
    lappend found {*}[lindex [dict get $nets [$output getNet]] 1]
  }
  return [lsort -unique $found]
}

proc hop_name {origins destinations} {
  set text "[join $origins { and }] to [join $destinations { and }]"
  return [string map {{north row and south row} {both rows}} $text]
}

proc is_repeater {master} {
  global repeater_of
  set name [$master getName]
  if {![dict exists $repeater_of $name]} {
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL" || $cell eq ""} { fail "no Liberty cell for $name" }
    dict set repeater_of $name [expr {[$cell is_buffer] || [$cell is_inverter]}]
  }
  return [dict get $repeater_of $name]
}
set repeater_of {}

proc iterm_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { fail "no place for pin [plain [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]" }
  return [list $x $y]
}

proc hop_kind {origins destinations} {
  if {[lsearch -glob $origins "* row"] >= 0} { return "up" }
  if {[lsearch -glob $destinations "* row"] >= 0} { return "down" }
  return "strip"
}

# A stage runs from a net's driver to one of its loads on the bus, and it
# is named by whether either end is a buffer or inverter. A stage between
# two logic cells of a station adder is no repeater spacing, so it is kept
# apart from those with a repeater at either end.
set stage_names {{driver to load} {driver to repeater} {repeater to load} {repeater to repeater}}

set rows {}
set total_over 0
set total_pins 0
set bus_pins {}
set stage_lengths {}
set repeater_cells {}
set hop_layers {}
set hop_nets {}
set bus_layers {}
set bus_net_count {}
foreach {bus ports stations} $buses {
  set nets [walk $bus $ports [sources_of $bus $ports]]
  if {![dict size $nets]} { fail "$bus has no nets between its stations" }
  set kind {}
  set pin_count {}
  set net_count {}
  set over_count {}
  set worst {}
  dict for {net classes} $nets {
    lassign $classes origins destinations
    set sources {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lappend sources [list $iterm {*}[iterm_place $iterm] [is_repeater [[$iterm getInst] getMaster]]]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} { fail "bus net [plain [$net getName]] reaches output port [plain [$bterm getName]]" }
      lassign [$bterm getFirstPinLocation] found x y
      if {!$found} { fail "no place for port [plain [$bterm getName]]" }
      lappend sources [list $bterm $x $y 0]
    }
    foreach source $sources {
      if {[dict exists $unannotated [terminal_name [lindex $source 0]]]} { fail "bus net [plain [$net getName]] has no parasitics" }
    }
    if {[llength $sources] != 1} { fail "bus net [plain [$net getName]] has [llength $sources] drivers" }
    lassign [lindex $sources 0] driver source_x source_y source_repeater
    set loads {}
    set net_hops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set own [pin_destinations $bus $ports $iterm $nets]
      set on_bus [llength $own]
      if {!$on_bus} { set own $destinations }
      set hop [hop_name $origins $own]
      dict set net_hops $hop 1
      lappend loads [list $iterm [expr {$on_bus ? $own : {}}]]
      dict set kind $hop [hop_kind $origins $own]
      dict set net_count $hop $net 1
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [pin_slew $name]
      dict set bus_pins [plain $name] 1
      dict incr pin_count $hop
      if {$slew > $slew_limit} { dict incr over_count $hop }
      if {![dict exists $worst $hop] || $slew > [lindex [dict get $worst $hop] 0]} {
        dict set worst $hop [list $slew $iterm $net]
      }
      if {$on_bus} {
        lassign [iterm_place $iterm] x y
        set master [[$iterm getInst] getMaster]
        set load_repeater [is_repeater $master]
        set stage [lindex $stage_names [expr {2 * $source_repeater + $load_repeater}]]
        dict lappend stage_lengths [list $bus $hop $stage] [um [expr {abs($x - $source_x) + abs($y - $source_y)}]]
        if {$load_repeater} { dict set repeater_cells [list $bus $hop] [$iterm getInst] [$master getName] }
      }
    }

    if {[dict size $net_hops] == 1} {
      set shares {}
      dict for {layer length} [wire_lengths $net] { dict set shares [list [lindex [dict keys $net_hops] 0] $layer] $length }
    } else {
      set shares [split_wire $net $driver $loads $origins $destinations]
    }
    dict for {key length} $shares {
      lassign $key hop layer
      dict set hop_nets [list $bus $hop] $net 1
      set lengths [expr {[dict exists $hop_layers [list $bus $hop]] ? [dict get $hop_layers [list $bus $hop]] : {}}]
      dict incr lengths $layer $length
      dict set hop_layers [list $bus $hop] $lengths
    }
  }
  if {![dict size $pin_count]} { fail "$bus has no input pins on its hops" }

  set lengths {}
  foreach net [dict keys $nets] {
    dict for {layer length} [wire_lengths $net] { dict incr lengths $layer $length }
  }
  dict set bus_layers $bus $lengths
  dict set bus_net_count $bus [dict size $nets]
  dict for {hop pins} $pin_count {
    set over [expr {[dict exists $over_count $hop] ? [dict get $over_count $hop] : 0}]
    lappend rows [list $bus $hop [dict get $kind $hop] $pins [dict size [dict get $net_count $hop]] $over \
                    {*}[dict get $worst $hop]]
    incr total_over $over
    incr total_pins $pins
  }
}

# Rows by bus, then strip, down and up hops
proc row_order {a b} {
  set buses {broadcast 0 partial_force 1 grid_load 2}
  set kinds {strip 0 down 1 up 2}
  foreach key [list [list $buses 0] [list $kinds 2]] {
    lassign $key ranks index
    set difference [expr {[dict get $ranks [lindex $a $index]] - [dict get $ranks [lindex $b $index]]}]
    if {$difference} { return $difference }
  }
  return [string compare [lindex $a 1] [lindex $b 1]]
}
set rows [lsort -command row_order $rows]

# ----------------------------------------------------------------------------
# Pins over the limit elsewhere
# ----------------------------------------------------------------------------

set design_over [sta::max_slew_violation_count]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set violators [sta::redirect_string_end]
set others {}
set listed 0
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> name slew]} continue
  incr listed
  if {![dict exists $bus_pins $name]} { lappend others [list $name $slew] }
}
if {$listed != $design_over} { fail "slew report lists $listed violators, the timer counts $design_over" }

# ----------------------------------------------------------------------------
# Layers by hop
# ----------------------------------------------------------------------------

set layer_columns {M2 M3 M4 M5 M6 M7}
proc layer_shares {lengths} {
  global layer_columns
  set total 0
  dict for {layer length} $lengths { incr total $length }
  if {$total <= 0} { return {} }
  set shares {}
  set rest $total
  foreach layer $layer_columns {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    lappend shares [expr {100.0 * $length / $total}]
    incr rest -$length
  }
  return [list [um $total] {*}$shares [expr {100.0 * $rest / $total}]]
}

set layer_rows {}
set shown {}
set hop_total {}
foreach row $rows {
  lassign $row bus hop
  set key [list $bus $hop]
  set shares [expr {[dict exists $hop_layers $key] ? [layer_shares [dict get $hop_layers $key]] : {}}]
  if {![llength $shares]} { fail "no routed length on $bus, $hop" }
  lappend layer_rows [list $bus $hop [dict size [dict get $hop_nets $key]] {*}$shares]
  dict set shown $key 1
  dict set hop_total $bus [expr {([dict exists $hop_total $bus] ? [dict get $hop_total $bus] : 0.0) + [lindex $shares 0]}]
}
foreach key [dict keys $hop_layers] {
  if {![dict exists $shown $key]} { fail "routed wire of [lindex $key 0] leads to [lindex $key 1], a hop without pins" }
}
set bus_shares {}
foreach {bus ports stations} $buses {
  set shares [layer_shares [dict get $bus_layers $bus]]
  if {![llength $shares]} { fail "no routed length on $bus" }
  if {abs([dict get $hop_total $bus] - [lindex $shares 0]) > 0.01} {
    fail [format "hops of %s add up to %.1f um of its %.1f um" $bus [dict get $hop_total $bus] [lindex $shares 0]]
  }
  dict set bus_shares $bus $shares
  lappend layer_rows [list $bus "every hop" [dict get $bus_net_count $bus] {*}$shares]
}

# ----------------------------------------------------------------------------
# Repeater spacing and cells by hop
# ----------------------------------------------------------------------------

set spacing_rows {}
set bus_stages {}
foreach row $rows {
  lassign $row bus hop
  set repeated {}
  set parts {}
  foreach stage [lrange $stage_names 1 end] {
    set key [list $bus $hop $stage]
    if {![dict exists $stage_lengths $key]} continue
    lappend repeated {*}[dict get $stage_lengths $key]
    lappend parts $stage [dict get $stage_lengths $key]
  }
  set key [list $bus $hop [lindex $stage_names 0]]
  if {[dict exists $stage_lengths $key]} { lappend parts [lindex $stage_names 0] [dict get $stage_lengths $key] }
  if {![llength $parts]} { fail "no stage on $bus, $hop" }
  if {[llength $repeated]} {
    dict lappend bus_stages $bus {*}$repeated
    set parts [list {with a repeater} $repeated {*}$parts]
  }
  foreach {stage lengths} $parts {
    lassign [spread $lengths] median p90 - high
    lappend spacing_rows [list $bus $hop $stage [llength $lengths] $median $p90 $high]
    set bus ""
    set hop ""
  }
}

set cell_rows {}
set bus_repeaters {}
foreach row $rows {
  lassign $row bus hop
  set cells {}
  if {[dict exists $repeater_cells [list $bus $hop]]} {
    dict for {inst master} [dict get $repeater_cells [list $bus $hop]] { dict incr cells $master }
  }
  set count 0
  set text {}
  foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $cells] {
    incr count $number
    lappend text "$master $number"
  }
  dict incr bus_repeaters $bus $count
  lappend cell_rows [list $bus $hop $count [expr {$count ? [join $text ", "] : "none"}]]
}

# ----------------------------------------------------------------------------
# Summary by bus
# ----------------------------------------------------------------------------

set summaries {}
foreach {bus ports stations} $buses {
  if {![dict exists $bus_stages $bus]} { fail "no repeater on $bus" }
  set shares [dict get $bus_shares $bus]
  set leading {}
  foreach layer $layer_columns share [lrange $shares 1 end-1] { lappend leading [list $layer $share] }
  set leading [lrange [lsort -real -index 1 -decreasing $leading] 0 1]
  set hops [llength [lsearch -all -index 0 -exact $rows $bus]]
  lassign [spread [dict get $bus_stages $bus]] median p90 - high
  lappend summaries [format "BUS %s: %d stations, %d hops, %.1f um routed (%s %.1f%%, %s %.1f%%), %d repeaters, spacing median %.1f p90 %.1f max %.1f um" \
                       $bus [llength [dict get $place_list $bus]] $hops [lindex $shares 0] {*}[join $leading] \
                       [dict get $bus_repeaters $bus] $median $p90 $high]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "Bus slew by hop, mode func, corner SS"
puts $out ""
puts $out "database           $database"
puts $out "parasitics         $spef"
puts $out "partition Liberty  $partition_lib"
puts $out "constraints        $sdc"
puts $out "clocks             propagated"
puts $out "unannotated nets   $unannotated_count drivers in the design, none on a bus"
puts $out "slew limit         [format %.0f $slew_limit] ps, worst of rise and fall at each input pin"
puts $out ""
puts $out [format "%-14s %-42s %-5s %6s %6s %9s %6s  %s" bus hop kind pins nets "worst ps" over "worst pin"]
foreach row $rows {
  lassign $row bus hop kind pins nets over worst iterm net
  set pin_name [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts $out [format "%-14s %-42s %-5s %6d %6d %9.1f %6d  %s" $bus $hop $kind $pins $nets $worst $over $pin_name]
}
puts $out ""
puts $out [format "pins over %.0f ps on the buses  %d of %d" $slew_limit $total_over $total_pins]
puts $out [format "pins over %.0f ps elsewhere     %d" $slew_limit [llength $others]]
foreach other $others {
  lassign $other name slew
  set pin [sta::find_pin $name]
  set master [expr {$pin ne "NULL" && ![get_property $pin is_port] ? [get_property [get_cells -of_objects $pin] ref_name] : "port"}]
  puts $out [format "  %-40s %7.1f ps  %s" $name $slew $master]
}
puts $out ""
puts $out "Worst pin of each hop"
foreach row $rows {
  lassign $row bus hop kind pins nets over worst iterm net
  set pin_name [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set driver "none"
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver "[plain [[$other getInst] getName]]/[[$other getMTerm] getName] ([[[$other getInst] getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] { set driver "port [plain [$bterm getName]]" }
  lassign [$iterm getAvgXY] found x y
  set place [expr {$found ? [format "(%.1f, %.1f)" [um $x] [um $y]] : "unknown"}]
  puts $out ""
  puts $out "  $bus, $hop"
  puts $out [format "    pin      %s  %.1f ps at %s" $pin_name $worst $place]
  puts $out "    net      [plain [$net getName]], driven by $driver"
  puts $out "    layers   [layer_lengths $net] um"
}

puts $out ""
puts $out "Station places, centres of the station registers in um"
puts $out ""
puts $out [format "%-14s %-13s %9s %9s %8s %8s %9s %8s %8s" bus station registers "x median" "x west" "x east" \
             "y median" "y south" "y north"]
foreach row $place_rows {
  puts $out [format "%-14s %-13s %9d %9.1f %8.1f %8.1f %9.1f %8.1f %8.1f" {*}$row]
}

puts $out ""
puts $out "Routed length by hop, share of each layer in %"
puts $out ""
puts $out [format "%-14s %-42s %6s %10s %6s %6s %6s %6s %6s %6s %6s" bus hop nets "length um" {*}$layer_columns other]
foreach row $layer_rows {
  puts $out [format "%-14s %-42s %6d %10.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f" {*}$row]
}

puts $out ""
puts $out "Repeater spacing by hop, Manhattan distance from driver pin to load pin in um"
puts $out ""
puts $out [format "%-14s %-42s %-20s %6s %8s %8s %8s" bus hop stage count median p90 max]
foreach row $spacing_rows {
  puts $out [format "%-14s %-42s %-20s %6d %8.1f %8.1f %8.1f" {*}$row]
}

puts $out ""
puts $out "Repeater cells by hop"
puts $out ""
puts $out [format "%-14s %-42s %9s  %s" bus hop repeaters cells]
foreach row $cell_rows {
  puts $out [format "%-14s %-42s %9d  %s" {*}$row]
}

puts $out ""
puts $out "Summary by bus"
puts $out ""
foreach line $summaries { puts $out $line }
close $out

puts "wrote $report"
foreach line $summaries { puts $line }
puts [format "BUS SLEW: %d of %d bus pins over %.0f ps, %d elsewhere" $total_over $total_pins $slew_limit [llength $others]]
