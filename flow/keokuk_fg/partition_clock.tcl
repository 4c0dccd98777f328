# ============================================================================
# partition_clock.tcl
# Partition clock arrivals against the top's registers
# ============================================================================

# ----------------------------------------------------------------------------
# Partition insertion delay
# ----------------------------------------------------------------------------

# The partition view gives its clock tree as min_ and max_clock_tree_path arcs
# on clk. The mean of the max arcs' rise and fall lies within 3 ps of the
# partition's own mean register arrival at SS and FF, so a partition register
# is taken to see its clk pin plus that figure.
proc partition_insertion {corner} {
  set suffix [dict get {slow _slow.lib fast _fast.lib} $corner]
  set files  [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach path $files {
    if {![string match *bank_partition$suffix $path]} continue
    set channel [open $path]
    set text [read $channel]
    close $channel
    set clock_pin [string range $text [string first {pin("clk")} $text] end]
    set arc [string range $clock_pin [string first max_clock_tree_path $clock_pin] end]
    if {![regexp {cell_rise[^"]*"([-0-9.]+)".*?cell_fall[^"]*"([-0-9.]+)"} $arc -> rise fall]} {
      utl::error FLW 964 "no max_clock_tree_path on clk in $path"
    }
    return [expr {($rise + $fall) / 2.0}]
  }
  utl::error FLW 965 "no $corner Liberty view of bank_partition"
}

# ORFS sources this hook inside a procedure, so the figures are global.
set ::partition_insertion [dict create]
foreach corner {slow fast} {
  dict set ::partition_insertion $corner [partition_insertion $corner]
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
    dict set offsets $pin [expr {[pin_arrival $pin $corner] + [dict get $::partition_insertion $corner] - $top_mean}]
  }
  return $offsets
}

proc report_balance {label} {
  foreach corner {slow fast} {
    set offsets [partition_offsets $corner]
    set values [dict values $offsets]
    utl::info FLW 966 [format "%s, %s: top registers %.1f ps, partition insertion %.1f ps, partition registers %+.1f to %+.1f ps from the top's" \
      $label $corner [mean_clock_arrival clk $corner] [dict get $::partition_insertion $corner] \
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
