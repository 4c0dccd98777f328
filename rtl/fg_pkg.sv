// ============================================================================
// fg_pkg.sv
// Shared sizes of the force-gather design
// ============================================================================

package fg_pkg;

  localparam int LANES       = 2;
  localparam int SLOTS       = (8 + LANES - 1) / LANES;
  localparam int LATENCY     = 18 + SLOTS;
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS  = 7;
  localparam int SCAN_CHAINS = 8 * PART_CHAINS + TOP_CHAINS;

endpackage
