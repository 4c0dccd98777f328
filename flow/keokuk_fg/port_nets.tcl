# ============================================================================
# port_nets.tcl
# Port nets named after their ports
# ============================================================================

# The scan stitch of runs T06 and before buffered each scan_out port by
# moving the port to a new net, and left the port's own name on the net of
# the logic ahead of the buffer. The netlist written from the database then
# reads that net as the port, which gives a loop through the buffer and two
# drivers on the port. Names only change here: the logic's net takes the
# name scan_output_logicN and the port's net the port's name. The scan
# stitch now keeps the port on its net, so a database built after it needs
# no change.

proc port_nets_repair {} {
  set block   [ord::get_db_block]
  set renamed 0
  for {set chain 0} {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
    set port_net [$port getNet]
    set name     [$port getName]
    if {[$port_net getName] eq $name} continue
    set logic_net [$block findNet $name]
    if {$logic_net ne "NULL"} {
      if {[$block findNet "scan_output_logic$chain"] ne "NULL"} {
        utl::error FLW 1140 "net scan_output_logic$chain exists already"
      }
      $logic_net rename "scan_output_logic$chain"
    }
    $port_net rename $name
    incr renamed
  }
  utl::info FLW 1141 "Port nets renamed after their scan_out ports: $renamed"
}

# Run on its own, the script repairs the database that PORT_NETS_DB names in
# place; sourced from a flow step, it repairs the loaded design.
if {[info exists ::env(PORT_NETS_DB)]} {
  read_db $::env(PORT_NETS_DB)
  port_nets_repair
  write_db $::env(PORT_NETS_DB)
} else {
  port_nets_repair
}
