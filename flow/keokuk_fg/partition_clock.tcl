# ============================================================================
# partition_clock.tcl
# Partition clock arrivals against the top's registers
# ============================================================================

# ----------------------------------------------------------------------------
# Partition insertion delay
# ----------------------------------------------------------------------------

# The partition hands off, beside each Liberty view, a table of its
# registers' mean clock arrival against the slew at its clk pin
# (write_views.tcl). A partition register is taken to see its clk pin plus
# that table at the pin's slew. Up to run R3 the figure was the mean of the
# view's max_clock_tree_path rise and fall, 177.4 ps at SS, where the
# registers' mean lies at 165 ps for the 31 ps of slew that the tree gives
# the north row, so the partitions came out about 12 ps early at SS.
proc partition_table {corner} {
  set suffix [dict get {slow _slow.lib fast _fast.lib} $corner]
  set files  [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach path $files {
    if {![string match *bank_partition$suffix $path]} continue
    set table_path [string range $path 0 end-4]_clock.txt
    if {![file readable $table_path]} {
      utl::error FLW 964 "no clock arrival table $table_path beside $path"
    }
    set channel [open $table_path]
    set rows {}
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*(#|$)} $line]} continue
      if {![regexp {^\s*([0-9.]+)\s+([-0-9.]+)\s*$} $line -> slew arrival]} {
        utl::error FLW 973 "unparsed line in $table_path: $line"
      }
      lappend rows [list $slew $arrival]
    }
    close $channel
    if {[llength $rows] < 2} {
      utl::error FLW 974 "fewer than two rows in $table_path"
    }
    return $rows
  }
  utl::error FLW 965 "no $corner Liberty view of bank_partition"
}

# Linear between the table's rows, held at its ends
proc partition_insertion {corner slew} {
  set rows [dict get $::partition_tables $corner]
  lassign [lindex $rows 0] low_slew low_arrival
  if {$slew <= $low_slew} { return $low_arrival }
  foreach row [lrange $rows 1 end] {
    lassign $row high_slew high_arrival
    if {$slew <= $high_slew} {
      return [expr {$low_arrival + ($high_arrival - $low_arrival) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
    }
    set low_slew $high_slew
    set low_arrival $high_arrival
  }
  return $low_arrival
}

# Rising slew at a pin in ps: the slow corner's is the largest of all, the
# fast corner's the smallest.
proc pin_slew {name corner} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [expr {[$vertex slew rise [expr {$corner eq "slow" ? "max" : "min"}]] * 1e12}]
}

# ORFS sources this hook inside a procedure, so the tables are global.
set ::partition_tables [dict create]
foreach corner {slow fast} {
  dict set ::partition_tables $corner [partition_table $corner]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc partition_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bank_partition"} {
      lappend pins [$inst getName]/clk
    }
  }
  return [lsort -dictionary $pins]
}

# Midway between early and late arrival of the rising edge, in ps
proc pin_arrival {name corner} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# Partition register arrival less top register mean, per partition
proc partition_offsets {corner} {
  set top_mean [mean_clock_arrival clk $corner]
  set offsets {}
  foreach pin [partition_pins] {
    dict set offsets $pin [expr {[pin_arrival $pin $corner] + [partition_insertion $corner [pin_slew $pin $corner]] - $top_mean}]
  }
  return $offsets
}

proc report_balance {label} {
  foreach corner {slow fast} {
    set offsets [partition_offsets $corner]
    set values [dict values $offsets]
    set insertions [lmap pin [partition_pins] {partition_insertion $corner [pin_slew $pin $corner]}]
    utl::info FLW 966 [format "%s, %s: top registers %.1f ps, partition insertion %.1f to %.1f ps, partition registers %+.1f to %+.1f ps from the top's" \
      $label $corner [mean_clock_arrival clk $corner] [tcl::mathfunc::min {*}$insertions] [tcl::mathfunc::max {*}$insertions] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    set each {}
    dict for {pin offset} $offsets {
      lappend each [format "%s %+.1f" [lindex [split $pin /] 0] $offset]
    }
    utl::info FLW 972 "$label, $corner: [join $each {, }]"
  }
}

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

proc driver_input {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      foreach input [[$other getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return $input }
      }
    }
  }
  return ""
}

# The clock path from a pin up to the port, as the input pins on it
proc clock_path {iterm} {
  set path [list $iterm]
  while {[set iterm [driver_input $iterm]] ne ""} {
    lappend path $iterm
  }
  return $path
}

# Register tree root: the first input on a clk register's clock path that
# lies on a net of the partitions' clock path.
proc register_root {} {
  set block [ord::get_db_block]
  set shared {}
  foreach iterm [clock_path [$block findITerm [lindex [partition_pins] 0]]] {
    lappend shared [[$iterm getNet] getName]
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach iterm [clock_path [$inst findITerm CLK]] {
      if {[[$iterm getNet] getName] in $shared} {
        return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  utl::error FLW 967 "no register tree root apart from the partitions' branch"
}
