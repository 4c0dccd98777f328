// ============================================================================
// keokuk_fg_tb.sv
// Self-checking testbench of the force-gather top
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Ring node model
// ============================================================================

package keokuk_fg_tb_ring;

  typedef struct packed {
    bit        frame;
    bit [7:0]  data;
    bit [7:0]  mask;
    bit [1:0]  capture;
    bit [31:0] id;
  } ring_out_t;

  // The node's byte transform with its two-cycle latency. dead_after and
  // live_from place a reset of the node within its synchronizer's window.
  class RingNode;
    bit [15:0] config_value;
    int        position;
    bit [1:0]  op;
    bit        here;
    bit [7:0]  address;
    longint    dead_after;
    longint    live_from;
    ring_out_t slot_now;
    ring_out_t slot_next;

    function new(bit [15:0] config_in);
      config_value = config_in;
      clear();
      dead_after = 0;
      live_from = -1;
      slot_now = idle();
      slot_next = idle();
    endfunction

    function ring_out_t idle();
      ring_out_t b;
      b = '0;
      b.mask = 8'hFF;
      return b;
    endfunction

    function void clear();
      position = 0;
      op = 0;
      here = 0;
      address = 0;
    endfunction

    function RingNode copy();
      RingNode c;
      c = new(config_value);
      c.position = position;
      c.op = op;
      c.here = here;
      c.address = address;
      c.dead_after = dead_after;
      c.live_from = live_from;
      c.slot_now = slot_now;
      c.slot_next = slot_next;
      return c;
    endfunction

    function bit same(RingNode o);
      return position == o.position && op == o.op && here == o.here && address == o.address
          && dead_after == o.dead_after && live_from == o.live_from
          && slot_now == o.slot_now && slot_next == o.slot_next;
    endfunction

    // Registers that follow the core are not predicted here
    function void register(bit [7:0] a, output bit [15:0] value, output bit known);
      known = 1;
      value = 16'h0000;
      case (a)
        8'h00: value = 16'h4B46;
        8'h01: value = config_value;
        8'h02, 8'h03, 8'h04: known = 0;
        default: value = 16'h0000;
      endcase
    endfunction

    // Returns the prediction for this sample edge and takes the input byte sampled at it
    function ring_out_t step(longint edge_index, bit in_frame, bit [7:0] in_data, int in_id);
      ring_out_t now;
      ring_out_t next;
      bit [15:0] value;
      bit        known;
      now = slot_now;
      slot_now = slot_next;
      next = idle();
      if ((dead_after >= 0 && edge_index >= dead_after - 1) || (live_from >= 0 && edge_index < live_from)) begin
        clear();
      end else begin
        next.frame = in_frame;
        next.data = in_data;
        next.id = in_id;
        if (in_frame) begin
          op = in_data[7:6];
          position = 1;
          here = !in_data[7] && in_data[5:0] == 6'd0;
          if (here)
            next.data = {1'b1, in_data[6], 6'd0};
          else if (!in_data[7])
            next.data = {in_data[7:6], in_data[5:0] - 6'd1};
        end else if (position == 1) begin
          address = in_data;
          position = 2;
        end else if (position == 2) begin
          position = 3;
          if (here && op == 2'd0) begin
            register(address, value, known);
            next.data = value[15:8];
            next.mask = known ? 8'hFF : 8'h00;
            next.capture = 2'd1;
          end
        end else if (position == 3) begin
          position = 0;
          if (here && op == 2'd0) begin
            register(address, value, known);
            next.data = value[7:0];
            next.mask = known ? 8'hFF : 8'h00;
            next.capture = 2'd2;
          end
        end
      end
      slot_next = next;
      return now;
    endfunction
  endclass

endpackage

// ============================================================================
// Testbench
// ============================================================================

module keokuk_fg_tb;

  import fg_pkg::*;
  import keokuk_fg_tb_ring::*;

  localparam int    ATOM_ENTRIES  = 4096;
  localparam int    ROW_ENTRIES   = 8200;
  localparam int    CHECK_ENTRIES = 16;
  localparam int    EXTRA_ROWS    = 4100;
  localparam int    MESSAGES      = 30;
  localparam int    STALL_CYCLES  = 300;
  localparam real   RING_PERIOD   = 5.0;
  localparam real   WATCHDOG_NS   = 100000.0;
  localparam int    SATURATION    = 65540;
  localparam int    REPLAY        = 1 << 30;
  localparam int    HOLDOFF_EDGES = 32;
  localparam [15:0] CONFIG_VALUE  = {8'(LATENCY), 4'd0, 4'(LANES)};

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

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
  logic                   scan_en        = 1'b0;
  logic                   scan_mode      = 1'b0;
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run control and messages
  // --------------------------------------------------------------------------

  string test        = "workload";
  real   period_ns   = 0.943;
  int    errors      = 0;
  bit    finished    = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MESSAGES)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    else if (errors == MESSAGES + 1)
      $display("ERROR further messages suppressed");
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Edges stand at whole multiples of the half period from the start, so
  // rounding to the time precision does not add up over a run.
  initial begin
    longint half = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.3;
    forever begin
      half++;
      #(0.3 + real'(half) * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  // atoms: group[183:180] flags[179:176] force[175:80] atom[79:0]
  // rows:  group[271:268] row[267:256] data[255:0]
  // regs:  check[51:48] status[47:32] count[31:16] tag[15:0]
  logic [183:0] atoms_mem  [0:ATOM_ENTRIES-1];
  logic [271:0] rows_mem   [0:ROW_ENTRIES-1];
  logic [51:0]  checks_mem [0:CHECK_ENTRIES-1];

  bit [95:0]    expect_force [int];
  bit           expect_error [int];

  int atom_count = 0;
  int row_count [2] = '{0, 0};
  int check_count = 0;

  // Each file ends in a line of group F and zeros; without it the file is missing or cut
  function automatic void load_atoms(string name);
    $readmemh({"tests/cases/", name}, atoms_mem);
    atom_count = 0;
    while (atom_count < ATOM_ENTRIES && atoms_mem[atom_count] != {4'hF, 180'd0})
      atom_count++;
    if (atom_count == ATOM_ENTRIES) begin
      fail($sformatf("tests/cases/%s has no end line", name));
      atom_count = 0;
    end
    for (int i = 0; i < atom_count; i++) begin
      expect_force[int'(atoms_mem[i][79:64])] = atoms_mem[i][175:80];
      expect_error[int'(atoms_mem[i][79:64])] = atoms_mem[i][176];
    end
  endfunction

  function automatic void load_rows(string name, int start);
    int n = 0;
    $readmemh({"tests/cases/", name}, rows_mem, start);
    while (start + n < ROW_ENTRIES && rows_mem[start + n] != {4'hF, 268'd0})
      n++;
    if (start + n == ROW_ENTRIES) begin
      fail($sformatf("tests/cases/%s has no end line", name));
      n = 0;
    end
    row_count[start == 0 ? 0 : 1] = n;
  endfunction

  function automatic void load_checks(string name);
    $readmemh({"tests/cases/", name}, checks_mem);
    check_count = 0;
    while (check_count < CHECK_ENTRIES && checks_mem[check_count] != {4'hF, 48'd0})
      check_count++;
    if (check_count == CHECK_ENTRIES) begin
      fail($sformatf("tests/cases/%s has no end line", name));
      check_count = 0;
    end
  endfunction

  // An atom queue entry is a line of atoms_mem, or with REPLAY set a line
  // sent again under the tag in bits 27:12
  function automatic logic [79:0] entry_atom(int entry);
    logic [79:0] atom;
    atom = atoms_mem[entry & 12'hFFF][79:0];
    if ((entry & REPLAY) != 0)
      atom[79:64] = 16'(entry >> 12);
    return atom;
  endfunction

  function automatic int group_size(int group);
    int n = 0;
    for (int i = 0; i < atom_count; i++)
      if (atoms_mem[i][183:180] == 4'(group))
        n++;
    return n;
  endfunction

  function automatic int group_tag(int group, int index);
    int n = 0;
    for (int i = 0; i < atom_count; i++)
      if (atoms_mem[i][183:180] == 4'(group)) begin
        if (n == index)
          return int'(atoms_mem[i][79:64]);
        n++;
      end
    return -1;
  endfunction

  function automatic int group_line(int group, int index);
    int n = 0;
    for (int i = 0; i < atom_count; i++)
      if (atoms_mem[i][183:180] == 4'(group)) begin
        if (n == index)
          return i;
        n++;
      end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Core-side state
  // --------------------------------------------------------------------------

  // Edge numbers count rising edges of clk; signals are taken as they stood
  // just before the edge. An atom accepted at edge A whose force register is
  // loaded at edge A + LATENCY shows force_valid at edge A + LATENCY + 1.
  // fall_edge is the first edge that samples rst_n low and rise_edge the
  // first that samples it high. After a reset, first_edge is the first edge
  // that may complete a transfer, open_edge the top's first edge out of reset
  // and serve_edge the first at which the clk side may serve a ring request.
  // seen_load is the phase as the readies last showed it: a phase change
  // shows as the other ready at the next edge, or later.
  longint    cycle            = 0;
  bit        rst_high         = 1'b1;
  longint    fall_edge        = -1;
  longint    rise_edge        = -1;
  bit        judging          = 1'b0;
  bit        in_window        = 1'b0;
  bit        last_atom_valid  = 1'b0;
  bit        last_grid_valid  = 1'b0;
  longint    last_atom_accept = -100;
  longint    last_row_accept  = -100;
  int        atom_wait        = 0;
  int        row_wait         = 0;
  bit        watch_release    = 1'b0;
  bit        seen_load        = 1'b0;
  bit        held_since_rise  = 1'b0;
  longint    first_edge       = -1;
  longint    open_edge        = -1;
  longint    serve_edge       = -1;
  real       open_ns          = -1.0;
  real       serve_ns         = -1.0;

  int        atom_queue [$];
  int        row_queue  [$];
  bit        atom_hold        = 1'b0;
  bit        row_hold         = 1'b0;
  int        atoms_taken      = 0;
  int        rows_taken       = 0;
  int        forces_out       = 0;
  int        row_history      [$];
  longint    row_history_edge [$];

  longint    accept_edge [int];
  bit        doomed      [int];
  bit        forced      [int];
  int        inflight    [$];

  int        latency_min      = 1 << 30;
  int        latency_max      = -1;
  bit        stream_on        = 1'b0;
  longint    stream_first     = -1;
  longint    stream_last      = -1;
  int        stream_count     = 0;
  real       stream_first_ns  = 0.0;
  real       stream_last_ns   = 0.0;

  real       last_force_ns    = 0.0;
  int        error_tags [$];
  real       error_times [$];
  longint    error_edges [$];

  function automatic int live_inflight();
    int n = 0;
    foreach (inflight[i])
      if (!forced.exists(inflight[i]) && !(doomed[inflight[i]] && cycle >= fall_edge + 2))
        n++;
    return n;
  endfunction

  function automatic void core_reset_seen();
    foreach (inflight[i])
      doomed[inflight[i]] = 1'b1;
  endfunction

  function automatic void check_force();
    int tag;
    int latency;
    tag = int'(force_data[111:96]);
    if (in_window)
      fail($sformatf("force_valid high at edge %0d, inside the reset window", cycle));
    if (!accept_edge.exists(tag)) begin
      fail($sformatf("force with tag %04h, which no accepted atom carries", tag));
      return;
    end
    if (forced.exists(tag)) begin
      fail($sformatf("second force for tag %04h", tag));
      return;
    end
    forced[tag] = 1'b1;
    forces_out++;
    latency = int'(cycle - accept_edge[tag] - 1);
    if (doomed[tag] && cycle >= fall_edge + 2)
      fail($sformatf("force for tag %04h accepted before the reset left after it", tag));
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("tag %04h: latency %0d cycles, expected %0d", tag, latency, LATENCY));
    if (force_data[95:0] !== expect_force[tag])
      fail($sformatf("tag %04h: force %08h %08h %08h, expected %08h %08h %08h", tag,
                     force_data[95:64], force_data[63:32], force_data[31:0],
                     expect_force[tag][95:64], expect_force[tag][63:32], expect_force[tag][31:0]));
    last_force_ns = $realtime;
    if (expect_error[tag] && !(fall_edge >= 0 && cycle <= fall_edge + 1)) begin
      error_tags.push_back(tag);
      error_times.push_back($realtime);
      error_edges.push_back(cycle - 1);
    end
  endfunction

  function automatic void prune_inflight();
    int tag;
    while (inflight.size() > 0) begin
      tag = inflight[0];
      if (forced.exists(tag) || (doomed[tag] && cycle >= fall_edge + 2)) begin
        void'(inflight.pop_front());
      end else if (cycle > accept_edge[tag] + LATENCY + 9) begin
        fail($sformatf("no force for tag %04h accepted at edge %0d", tag, accept_edge[tag]));
        void'(inflight.pop_front());
      end else begin
        break;
      end
    end
  endfunction

  function automatic void take_atom();
    int tag;
    int line;
    tag = int'(atom_data[79:64]);
    if ((atom_queue[0] & REPLAY) != 0) begin
      // a replayed tag returns only once its earlier force has left
      line = atom_queue[0] & 12'hFFF;
      if (forced.exists(tag)) begin
        accept_edge.delete(tag);
        forced.delete(tag);
        doomed.delete(tag);
      end
      expect_force[tag] = atoms_mem[line][175:80];
      expect_error[tag] = atoms_mem[line][176];
    end
    if (accept_edge.exists(tag))
      fail($sformatf("atom with tag %04h accepted twice", tag));
    accept_edge[tag] = cycle;
    doomed[tag] = fall_edge >= 0 && cycle <= fall_edge + 1;
    inflight.push_back(tag);
    atoms_taken++;
    if (cycle < last_row_accept + 5)
      fail($sformatf("atom accepted at edge %0d, before the row of edge %0d was written", cycle, last_row_accept));
    last_atom_accept = cycle;
    if (stream_on) begin
      if (stream_count == 0) begin
        stream_first = cycle;
        stream_first_ns = $realtime;
      end
      stream_last = cycle;
      stream_last_ns = $realtime;
      stream_count++;
    end
  endfunction

  function automatic void take_row();
    if (live_inflight() != 0)
      fail($sformatf("row accepted at edge %0d with %0d atoms still in the gather pipeline", cycle, live_inflight()));
    last_row_accept = cycle;
    rows_taken++;
    row_history.push_back(row_queue[0]);
    row_history_edge.push_back(cycle);
    if (row_history.size() > 64) begin
      void'(row_history.pop_front());
      void'(row_history_edge.pop_front());
    end
  endfunction

  // --------------------------------------------------------------------------
  // Core monitor and drivers
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    bit atom_take;
    bit row_take;
    cycle++;

    // reset edges
    if (!rst_n && rst_high) begin
      fall_edge = cycle;
      core_reset_seen();
    end
    if (rst_n && !rst_high) begin
      rise_edge = cycle;
      watch_release = 1'b1;
      held_since_rise = 1'b1;
      first_edge = fall_edge + 5 + (rise_edge - fall_edge > 4 ? rise_edge - fall_edge : 4);
      open_edge = first_edge - 1;
      serve_edge = open_edge + HOLDOFF_EDGES;
      open_ns = -1.0;
      serve_ns = -1.0;
    end
    rst_high = rst_n;
    in_window = fall_edge >= 0 && cycle >= fall_edge + 2 && (!rst_n || cycle < first_edge);
    if (rst_n && cycle == open_edge)
      open_ns = $realtime;
    if (rst_n && cycle == serve_edge)
      serve_ns = $realtime;
    if (cycle == 3)
      judging = 1'b1;

    atom_take = atom_valid && atom_ready;
    row_take = grid_valid && grid_ready;

    if (judging) begin
      // handshake rules
      if (atom_ready && grid_ready)
        fail($sformatf("atom_ready and grid_ready both high at edge %0d", cycle));
      if (in_window && (atom_take || row_take))
        fail($sformatf("transfer at edge %0d, inside the reset window (fall %0d, rise %0d)", cycle, fall_edge, rise_edge));
      if (!seen_load && last_grid_valid && atom_ready)
        fail($sformatf("atom_ready high at edge %0d after grid_valid at the edge before, in the gather phase", cycle));
      if (seen_load && !last_grid_valid && last_atom_valid && grid_ready)
        fail($sformatf("grid_ready high at edge %0d after atom_valid without grid_valid at the edge before, in the load phase", cycle));
      if (atom_ready && cycle < last_atom_accept + SLOTS)
        fail($sformatf("atom_ready high at edge %0d, %0d edges after an accept", cycle, cycle - last_atom_accept));

      // release of a reset with an atom waiting; transfers at the first two
      // edges after the fall still complete
      if (watch_release && cycle >= fall_edge + 2) begin
        if (!atom_valid || grid_valid)
          held_since_rise = 1'b0;
        if (held_since_rise && rst_n && atom_take != (cycle == first_edge))
          fail($sformatf("atom %s at edge %0d after rst_n low for %0d edges, the first allowed edge being %0d",
                         atom_take ? "accepted" : "not accepted", cycle, rise_edge - fall_edge, first_edge));
        if (atom_take || !held_since_rise || !rst_n) begin
          watch_release = 1'b0;
        end else if (cycle >= rise_edge + 15) begin
          fail($sformatf("no atom accepted by the 16th edge after rst_n rose (edge %0d)", rise_edge));
          watch_release = 1'b0;
        end
      end

      // stalls
      atom_wait = (atom_valid && !atom_take && rst_n && !in_window) ? atom_wait + 1 : 0;
      row_wait = (grid_valid && !row_take && rst_n && !in_window) ? row_wait + 1 : 0;
      if (atom_wait == STALL_CYCLES)
        fail($sformatf("an atom has waited %0d cycles", STALL_CYCLES));
      if (row_wait == STALL_CYCLES)
        fail($sformatf("a row has waited %0d cycles", STALL_CYCLES));

      // scoreboard
      if (force_valid)
        check_force();
      prune_inflight();
      if (row_take)
        take_row();
      if (atom_take)
        take_atom();
    end

    last_atom_valid = atom_valid;
    last_grid_valid = grid_valid;
    if (grid_ready)
      seen_load = 1'b1;
    if (atom_ready || (fall_edge >= 0 && cycle == fall_edge + 2))
      seen_load = 1'b0;

    // atom driver
    if (atom_take)
      void'(atom_queue.pop_front());
    if (!atom_hold && atom_queue.size() > 0) begin
      atom_valid <= 1'b1;
      atom_data <= entry_atom(atom_queue[0]);
    end else begin
      atom_valid <= 1'b0;
      atom_data <= {$urandom, $urandom, $urandom};
    end

    // grid driver
    if (row_take)
      void'(row_queue.pop_front());
    if (!row_hold && row_queue.size() > 0) begin
      grid_valid <= 1'b1;
      grid_row <= rows_mem[row_queue[0]][267:256];
      grid_data <= rows_mem[row_queue[0]][255:0];
    end else begin
      grid_valid <= 1'b0;
      grid_row <= 12'($urandom);
      grid_data <= {8{$urandom}};
    end
  end

  // --------------------------------------------------------------------------
  // Ring monitor and driver
  // --------------------------------------------------------------------------

  typedef struct packed {
    bit        frame;
    bit [7:0]  data;
    bit [31:0] id;
    bit        last;
  } ring_in_t;

  ring_in_t  ring_queue [$];
  int        ring_in_id    = 0;
  bit        ring_in_last  = 1'b0;
  longint    ring_cycle    = 0;
  bit        ring_rst_high = 1'b1;
  bit        ring_lost     = 1'b0;
  int        frame_count   = 0;
  RingNode   nodes [$];
  bit [7:0]  read_high  [int];
  bit [15:0] read_value [int];
  real       frame_end  [int];
  real       header_ns  [int];

  function automatic void ring_assert_seen();
    RingNode next [$];
    RingNode c;
    foreach (nodes[i])
      for (int d = 1; d <= 4; d++) begin
        c = nodes[i].copy();
        c.dead_after = ring_cycle + d;
        next.push_back(c);
      end
    nodes = next;
  endfunction

  function automatic void ring_release_seen();
    RingNode c;
    nodes.delete();
    ring_lost = 1'b0;
    for (int d = 1; d <= 4; d++) begin
      c = new(CONFIG_VALUE);
      c.dead_after = -1;
      c.live_from = ring_cycle + d;
      nodes.push_back(c);
    end
  endfunction

  function automatic void ring_check();
    RingNode   kept [$];
    ring_out_t first;
    ring_out_t e;
    bit        duplicate;
    foreach (nodes[i]) begin
      e = nodes[i].step(ring_cycle, ring_in_frame, ring_in_data, ring_in_id);
      if (i == 0)
        first = e;
      if (e.frame == ring_out_frame && ((e.data ^ ring_out_data) & e.mask) == 8'h00) begin
        kept.push_back(nodes[i]);
        if (e.capture == 2'd1)
          read_high[int'(e.id)] = ring_out_data;
        if (e.capture == 2'd2 && read_high.exists(int'(e.id)))
          read_value[int'(e.id)] = {read_high[int'(e.id)], ring_out_data};
      end
    end
    if (nodes.size() > 0 && kept.size() == 0) begin
      fail($sformatf("ring byte at ring edge %0d: frame %0b data %02h, expected frame %0b data %02h (mask %02h)",
                     ring_cycle, ring_out_frame, ring_out_data, first.frame, first.data, first.mask));
      ring_lost = 1'b1;
    end
    nodes.delete();
    foreach (kept[i]) begin
      if (kept[i].dead_after > 0 && ring_cycle >= kept[i].dead_after + 2)
        kept[i].dead_after = 0;
      if (kept[i].live_from >= 0 && ring_cycle >= kept[i].live_from + 2)
        kept[i].live_from = -1;
      duplicate = 1'b0;
      foreach (nodes[j])
        if (nodes[j].same(kept[i]))
          duplicate = 1'b1;
      if (!duplicate)
        nodes.push_back(kept[i]);
    end
    if (ring_in_frame)
      header_ns[ring_in_id] = $realtime;
    if (ring_in_last)
      frame_end[ring_in_id] = $realtime;
  endfunction

  always @(posedge ring_clk) begin
    ring_in_t b;
    ring_cycle++;
    if (!ring_rst_n && ring_rst_high)
      ring_assert_seen();
    if (ring_rst_n && !ring_rst_high)
      ring_release_seen();
    ring_rst_high = ring_rst_n;
    ring_check();

    if (ring_queue.size() > 0) begin
      b = ring_queue.pop_front();
      ring_in_frame <= b.frame;
      ring_in_data <= b.data;
      ring_in_id <= int'(b.id);
      ring_in_last <= b.last;
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'h00;
      ring_in_id <= 0;
      ring_in_last <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Ring requests
  // --------------------------------------------------------------------------

  localparam bit [1:0] OP_READ       = 2'd0;
  localparam bit [1:0] OP_WRITE      = 2'd1;
  localparam bit [1:0] OP_READ_DONE  = 2'd2;
  localparam bit [1:0] OP_WRITE_DONE = 2'd3;

  function automatic void ring_byte(bit frame, bit [7:0] data, int id, bit last);
    ring_in_t b;
    b.frame = frame;
    b.data = data;
    b.id = id;
    b.last = last;
    ring_queue.push_back(b);
  endfunction

  // A frame of length bytes (4, or fewer for a cut frame); returns its id
  function automatic int ring_frame(bit [1:0] op, bit [5:0] hop, bit [7:0] address, bit [15:0] data, int length = 4);
    int id;
    id = ++frame_count;
    ring_byte(1'b1, {op, hop}, id, length == 1);
    if (length > 1)
      ring_byte(1'b0, address, id, length == 2);
    if (length > 2)
      ring_byte(1'b0, data[15:8], id, length == 3);
    if (length > 3)
      ring_byte(1'b0, data[7:0], id, 1'b1);
    return id;
  endfunction

  function automatic void ring_noise(int count);
    for (int i = 0; i < count; i++)
      ring_byte(1'b0, 8'($urandom), 0, 1'b0);
  endfunction

  task automatic ring_wait(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_drain();
    int guard = 0;
    while (ring_queue.size() > 0 && guard < 10000) begin
      @(negedge ring_clk);
      guard++;
    end
    ring_wait(4);
  endtask

  task automatic wait_read(int id, output bit [15:0] value);
    value = 16'h0000;
    for (int i = 0; i < 200 && !read_value.exists(id); i++)
      @(negedge ring_clk);
    if (read_value.exists(id))
      value = read_value[id];
    else
      fail($sformatf("ring read %0d got no answer", id));
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] value);
    int id;
    @(negedge ring_clk);
    id = ring_frame(OP_READ, 6'd0, address, 16'($urandom));
    wait_read(id, value);
  endtask

  task automatic ring_write(bit [7:0] address, bit [15:0] data, bit [5:0] hop = 6'd0);
    int id;
    @(negedge ring_clk);
    id = ring_frame(OP_WRITE, hop, address, data);
    for (int i = 0; i < 200 && !frame_end.exists(id); i++)
      @(negedge ring_clk);
    ring_wait(3);
  endtask

  // Waits so that a header pushed now arrives 16 ring periods after since,
  // the bound of the shadow's freshness
  task automatic wait_fresh(real since);
    @(negedge ring_clk);
    while ($realtime + 2.5 * RING_PERIOD < since + 16.0 * RING_PERIOD)
      @(negedge ring_clk);
  endtask

  task automatic expect_register(bit [7:0] address, bit [15:0] expected, string what);
    bit [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
  endtask

  // --------------------------------------------------------------------------
  // Errors as the core should count them
  // --------------------------------------------------------------------------

  int error_base = 0;

  function automatic int expected_count();
    int n;
    n = error_tags.size() - error_base;
    return n > 16'hFFFF ? 16'hFFFF : n;
  endfunction

  task automatic expect_errors(string what, bit load_phase);
    bit [15:0] status;
    status = {12'd0, 1'b0, 1'b0, expected_count() > 0, load_phase};
    expect_register(8'h03, 16'(expected_count()), what);
    if (expected_count() > 0)
      expect_register(8'h04, 16'(error_tags[error_base]), what);
    expect_register(8'h02, status, what);
  endtask

  // STATUS, ERR_COUNT and ERR_TAG against the model's values at one check
  // of the run. ERR_TAG is compared even while STATUS[1] is 0.
  task automatic expect_model(int check, string what);
    if (check >= check_count || checks_mem[check][51:48] != 4'(check)) begin
      fail($sformatf("%s: no line for check %0d in the register file", what, check));
      return;
    end
    expect_register(8'h02, checks_mem[check][47:32], what);
    expect_register(8'h03, checks_mem[check][31:16], what);
    expect_register(8'h04, checks_mem[check][15:0], what);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------

  function automatic void queue_atoms(int group);
    for (int i = 0; i < atom_count; i++)
      if (atoms_mem[i][183:180] == 4'(group))
        atom_queue.push_back(i);
  endfunction

  function automatic void queue_rows(int start, int group);
    for (int i = start; i < start + row_count[start == 0 ? 0 : 1]; i++)
      if (rows_mem[i][271:268] == 4'(group))
        row_queue.push_back(i);
  endfunction

  // The atoms of one group sent again and again under new tags, back to back,
  // count in all. Tags start away from 0, which is the value after reset.
  task automatic replay_atoms(int group, int count);
    int lines [$];
    for (int i = 0; i < atom_count; i++)
      if (atoms_mem[i][183:180] == 4'(group))
        lines.push_back(i);
    for (int n = 0; n < count; n++) begin
      while (atom_queue.size() >= 2 * SLOTS)
        @(negedge clk);
      atom_queue.push_back(REPLAY | (((16'h8001 + n) & 16'hFFFF) << 12) | lines[n % lines.size()]);
    end
    wait_atoms();
  endtask

  // Tags that no vector file carries, for lines sent again
  int spare_next = 16'hC000;

  function automatic int spare_tag();
    while (expect_force.exists(spare_next) || accept_edge.exists(spare_next))
      spare_next++;
    return spare_next++;
  endfunction

  function automatic int spare_entry(int line);
    return REPLAY | (spare_tag() << 12) | line;
  endfunction

  // Keeps the atom queue full with the lines of one group until feed_stop
  longint feed_stop = 0;

  task automatic feed_atoms(int group);
    int n = 0;
    int size;
    size = group_size(group);
    while (cycle < feed_stop) begin
      if (atom_queue.size() < 2 * SLOTS) begin
        atom_queue.push_back(spare_entry(group_line(group, n % size)));
        n++;
      end
      @(negedge clk);
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_atoms();
    int guard = 0;
    while ((atom_queue.size() > 0 || live_inflight() > 0) && guard < 40000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 40000)
      fail("atoms did not drain");
    cycles(2);
  endtask

  task automatic wait_rows();
    int guard = 0;
    while ((row_queue.size() > 0 || grid_valid) && guard < 40000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 40000)
      fail("rows did not drain");
    cycles(6);
  endtask

  task automatic wait_quiet();
    wait_rows();
    wait_atoms();
    ring_drain();
    ring_wait(20);
  endtask

  function automatic real fraction();
    return 0.1 + 0.8 * real'($urandom_range(0, 1000)) / 1000.0;
  endfunction

  task automatic assert_core_reset();
    @(posedge clk);
    #(fraction() * period_ns);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(fraction() * period_ns);
    rst_n = 1'b1;
  endtask

  // Low for about cycles periods, both edges off the clock edge
  task automatic core_reset(int low_cycles);
    assert_core_reset();
    repeat (low_cycles - 1) @(posedge clk);
    release_core_reset();
  endtask

  task automatic assert_ring_reset();
    @(posedge ring_clk);
    #(fraction() * RING_PERIOD);
    ring_rst_n = 1'b0;
  endtask

  task automatic release_ring_reset();
    @(posedge ring_clk);
    #(fraction() * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic start(bit rows_first);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    release_ring_reset();
    if (rows_first)
      queue_rows(0, 0);
    release_core_reset();
    ring_wait(8);
  endtask

  // Full grid, then back-to-back atoms at the sustained rate
  task automatic run_workload();
    load_rows("rows_random.hex", 0);
    load_atoms("atoms_workload.hex");
    start(1'b1);
    wait_rows();
    stream_on = 1'b1;
    queue_atoms(0);
    wait_atoms();
    stream_on = 1'b0;
    if (stream_count > 1) begin
      $display("FIGURE atom_interval_cycles %0.3f", real'(stream_last - stream_first) / real'(stream_count - 1));
      $display("FIGURE gather_start_ns %0.1f", stream_first_ns);
      $display("FIGURE gather_end_ns %0.1f", stream_last_ns);
    end
    expect_errors("after the workload", 1'b0);
  endtask

  // Every row through gathers, rows written twice, wrapped stencils
  task automatic run_grid_rows();
    load_rows("rows_random.hex", 0);
    load_rows("rows_grid_rows.hex", EXTRA_ROWS);
    load_atoms("atoms_grid_rows.hex");
    start(1'b1);
    queue_rows(EXTRA_ROWS, 0);
    wait_rows();
    queue_atoms(0);
    wait_atoms();
  endtask

  task automatic run_extremes();
    load_rows("rows_extreme.hex", 0);
    load_atoms("atoms_extremes.hex");
    start(1'b1);
    wait_rows();
    queue_atoms(0);
    wait_atoms();
  endtask

  task automatic run_parity();
    int        first;
    int        counted;
    int        tag;
    int        bad;
    int        least;
    int        most;
    real       cleared_at;
    bit [15:0] value;
    load_rows("rows_parity.hex", 0);
    load_atoms("atoms_parity.hex");
    start(1'b1);
    wait_quiet();
    expect_errors("after the load", 1'b1);

    queue_atoms(0);
    wait_quiet();
    expect_errors("good atoms", 1'b0);

    queue_atoms(1);
    wait_atoms();
    wait_fresh(last_force_ns);
    if (expected_count() == 0)
      fail("the mixed atoms gave no parity error");
    expect_errors("mixed atoms, 16 ring periods after the last force", 1'b0);

    ring_write(8'h05, 16'hFFFF);
    error_base = error_tags.size();
    wait_fresh(frame_end[frame_count]);
    expect_errors("16 ring periods after ERR_CLEAR", 1'b0);

    // Clear in the middle of a stream of bad atoms
    first = error_tags.size();
    queue_atoms(2);
    cycles(400);
    ring_write(8'h05, 16'h0000);
    cleared_at = frame_end.exists(frame_count) ? frame_end[frame_count] : $realtime;
    wait_quiet();
    bad = error_tags.size() - first;
    ring_read(8'h03, value);
    counted = int'(value);
    least = 0;
    most = 0;
    for (int i = first; i < error_tags.size(); i++) begin
      if (error_times[i] > cleared_at)
        most++;
      if (error_times[i] > cleared_at + 16 * RING_PERIOD + (LATENCY + 2) * period_ns)
        least++;
    end
    if (counted < least || counted > most || counted == 0 || counted >= bad)
      fail($sformatf("ERR_COUNT after a clear in a stream of %0d errors is %0d, expected %0d to %0d", bad, counted, least, most));
    else begin
      error_base = error_tags.size() - counted;
      expect_errors("clear against a stream of errors", 1'b0);
    end

    queue_atoms(3);
    wait_quiet();
    expect_errors("good atoms after the clear", 1'b0);

    // Saturation of ERR_COUNT, and a clear from there
    ring_write(8'h05, 16'h0000);
    error_base = error_tags.size();
    wait_fresh(frame_end[frame_count]);
    expect_errors("before the saturating stream", 1'b0);
    replay_atoms(2, SATURATION);
    wait_fresh(last_force_ns);
    expect_errors($sformatf("%0d bad atoms after a clear", SATURATION), 1'b0);
    ring_write(8'h05, 16'h0000);
    error_base = error_tags.size();
    wait_fresh(frame_end[frame_count]);
    expect_errors("ERR_CLEAR after saturation", 1'b0);
  endtask

  task automatic run_reset_gather();
    int lengths [6] = '{1, 3, 5, 9, 26, 2};
    load_rows("rows_random.hex", 0);
    load_atoms("atoms_reset_gather.hex");
    start(1'b1);
    wait_rows();
    queue_atoms(0);
    foreach (lengths[k]) begin
      cycles(40 + $urandom_range(0, 80));
      note($sformatf("rst_n low for about %0d cycles", lengths[k]));
      core_reset(lengths[k]);
    end

    // Short pulses at every phase of the stream, which the reset must stretch
    for (int k = 0; k < 12; k++) begin
      cycles(30 + $urandom_range(0, 7));
      core_reset(1 + k % 2);
    end

    // Reset with forces in flight and no atom waiting, then an atom at release
    cycles(30);
    atom_hold = 1'b1;
    cycles(6);
    assert_core_reset();
    cycles(4);
    atom_hold = 1'b0;
    cycles(4);
    release_core_reset();
    wait_atoms();
  endtask

  // Rows accepted shortly before a reset may be lost, so they are sent again
  task automatic reset_during_load(int low_cycles);
    longint fall;
    int     again [$];
    assert_core_reset();
    @(posedge clk);
    @(negedge clk);
    fall = fall_edge;
    cycles(3);
    row_hold = 1'b1;
    cycles(2);
    foreach (row_history[i])
      if (row_history_edge[i] >= fall - 8)
        again.push_back(row_history[i]);
    for (int i = again.size() - 1; i >= 0; i--)
      row_queue.push_front(again[i]);
    row_hold = 1'b0;
    note($sformatf("rst_n low in the load, %0d rows sent again", again.size()));
    repeat (low_cycles - 6) @(posedge clk);
    release_core_reset();
  endtask

  task automatic run_reset_load();
    load_rows("rows_random.hex", 0);
    load_rows("rows_reset_load.hex", EXTRA_ROWS);
    load_atoms("atoms_reset_load.hex");
    start(1'b1);
    cycles(1500 + $urandom_range(0, 500));
    reset_during_load(8);
    wait_rows();
    queue_rows(EXTRA_ROWS, 0);
    for (int k = 0; k < 3; k++) begin
      cycles(40 + $urandom_range(0, 60));
      reset_during_load(7 + 5 * k);
    end
    wait_rows();
    queue_atoms(0);
    wait_atoms();
  endtask

  // Frames with a known answer, for traffic that must pass a ring reset
  function automatic void ring_traffic(int frames);
    for (int i = 0; i < frames; i++)
      case ($urandom_range(0, 5))
        0: void'(ring_frame(OP_READ, 6'd0, 8'h00, 16'($urandom)));
        1: void'(ring_frame(OP_READ, 6'd0, 8'h01, 16'($urandom)));
        2: void'(ring_frame(OP_READ, 6'($urandom_range(1, 63)), 8'($urandom), 16'($urandom)));
        3: void'(ring_frame(OP_WRITE, 6'd0, 8'h06 + 8'($urandom_range(0, 200)), 16'($urandom)));
        4: void'(ring_frame(OP_READ_DONE, 6'($urandom), 8'($urandom), 16'($urandom)));
        default: void'(ring_frame(OP_READ, 6'd0, 8'h02, 16'($urandom)));
      endcase
  endfunction

  task automatic run_ring_reset();
    load_rows("rows_parity.hex", 0);
    load_atoms("atoms_ring_reset.hex");
    start(1'b1);
    wait_rows();
    stream_on = 1'b1;
    queue_atoms(0);
    for (int k = 0; k < 3; k++) begin
      @(negedge ring_clk);
      ring_traffic(6);
      ring_wait(5 + $urandom_range(0, 10));
      note("ring_rst_n low in mid-frame");
      assert_ring_reset();
      ring_wait(6 + $urandom_range(0, 6));
      ring_queue.delete();
      @(negedge ring_clk);
      ring_traffic(4);
      release_ring_reset();
      ring_wait(30);
    end
    wait_quiet();
    stream_on = 1'b0;
    if (stream_last - stream_first != longint'(SLOTS) * (stream_count - 1))
      fail($sformatf("the atom stream was not at one atom every %0d cycles across the ring resets", SLOTS));
    expect_errors("after ring resets", 1'b0);
  endtask

  // A clear written just before a core reset, during it or in the hold-off,
  // with bad atoms streaming on both sides of the reset. The clear acts at
  // serve_edge or at the next request served, within 16 ring periods, and
  // removes every error counted before the edge at which it acts. A clear
  // written before the reset may instead have completed there, but only if
  // its acknowledge can have reached the ring side before the reset took
  // effect. delay is in ns from the write to the fall for place "before", in
  // ring periods from the write to the rise for "reset", and the share of the
  // hold-off's slack spent before the write for "holdoff".
  task automatic clear_around_reset(string place, real delay, int low_cycles);
    string     when;
    int        id;
    real       written;
    real       fall_ns;
    real       rise_ns;
    real       due_ns;
    real       phase;
    int        slack;
    bit        may_settle;
    longint    late_edge;
    int        total;
    int        most;
    int        least;
    int        counted;
    int        kept;
    bit [15:0] value;

    feed_stop = longint'(1) << 40;
    fork
      feed_atoms(0);
    join_none
    cycles(60 + $urandom_range(0, 7));
    may_settle = 1'b0;
    when = place == "before" ? "just before" : place == "reset" ? "during" : "in the hold-off after";
    @(negedge ring_clk);

    case (place)
      "before": begin
        id = ring_frame(OP_WRITE, 6'd0, 8'h05, 16'($urandom));
        // just after the ring monitor, which notes the last byte at this edge
        while (!frame_end.exists(id)) begin
          @(posedge ring_clk);
          #0.001;
        end
        written = frame_end[id];
        #(delay);

        // keep rst_n off the clock edges
        phase = $realtime - 0.3;
        phase = phase - period_ns / 2.0 * $floor(phase / (period_ns / 2.0));
        if (phase < 0.05 || phase > period_ns / 2.0 - 0.05)
          #0.1;
        rst_n = 1'b0;
        fall_ns = $realtime;
        may_settle = fall_ns + 3.0 * period_ns >= written + RING_PERIOD;
        repeat (low_cycles - 1) @(posedge clk);
        release_core_reset();
        rise_ns = $realtime;
      end

      "reset": begin
        assert_core_reset();
        fall_ns = $realtime;
        @(negedge ring_clk);
        id = ring_frame(OP_WRITE, 6'd0, 8'h05, 16'($urandom));
        while (!frame_end.exists(id))
          @(negedge ring_clk);
        written = frame_end[id];
        ring_wait(int'(delay));
        release_core_reset();
        rise_ns = $realtime;
      end

      default: begin
        core_reset(low_cycles);
        rise_ns = $realtime;
        @(posedge clk);
        @(negedge clk);
        due_ns = $realtime + (real'(serve_edge - cycle) - 0.5) * period_ns;
        @(negedge ring_clk);

        // the last byte is sampled 4.5 ring periods after the frame is queued
        slack = int'($floor((due_ns - $realtime) / RING_PERIOD - 5.5));
        ring_wait(slack > 0 ? int'(delay * real'(slack)) : 0);
        id = ring_frame(OP_WRITE, 6'd0, 8'h05, 16'($urandom));
        while (!frame_end.exists(id))
          @(negedge ring_clk);
        written = frame_end[id];
      end
    endcase

    // serve_edge is set at the edge that samples the rise
    @(posedge clk);
    @(negedge clk);
    late_edge = serve_edge + longint'($floor(16.0 * RING_PERIOD / period_ns));
    while (cycle < late_edge + 2 * LATENCY)
      @(negedge clk);
    feed_stop = 0;
    wait_quiet();

    if (place == "reset" && !(written > fall_ns && written < rise_ns))
      fail($sformatf("clear written at %0.1f ns, outside the reset from %0.1f to %0.1f ns", written, fall_ns, rise_ns));
    if (place == "holdoff" && !(written > rise_ns && written < serve_ns))
      fail($sformatf("clear written at %0.1f ns, outside the hold-off that ended at %0.1f ns", written, serve_ns));
    // errors of forces that left before the reset are not recorded
    error_base = error_tags.size();
    while (error_base > 0 && error_edges[error_base - 1] >= fall_edge)
      error_base--;
    total = error_tags.size() - error_base;
    most = 0;
    least = 0;
    for (int i = error_base; i < error_tags.size(); i++) begin
      if (error_edges[i] >= serve_edge)
        most++;
      if (error_edges[i] >= late_edge)
        least++;
    end
    if (total == most)
      fail($sformatf("clear %s the core reset: no error counted between the reset and edge %0d", when, serve_edge));
    if (least == 0)
      fail($sformatf("clear %s the core reset: no error counted from edge %0d", when, late_edge));

    ring_read(8'h03, value);
    counted = int'(value);
    kept = error_tags.size() - counted;
    if (may_settle && counted == total) begin
      note($sformatf("clear written %0.1f ns before rst_n fell completed before the reset", fall_ns - written));
    end else if (counted < least || counted > most) begin
      fail($sformatf("clear %s the core reset (written at %0.1f ns, rst_n low for %0d edges): ERR_COUNT %0d of %0d errors since the reset, expected %0d to %0d for a clear acting from edge %0d to %0d",
                     when, written, rise_edge - fall_edge, counted, total, least, most, serve_edge, late_edge));
    end else if (counted > 0) begin
      note($sformatf("clear %s the core reset acted after edge %0d and by edge %0d, hold-off ending at edge %0d",
                     when, error_edges[kept - 1], error_edges[kept], serve_edge));
    end
    error_base = kept;
    expect_errors($sformatf("clear %s the core reset", when), 1'b0);
  endtask

  // Every read during and after a core reset gives the old word or the cleared
  // one. The clk side serves no request before serve_edge, so a read whose
  // header arrives before it must give the old word, and one that arrives 16
  // ring periods after it the cleared one.
  task automatic run_reset_ring_read();
    int        ids [$];
    bit [7:0]  address [$];
    bit [15:0] value;
    bit [15:0] old_value;
    bit [15:0] old_tag;
    bit [15:0] old_count;
    bit        cleared [3];
    int        slot;
    int        held;
    real       header;
    string     name;
    load_rows("rows_parity.hex", 0);
    load_atoms("atoms_reset_ring_read.hex");
    start(1'b1);
    wait_rows();
    for (int round = 0; round < 3; round++) begin
      queue_atoms(round);
      wait_quiet();
      expect_errors("before the core reset", 1'b0);
      old_tag = 16'(error_tags[error_base]);
      old_count = 16'(expected_count());

      ids.delete();
      address.delete();
      cleared = '{default: 1'b0};
      @(negedge ring_clk);
      for (int i = 0; i < 48; i++) begin
        address.push_back(8'h02 + 8'(i % 3));
        ids.push_back(ring_frame(OP_READ, 6'd0, address[i], 16'($urandom)));
      end
      ring_wait(30 + $urandom_range(0, 40));
      note("rst_n low during ring reads");
      core_reset(3 + $urandom_range(0, 30));
      error_base = error_tags.size();
      ring_drain();

      if (serve_ns < 0.0)
        fail("the end of the hold-off after the core reset was not reached");
      held = 0;
      foreach (ids[i]) begin
        wait_read(ids[i], value);
        slot = int'(address[i]) - 2;
        case (slot)
          0:       begin name = "STATUS";    old_value = 16'h0002;  end
          1:       begin name = "ERR_COUNT"; old_value = old_count; end
          default: begin name = "ERR_TAG";   old_value = old_tag;   end
        endcase
        header = header_ns.exists(ids[i]) ? header_ns[ids[i]] : 0.0;
        if (header >= open_ns && header < serve_ns)
          held++;
        if (header < serve_ns) begin
          if (value != old_value)
            fail($sformatf("%s read %0d, header at %0.1f ns before the hold-off ended at %0.1f ns (edge %0d), gave %04h, old %04h",
                           name, i, header, serve_ns, serve_edge, value, old_value));
        end else if (header >= serve_ns + 16.0 * RING_PERIOD) begin
          cleared[slot] = 1'b1;
          if (value != 16'h0000)
            fail($sformatf("%s read %0d, header at %0.1f ns, 16 ring periods after the hold-off ended at %0.1f ns, gave %04h, expected 0000",
                           name, i, header, serve_ns, value));
        end else if (value == 16'h0000) begin
          cleared[slot] = 1'b1;
        end else if (value != old_value || cleared[slot]) begin
          fail($sformatf("%s read %0d after the hold-off gave %04h, old %04h", name, i, value, old_value));
        end
      end
      if (held == 0)
        fail("no ring read arrived inside the hold-off after the core reset");
      cycles(40);
      ring_wait(20);
      expect_errors("after the core reset", 1'b0);
      expect_register(8'h04, 16'h0000, "ERR_TAG after the core reset");
    end

    // Clears just before a core reset, the first two before their
    // acknowledge can reach the ring side. The sweep of the delay moves the
    // reset across the refresh handshake, so that some clears are served
    // and then have their acknowledge cut by the reset.
    clear_around_reset("before", 0.3, 3);
    clear_around_reset("before", 1.4, 8);
    for (real delay = 2.0; delay < 34.0; delay += 0.5)
      clear_around_reset("before", delay, 3 + $urandom_range(0, 9));

    // Clears during the reset and during the hold-off
    clear_around_reset("reset", 0.0, 0);
    clear_around_reset("reset", 2.0, 0);
    clear_around_reset("holdoff", 0.0, 3);
    clear_around_reset("holdoff", 0.6, 5);
    clear_around_reset("holdoff", 1.0, 12);

    queue_atoms(3);
    queue_atoms(4);
    wait_quiet();
    expect_errors("errors after the core resets", 1'b0);
  endtask

  // The last row is accepted at edge E, atom_valid alone is high at E + 1
  // and grid_valid is high again from E + gap. grid_ready stays low from
  // E + 2, the phase returns to gather at E + 4, the atom goes at E + 5 and
  // the row once that atom's force register has loaded.
  task automatic row_after_drain(int gap);
    longint last_row;
    longint atom_due;
    longint row_due;
    int     entry;
    int     tag;
    int     rows_before;
    queue_rows(EXTRA_ROWS, 4);
    @(negedge clk);
    while (!(row_queue.size() == 1 && grid_valid && grid_ready))
      @(negedge clk);
    last_row = cycle + 1;
    atom_due = last_row + 5;
    row_due = last_row + LATENCY + 6;
    row_hold = 1'b1;
    entry = spare_entry(group_line(5, 0));
    tag = (entry >> 12) & 16'hFFFF;
    atom_queue.push_back(entry);

    @(negedge clk);
    if (last_row_accept != last_row)
      fail($sformatf("last row of the load accepted at edge %0d, expected %0d", last_row_accept, last_row));
    rows_before = rows_taken;
    while (rows_taken == rows_before && cycle < row_due + 10) begin
      if (cycle == last_row + gap - 2) begin
        queue_rows(EXTRA_ROWS, 4);
        row_hold = 1'b0;
      end
      if (cycle >= last_row + 1 && cycle <= row_due - 2 && grid_ready)
        fail($sformatf("grid_ready high at edge %0d, last row at %0d, grid_valid again from %0d",
                       cycle + 1, last_row, last_row + gap));
      @(negedge clk);
    end

    if (last_row_accept != row_due)
      fail($sformatf("row that came back at edge %0d accepted at edge %0d, expected %0d (last row at %0d)",
                     last_row + gap, last_row_accept, row_due, last_row));
    if (!accept_edge.exists(tag))
      fail($sformatf("atom waiting since edge %0d not accepted", last_row + 1));
    else if (accept_edge[tag] != atom_due)
      fail($sformatf("atom waiting since edge %0d accepted at edge %0d, expected %0d (last row at %0d, grid_valid again from %0d)",
                     last_row + 1, accept_edge[tag], atom_due, last_row, last_row + gap));
    wait_rows();
    wait_atoms();
  endtask

  task automatic run_phases();
    longint row_edge;
    longint atom_edge;
    int     taken;
    load_rows("rows_random.hex", 0);
    load_rows("rows_phases.hex", EXTRA_ROWS);
    load_atoms("atoms_phases.hex");
    start(1'b1);
    wait_rows();

    // Load to gather, then gather to load on rows that change nothing
    queue_atoms(0);
    wait_quiet();
    expect_register(8'h02, 16'h0000, "idle in the gather phase");
    queue_rows(EXTRA_ROWS, 4);
    wait_rows();
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      if (!grid_ready || atom_ready)
        fail("an idle load phase must keep grid_ready high and atom_ready low");
    end
    wait_quiet();
    expect_register(8'h02, 16'h0001, "idle in the load phase");

    // Both requests in one idle cycle of the load phase: the row wins
    @(negedge clk);
    row_edge = cycle + 2;
    queue_rows(EXTRA_ROWS, 1);
    queue_atoms(1);
    wait_atoms();
    if (last_row_accept != row_edge)
      fail($sformatf("row of the load phase accepted at edge %0d, expected %0d", last_row_accept, row_edge));
    if (last_atom_accept < last_row_accept + 5)
      fail("atom accepted before the row it waited for was written");

    // Both requests in one idle cycle of the gather phase: the atom wins
    cycles(10);
    @(negedge clk);
    atom_edge = cycle + 2;
    queue_atoms(2);
    queue_rows(EXTRA_ROWS, 2);
    wait_rows();
    if (last_atom_accept != atom_edge)
      fail($sformatf("atom of the gather phase accepted at edge %0d, expected %0d", last_atom_accept, atom_edge));
    if (last_row_accept < last_atom_accept + LATENCY + 1)
      fail("row accepted before the atom's force left");
    wait_quiet();
    expect_register(8'h02, 16'h0001, "after the row that waited");

    // A row that arrives in a stream of atoms stops them
    taken = atoms_taken;
    queue_atoms(3);
    while (atoms_taken < taken + 10)
      @(negedge clk);
    queue_rows(EXTRA_ROWS, 3);
    wait_rows();
    if (atoms_taken >= taken + group_size(3))
      fail("the waiting row did not stop the atom stream");
    wait_atoms();
    queue_atoms(4);
    wait_atoms();

    // A row that comes while the load drains, with an atom waiting
    queue_rows(EXTRA_ROWS, 4);
    while (row_queue.size() > 2)
      @(negedge clk);
    queue_atoms(5);
    while (row_queue.size() > 0)
      @(negedge clk);
    cycles(2);
    queue_rows(EXTRA_ROWS, 4);
    wait_rows();
    wait_atoms();

    // The same on exact edges, the row back 2 to 4 edges after the last one
    for (int gap = 2; gap <= 4; gap++)
      row_after_drain(gap);

    // Reset in the load phase with both requests waiting. A row that waits
    // at an edge holds atom_ready low, so the rows go first here as well.
    queue_rows(EXTRA_ROWS, 4);
    queue_rows(EXTRA_ROWS, 4);
    while (row_queue.size() > 26)
      @(negedge clk);
    taken = atoms_taken;
    queue_atoms(6);
    cycles(3);
    if (atoms_taken != taken)
      fail("an atom was accepted while rows streamed in the load phase");
    assert_core_reset();
    cycles(6);
    release_core_reset();
    while (atoms_taken == taken)
      @(negedge clk);
    if (row_queue.size() != 0)
      fail("the atom was accepted while rows still waited after the reset");
    wait_rows();
    wait_atoms();

    // Reset in an idle load phase returns the phase to gather
    queue_rows(EXTRA_ROWS, 4);
    wait_quiet();
    expect_register(8'h02, 16'h0001, "idle in the load phase before a reset");
    core_reset(5);
    cycles(40);
    ring_wait(20);
    expect_register(8'h02, 16'h0000, "idle after a reset in the load phase");

    // Both requests in the first idle cycles after a reset: the atom wins
    @(negedge clk);
    atom_edge = cycle + 2;
    queue_atoms(7);
    queue_rows(EXTRA_ROWS, 4);
    wait_rows();
    if (atoms_taken == 0 || accept_edge[group_tag(7, 0)] != atom_edge)
      fail("atom after a reset not accepted at the first edge with both requests");
    wait_quiet();
    queue_atoms(8);
    wait_quiet();
    expect_register(8'h02, 16'h0000, "gather phase at the end");
  endtask

  task automatic run_ring_regs();
    bit [7:0]  others [6] = '{8'h05, 8'h06, 8'h3F, 8'h80, 8'hFE, 8'hFF};
    bit [7:0]  fixed [5] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04};
    bit [15:0] value;
    load_rows("rows_parity.hex", 0);
    load_atoms("atoms_ring_regs.hex");
    load_checks("regs_ring_regs.hex");
    start(1'b0);
    ring_wait(40);

    // Reads after reset
    expect_register(8'h00, 16'h4B46, "ID");
    expect_register(8'h01, CONFIG_VALUE, "CONFIG");
    expect_errors("after reset", 1'b0);
    expect_register(8'h04, 16'h0000, "ERR_TAG after reset");
    expect_model(0, "model after reset");
    foreach (others[i])
      expect_register(others[i], 16'h0000, "unmapped or write-only");

    // Writes that must change nothing
    foreach (fixed[i])
      ring_write(fixed[i], 16'($urandom));
    ring_write(8'h06, 16'h1234);
    ring_write(8'h80, 16'hFFFF);
    ring_wait(20);
    expect_register(8'h00, 16'h4B46, "ID after a write");
    expect_register(8'h01, CONFIG_VALUE, "CONFIG after a write");
    expect_register(8'h06, 16'h0000, "unmapped after a write");
    expect_errors("after writes to read-only registers", 1'b0);

    // Load phase seen while rows stream in
    queue_rows(0, 0);
    ring_wait(60);
    expect_register(8'h02, 16'h0009, "STATUS during a load");
    wait_quiet();
    expect_register(8'h02, 16'h0001, "STATUS after a load");

    queue_atoms(0);
    wait_quiet();
    expect_errors("seven bad atoms", 1'b0);
    expect_model(1, "model after seven bad atoms");

    // Clears that are not executed here
    ring_write(8'h05, 16'h0000, 6'd3);
    @(negedge ring_clk);
    void'(ring_frame(OP_WRITE_DONE, 6'd0, 8'h05, 16'h0000));
    void'(ring_frame(OP_READ_DONE, 6'd0, 8'h05, 16'h0000));
    void'(ring_frame(OP_WRITE, 6'd0, 8'h05, 16'h0000, 3));
    void'(ring_frame(OP_READ, 6'd0, 8'h00, 16'h0000));
    ring_drain();
    ring_wait(20);
    expect_errors("after clears that are not this node's", 1'b0);

    // Hops, done frames and bytes outside frames
    @(negedge ring_clk);
    for (int i = 0; i < 24; i++) begin
      void'(ring_frame(2'($urandom_range(0, 3)), 6'($urandom_range(1, 63)), 8'($urandom), 16'($urandom)));
      ring_noise($urandom_range(0, 3));
    end
    void'(ring_frame(OP_READ, 6'd63, 8'h00, 16'hA5A5));
    void'(ring_frame(OP_WRITE, 6'd1, 8'h05, 16'h5A5A));
    void'(ring_frame(OP_WRITE_DONE, 6'd0, 8'h05, 16'h0000));
    ring_drain();

    // Back-to-back frames, and frames cut after each byte
    @(negedge ring_clk);
    for (int i = 0; i < 8; i++)
      void'(ring_frame(OP_READ, 6'd0, 8'(i % 2), 16'($urandom)));
    for (int length = 1; length <= 3; length++) begin
      void'(ring_frame(OP_READ, 6'd0, 8'h01, 16'($urandom), length));
      void'(ring_frame(OP_READ, 6'd0, 8'h00, 16'($urandom)));
      void'(ring_frame(OP_WRITE, 6'd0, 8'h05, 16'($urandom), length));
      void'(ring_frame(OP_READ, 6'd0, 8'h01, 16'($urandom)));
    end
    ring_drain();
    ring_wait(20);
    expect_errors("after cut frames", 1'b0);

    // Gather pipeline busy
    queue_atoms(1);
    ring_wait(40);
    expect_register(8'h02, 16'h0006, "STATUS during a gather stream");
    wait_quiet();

    // ERR_TAG kept through a clear
    ring_write(8'h05, 16'($urandom));
    error_base = error_tags.size();
    ring_wait(20);
    expect_errors("after ERR_CLEAR", 1'b0);
    expect_model(2, "model after ERR_CLEAR");

    queue_atoms(2);
    wait_quiet();
    expect_errors("ten bad atoms", 1'b0);
    expect_model(3, "model after ten bad atoms");
    ring_write(8'h05, 16'h0000);
    error_base = error_tags.size();
    ring_wait(20);
    expect_errors("after a second ERR_CLEAR", 1'b0);
    expect_model(4, "model after a second ERR_CLEAR");
    ring_read(8'h00, value);
  endtask

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  task automatic finish_run();
    wait_atoms();
    ring_drain();
    if (atom_queue.size() != 0 || row_queue.size() != 0)
      fail("requests left unsent");
    if (nodes.size() == 0 && !ring_lost)
      fail("the ring was never checked");
    if (atoms_taken > 0) begin
      if (forces_out == 0)
        fail("no force left the design");
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    note($sformatf("%s: %0d atoms accepted, %0d forces checked, %0d rows, %0d ring frames, %0d errors",
                   test, atoms_taken, forces_out, rows_taken, frame_count, errors));
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // The parity run adds the saturating stream to the common limit
  initial begin
    real limit;
    #0.2;
    limit = WATCHDOG_NS;
    if (test == "parity")
      limit += 1.25 * real'(SATURATION * SLOTS) * period_ns;
    #(limit - 0.2);
    if (!finished) begin
      fail($sformatf("watchdog: %s did not finish in %0.0f ns", test, limit));
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  end

  initial begin
    #0.1;
    case (test)
      "workload":        run_workload();
      "grid_rows":       run_grid_rows();
      "extremes":        run_extremes();
      "parity":          run_parity();
      "reset_gather":    run_reset_gather();
      "reset_load":      run_reset_load();
      "ring_reset":      run_ring_reset();
      "reset_ring_read": run_reset_ring_read();
      "phases":          run_phases();
      "ring_regs":       run_ring_regs();
      default:           fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
