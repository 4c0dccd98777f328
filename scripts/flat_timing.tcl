# ============================================================================
# flat_timing.tcl
# Flat timing of the top and its partitions
# ============================================================================

set root          [file dirname [file dirname [file normalize [info script]]]]
set session_start [clock milliseconds]

proc fail {message} {
  puts "ERROR $message"
  puts "FLAT FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env(FLAT_$name)] || $::env(FLAT_$name) eq ""} {
    fail "FLAT_$name is not set"
  }
  return $::env(FLAT_$name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path] || [file size $path] == 0} {
    fail "$name: $path is missing or empty"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# One mode and corner a session, from flat_timing.sh
set mode              [setting MODE]
set corner            [setting CORNER]
set report_dir        [setting REPORT_DIR]
set top_netlist       [input_file TOP_NETLIST]
set top_spef          [input_file TOP_SPEF]
set partition_netlist [input_file PARTITION_NETLIST]
set partition_spef    [input_file PARTITION_SPEF]
set ideal_clocks      [setting IDEAL_CLOCKS]

if {$mode ni {func shift}}               { fail "unknown mode $mode" }
if {$corner ni {SS FF}}                  { fail "unknown corner $corner" }
if {$ideal_clocks ni {0 1}}              { fail "FLAT_IDEAL_CLOCKS must be 0 or 1" }
foreach name {FUNC_INPUT_BUDGET FUNC_OUTPUT_BUDGET SHIFT_BUDGET} {
  if {![string is double -strict [setting $name]]} { fail "FLAT_$name is no number" }
}
file mkdir $report_dir
set report           [file join $report_dir flat_${mode}_${corner}.rpt]
set paths            [file join $report_dir flat_${mode}_${corner}_paths.rpt]
set unannotated_list [file join $report_dir flat_${mode}_${corner}_unannotated.rpt]
file delete -force $report $paths $unannotated_list

# ----------------------------------------------------------------------------
# Budgets (ps)
# ----------------------------------------------------------------------------

# Partition port budgets count from the mean clock arrival at the partition's
# own registers. The partition's sign-off charges the clock uncertainty to its
# own share, so an output must reach its pin by period - output_max - setup
# uncertainty, and may change no earlier than output_min + hold uncertainty.
set setup_uncertainty 30.0
set hold_uncertainty  10.0
if {$mode eq "func"} {
  set input_max  [setting FUNC_INPUT_BUDGET]
  set input_min  20.0
  set output_max [setting FUNC_OUTPUT_BUDGET]
  set output_min 0.0
} else {
  set input_max  [setting SHIFT_BUDGET]
  set input_min  20.0
  set output_max [setting SHIFT_BUDGET]
  set output_min 0.0
}

# Port groups of the partition: name, direction, ports, bus of the plan, and
# the modes that budget the group, each with its pins timed or constant. The
# scan ports have no budget in func, where scan_en holds every flop on its
# functional input. part_id is tied at the top and scan_en is held at 1 in
# shift, so both are constant wherever they are budgeted.
set port_groups {
  {broadcast     in  {bcast_valid bcast_data[*]}             1  {func timed    shift timed}}
  {partial_force out {psum_valid psum_data[*]}               1  {func timed    shift timed}}
  {grid_load     in  {load_valid load_addr[*] load_data[*]}  1  {func timed    shift timed}}
  {reset         in  {rst_n}                                 0  {func timed    shift timed}}
  {position      in  {part_id[*]}                            0  {func constant shift constant}}
  {scan_in       in  {scan_in[*]}                            0  {shift timed}}
  {scan_enable   in  {scan_en}                               0  {shift constant}}
  {scan_out      out {scan_out[*]}                           0  {shift timed}}
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The releases are the ones that the flow's corners name.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}

# The SRAM has a typical view only, used at both corners.
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
foreach library $libraries {
  if {![file readable $library]} { fail "missing Liberty $library" }
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $partition_netlist
read_verilog $top_netlist
if {[catch {link_design keokuk_fg} message]} { fail "link_design keokuk_fg: $message" }

# Every partition copy must link to the partition's netlist, and every other
# unknown master must be a physical-only cell.
set partitions {}
foreach index {0 1 2 3 4 5 6 7} {
  set instance [get_cells -quiet u_part$index]
  if {[llength $instance] != 1} { fail "u_part$index is missing from the top" }
  if {![get_property $instance is_hierarchical]} { fail "u_part$index did not link to bank_partition" }
  lappend partitions u_part$index
}
set unknown {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  set master [get_property $instance ref_name]
  if {[dict exists $unknown $master]} continue
  if {[llength [get_lib_cells -quiet */$master]] == 0} { dict set unknown $master 1 }
}
foreach master [dict keys $unknown] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { fail "no Liberty cell for $master" }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[catch {read_spef $top_spef} message]} { fail "read_spef $top_spef: $message" }
foreach instance $partitions {
  if {[catch {read_spef -path $instance $partition_spef} message]} { fail "read_spef -path $instance: $message" }
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "unparsed parasitic annotation report"
}
sta::redirect_file_begin $unannotated_list
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# A driver without parasitics passes only when its net has no load, such as
# the dummy loads of the partition's clock tree or an unread input port.
set fp [open $unannotated_list r]
foreach line [split [read $fp] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name not found"
  }
  if {![llength $net]} continue
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      fail "net of $name has loads but no parasitics"
    }
  }
}
close $fp

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's mode SDC is read from the project root, as sign-off reads it.
set clock_tree_built [expr {$ideal_clocks ? 0 : 1}]
set sdc [file join $root constraints keokuk_fg.${mode}.sdc]
if {![file readable $sdc]} { fail "missing $sdc" }
set here [pwd]
cd $root
source $sdc
cd $here

