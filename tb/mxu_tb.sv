// Outer-product array testbench
module mxu_tb;
  import mxu_model::*;
  import mxu_tb_random::*;
  import mxu_tb_l2::*;

  // Address regions
  localparam bit [47:0] POOL_BASE = 48'h0000_1234_0000;
  localparam bit [47:0] OPERAND_BASE = 48'h0000_0AB0_0000;
  localparam bit [47:0] MEASURE_BASE = 48'h0000_0C00_0000;
  localparam bit [47:0] CHECK_BASE = 48'h0000_7F00_0000;
  localparam bit [47:0] ORDER_BASE = 48'h0000_0550_0000;
  localparam bit [47:0] MODELS_BASE = 48'h0000_0660_0000;
  localparam bit [47:0] PULSE_BASE = 48'h0000_0880_0000;
  localparam bit [47:0] WORKLOAD_A = 48'h0000_1000_0000;
  localparam bit [47:0] WORKLOAD_B = 48'h0000_2000_0000;
  localparam bit [47:0] WORKLOAD_C = 48'h0000_3000_0000;

  // Bench limits
  localparam int STORE_LATENCY_MAX = 10;
  localparam int CMD_READY_AFTER_RESET = 4;
  localparam int RING_RESET_READY_CYCLES = 5;
  localparam int RING_RESET_RELEASE_EDGES = 2;
  localparam int STALL_CYCLES = 20000;
  localparam int RUN_CYCLES = 400000;
  localparam real LIMIT_SETTLE_NS = 45.0;
  localparam real RING_RESET_SETTLE_NS = 200.0;
  localparam int MOST_ERRORS = 25;
  localparam int CASE_CYCLES = 6000;
  localparam int PULSES_OFFERED = 12;
  localparam int PULSES_IDLE = 60;
  localparam int PULSE_CYCLES = 1000;
  localparam int STALL_LATENCY = 300;

  // Clocks, resets and ports
  logic core_clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic cmd_valid = 0;
  logic [63:0] cmd_data = 0;
  logic cmd_ready;
  logic [31:0] tok_release;
  logic l2r_req_valid;
  logic [47:0] l2r_req_addr;
  logic [63:0] l2r_req_mask;
  logic l2r_req_ready = 0;
  logic l2r_rsp_valid = 0;
  logic [511:0] l2r_rsp_data = 0;
  logic l2r_rsp_ready;
  logic l2w_valid;
  logic [47:0] l2w_addr;
  logic [511:0] l2w_data;
  logic [63:0] l2w_mask;
  logic l2w_ready = 0;
  logic ring_in;
  logic ring_shift;
  logic ring_capture;
  logic ring_update;
  logic ring_out;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  mxu dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .tok_release(tok_release),
    .l2r_req_valid(l2r_req_valid),
    .l2r_req_addr(l2r_req_addr),
    .l2r_req_mask(l2r_req_mask),
    .l2r_req_ready(l2r_req_ready),
    .l2r_rsp_valid(l2r_rsp_valid),
    .l2r_rsp_data(l2r_rsp_data),
    .l2r_rsp_ready(l2r_rsp_ready),
    .l2w_valid(l2w_valid),
    .l2w_addr(l2w_addr),
    .l2w_data(l2w_data),
    .l2w_mask(l2w_mask),
    .l2w_ready(l2w_ready),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mxu_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_out(ring_out),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update)
  );

  // Run state
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 1.0;
  bit started = 0;
  int unsigned errors = 0;
  mxu_reference model;
  l2_memory l2;
  random_source port_random;
  random_source stimulus;
  bit [63:0] program_queue[$];
  longint unsigned cycle = 0;
  int unsigned next_token = 0;

  // Port behaviour of the bench
  int unsigned cmd_gap_percent = 0;
  int unsigned req_ready_percent = 100;
  int unsigned rsp_gap_percent = 0;
  int unsigned write_ready_percent = 100;
  int unsigned latency_min = 20;
  int unsigned latency_max = 20;
  bit hold_req_ready_low = 0;
  bit hold_write_ready_low = 0;
  bit forbid_write = 0;
  bit forbid_read = 0;
  bit [41:0] forbid_read_line = 0;

  // Reset tracking
  bit in_core_reset = 1;
  longint unsigned rst_low_cycle = 0;
  longint unsigned rst_high_cycle = 0;
  int unsigned ring_reset_edges = 0;
  int unsigned commands_since_reset = 0;

  // Read request limit in force, with a margin while a change travels
  int unsigned limit_now = DEFAULT_RD_LIMIT;
  int unsigned limit_margin = DEFAULT_RD_LIMIT;
  realtime limit_settles = 0;
  bit [4:0] station_limit = DEFAULT_RD_LIMIT;
  bit station_cg = DEFAULT_CG_OVERRIDE;
  int unsigned max_outstanding = 0;
  bit limit_settled = 1;
  bit offer_kept = 0;
  bit [47:0] kept_address = 0;
  bit over_limit_seen = 0;

  // Events and figures
  longint unsigned last_progress = 0;
  longint unsigned first_accept_cycle = 0;
  longint unsigned last_token_cycle = 0;
  bit any_token = 0;
  int unsigned commands_accepted = 0;
  int unsigned reads_accepted = 0;
  int unsigned responses_taken = 0;
  int unsigned writes_accepted = 0;
  int unsigned tokens_seen = 0;

  // Marks for the directed cases
  longint unsigned last_accept_cycle = 0;
  longint unsigned previous_accept_cycle = 0;
  int unsigned loads_accepted = 0;
  bit write_offered = 0;

  // Status at the last capture
  int unsigned status_busy = 0;
  int unsigned status_mma = 0;
  int unsigned status_commands = 0;
  int unsigned status_resets = 0;
  int unsigned core_resets = 0;

  // Store latency probe
  bit probe_armed = 0;
  bit probe_active = 0;
  longint unsigned probe_cycle = 0;
  int unsigned probe_worst = 0;
  int unsigned probe_count = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d, test %s: %s", $realtime, cycle, test_name, message);
    if (errors >= MOST_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int unsigned effective_limit(int unsigned value);
    return value == 0 ? 1 : value;
  endfunction

  function automatic int unsigned allowed_limit();
    if ($realtime < limit_settles && limit_margin > limit_now) return limit_margin;
    return limit_now;
  endfunction

  function automatic bit work_pending();
    return program_queue.size() != 0 || !model.idle() || l2.outstanding() != 0;
  endfunction

  // Check and drive the core-domain ports at every rising edge
  always @(posedge core_clk) begin : port_monitor
    string problem;
    bit command_taken;
    bit response_taken;
    if (started) begin
      cycle++;
      command_taken = 0;
      response_taken = 0;

      // Check the pins while the core reset is asserted
      if (!rst_n) begin
        if (cmd_ready || l2r_req_valid || l2r_rsp_ready || l2w_valid || tok_release != 0) begin
          fail($sformatf("handshake output high while rst_n is low: cmd_ready %b l2r_req_valid %b l2r_rsp_ready %b l2w_valid %b tok_release %h",
                         cmd_ready, l2r_req_valid, l2r_rsp_ready, l2w_valid, tok_release));
        end
        rst_low_cycle = cycle;
      end else begin
        if (in_core_reset) begin
          in_core_reset = 0;
          rst_high_cycle = cycle;
        end

        // Check the pins until the partitions have left reset
        // A pulse of rst_n between two edges counts from the edge before it, as if rst_n had been low there.
        if (cmd_ready && cycle < rst_low_cycle + CMD_READY_AFTER_RESET) begin
          fail($sformatf("cmd_ready high %0d cycles after rst_n rose, expected no earlier than %0d (Interface, Resets)",
                         cycle - rst_low_cycle, CMD_READY_AFTER_RESET));
        end
        if (cycle < rst_low_cycle + CMD_READY_AFTER_RESET
            && (l2r_req_valid || l2r_rsp_ready || l2w_valid || tok_release != 0)) begin
          fail($sformatf("handshake output high %0d cycles after rst_n rose: l2r_req_valid %b l2r_rsp_ready %b l2w_valid %b tok_release %h, expected low until the partitions are reset (Interface, Port timing)",
                         cycle - rst_low_cycle, l2r_req_valid, l2r_rsp_ready, l2w_valid, tok_release));
        end

        // Check tokens against the oldest release
        if (tok_release != 0) begin
          problem = model.match_token(tok_release);
          if (problem != "") fail(problem);
          if (any_token && cycle < last_token_cycle + 2) begin
            fail($sformatf("tokens in consecutive cycles, expected at most one every two cycles"));
          end
          if (test_name == "workload") $display("cycle %0d: tok_release %h", cycle, tok_release);
          last_token_cycle = cycle;
          any_token = 1;
          tokens_seen++;
          last_progress = cycle;
        end

        // Take a read request and snapshot the line
        if (l2r_req_valid && forbid_read && l2r_req_addr[47:6] == forbid_read_line) begin
          fail($sformatf("read request of line %h while an older store to it waits, expected the write first",
                         l2r_req_addr));
        end

        // Note the request on offer when a new limit takes effect
        if (!limit_settled && $realtime >= limit_settles) begin
          limit_settled = 1;
          offer_kept = l2r_req_valid;
          kept_address = l2r_req_addr;
          if (offer_kept && l2.outstanding() >= limit_now) begin
            $display("%0.1f ns: rd_limit %0d in force with %0d reads outstanding and request %h on offer", $realtime,
                     limit_now, l2.outstanding(), l2r_req_addr);
          end
        end
        if (!l2r_req_valid || l2r_req_addr != kept_address) offer_kept = 0;

        // Hold the reads outstanding to the limit in force
        // The request on offer when a lower limit takes effect may still be taken, because an offer stands until it is.
        if (l2r_req_valid && !offer_kept && l2.outstanding() >= allowed_limit()) begin
          if (!over_limit_seen || l2r_req_ready) begin
            fail($sformatf("read request %h %s with %0d reads accepted and unanswered, expected fewer than rd_limit %0d (Interface, Read requests and responses)",
                           l2r_req_addr, l2r_req_ready ? "accepted" : "offered", l2.outstanding(), allowed_limit()));
          end
          over_limit_seen = !l2r_req_ready;
        end else begin
          over_limit_seen = 0;
        end
        if (l2r_req_valid && l2r_req_ready) begin
          if (offer_kept) begin
            $display("%0.1f ns: request %h on offer since rd_limit %0d took effect taken with %0d reads outstanding",
                     $realtime, l2r_req_addr, limit_now, l2.outstanding());
          end
          offer_kept = 0;
          problem = model.match_read(l2r_req_addr, l2r_req_mask);
          if (problem != "") fail(problem);
          l2.request(l2r_req_addr, cycle, port_random.range(latency_min, latency_max));
          if (l2.outstanding() > max_outstanding) max_outstanding = l2.outstanding();
          reads_accepted++;
          last_progress = cycle;
        end

        // Time a probed store
        if (probe_active && l2w_valid) begin
          probe_active = 0;
          probe_count++;
          if (cycle - probe_cycle > probe_worst) probe_worst = int'(cycle - probe_cycle);
          if (cycle - probe_cycle > STORE_LATENCY_MAX) begin
            fail($sformatf("l2w_valid %0d cycles after the store was accepted, expected at most %0d",
                           cycle - probe_cycle, STORE_LATENCY_MAX));
          end
        end else if (probe_active && cycle - probe_cycle > STORE_LATENCY_MAX) begin
          probe_active = 0;
          probe_count++;
          probe_worst = STORE_LATENCY_MAX + 1;
          fail($sformatf("no l2w_valid %0d cycles after an unblocked store was accepted, expected at most %0d",
                         cycle - probe_cycle, STORE_LATENCY_MAX));
        end

        // Check and apply a write
        if (l2w_valid) write_offered = 1;
        if (l2w_valid && forbid_write) begin
          fail("l2w_valid while an older load's read requests are held back, expected the store to wait");
        end
        if (l2w_valid && l2w_ready) begin
          problem = model.match_write(l2w_addr, l2w_mask, l2w_data);
          if (problem != "") fail(problem);
          l2.write(l2w_addr, l2w_mask, l2w_data);
          writes_accepted++;
          last_progress = cycle;
        end

        // Hand over a response
        if (l2r_rsp_valid && l2r_rsp_ready) begin
          l2.answered();
          response_taken = 1;
          responses_taken++;
          last_progress = cycle;
        end

        // Accept a command
        if (cmd_valid && cmd_ready) begin
          if (program_queue.size() == 0 || program_queue[0] != cmd_data) begin
            fail("bench fault: the accepted command is not the one offered");
          end else begin
            void'(program_queue.pop_front());
          end
          if (commands_accepted == 0) first_accept_cycle = cycle;
          previous_accept_cycle = last_accept_cycle;
          last_accept_cycle = cycle;
          if (cmd_data[63:61] <= OP_LOAD_SLICE && !model.is_bad(cmd_data)) loads_accepted++;
          if (probe_armed && cmd_data[63:61] == OP_STORE_SLICE) begin
            probe_armed = 0;
            probe_active = 1;
            probe_cycle = cycle;
          end
          model.execute(cmd_data);
          commands_accepted++;
          commands_since_reset++;
          command_taken = 1;
          last_progress = cycle;
        end
      end

      // Check the ports under the ring reset
      if (!ring_rst_n) begin
        ring_reset_edges++;
        if (ring_out) fail("ring_out high while ring_rst_n is low, expected 0");
        if (cmd_ready && ring_reset_edges > RING_RESET_READY_CYCLES) begin
          fail($sformatf("cmd_ready high %0d cycles into the ring reset, expected low", ring_reset_edges));
        end
      end else begin
        ring_reset_edges = 0;
      end

      // Watch for a stall and for the end of the run's time
      if (cycle > RUN_CYCLES) begin
        fail($sformatf("time-out: the run took more than %0d cycles", RUN_CYCLES));
        $display("BENCH FAIL");
        $finish;
      end
      if (!work_pending() || in_core_reset) last_progress = cycle;
      if (cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("time-out: no progress for %0d cycles with %0d commands unsent, %0d writes, %0d tokens and %0d reads expected",
                       STALL_CYCLES, program_queue.size(), model.writes.size(), model.releases.size(), model.reads_owed));
        $display("BENCH FAIL");
        $finish;
      end

      // Offer the next command, holding an offer until it is taken
      if (cmd_valid && !command_taken && program_queue.size() != 0) begin
        cmd_data <= program_queue[0];
      end else begin
        if (program_queue.size() != 0 && !port_random.percent(cmd_gap_percent)) begin
          cmd_valid <= 1;
          cmd_data <= program_queue[0];
        end else begin
          cmd_valid <= 0;
          cmd_data <= port_random.next();
        end
      end

      // Drive the L2 ports
      l2r_req_ready <= !hold_req_ready_low && port_random.percent(req_ready_percent);
      l2w_ready <= !hold_write_ready_low && port_random.percent(write_ready_percent);
      if (!(l2r_rsp_valid && !response_taken && rst_n && l2.outstanding() != 0)) begin
        if (rst_n && l2.response_due(cycle + 1) && !port_random.percent(rsp_gap_percent)) begin
          l2r_rsp_valid <= 1;
          l2r_rsp_data <= l2.owed[0].data;
        end else begin
          l2r_rsp_valid <= 0;
          l2r_rsp_data <= port_random.wide();
        end
      end
    end
  end

  // Take the core reset when rst_n falls, which may be between two edges
  // The L2 drops what it owed at once and withdraws a response on offer with it.
  always @(negedge rst_n) begin : reset_monitor
    if (started && !in_core_reset) begin
      in_core_reset = 1;
      model.reset_core();
      l2.discard();
      l2r_rsp_valid = 0;
      probe_armed = 0;
      probe_active = 0;
      commands_since_reset = 0;
      core_resets++;
      rst_low_cycle = cycle;
    end
  end

  // Basic steps of a test
  task automatic send(bit [63:0] command);
    program_queue.push_back(command);
  endtask

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic drain();
    @(negedge core_clk);
    while (program_queue.size() != 0 || !model.idle()) @(negedge core_clk);
  endtask

  function automatic bit [63:0] next_release();
    next_token = (next_token + 1) % 32;
    return release_command(5'(next_token));
  endfunction

  task automatic sync();
    send(next_release());
    drain();
  endtask

  task automatic set_ports(int unsigned cmd_gap, int unsigned req_ready, int unsigned rsp_gap, int unsigned write_ready,
                           int unsigned low, int unsigned high);
    cmd_gap_percent = cmd_gap;
    req_ready_percent = req_ready;
    rsp_gap_percent = rsp_gap;
    write_ready_percent = write_ready;
    latency_min = low;
    latency_max = high;
  endtask

  // Fill all four operand buffers
  task automatic load_operands(bit [47:0] base);
    send(load_tile_command(0, 0, 1, base));
    send(load_tile_command(0, 1, 1, base + 48'h200));
    send(load_tile_command(1, 0, 1, base + 48'h400));
    send(load_tile_command(1, 1, 1, base + 48'h600));
  endtask

  // Give every tile a known value
  task automatic clear_tiles();
    for (int t = 0; t < 16; t++) begin
      send(mma_command(4'(t), stimulus.below(2), stimulus.below(2), stimulus.below(2), stimulus.below(2), 1));
    end
  endtask

  // Read every tile back through store slices of both orientations and halves
  task automatic check_tiles();
    bit column;
    $display("%0.1f ns: reading back all 16 tiles", $realtime);
    for (int t = 0; t < 16; t++) begin
      column = stimulus.below(2);
      for (int i = 0; i < 8; i++) begin
        send(slice_command(1, column, 4'(t), 3'(i), CHECK_BASE + 48'(32 * (8 * t + i))));
      end
    end
    sync();
  endtask

  // Draw one command of the random stream
  function automatic bit [47:0] pool_line();
    int unsigned pick;
    pick = stimulus.below(100);
    if (pick < 70) return POOL_BASE + 48'(64 * stimulus.below(16));
    if (pick < 85) return 48'(64 * stimulus.below(4));
    return 48'(0) - 48'(64 * (1 + stimulus.below(4)));
  endfunction

  function automatic bit [11:0] pool_stride();
    case (stimulus.below(8))
      0: return 0;
      1, 2, 3: return 1;
      4: return 2;
      5: return 3;
      6: return 12'hFFF;
      default: return 12'(stimulus.next());
    endcase
  endfunction

  function automatic bit [63:0] bad_command();
    bit [63:0] value;
    value = stimulus.next();
    case (stimulus.below(7))
      0: return {3'd6, value[60:0]};
      1: return {3'd7, value[60:0]};
      2: return load_tile_command(value[62], value[61], value[59:48], pool_line()) | 64'(1 + stimulus.below(63));
      3: return slice_command(value[62], value[61], value[59:56], value[55:53], pool_line())
                | (64'(1 + stimulus.below(31)) << 48);
      4: return slice_command(value[62], value[61], value[59:56], value[55:53], pool_line())
                | 64'(1 + stimulus.below(31));
      5: return mma_command(value[60:57], value[56], value[55], value[54], value[53], value[52])
                | (64'(1) << stimulus.below(52));
      default: return release_command(value[4:0]) | (64'(1) << stimulus.range(5, 60));
    endcase
  endfunction

  bit [3:0] last_mma_tile = 0;

  function automatic bit [63:0] random_command();
    int unsigned pick;
    bit [3:0] tile;
    pick = stimulus.below(100);
    if (pick < 20) return load_tile_command(stimulus.below(2), stimulus.below(2), pool_stride(), pool_line());
    if (pick < 32) return slice_command(0, stimulus.below(2), 4'(stimulus.below(16)), 3'(stimulus.below(8)),
                                        pool_line() + 48'(32 * stimulus.below(2)));
    if (pick < 50) return slice_command(1, stimulus.below(2), 4'(stimulus.below(16)), 3'(stimulus.below(8)),
                                        pool_line() + 48'(32 * stimulus.below(2)));
    if (pick < 88) begin
      tile = stimulus.percent(50) ? last_mma_tile : 4'(stimulus.below(16));
      last_mma_tile = tile;
      return mma_command(tile, stimulus.below(2), stimulus.below(2), stimulus.below(2), stimulus.below(2),
                         stimulus.percent(20));
    end
    if (pick < 94) return next_release();
    return bad_command();
  endfunction

  task automatic random_traffic(int unsigned count);
    for (int n = 0; n < count; n++) send(random_command());
  endtask

  // Ring access
  task automatic ring_read(output bit [RING_BITS-1:0] value);
    u_ring.read_register(value);
  endtask

  task automatic ring_write(int unsigned limit, bit cg);
    bit [RING_BITS-1:0] unused;
    u_ring.write_config(5'(limit), cg, unused);
    note_update(limit, cg);
  endtask

  task automatic note_update(int unsigned limit, bit cg);
    limit_margin = ($realtime < limit_settles && limit_margin > limit_now) ? limit_margin : limit_now;
    limit_now = effective_limit(limit);
    limit_settles = $realtime + LIMIT_SETTLE_NS;
    limit_settled = 0;
    station_limit = 5'(limit);
    station_cg = cg;
    $display("%0.1f ns: ring update rd_limit %0d cg_override %0d", $realtime, limit, cg);
  endtask

  task automatic check_config(string when);
    bit [RING_BITS-1:0] value;
    ring_read(value);
    if (value[4:0] != station_limit || value[5] != station_cg) begin
      fail($sformatf("%s: captured rd_limit %0d cg_override %0d, expected %0d and %0d", when, value[4:0], value[5],
                     station_limit, station_cg));
    end else begin
      $display("%0.1f ns: %s: captured rd_limit %0d cg_override %0d", $realtime, when, value[4:0], value[5]);
    end
  endtask

  // Compare the status counters after the status has crossed
  task automatic check_status(string when);
    bit [RING_BITS-1:0] value;
    int unsigned err_count;
    int unsigned mma_count;
    int unsigned busy_cycles;
    longint unsigned since_reset;
    #(300.0);
    ring_read(value);
    err_count = value[21:6];
    mma_count = value[53:22];
    busy_cycles = value[85:54];
    since_reset = cycle - rst_high_cycle + 1;
    $display("%0.1f ns: %s: status err_count %0d mma_count %0d busy_cycles %0d", $realtime, when,
             err_count, mma_count, busy_cycles);
    if (value[4:0] != station_limit || value[5] != station_cg) begin
      fail($sformatf("%s: captured configuration %h, expected rd_limit %0d cg_override %0d", when, value[5:0],
                     station_limit, station_cg));
    end
    if (err_count != model.err_count) begin
      fail($sformatf("%s: err_count %0d, expected %0d", when, err_count, model.err_count));
    end
    if (mma_count != model.mma_count) begin
      fail($sformatf("%s: mma_count %0d, expected %0d", when, mma_count, model.mma_count));
    end
    if (longint'(busy_cycles) > since_reset) begin
      fail($sformatf("%s: busy_cycles %0d, expected at most the %0d cycles since the core reset", when, busy_cycles,
                     since_reset));
    end
    if (commands_since_reset == 0 && busy_cycles != 0) begin
      fail($sformatf("%s: busy_cycles %0d with no command since the core reset, expected 0", when, busy_cycles));
    end
    if (commands_since_reset != 0 && busy_cycles < 32 * mma_count + 1) begin
      fail($sformatf("%s: busy_cycles %0d, expected at least %0d for %0d MMAs", when, busy_cycles,
                     32 * mma_count + 1, mma_count));
    end

    // Each MMA keeps the unit busy for its 32 beats, so the count grows by that much between captures.
    if (status_resets == core_resets && commands_since_reset > status_commands
        && busy_cycles - status_busy < 32 * (mma_count - status_mma) + 1) begin
      fail($sformatf("%s: busy_cycles grew by %0d over %0d MMAs, expected at least %0d", when,
                     busy_cycles - status_busy, mma_count - status_mma, 32 * (mma_count - status_mma) + 1));
    end
    status_busy = busy_cycles;
    status_mma = mma_count;
    status_commands = commands_since_reset;
    status_resets = core_resets;
  endtask

  // Run four tile loads against a slow L2 and check the most reads outstanding
  task automatic check_limit(string when);
    int unsigned saved[6];
    int unsigned limit;
    saved = '{cmd_gap_percent, req_ready_percent, rsp_gap_percent, write_ready_percent, latency_min, latency_max};
    set_ports(0, 100, 0, 100, 60, 60);
    while ($realtime < limit_settles) @(negedge core_clk);
    limit = limit_now;
    max_outstanding = 0;
    for (int n = 0; n < 4; n++) begin
      send(load_tile_command(n % 2, n / 2, 1, MEASURE_BASE + 48'(512 * n)));
    end
    sync();
    if (limit <= 16 ? max_outstanding != limit : (max_outstanding < 16 || max_outstanding > limit)) begin
      fail($sformatf("%s: at most %0d reads outstanding under rd_limit %0d, expected %s%0d", when, max_outstanding,
                     limit, limit <= 16 ? "" : "16 to ", limit));
    end else begin
      $display("%0.1f ns: %s: at most %0d reads outstanding under rd_limit %0d", $realtime, when,
               max_outstanding, limit);
    end
    set_ports(saved[0], saved[1], saved[2], saved[3], saved[4], saved[5]);
  endtask

  // Lower rd_limit to 0 while the L2 holds a read request on offer and answers reads late
  // The new value is shifted in beforehand, so that only the update falls inside the stall.
  task automatic limit_under_stall(bit [47:0] base);
    string name;
    bit [RING_BITS-1:0] unused;
    int unsigned saved[6];
    int unsigned reads_before;
    int unsigned responses_before;
    longint unsigned start;
    name = "rd_limit lowered while the L2 holds a request";
    saved = '{cmd_gap_percent, req_ready_percent, rsp_gap_percent, write_ready_percent, latency_min, latency_max};
    ring_write(18, station_cg);
    u_ring.exchange({80'd0, station_cg, 5'd0}, unused);
    while ($realtime < limit_settles) @(negedge core_clk);

    // Start six tile loads and stall the requests once seven or more are outstanding
    set_ports(0, 100, 0, 100, STALL_LATENCY, STALL_LATENCY);
    $display("%0.1f ns: %s: six tile loads under rd_limit 18, reads answered after %0d cycles", $realtime, name,
             STALL_LATENCY);
    for (int n = 0; n < 6; n++) send(load_tile_command(n % 2, n / 2 % 2, 1, base + 48'(512 * n)));
    for (int n = 0; n < 200 && l2.outstanding() < 7; n++) @(negedge core_clk);
    hold_req_ready_low = 1;
    responses_before = responses_taken;
    wait_cycles(20);
    $display("%0.1f ns: %s: l2r_req_ready held low with %0d reads outstanding and request %h on offer", $realtime,
             name, l2.outstanding(), l2r_req_addr);

    // Copy rd_limit 0 into the station and end the stall well after it takes effect
    // Start from a falling ring edge, because update_now holds ring_update only until the next one.
    @(negedge ring_clk);
    u_ring.update_now();
    note_update(0, station_cg);
    while ($realtime < limit_settles) @(negedge core_clk);
    wait_cycles(30);
    if (!offer_kept || l2.outstanding() < 2 || responses_taken != responses_before) begin
      fail($sformatf("bench fault: %s: request on offer %b, %0d reads outstanding and %0d answered in the stall, expected an offer, 2 or more and none",
                     name, offer_kept, l2.outstanding(), responses_taken - responses_before));
    end
    reads_before = reads_accepted;
    hold_req_ready_low = 0;
    $display("%0.1f ns: %s: l2r_req_ready high again with %0d reads outstanding", $realtime, name, l2.outstanding());

    // Count the reads taken before the first response
    start = cycle;
    while (responses_taken == responses_before && cycle - start < STALL_LATENCY) @(negedge core_clk);
    $display("%0.1f ns: %s: requests taken after the stall before the first response %0d, expected 1, the one on offer",
             $realtime, name, reads_accepted - reads_before);

    // Let the loads finish from a fast L2
    set_ports(0, 100, 0, 100, 5, 10);
    sync();
    set_ports(saved[0], saved[1], saved[2], saved[3], saved[4], saved[5]);
  endtask

  // Assert the core reset alone, then offer a command in the first cycle after it
  task automatic core_reset(string when, int unsigned low_cycles, bit [63:0] first_command, bit offer_during);
    int unsigned saved_gap;
    $display("%0.1f ns: core reset %s, %0d commands unsent, %0d writes and %0d tokens owed", $realtime, when,
             program_queue.size(), model.writes.size(), model.releases.size());
    saved_gap = cmd_gap_percent;
    cmd_gap_percent = 0;
    @(negedge core_clk);
    rst_n = 0;
    program_queue.delete();
    if (offer_during) send(first_command);
    wait_cycles(low_cycles);
    program_queue.delete();
    send(first_command);
    rst_n = 1;
    while (program_queue.size() != 0) @(negedge core_clk);
    cmd_gap_percent = saved_gap;
  endtask

  // Pulse the core reset at each of the given steps of a store through an idle unit
  // A one-cycle reset holds the partitions in reset for three edges only, fewer than the
  // quadrant's slice read pipeline, so each quadrant must clear that pipeline itself.
  task automatic short_reset_store(bit [47:0] base, int unsigned low_cycles, int unsigned first_step,
                                   int unsigned last_step);
    int unsigned saved[6];
    string span;
    bit [47:0] line;
    bit column;
    bit [2:0] index;
    span = low_cycles == 1 ? "one cycle" : $sformatf("%0d cycles", low_cycles);
    saved = '{cmd_gap_percent, req_ready_percent, rsp_gap_percent, write_ready_percent, latency_min, latency_max};
    set_ports(0, 100, 0, 100, 5, 25);
    for (int step = first_step; step <= last_step; step++) begin
      line = base + 48'(64 * step);
      column = step % 2;
      index = 3'(step % 8);

      // Fill the slice and let the unit go idle
      send(slice_command(0, column, 4'd6, index, line));
      sync();

      // Reset the given number of cycles after the store is accepted
      send(slice_command(1, column, 4'd6, index, line + 48'h1000));
      while (program_queue.size() != 0) @(negedge core_clk);
      wait_cycles(step);
      core_reset($sformatf("for %s at step %0d of a store", span, step),
                 low_cycles, slice_command(0, !column, 4'd7, index, line + 48'h20), 0);

      // Store the slice loaded in the first cycle after the reset
      send(slice_command(1, !column, 4'd7, index, line + 48'h2000));
      sync();
    end
    set_ports(saved[0], saved[1], saved[2], saved[3], saved[4], saved[5]);
  endtask

  // Pulse the core reset at each of the given steps of a tile load through an idle unit
  task automatic short_reset_load(bit [47:0] base, int unsigned low_cycles, int unsigned first_step,
                                  int unsigned last_step);
    string span;
    span = low_cycles == 1 ? "one cycle" : $sformatf("%0d cycles", low_cycles);
    for (int step = first_step; step <= last_step; step++) begin
      send(load_tile_command(step % 2, 0, 1, base + 48'(512 * step)));
      while (program_queue.size() != 0) @(negedge core_clk);
      wait_cycles(step);
      core_reset($sformatf("for %s at step %0d of a tile load", span, step),
                 low_cycles, load_tile_command(0, 1, 1, base + 48'h8000), 0);

      // Multiply the tiles loaded after the reset and store one row
      send(load_tile_command(1, 1, 1, base + 48'h8200));
      send(mma_command(4'd8, 1, 1, 1, 0, 1));
      send(slice_command(1, 0, 4'd8, 3'(step % 8), base + 48'hA000 + 48'(32 * step)));
      sync();
    end
  endtask

  // Pulse rst_n between two core_clk edges in mid-traffic, then run a tile pair, an MMA and stores
  // With offer set the first edge after the pulse sees a release offered and the L2 ready for a read and a write.
  // Without it nothing is offered at that edge, and the commands follow once cmd_ready is high.
  task automatic pulse_reset(bit offer, int unsigned pulse, bit [47:0] base);
    string name;
    real width_ns;
    real gap_ns;
    real fall_ns;
    int unsigned reads_owed;
    int unsigned writes_owed;
    int unsigned tokens_owed;
    int unsigned ready_edge;
    bit [63:0] first_command;
    bit [3:0] tile;
    if (offer) name = $sformatf("reset pulse %0d with a release and the L2 ready", pulse);
    else name = $sformatf("reset pulse %0d with nothing offered", pulse);

    // Start tile loads, stores, MMAs and releases
    tile = 4'(pulse % 16);
    send(load_tile_command(pulse % 2, pulse / 2 % 2, 1, base));
    send(slice_command(1, pulse % 2, tile, 3'(pulse % 8), base + 48'h1000));
    send(mma_command(tile, pulse / 2 % 2, pulse % 2, 1, 0, 0));
    send(load_tile_command(!pulse[0], pulse / 2 % 2, 1, base + 48'h200));
    send(next_release());
    random_traffic(10);
    for (int n = 0; n < 200 && l2.outstanding() == 0; n++) @(negedge core_clk);
    wait_cycles(stimulus.below(24));

    // Fall after an edge and rise at least 100 ps before the next
    width_ns = period_ns * 0.05 * stimulus.range(1, 9);
    gap_ns = period_ns * (0.1 + 0.05 * stimulus.below(3));
    fall_ns = period_ns - gap_ns - width_ns;
    @(posedge core_clk);
    #(fall_ns);
    reads_owed = l2.outstanding();
    writes_owed = model.writes.size();
    tokens_owed = model.releases.size();
    rst_n = 0;
    program_queue.delete();
    first_command = next_release();
    if (offer) begin
      send(first_command);
      cmd_valid = 1;
      cmd_data = first_command;
    end else begin
      cmd_valid = 0;
    end
    l2r_req_ready = offer;
    l2w_ready = offer;
    #(width_ns);
    rst_n = 1;
    $display("%0.1f ns: %s, %0.0f ps from %0.2f ns after an edge, %0d reads, %0d writes and %0d tokens owed", $realtime,
             name, 1000.0 * width_ns, fall_ns, reads_owed, writes_owed, tokens_owed);

    // Find the first edge with cmd_ready high
    #(0.05 * period_ns);
    ready_edge = 1;
    while (!cmd_ready && ready_edge < 200) begin
      @(negedge core_clk);
      ready_edge++;
    end
    if (!cmd_ready) hang(name, "cmd_ready low for 200 cycles after the pulse");
    else $display("%0.1f ns: cmd_ready high at edge %0d after the pulse", $realtime, ready_edge);

    // Load a tile pair, multiply it and store two rows
    if (!offer) send(first_command);
    send(load_tile_command(0, pulse % 2, 1, base + 48'h400));
    send(load_tile_command(1, pulse % 2, 1, base + 48'h600));
    send(mma_command(tile, pulse % 2, pulse % 2, pulse / 2 % 2, 1, 1));
    send(slice_command(1, 0, tile, 3'(pulse % 8), base + 48'h2000));
    send(slice_command(1, 1, tile, 3'((pulse + 3) % 8), base + 48'h2020));
    close_case(name, PULSE_CYCLES, "expected the commands after the reset to run as any other (Interface, Resets)");
  endtask

  // Assert the ring reset alone
  // Keep the read limit in force until the reset ends, because the defaults reach the core domain only after it.
  task automatic ring_reset(string when, int unsigned ring_cycles);
    int unsigned kept;
    $display("%0.1f ns: ring reset %s", $realtime, when);
    ring_rst_n = 0;
    station_limit = DEFAULT_RD_LIMIT;
    station_cg = DEFAULT_CG_OVERRIDE;
    repeat (ring_cycles) @(negedge ring_clk);
    #(2.3);
    ring_rst_n = 1;
    kept = allowed_limit();
    limit_margin = kept > DEFAULT_RD_LIMIT ? kept : DEFAULT_RD_LIMIT;
    limit_now = DEFAULT_RD_LIMIT;
    limit_settles = $realtime + RING_RESET_SETTLE_NS;
    limit_settled = 0;
  endtask

  // Put a command on the pins at once, ahead of the next rising edge
  task automatic offer_now(bit [63:0] command);
    if (program_queue.size() != 0) fail("bench fault: a command offered at once while others wait to be sent");
    send(command);
    cmd_valid = 1;
    cmd_data = command;
  endtask

  // Workload: 16 x 16 x 1024 INT8 GEMM in four tiles
  task automatic run_workload();
    bit [3:0] tiles[4] = '{4'd0, 4'd7, 4'd8, 4'd15};
    longint unsigned cycles;
    real macs_per_cycle;
    real start_ns;
    real end_ns;
    set_ports(0, 100, 0, 100, 20, 20);
    for (int n = 0; n < 4; n++) begin
      for (int kk = 0; kk < 16; kk++) begin
        send(load_tile_command(0, kk % 2, 1, WORKLOAD_A + 48'(512 * (16 * (n / 2) + kk))));
        send(load_tile_command(1, kk % 2, 1, WORKLOAD_B + 48'(512 * (16 * (n % 2) + kk))));
        send(mma_command(tiles[n], kk % 2, kk % 2, 1, 1, kk == 0));
      end
      for (int r = 0; r < 8; r++) send(slice_command(1, 0, tiles[n], 3'(r), WORKLOAD_C + 48'(32 * (8 * n + r))));
      send(release_command(5'(n)));
    end
    start_ns = $realtime;
    drain();
    end_ns = $realtime;
    cycles = last_token_cycle - first_accept_cycle + 1;
    macs_per_cycle = real'(64 * MACS_PER_MMA) / real'(cycles);
    $display("workload: %0d MMAs from the first command to the last token in %0d cycles", 64, cycles);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE macs_per_cycle %.3f", macs_per_cycle);
    $display("FIGURE peak_macs_per_cycle %0d", PEAK_MACS_PER_CYCLE);
    $display("FIGURE workload_start_ns %.1f", start_ns);
    $display("FIGURE workload_end_ns %.1f", end_ns);
    if (macs_per_cycle < 0.90 * PEAK_MACS_PER_CYCLE) begin
      fail($sformatf("sustained rate %.1f multiply-accumulates per cycle, expected at least 0.90 of %0d", macs_per_cycle,
                     PEAK_MACS_PER_CYCLE));
    end
    check_gemm(tiles);
  endtask

  // Recompute the workload's product from the L2 image as a check of the model
  task automatic check_gemm(bit [3:0] tiles[4]);
    bit [511:0] a_line;
    bit [511:0] b_line;
    bit [31:0] sum;
    int unsigned wrong;
    wrong = 0;
    for (int n = 0; n < 4; n++) begin
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          sum = 0;
          for (int k = 0; k < 1024; k++) begin
            a_line = model.read_line(WORKLOAD_A[47:6] + 42'(8 * (16 * (n / 2) + k / 64) + (k % 64) / 8)).data;
            b_line = model.read_line(WORKLOAD_B[47:6] + 42'(8 * (16 * (n % 2) + k / 64) + (k % 64) / 8)).data;
            sum += operand_value(a_line[8*(8*(k%8)+r)+:8], 1) * operand_value(b_line[8*(8*(k%8)+c)+:8], 1);
          end
          if (sum != model.tile_value[tiles[n]][r][c]) wrong++;
        end
      end
    end
    if (wrong != 0) fail($sformatf("model self-check: %0d workload elements differ from the direct product", wrong));
  endtask

  // Random: mixed command streams against a randomly slow L2
  task automatic run_random();
    case (seed % 3)
      0: set_ports(0, 100, 0, 100, 1, 12);
      1: set_ports(20, 80, 10, 80, 5, 30);
      default: set_ports(40, 40, 50, 30, 1, 60);
    endcase
    $display("ports: cmd gap %0d%%, req ready %0d%%, rsp gap %0d%%, write ready %0d%%, latency %0d to %0d",
             cmd_gap_percent, req_ready_percent, rsp_gap_percent, write_ready_percent, latency_min, latency_max);
    ring_write(stimulus.range(2, 20), stimulus.below(2));
    load_operands(OPERAND_BASE);
    clear_tiles();
    for (int block = 0; block < 10; block++) begin
      random_traffic(100);
      if (block % 3 == 2) load_operands(OPERAND_BASE + 48'(block * 'h800));
      while (program_queue.size() > 20) @(negedge core_clk);
      $display("%0.1f ns: %0d commands accepted, %0d tokens", $realtime, commands_accepted, tokens_seen);
    end
    sync();
    check_tiles();
    check_status("after random traffic");
  endtask

  // Core reset alone in mid-traffic
  task automatic run_reset_core();
    set_ports(10, 90, 10, 90, 5, 25);
    ring_write(5, 0);
    load_operands(OPERAND_BASE);
    clear_tiles();
    random_traffic(30);
    sync();
    for (int n = 0; n < 20; n++) send(bad_command());
    random_traffic(30);

    // Reset in the middle of a load
    sync();
    send(load_tile_command(0, 0, 1, POOL_BASE));
    send(load_tile_command(1, 1, 2, POOL_BASE + 48'h100));
    random_traffic(20);
    begin
      int unsigned seen;
      seen = responses_taken;
      while (responses_taken < seen + 3) @(negedge core_clk);
    end
    core_reset("in the middle of a load", 6, load_tile_command(0, 0, 1, POOL_BASE), 0);

    // Preload tile 0 for the first MMA after the reset
    send(load_tile_command(1, 0, 1, POOL_BASE + 48'h200));
    for (int i = 0; i < 8; i++) send(slice_command(0, 0, 4'd0, 3'(i), POOL_BASE + 48'(32 * i)));
    send(mma_command(4'd0, 0, 0, 1, 0, 0));
    for (int i = 0; i < 8; i++) send(slice_command(1, i % 2, 4'd0, 3'(i), CHECK_BASE + 48'h2000 + 48'(32 * i)));
    sync();
    check_status("after the first core reset");
    check_config("after a core reset with one update");
    check_limit("after a core reset with one update");

    // Reset during an MMA after a second update
    ring_write(7, 1);
    load_operands(OPERAND_BASE + 48'h800);
    sync();
    send(mma_command(4'd3, 0, 1, 1, 0, 1));
    send(mma_command(4'd3, 1, 0, 0, 1, 0));
    wait_cycles(40);
    core_reset("during an MMA", 3, mma_command(4'd9, 0, 0, 1, 1, 1), 0);
    load_operands(OPERAND_BASE);
    for (int i = 0; i < 8; i++) send(slice_command(0, 0, 4'd3, 3'(i), POOL_BASE + 48'(32 * i)));
    send(mma_command(4'd3, 0, 0, 1, 1, 0));
    send(mma_command(4'd9, 1, 1, 0, 0, 1));
    for (int i = 0; i < 8; i++) send(slice_command(1, 1, 4'd3, 3'(i), CHECK_BASE + 48'h1000 + 48'(32 * i)));
    for (int i = 0; i < 8; i++) send(slice_command(1, 0, 4'd9, 3'(i), CHECK_BASE + 48'h1100 + 48'(32 * i)));
    sync();
    check_config("after a core reset with two updates");
    check_limit("after a core reset with two updates");

    // Reset while stores wait for the L2, with a command offered through the reset
    clear_tiles();
    sync();
    write_ready_percent = 10;
    for (int i = 0; i < 12; i++) send(slice_command(1, i % 2, 4'(i), 3'(i % 8), POOL_BASE + 48'(32 * i)));
    send(next_release());
    for (int n = 0; n < 300 && model.writes.size() < 3; n++) @(negedge core_clk);
    core_reset("while stores wait", 4, slice_command(1, 0, 4'd2, 3'd1, POOL_BASE + 48'h20), 1);
    write_ready_percent = 90;
    sync();

    // Reset at several points of a stream of MMAs that preload their tiles
    for (int n = 0; n < 6; n++) begin
      load_operands(OPERAND_BASE + 48'(n * 'h800));
      clear_tiles();
      sync();
      for (int m = 0; m < 6; m++) send(mma_command(4'(4 + m % 3), m % 2, 1 - m % 2, 1, m % 2, 0));
      wait_cycles(6 + 9 * n);
      core_reset($sformatf("%0d cycles into MMAs with preloads", 6 + 9 * n), 2,
                 slice_command(0, 0, 4'd4, 3'd0, POOL_BASE), 0);
      load_operands(OPERAND_BASE);
      for (int i = 1; i < 8; i++) send(slice_command(0, 0, 4'd4, 3'(i), POOL_BASE + 48'(32 * i)));
      for (int i = 0; i < 8; i++) send(slice_command(0, 1, 4'd5, 3'(i), POOL_BASE + 48'h100 + 48'(32 * i)));
      send(mma_command(4'd4, 0, 1, 1, 1, 0));
      send(mma_command(4'd5, 1, 0, 0, 1, 0));
      send(mma_command(4'd4, 1, 1, 0, 0, 0));
      for (int i = 0; i < 8; i++) send(slice_command(1, 0, 4'd4, 3'(i), CHECK_BASE + 48'h3000 + 48'(32 * i)));
      for (int i = 0; i < 8; i++) send(slice_command(1, 1, 4'd5, 3'(i), CHECK_BASE + 48'h3100 + 48'(32 * i)));
      sync();
    end

    // Reset for one cycle while a store reads the banks
    short_reset_store(POOL_BASE + 48'h8000, 1, 0, 5);

    // Reset with everything in flight, then a load slice in the first cycle
    load_operands(OPERAND_BASE + 48'h2000);
    clear_tiles();
    random_traffic(60);
    for (int n = 0; n < 2000 && program_queue.size() > 30; n++) @(negedge core_clk);
    core_reset("in mixed traffic", 8, slice_command(0, 1, 4'd5, 3'd2, POOL_BASE + 48'h40), 0);
    for (int n = 0; n < 5; n++) send(bad_command());
    sync();
    check_status("after the last core reset");

    // Run clean traffic to the end
    load_operands(OPERAND_BASE);
    clear_tiles();
    random_traffic(80);
    sync();
    check_tiles();
    check_status("at the end");
  endtask

  // Core resets of one and two cycles late in a store and along a tile load
  task automatic run_reset_short();
    set_ports(0, 100, 0, 100, 5, 25);
    load_operands(OPERAND_BASE);
    clear_tiles();
    sync();
    for (int low_cycles = 1; low_cycles <= 2; low_cycles++) begin
      short_reset_store(POOL_BASE + 48'h8000 + 48'(low_cycles * 'h4000), low_cycles, low_cycles == 1 ? 6 : 0, 11);
      short_reset_load(OPERAND_BASE + 48'h1000 + 48'(low_cycles * 'h1_0000), low_cycles, 0, 23);
    end

    // Reset pulses between two edges
    set_ports(0, 100, 0, 100, 10, 30);
    for (int pulse = 0; pulse < PULSES_OFFERED; pulse++) pulse_reset(1, pulse, PULSE_BASE + 48'(pulse * 'h4000));
    for (int pulse = 0; pulse < PULSES_IDLE; pulse++) pulse_reset(0, pulse, PULSE_BASE + 48'(pulse * 'h4000));
    check_status("at the end");
  endtask

  // Ring reset alone, idle and during an update
  task automatic run_reset_ring();
    bit [RING_BITS-1:0] unused;
    set_ports(10, 90, 10, 90, 5, 25);
    ring_write(3, 1);
    check_config("after the first update");
    check_limit("after the first update");

    // Reset the ring while no handshake is in progress
    ring_reset("with the handshake idle", 3);
    check_config("after a ring reset with the handshake idle");
    check_limit("after a ring reset with the handshake idle");

    // Reset the ring during an update, with commands in flight
    load_operands(OPERAND_BASE);
    clear_tiles();
    random_traffic(150);
    u_ring.write_config(5'd2, 1'b1, unused);
    #(6.0);
    $display("%0.1f ns: %0d commands unsent, %0d writes and %0d tokens owed", $realtime, program_queue.size(),
             model.writes.size(), model.releases.size());
    ring_reset("during an update handshake", 2);
    random_traffic(40);
    sync();
    check_config("after a ring reset during an update");
    check_limit("after a ring reset during an update");

    // Write once more and check that the defaults do not return
    ring_write(4, 0);
    check_limit("after the next update");
    #(2000.0);
    check_limit("2 us later");
    check_config("2 us later");

    // Reset the ring during tile loads, then use both sides in the first cycle after it
    ring_reset_first_cycle(MEASURE_BASE + 48'h4000);
    check_tiles();
    check_status("before both resets");

    // Assert both resets together in mid-traffic
    random_traffic(80);
    while (program_queue.size() > 40) @(negedge core_clk);
    $display("%0.1f ns: both resets, %0d commands unsent, %0d writes and %0d tokens owed", $realtime,
             program_queue.size(), model.writes.size(), model.releases.size());
    rst_n = 0;
    program_queue.delete();
    ring_reset("together with the core reset", 3);
    wait_cycles(4);
    send(load_tile_command(0, 0, 1, OPERAND_BASE));
    rst_n = 1;
    check_config("after both resets");
    check_limit("after both resets");
    load_operands(OPERAND_BASE + 48'h800);
    clear_tiles();
    random_traffic(40);
    check_tiles();
    check_status("at the end");
  endtask

  // Ring reset during tile loads and an update, then a command and a ring shift in the first cycle after it
  task automatic ring_reset_first_cycle(bit [47:0] base);
    bit [127:0] in_bits;
    bit [127:0] out_bits;
    bit [RING_BITS-1:0] reset_value;
    bit [4:0] new_limit;
    bit new_cg;
    bit expected;
    int unsigned shifts;
    int unsigned wrong;
    int unsigned first_wrong;
    int unsigned reads_before;

    // Start eight tile loads that a read limit of 1 spreads over the update, the reset and the time after it
    ring_write(1, 0);
    set_ports(0, 100, 0, 100, 60, 60);
    while ($realtime < limit_settles) @(negedge core_clk);
    reads_before = reads_accepted;
    load_operands(base);
    load_operands(base + 48'h800);
    while (program_queue.size() != 0 || reads_accepted < reads_before + 2) @(negedge core_clk);

    // Update rd_limit to 2, and reset the ring after the core has copied it but before the ring drops its request
    // The reset falls 1 ns ahead of the second ring edge after the update, so the station resets its held
    // configuration before the core domain's second reset edge.
    ring_write(2, 0);
    #(14.0);
    reads_before = reads_accepted;
    max_outstanding = 0;
    ring_reset("after the core took an update, during tile loads under rd_limit 2", 12);

    // Offer an MMA on the loaded buffers and shift the ring, both from the first edge after the release
    offer_now(mma_command(4'd2, 0, 1, 1, 0, 1));
    $display("%0.1f ns: %0d reads accepted during the ring reset, at most %0d outstanding, MMA offered", $realtime,
             reads_accepted - reads_before, max_outstanding);
    if (reads_accepted == reads_before) fail("bench fault: no read request during the ring reset");
    new_limit = 5'(stimulus.range(2, 12));
    new_cg = stimulus.below(2);
    in_bits = {stimulus.next(), stimulus.next()};
    in_bits[RING_RESET_RELEASE_EDGES+:6] = {new_cg, new_limit};
    max_outstanding = 0;
    u_ring.shift_now(in_bits, RING_RESET_RELEASE_EDGES + RING_BITS, out_bits);

    // Check that the defaults replaced the update that the core held through the reset
    if (max_outstanding <= 2) begin
      fail($sformatf("at most %0d reads outstanding in %0d ring cycles after the ring reset, expected rd_limit %0d, not 2",
                     max_outstanding, RING_RESET_RELEASE_EDGES + RING_BITS, DEFAULT_RD_LIMIT));
    end else begin
      $display("%0.1f ns: %0d reads outstanding at most after the ring reset, the defaults in force", $realtime,
               max_outstanding);
    end

    // The ring side leaves reset two ring edges after the release, so those edges shift nothing.
    reset_value = {80'd0, DEFAULT_CG_OVERRIDE, DEFAULT_RD_LIMIT};
    wrong = 0;
    first_wrong = 0;
    for (int n = 0; n < RING_RESET_RELEASE_EDGES + RING_BITS; n++) begin
      shifts = n + 1 > RING_RESET_RELEASE_EDGES ? n + 1 - RING_RESET_RELEASE_EDGES : 0;
      expected = shifts < RING_BITS ? reset_value[shifts] : in_bits[RING_RESET_RELEASE_EDGES + shifts - RING_BITS];
      if (out_bits[n] != expected) begin
        if (wrong == 0) first_wrong = n;
        wrong++;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("ring_out differs in %0d of %0d edges from the first ring edge after the reset, first after edge %0d",
                     wrong, RING_RESET_RELEASE_EDGES + RING_BITS, first_wrong + 1));
    end else begin
      $display("%0.1f ns: ring shifted from the first edge after the reset, reset values out, shifts taken from edge %0d",
               $realtime, RING_RESET_RELEASE_EDGES + 1);
    end

    // Copy the shifted configuration and read back the MMA's result
    u_ring.update_now();
    note_update(new_limit, new_cg);
    store_tile(4'd2, 1, base + 48'h1000);
    sync();
    check_config("after a ring shift from the first ring cycle");
    check_limit("after a ring shift from the first ring cycle");
    set_ports(10, 90, 10, 90, 5, 25);
  endtask

  // Directed ordering cases
  task automatic run_ordering();
    bit [47:0] line_x;
    set_ports(0, 100, 0, 100, 5, 30);
    load_operands(OPERAND_BASE);
    clear_tiles();
    sync();

    // Load of a line just stored returns the stored data
    $display("%0.1f ns: load after store of one line", $realtime);
    line_x = ORDER_BASE;
    send(slice_command(1, 0, 4'd1, 3'd2, line_x));
    send(slice_command(0, 0, 4'd2, 3'd5, line_x));
    send(slice_command(1, 1, 4'd3, 3'd1, line_x + 48'h20));
    send(slice_command(0, 1, 4'd4, 3'd6, line_x + 48'h20));
    send(slice_command(1, 0, 4'd5, 3'd0, line_x + 48'h40));
    send(load_tile_command(0, 1, 0, line_x + 48'h40));
    send(mma_command(4'd6, 1, 0, 1, 0, 1));
    for (int i = 0; i < 8; i++) send(slice_command(1, 0, 4'd2, 3'(i), ORDER_BASE + 48'h1000 + 48'(32 * i)));
    for (int i = 0; i < 8; i++) send(slice_command(1, 1, 4'd4, 3'(i), ORDER_BASE + 48'h1100 + 48'(32 * i)));
    for (int i = 0; i < 8; i++) send(slice_command(1, 0, 4'd6, 3'(i), ORDER_BASE + 48'h1200 + 48'(32 * i)));
    sync();

    // Store after a load of one line while the L2 refuses requests for 30 cycles
    $display("%0.1f ns: store after load of one line, requests held", $realtime);
    hold_req_ready_low = 1;
    forbid_write = 1;
    send(load_tile_command(1, 1, 1, ORDER_BASE + 48'h2000));
    send(slice_command(1, 1, 4'd7, 3'd3, ORDER_BASE + 48'h2000 + 48'(64 * 3) + 48'h20));
    send(slice_command(0, 0, 4'd8, 3'd4, ORDER_BASE + 48'h3000));
    send(slice_command(1, 0, 4'd9, 3'd4, ORDER_BASE + 48'h3000));
    wait_cycles(30);
    forbid_write = 0;
    hold_req_ready_low = 0;
    send(mma_command(4'd10, 0, 1, 0, 1, 1));
    for (int i = 0; i < 8; i++) send(slice_command(1, 0, 4'd10, 3'(i), ORDER_BASE + 48'h1300 + 48'(32 * i)));
    for (int i = 0; i < 8; i++) send(slice_command(1, 0, 4'd8, 3'(i), ORDER_BASE + 48'h1400 + 48'(32 * i)));
    sync();

    // Store to line X between an MMA and the load from X that feeds the next MMA
    $display("%0.1f ns: store between an MMA and a load feeding the next MMA", $realtime);
    load_operands(OPERAND_BASE + 48'h1000);
    send(mma_command(4'd11, 0, 0, 1, 1, 1));
    send(slice_command(1, 0, 4'd11, 3'd0, ORDER_BASE + 48'h4000));
    send(load_tile_command(0, 1, 1, ORDER_BASE + 48'h4000));
    send(mma_command(4'd12, 1, 0, 1, 1, 0));
    send(mma_command(4'd11, 0, 1, 0, 0, 0));
    send(slice_command(1, 1, 4'd11, 3'd7, ORDER_BASE + 48'h4000 + 48'h60));
    send(load_tile_command(0, 0, 0, ORDER_BASE + 48'h4040));
    send(mma_command(4'd11, 0, 1, 1, 0, 0));
    for (int i = 0; i < 8; i++) send(slice_command(1, 1, 4'd12, 3'(i), ORDER_BASE + 48'h1500 + 48'(32 * i)));
    for (int i = 0; i < 8; i++) send(slice_command(1, 0, 4'd11, 3'(i), ORDER_BASE + 48'h1600 + 48'(32 * i)));
    sync();

    // Back-to-back MMAs of different signedness
    $display("%0.1f ns: back-to-back MMAs of different signedness", $realtime);
    for (int mode = 0; mode < 4; mode++) send(mma_command(4'(12 + mode), mode % 2, mode / 2, mode[1], mode[0], 1));
    for (int mode = 0; mode < 8; mode++) send(mma_command(4'd0, mode % 2, 1 - mode % 2, mode[0], mode[1], mode == 0));
    for (int mode = 0; mode < 4; mode++) send(mma_command(4'(mode), 1, 1, mode[0], mode[1], 0));
    sync();

    // Malformed release completes in order
    $display("%0.1f ns: malformed releases", $realtime);
    send(release_command(5'd9) | (64'd1 << 60));
    send(mma_command(4'd5, 0, 0, 1, 1, 0));
    send(release_command(5'd10) | (64'd1 << 5));
    send(release_command(5'd11));
    send(release_command(5'd12) | (64'hFF << 20));
    sync();

    // Slice loop: load slices, MMA, store, release, new slices, MMA on the same tile
    $display("%0.1f ns: slice loop on tile 0", $realtime);
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < 8; i++) send(slice_command(0, 0, 4'd0, 3'(i), POOL_BASE + 48'(256 * pass + 32 * i)));
      send(mma_command(4'd0, pass % 2, 0, 1, 1, 0));
      for (int i = 0; i < 8; i++) send(slice_command(1, 0, 4'd0, 3'(i), ORDER_BASE + 48'h5000 + 48'(256 * pass + 32 * i)));
      send(next_release());
    end
    sync();

    // An MMA issued before a load into its buffer uses the old tile
    $display("%0.1f ns: loads into buffers that older MMAs read", $realtime);
    for (int n = 0; n < 6; n++) begin
      send(mma_command(4'(n + 1), n % 2, 1, n % 2, 1, 1));
      send(load_tile_command(0, n % 2, 12'(n), ORDER_BASE + 48'h6000 + 48'(512 * n)));
      send(load_tile_command(1, 1, 1, ORDER_BASE + 48'h7000 + 48'(512 * n)));
    end
    send(load_tile_command(0, 0, 1, ORDER_BASE + 48'h8000));
    send(load_tile_command(0, 0, 2, ORDER_BASE + 48'h9000));
    send(mma_command(4'd7, 0, 0, 0, 0, 1));
    for (int t = 1; t < 8; t++) send(slice_command(1, t % 2, 4'(t), 3'(t), ORDER_BASE + 48'hA000 + 48'(32 * t)));
    sync();

    // Refill the buffers that the running MMAs read, from a fast L2
    $display("%0.1f ns: loads into buffers in use, from a fast L2", $realtime);
    set_ports(0, 100, 0, 100, 1, 2);
    for (int n = 0; n < 8; n++) begin
      send(load_tile_command(0, n % 2, 1, ORDER_BASE + 48'h10000 + 48'(1024 * n)));
      send(load_tile_command(1, n % 2, 1, ORDER_BASE + 48'h10200 + 48'(1024 * n)));
      send(mma_command(4'(n), n % 2, n % 2, n[0], n[1], n < 4));
    end
    send(mma_command(4'd8, 0, 0, 1, 1, 1));
    send(load_tile_command(1, 0, 0, ORDER_BASE + 48'h20000));
    send(load_tile_command(0, 0, 1, ORDER_BASE + 48'h20040));
    send(mma_command(4'd9, 0, 0, 1, 1, 1));
    send(mma_command(4'd10, 0, 1, 0, 1, 1));
    send(load_tile_command(1, 1, 2, ORDER_BASE + 48'h20080));
    send(mma_command(4'd10, 1, 1, 0, 1, 0));
    sync();
    set_ports(0, 100, 0, 100, 5, 30);

    // Loads of lines whose stores the L2 holds back, behind up to seven other stores
    $display("%0.1f ns: loads of lines with stores held", $realtime);
    for (int n = 0; n < 8; n++) begin
      line_x = ORDER_BASE + 48'h2_1040 + 48'(n * 'h4000) + 48'(n % 2 * 'h2000);
      hold_write_ready_low = 1;
      for (int m = 0; m < n; m++) send(slice_command(1, m % 2, 4'(m), 3'(m), ORDER_BASE + 48'h4_0000 + 48'(32 * m)));
      send(slice_command(1, n % 2, 4'(n + 1), 3'(7 - n), line_x + 48'(n % 2 * 'h20)));
      if (n % 2 == 0) send(load_tile_command(1, n / 2 % 2, 0, line_x));
      else send(load_tile_command(0, n / 2 % 2, 1, line_x - 48'(64 * (n / 2))));
      if (n % 4 == 1) send(slice_command(0, 1, 4'(n + 8), 3'd2, line_x + 48'h20));
      wait_cycles(4);
      forbid_read_line = line_x[47:6];
      forbid_read = 1;
      wait_cycles(40);
      forbid_read = 0;
      hold_write_ready_low = 0;
      send(mma_command(4'(n + 7), n / 2 % 2, n / 2 % 2, 1, 0, 1));
      for (int i = 0; i < 8; i++) send(slice_command(1, 0, 4'(n + 7), 3'(i), ORDER_BASE + 48'hC100 + 48'(256 * n + 32 * i)));
      if (n % 4 == 1) begin
        for (int i = 0; i < 8; i++) send(slice_command(1, 1, 4'(n + 8), 3'(i), ORDER_BASE + 48'hC900 + 48'(32 * i)));
      end
      sync();
    end

    // Two stores to one line, then two loads of it
    $display("%0.1f ns: stores and loads sharing a line", $realtime);
    line_x = ORDER_BASE + 48'hB000;
    send(slice_command(1, 0, 4'd1, 3'd1, line_x));
    send(slice_command(1, 0, 4'd2, 3'd2, line_x + 48'h20));
    send(slice_command(1, 1, 4'd3, 3'd3, line_x));
    send(slice_command(0, 0, 4'd8, 3'd0, line_x));
    send(slice_command(0, 1, 4'd8, 3'd1, line_x + 48'h20));
    send(load_tile_command(1, 0, 0, line_x));
    send(slice_command(1, 1, 4'd4, 3'd4, line_x + 48'h20));
    send(load_tile_command(1, 1, 0, line_x));
    send(mma_command(4'd9, 0, 0, 1, 1, 1));
    send(mma_command(4'd10, 1, 1, 0, 1, 1));
    for (int i = 0; i < 8; i++) send(slice_command(1, 0, 4'd8, 3'(i), ORDER_BASE + 48'hC000 + 48'(32 * i)));
    sync();

    // MMA on another tile offered as the last MMA ends, so its preload runs beside the writeback
    $display("%0.1f ns: preloads beside the writeback after a swap beat", $realtime);
    for (int gap = 56; gap <= 84; gap += 2) begin
      send(mma_command(4'd1, 0, 0, 1, 1, 1));
      while (program_queue.size() != 0) @(negedge core_clk);
      wait_cycles(gap);
      send(mma_command(4'd2, 1, 1, gap % 4 == 0, 1, 0));
      store_tile(4'd1, 0, ORDER_BASE + 48'hE000 + 48'(256 * (gap - 56)));
      store_tile(4'd2, 1, ORDER_BASE + 48'hE100 + 48'(256 * (gap - 56)));
      sync();
    end

    // Chained MMAs, and MMAs broken by a slice on their tile
    $display("%0.1f ns: chains broken by slices", $realtime);
    send(mma_command(4'd13, 0, 0, 1, 1, 1));
    send(mma_command(4'd13, 1, 1, 1, 1, 0));
    send(slice_command(0, 1, 4'd13, 3'd2, POOL_BASE + 48'h60));
    send(mma_command(4'd13, 0, 1, 0, 1, 0));
    send(slice_command(1, 0, 4'd13, 3'd5, ORDER_BASE + 48'hD000));
    send(mma_command(4'd13, 1, 0, 1, 0, 0));
    send(mma_command(4'd14, 1, 0, 1, 0, 0));
    send(mma_command(4'd13, 1, 0, 1, 0, 0));
    send(mma_command(4'd13, 0, 0, 1, 1, 0) | 64'd1);
    send(mma_command(4'd13, 0, 1, 0, 0, 0));
    send(slice_command(1, 0, 4'd13, 3'd2, ORDER_BASE + 48'hD020) | (64'd1 << 50));
    send(mma_command(4'd13, 1, 1, 1, 1, 0));
    sync();

    // Tile loads across the top of the address space
    $display("%0.1f ns: tile loads that wrap the address space", $realtime);
    send(load_tile_command(0, 1, 1, 48'hFFFF_FFFF_FF80));
    send(load_tile_command(1, 1, 12'hFFF, 48'hFFFF_FFFF_FFC0));
    send(mma_command(4'd15, 1, 1, 1, 0, 1));
    check_tiles();
    check_status("at the end");
  endtask

  // Stop the run when a directed case has hung
  task automatic hang(string name, string step);
    fail($sformatf("%s: hang, %s, with %0d commands unsent, %0d writes, %0d tokens and %0d reads expected", name, step,
                   program_queue.size(), model.writes.size(), model.releases.size(), model.reads_owed));
    $display("BENCH FAIL");
    $finish;
  endtask

  // Wait until the unit has accepted every command sent
  task automatic wait_accepted(string name, int unsigned limit);
    longint unsigned start;
    start = cycle;
    while (program_queue.size() != 0 && cycle - start < limit) @(negedge core_clk);
    if (program_queue.size() != 0) hang(name, $sformatf("a command not accepted in %0d cycles", limit));
  endtask

  // Close a case with a release and give it a deadline
  task automatic close_case(string name, int unsigned limit = CASE_CYCLES, string expected = "");
    longint unsigned start;
    send(next_release());
    start = cycle;
    @(negedge core_clk);
    while ((program_queue.size() != 0 || !model.idle()) && cycle - start < limit) @(negedge core_clk);
    if (program_queue.size() != 0 || !model.idle()) begin
      hang(name, $sformatf("not complete in %0d cycles%s", limit, expected == "" ? "" : {", ", expected}));
    end else begin
      $display("%0.1f ns: %s complete, token after %0d cycles", $realtime, name, cycle - start);
    end
  endtask

  // Store all eight slices of a tile
  task automatic store_tile(bit [3:0] tile, bit column, bit [47:0] base);
    for (int i = 0; i < 8; i++) send(slice_command(1, column, tile, 3'(i), base + 48'(32 * i)));
  endtask

  task automatic load_tile_slices(bit [3:0] tile, bit column, bit [47:0] base);
    for (int i = 0; i < 8; i++) send(slice_command(0, column, tile, 3'(i), base + 48'(32 * i)));
  endtask

  // Run 3 of the pipeline model: tile change and back with preloads, swapped set by reset
  task automatic model_tile_change(string when, bit [47:0] base);
    string name;
    name = $sformatf("tile change and back %s", when);
    $display("%0.1f ns: %s", $realtime, name);
    load_tile_slices(4'd0, 0, base);
    load_tile_slices(4'd1, 1, base + 48'h100);
    send(mma_command(4'd0, 0, 0, 1, 1, 0));
    send(mma_command(4'd1, 1, 1, 1, 0, 0));
    send(mma_command(4'd0, 0, 1, 0, 1, 0));
    send(slice_command(1, 1, 4'd0, 3'd3, base + 48'h200));
    send(slice_command(1, 0, 4'd1, 3'd6, base + 48'h240));
    send(next_release());
    store_tile(4'd0, 0, base + 48'h300);
    store_tile(4'd1, 1, base + 48'h400);
    close_case(name);
  endtask

  // Run 1 of the pipeline model: MMA, store of its tile to X, load from X, MMA that waits
  task automatic model_early_swap(int unsigned pass, bit [47:0] base);
    string name;
    bit operand;
    bit buffer;
    operand = pass % 2;
    buffer = !pass[1];
    name = $sformatf("early swap pass %0d (load %s%0d from X)", pass, operand ? "B" : "A", buffer);
    $display("%0.1f ns: %s, latency %0d to %0d", $realtime, name, latency_min, latency_max);
    send(mma_command(4'd0, !buffer, !buffer, 1, pass % 3 == 0, 0));
    send(slice_command(1, 1, 4'd0, 3'(pass), base));
    send(load_tile_command(operand, buffer, 1, base));
    send(mma_command(4'd1, operand ? !buffer : buffer, operand ? buffer : !buffer, 0, 1, 0));
    send(next_release());
    store_tile(4'd0, pass % 2, base + 48'h400);
    store_tile(4'd1, !pass[0], base + 48'h500);
    close_case(name);
  endtask

  // Run 6 of the pipeline model: store slice to the last line of a tile load in the next cycle
  task automatic model_line_walk(bit operand, bit buffer, bit [11:0] stride, bit half, bit [47:0] base);
    string name;
    bit [47:0] last_line;
    name = $sformatf("store to the last line of load %s%0d stride %0d, half %0d", operand ? "B" : "A", buffer,
                     stride, half);
    $display("%0.1f ns: %s", $realtime, name);
    last_line = base + 48'(64 * stride * 7);
    send(load_tile_command(operand, buffer, stride, base));
    send(slice_command(1, half, 4'd2, 3'(stride), last_line + 48'(32 * half)));
    wait_accepted(name, 200);
    if (last_accept_cycle != previous_accept_cycle + 1) begin
      fail($sformatf("%s: store accepted %0d cycles after the load, expected the next cycle", name,
                     last_accept_cycle - previous_accept_cycle));
    end
    send(mma_command(4'd3, operand ? 0 : buffer, operand ? buffer : 0, 1, 1, 1));
    send(slice_command(1, 0, 4'd3, 3'd0, last_line + 48'(32 * half)));
    send(next_release());
    store_tile(4'd3, half, base + 48'h10000);
    send(slice_command(0, 0, 4'd4, 3'd1, last_line));
    send(slice_command(0, 1, 4'd4, 3'd2, last_line + 48'h20));
    store_tile(4'd4, 0, base + 48'h10100);
    close_case(name);
  endtask

  // Run 7 of the pipeline model at full size, l2w_ready low from the store's offer
  task automatic model_run7(bit [47:0] base);
    string name;
    int unsigned first_load;
    int unsigned first_response;
    name = "run 7 with the store held";
    $display("%0.1f ns: %s", $realtime, name);
    first_load = loads_accepted;
    first_response = responses_taken;
    write_offered = 0;
    hold_write_ready_low = 1;
    send(slice_command(0, 0, 4'd0, 3'd2, base));
    send(slice_command(1, 1, 4'd0, 3'd4, base + 48'h1000));
    send(mma_command(4'd0, 1, 0, 1, 1, 0));
    for (int n = 1; n < 32; n++) send(slice_command(0, n % 2, 4'd1, 3'(n % 8), base + 48'(32 * (n / 8 % 2))));
    send(slice_command(0, 1, 4'd0, 3'd5, base + 48'h20));

    // An issued store that the L2 has not accepted matches every younger load, so the queue may fill first.
    while ((program_queue.size() != 0 || !write_offered) && cycle - last_accept_cycle < 200) @(negedge core_clk);
    if (!write_offered) hang(name, "store not offered");
    $display("%0.1f ns: %0d of 33 loads accepted and %0d answered with the store held, %0d commands unsent",
             $realtime, loads_accepted - first_load, responses_taken - first_response, program_queue.size());
    hold_write_ready_low = 0;
    store_tile(4'd0, 0, base + 48'h2000);
    store_tile(4'd1, 1, base + 48'h2100);
    close_case(name);
  endtask

  // Run 7 with the store kept queued behind a chain of MMAs, so that 32 younger loads pass the waiting MMA
  task automatic model_counter_wrap(bit [47:0] base);
    string name;
    int unsigned first_load;
    int unsigned first_response;
    name = "load number wrap behind a waiting MMA";
    $display("%0.1f ns: %s", $realtime, name);
    first_load = loads_accepted;
    first_response = responses_taken;
    write_offered = 0;
    hold_write_ready_low = 1;
    send(slice_command(0, 0, 4'd0, 3'd6, base));
    for (int n = 0; n < 12; n++) send(mma_command(4'd0, n % 2, n / 2 % 2, n[0], n[2], 0));
    send(slice_command(1, 0, 4'd0, 3'd1, base + 48'h1020));
    send(mma_command(4'd0, 1, 1, 0, 1, 0));
    for (int n = 1; n < 32; n++) send(slice_command(0, n % 2, 4'd1, 3'(n % 8), base + 48'(32 * (n / 8 % 2))));
    send(slice_command(0, 1, 4'd0, 3'd3, base + 48'h20));

    // Add two loads behind the last one, so that a wait recorded one number off also comes round.
    send(slice_command(0, 0, 4'd2, 3'd4, base + 48'h40));
    send(slice_command(0, 1, 4'd2, 3'd5, base + 48'h60));
    wait_accepted(name, 2000);
    $display("%0.1f ns: %0d loads accepted and %0d answered behind the waiting MMA, store offered %0d", $realtime,
             loads_accepted - first_load, responses_taken - first_response, write_offered);
    if (loads_accepted - first_load != 35 || write_offered) begin
      fail($sformatf("%s: %0d loads accepted and store offered %0d when the last load was accepted, expected 35 and 0",
                     name, loads_accepted - first_load, write_offered));
    end
    while (!write_offered && cycle - last_accept_cycle < 2000) @(negedge core_clk);
    wait_cycles(20);
    hold_write_ready_low = 0;
    send(next_release());
    store_tile(4'd0, 1, base + 48'h3000);
    store_tile(4'd1, 0, base + 48'h3100);
    store_tile(4'd2, 0, base + 48'h3200);
    close_case(name);
  endtask

  // Tile load whose walk crosses a carry boundary of the line checker, behind queued stores to two of its lines
  task automatic model_line_boundary(bit operand, bit [41:0] first_line, bit [11:0] stride, int unsigned past_index,
                                     int unsigned before_index, bit [47:0] base);
    string name;
    bit [47:0] past_line;
    bit [47:0] before_line;
    past_line = {first_line, 6'd0} + 48'(64 * stride * past_index);
    before_line = {first_line, 6'd0} + 48'(64 * stride * before_index);
    name = $sformatf("load %s1 from line %h stride %h, older stores to lines %0d (%h) and %0d (%h) queued",
                     operand ? "B" : "A", first_line, stride, past_index, past_line[47:6], before_index, before_line[47:6]);
    $display("%0.1f ns: %s", $realtime, name);

    // Queue both stores behind two MMAs on their tile, with the L2 refusing writes
    write_offered = 0;
    hold_write_ready_low = 1;
    send(mma_command(4'd5, 0, 0, 1, 1, 1));
    send(mma_command(4'd5, 0, 0, 0, 1, 0));
    send(slice_command(1, past_index % 2, 4'd5, 3'(past_index), past_line + 48'(32 * (past_index % 2))));
    send(slice_command(1, before_index % 2, 4'd5, 3'(before_index), before_line + 48'(32 * (before_index % 2))));
    send(load_tile_command(operand, 1, stride, {first_line, 6'd0}));
    wait_accepted(name, 200);

    // Refuse reads of the line past the boundary until the store to it is written
    forbid_read_line = past_line[47:6];
    forbid_read = 1;
    wait_cycles(16);
    if (write_offered) fail($sformatf("%s: a store left the queue during the line check, expected it held", name));
    wait_cycles(44);
    forbid_read = 0;
    hold_write_ready_low = 0;

    // Read the loaded tile back through an MMA
    send(mma_command(4'd6, operand ? 0 : 1, operand ? 1 : 0, 1, 1, 1));
    send(next_release());
    store_tile(4'd6, operand, base);
    close_case(name);
  endtask

  // Tile load whose line check waits for an older load's walk while a younger command arrives
  // Its first step carries out of line bit 6, and the younger release's own carries are all zero.
  task automatic model_queued_walk(bit operand, int unsigned fillers, bit [47:0] base);
    string name;
    bit [47:0] first_line;
    bit [47:0] carry_line;
    first_line = base + 48'h1FC0;
    carry_line = first_line + 48'h40;
    name = $sformatf("load %s1 from line %h checked behind another load, queue slot %0d", operand ? "B" : "A",
                     first_line[47:6], 3 + fillers);
    $display("%0.1f ns: %s", $realtime, name);

    // Run an MMA on tile 5 that the queued stores wait for, and let it leave the queue
    send(mma_command(4'd5, 0, 0, 1, 1, 1));
    wait_accepted(name, 200);
    wait_cycles(10);

    // Queue a store to line 1 of the load, one elsewhere, an older load, fillers, the load and a release
    // Line 1 alone must match, because the walk's look-ahead carry would still find a later line.
    hold_write_ready_low = 1;
    send(slice_command(1, 0, 4'd5, 3'd1, carry_line));
    send(slice_command(1, 1, 4'd5, 3'd3, base + 48'hA020));
    send(load_tile_command(!operand, 1, 1, base + 48'h6000));
    for (int n = 0; n < fillers; n++) send(slice_command(1, n % 2, 4'd5, 3'(n + 4), base + 48'h8000 + 48'(64 * n)));
    send(load_tile_command(operand, 1, 1, first_line));
    send(next_release());
    wait_accepted(name, 200);

    // Refuse reads of line 1 until the store to it is written
    forbid_read_line = carry_line[47:6];
    forbid_read = 1;
    wait_cycles(150);
    forbid_read = 0;
    hold_write_ready_low = 0;

    // Read the loaded tile back through an MMA
    send(mma_command(4'd6, operand ? 0 : 1, operand ? 1 : 0, 1, 1, 1));
    send(next_release());
    store_tile(4'd6, operand, base + 48'h9000);
    close_case(name);
  endtask

  // Loads across the checker's split points at bits 7 and 15 of the line, and its high carry chain
  task automatic line_boundaries(string when, bit [47:0] base);
    $display("%0.1f ns: line checker boundaries %s", $realtime, when);
    set_ports(0, 100, 0, 100, 1, 2);
    model_line_boundary(0, 42'h000_0000_2A7E, 12'h001, 2, 1, base);
    model_line_boundary(1, 42'h000_003A_7FFD, 12'h001, 3, 2, base + 48'h200);
    model_line_boundary(0, 42'h000_00FF_FFFC, 12'h001, 4, 3, base + 48'h400);
    model_line_boundary(1, 42'h001_FFFF_FFFB, 12'h001, 5, 4, base + 48'h600);
    model_line_boundary(0, 42'h000_0002_4009, 12'hFFF, 4, 3, base + 48'h800);
    model_line_boundary(1, 42'h000_00FF_E003, 12'hFFF, 2, 1, base + 48'hA00);
    model_line_boundary(0, 42'h000_0001_7FFB, 12'h003, 2, 1, base + 48'hC00);
    model_line_boundary(1, 42'h000_0000_7E55, 12'h080, 4, 3, base + 48'hE00);
    model_line_boundary(0, 42'h3FF_FFFF_FFFE, 12'h001, 2, 1, base + 48'h1000);
    model_line_boundary(1, 42'h000_0005_7F3A, 12'h0C5, 7, 6, base + 48'h1200);
    model_line_boundary(0, 42'h000_0100_5AC0, 12'h7C0, 6, 5, base + 48'h1400);
    model_line_boundary(1, 42'h000_0001_7FFE, 12'h003, 1, 0, base + 48'h1600);
    set_ports(0, 100, 0, 100, 20, 20);

    // End with an accepted release, because the next case times its wait from the last acceptance.
    sync();
  endtask

  // Counterexamples of the protocol models at full size
  task automatic run_models();
    set_ports(0, 100, 0, 100, 20, 20);

    // Preload in the cycle after the first beat, with swapped set by the power-up reset
    load_operands(OPERAND_BASE);
    model_tile_change("after power-up", POOL_BASE);

    // Writeback and preload right after a swap beat, at three L2 latencies
    for (int pass = 0; pass < 6; pass++) begin
      case (pass % 3)
        0: set_ports(0, 100, 0, 100, 20, 20);
        1: set_ports(0, 100, 0, 100, 1, 2);
        default: set_ports(0, 100, 0, 100, 5, 30);
      endcase
      model_early_swap(pass, MODELS_BASE + 48'(pass * 'h1000));
    end
    set_ports(0, 100, 0, 100, 20, 20);

    // Same tile change right after a core reset alone
    core_reset("before a tile change", 3, load_tile_command(0, 0, 1, OPERAND_BASE + 48'h800), 0);
    send(load_tile_command(0, 1, 1, OPERAND_BASE + 48'hA00));
    send(load_tile_command(1, 0, 1, OPERAND_BASE + 48'hC00));
    send(load_tile_command(1, 1, 1, OPERAND_BASE + 48'hE00));
    model_tile_change("after a core reset", POOL_BASE + 48'h200);

    // Line checker against a younger store to the load's last line
    model_line_walk(0, 0, 1, 1, MODELS_BASE + 48'h8000);
    model_line_walk(1, 1, 1, 0, MODELS_BASE + 48'h9000);
    model_line_walk(0, 1, 3, 0, MODELS_BASE + 48'hA000);
    model_line_walk(1, 0, 0, 1, MODELS_BASE + 48'hB000);

    // Line checker against older queued stores past its carry boundaries, before and after a core reset
    line_boundaries("after power-up", MODELS_BASE + 48'h4_0000);
    core_reset("before the line checker boundaries", 3, load_tile_command(0, 0, 1, OPERAND_BASE + 48'h800), 0);
    send(load_tile_command(0, 1, 1, OPERAND_BASE + 48'hA00));
    send(load_tile_command(1, 0, 1, OPERAND_BASE + 48'hC00));
    send(load_tile_command(1, 1, 1, OPERAND_BASE + 48'hE00));
    line_boundaries("after a core reset", MODELS_BASE + 48'h5_0000);

    // Line check of a load queued behind another load's walk, at four queue slots
    set_ports(0, 100, 0, 100, 1, 2);
    for (int fillers = 0; fillers < 4; fillers++) begin
      model_queued_walk(fillers % 2, fillers, MODELS_BASE + 48'h6_0000 + 48'(fillers * 'h1_0000));
    end
    sync();

    // Sequence number wrap while an MMA waits for a store
    set_ports(0, 100, 0, 100, 5, 10);
    model_run7(MODELS_BASE + 48'h2_0000);
    set_ports(0, 100, 0, 100, 1, 2);
    model_counter_wrap(MODELS_BASE + 48'h3_0000);
    check_tiles();
    check_status("at the end");
  endtask

  // Store latency with the unit idle and l2w_ready high
  task automatic run_store_latency();
    set_ports(0, 100, 0, 100, 5, 20);
    load_operands(OPERAND_BASE);
    clear_tiles();
    sync();
    for (int n = 0; n < 32; n++) begin
      wait_cycles(stimulus.below(4));
      probe_armed = 1;
      send(slice_command(1, n % 2, 4'(stimulus.below(16)), 3'(n / 4), CHECK_BASE + 48'(32 * n)));
      sync();
      if (n % 8 == 7) begin
        send(slice_command(0, 1, 4'(n / 2), 3'(n % 8), POOL_BASE + 48'(64 * n)));
        send(mma_command(4'(n / 2), 0, 1, 1, 1, 0));
        sync();
      end
    end
    $display("store latency: %0d probed stores, worst %0d cycles", probe_count, probe_worst);
    $display("FIGURE store_latency_cycles %0d", probe_worst);
    if (probe_count != 32) fail($sformatf("%0d store latencies measured, expected 32", probe_count));
    check_tiles();
  endtask

  // Ring configuration and status
  task automatic run_config();
    int unsigned limits[6] = '{1, 0, 5, 16, 31, 9};
    set_ports(5, 90, 5, 90, 5, 25);
    check_config("after power-up");
    check_status("after power-up");
    limit_under_stall(MEASURE_BASE + 48'h8000);
    load_operands(OPERAND_BASE);
    clear_tiles();
    for (int n = 0; n < 6; n++) begin
      ring_write(limits[n], n % 2 == 1);
      check_config($sformatf("after writing rd_limit %0d", limits[n]));
      check_limit($sformatf("rd_limit %0d", limits[n]));
      for (int mode = 0; mode < 4; mode++) send(mma_command(4'(4 * n + mode), mode % 2, n % 2, mode[0], mode[1], 0));
      for (int i = 0; i < 13; i++) send(bad_command());
      random_traffic(20);
      sync();
      check_status($sformatf("after rd_limit %0d", limits[n]));
    end

    // Count only MMAs between two captures
    sync();
    check_status("before an MMA-only window");
    for (int n = 0; n < 12; n++) send(mma_command(4'(n), n % 2, n / 2 % 2, 1, 0, n % 3 == 0));
    while (program_queue.size() != 0) @(negedge core_clk);
    wait_cycles(12 * 32 + 200);
    check_status("after twelve MMAs");

    // Saturate the error counter
    $display("%0.1f ns: 65540 bad commands", $realtime);
    cmd_gap_percent = 0;
    for (int n = 0; n < 65540; n++) send(bad_command());
    sync();
    check_status("after 65540 bad commands");
    core_reset("with the counters high", 5, release_command(5'd3), 0);
    drain();
    check_status("after a core reset");
    check_config("after a core reset");
    load_operands(OPERAND_BASE + 48'h400);
    clear_tiles();
    random_traffic(40);
    check_tiles();
  endtask

  // Clocks
  initial begin : core_clock
    wait (started);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : ring_clock
    wait (started);
    #(3.7);
    forever begin
      #(5.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    model = new(seed);
    l2 = new(seed);
    port_random = new(64'(seed) * 64'd7919 + 64'd17);
    stimulus = new(64'(seed) * 64'd104729 + 64'd3);
    $display("test %s, seed %0d, core_clk period %.3f ns", test_name, seed, period_ns);
    started = 1;

    // Hold both resets together after power-up
    rst_n = 0;
    ring_rst_n = 0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (5) @(negedge core_clk);
    rst_n = 1;
    wait_cycles(2);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_short": run_reset_short();
      "ordering": run_ordering();
      "models": run_models();
      "store_latency": run_store_latency();
      "config": run_config();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    // Report the run
    if (program_queue.size() != 0 || !model.idle() || model.reads_owed != 0) begin
      fail($sformatf("run ended with %0d commands unsent, %0d writes, %0d tokens and %0d reads expected",
                     program_queue.size(), model.writes.size(), model.releases.size(), model.reads_owed));
    end
    $display("%0d commands accepted (%0d bad), %0d reads, %0d writes, %0d tokens, %0d of 1024 tile elements known",
             commands_accepted, model.bad_total, reads_accepted, writes_accepted, tokens_seen, model.known_elements());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end
endmodule
