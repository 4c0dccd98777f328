# ============================================================================
# keokuk_fg.func.sdc
# Top-level constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 943  [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and test mode are off in functional mode, so scan_out is held at
# 0 and both reset synchronizers are in the path. The implementation flow sets
# scan_enable_free and leaves scan_en live, so that its tree is built and the
# shift paths get repaired.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The partition's Liberty view gives each output one arc from clk, and
# write_timing_model takes it from the late path. The early derate on it
# stands for the early path: in the partition alone, with 40 ps of slew at
# clk, the earliest arrival at psum_data[50] is 0.849 of the latest at SS and
# 0.869 at FF (views of run R3). Flat timing reads the partition's own cells,
# where no such cell is found, and keeps the 5% above.
set partition_cells [get_lib_cells -quiet */bank_partition]
if {[llength $partition_cells]} {
  set_timing_derate -early 0.85 -cell_delay $partition_cells
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The partition abstract sets no slew limit on its pins, so the top's wires
# to them are held to one here.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]

# Atom in, west edge
set_input_delay  {*}$core_outside -max 380 [get_ports {atom_valid atom_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {atom_valid atom_data[*]}]
set_output_delay {*}$core_outside -max 380 [get_ports atom_ready]
set_output_delay {*}$core_outside -min 0   [get_ports atom_ready]

# Force out, west edge
set_output_delay {*}$core_outside -max 470 [get_ports {force_valid force_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {force_valid force_data[*]}]

# Grid load, north edge
set_input_delay  {*}$core_outside -max 510 [get_ports {grid_valid grid_row[*] grid_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {grid_valid grid_row[*] grid_data[*]}]
set_output_delay {*}$core_outside -max 510 [get_ports grid_ready]
set_output_delay {*}$core_outside -min 0   [get_ports grid_ready]

# Scan on clk, west edge. Every chain but the last is on clk. No flop
# selects SI while scan_en is held at 0, so the chain inputs carry no data in
# this mode; their small input delay only keeps their paths timed. scan_out
# is held at 0 by scan_mode.
set ring_chain    [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_chain_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_chain_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set scan_control [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_outside -max 380 $scan_control
set_input_delay  {*}$core_outside -min 0   $scan_control
set_input_delay  {*}$core_outside -max 50  $core_chain_in
set_input_delay  {*}$core_outside -min 0   $core_chain_in
set_output_delay {*}$core_outside -max 380 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

# Register ring and the last scan chain, west edge
set ring_in  [concat [get_ports {ring_in_data[*] ring_in_frame}] [get_ports "scan_in\[$ring_chain\]"]]
set ring_out [concat [get_ports {ring_out_data[*] ring_out_frame}] [get_ports "scan_out\[$ring_chain\]"]]
set_input_delay  {*}$ring_outside -max 2000 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 2000 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous and enter through their two-flop
# synchronizers. The wire to the first stage is held to one core period so
# that the synchronizer gets nearly a full cycle to settle, and has no hold
# requirement. The input delay of 0 only starts the bounded path, in the
# domain of the synchronizer.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The ring side's request enters a two-flop synchronizer. Its clear flag is
# held stable while the request is high and is read only once the synchronized
# request is seen. Both are bounded to one core period, with no hold check.
set ring_to_core [get_cells {u_ring_node/request$* u_ring_node/request_clear$*}]
set_max_delay 943 -ignore_clock_latency -from $ring_to_core -to [get_clocks clk]
set_false_path -hold -from $ring_to_core -to [get_clocks clk]

# The core side's acknowledge enters a two-flop synchronizer. The holding
# register is loaded before the acknowledge rises and stays unchanged until
# the ring side has copied it, so it is bounded like the acknowledge.
set core_to_ring [get_cells {u_status_regs/acknowledge$* u_status_regs/holding[*}]
set_max_delay 943 -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]