# The partition's own SDC derates its SRAMs, which the top's SDC, written
# for the partition's Liberty, never sees.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set period [get_property [get_clocks clk] period]

# ----------------------------------------------------------------------------
# Mean clock arrival at each partition's registers
# ----------------------------------------------------------------------------

# SRAMs are no register of the mean, as in the partition's own sign-off.
# With ideal clocks every register is clocked at the edge itself.
set means {}
set counts {}
set sums {}
set latencies [::clock_arrival::latencies {fakeram_256x64}]
if {![dict exists $latencies clk]} { fail "clk reaches no register" }
dict for {pin corners} [dict get $latencies clk] {
  set name [get_full_name $pin]
  if {![regexp {^(u_part\d)/} $name -> instance]} { set instance top }
  set time [expr {$ideal_clocks ? 0.0 : [lindex [dict values $corners] 0]}]
  dict incr counts $instance
  dict set sums $instance [expr {[dict exists $sums $instance] ? [dict get $sums $instance] + $time : $time}]
}
foreach instance [concat $partitions top] {
  if {![dict exists $counts $instance]} { fail "clk reaches no register of $instance" }
  dict set means $instance [sta::time_sta_ui [expr {[dict get $sums $instance] / [dict get $counts $instance]}]]
}

# ----------------------------------------------------------------------------
# Mean clock arrival at the top's port registers of each bus
# ----------------------------------------------------------------------------

# The top's registers that launch a bus into the partitions (the fan-in of
# its partition inputs) or capture it from them (the fan-out of its
# partition outputs). At SS the eight partitions' means and these three are
# held within clock_window of one another (Keokuk-FG Specification, section
# 6.4, after the plan).
set clock_window 20.0
set bus_ports {
  broadcast     in  {bcast_valid bcast_data[*]}
  partial_force out {psum_valid psum_data[*]}
  grid_load     in  {load_valid load_addr[*] load_data[*]}
}
# The graph is walked from the partition's cells on each port net: back
# through the top's cells to the register whose clock-to-output edge drives
# an input, and forward to the register whose setup check reads an output.
proc edge_roles {vertex direction} {
  set roles {}
  set edges [expr {$direction eq "in" ? [$vertex in_edge_iterator] : [$vertex out_edge_iterator]}]
  while {[$edges has_next]} {
    set edge [$edges next]
    lappend roles [list [$edge role] [expr {$direction eq "in" ? [[$edge from] pin] : [[$edge to] pin]}]]
  }
  $edges finish
  return $roles
}

