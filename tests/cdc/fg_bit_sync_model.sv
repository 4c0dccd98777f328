// ============================================================================
// fg_bit_sync_model.sv
// Two-flop synchronizer with a metastable first stage
// ============================================================================

`timescale 1ns/1ps

module fg_bit_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  import metastability_pkg::*;

  logic stage;
  logic settled       = 1'bx;
  real  changed_at    = -1.0e9;
  bit   unknown_spell = 1'b0;
  real  spell_began   = -1.0e9;

  // A level reached through an unknown spell dates from the start of the
  // spell, so a forced unknown does not widen the window.
  always @(d)
    if ($isunknown(d)) begin
      if (!unknown_spell)
        spell_began = $realtime;
      unknown_spell = 1'b1;
    end
    else begin
      if (d !== settled) begin
        settled    = d;
        changed_at = unknown_spell ? spell_began : $realtime;
      end
      unknown_spell = 1'b0;
    end

  // A change in the same time step as the edge may not have reached the
  // process above yet, so d !== settled also counts as inside the window.
  always @(posedge clk) begin
    if ($isunknown(d) || d !== settled || $realtime - changed_at < window_ns)
      stage <= resolve();
    else
      stage <= d;
    q <= stage;
  end

endmodule
