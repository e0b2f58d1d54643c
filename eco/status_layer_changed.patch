Release 1.2 of Mirfak-MRX: STATUS bit 17, layer changed.

Software learns that a layer has ended without polling CTX. The sequencer
reports each marker that moves CTX (a marker in a cycle without a CTX write),
the configuration agent sets STATUS bit 17 on it and clears it on a write of
1, with set winning over clear and a synchronous reset like the other bits,
and the ring node's holding register and the agent's read-data register
grow to 18 bits so that the ring writes and reads the bit. make applies this
patch to a copy of the sources in build/eco/src; release 1.1's own sources
stay as they are. The layout change is made in metal on release 1.1's routed
top (flow/top/eco_status.tcl).

The bench, reference model and vectors model the bit too, and the new test
layerflag (+test=layerflag) covers every case of it: a marker, a marker
error, a marker overridden by a CTX write, a marker with a NEXT write, a
clear, a clear and a set on one edge, reads on a marker's edge, both resets
and an access in the first cycle after reset.

diff --git a/design.json b/design.json
index ba91c25..54e75af 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=missing",
       "+test=active",
       "+test=random",
-      "+test=layers"
+      "+test=layers",
+      "+test=layerflag"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/butterfly.py b/model/butterfly.py
index 7caa92e..6b5b85a 100644
--- a/model/butterfly.py
+++ b/model/butterfly.py
@@ -23,11 +23,12 @@ MODE_BASE = 0x100
 
 CTX_MASK = 0x3
 NEXT_MASK = 0xFF
-STATUS_MASK = 0x1FFFF
+STATUS_MASK = 0x3FFFF
 MODE_MASK = 0xFFF
 
 NEXT_RESET = 0xE4
 MARKER_ERROR_BIT = 16
+LAYER_CHANGED_BIT = 17
 
 # Half-switch modes
 REDUCE_KEEP = 0
@@ -125,7 +126,8 @@ class Crossbar:
 
         MODE holds the new value in that cycle. CTX, NEXT and STATUS change at
         its end, so a marker in that cycle still sees the old NEXT, and the