proc port_registers {start_pins direction} {
  set registers {}
  set visited {}
  set pending $start_pins
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} continue
    foreach entry [edge_roles $vertex [expr {$direction eq "in" ? "in" : "out"}]] {
      lassign $entry role next
      set next_name [get_full_name $next]
      if {[regexp {^u_part\d/} $next_name]} continue
      set next_vertex [lindex [$next vertices] 0]
      if {$next_vertex eq ""} continue
      set next_roles [lmap item [edge_roles $next_vertex in] {lindex $item 0}]
      if {$direction eq "in" && "Reg Clk to Q" in $next_roles} {
        dict set registers [get_full_name [get_cells -of_objects $next]] 1
      } elseif {$direction eq "out" && "setup" in $next_roles} {
        dict set registers [get_full_name [get_cells -of_objects $next]] 1
      } else {
        lappend pending $next
      }
    }
  }
  return [dict keys $registers]
}

set port_means {}
foreach {bus direction patterns} $bus_ports {
  set starts {}
  foreach instance $partitions {
    foreach pattern $patterns {
      foreach port [get_pins -quiet $instance/$pattern] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
          if {[get_property $pin is_hierarchical]} continue
          if {[get_property $pin direction] eq [expr {$direction eq "in" ? "input" : "output"}]} { lappend starts $pin }
        }
      }
    }
  }
  if {![llength $starts]} { fail "$bus: no partition cell on its port nets" }
  set registers {}
  foreach name [port_registers $starts $direction] {
    if {[llength [get_pins -quiet $name/CLK]] == 1} { dict set registers $name 1 }
  }
  if {![dict size $registers]} { fail "$bus: no port register of the top found" }
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies clk] {
    set name [get_full_name $pin]
    if {![regexp {^(.*)/CLK$} $name -> cell] || ![dict exists $registers $cell]} continue
    set sum [expr {$sum + ($ideal_clocks ? 0.0 : [lindex [dict values $corners] 0])}]
    incr count
  }
  if {$count != [dict size $registers]} {
    fail "$bus: [dict size $registers] port registers of the top, [expr {$count}] with a clock arrival"
  }
  dict set port_means $bus [list [sta::time_sta_ui [expr {$sum / $count}]] $count]
}
set window_values [lmap instance $partitions {dict get $means $instance}]
foreach {bus figure} $port_means { lappend window_values [lindex $figure 0] }
set window_low  [tcl::mathfunc::min {*}$window_values]
set window_high [tcl::mathfunc::max {*}$window_values]
set window      [expr {$window_high - $window_low}]

# ----------------------------------------------------------------------------
# Port arrivals against the budgets
# ----------------------------------------------------------------------------

# A port has no node of its own in the flat graph, so its arrival is read at
# the partition's cells on the port net: the loads of an input, the driver of
# an output. The short wire between that cell and the pin is counted on the
# top's side of an input and left out of an output.
proc pin_figure {pin property pick} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} { lappend values $value }
  }
  if {![llength $values]} { return "" }
  return [tcl::mathfunc::$pick {*}$values]
}

