// Multicast sends of one lane tile toward its partners

`timescale 1ns/1ps

module mrx_tile_send_tb;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int SETTLE_CYCLES = 6;

  // Pins
  logic nclk = 1'b0;
  logic reset_n = 1'b0;
  logic [3:0] pos = 4'd5;
  logic mcast_in_valid = 1'b0;
  logic mcast_in_last = 1'b0;
  logic [63:0] mcast_in_data = '0;
  logic [1:0] mcast_in_tag = '0;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_tile = '0;
  logic [1:0] cfg_ctx = '0;
  logic [11:0] cfg_data = '0;
  wire [65:0] s0_east_mcast_out;
  wire [65:0] s0_west_mcast_out;
  wire [65:0] s1_east_mcast_out;
  wire [65:0] s1_west_mcast_out;
  wire [65:0] s2_north_mcast_out;
  wire [65:0] s2_south_mcast_out;
  wire [65:0] s3_north_mcast_out;
  wire [65:0] s3_south_mcast_out;

  mrx_tile dut (
    .nclk                  (nclk),
    .reset_n               (reset_n),
    .scan_en               (1'b0),
    .scan_in               (8'd0),
    .scan_out              (),
    .pos                   (pos),
    .tie_hi                (),
    .tie_lo                (),
    .reduce_in_valid       (1'b0),
    .reduce_in_last        (1'b0),
    .reduce_in_data        (64'd0),
    .reduce_in_tag         (2'd0),
    .mcast_out_valid       (),
    .mcast_out_last        (),
    .mcast_out_data        (),
    .reduce_out_valid      (),
    .reduce_out_last       (),
    .reduce_out_data       (),
    .mcast_in_valid        (mcast_in_valid),
    .mcast_in_last         (mcast_in_last),
    .mcast_in_data         (mcast_in_data),
    .mcast_in_tag          (mcast_in_tag),
    .cfg_write             (cfg_write),
    .cfg_tile              (cfg_tile),
    .cfg_ctx               (cfg_ctx),
    .cfg_data              (cfg_data),
    .cfg_read_data         (),
    .partner_missing       (),
    .s0_west_reduce_out    (),
    .s0_west_reduce_in     (66'd0),
    .s0_west_mcast_out     (s0_west_mcast_out),
    .s0_west_mcast_in      (66'd0),
    .s1_west_reduce_out    (),
    .s1_west_reduce_in     (66'd0),
    .s1_west_mcast_out     (s1_west_mcast_out),
    .s1_west_mcast_in      (66'd0),
    .thru1_west_reduce_out (),
    .thru1_west_reduce_in  (66'd0),
    .thru1_west_mcast_out  (),
    .thru1_west_mcast_in   (66'd0),
    .s0_east_reduce_out    (),
    .s0_east_reduce_in     (66'd0),
    .s0_east_mcast_out     (s0_east_mcast_out),
    .s0_east_mcast_in      (66'd0),
    .s1_east_reduce_out    (),
    .s1_east_reduce_in     (66'd0),
    .s1_east_mcast_out     (s1_east_mcast_out),
    .s1_east_mcast_in      (66'd0),
    .thru1_east_reduce_out (),
    .thru1_east_reduce_in  (66'd0),
    .thru1_east_mcast_out  (),
    .thru1_east_mcast_in   (66'd0),
    .s2_north_reduce_out   (),
    .s2_north_reduce_in    (66'd0),
    .s2_north_mcast_out    (s2_north_mcast_out),
    .s2_north_mcast_in     (66'd0),
    .s3_north_reduce_out   (),
    .s3_north_reduce_in    (66'd0),
    .s3_north_mcast_out    (s3_north_mcast_out),
    .s3_north_mcast_in     (66'd0),
    .thru3_north_reduce_out(),
    .thru3_north_reduce_in (66'd0),
    .thru3_north_mcast_out (),
    .thru3_north_mcast_in  (66'd0),
    .s2_south_reduce_out   (),
    .s2_south_reduce_in    (66'd0),
    .s2_south_mcast_out    (s2_south_mcast_out),
    .s2_south_mcast_in     (66'd0),
    .s3_south_reduce_out   (),
    .s3_south_reduce_in    (66'd0),
    .s3_south_mcast_out    (s3_south_mcast_out),
    .s3_south_mcast_in     (66'd0),
    .thru3_south_reduce_out(),
    .thru3_south_reduce_in (66'd0),
    .thru3_south_mcast_out (),
    .thru3_south_mcast_in  (66'd0),
    .relay_in              (167'd0),
    .relay_out             ()
  );

  // Exchange outputs by stage, the side with strap bit 0 first
  wire [65:0] send_out [8];
  assign send_out[0] = s0_east_mcast_out;
  assign send_out[1] = s0_west_mcast_out;
  assign send_out[2] = s1_east_mcast_out;
  assign send_out[3] = s1_west_mcast_out;
  assign send_out[4] = s2_north_mcast_out;
  assign send_out[5] = s2_south_mcast_out;
  assign send_out[6] = s3_north_mcast_out;
  assign send_out[7] = s3_south_mcast_out;

  // Reference
  bit [3:0] copy [4];
  logic [65:0] sent_flit [8];
  logic [1:0] sent_tag [8];
  int cycle = 0;
  int settle = 0;
  bit checking = 1'b0;
  int errors = 0;
  int flits_sent [4][4];

  // Clock and watchdog
  real period_ns = 0.937;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pos=%d", pos));
    fork
      begin
        #(period_ns * WATCHDOG_CYCLES);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
    forever #(period_ns / 2.0) nclk = ~nclk;
  end

  function automatic logic [3:0] partner(input int stage);
    return pos ^ (4'd1 << stage);
  endfunction

  // Outputs of the cycle, then the next inputs
  task automatic tick(input bit write = 1'b0, input logic [3:0] lane = '0, input logic [1:0] ctx = '0,
                      input logic [11:0] word = '0);
    @(negedge nclk);
    cycle++;

    if (checking) begin
      for (int stage = 0; stage < 4; stage++) begin
        int slot = (cycle - 1 - stage) & 7;
        logic [65:0] flit = sent_flit[slot];
        bit send = copy[stage][sent_tag[slot]];
        logic [65:0] toward = send_out[2 * stage + pos[stage]];
        logic [65:0] away = send_out[2 * stage + 1 - pos[stage]];

        // The tile's own write latency is not given, so for a few cycles after a write the output may be
        // either the flit or zero.
        if (settle > 0 ? (toward !== '0 && toward !== flit) : (toward !== (send ? flit : 66'd0))) begin
          errors++;
          $error("cycle %0d stage %0d: sent %h, expected %h (tag %0d, copy %0d)", cycle, stage, toward,
                 send ? flit : 66'd0, sent_tag[slot], send);
        end
        // Both sides stay at zero while the partner keeps in every context
        if (settle == 0 && copy[stage] == '0 && away !== '0) begin
          errors++;
          $error("cycle %0d stage %0d: %h toward the side away from the partner", cycle, stage, away);
        end
        if (settle == 0 && send)
          flits_sent[stage][sent_tag[slot]]++;
      end
    end
    if (settle > 0)
      settle--;

    mcast_in_valid = 1'($urandom);
    mcast_in_last = 1'($urandom);
    mcast_in_data = {32'(cycle), 32'($urandom)};
    mcast_in_tag = 2'($urandom);
    sent_flit[cycle & 7] = {mcast_in_last, mcast_in_valid, mcast_in_data};
    sent_tag[cycle & 7] = mcast_in_tag;

    // Reads share the bus, so it carries random values between writes
    cfg_write = write;
    cfg_tile = write ? lane : 4'($urandom);
    cfg_ctx = write ? ctx : 2'($urandom);
    cfg_data = write ? word : 12'($urandom);
    if (write) begin
      for (int stage = 0; stage < 4; stage++)
        if (lane == partner(stage))
          copy[stage][ctx] = word[8 + stage];
      settle = SETTLE_CYCLES;
    end
  endtask

  task automatic run(input int cycles);
    repeat (cycles)
      tick();
  endtask

  // Flits keep entering while reset_n is low, and checks resume once it is high
  task automatic reset_tile(input int cycles);
    checking = 1'b0;
    reset_n = 1'b0;
    run(cycles);
    foreach (copy[stage])
      copy[stage] = '0;
    settle = 0;
    reset_n = 1'b1;
    tick();
    checking = 1'b1;
  endtask

  task automatic write_all_partners();
    for (int stage = 0; stage < 4; stage++)
      for (int c = 0; c < 4; c++) begin
        logic [11:0] word = 12'($urandom);
        word[8 + stage] = 1'b1;
        tick(1'b1, partner(stage), 2'(c), word);
      end
  endtask

  initial begin
    @(negedge nclk);
    $display("tile at position %0d", pos);

    // Reset, no writes
    reset_tile(4);
    run(200);

    // Writes to other lanes
    for (int lane = 0; lane < 16; lane++)
      if ($countones(4'(lane) ^ pos) > 1)
        for (int c = 0; c < 4; c++)
          tick(1'b1, 4'(lane), 2'(c), 12'($urandom) | 12'hF00);
    tick(1'b1, pos, 2'($urandom), 12'($urandom) & 12'h0FF);
    run(40);

    // One partner copy bit at a time
    for (int stage = 0; stage < 4; stage++)
      for (int c = 0; c < 4; c++) begin
        tick(1'b1, partner(stage), 2'(c), 12'($urandom) | (12'h100 << stage));
        run(24);
        tick(1'b1, partner(stage), 2'(c), 12'($urandom) & ~(12'h100 << stage));
        run(24);
      end

    // Random writes
    repeat (60) begin
      logic [3:0] lane;
      logic [11:0] word;
      lane = $urandom_range(0, 1) == 1 ? partner(int'($urandom_range(0, 3))) : 4'($urandom);
      word = 12'($urandom);
      if (lane == pos)
        word[11:8] = '0;
      tick(1'b1, lane, 2'($urandom), word);
      run($urandom_range(2, 12));
    end

    // Reset in mid-traffic with every copy bit set
    write_all_partners();
    run(40);
    reset_tile($urandom_range(2, 4));
    run(200);

    // Sends again once configured
    write_all_partners();
    run(60);

    for (int stage = 0; stage < 4; stage++)
      for (int c = 0; c < 4; c++)
        if (flits_sent[stage][c] == 0) begin
          errors++;
          $error("no flit of context %0d sent at stage %0d", c, stage);
        end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
