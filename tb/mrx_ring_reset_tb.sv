// Ring node around resets: the order of its refusals, and writes met by nrst_n pulses

`timescale 1ns/1ps

`include "mrx_tb_pkg.sv"

module mrx_ring_reset_tb;

  import mrx_tb_pkg::*;

  localparam logic [5:0] NODE_ID = 6'h13;
  localparam real RCLK_PERIOD_NS = 4.0;
  localparam int RCLK_PERIOD_PS = 4000;
  localparam real RCLK_OFFSET_NS = 1.313;
  localparam logic [9:0] ADDR_UNMAPPED = 10'h018;
  localparam int SETTLE_CYCLES = 60;
  localparam int SLOTS = 1024;

  // Slot outcomes on ring_out
  localparam int PENDING = 0;
  localparam int FORWARDED = 1;
  localparam int DROPPED = 2;
  localparam int ANSWERED = 3;
  localparam int TAKEN = 4;
  localparam int RESPONDED = 5;
  localparam int ABANDONED = 6;

  // Pins
  // The clocks start at 0 without an edge at time 0, which four-state simulators would otherwise see.
  bit nclk;
  bit rclk;
  logic nrst_n;
  logic rrst_n;
  logic ring_in_valid;
  logic [50:0] ring_in_data;
  wire ring_out_valid;
  wire [50:0] ring_out_data;
  wire [15:0] clu_mcast_valid;
  wire [15:0] clu_mcast_last;
  wire [1023:0] clu_mcast_data;
  wire [15:0] bank_reduce_valid;
  wire [15:0] bank_reduce_last;
  wire [1023:0] bank_reduce_data;
  wire [32:0] scan_out;

  mrx_top dut (
    .nclk              (nclk),
    .nrst_n            (nrst_n),
    .rclk              (rclk),
    .rrst_n            (rrst_n),
    .clu_reduce_valid  (16'd0),
    .clu_reduce_last   (16'd0),
    .clu_reduce_data   (1024'd0),
    .clu_mcast_valid   (clu_mcast_valid),
    .clu_mcast_last    (clu_mcast_last),
    .clu_mcast_data    (clu_mcast_data),
    .bank_reduce_valid (bank_reduce_valid),
    .bank_reduce_last  (bank_reduce_last),
    .bank_reduce_data  (bank_reduce_data),
    .bank_mcast_valid  (16'd0),
    .bank_mcast_last   (16'd0),
    .bank_mcast_data   (1024'd0),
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
  string step_name;
  int seed;
  int trials;
  int period_ps;
  logic [31:0] random_state;
  real nclk_high_ns;
  real nclk_low_ns;
  bit nclk_run;
  bit rclk_run;
  int cycle;
  int rcycle;
  real nclk_edge_ns;
  real rclk_edge_ns;

  // Slot records, by the rclk edge that samples the slot
  int slot_number [SLOTS];
  logic slot_valid [SLOTS];
  logic [50:0] slot_packet [SLOTS];
  int outcome_kind [SLOTS];
  logic [2:0] outcome_op [SLOTS];
  logic [31:0] outcome_data [SLOTS];
  int outcome_cycle [SLOTS];
  int driven_through;

  // Node state as the pins show it
  bit access_open;
  int access_slot;
  logic [2:0] access_op;
  logic [9:0] access_address;
  int rrst_rise_edge;

  // nrst_n pulse of a trial
  real pulse_fall_ns;
  real pulse_nclk_phase_ns;
  real edge21_ns;

  // Counts
  int count_ok;
  int count_error_slot;
  int count_error_later;
  int count_busy;
  int count_other;
  int bound_ok;
  int bound_busy;
  int bound_error;
  int bound_other;

  // Each failing check prints its own line, and only the verdict raises $error, so that every simulator runs
  // on to the verdict line.
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("FAIL %s at %0.3f ns, rclk cycle %0d: %s", step_name, $realtime, rcycle, message);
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

  // Clocks
  // The edge counters move before the edge, so that a process woken by the edge reads the new count.
  initial begin
    nclk = 1'b0;
    forever begin
      if (!nclk_run)
        @(posedge nclk_run);
      cycle = cycle + 1;
      nclk_edge_ns = $realtime;
      nclk = 1'b1;
      #(nclk_high_ns);
      nclk = 1'b0;
      #(nclk_low_ns);
    end
  end

  initial begin
    rclk = 1'b0;
    wait (rclk_run);
    #(RCLK_OFFSET_NS);
    forever begin
      rcycle = rcycle + 1;
      rclk_edge_ns = $realtime;
      rclk = 1'b1;
      #(RCLK_PERIOD_NS / 2.0);
      rclk = 1'b0;
      #(RCLK_PERIOD_NS / 2.0);
    end
  end

  // Watchdog
  initial begin : watchdog
    real limit_ns;
    #1;
    limit_ns = 60000.0 + 700.0 * trials;
    #(limit_ns);
    fail($sformatf("watchdog: still running after %0.0f ns", limit_ns));
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  task automatic wait_rcycles(int count);
    repeat (count)
      @(posedge rclk);
  endtask

  task automatic wait_until_rcycle(int target);
    while (rcycle < target)
      @(posedge rclk);
  endtask

  task automatic stop_nclk();
    @(posedge nclk);
    nclk_run = 1'b0;
    @(negedge nclk);
    #(nclk_low_ns + 0.05);
  endtask

  task automatic start_nclk();
    nclk_run = 1'b1;
    #0.1;
  endtask

  // Edge 1 after the rise is the next rclk edge.
  function automatic void release_rrst();
    rrst_n = 1'b1;
    rrst_rise_edge = rcycle;
  endfunction

  // Ring packets
  function automatic logic [50:0] own_packet(logic [2:0] op, logic [9:0] address, logic [31:0] data);
    return ring_packet(op, NODE_ID, address, data);
  endfunction

  // Any op for another node, or a response or non-request op with any node field
  function automatic logic [50:0] foreign_packet();
    logic [2:0] op;
    logic [5:0] node;
    logic [31:0] bits;
    bits = random32();
    op = bits[2:0];
    node = bits[8:3];
    if (node == NODE_ID && (op == OP_READ || op == OP_WRITE))
      node = NODE_ID ^ (6'd1 << random_below(6));
    bits = random32();
    return ring_packet(op, node, bits[9:0], random32());
  endfunction

  function automatic bit own_request(logic [50:0] packet);
    return (packet[50:48] == OP_READ || packet[50:48] == OP_WRITE) && packet[47:42] == NODE_ID;
  endfunction

  function automatic void schedule(int slot, logic [50:0] packet);
    int index;
    index = slot % SLOTS;
    if (slot <= driven_through) begin
      fail($sformatf("packet %h for slot %0d is too late, slot %0d is already on ring_in", packet, slot,
                     driven_through));
      return;
    end
    slot_number[index] = slot;
    slot_valid[index] = 1'b1;
    slot_packet[index] = packet;
    outcome_kind[index] = PENDING;
  endfunction

  function automatic void abandon_access(int rc);
    int index;
    if (!access_open)
      return;
    index = access_slot % SLOTS;
    outcome_kind[index] = ABANDONED;
    outcome_cycle[index] = rc;
    access_open = 1'b0;
  endfunction

  // ring_out in cycle rc against the slot sampled at edge rc. The node drops every slot from the moment
  // rrst_n falls up to the one that ends at edge 2 after it rises, and may drop the one at edge 3.
  function automatic void check_ring_out(int rc);
    int index;
    logic in_valid;
    logic [50:0] in_data;
    logic out_valid;
    logic [50:0] out_data;
    logic [2:0] op;
    bit node_reset;

    index = rc % SLOTS;
    if (slot_number[index] != rc)
      return;
    in_valid = slot_valid[index];
    in_data = slot_packet[index];
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    op = out_data[50:48];
    node_reset = rrst_n !== 1'b1 || rc <= rrst_rise_edge + 2;

    if (node_reset) begin
      if (out_valid !== 1'b0)
        fail($sformatf("ring_out_valid %b in rclk cycle %0d, edge %0d after rrst_n rose", out_valid, rc,
                       rc - rrst_rise_edge));
      outcome_kind[index] = DROPPED;
      abandon_access(rc);
      return;
    end
    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail($sformatf("ring_out_valid is %b in rclk cycle %0d", out_valid, rc));
      outcome_kind[index] = DROPPED;
      return;
    end
    if (rc == rrst_rise_edge + 3 && in_valid && out_valid === 1'b0) begin
      outcome_kind[index] = DROPPED;
      return;
    end

    // forwarding
    if (in_valid && !own_request(in_data)) begin
      if (out_valid !== 1'b1 || out_data !== in_data)
        fail($sformatf("rclk cycle %0d: packet %h not forwarded (ring_out valid %b data %h)", rc, in_data,
                       out_valid, out_data));
      outcome_kind[index] = FORWARDED;
      return;
    end

    // own request, answered in its slot or taken
    if (in_valid) begin
      if (out_valid === 1'b1) begin
        if (out_data[47:42] !== NODE_ID || out_data[41:32] !== in_data[41:32] || out_data[31:0] !== 32'd0)
          fail($sformatf("rclk cycle %0d: response %h to %h has a wrong node, address or data", rc, out_data,
                         in_data));
        if (op != OP_BUSY && op != OP_ERROR)
          fail($sformatf("rclk cycle %0d: response %s to %h in its own slot", rc, op_name(op), in_data));
        outcome_kind[index] = ANSWERED;
        outcome_op[index] = op;
        outcome_data[index] = out_data[31:0];
        outcome_cycle[index] = rc;
      end else begin
        if (access_open)
          fail($sformatf("rclk cycle %0d: request %h taken while the access of slot %0d awaits its response", rc,
                         in_data, access_slot));
        if (!mapped_address(in_data[41:32]))
          fail($sformatf("rclk cycle %0d: request %h to an unmapped address taken", rc, in_data));
        abandon_access(rc);
        outcome_kind[index] = TAKEN;
        access_open = 1'b1;
        access_slot = rc;
        access_op = in_data[50:48];
        access_address = in_data[41:32];
      end
      return;
    end

    // empty slot: stays empty or carries the response of the open access
    outcome_kind[index] = FORWARDED;
    if (out_valid === 1'b1) begin
      if (!access_open) begin
        fail($sformatf("rclk cycle %0d: packet %h on ring_out with no access open", rc, out_data));
        return;
      end
      if (out_data[47:42] !== NODE_ID || out_data[41:32] !== access_address)
        fail($sformatf("rclk cycle %0d: response %h to the access of slot %0d has a wrong node or address", rc,
                       out_data, access_slot));
      if (!(op == OP_OK && access_op == OP_READ) && out_data[31:0] !== 32'd0)
        fail($sformatf("rclk cycle %0d: response %h carries data", rc, out_data));
      if (op != OP_OK && op != OP_ERROR && op != OP_TIMEOUT)
        fail($sformatf("rclk cycle %0d: response %s to the access of slot %0d", rc, op_name(op), access_slot));
      outcome_kind[access_slot % SLOTS] = RESPONDED;
      outcome_op[access_slot % SLOTS] = op;
      outcome_data[access_slot % SLOTS] = out_data[31:0];
      outcome_cycle[access_slot % SLOTS] = rc;
      access_open = 1'b0;
    end else if (access_open && rc - access_slot > TIMEOUT_CYCLES + 4) begin
      fail($sformatf("rclk cycle %0d: no response %0d cycles after the request of slot %0d", rc, rc - access_slot,
                     access_slot));
      abandon_access(rc);
    end
  endfunction

  // Each rclk cycle: check ring_out, then drive the next slot
  always @(negedge rclk) begin : ring_process
    int rc;
    int slot;
    int index;

    rc = rcycle;
    check_ring_out(rc);

    slot = rc + 1;
    index = slot % SLOTS;
    if (slot_number[index] != slot) begin
      slot_number[index] = slot;
      slot_valid[index] = 1'b0;
      slot_packet[index][50:32] = 19'(random32());
      slot_packet[index][31:0] = random32();
    end
    outcome_kind[index] = PENDING;
    ring_in_valid = slot_valid[index];
    ring_in_data = slot_packet[index];
    driven_through = slot;
  end

  // Requests and their outcomes
  function automatic int outcome_of(int slot);
    if (slot_number[slot % SLOTS] != slot)
      return PENDING;
    return outcome_kind[slot % SLOTS];
  endfunction

  function automatic string outcome_text(int slot);
    int index;
    index = slot % SLOTS;
    case (outcome_of(slot))
      FORWARDED: return "forwarded";
      DROPPED: return "dropped";
      ANSWERED: return $sformatf("%s in its own slot", op_name(outcome_op[index]));
      TAKEN: return "taken, no response yet";
      RESPONDED: return $sformatf("taken, %s %0d cycles later", op_name(outcome_op[index]),
                                  outcome_cycle[index] - slot);
      ABANDONED: return "taken, then abandoned by rrst_n";
      default: return "not handled";
    endcase
  endfunction

  function automatic bit answered(int slot, logic [2:0] op);
    return outcome_of(slot) == ANSWERED && outcome_op[slot % SLOTS] == op;
  endfunction

  task automatic wait_outcome(int slot);
    int start;
    start = rcycle;
    while ((outcome_of(slot) == PENDING || outcome_of(slot) == TAKEN) && rcycle - start < TIMEOUT_CYCLES + 16)
      @(posedge rclk);
  endtask

  task automatic send_request(input logic [2:0] op, input logic [9:0] address, input logic [31:0] data,
                              output int slot);
    slot = driven_through + 1;
    schedule(slot, own_packet(op, address, data));
    wait_outcome(slot);
  endtask

  // Access that must end in a response ok, repeated while the node is busy
  task automatic access_ok(input logic [2:0] op, input logic [9:0] address, input logic [31:0] data,
                           input string what, output logic [31:0] read_data);
    int slot;
    int tries;
    tries = 0;
    do begin
      if (tries > 0)
        wait_rcycles(BUSY_FREE_SPACING);
      send_request(op, address, data, slot);
      tries++;
    end while (answered(slot, OP_BUSY) && tries < 20);
    read_data = outcome_data[slot % SLOTS];
    if (outcome_of(slot) != RESPONDED || outcome_op[slot % SLOTS] != OP_OK)
      fail($sformatf("%s: %s of %h: %s", what, op_name(op), address, outcome_text(slot)));
    wait_rcycles(BUSY_FREE_SPACING);
  endtask

  task automatic check_register(logic [9:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    access_ok(OP_READ, address, 32'd0, what, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Normal accesses once the node has settled
  task automatic check_normal(string what);
    logic [31:0] data;
    check_register(ADDR_CTX, 32'd0, what);
    check_register(ADDR_NEXT, {24'd0, NEXT_RESET}, what);
    check_register(mode_address(3, 1), 32'd0, what);
    access_ok(OP_WRITE, mode_address(3, 1), 32'h0000_0C35, what, data);
    check_register(mode_address(3, 1), 32'h0000_0C35, what);
    access_ok(OP_WRITE, ADDR_NEXT, 32'h0000_001B, what, data);
    check_register(ADDR_NEXT, 32'h0000_001B, what);
  endtask

  // Requests answered in their own slots
  task automatic expect_in_slot(int slot, logic [2:0] expected, string what);
    wait_outcome(slot);
    if (!answered(slot, expected))
      fail($sformatf("%s, %s of %h in slot %0d (rclk edge %0d after rrst_n rose): %s, expected %s in its own slot",
                     what, op_name(slot_packet[slot % SLOTS][50:48]), slot_packet[slot % SLOTS][41:32], slot,
                     slot - rrst_rise_edge, outcome_text(slot), op_name(expected)));
  endtask

  // Requests from rclk edge 4 after rrst_n rises, while the node sees nclk in reset
  task automatic expect_nclk_reset_errors(int rise, string what);
    int first;
    first = rise + 4;
    for (int k = 0; k < 4; k++)
      schedule(first + 4 * k, own_packet(OP_WRITE, ADDR_NEXT, {24'd0, 8'h1B ^ 8'(k)}));
    schedule(first + 16, own_packet(OP_READ, ADDR_CTX, 32'd0));
    schedule(first + 20, own_packet(OP_READ, ADDR_UNMAPPED, 32'd0));
    for (int k = 0; k < 6; k++)
      expect_in_slot(first + 4 * k, OP_ERROR, what);
  endtask

  // Power-up with nclk never started
  // The agent's acknowledge flop keeps its power-up value, which the bench sets by force while nclk is still, so
  // that no nclk edge ever clocks it while forced. Sign-off simulates its mutants on a flattened design that has
  // no such flop to force, so its builds define MRX_TB_PORTS_ONLY and the flop keeps the simulator's own value.
  task automatic run_no_nclk(int acknowledge_value);
    int rise;
    if (acknowledge_value < 0)
      step_name = "nonclk";
    else
      step_name = $sformatf("nonclk%0d", acknowledge_value);
    $display("%s: power-up with nclk still and the agent's acknowledge %s, NEXT writes in their own slots",
             step_name, (acknowledge_value < 0) ? "as the simulator starts it" :
                                                  $sformatf("at %0d", acknowledge_value));
    rrst_n = 1'b0;
    nrst_n = 1'b0;
`ifndef MRX_TB_PORTS_ONLY
    if (acknowledge_value == 1)
      force dut.u_config_agent.acknowledge = 1'b1;
    else if (acknowledge_value == 0)
      force dut.u_config_agent.acknowledge = 1'b0;
`endif
    wait_rcycles(4);
    #1.0;
    release_rrst();
    rise = rrst_rise_edge;
    #0.5;
    nrst_n = 1'b1;
    expect_nclk_reset_errors(rise, "nclk never started");
  endtask

  // Normal power-up: both clocks run, then rrst_n and nrst_n rise just after an edge of their own clock
  task automatic power_up();
    step_name = "powerup";
    rrst_n = 1'b0;
    nrst_n = 1'b0;
`ifndef MRX_TB_PORTS_ONLY
    release dut.u_config_agent.acknowledge;
`endif
    #0.3;
    start_nclk();
    wait_rcycles(3);
    #1.0;
    release_rrst();
    @(posedge nclk);
    #0.2;
    nrst_n = 1'b1;
    wait_rcycles(SETTLE_CYCLES);
    check_normal("after power-up");
  endtask

  // An own MODE write is taken and acknowledged, but foreign packets in the next slots hold back its response.
  // Returns at rclk edge 8 after the write's slot.
  task automatic hold_back_write(input logic [9:0] address, input logic [31:0] value, input int fill,
                                 input bit stop_clock, output int first);
    wait_rcycles(BUSY_FREE_SPACING);
    @(posedge rclk);
    first = driven_through + 1;
    schedule(first, own_packet(OP_WRITE, address, value));
    for (int k = 1; k <= fill; k++)
      schedule(first + k, foreign_packet());
    wait_until_rcycle(first + 8);
    if (outcome_of(first) != TAKEN)
      fail($sformatf("MODE write of slot %0d: %s, expected taken and held back", first, outcome_text(first)));
    if (stop_clock)
      stop_nclk();
  endtask

  // The held-back write abandoned by a 1 ns rrst_n pulse, phase_ns after the edge that samples the last
  // slot but two of the fill. Returns the edge after which rrst_n rose.
  task automatic write_then_rrst(input logic [9:0] address, input logic [31:0] value, input int fill,
                                 input bit stop_clock, input real phase_ns, output int first, output int rise);
    hold_back_write(address, value, fill, stop_clock, first);
    wait_until_rcycle(first + fill - 2);
    #(phase_ns);
    rrst_n = 1'b0;
    #1.0;
    release_rrst();
    rise = rrst_rise_edge;
  endtask

  // The view of the nonclk steps reached from the pins: the agent holds its acknowledge with nclk stopped, and
  // both resets are asserted and released without an nclk edge, so its reset synchronizer never releases.
  task automatic run_held_acknowledge();
    int first;
    int rise;

    step_name = "heldack";
    $display("%s: acknowledged MODE write held back, nclk stopped, both resets pulsed, NEXT writes in their own slots",
             step_name);
    hold_back_write(mode_address(3, 0), 32'h0000_0A5A, 12, 1'b1, first);
    wait_until_rcycle(first + 10);
    #1.0;
    rrst_n = 1'b0;
    nrst_n = 1'b0;
    wait_rcycles(3);
    #1.0;
    release_rrst();
    rise = rrst_rise_edge;
    #0.5;
    nrst_n = 1'b1;
    expect_nclk_reset_errors(rise, "acknowledge held, nclk stopped before both resets");
    if (outcome_of(first) != ABANDONED)
      fail($sformatf("MODE write of slot %0d: %s, expected abandoned without a response", first,
                     outcome_text(first)));

    start_nclk();
    wait_rcycles(SETTLE_CYCLES);
    check_normal("after nclk restarted");
  endtask

  // Refusals after rrst_n with nclk stopped and the agent holding its acknowledge
  task automatic run_refusal_stopped();
    int first;
    int rise;
    int slot;

    step_name = "refusal";
    $display("%s: rrst_n abandons an acknowledged MODE write, then nclk stays stopped", step_name);
    write_then_rrst(mode_address(3, 1), 32'h0000_05A3, 14, 1'b1, 0.7, first, rise);

    // Case 3 comes before case 4, for as long as nclk stays stopped.
    for (int k = 0; k < 24; k++)
      schedule(rise + 4 + 3 * k, own_packet(OP_READ, ADDR_UNMAPPED, random32()));
    for (int k = 0; k < 24; k++)
      expect_in_slot(rise + 4 + 3 * k, OP_ERROR, "unmapped address with an abandoned access on the nclk side");
    if (outcome_of(first) != ABANDONED)
      fail($sformatf("MODE write of slot %0d: %s, expected abandoned without a response", first,
                     outcome_text(first)));

    // The same node answers a mapped address busy, which shows that the agent still holds the access.
    wait_rcycles(2);
    send_request(OP_READ, ADDR_CTX, 32'd0, slot);
    if (!answered(slot, OP_BUSY))
      fail($sformatf("read of CTX with nclk stopped after rrst_n: %s, expected busy in its own slot (case 4)",
                     outcome_text(slot)));

    // Case 2 comes before case 4.
    $display("%s: nrst_n asserted with nclk still stopped", step_name);
    @(posedge rclk);
    #1.5;
    nrst_n = 1'b0;
    wait_rcycles(4);
    slot = driven_through + 1;
    for (int k = 0; k < 8; k++)
      schedule(slot + 3 * k, own_packet(OP_READ, (k == 7) ? ADDR_UNMAPPED : ADDR_CTX, 32'd0));
    for (int k = 0; k < 8; k++)
      expect_in_slot(slot + 3 * k, OP_ERROR, "nrst_n low and nclk stopped, abandoned access on the nclk side");

    // Recovery
    wait_rcycles(2);
    start_nclk();
    repeat (16)
      @(posedge nclk);
    #0.2;
    nrst_n = 1'b1;
    wait_rcycles(SETTLE_CYCLES);
    check_normal("after nclk restarted");
  endtask

  // Refusals after rrst_n with nclk running: the slot at edge 3 may be dropped or answered error, never busy
  task automatic run_refusal_running(int index, real phase_ns);
    int first;
    int rise;
    logic [9:0] address;
    logic [31:0] value;

    step_name = $sformatf("running%0d", index);
    $display("%s: rrst_n %0.1f ns after an rclk edge abandons an acknowledged MODE write, nclk running",
             step_name, phase_ns);
    address = mode_address(4 + index, 2);
    value = 32'h0000_0400 | 32'(index * 37 + 1);
    write_then_rrst(address, value, 10, 1'b0, phase_ns, first, rise);
    for (int k = 3; k <= 8; k++)
      schedule(rise + k, own_packet(OP_READ, ADDR_UNMAPPED, 32'd0));
    wait_outcome(rise + 3);
    if (outcome_of(rise + 3) != DROPPED && !answered(rise + 3, OP_ERROR))
      fail($sformatf("unmapped read in the slot at rclk edge 3 after rrst_n rose: %s, expected dropped or error",
                     outcome_text(rise + 3)));
    for (int k = 4; k <= 8; k++)
      expect_in_slot(rise + k, OP_ERROR, "unmapped address just after rrst_n, nclk running");
    if (outcome_of(first) != ABANDONED)
      fail($sformatf("MODE write of slot %0d: %s, expected abandoned without a response", first,
                     outcome_text(first)));

    // The nclk side acknowledged the write before rrst_n, so it was carried out.
    wait_rcycles(20);
    check_register(address, value, "write acknowledged before rrst_n");
  endtask

  // One write met by an nrst_n pulse
  task automatic pulse_nrst(int fall_ps, int width_ps);
    #(fall_ps / 1000.0);
    nrst_n = 1'b0;
    pulse_fall_ns = $realtime;
    pulse_nclk_phase_ns = $realtime - nclk_edge_ns;
    #(width_ps / 1000.0);
    nrst_n = 1'b1;
    repeat (21)
      @(posedge nclk);
    edge21_ns = $realtime;
  endtask

  task automatic run_trial(int index);
    int base;
    real base_ns;
    int fall_ps;
    int width_ps;
    int rise_ps;
    int window;
    int low;
    int high;
    int slot;
    int bound_slot;
    int response_cycle;
    int later_ps;
    int lane;
    bit to_next;
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] reset_value;
    logic [31:0] expected;
    logic [31:0] read_value;
    logic [2:0] response;
    string setting;
    string register_name;

    @(posedge rclk);
    base = rcycle;
    base_ns = rclk_edge_ns;

    // Pulse, mostly 0.5 to 3 ns, starting 8 to 12 ns after this edge
    fall_ps = 2 * RCLK_PERIOD_PS + random_below(RCLK_PERIOD_PS);
    if (random_below(100) < 80)
      width_ps = 500 + random_below(2501);
    else
      width_ps = 3000 + random_below(7001);
    rise_ps = fall_ps + width_ps;

    // Edge that samples the request, after the fall: mostly 3 to 9 ns after the rise, else up to 16 ns after it,
    // and sometimes 16 to 40 ns after it, where the node answers ok again.
    window = random_below(100);
    if (window < 60) begin
      low = (rise_ps + 3000 + RCLK_PERIOD_PS - 1) / RCLK_PERIOD_PS;
      high = (rise_ps + 9000) / RCLK_PERIOD_PS;
    end else if (window < 90) begin
      low = fall_ps / RCLK_PERIOD_PS + 1;
      high = (rise_ps + 16000) / RCLK_PERIOD_PS;
    end else begin
      low = (rise_ps + 16000) / RCLK_PERIOD_PS + 1;
      high = (rise_ps + 40000) / RCLK_PERIOD_PS;
    end
    if (low <= fall_ps / RCLK_PERIOD_PS)
      low = fall_ps / RCLK_PERIOD_PS + 1;
    slot = base + low + random_below(high - low + 1);

    // NEXT or a MODE register, with a value other than its reset value
    to_next = random32() % 2 == 0;
    data = random32();
    if (to_next) begin
      address = ADDR_NEXT;
      if (data[7:0] == NEXT_RESET)
        data[7:0] = ~NEXT_RESET;
      written = data & 32'hFF;
      reset_value = {24'd0, NEXT_RESET};
      register_name = "NEXT";
    end else begin
      lane = random_below(16);
      address = mode_address(lane, random_below(4));
      if (data[11:0] == 12'd0)
        data[11:0] = 12'(1 + random_below(4095));
      written = data & 32'hFFF;
      reset_value = 32'd0;
      register_name = $sformatf("MODE %h", address);
    end

    edge21_ns = -1.0;
    schedule(slot, own_packet(OP_WRITE, address, data));
    fork
      pulse_nrst(fall_ps, width_ps);
    join_none
    wait_outcome(slot);

    setting = {$sformatf("trial %0d (seed %0d): nrst_n low at %0.3f ns for %0.3f ns, ", index, seed, pulse_fall_ns,
                         width_ps / 1000.0),
               $sformatf("%0.3f ns after an rclk edge and %0.3f ns after an nclk edge; ",
                         (fall_ps % RCLK_PERIOD_PS) / 1000.0, pulse_nclk_phase_ns),
               $sformatf("write of %s = %h sampled %0.3f ns after nrst_n rose", register_name, data,
                         ((slot - base) * RCLK_PERIOD_PS - rise_ps) / 1000.0)};

    // Response
    response = 3'd0;
    response_cycle = rcycle;
    if (outcome_of(slot) == ANSWERED || outcome_of(slot) == RESPONDED) begin
      response = outcome_op[slot % SLOTS];
      response_cycle = outcome_cycle[slot % SLOTS];
    end
    if (response == OP_OK)
      count_ok++;
    else if (response == OP_ERROR && outcome_of(slot) == ANSWERED)
      count_error_slot++;
    else if (response == OP_ERROR)
      count_error_later++;
    else if (response == OP_BUSY)
      count_busy++;
    else
      count_other++;
    if (response != OP_OK && response != OP_ERROR && response != OP_BUSY)
      fail($sformatf("%s: %s", setting, outcome_text(slot)));

    // Release bound: a request at rclk edge 4 after the later of nclk edge 21 and the response is not
    // answered error. The trial's own response stands in for that of an access met by the reset.
    while (edge21_ns < 0.0)
      @(posedge rclk);
    later_ps = $rtoi((edge21_ns - base_ns) * 1000.0 + 0.5);
    if ((response_cycle - base) * RCLK_PERIOD_PS > later_ps)
      later_ps = (response_cycle - base) * RCLK_PERIOD_PS;
    bound_slot = base + later_ps / RCLK_PERIOD_PS + 4;
    schedule(bound_slot, own_packet(OP_READ, ADDR_CTX, 32'd0));
    wait_outcome(bound_slot);
    if (outcome_op[bound_slot % SLOTS] == OP_ERROR &&
        (outcome_of(bound_slot) == ANSWERED || outcome_of(bound_slot) == RESPONDED)) begin
      bound_error++;
      fail($sformatf("release bound: %s; read of CTX at rclk edge 4 after nclk edge 21 and the response: %s",
                     setting, outcome_text(bound_slot)));
    end else if (outcome_of(bound_slot) == RESPONDED && outcome_op[bound_slot % SLOTS] == OP_OK) begin
      bound_ok++;
    end else if (answered(bound_slot, OP_BUSY)) begin
      bound_busy++;
    end else begin
      bound_other++;
      fail($sformatf("release bound: %s; read of CTX at rclk edge 4 after nclk edge 21 and the response: %s",
                     setting, outcome_text(bound_slot)));
    end

    // Read-back once the ring has settled
    wait_until_rcycle(base + rise_ps / RCLK_PERIOD_PS + SETTLE_CYCLES);
    wait_until_rcycle(response_cycle + SETTLE_CYCLES);
    access_ok(OP_READ, address, 32'd0, setting, read_value);
    expected = (response == OP_OK) ? written : reset_value;
    if (read_value !== expected)
      fail($sformatf("%s: response %s, then %s reads %h, expected %h", setting, outcome_text(slot),
                     register_name, read_value, expected));
  endtask

  // Run
  initial begin : main
    real period_ns;

    errors = 0;
    step_name = "start";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trials=%d", trials))
      trials = 300;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    nclk_high_ns = (period_ps / 2) / 1000.0;
    nclk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;

    cycle = 0;
    rcycle = 0;
    nclk_edge_ns = 0.0;
    rclk_edge_ns = 0.0;
    driven_through = 0;
    access_open = 1'b0;
    rrst_rise_edge = -100;
    for (int i = 0; i < SLOTS; i++) begin
      slot_number[i] = -1;
      outcome_kind[i] = PENDING;
    end
    count_ok = 0;
    count_error_slot = 0;
    count_error_later = 0;
    count_busy = 0;
    count_other = 0;
    bound_ok = 0;
    bound_busy = 0;
    bound_error = 0;
    bound_other = 0;

    nrst_n = 1'b0;
    rrst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    nclk_run = 1'b0;
    rclk_run = 1'b0;
    $display("ring reset bench, seed %0d, %0d trials, nclk %0d ps, node %h", seed, trials, period_ps, NODE_ID);

    #0.5;
    rclk_run = 1'b1;
`ifdef MRX_TB_PORTS_ONLY
    $display("NOTE nonclk: the agent's acknowledge keeps the simulator's power-up value, which is not forced");
    run_no_nclk(-1);
`else
    run_no_nclk(1);
    run_no_nclk(0);
`endif
    power_up();
    run_held_acknowledge();
    run_refusal_stopped();
    run_refusal_running(0, 0.3);
    run_refusal_running(1, 1.1);
    run_refusal_running(2, 1.7);
    run_refusal_running(3, 2.4);
    run_refusal_running(4, 3.1);
    run_refusal_running(5, 3.5);

    step_name = "trials";
    $display("%s: %0d writes met by nrst_n pulses, nclk running", step_name, trials);
    for (int i = 0; i < trials; i++)
      run_trial(i);

    wait_rcycles(4);
    if (access_open)
      fail("a ring access is still outstanding at the end");
    $display("%0d trials: %0d ok, %0d error in their own slot, %0d error later, %0d busy, %0d other", trials,
             count_ok, count_error_slot, count_error_later, count_busy, count_other);
    $display("release bound: %0d ok, %0d busy, %0d error, %0d other", bound_ok, bound_busy, bound_error,
             bound_other);
    $display("%0d nclk cycles, %0d rclk cycles, %0.1f ns", cycle, rcycle, $realtime);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  end

endmodule
