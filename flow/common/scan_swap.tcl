# ============================================================================
# scan_swap.tcl
# Replace every plain flip-flop by its scan twin
# ============================================================================

# scan_replace crashes on ASAP7, so each DFFHQNxN is rebuilt here as SDFHxN of
# the same flavour. Both give QN = !D with SE low. The new cell keeps the
# name and the nets of the old one, SE goes to scan_en, and SI stays open
# until the chains are stitched. Clock gates and macros hold no scan state.
#
# The stages of every synchronizer keep their plain cell and stay off the
# chains. They are found by module, not by name: every instance of a module
# in SCAN_SYNC_MODULES is looked up in the hierarchical netlist from
# synthesis, and each flop under it is kept. Synthesis names each instance's
# copy of a module <module>$<instance path>, so the module is the part of the
# name before the first '$'. A new instance of a wrapper is therefore kept
# without any change here.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Module definitions of a structural netlist: module -> {type instance ...}
proc netlist_modules {path} {
  set channel [open $path]
  set modules [dict create]
  set current ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> name]} {
      set current $name
      dict set modules $current {}
    } elseif {[regexp {^\s*endmodule} $line]} {
      set current ""
    } elseif {$current ne "" &&
              [regexp {^\s*\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type instance]} {
      dict lappend modules $current $type $instance
    }
  }
  close $channel
  return $modules
}

# Hierarchical paths of every instance of the given modules below a module
proc wrapper_paths {modules module prefix wrappers} {
  set paths {}
  foreach {type instance} [dict get $modules $module] {
    if {[regsub {\$.*} $type ""] in $wrappers} {
      lappend paths $prefix$instance
    } elseif {[dict exists $modules $type]} {
      lappend paths {*}[wrapper_paths $modules $type $prefix$instance/ $wrappers]
    }
  }
  return $paths
}

set wrappers {}
if {[info exists ::env(SCAN_SYNC_MODULES)]} {
  set wrappers $::env(SCAN_SYNC_MODULES)
}
set netlist [file join $::env(RESULTS_DIR) 1_2_yosys.v]
set modules [netlist_modules $netlist]
if {![dict exists $modules $::env(DESIGN_NAME)]} {
  utl::error FLW 903 "Module $::env(DESIGN_NAME) not found in $netlist"
}
set synchronizers [wrapper_paths $modules $::env(DESIGN_NAME) "" $wrappers]
set stages [dict create]
foreach path $synchronizers { dict set stages $path 0 }

set swapped  0
set kept     0
set unusable {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential]} continue
  if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
  set skip 0
  foreach path $synchronizers {
    if {[string first $path/ $name] == 0} {
      dict incr stages $path
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
    lappend unusable "$name ($master)"
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# A wrapper whose stages are not found under its name would leave them swapped
dict for {path count} $stages {
  if {$count == 0} {
    utl::error FLW 904 "No flop found under synchronizer $path"
  }
  utl::info FLW 905 "Synchronizer $path: $count stages kept plain"
}
if {[llength $unusable]} {
  utl::error FLW 901 "No scan twin for [llength $unusable] flops: [lrange $unusable 0 9]"
}
utl::info FLW 902 "Scan swap: $swapped flops now SDFH, $kept kept plain in [llength $synchronizers] synchronizers of $wrappers, SI open on each"
