// MODE reads whose packet data differs from the register, with copy traffic behind them

`timescale 1ns/1ps

`include "mrx_tb_pkg.sv"

module mrx_mode_read_tb;

  import mrx_tb_pkg::*;

  localparam logic [5:0] NODE_ID = 6'h2A;
  localparam real RCLK_PERIOD_NS = 4.0;
  localparam real RCLK_OFFSET_NS = 1.313;
  localparam real WATCHDOG_NS = 40000.0;

  // Data fields of the reads
  localparam int FIELD_ZERO = 0;
  localparam int FIELD_ONES = 1;
  localparam int FIELD_COMPLEMENT = 2;
  localparam int FIELD_RANDOM = 3;

  // Pins
  logic nclk;
  logic rclk;
  logic nrst_n;
  logic rrst_n;
  logic [15:0] clu_reduce_valid;
  logic [15:0] clu_reduce_last;
  logic [1023:0] clu_reduce_data;
  wire [15:0] clu_mcast_valid;
  wire [15:0] clu_mcast_last;
  wire [1023:0] clu_mcast_data;
  wire [15:0] bank_reduce_valid;
  wire [15:0] bank_reduce_last;
  wire [1023:0] bank_reduce_data;
  logic [15:0] bank_mcast_valid;
  logic [15:0] bank_mcast_last;
  logic [1023:0] bank_mcast_data;
  logic ring_in_valid;
  logic [50:0] ring_in_data;
  wire ring_out_valid;
  wire [50:0] ring_out_data;
  wire [32:0] scan_out;

  mrx_top dut (
    .nclk              (nclk),
    .nrst_n            (nrst_n),
    .rclk              (rclk),
    .rrst_n            (rrst_n),
    .clu_reduce_valid  (clu_reduce_valid),
    .clu_reduce_last   (clu_reduce_last),
    .clu_reduce_data   (clu_reduce_data),
    .clu_mcast_valid   (clu_mcast_valid),
    .clu_mcast_last    (clu_mcast_last),
    .clu_mcast_data    (clu_mcast_data),
    .bank_reduce_valid (bank_reduce_valid),
    .bank_reduce_last  (bank_reduce_last),
    .bank_reduce_data  (bank_reduce_data),
    .bank_mcast_valid  (bank_mcast_valid),
    .bank_mcast_last   (bank_mcast_last),
    .bank_mcast_data   (bank_mcast_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_node_id      (NODE_ID),
    .scan_en           (1'b0),
    .scan_in           (33'd0),
    .scan_out          (scan_out)
  );

  // Bench state
  int errors;
  string test_name;
  int seed;
  int period_ps;
  logic [31:0] random_state;
  real nclk_high_ns;
  real nclk_low_ns;
  real nclk_period_ns;
  bit nclk_run;
  bit rclk_run;
  int cycle;
  int rcycle;
  int mode_reads;
  int other_reads;
  logic [11:0] chosen [64];

  // Each failing check prints its own line, and only the verdict raises $error, so that every simulator runs
  // on to the verdict line.
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("FAIL %s at %0.3f ns, nclk cycle %0d: %s", test_name, $realtime, cycle, message);
  endfunction

  // xorshift generator, as in the main testbench
  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [31:0] random_float();
    logic [31:0] bits;
    logic [7:0] exponent;
    bits = random32();
    exponent = 8'(100 + random_below(56));
    return {bits[31], exponent, bits[22:0]};
  endfunction

  // Clocks
  initial begin
    nclk = 1'b0;
    forever begin
      if (!nclk_run)
        @(posedge nclk_run);
      nclk = 1'b1;
      #(nclk_high_ns);
      nclk = 1'b0;
      #(nclk_low_ns);
    end
  end

  initial begin
    rclk = 1'b0;
    forever begin
      if (!rclk_run)
        @(posedge rclk_run);
      rclk = 1'b1;
      #(RCLK_PERIOD_NS / 2.0);
      rclk = 1'b0;
      #(RCLK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge nclk)
    cycle = cycle + 1;

  always @(posedge rclk)
    rcycle = rcycle + 1;

  // Watchdog
  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge nclk);
    #0.1;
  endtask

  `include "mrx_tb_model.svh"
  `include "mrx_tb_ring.svh"

  // Reference, ring driver and pins at their reset state, with both resets low and both clocks stopped
  task automatic reset_bench();
    errors = 0;
    mismatch_total = 0;
    cycle = 0;
    rcycle = 0;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;
    nclk_high_ns = (period_ps / 2) / 1000.0;
    nclk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    nclk_period_ns = period_ps / 1000.0;

    // reference
    mode_tables[0] = '0;
    mode_versions = 1;
    writes = 0;
    status_model = '0;
    status_clear_cycle = -1;
    status_clear_mask = '0;
    reset_in_cycle[0] = 1'b1;
    reduce_seen[0] = '0;
    mcast_seen[0] = '0;
    out_reduce_last[0] = '0;
    out_reduce_data[0] = '0;
    out_mcast_last[0] = '0;
    out_mcast_data[0] = '0;
    ctx_history[0] = 2'd0;
    next_history[0] = NEXT_RESET;
    mode_version[0] = 0;
    stepped_cycle = 0;
    accept_from = MAX_CYCLES;
    block_cycle = -1;
    nrst_pulse = 1'b0;
    checking = 1'b1;
    deferring = 1'b0;
    defer_from = MAX_CYCLES;

    // stimulus
    traffic_on = 1'b0;
    source = SOURCE_RANDOM;
    reduce_density = 100;
    mcast_density = 100;
    reduce_lanes = '1;
    mcast_lanes = '1;
    last_kind = LAST_NONE;
    marker_period = 32;
    data_kind = DATA_FLOAT;
    marker_error_at = -1;
    marker_at = -1;
    traffic_cycles = 0;
    play_start = MAX_CYCLES;
    play_cycles = 0;
    fp32_start = MAX_CYCLES;
    fp32_count = 0;

    // ring
    ring_in_history_valid[0] = 1'b0;
    ring_in_history_valid[1] = 1'b0;
    request_waiting = 1'b0;
    request_sent = 1'b0;
    injections = 0;
    access_open = 1'b0;
    access_rcycle = 0;
    last_response_rcycle = -100;
    ring_accept_from = MAX_RCYCLES;
    ring_block_cycle = -1;
    rrst_pulse = 1'b0;
    ring_noise = 0;
    ring_spacing = 1;
    ring_relaxed = 1'b1;
    expect_reset_error = 1'b0;
    latency_min = 1000;
    latency_max = 0;
    busy_count = 0;

    // pins
    nrst_n = 1'b0;
    rrst_n = 1'b0;
    clu_reduce_valid = '0;
    clu_reduce_last = '0;
    clu_reduce_data = '0;
    bank_mcast_valid = '0;
    bank_mcast_last = '0;
    bank_mcast_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    nclk_run = 1'b0;
    rclk_run = 1'b0;
  endtask

  // Power-up: both clocks start, then rrst_n and nrst_n rise just after an edge of their own clock. The first
  // cycle that must be handled ends at edge 4 of rclk and edge 6 of nclk, and the one before it is left idle.
  task automatic power_up();
    #0.5;
    nclk_run = 1'b1;
    #(RCLK_OFFSET_NS - 0.5);
    rclk_run = 1'b1;
    #(10.0 - RCLK_OFFSET_NS);

    @(posedge rclk);
    #1.0;
    rrst_n = 1'b1;
    ring_accept_from = rcycle + 3;
    ring_block_cycle = rcycle + 2;

    @(posedge nclk);
    #0.2;
    nrst_n = 1'b1;
    accept_from = cycle + 5;
    block_cycle = cycle + 4;

    // ring answers settle once the node has seen nclk leave reset
    wait_rcycles(8);
    ring_relaxed = 1'b0;
    wait_cycles(8);
  endtask

  // Traffic on every lane of both paths
  task automatic start_traffic(int percent, int last);
    source = SOURCE_RANDOM;
    reduce_density = percent;
    mcast_density = percent;
    reduce_lanes = '1;
    mcast_lanes = '1;
    last_kind = last;
    data_kind = DATA_FLOAT;
    traffic_cycles = 0;
    traffic_on = 1'b1;
  endtask

  task automatic drain();
    traffic_on = 1'b0;
    wait_cycles(REDUCE_LATENCY + 3);
  endtask

  task automatic copy_traffic(int context_index, int cycles);
    write_register(ADDR_CTX, 32'(context_index));
    start_traffic(100, LAST_NONE);
    wait_cycles(cycles);
    drain();
  endtask

  // Mode words
  // Every context holds copy bits at several stages, so that a field of zero or the complement clears bits that
  // some lane needs. Context 0 is a broadcast from bank 0 with keep on the reduction path, which gives lane 2 the
  // word 0x200 (copy at stage 1). Context 3 copies at every stage in every lane.
  function automatic void choose_modes();
    for (int lane = 0; lane < 16; lane++) begin
      chosen[4*lane] = {broadcast_copy(lane, 0, 4), 8'd0};
      chosen[4*lane + 1] = {broadcast_copy(lane, 5, 3), all_reduce_modes(3)};
      chosen[4*lane + 2] = {4'(random32()) | 4'(1 << (lane % 4)), 8'(random32())};
      chosen[4*lane + 3] = {4'b1111, 8'(random32())};
    end
  endfunction

  // A field that happens to equal the register, such as zero for lane 0 of context 0, is replaced by its
  // complement, so that every read differs.
  function automatic logic [31:0] read_field(int kind, logic [31:0] register);
    logic [31:0] field;
    case (kind)
      FIELD_ZERO: field = 32'h0000_0000;
      FIELD_ONES: field = 32'hFFFF_FFFF;
      FIELD_COMPLEMENT: field = ~register;
      default: begin
        field = random32();
        if (field[11:0] == register[11:0])
          field[11:0] = ~register[11:0];
      end
    endcase
    if (field == register)
      field = ~register;
    return field;
  endfunction

  function automatic string field_name(int kind);
    case (kind)
      FIELD_ZERO: return "zero";
      FIELD_ONES: return "all ones";
      FIELD_COMPLEMENT: return "the complement";
      default: return "a random value";
    endcase
  endfunction

  // Read with a differing data field: a response ok with the register's value, retried while the node is busy
  task automatic read_differing(logic [9:0] address, int kind);
    logic [31:0] expected;
    logic [31:0] field;
    logic [31:0] data;
    logic [2:0] result;
    int tries;

    expected = model_register(address);
    field = read_field(kind, expected);
    tries = 0;
    do begin
      ring_access(OP_READ, address, field, result, data);
      tries++;
    end while (result == OP_BUSY && tries < 20);
    if (result != OP_OK)
      fail($sformatf("read of %h with data %h: response %s", address, field, op_name(result)));
    else if (data !== expected)
      fail($sformatf("read of %h with data %h (%s) gives %h, the register holds %h", address, field,
                     field_name(kind), data, expected));
    if (address >= ADDR_MODE)
      mode_reads++;
    else
      other_reads++;
  endtask

  task automatic run_mode_read();
    int kind;

    configure_modes(chosen);

    $display("%s: lane 2 of context 0 read with data 0, then copy traffic in context 0", test_name);
    read_differing(mode_address(2, 0), FIELD_ZERO);
    copy_traffic(0, 48);

    // Each context gets every kind of field in four lanes, and each lane every kind over the contexts.
    $display("%s: every lane of each context with no flit in flight, then copy traffic in it", test_name);
    for (int c = 0; c < 4; c++) begin
      for (int lane = 0; lane < 16; lane++)
        read_differing(mode_address(lane, c), (lane + c) % 4);
      copy_traffic(c, 48);
    end

    // The reads meet flits at every stage, and flits behind them in the same context.
    $display("%s: every lane of the context in use, among its copy traffic", test_name);
    for (int c = 0; c < 4; c++) begin
      write_register(ADDR_CTX, 32'(c));
      start_traffic(100, LAST_NONE);
      wait_cycles(16);
      for (int lane = 0; lane < 16; lane++) begin
        kind = (lane + c + 2) % 4;
        read_differing(mode_address(lane, c), kind);
      end
      wait_cycles(32);
      drain();
    end

    // Markers step through all four contexts, and gaps leave partners missing in the add modes of context 1.
    $display("%s: CTX, NEXT and STATUS read with differing data among markers", test_name);
    write_register(ADDR_NEXT, 32'h0000_0039);
    marker_period = 24;
    start_traffic(80, LAST_PERIODIC);
    wait_cycles(200);
    drain();
    if (status_model[17] !== 1'b1)
      fail("no layer change in STATUS for the reads to clear");
    read_differing(ADDR_STATUS, FIELD_ONES);
    read_differing(ADDR_STATUS, FIELD_ONES);
    read_differing(ADDR_STATUS, FIELD_RANDOM);
    read_differing(ADDR_CTX, FIELD_COMPLEMENT);
    read_differing(ADDR_NEXT, FIELD_COMPLEMENT);
    read_differing(ADDR_NEXT, FIELD_ZERO);
    start_traffic(100, LAST_PERIODIC);
    wait_cycles(200);
    drain();
    check_model_register(ADDR_CTX);
    check_model_register(ADDR_STATUS);
  endtask

  // Run
  initial begin : main
    real period_ns;
    int reduce_flits;
    int mcast_flits;

    test_name = "moderead";
    mode_reads = 0;
    other_reads = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);

    reset_bench();
    choose_modes();
    $display("test %s, seed %0d, nclk %0d ps (%0.3f + %0.3f ns)", test_name, seed, period_ps, nclk_high_ns,
             nclk_low_ns);
    power_up();
    run_mode_read();

    drain();
    wait_cycles(4);
    if (access_open)
      fail("a ring access is still outstanding at the end");
    reduce_flits = 0;
    mcast_flits = 0;
    for (int c = 1; c < cycle; c++) begin
      for (int i = 0; i < 16; i++) begin
        reduce_flits += int'(out_reduce_valid[c][i] === 1'b1);
        mcast_flits += int'(out_mcast_valid[c][i] === 1'b1);
      end
    end
    $display("%0d MODE and %0d other reads with differing data, %0d multicast and %0d reduction flits checked",
             mode_reads, other_reads, mcast_flits, reduce_flits);
    $display("%0d nclk cycles, %0d rclk cycles, ring latency %0d to %0d, %0d busy responses", cycle, rcycle,
             latency_min, latency_max, busy_count);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  end

endmodule
