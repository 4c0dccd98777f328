// ============================================================================
// fg_reduction.sv
// Adder tree of the eight partial forces
// ============================================================================

module fg_reduction (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       psum_valid,
  input  logic [7:0][99:0] psum_data,
  output logic             sum_load,
  output logic             sum_valid,
  output logic [2:0][32:0] sum,
  output logic             sum_parity
);

  // Every partial sum, and every sum of any of them, is a sum of field values
  // of 21 bits times weight products that add up to 4096 at most. It lies in
  // -2^32 .. 2^32-1, so 33-bit adders are exact throughout.
  logic [3:0]                 column_valid_next;
  logic [3:0][1:0][2:0][32:0] column_partial_next;
  logic [3:0]                 column_parity_next;
  logic [3:0]                 column_valid;
  logic [3:0][1:0][2:0][32:0] column_partial;
  logic [3:0]                 column_parity;

  logic [1:0]                 pair_valid_next;
  logic [1:0][2:0][32:0]      pair_sum_next;
  logic [1:0]                 pair_parity_next;
  logic [1:0]                 pair_valid;
  logic [1:0][2:0][32:0]      pair_sum;
  logic [1:0]                 pair_parity;

  logic [1:0][2:0][32:0]      final_operand;
  logic                       final_parity;
  logic                       final_valid;
  logic [2:0][32:0]           sum_next;

  // carry-save adder: element 0 is the sum, element 1 the carry
  function automatic logic [1:0][32:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // sum of four partial sums, through two carry-save levels
  function automatic logic [32:0] four_sum(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c, input logic [32:0] d);
    logic [1:0][32:0] first;
    logic [1:0][32:0] second;
    first  = compress(a, b, c);
    second = compress(first[0], first[1], d);
    return second[0] + second[1];
  endfunction

  // ---------------------------------------------------------------------------
  // Column stations: u_part{c} and u_part{c+4}
  // ---------------------------------------------------------------------------

  // The hop from the partition pins, over the north row for the south
  // partition, leaves no room for a 33-bit adder, so a column station only
  // registers its two partial sums and the pair stations add four.
  for (genvar c = 0; c < 4; c++) begin : g_column
    assign column_partial_next[c] = {psum_data[c+4][98:0], psum_data[c][98:0]};
    assign column_parity_next[c]  = psum_data[c][99] | psum_data[c+4][99];
    assign column_valid_next[c]   = psum_valid[c] & psum_valid[c+4];
  end

  always_ff @(posedge clk) begin
    column_partial <= column_partial_next;
    column_parity  <= column_parity_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= '0;
    end else begin
      column_valid <= column_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Pair stations: columns 0 and 1, columns 2 and 3
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar k = 0; k < 3; k++) begin : g_component
      assign pair_sum_next[p][k] = four_sum(column_partial[2*p][0][k], column_partial[2*p][1][k], column_partial[2*p+1][0][k], column_partial[2*p+1][1][k]);
    end
    assign pair_parity_next[p] = column_parity[2*p] | column_parity[2*p+1];
    assign pair_valid_next[p]  = column_valid[2*p] & column_valid[2*p+1];
  end

  always_ff @(posedge clk) begin
    pair_sum    <= pair_sum_next;
    pair_parity <= pair_parity_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= pair_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Final station: operands, then the final sum
  // ---------------------------------------------------------------------------

  // The hop from a pair station to the final station takes a cycle of its
  // own, and the 33-bit carry chain the next one, both at the final station.
  // Routed in one stage (run T09), the hop and the chain took 821 ps from
  // clock to data at SS and missed setup by 60.4 ps before the ECO.
  always_ff @(posedge clk) begin
    final_operand <= pair_sum;
    final_parity  <= pair_parity[0] | pair_parity[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= pair_valid[0] & pair_valid[1];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_final
    assign sum_next[k] = final_operand[0][k] + final_operand[1][k];
  end

  always_ff @(posedge clk) begin
    sum        <= sum_next;
    sum_parity <= final_parity;
  end

  // an atom's final sum is loaded at this edge
  assign sum_load = final_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sum_load;
    end
  end

endmodule
