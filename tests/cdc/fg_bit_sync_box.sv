// ============================================================================
// fg_bit_sync_box.sv
// Synchronizer left as a box in the status netlist
// ============================================================================

(* blackbox *)
module fg_bit_sync (
  input  logic clk,
  input  logic d,
  output logic q
);
endmodule
