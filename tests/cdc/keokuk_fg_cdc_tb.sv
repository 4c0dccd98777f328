// ============================================================================
// keokuk_fg_cdc_tb.sv
// Clear flag crossing under a late ring reset
// ============================================================================

`timescale 1ns/1ps

module keokuk_fg_cdc_tb;

  import fg_pkg::*;
  import metastability_pkg::*;

  localparam real CLK_LOW        = 0.472;
  localparam real CLK_HIGH       = 0.471;
  localparam real CLK_PERIOD     = CLK_LOW + CLK_HIGH;
  localparam real RING_HALF      = 2.5;
  localparam real RING_PERIOD    = 2.0 * RING_HALF;
  localparam real RING_SETUP     = 2.0;
  localparam real CONTROL_OFFSET = 10.0;
  localparam int  RING_RESET     = 3;
  localparam int  SETTLE_RING    = 17;
  localparam int  START_EDGES    = 60;
  localparam int  SERVE_AFTER    = 37;
  localparam real TRIAL_LIMIT    = 3000.0;

  localparam logic [15:0] COORDINATE = 16'h1C00;
  localparam logic [15:0] CHARGE     = 16'd100;
  localparam logic [63:0] BAD_WORD   = 64'h0000_0000_0000_0001;

  localparam logic [7:0] ADDRESS_STATUS    = 8'h02;
  localparam logic [7:0] ADDRESS_ERR_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_ERR_TAG   = 8'h04;
  localparam logic [7:0] ADDRESS_ERR_CLEAR = 8'h05;

  localparam int GROUP_CALIBRATION = 0;
  localparam int GROUP_WINDOW      = 1;
  localparam int GROUP_EARLY       = 2;
  localparam int GROUP_LATE        = 3;

  logic                   clk            = 1'b0;
  logic                   rst_n          = 1'b0;
  logic                   atom_valid     = 1'b0;
  logic [79:0]            atom_data      = '0;
  wire                    atom_ready;
  wire                    force_valid;
  wire  [111:0]           force_data;
  logic                   grid_valid     = 1'b0;
  logic [11:0]            grid_row       = '0;
  logic [255:0]           grid_data      = '0;
  wire                    grid_ready;
  logic                   ring_clk       = 1'b0;
  logic                   ring_rst_n     = 1'b0;
  logic [7:0]             ring_in_data   = '0;
  logic                   ring_in_frame  = 1'b0;
  wire  [7:0]             ring_out_data;
  wire                    ring_out_frame;
  logic [SCAN_CHAINS-1:0] scan_in        = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  keokuk_fg dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .atom_valid     (atom_valid),
    .atom_data      (atom_data),
    .atom_ready     (atom_ready),
    .force_valid    (force_valid),
    .force_data     (force_data),
    .grid_valid     (grid_valid),
    .grid_row       (grid_row),
    .grid_data      (grid_data),
    .grid_ready     (grid_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real ring_stretch = 0.0;

  initial
    forever begin
      #(CLK_LOW);
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end

  // The low phase can be stretched once to place a ring_clk edge at a chosen
  // distance from a clk edge. A longer ring cycle is harmless to the ring
  // domain, and the two clocks are asynchronous anyway.
  initial begin
    #1.37;
    forever begin
      #(RING_HALF);
      if (ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
    end
  end

  int core_edge = 0;
  int ring_edge = 0;

  always @(posedge clk)
    core_edge++;

  always @(posedge ring_clk)
    ring_edge++;

  // ==========================================================================
  // Clear flag crossing
  // ==========================================================================

  // The clk side reads the flag as unknown for the sampling window after each
  // change. In a correct design the port feeds only a synchronizer, and its
  // model resolves the unknown to 0 or 1.
  //
  // Icarus merges an input port with the net that drives it, so the forced
  // value is also seen inside u_ring_node. That is harmless because the
  // window opens at a ring_clk edge and closes long before the next one,
  // which the check below confirms.
  logic clear_level     = 1'bx;
  real  clear_moved_at  = -1.0e9;
  real  clear_fell_at   = -1.0e9;
  int   clear_fell_edge = 0;
  bit   forcing         = 1'b0;
  int   harness_errors  = 0;

  always @(dut.u_ring_node.request_clear)
    if (!$isunknown(dut.u_ring_node.request_clear) && dut.u_ring_node.request_clear !== clear_level) begin
      if (clear_level === 1'b1) begin
        clear_fell_at   = $realtime;
        clear_fell_edge = ring_edge;
      end
      clear_level    = dut.u_ring_node.request_clear;
      clear_moved_at = $realtime;
      forcing = 1'b1;
      force dut.u_status_regs.request_clear = 1'bx;
      fork
        begin
          #(window_ns);
          if ($realtime - clear_moved_at >= window_ns - 0.0005) begin
            release dut.u_status_regs.request_clear;
            forcing = 1'b0;
          end
        end
      join_none
    end

  always @(posedge ring_clk)
    if (forcing) begin
      harness_errors++;
      $display("HARNESS ERROR at %0.3f ns: ring_clk edge inside a forced window", $realtime);
    end

  logic request_level = 1'bx;

  always @(dut.u_ring_node.request)
    if (!$isunknown(dut.u_ring_node.request))
      request_level = dut.u_ring_node.request;

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic [9:0] ring_queue [$];
  int         last_byte_edge = 0;

  // Ring master
  always @(negedge ring_clk)
    if (ring_queue.size() > 0) begin
      logic [9:0] entry;
      entry = ring_queue.pop_front();
      ring_in_frame = entry[8];
      ring_in_data  = entry[7:0];
      if (entry[9])
        last_byte_edge = ring_edge + 1;
    end
    else begin
      ring_in_frame = 1'b0;
      ring_in_data  = 8'h00;
    end

  task automatic ring_frame(logic [1:0] op, logic [7:0] address);
    ring_queue.push_back({1'b0, 1'b1, op, 6'd0});
    ring_queue.push_back({1'b0, 1'b0, address});
    ring_queue.push_back({1'b0, 1'b0, 8'h00});
    ring_queue.push_back({1'b1, 1'b0, 8'h00});
  endtask

  int          capture_step    = 0;
  logic [7:0]  capture_address = '0;
  logic [7:0]  capture_high    = '0;
  int          reads_done      = 0;
  logic [15:0] read_status     = 'x;
  logic [15:0] read_count      = 'x;
  logic [15:0] read_tag        = 'x;

  always @(posedge ring_clk)
    if (ring_out_frame === 1'b1)
      capture_step = (ring_out_data[7:6] === 2'b10) ? 1 : 0;
    else if (capture_step == 1) begin
      capture_address = ring_out_data;
      capture_step    = 2;
    end
    else if (capture_step == 2) begin
      capture_high = ring_out_data;
      capture_step = 3;
    end
    else if (capture_step == 3) begin
      case (capture_address)
        ADDRESS_STATUS:    read_status = {capture_high, ring_out_data};
        ADDRESS_ERR_COUNT: read_count  = {capture_high, ring_out_data};
        ADDRESS_ERR_TAG:   read_tag    = {capture_high, ring_out_data};
        default:           ;
      endcase
      reads_done++;
      capture_step = 0;
    end

  // ==========================================================================
  // Atoms, rows and forces
  // ==========================================================================

  int          forces_seen = 0;
  int          force_edge [$];
  logic [15:0] force_tag  [$];

  // Forces and their load edges
  always @(negedge clk)
    if (force_valid === 1'b1) begin
      forces_seen++;
      force_edge.push_back(core_edge);
      force_tag.push_back(force_data[111:96]);
    end

  task automatic send_atoms(int count, logic [15:0] first_tag);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      atom_valid = 1'b1;
      atom_data  = {first_tag + 16'(i), CHARGE, COORDINATE, COORDINATE, COORDINATE};
      for (int wait_edges = 0; wait_edges < 200; wait_edges++) begin
        @(posedge clk);
        if (atom_ready === 1'b1)
          break;
      end
    end
    @(negedge clk);
    atom_valid = 1'b0;
  endtask

  // Every word of the stencil at base (0, 0, 0) has odd parity, so each atom
  // at x = y = z = 3.5 is counted as an error.
  task automatic load_grid();
    @(negedge clk);
    grid_valid = 1'b1;
    for (int row = 0; row < 16; row++) begin
      grid_row  = {4'(row / 4), 5'(row % 4), 3'd0};
      grid_data = {4{BAD_WORD}};
      for (int wait_edges = 0; wait_edges < 200; wait_edges++) begin
        @(posedge clk);
        if (grid_ready === 1'b1)
          break;
      end
      @(negedge clk);
    end
    grid_valid = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  int  withdraw_edges  = 3;
  int  ack_rise_edge   = 0;
  real trial_start     = 0.0;
  int  window_trials   = 0;
  int  window_failed   = 0;
  int  window_cleared  = 0;
  int  window_served   = 0;
  int  window_unknown  = 0;
  int  control_trials  = 0;
  int  control_failed  = 0;

  // Serving edge, from the acknowledge
  always @(posedge dut.u_status_regs.acknowledge)
    if (ack_rise_edge == 0)
      ack_rise_edge = core_edge;

  // Watchdog
  always begin
    #(TRIAL_LIMIT / 10.0);
    if ($realtime - trial_start > TRIAL_LIMIT) begin
      $display("CDC STUCK at %0.3f ns: trial started at %0.3f ns has not ended", $realtime, trial_start);
      $finish;
    end
  end

  function automatic string group_name(int group);
    case (group)
      GROUP_CALIBRATION: return "calibrate";
      GROUP_WINDOW:      return "window";
      GROUP_EARLY:       return "early";
      default:           return "late";
    endcase
  endfunction

  task automatic run_trial(int seed, int index, int group, real offset_ns, int hold_edges, int atoms);
    int          serve_edge;
    int          draws_before;
    int          reset_ring_edge;
    real         fall_at;
    real         serve_at;
    real         target_at;
    real         ring_reset_at;
    real         ring_release_at;
    real         measured_ns;
    real         lead;
    bit          flag_at_reset;
    bit          request_at_reset;
    logic        flag_at_serve;
    bit          setup_ok;
    int          errors_before;
    int          errors_after;
    logic [15:0] tag_before;
    logic [15:0] tag_after;
    logic [15:0] cleared_count;
    logic [15:0] cleared_tag;
    logic        cleared_valid;
    logic [15:0] kept_count;
    logic [15:0] kept_tag;
    logic        kept_valid;
    string       outcome;
    bit          failed;

    trial_start  = $realtime;
    reseed(32'(seed) * 32'd1000003 + 32'(index) * 32'd7919 + 32'd17);
    draws_before = draws;
    serve_edge   = (hold_edges > 4 ? hold_edges : 4) + SERVE_AFTER;

    // The request raised three ring edges after this acknowledge fall is too
    // early to carry the clear, so the next one carries it. The core reset
    // starts at the acknowledge fall between the two, before it is served.
    @(negedge dut.u_status_regs.acknowledge);
    ring_frame(2'b01, ADDRESS_ERR_CLEAR);
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    for (int wait_edges = 0; wait_edges < 8; wait_edges++) begin
      @(negedge dut.u_status_regs.acknowledge);
      if (ring_edge >= last_byte_edge - 1)
        break;
    end

    // Core reset
    @(negedge clk);
    rst_n            = 1'b0;
    core_edge        = 0;
    ack_rise_edge    = 0;
    fall_at          = $realtime;
    serve_at         = fall_at + CLK_LOW + (serve_edge - 1) * CLK_PERIOD;
    target_at        = serve_at - offset_ns;
    forces_seen      = 0;
    ring_reset_at    = 0.0;
    ring_release_at  = 0.0;
    reset_ring_edge  = 0;
    flag_at_reset    = 1'b0;
    request_at_reset = 1'b0;
    flag_at_serve    = 1'bz;
    force_edge.delete();
    force_tag.delete();

    fork
      begin
        repeat (hold_edges) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        send_atoms(atoms, 16'(index * 16 + 1));
      end

      // Ring reset
      begin
        @(negedge ring_clk);
        lead          = target_at - $realtime - RING_HALF;
        ring_stretch  = lead - RING_PERIOD * $floor(lead / RING_PERIOD);
        ring_reset_at = target_at - (withdraw_edges - 1) * RING_PERIOD - RING_SETUP;
        if (ring_reset_at > $realtime + RING_HALF + ring_stretch - RING_SETUP - 0.001) begin
          #(ring_reset_at - $realtime);
          ring_rst_n       = 1'b0;
          reset_ring_edge  = ring_edge;
          flag_at_reset    = clear_level === 1'b1;
          request_at_reset = request_level === 1'b1;
          #(RING_RESET * RING_PERIOD);
          ring_rst_n      = 1'b1;
          ring_release_at = $realtime;
        end
      end

      // Flag at the serving edge
      begin
        #(serve_at - $realtime - 0.001);
        flag_at_serve = dut.u_status_regs.request_clear;
      end
    join

    for (int wait_edges = 0; wait_edges < 200 && forces_seen < atoms; wait_edges++)
      @(posedge clk);
    repeat (SETTLE_RING) @(posedge ring_clk);

    // Registers read back
    reads_done  = 0;
    read_status = 'x;
    read_count  = 'x;
    read_tag    = 'x;
    ring_frame(2'b00, ADDRESS_STATUS);
    ring_frame(2'b00, ADDRESS_ERR_COUNT);
    ring_frame(2'b00, ADDRESS_ERR_TAG);
    for (int wait_edges = 0; wait_edges < 40 && reads_done < 3; wait_edges++)
      @(posedge ring_clk);

    // Expected outcomes
    errors_before = 0;
    errors_after  = 0;
    tag_before    = 16'h0000;
    tag_after     = 16'h0000;
    for (int i = 0; i < force_edge.size(); i++)
      if (force_edge[i] < serve_edge) begin
        if (errors_before == 0)
          tag_before = force_tag[i];
        errors_before++;
      end
      else begin
        if (errors_after == 0)
          tag_after = force_tag[i];
        errors_after++;
      end
    cleared_count = 16'(errors_after);
    cleared_valid = errors_after > 0;
    cleared_tag   = errors_after > 0 ? tag_after : tag_before;
    kept_count    = 16'(errors_before + errors_after);
    kept_valid    = errors_before + errors_after > 0;
    kept_tag      = errors_before > 0 ? tag_before : tag_after;

    if (group == GROUP_CALIBRATION && flag_at_reset && clear_fell_at > ring_reset_at)
      withdraw_edges = clear_fell_edge - reset_ring_edge;
    measured_ns = serve_at - clear_fell_at;
    setup_ok    = ring_release_at > 0.0 && errors_before > 0 && forces_seen == atoms && reads_done == 3;
    if (group == GROUP_WINDOW)
      setup_ok = setup_ok && flag_at_reset && request_at_reset && clear_fell_at > ring_reset_at
                 && measured_ns > 0.0 && measured_ns <= CLK_PERIOD;

    // Judge
    failed = 1'b1;
    if (!setup_ok)
      outcome = "missed";
    else if ((^{read_status, read_count, read_tag}) === 1'bx)
      outcome = "unknown";
    else if ((read_status & 16'hFFFD) != 16'h0000)
      outcome = "status";
    else if (read_count == cleared_count && read_status[1] == cleared_valid && read_tag == cleared_tag) begin
      outcome = "clear";
      failed  = 1'b0;
    end
    else if (read_count == kept_count && read_status[1] == kept_valid && read_tag == kept_tag) begin
      outcome = "none";
      failed  = 1'b0;
    end
    else
      outcome = "torn";

    $display("TRIAL seed %0d  trial %3d  %-9s  target %7.3f ns  flag fell %7.3f ns before edge %0d, read there as %b, served at %0d  N %0d  errors %0d+%0d  draws %2d  STATUS %h  ERR_COUNT %h  ERR_TAG %h  %-7s  %s",
             seed, index, group_name(group), offset_ns, measured_ns, serve_edge, flag_at_serve,
             ack_rise_edge - 1, hold_edges, errors_before, errors_after, draws - draws_before,
             read_status, read_count, read_tag, outcome, failed ? "FAIL" : "pass");

    case (group)
      GROUP_WINDOW: begin
        window_trials++;
        window_failed  += failed;
        window_cleared += outcome == "clear";
        window_served  += ack_rise_edge - 1 == serve_edge;
        window_unknown += flag_at_serve === 1'bx;
      end
      GROUP_EARLY, GROUP_LATE: begin
        control_trials++;
        control_failed += failed;
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // Pairs are dealt to the parts so that each carries half of the controls
  int  seed_first = 1;
  int  seed_count = 3;
  int  part       = 0;
  int  parts      = 1;
  int  step_ps    = 20;
  int  window_ps  = 150;
  int  points;
  int  pair;
  int  hold_edges;
  int  atoms;
  real offset_ns;

  initial begin
    void'($value$plusargs("seed_first=%d", seed_first));
    void'($value$plusargs("seed_count=%d", seed_count));
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("parts=%d", parts));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("window_ps=%d", window_ps));
    window_ns = window_ps / 1000.0;
    points    = int'($floor(CLK_PERIOD * 1000.0 / step_ps));
    $display("CDC part %0d of %0d, seeds %0d to %0d, window %0d ps, step %0d ps, %0d offsets",
             part, parts, seed_first, seed_first + seed_count - 1, window_ps, step_ps, points);

    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (START_EDGES) @(posedge clk);
    load_grid();

    // Calibration
    run_trial(seed_first, 0, GROUP_CALIBRATION, 0.5, 4, 3);
    $display("CDC flag withdrawn at ring edge %0d after ring_rst_n falls", withdraw_edges);

    for (int seed = seed_first; seed < seed_first + seed_count; seed++)
      for (int point = 0; point < points; point++) begin
        pair = (seed - seed_first) * points + point;
        if ((pair / 2) % parts != part)
          continue;
        offset_ns  = (step_ps / 2 + point * step_ps) / 1000.0;
        hold_edges = 2 + 2 * (pair % 3);
        atoms      = 3 + (pair / 8) % 2;
        run_trial(seed, 2 * point + 1, GROUP_WINDOW, offset_ns, hold_edges, atoms);
        if (pair % 2 == 0 && (pair / 4) % 2 == 0)
          run_trial(seed, 2 * point + 2, GROUP_EARLY, offset_ns + CONTROL_OFFSET, hold_edges, atoms);
        else if (pair % 2 == 0)
          run_trial(seed, 2 * point + 2, GROUP_LATE, offset_ns - CONTROL_OFFSET - CLK_PERIOD, hold_edges, atoms);
      end

    $display("CDC PART window %0d failed %0d cleared %0d served %0d unknown %0d control %0d failed %0d harness %0d",
             window_trials, window_failed, window_cleared, window_served, window_unknown,
             control_trials, control_failed, harness_errors);
    $finish;
  end

endmodule
