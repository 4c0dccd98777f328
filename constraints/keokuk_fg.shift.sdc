# ============================================================================
# keokuk_fg.shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input, and test mode bypasses both reset
# synchronizers and opens scan_out.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
# Port budgets
# ----------------------------------------------------------------------------

# Every port has 2.0 ns each way. The register ring, its reset and the last
# scan chain are on ring_clk, all other ports on clk. With the synchronizers
# bypassed, both resets are timed like data.
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set ring_chain   [expr {[llength [get_ports {scan_in[*]}]] - 1}]

set ring_in  [concat [get_ports {ring_rst_n ring_in_data[*] ring_in_frame}] [get_ports "scan_in\[$ring_chain\]"]]
set ring_out [concat [get_ports {ring_out_data[*] ring_out_frame}] [get_ports "scan_out\[$ring_chain\]"]]
set core_in  {}
set core_out {}
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk ring_clk} || $port in $ring_in} continue
  lappend core_in $port
}
foreach port [all_outputs] {
  if {$port in $ring_out} continue
  lappend core_out $port
}

set_input_delay  {*}$core_outside -max 2000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 2000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out
set_input_delay  {*}$ring_outside -max 2000 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 2000 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# Both clocks come from separate tester pins, so the functional crossings keep
# their functional bound of one core period and have no hold check. No scan
# chain crosses between the two clocks.

# The ring side's request and its clear flag, into the core side
set ring_to_core [get_cells {u_ring_node/request$* u_ring_node/request_clear$*}]
set_max_delay 943 -ignore_clock_latency -from $ring_to_core -to [get_clocks clk]
set_false_path -hold -from $ring_to_core -to [get_clocks clk]

# The core side's acknowledge and holding register, into the ring side
set core_to_ring [get_cells {u_status_regs/acknowledge$* u_status_regs/holding[*}]
set_max_delay 943 -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]
