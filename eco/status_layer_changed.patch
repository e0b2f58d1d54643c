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
