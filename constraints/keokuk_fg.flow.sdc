# ============================================================================
# keokuk_fg.flow.sdc
# Top-level constraints for the implementation flow
# ============================================================================

# Functional mode with scan_en left live, so that the flow builds and repairs
# its tree and the shift paths. The flow reads a copy of this file, hence the
# absolute path.
set scan_enable_free 1
source [file join $::env(PROJECT_ROOT) constraints keokuk_fg.func.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en changes only between shift and capture, at least one shift period
# (5 ns) ahead of the next edge. Toward clk its tree gets five cycles. Toward
# ring_clk, whose edges keep no fixed relation to clk, it is bounded to half a
# shift period, with no hold check.
set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold  4 -from [get_ports scan_en] -to [get_clocks clk]
set_max_delay 2500 -from [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# The functional constraints give rst_n and ring_rst_n no hold check, since
# each enters a synchronizer. Shift mode bypasses both synchronizers and times
# the resets as ordinary inputs from the mean clock arrival, hold included, so
# the flow times their hold in that way too and repairs it. Run T05 missed it
# by 85.1 ps at SS in shift mode, where the flow had left it untimed.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
unset_input_delay -min -clock clk      [get_ports rst_n]
unset_input_delay -min -clock ring_clk [get_ports ring_rst_n]
set_input_delay {*}[at_mean_arrival clk]      -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Scan chain inputs
# ----------------------------------------------------------------------------

# In shift mode the chain inputs on clk arrive 2,000 ps after the mean clock
# and a partition takes its scan_in up to 2,500 ps after its own, so the
# top's wire from a chain input to a partition has about 500 ps. In
# functional mode their input delay is 50 ps and that wire never binds: in
# run R2 it reached u_part7/scan_in[2] 148.2 ps late in shift (flat timing).
# With 380 ps here, through the partition view's scan_in setup of about
# -73 ps at SS, the flow holds that wire to about 430 ps.
set core_chain_in {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]] - 1} {incr chain} {
  lappend core_chain_in [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival clk] -max 380 $core_chain_in