-        written CTX replaces the marker's choice.
+        written CTX replaces the marker's choice and leaves the layer-changed
+        bit alone.
         """
         if not self.is_mapped(address):
             raise ValueError(f"unmapped address 0x{address:03X}")
@@ -178,15 +180,21 @@ class Crossbar:
 
         # CTX, NEXT and STATUS writes take effect in the next cycle
         cleared = 0
+        ctx_written = False
         next_table = self.next_table
         for address, data in writes:
             if address == CTX_ADDRESS:
                 next_ctx = data & CTX_MASK
+                ctx_written = True
             elif address == NEXT_ADDRESS:
                 next_table = data & NEXT_MASK
             elif address == STATUS_ADDRESS:
                 cleared |= data & STATUS_MASK
 
+        # Only a marker that acts reports a layer change
+        if marker and not ctx_written:
+            events |= 1 << LAYER_CHANGED_BIT
+
         self.status = (self.status & ~cleared) | events
         self.next_table = next_table
         self.mcast_ctx = self.ctx
diff --git a/rtl/mrx_config_agent.v b/rtl/mrx_config_agent.v
index fa0bb7c..5eca2bb 100644
--- a/rtl/mrx_config_agent.v
+++ b/rtl/mrx_config_agent.v
@@ -16,8 +16,8 @@ module mrx_config_agent (
   output reg         acknowledge,
   input              hold_write,
   input      [9:0]   hold_address,
-  input      [16:0]  hold_data,
-  output reg [16:0]  read_data,
+  input      [17:0]  hold_data,
+  output reg [17:0]  read_data,
   output reg         armed,
   output reg         active,
 
@@ -28,6 +28,7 @@ module mrx_config_agent (
   input      [1:0]   ctx,
   input      [7:0]   next_table,
   input              marker_error,
+  input              layer_change,
 
   // Tiles, one bus copy per tile
   input      [15:0]  partner_missing,
@@ -124,14 +125,14 @@ module mrx_config_agent (
 
   // Status
   // An event sets its bit even when a write clears it in the same cycle.
-  reg  [16:0] status;
-  wire [16:0] status_clear = (register_write & (hold_address[1:0] == 2'd2)) ? hold_data[16:0] : 17'd0;
+  reg  [17:0] status;
+  wire [17:0] status_clear = (register_write & (hold_address[1:0] == 2'd2)) ? hold_data : 18'd0;
 
   always @(posedge clk) begin
     if (!local_reset_n)
-      status <= 17'd0;
+      status <= 18'd0;
     else
-      status <= (status & ~status_clear) | {marker_error, partner_missing};
+      status <= (status & ~status_clear) | {layer_change, marker_error, partner_missing};
   end
 
   // Agent bus register
@@ -185,15 +186,15 @@ module mrx_config_agent (
   // Read data
   // Registers are read at the start of the access, MODE one cycle before the
   // acknowledge, from the tile that the bus register addresses.
-  reg  [16:0] register_value;
+  reg  [17:0] register_value;
   wire [11:0] mode_value = read_back[12*bus_tile+:12];
   wire        mode_capture = busy & (step == 3'd1);
   wire        read_clk;
 
   always @(*) begin
     case (hold_address[1:0])
-      2'd0:    register_value = {15'd0, ctx};
-      2'd1:    register_value = {9'd0, next_table};
+      2'd0:    register_value = {16'd0, ctx};
+      2'd1:    register_value = {10'd0, next_table};
       default: register_value = status;
     endcase
   end
@@ -209,7 +210,7 @@ module mrx_config_agent (
     if (start)
       read_data <= register_value;
     else
-      read_data <= {5'd0, mode_value};
+      read_data <= {6'd0, mode_value};
   end
 
 endmodule
diff --git a/rtl/mrx_ring_node.v b/rtl/mrx_ring_node.v
index 7815985..b869acd 100644
--- a/rtl/mrx_ring_node.v
+++ b/rtl/mrx_ring_node.v
@@ -22,10 +22,10 @@ module mrx_ring_node (
   input             agent_active,
   output reg        request,
   input             acknowledge,
-  input      [16:0] read_data,
+  input      [17:0] read_data,
   output reg        hold_write,
   output reg [9:0]  hold_address,
-  output reg [16:0] hold_data
+  output reg [17:0] hold_data
 );
 
   localparam [2:0] OP_READ = 3'd1;
@@ -116,7 +116,7 @@ module mrx_ring_node (
   wire late_end = (state == LATE) & (acknowledge_sync | ~nclk_ready);
 
   wire [2:0]  reply_op = reply_ok ? OP_OK : (reply_timeout ? OP_TIMEOUT : OP_ERROR);
-  wire [31:0] reply_data = (reply_ok & ~hold_write) ? {15'd0, read_data} : 32'd0;
+  wire [31:0] reply_data = (reply_ok & ~hold_write) ? {14'd0, read_data} : 32'd0;
 
   always @(posedge clk) begin
     if (!reset_n) begin
@@ -187,7 +187,7 @@ module mrx_ring_node (
   always @(posedge hold_clk) begin
     hold_write <= (in_op == OP_WRITE);
     hold_address <= in_address;
-    hold_data <= ring_in_data[16:0];
+    hold_data <= ring_in_data[17:0];
   end
 
   // Outgoing packet
diff --git a/rtl/mrx_sequencer.v b/rtl/mrx_sequencer.v
index 9781336..62cb256 100644
--- a/rtl/mrx_sequencer.v
+++ b/rtl/mrx_sequencer.v
@@ -2,7 +2,8 @@
 // A cycle in which some cluster lanes are valid and all of those carry last is
 // a layer marker, and CTX then moves to NEXT[CTX] for the following cycle. A
 // cycle with valid lanes both with and without last is a marker error. It
-// changes nothing and is reported to the status register.
+// changes nothing and is reported to the status register, as is every marker
+// that moves CTX.
 module mrx_sequencer (
   input             clk,
   input             reset_n,
@@ -17,7 +18,8 @@ module mrx_sequencer (
 
   output reg [1:0]  ctx,
   output reg [7:0]  next_table,
-  output            marker_error
+  output            marker_error,
+  output            layer_change
 );
 
   // Reset pipeline end
@@ -75,4 +77,8 @@ module mrx_sequencer (
   // marker would act.
   assign marker_error = (|closing) & (|open);
 
+  // Layer change
+  // A marker acts unless a CTX write overrides it on the same edge.
+  assign layer_change = marker & ~ctx_write;
+
 endmodule
diff --git a/rtl/mrx_top.v b/rtl/mrx_top.v
index adc7368..a96076a 100644
--- a/rtl/mrx_top.v
+++ b/rtl/mrx_top.v
@@ -76,6 +76,7 @@ module mrx_top (
   wire [1:0] ctx;
   wire [7:0] next_table;
   wire       marker_error;
+  wire       layer_change;
   wire       ctx_write;
   wire       next_write;
   wire [7:0] write_data;
@@ -91,7 +92,8 @@ module mrx_top (
     .write_data       (write_data),
     .ctx              (ctx),
     .next_table       (next_table),
-    .marker_error     (marker_error)
+    .marker_error     (marker_error),
+    .layer_change     (layer_change)
   );
 
   // Port registers
@@ -157,8 +159,8 @@ module mrx_top (
   wire        config_acknowledge;
   wire        hold_write;
   wire [9:0]  hold_address;
-  wire [16:0] hold_data;
-  wire [16:0] read_data;
+  wire [17:0] hold_data;
+  wire [17:0] read_data;
   wire        agent_armed;
   wire        agent_active;
 
@@ -208,6 +210,7 @@ module mrx_top (
     .ctx             (ctx),
     .next_table      (next_table),
     .marker_error    (marker_error),
+    .layer_change    (layer_change),
     .partner_missing (partner_missing),
     .cfg_write       (tile_cfg_write),
     .cfg_tile        (tile_cfg_tile),
diff --git a/tb/README.rst b/tb/README.rst
index 38774ae..9510780 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -68,6 +68,16 @@ the RTL instantiates. For a local run, ``CELLS.v`` stands for any model of
        restarted at 34 instants around the timeout with the next write right
        behind, short ``nrst_n`` pulses that meet an unacknowledged write, and
        ``rrst_n`` while the ``nclk`` side holds a write
+   * - ``layerflag``
+     - ``STATUS`` bit 17 (layer changed): set by a marker that keeps the
+       context and by a marker of two lanes among idle ones, left alone by a
+       marker error and by last on idle lanes, kept by writes of 0 and cleared
+       by a write of 1; a ``CTX`` write, a ``NEXT`` write and a clear on the
+       edge of a marker and one cycle to either side; ``CTX`` and ``STATUS``
+       reads that start around a marker's edge; ``nrst_n`` among markers with a
+       read in every ring slot from its release, a marker in the first cycle of
+       its release bound, and ``rrst_n`` among markers with a read in the first
+       cycle of its release bound
    * - ``random``, ``layers``, ``markers``
      - the scenarios ``butterfly_*.hex``; ``layers`` plays ``markers`` too,
        after an nclk reset
@@ -94,7 +104,7 @@ Sign-off runs
 -------------
 
 Sign-off allows at most twelve runs of the testbench, so ``design.json`` groups
-the tests into the eleven runs below. ``markers`` is left out because
+the tests into the twelve runs below. ``markers`` is left out because
 ``layers`` plays the same scenario, and it can still be run by hand.
 
 .. list-table::
@@ -124,6 +134,29 @@ the tests into the eleven runs below. ``markers`` is left out because
      - ``random``
    * - ``+test=layers``
      - ``layers``, which plays ``markers`` too
+   * - ``+test=layerflag``
+     - ``layerflag``
+
+Writes and reads on a marker's edge
+-----------------------------------
+
+The ring is asynchronous to ``nclk``, so the bench cannot choose the cycle in
+which a write lands. ``layerflag`` therefore stops both clocks before each
+attempt and starts them again in the phase that they have at the start of a
+test. The access is sent 8 ``rclk`` cycles later, so it meets the same
+``nclk`` edges every time, and the single marker is placed a chosen number of
+cycles after the restart. A first ``CTX`` write without a marker gives the
+landing cycle, and every later ``CTX`` write must land there too. The ``NEXT``
+writes place their own landing in that cycle as well, since the marker reads
+the old table up to the write's edge and the new one after it. A ``STATUS``
+write changes nothing at the ports, so the bench takes it to land in the same
+cycle.
+
+A read cannot be placed this way either. For each marker cycle around the
+landing cycle, the bench reads ``CTX`` once and ``STATUS`` once at the same
+point after a restart. Both reads must see the marker or both must miss it,
+the reads must cross the marker's edge exactly once over the five cycles, and
+the read that follows must show the bit.
 
 Mutants that no test can catch
 ------------------------------
diff --git a/tb/mrx_tb.sv b/tb/mrx_tb.sv
index bb4e1b1..567d090 100644
--- a/tb/mrx_tb.sv
+++ b/tb/mrx_tb.sv
@@ -80,6 +80,16 @@ module mrx_tb;
   int rcycle;
   int nrst_cycle;
 
+  // Vector files
+  // The bench runs from the project's root. A copy of the sources, such as release 1.2's patched one, names its own
+  // vector folder with +cases=FOLDER.
+  function automatic string cases_file(string name);
+    string folder;
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases";
+    return {folder, "/", name};
+  endfunction
+
   // Failure report
   // Each failing check prints its own line; only the first few also raise $error, to keep logs short.
   function automatic void fail(string message);
@@ -284,8 +294,8 @@ module mrx_tb;
     wait_cycles(REDUCE_LATENCY + 3);
   endtask
 
-  task automatic expect_status(logic [16:0] expected, string what);
-    check_register(ADDR_STATUS, {15'd0, expected});
+  task automatic expect_status(logic [17:0] expected, string what);
+    check_register(ADDR_STATUS, {14'd0, expected});
     if (status_model !== expected)
       fail($sformatf("%s: reference STATUS %h differs from the expected %h", what, status_model, expected));
   endtask
@@ -311,6 +321,8 @@ module mrx_tb;
     mode_versions = 1;
     writes = 0;
     status_model = '0;
+    status_clear_cycle = -1;
+    status_clear_mask = '0;
     reset_in_cycle[0] = 1'b1;
     reduce_seen[0] = '0;
     mcast_seen[0] = '0;
@@ -340,6 +352,7 @@ module mrx_tb;
     marker_period = 32;
     data_kind = DATA_FLOAT;
     marker_error_at = -1;
+    marker_at = -1;
     traffic_cycles = 0;
     play_start = MAX_CYCLES;
     play_cycles = 0;
@@ -412,11 +425,12 @@ module mrx_tb;
       "missing": run_missing();
       "active": run_active();
       "emptyslot": run_emptyslot();
+      "layerflag": run_layerflag();
       "shortreset": run_shortreset();
       "timeout": run_timeout();
-      "random": run_vectors("tests/cases/butterfly_random.hex");
+      "random": run_vectors(cases_file("butterfly_random.hex"));
       "layers": run_layers();
-      "markers": run_vectors("tests/cases/butterfly_markers.hex");
+      "markers": run_vectors(cases_file("butterfly_markers.hex"));
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
diff --git a/tb/mrx_tb_model.svh b/tb/mrx_tb_model.svh
index 7d33c88..fbc411f 100644
--- a/tb/mrx_tb_model.svh
+++ b/tb/mrx_tb_model.svh
@@ -31,7 +31,11 @@
   int mode_version [MAX_CYCLES];
   logic [767:0] mode_tables [MAX_VERSIONS];
   int mode_versions;
-  logic [16:0] status_model;
+  logic [17:0] status_model;
+
+  // Clear of a STATUS write whose landing cycle the test knows beforehand
+  int status_clear_cycle;
+  logic [17:0] status_clear_mask;
 
   // Register writes with the cycle in which each lands
   int write_cycle [MAX_WRITES];
@@ -47,6 +51,7 @@
   bit checking;
   bit deferring;
   int defer_from;
+  logic [17:0] defer_status;
   int mismatch_total;
   int stepped_cycle;
 
@@ -88,13 +93,13 @@
   // into. No flit has entered in that cycle, and a bank flit of the next cycle already sees the value.
   function automatic void model_write_idle(logic [9:0] address, logic [31:0] data);
     int index;
-    logic event_ignored;
+    logic [17:0] events_ignored;
     if (address == ADDR_STATUS) begin
-      status_model = status_model & ~data[16:0];
+      status_model = status_model & ~data[17:0];
     end else if (mapped_address(address)) begin
       index = add_model_write(stepped_cycle, address, data);
-      event_ignored = model_step(stepped_cycle - 1);
-      event_ignored = model_step(stepped_cycle);
+      events_ignored = model_step(stepped_cycle - 1);
+      events_ignored = model_step(stepped_cycle);
     end
   endfunction
 
@@ -104,14 +109,14 @@
     if (address == ADDR_NEXT)
       return {24'd0, next_history[cycle]};
     if (address == ADDR_STATUS)
-      return {15'd0, status_model};
+      return {14'd0, status_model};
     if (address >= ADDR_MODE && address < ADDR_MODE + 10'd64)
       return {20'd0, current_mode(int'(address - ADDR_MODE) / 4, int'(address - ADDR_MODE) % 4)};
     return 32'd0;
   endfunction
 
-  // Register state of cycle c + 1 from cycle c; returns the marker-error event of cycle c
-  function automatic logic model_step(int c);
+  // Register state of cycle c + 1 from cycle c; returns the marker-error and layer-changed events of cycle c
+  function automatic logic [17:0] model_step(int c);
     logic [1:0] context_now;
     logic [7:0] next_table;
     int version;
@@ -119,12 +124,13 @@
     logic [15:0] last;
     logic marker;
     logic marker_error;
+    logic ctx_written;
 
     if (reset_in_cycle[c]) begin
       ctx_history[c+1] = 2'd0;
       next_history[c+1] = NEXT_RESET;
       mode_version[c+1] = 0;
-      return 1'b0;
+      return '0;
     end
 
     context_now = ctx_history[c];
@@ -138,11 +144,13 @@
       context_now = next_table[2*context_now +: 2];
 
     // A write and a marker on the same edge: the write wins, and the marker reads the old table.
+    ctx_written = 1'b0;
     for (int i = 0; i < writes; i++) begin
       if (write_cycle[i] == c + 1) begin
-        if (write_address[i] == ADDR_CTX)
+        if (write_address[i] == ADDR_CTX) begin
           context_now = write_data[i][1:0];
-        else if (write_address[i] == ADDR_NEXT)
+          ctx_written = 1'b1;
+        end else if (write_address[i] == ADDR_NEXT)
           next_table = write_data[i][7:0];
         else if (write_table[i] >= 0)
           version = write_table[i];
@@ -152,7 +160,7 @@
     ctx_history[c+1] = context_now;
     next_history[c+1] = next_table;
     mode_version[c+1] = version;
-    return marker_error;
+    return (marker_error ? MARKER_ERROR : '0) | (marker && !ctx_written ? LAYER_CHANGED : '0);
   endfunction
 
   // One stage of the reduction path for all 16 lanes
@@ -303,6 +311,7 @@
   int marker_period;
   int data_kind;
   int marker_error_at;
+  int marker_at;
   int traffic_cycles;
   logic [31:0] vectors [VECTOR_WORDS];
   int play_start;
@@ -397,6 +406,8 @@
         reduce_valid[1:0] = 2'b11;
         reduce_last[1:0] = 2'b01;
       end
+      if (c == marker_at)
+        reduce_last = '1;
       traffic_cycles++;
     end
 
@@ -481,8 +492,10 @@
       in_reduce_data[c] = clu_reduce_data;
       in_mcast_data[c] = bank_mcast_data;
 
-      if (model_step(c))
-        status_model[16] = 1'b1;
+      // A clear and an event on the same edge: the event wins.
+      if (c + 1 == status_clear_cycle)
+        status_model = status_model & ~status_clear_mask;
+      status_model = status_model | model_step(c);
       stepped_cycle = c;
       if (checking && !(deferring && c >= defer_from)) begin
         mismatches = check_cycle(c, 1'b1, missing);
@@ -495,14 +508,20 @@
     end
   end
 
-  // Replay of the model over the deferred cycles with write index landing in cycle landing
+  // Replay of the model over the deferred cycles with write index landing in cycle landing. A CTX write can
+  // cancel a layer change, so the pass that reports also takes bit 17 again from these cycles.
   function automatic int replay(int index, int landing, int last_cycle, bit report);
     logic [15:0] missing;
-    logic event_ignored;
+    logic [17:0] events;
     int mismatches;
     write_cycle[index] = landing;
-    for (int c = defer_from; c <= last_cycle; c++)
-      event_ignored = model_step(c);
+    if (report)
+      status_model[17] = defer_status[17];
+    for (int c = defer_from; c <= last_cycle; c++) begin
+      events = model_step(c);
+      if (report)
+        status_model = status_model | (events & LAYER_CHANGED);
+    end
     mismatches = 0;
     for (int c = defer_from; c <= last_cycle; c++) begin
       mismatches += check_cycle(c, report, missing);
diff --git a/tb/mrx_tb_pkg.sv b/tb/mrx_tb_pkg.sv
index 3841134..261be3c 100644
--- a/tb/mrx_tb_pkg.sv
+++ b/tb/mrx_tb_pkg.sv
@@ -20,6 +20,10 @@ package mrx_tb_pkg;
   localparam logic [9:0] ADDR_MODE = 10'h100;
   localparam logic [7:0] NEXT_RESET = 8'hE4;
 
+  // STATUS bits beside the 16 partner-missing bits
+  localparam logic [17:0] MARKER_ERROR = 18'h1_0000;
+  localparam logic [17:0] LAYER_CHANGED = 18'h2_0000;
+
   // Timing figures of the specification
   localparam int REDUCE_LATENCY = 19;
   localparam int MCAST_LATENCY = 7;
@@ -68,7 +72,7 @@ package mrx_tb_pkg;
     if (address == ADDR_NEXT)
       return 32'hFF;
     if (address == ADDR_STATUS)
-      return 32'h1_FFFF;
+      return 32'h3_FFFF;
     return 32'hFFF;
   endfunction
 
diff --git a/tb/mrx_tb_ring.svh b/tb/mrx_tb_ring.svh
index b03d2c7..2a0362d 100644
--- a/tb/mrx_tb_ring.svh
+++ b/tb/mrx_tb_ring.svh
@@ -367,6 +367,7 @@
         COMMAND_WRITE_TRAFFIC: begin
           deferring = 1'b1;
           defer_from = cycle;
+          defer_status = status_model;
           index = add_model_write(-1, command_address, command_data);
           access_ok(OP_WRITE, command_address, command_data, data);
           first = request_ncycle + 1;
diff --git a/tb/mrx_tb_runs.svh b/tb/mrx_tb_runs.svh
index 3cf2a86..01d1448 100644
--- a/tb/mrx_tb_runs.svh
+++ b/tb/mrx_tb_runs.svh
@@ -1,6 +1,7 @@
 // Runs, one task each, selected by +test=NAME
 
   localparam logic [7:0] NEXT_ROUND = 8'h39;
+  localparam logic [7:0] NEXT_OTHER = 8'h93;
 
   task automatic start_traffic(int reduce_percent, int mcast_percent, int last, int data);
     source = SOURCE_RANDOM;
@@ -196,7 +197,7 @@
       drain();
     end
     check_model_register(ADDR_CTX);
-    expect_status(17'h0_0000, "paired codes");
+    expect_status(LAYER_CHANGED, "paired codes");
   endtask
 
   // Operands whose sum cancels down to a leading one at bit position of the significand, with equal
@@ -248,13 +249,13 @@
     logic [31:0] sum;
     logic [11:0] modes [64];
 
-    file = $fopen("tests/cases/fp32_add.hex", "r");
+    file = $fopen(cases_file("fp32_add.hex"), "r");
     if (file == 0) begin
-      fail("tests/cases/fp32_add.hex is missing");
+      fail({cases_file("fp32_add.hex"), " is missing"});
       return;
     end
     $fclose(file);
-    $readmemh("tests/cases/fp32_add.hex", vectors);
+    $readmemh(cases_file("fp32_add.hex"), vectors);
     count = int'(vectors[0]);
     if (count < 16 || count > 4096) begin
       fail($sformatf("fp32_add.hex: vector count %0d", count));
@@ -323,7 +324,7 @@
     end
     $display("fp32: %0d vectors of the file and %0d cancellations through every adder of the four stages",
              file_count, extra);
-    expect_status(17'h0_0000, "fp32");
+    expect_status(LAYER_CHANGED, "fp32");
     check_model_register(ADDR_CTX);
   endtask
 
@@ -348,16 +349,17 @@
     write_register(ADDR_STATUS, 32'h1_FFFF);
     check_model_register(ADDR_STATUS);
 
+    // The clear above leaves bit 17, which the markers set.
     $display("contexts: marker error");
     marker_error_at = cycle + 10;
     start_traffic(100, 100, LAST_NONE, DATA_FLOAT);
     wait_cycles(30);
     drain();
     marker_error_at = -1;
-    expect_status(17'h1_0000, "marker error");
+    expect_status(MARKER_ERROR | LAYER_CHANGED, "marker error");
     check_model_register(ADDR_CTX);
     write_register(ADDR_STATUS, 32'h1_0000);
-    expect_status(17'h0_0000, "marker error cleared");
+    expect_status(LAYER_CHANGED, "marker error cleared");
 
     $display("contexts: CTX write among markers in every cycle");
     write_register(ADDR_NEXT, 32'h0000_00C9);
@@ -391,11 +393,11 @@
     reduce_lanes = 16'hFFDF;
     wait_cycles(12);
     drain();
-    expect_status(17'h0_2092, "lane 5 idle");
+    expect_status(18'h0_2092, "lane 5 idle");
     write_register(ADDR_STATUS, 32'h0000_0090);
-    expect_status(17'h0_2002, "lanes 4 and 7 cleared");
+    expect_status(18'h0_2002, "lanes 4 and 7 cleared");
     write_register(ADDR_STATUS, 32'hFFFF_FFFF);
-    expect_status(17'h0_0000, "all cleared");
+    expect_status(18'h0_0000, "all cleared");
 
     $display("missing: random gaps under all-reduce");
     start_traffic(70, 70, LAST_NONE, DATA_FLOAT);
@@ -405,14 +407,14 @@
     write_register(ADDR_STATUS, 32'h0000_5A5A);
     check_model_register(ADDR_STATUS);
     write_register(ADDR_STATUS, 32'hFFFF_FFFF);
-    expect_status(17'h0_0000, "all cleared");
+    expect_status(18'h0_0000, "all cleared");
 
     $display("missing: random gaps under take and copy");
     write_register(ADDR_CTX, 32'h0000_0001);
     start_traffic(60, 60, LAST_NONE, DATA_BITS);
     wait_cycles(40);
     drain();
-    expect_status(17'h0_0000, "take and copy");
+    expect_status(18'h0_0000, "take and copy");
   endtask
 
   // Active: MODE writes to the context in use while flits flow
@@ -671,6 +673,9 @@
     join
     if (result !== OP_ERROR)
       fail($sformatf("write in flight across nrst_n: response %s", op_name(result)));
+
+    // No marker after the reset, so that STATUS must read 0 with bit 17 as well
+    last_kind = LAST_NONE;
     wait_cycles(20);
     release_nrst();
     check_release_bound();
@@ -899,7 +904,7 @@
     $display("emptyslot: marker in cycle %0d, then %0d cluster 0 and %0d bank 0 flits reached all 16 lanes",
              marker, reduce_checked, mcast_checked);
     check_register(ADDR_CTX, 32'h1);
-    expect_status(17'h0_0000, "take and copy from lane 0");
+    expect_status(LAYER_CHANGED, "take and copy from lane 0");
   endtask
 
   // Valid outputs low, and never unknown, in count cycles from first
@@ -1287,11 +1292,283 @@
 
   // Both layer scenarios, with an nclk reset between them
   task automatic run_layers();
-    run_vectors("tests/cases/butterfly_layers.hex");
+    run_vectors(cases_file("butterfly_layers.hex"));
     assert_nrst();
     wait_cycles(6);
     release_nrst();
     settle_ring();
     wait_cycles(8);
-    run_vectors("tests/cases/butterfly_markers.hex");
+    run_vectors(cases_file("butterfly_markers.hex"));
+  endtask
+
+  // Both clocks stop and start again in the phase that they have at the start of a test, so that a request
+  // sent a fixed number of rclk cycles later meets the same nclk edges every time. origin is the last nclk
+  // cycle before the restart.
+  task automatic restart_clocks(output int origin);
+    drain();
+    stop_clocks();
+    origin = cycle;
+    #0.5;
+    nclk_run = 1'b1;
+    #(RCLK_OFFSET_NS - 0.5);
+    rclk_run = 1'b1;
+  endtask
+
+  // One write among full traffic, sent 8 rclk cycles after a restart, with a single marker in nclk cycle
+  // origin + marker_offset (none if negative). A STATUS write changes nothing at the ports, so the
+  // reference clears it in the landing cycle that the test gives.
+  task automatic write_near_marker(input logic [9:0] address, input logic [31:0] data, input int marker_offset,
+                                   input int status_landing, input string what, output int origin);
+    logic [2:0] result;
+    logic [31:0] read_data;
+
+    restart_clocks(origin);
+    marker_at = marker_offset >= 0 ? origin + marker_offset : -1;
+    start_traffic(100, 100, LAST_NONE, DATA_FLOAT);
+    wait_rcycles(BUSY_FREE_SPACING + 2);
+    if (address == ADDR_STATUS) begin
+      status_clear_cycle = origin + status_landing;
+      status_clear_mask = data[17:0];
+      ring_access(OP_WRITE, address, data, result, read_data);
+      if (result !== OP_OK)
+        fail($sformatf("%s: response %s", what, op_name(result)));
+    end else begin
+      write_during_traffic(address, data, what);
+    end
+    drain();
+    marker_at = -1;
+    status_clear_cycle = -1;
+  endtask
+
+  // One read sent at the same point after a restart, with a single marker in nclk cycle origin + marker_offset
+  task automatic read_near_marker(input logic [9:0] address, input int marker_offset, output logic [31:0] data);
+    logic [2:0] result;
+    int origin;
+
+    restart_clocks(origin);
+    marker_at = origin + marker_offset;
+    start_traffic(100, 100, LAST_NONE, DATA_FLOAT);
+    wait_rcycles(BUSY_FREE_SPACING + 2);
+    ring_access(OP_READ, address, 32'h0, result, data);
+    if (result !== OP_OK)
+      fail($sformatf("read of %h, marker in cycle %0d: response %s", address, marker_offset, op_name(result)));
+    drain();
+    marker_at = -1;
+  endtask
+
+  // Back to context 0 with STATUS clear, between two attempts
+  task automatic clear_layer_state();
+    write_register(ADDR_CTX, 32'h0);
+    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
+  endtask
+
+  // Layer changed: STATUS bit 17 against markers, marker errors, writes on the marker's edge and both resets
+  task automatic run_layerflag();
+    logic [17:0] expected;
+    logic [1:0] expected_ctx;
+    int origin;
+    int landing;
+    int calibrated;
+    int collisions;
+    int first;
+    int taken;
+    int release_cycle;
+    logic [31:0] data;
+    bit ctx_seen;
+    bit status_seen;
+    bit seen [5];
+    int changes;
+
+    configure_patterns(KEEP_ALL, TAKE_STAGE0, TAKE_STAGE1, ADD0_TAKE2);
+    expect_status(18'h0, "after the first reset");
+
+    $display("layerflag: one marker with NEXT[CTX] equal to CTX");
+    marker_at = cycle + 10;
+    start_traffic(100, 100, LAST_NONE, DATA_FLOAT);
+    wait_cycles(20);
+    drain();
+    marker_at = -1;
+    check_register(ADDR_CTX, 32'h0);
+    expect_status(LAYER_CHANGED, "marker with NEXT[CTX] equal to CTX");
+
+    $display("layerflag: writes of 0 and of every other bit leave it, a write of 1 clears it");
+    write_register(ADDR_STATUS, 32'h0);
+    expect_status(LAYER_CHANGED, "write of 0");
+    write_register(ADDR_STATUS, 32'hFFFD_FFFF);
+    expect_status(LAYER_CHANGED, "write of every other bit");
+    write_register(ADDR_STATUS, 32'h0002_0000);
+    expect_status(18'h0, "write of 1");
+
+    $display("layerflag: a marker error, then last high on idle lanes alone, leave it");
+    marker_error_at = cycle + 10;
+    start_traffic(100, 100, LAST_NONE, DATA_FLOAT);
+    wait_cycles(20);
+    reduce_density = 0;
+    last_kind = LAST_ALWAYS;
+    wait_cycles(10);
+    drain();
+    marker_error_at = -1;
+    expect_status(MARKER_ERROR, "marker error and last on idle lanes");
+    check_register(ADDR_CTX, 32'h0);
+    write_register(ADDR_STATUS, {14'd0, MARKER_ERROR});
+
+    $display("layerflag: a marker of lanes 2 and 9 among idle lanes");
+    write_register(ADDR_NEXT, {24'd0, NEXT_ROUND});
+    marker_at = cycle + 10;
+    start_traffic(100, 100, LAST_NONE, DATA_FLOAT);
+    reduce_lanes = 16'h0204;
+    wait_cycles(20);
+    drain();
+    marker_at = -1;
+    check_register(ADDR_CTX, 32'h1);
+    expect_status(LAYER_CHANGED, "marker of two lanes");
+    clear_layer_state();
+
+    // The first write, with no marker, gives the landing cycle that the later ones must repeat.
+    $display("layerflag: CTX write on the edge of a marker, and one cycle to either side");
+    write_near_marker(ADDR_CTX, 32'h2, -1, 0, "CTX write alone", origin);
+    calibrated = write_cycle[writes - 1] - origin;
+    expect_status(18'h0, "CTX write alone");
+    clear_layer_state();
+    collisions = 0;
+    for (int offset = calibrated - 2; offset <= calibrated; offset++) begin
+      write_near_marker(ADDR_CTX, 32'h2, offset, 0, $sformatf("CTX write, marker in cycle %0d", offset), origin);
+      landing = write_cycle[writes - 1] - origin;
+      if (landing != calibrated)
+        fail($sformatf("CTX write landed in cycle %0d after the restart, the first one in cycle %0d", landing,
+                       calibrated));
+      if (offset + 1 == landing)
+        collisions++;
+      expected = offset + 1 == landing ? 18'h0 : LAYER_CHANGED;
+      expected_ctx = offset >= landing ? NEXT_ROUND[5:4] : 2'd2;
+      check_register(ADDR_CTX, {30'd0, expected_ctx});
+      expect_status(expected, $sformatf("CTX write in cycle %0d, marker in cycle %0d", landing, offset));
+      clear_layer_state();
+    end
+    if (collisions != 1)
+      fail($sformatf("%0d CTX writes met a marker on its edge, expected 1", collisions));
+
+    // The marker reads the old table up to the NEXT write's edge, so these also place that write in the
+    // calibrated cycle.
+    $display("layerflag: NEXT write on the edge of a marker, and one cycle to either side");
+    for (int offset = calibrated - 2; offset <= calibrated; offset++) begin
+      write_near_marker(ADDR_NEXT, {24'd0, NEXT_OTHER}, offset, 0,
+                        $sformatf("NEXT write, marker in cycle %0d", offset), origin);
+      expected_ctx = offset + 1 <= calibrated ? NEXT_ROUND[1:0] : NEXT_OTHER[1:0];
+      check_register(ADDR_CTX, {30'd0, expected_ctx});
+      expect_status(LAYER_CHANGED, $sformatf("NEXT write in cycle %0d, marker in cycle %0d", calibrated, offset));
+      write_register(ADDR_NEXT, {24'd0, NEXT_ROUND});
+      clear_layer_state();
+    end
+
+    // A STATUS write shows nowhere at the ports, so it is taken to land where the CTX and NEXT writes
+    // sent at the same point did.
+    $display("layerflag: STATUS clear on the edge of a marker, and one cycle to either side");
+    for (int offset = calibrated - 2; offset <= calibrated; offset++) begin
+      write_near_marker(ADDR_STATUS, {14'd0, LAYER_CHANGED}, offset, calibrated,
+                        $sformatf("STATUS clear, marker in cycle %0d", offset), origin);
+      expected = offset + 1 >= calibrated ? LAYER_CHANGED : 18'h0;
+      expect_status(expected, $sformatf("STATUS clear in cycle %0d, marker in cycle %0d", calibrated, offset));
+      clear_layer_state();
+    end
+
+    // A read returns CTX and STATUS as they were before the edge on which it starts, so both show a marker
+    // from the same marker cycle on, and a marker on that edge shows in the next read.
+    $display("layerflag: STATUS and CTX reads that start around the edge of a marker");
+    for (int k = 0; k < 5; k++) begin
+      read_near_marker(ADDR_CTX, calibrated - 4 + k, data);
+      ctx_seen = data == {30'd0, NEXT_ROUND[1:0]};
+      clear_layer_state();
+      read_near_marker(ADDR_STATUS, calibrated - 4 + k, data);
+      status_seen = data[17];
+      if (data[16:0] !== 17'h0 || status_seen != ctx_seen)
+        fail($sformatf("marker in cycle %0d: the STATUS read gives %h, the CTX read context %0d", calibrated - 4 + k,
+                       data, ctx_seen));
+      expect_status(LAYER_CHANGED, $sformatf("read after the one with the marker in cycle %0d", calibrated - 4 + k));
+      clear_layer_state();
+      seen[k] = ctx_seen;
+    end
+    changes = 0;
+    for (int k = 1; k < 5; k++)
+      changes += seen[k] != seen[k-1];
+    if (!seen[0] || seen[4] || changes != 1)
+      fail($sformatf("the reads saw markers in cycles %0d to %0d as %b%b%b%b%b, not once across the read's edge",
+                     calibrated - 4, calibrated, seen[0], seen[1], seen[2], seen[3], seen[4]));
+
+    // Markers up to the cycle that ends at edge 4 are ignored, and the inputs are idle from there on.
+    $display("layerflag: nrst_n among markers, then a STATUS read in every rclk slot from its release");
+    start_traffic(100, 100, LAST_ALWAYS, DATA_FLOAT);
+    wait_cycles(20);
+    check_register(ADDR_STATUS, {14'd0, LAYER_CHANGED});
+    assert_nrst();
+    wait_cycles(6);
+    release_nrst();
+    first = rcycle + 1;
+    for (int k = 0; k < MAX_INJECTIONS; k++) begin
+      injection_rcycle[k] = first + k;
+      injection_packet[k] = ring_packet(OP_READ, NODE_ID, ADDR_STATUS, 32'h0);
+    end
+    injections = MAX_INJECTIONS;
+    wait_cycles(4);
+    traffic_on = 1'b0;
+    wait_rcycles(MAX_INJECTIONS + ACCESS_MAX_CYCLES + 2);
+    injections = 0;
+    // Until the node takes the first read, every read is answered error in its own slot.
+    taken = -1;
+    for (int rc = first; rc < first + MAX_INJECTIONS; rc++) begin
+      if (!outcome_ready[rc])
+        fail($sformatf("STATUS read in rclk cycle %0d after nrst_n got no response", rc));
+      else if (!outcome_in_slot[rc] && (outcome_op[rc] !== OP_OK || outcome_data[rc] !== 32'h0))
+        fail($sformatf("STATUS read in rclk cycle %0d after nrst_n: %s %h", rc, op_name(outcome_op[rc]),
+                       outcome_data[rc]));
+      else if (taken < 0 && outcome_in_slot[rc] && outcome_op[rc] !== OP_ERROR)
+        fail($sformatf("STATUS read in rclk cycle %0d after nrst_n answered %s before any read was taken", rc,
+                       op_name(outcome_op[rc])));
+      if (taken < 0 && outcome_ready[rc] && !outcome_in_slot[rc])
+        taken = rc;
+    end
+    if (taken < 0)
+      fail($sformatf("no STATUS read in %0d rclk cycles after nrst_n was answered ok", MAX_INJECTIONS));
+    else
+      $display("layerflag: the first STATUS read answered ok was on ring_in %0d rclk cycles after nrst_n rose",
+               taken - first + 1);
+    settle_ring();
+    check_register(ADDR_CTX, 32'h0);
+    expect_status(18'h0, "after nrst_n");
+
+    $display("layerflag: one marker in the first cycle of the nrst_n release bound");
+    start_traffic(100, 100, LAST_NONE, DATA_FLOAT);
+    wait_cycles(10);
+    assert_nrst();
+    wait_cycles(6);
+    release_nrst();
+    marker_at = accept_from;
+    check_release_bound();
+    settle_ring();
+    drain();
+    marker_at = -1;
+    check_register(ADDR_CTX, 32'h0);
+    expect_status(LAYER_CHANGED, "marker in the first cycle of the release bound");
+
+    $display("layerflag: rrst_n among markers, then a STATUS read in the first cycle of its release bound");
+    write_register(ADDR_NEXT, {24'd0, NEXT_ROUND});
+    start_traffic(100, 100, LAST_ALWAYS, DATA_FLOAT);
+    wait_cycles(10);
+    assert_rrst();
+    wait_rcycles(3);
+    release_rrst();
+    release_cycle = rcycle;
+    injection_rcycle[0] = release_cycle + 3;
+    injection_packet[0] = ring_packet(OP_READ, NODE_ID, ADDR_STATUS, 32'h0);
+    injections = 1;
+    wait_rcycles(3 + ACCESS_MAX_CYCLES + 2);
+    injections = 0;
+    if (!outcome_ready[release_cycle + 3] || outcome_op[release_cycle + 3] !== OP_OK ||
+        outcome_data[release_cycle + 3] !== {14'd0, LAYER_CHANGED})
+      fail($sformatf("STATUS read in the cycle ending at rclk edge 4: %s %h", op_name(outcome_op[release_cycle + 3]),
+                     outcome_data[release_cycle + 3]));
+    drain();
+    expect_status(LAYER_CHANGED, "after rrst_n");
+    write_register(ADDR_STATUS, {14'd0, LAYER_CHANGED});
+    expect_status(18'h0, "cleared after rrst_n");
   endtask
diff --git a/tests/cases/butterfly_layers.hex b/tests/cases/butterfly_layers.hex
index b4b2a33..9536a0a 100644
--- a/tests/cases/butterfly_layers.hex
+++ b/tests/cases/butterfly_layers.hex
@@ -6480,4 +6480,4 @@
 00000002 C172887B C5E0388D 00000000 FCF3B45D 7CDEDB58
 00000002 C172887B C5E0388D 00000000 FCF3B45D 7CDEDB58
 // STATUS and CTX after the drain
-00000000 00000002
+00020000 00000002
diff --git a/tests/cases/butterfly_markers.hex b/tests/cases/butterfly_markers.hex
index 2f6c461..d45b63d 100644
--- a/tests/cases/butterfly_markers.hex
+++ b/tests/cases/butterfly_markers.hex
@@ -4780,4 +4780,4 @@
 00000002 7F800001 BBE94F4A 00000000 890E2DA9 D6F3B7E9
 00000002 80000000 C8CC6E58 00000000 EDE97407 08913083
 // STATUS and CTX after the drain
-00015FFF 00000002
+00035FFF 00000002
diff --git a/tests/cases/butterfly_random.hex b/tests/cases/butterfly_random.hex
index 7630309..d8e96b5 100644
--- a/tests/cases/butterfly_random.hex
+++ b/tests/cases/butterfly_random.hex
@@ -10220,4 +10220,4 @@
 00000000 476C9841 7FC00000 00000000 A6F4FE34 3C0E2064
 00000000 414DE881 7FC00000 00000002 70CD3BF8 7A5A4CC0
 // STATUS and CTX after the drain
-0001DFFF 00000003
+0003DFFF 00000003
diff --git a/tests/test_model.py b/tests/test_model.py
index e1edc36..65e1c75 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -420,11 +420,12 @@ def test_register_collisions(results):
     model.step(flits([0] * LANES, last=True), idle())
     results.check("next marker uses the written NEXT", model.read(CTX_ADDRESS) == 3)
 
-    # STATUS clear and a marker error in the same cycle
+    # STATUS clear and a marker error in the same cycle; both markers above changed the layer
     model.step([Flit(True, lane == 0, 0) for lane in range(LANES)], idle())
     model.write(STATUS_ADDRESS, 1 << 16)
     model.step([Flit(True, lane == 0, 0) for lane in range(LANES)], idle())
-    results.check("STATUS bit set and cleared in one cycle stays set", model.read(STATUS_ADDRESS) == 1 << 16)
+    results.check("STATUS bit set and cleared in one cycle stays set",
+                  model.read(STATUS_ADDRESS) == (1 << 16) | (1 << 17), f"STATUS {model.read(STATUS_ADDRESS):05X}")
 
     # MODE write while a flit is in flight: stage 3 reads in cycle t + 14
     for landing, expected_source in ((14, 8), (15, 0)):
@@ -443,6 +444,64 @@ def test_register_collisions(results):
     results.check("MODE address of lane 15, context 3", mode_address(15, 3) == MODE_BASE + 63)
 
 
+def test_layer_changed(results):
+    layer_changed = 1 << 17
+    marker = flits([0] * LANES, last=True)
+
+    # A marker sets it from the next cycle, also when NEXT keeps the context
+    model = Crossbar()
+    model.step(flits([0] * LANES), idle())
+    results.check("no layer change without a marker", model.read(STATUS_ADDRESS) == 0)
+    model.step(marker, idle())
+    results.check("marker with NEXT[CTX] equal to CTX sets bit 17",
+                  (model.read(STATUS_ADDRESS), model.read(CTX_ADDRESS)) == (layer_changed, 0))
+
+    # Write 0 and the other bits leave it, write 1 clears it
+    model.write(STATUS_ADDRESS, 0)
+    model.step(idle(), idle())
+    results.check("write of 0 leaves bit 17", model.read(STATUS_ADDRESS) == layer_changed)
+    model.write(STATUS_ADDRESS, 0xFFFDFFFF)
+    model.step(idle(), idle())
+    results.check("write of the other bits leaves bit 17", model.read(STATUS_ADDRESS) == layer_changed)
+    model.write(STATUS_ADDRESS, layer_changed)
+    model.step(idle(), idle())
+    results.check("write of 1 clears bit 17", model.read(STATUS_ADDRESS) == 0)
+
+    # Cycles that are not markers
+    model.step([Flit(True, lane == 3, 0) for lane in range(LANES)], idle())
+    results.check("marker error does not set bit 17", model.read(STATUS_ADDRESS) == 1 << 16)
+    model.step([Flit(False, True, 0)] * LANES, idle())
+    results.check("last without a valid lane does not set bit 17", model.read(STATUS_ADDRESS) == 1 << 16)
+    model.step([Flit(lane in (2, 9), True, 0) for lane in range(LANES)], idle())
+    results.check("marker among idle lanes sets bit 17", model.read(STATUS_ADDRESS) == (1 << 16) | layer_changed)
+
+    # A CTX write on the marker's edge overrides it, a NEXT write does not
+    model = Crossbar()
+    model.write(NEXT_ADDRESS, 0x39)
+    model.step(idle(), idle())
+    model.write(CTX_ADDRESS, 2)
+    model.step(marker, idle())
+    results.check("marker overridden by a CTX write leaves bit 17",
+                  (model.read(STATUS_ADDRESS), model.read(CTX_ADDRESS)) == (0, 2))
+    model.write(NEXT_ADDRESS, 0x00)
+    model.step(marker, idle())
+    results.check("marker beside a NEXT write sets bit 17 and uses the old table",
+                  (model.read(STATUS_ADDRESS), model.read(CTX_ADDRESS)) == (layer_changed, 3))
+
+    # Clear and set on the same edge, then a clear alone
+    model.write(STATUS_ADDRESS, layer_changed)
+    model.step(marker, idle())
+    results.check("bit 17 cleared and set on one edge stays set", model.read(STATUS_ADDRESS) == layer_changed)
+    model.write(STATUS_ADDRESS, 0xFFFFFFFF)
+    model.step(idle(), idle())
+    results.check("bit 17 cleared without a marker", model.read(STATUS_ADDRESS) == 0)
+
+    # Reset
+    model.step(marker, idle())
+    model.reset()
+    results.check("reset clears bit 17", model.read(STATUS_ADDRESS) == 0)
+
+
 def test_output_holds(results):
     model = Crossbar()
     inputs = [(flits([5] * LANES, last=True), flits([6] * LANES)), (idle(), idle())]
@@ -515,6 +574,7 @@ def test_layers_file(results):
     group_of_context = [2, 4, 8, 16]
     root_of_context = [(16, 0), (2, 1), (4, 3), (8, 6)]
     previous_ctx = ctx
+    layer_changed = False
     wrong = []
     for cycle, words in enumerate(scenario["inputs"]):
         reduce_inputs = [lane_flit(words, lane, 0)[1] for lane in range(LANES)]
@@ -548,8 +608,10 @@ def test_layers_file(results):
         previous_ctx = ctx
         if any(flit.valid for flit in reduce_inputs) and all(flit.last for flit in reduce_inputs if flit.valid):
             ctx = (next_table >> (2 * ctx)) & 3
+            layer_changed = True
     results.check("butterfly_layers.hex sums and broadcasts", not wrong, ", ".join(wrong[:5]))
-    results.check("butterfly_layers.hex STATUS and CTX", (scenario["status"], scenario["final_ctx"]) == (0, ctx))
+    status = (1 << 17) if layer_changed else 0
+    results.check("butterfly_layers.hex STATUS and CTX", (scenario["status"], scenario["final_ctx"]) == (status, ctx))
 
 
 def test_scenario_files(results):
@@ -608,7 +670,7 @@ def main():
         test_fp32_reference, test_fp32_file,
         test_identity_after_reset, test_group_of_four, test_take_at_stage_two, test_copy_broadcast,
         test_missing_partner, test_marker_switches_context, test_marker_error, test_register_collisions,
-        test_output_holds, test_reset_drops_flits,
+        test_layer_changed, test_output_holds, test_reset_drops_flits,
         test_vectors_up_to_date, test_layers_file, test_scenario_files,
     ]
     for test in tests:
