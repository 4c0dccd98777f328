# ============================================================================
# corridor_stage.tcl
# ECO hook of the corridor stage: clock trim, port budgets, nets off the
# bus plan's corridors
# ============================================================================

# The partitions' clock arrivals are trimmed into the window at SS first
# (clock_trim.tcl), and the port budgets are then set for the repair that
# follows in eco.tcl (port_budgets.tcl), as in the first ECO pass.
source [file join $::env(PROJECT_ROOT) flow keokuk_fg clock_trim.tcl]
source [file join $::env(PROJECT_ROOT) flow keokuk_fg port_budgets.tcl]

# CORRIDOR_NETS names a file written by scripts/bus_plan.py --nets-out on
# the stage's input: the bus nets with a wire outside the plan's corridors.
# Their wires are destroyed and routed again (eco.tcl reads
# ECO_REROUTE_NETS), under the closure that bus_corridors.tcl gives the
# global router.
set corridor_file $::env(CORRIDOR_NETS)
if {![file readable $corridor_file]} {
  utl::error FLW 1203 "no list of nets to reroute: $corridor_file"
}
set corridor_nets {}
set channel [open $corridor_file]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[[ord::get_db_block] findNet $line] eq "NULL"} {
    utl::error FLW 1204 "$corridor_file names $line, which is not a net of the input"
  }
  lappend corridor_nets $line
}
close $channel
set ::env(ECO_REROUTE_NETS) [concat [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : {}}] \
  $corridor_nets]
utl::info FLW 1205 "Corridor stage: [llength $corridor_nets] nets off the bus plan's corridors to reroute"
