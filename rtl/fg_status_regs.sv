// ============================================================================
// fg_status_regs.sv
// Error count, error tag and ring holding register
// ============================================================================

module fg_status_regs (
  input  logic        clk,
  input  logic        rst,

  // events and state on clk
  input  logic        error_event,
  input  logic [15:0] error_tag,
  input  logic        phase_load,
  input  logic        gather_busy,
  input  logic        load_busy,

  // handshake with the ring side
  input  logic        request,
  input  logic        request_clear,
  output logic        acknowledge,
  output logic [35:0] holding
);

  // After a core reset no request is served for this many cycles, so a ring
  // side that took the old word has dropped its request before the holding
  // register can change.
  localparam logic [5:0] HOLDOFF_CYCLES = 6'd32;

  logic        request_sync;
  logic        request_seen;
  logic        request_clear_sync;
  logic [5:0]  holdoff;
  logic        serve;
  logic        capture;
  logic        clear;

  logic [15:0] error_count;
  logic        error_tag_valid;
  logic [15:0] first_error_tag;

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  fg_bit_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // A ring reset withdraws the clear flag with the request, at any point of
  // the hold-off, so the flag has a synchronizer of its own. A request is
  // served one edge after it is seen, by which time the flag raised with it
  // has also come through.
  fg_bit_sync u_request_clear_sync (
    .clk (clk),
    .d   (request_clear),
    .q   (request_clear_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign serve = request_sync & request_seen & ~acknowledge & ~capture & (holdoff == '0);
  assign clear = serve & request_clear_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff     <= HOLDOFF_CYCLES;
      capture     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end
      capture <= serve;
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error count and tag
  // ---------------------------------------------------------------------------

  // A clear carried by a request acts before an error at the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      error_count     <= '0;
      error_tag_valid <= 1'b0;
      first_error_tag <= '0;
    end else begin
      if (clear) begin
        error_count <= 16'(error_event);
      end else if (error_event && error_count != 16'hFFFF) begin
        error_count <= error_count + 1'b1;
      end
      if (clear) begin
        error_tag_valid <= error_event;
      end else if (error_event) begin
        error_tag_valid <= 1'b1;
      end
      if (error_event && (clear || !error_tag_valid)) begin
        first_error_tag <= error_tag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Holding register
  // ---------------------------------------------------------------------------

  // Loaded one edge after the serving edge, with the values that stood after
  // it. No reset, so a core reset during a ring read cannot tear the word.
  always_ff @(posedge clk) begin
    if (capture) begin
      holding <= {first_error_tag, error_count, load_busy, gather_busy, error_tag_valid, phase_load};
    end
  end

endmodule