set budget_rows {}
set bus_rows {}
set unread_rows {}
set errors {}
foreach group $port_groups {
  lassign $group name direction patterns is_bus modes
  if {![dict exists $modes $mode]} {
    lappend budget_rows [list $name $direction "no budget in $mode"]
    continue
  }
  set expected [dict get $modes $mode]
  if {$direction eq "in"} {
    set late_limit  $input_max
    set early_limit $input_min
  } else {
    set late_limit  [expr {$period - $output_max - $setup_uncertainty}]
    set early_limit [expr {$output_min + $hold_uncertainty}]
  }
  set worst_late  ""
  set worst_early ""
  set worst_setup ""
  set worst_hold  ""
  set timed 0
  set constant 0
  set unread 0
  set stray {}
  foreach instance $partitions {
    set mean [dict get $means $instance]
    foreach pattern $patterns {
      foreach port [get_pins -quiet $instance/$pattern] {
        set port_name [get_full_name $port]
        set net [get_nets -quiet $port_name]
        if {[llength $net] != 1} { fail "no net behind $port_name" }
        set cells {}
        foreach pin [get_pins -quiet -of_objects $net] {
          if {[get_property $pin is_hierarchical]} continue
          if {[get_property $pin direction] eq [expr {$direction eq "in" ? "input" : "output"}]} { lappend cells $pin }
        }
        if {![llength $cells]} {
          if {$direction eq "out"} { fail "no partition cell drives $port_name" }
          incr unread
          continue
        }

        # Constant pins
        set is_constant 1
        foreach pin $cells {
          if {[sta::pin_sim_logic_value $pin] ni {0 1}} { set is_constant 0 }
        }
        if {$is_constant || $expected eq "constant"} {
          if {$is_constant} { incr constant }
          if {$is_constant != ($expected eq "constant")} { lappend stray $port_name }
          continue
        }

        # Timed pins
        set port_timed 0
        foreach pin $cells {
          set late  [pin_figure $pin arrival_max max]
          set early [pin_figure $pin arrival_min min]
          if {$late eq "" || $early eq ""} continue
          set port_timed 1
          set slack_setup [get_property $pin slack_max]
          set slack_hold  [get_property $pin slack_min]
          set late  [expr {$late - $mean}]
          set early [expr {$early - $mean}]
          if {$worst_late eq "" || $late > [lindex $worst_late 0]} { set worst_late [list $late $port_name] }
          if {$worst_early eq "" || $early < [lindex $worst_early 0]} { set worst_early [list $early $port_name] }
          if {[string is double -strict $slack_setup] && abs($slack_setup) < 1e20 &&
              ($worst_setup eq "" || $slack_setup < [lindex $worst_setup 0])} {
            set worst_setup [list $slack_setup $port_name]
          }
          if {[string is double -strict $slack_hold] && abs($slack_hold) < 1e20 &&
              ($worst_hold eq "" || $slack_hold < [lindex $worst_hold 0])} {
            set worst_hold [list $slack_hold $port_name]
          }
        }
        if {$port_timed} { incr timed } else { lappend stray $port_name }
      }
    }
  }
  lappend unread_rows [list $name $unread]
  if {[llength $stray]} {
    lappend errors "$name: [llength $stray] port pins are not $expected in $mode, first [lindex $stray 0]"
  }

  if {$expected eq "constant"} {
    lappend budget_rows [list $name $direction "constant in $mode, $constant pins"]
    continue
  }
  if {!$timed} {
    lappend errors "$name: no timed port pin in $mode"
    lappend budget_rows [list $name $direction "untimed in $mode"]
    continue
  }
  set late_margin  [expr {$late_limit - [lindex $worst_late 0]}]
  set early_margin [expr {[lindex $worst_early 0] - $early_limit}]
  if {$late_margin < 0} {
    lappend errors [format "%s: late %.1f ps at %s against %.1f ps, margin %.1f ps" \
                      $name {*}$worst_late $late_limit $late_margin]
  }
  if {$early_margin < 0} {
    lappend errors [format "%s: early %.1f ps at %s against %.1f ps, margin %.1f ps" \
                      $name {*}$worst_early $early_limit $early_margin]
  }
  lappend budget_rows [list $name $direction $timed $late_limit {*}$worst_late $late_margin \
                            $early_limit {*}$worst_early $early_margin]
  if {$is_bus} {
    if {$worst_setup eq "" || $worst_hold eq ""} { fail "$name: unconstrained through the partition ports" }
    lappend bus_rows [list $name $worst_setup $worst_hold]
  }
}

# ----------------------------------------------------------------------------
# Overall slack
# ----------------------------------------------------------------------------

