# ============================================================================
# bus_slew.tcl
# Input slew along each hop of the top's buses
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
# Slew at every input pin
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
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "unrouted" }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} continue
      dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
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

proc hop_kind {origins destinations} {
  if {[lsearch -glob $origins "* row"] >= 0} { return "up" }
  if {[lsearch -glob $destinations "* row"] >= 0} { return "down" }
  return "strip"
}

set rows {}
set total_over 0
set total_pins 0
set bus_pins {}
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
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
    }
    foreach bterm [$net getBTerms] { lappend drivers [plain [$bterm getName]] }
    foreach driver $drivers {
      if {[dict exists $unannotated $driver]} { fail "bus net [plain [$net getName]] has no parasitics" }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set own [pin_destinations $bus $ports $iterm $nets]
      if {![llength $own]} { set own $destinations }
      set hop [hop_name $origins $own]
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
    }
  }
  if {![dict size $pin_count]} { fail "$bus has no input pins on its hops" }
  dict for {hop pins} $pin_count {
    set over [expr {[dict exists $over_count $hop] ? [dict get $over_count $hop] : 0}]
    lappend rows [list $bus $hop [dict get $kind $hop] $pins [dict size [dict get $net_count $hop]] $over \
                    {*}[dict get $worst $hop]]
    incr total_over $over
    incr total_pins $pins
  }
}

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
# Report
# ----------------------------------------------------------------------------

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
close $out

puts "wrote $report"
puts [format "BUS SLEW: %d of %d bus pins over %.0f ps, %d elsewhere" $total_over $total_pins $slew_limit [llength $others]]
