# ============================================================================
# eco_setup.tcl
# Top edits ahead of the timing ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Clock leaf nets
# ----------------------------------------------------------------------------

# A leaf net whose far sinks lie a long wire from its buffer exceeds the
# clock pin slew limit (60 ps at TT). Sinks above the figure below at the slow
# corner, where slew runs about 12% above TT, get a buffer of their own at
# their centre. Slews are in ps.
set slew_limit 58.0
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set split 0
foreach net [get_nets -hierarchical clknet_leaf_*] {
  set far {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin slew_max_rise] > $slew_limit} {
      lappend far $pin
    }
  }
  if {[llength $far] == 0} continue
  set sum_x 0
  set sum_y 0
  # Pin names carry escaped brackets in the database, so each pin is looked
  # up through the timer rather than by name.
  foreach pin $far {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {$sum_x / double([llength $far]) / $dbu}] [expr {$sum_y / double([llength $far]) / $dbu}]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $far -location $location \
    -buffer_name clock_split_$split -net_name clock_split_${split}_net
  foreach inst [$block getInsts] {
    if {![string match clock_split_${split}* [$inst getName]]} continue
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
  utl::info FLW 1120 "Clock leaf [get_full_name $net]: [llength $far] far sinks on a buffer of their own"
  incr split
}