set worst_setup_all [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold_all  [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach value [list $worst_setup_all $worst_hold_all] {
  if {![string is double -strict $value] || abs($value) > 1e20} { fail "no constrained path in the design" }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set seconds [expr {([clock milliseconds] - $session_start) / 1000.0}]
set out [open $report w]
puts $out "Flat timing, mode $mode, corner $corner"
puts $out ""
puts $out "top netlist        $top_netlist"
puts $out "top parasitics     $top_spef"
puts $out "partition netlist  $partition_netlist"
puts $out "partition SPEF     $partition_spef (each of [llength $partitions] copies)"
puts $out "clocks             [expr {$ideal_clocks ? {ideal} : {propagated}}]"
puts $out "unannotated nets   $unannotated drivers"
puts $out "period             [format %.1f $period] ps"
puts $out "input delay        [format {max %.1f ps, min %.1f ps} $input_max $input_min]"
puts $out "output delay       [format {max %.1f ps, min %.1f ps} $output_max $output_min]"
puts $out "run time           [format %.0f $seconds] s"
puts $out ""
puts $out "Mean clock arrival at the registers (ps)"
puts $out ""
foreach instance [concat top $partitions] {
  puts $out [format "  %-8s  %8.1f  (%d registers)" $instance [dict get $means $instance] [dict get $counts $instance]]
}
puts $out ""
puts $out "Mean clock arrival at the top's port registers of each bus (ps)"
puts $out ""
dict for {bus figure} $port_means {
  puts $out [format "  %-14s  %8.1f  (%d registers)" $bus {*}$figure]
}
puts $out ""
puts $out [format "Clock window, partitions and port registers  %.1f ps (%.1f to %.1f ps)%s" \
             $window $window_low $window_high \
             [expr {$corner eq "SS" ? [format ", limit %.1f ps at SS" $clock_window] : ", not judged at FF"}]]
puts $out ""
puts $out "Bus slack through the partition ports (ps)"
puts $out ""
puts $out [format "  %-14s  %9s  %-28s  %9s  %-28s" bus setup "worst port" hold "worst port"]
foreach row $bus_rows {
  lassign $row name setup hold
  puts $out [format "  %-14s  %9.1f  %-28s  %9.1f  %-28s" $name {*}$setup {*}$hold]
}
puts $out ""
puts $out "Partition port budgets, arrival after the partition's mean clock arrival (ps)"
puts $out ""
puts $out [format "  %-14s  %-3s  %5s  %6s  %8s  %-28s  %7s  %6s  %8s  %-28s  %7s" \
             ports dir pins "late<" worst port margin "early>" worst port margin]
foreach row $budget_rows {
  if {[llength $row] == 3} {
    puts $out [format "  %-14s  %-3s  %s" {*}$row]
    continue
  }
  puts $out [format "  %-14s  %-3s  %5d  %6.1f  %8.1f  %-28s  %7.1f  %6.1f  %8.1f  %-28s  %7.1f" {*}$row]
}
foreach row $unread_rows {
  lassign $row name unread
  if {$unread} { puts $out "  $name: $unread port pins over all copies are read by no cell of the partition" }
}
puts $out ""
puts $out [format "Worst setup slack  %9.1f ps" $worst_setup_all]
puts $out [format "Worst hold slack   %9.1f ps" $worst_hold_all]
close $out

# Worst path of each bus and overall
sta::redirect_file_begin $paths
foreach group $port_groups {
  lassign $group name direction patterns is_bus
  if {!$is_bus} continue
  set through {}
  foreach pattern $patterns { lappend through {*}[get_pins -quiet u_part*/$pattern] }
  foreach delay {max min} {
    puts "==== $name, [expr {$delay eq {max} ? {setup} : {hold}}]"
    report_checks -path_delay $delay -through $through -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
}
puts "==== overall, setup"
report_checks -path_delay max -format full_clock_expanded -digits 1 -group_path_count 5
puts "==== overall, hold"
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 5
sta::redirect_file_end

set failures 0
set fp [open $report r]
puts [read $fp]
close $fp
foreach row $bus_rows {
  lassign $row name setup hold
  foreach {check slack} [list setup [lindex $setup 0] hold [lindex $hold 0]] {
    if {$slack ne "" && $slack < 0} { puts "ERROR $name: negative $check slack [format %.1f $slack] ps"; incr failures }
  }
}
foreach message $errors { puts "ERROR $message"; incr failures }
if {$corner eq "SS" && !$ideal_clocks && $window > $clock_window} {
  puts [format "ERROR clock window %.1f ps at SS against %.1f ps (%.1f to %.1f ps)" $window $clock_window $window_low $window_high]
  incr failures
}
if {$worst_setup_all < 0} { puts "ERROR negative setup slack [format %.1f $worst_setup_all] ps"; incr failures }
if {$worst_hold_all < 0}  { puts "ERROR negative hold slack [format %.1f $worst_hold_all] ps"; incr failures }

if {$failures} {
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
exit 0
