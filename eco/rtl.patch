diff -ru a/rtl/chest.v b/rtl/chest.v
--- a/rtl/chest.v	2026-12-23 15:22:18.913380520 +0000
+++ b/rtl/chest.v	2026-12-23 15:22:19.082108267 +0000
@@ -253,8 +253,9 @@
     wire [8:0]   config_scale_inverse;
     wire [8:0]   config_scale_forward;
     wire         status_clear_toggle;
-    wire [4:0]   status_clear_mask;
-    wire [4:0]   status_sticky;
+    wire [5:0]   status_clear_mask;
+    wire [5:0]   status_sticky;
+    wire [15:0]  latency_limit;
     wire [3:0]   status_state;
     wire [31:0]  ppdu_count;
     wire [31:0]  last_latency;
@@ -322,6 +323,7 @@
         .desc_full            (desc_full),
         .status_clear_toggle  (status_clear_toggle),
         .status_clear_mask    (status_clear_mask),
+        .latency_limit        (latency_limit),
         .status_sticky        (status_sticky),
         .status_state         (status_state),
         .ppdu_count           (ppdu_count),
@@ -392,7 +394,8 @@
         .config_scale_inverse (config_scale_inverse),
         .config_scale_forward (config_scale_forward),
         .status_clear_toggle  (status_clear_toggle),
-        .status_clear_mask    (status_clear_mask)
+        .status_clear_mask    (status_clear_mask),
+        .latency_limit        (latency_limit)
     );
 
 endmodule
diff -ru a/rtl/chest_regs.v b/rtl/chest_regs.v
--- a/rtl/chest_regs.v	2026-12-23 15:22:18.913547964 +0000
+++ b/rtl/chest_regs.v	2026-12-23 15:22:19.080372332 +0000
@@ -22,7 +22,7 @@
     input  wire        s_axi_rready,
     output wire [31:0] s_axi_rdata,
     output wire [1:0]  s_axi_rresp,
-    input  wire [4:0]  status_sticky,
+    input  wire [5:0]  status_sticky,
     input  wire [3:0]  status_state,
     input  wire [31:0] ppdu_count,
     input  wire [31:0] last_latency,
@@ -31,7 +31,8 @@
     output reg  [8:0]  config_scale_inverse,
     output reg  [8:0]  config_scale_forward,
     output reg         status_clear_toggle,
-    output reg  [4:0]  status_clear_mask
+    output reg  [5:0]  status_clear_mask,
+    output reg  [15:0] latency_limit
 );
 
     // word addresses
@@ -44,9 +45,12 @@
     localparam [9:0] ADDRESS_STATUS = 10'd6;
     localparam [9:0] ADDRESS_PPDU_COUNT = 10'd7;
     localparam [9:0] ADDRESS_LAST_LATENCY = 10'd8;
+    localparam [9:0] ADDRESS_LATENCY_LIMIT = 10'd9;
 
     localparam [31:0] ID_VALUE = 32'h43484531;
     localparam [3:0] WIDTH_FIELD = FFT_WIDTH[3:0];
+    localparam [3:0] REVISION = 4'd1;
+    localparam [15:0] LATENCY_LIMIT_RESET = 16'd15000;
 
     // write handshake
     reg write_address_ready;
@@ -82,7 +86,8 @@
     reg       select_scale_inverse;
     reg       select_scale_forward;
     reg       select_status;
-    reg [8:0] write_low;
+    reg       select_latency_limit;
+    reg [15:0] write_low;
     reg [6:0] write_length;
     reg [2:0] write_strobe;
 
@@ -93,9 +98,10 @@
             select_scale_inverse <= s_axi_awaddr[11:2] == ADDRESS_SCALE_INVERSE;
             select_scale_forward <= s_axi_awaddr[11:2] == ADDRESS_SCALE_FORWARD;
             select_status <= s_axi_awaddr[11:2] == ADDRESS_STATUS;
+            select_latency_limit <= s_axi_awaddr[11:2] == ADDRESS_LATENCY_LIMIT;
         end
         if (data_taken) begin
-            write_low <= s_axi_wdata[8:0];
+            write_low <= s_axi_wdata[15:0];
             write_length <= s_axi_wdata[22:16];
             write_strobe <= s_axi_wstrb[2:0];
         end
@@ -105,8 +111,8 @@
     wire write_byte1 = write_now & write_strobe[1];
     wire write_byte2 = write_now & write_strobe[2];
     wire commit = write_byte0 & select_control & write_low[0];
-    wire [4:0] clear_bits = write_low[4:0];
-    wire status_clear = write_byte0 & select_status & (clear_bits != 5'd0);
+    wire [5:0] clear_bits = write_low[5:0];
+    wire status_clear = write_byte0 & select_status & (clear_bits != 6'd0);
 
     // shadow configuration
     reg [8:0] window_start;
@@ -170,7 +176,7 @@
     always @(posedge aclk) begin
         if (!areset_n) begin
             status_clear_toggle <= 1'b0;
-            status_clear_mask <= 5'd0;
+            status_clear_mask <= 6'd0;
         end
         else if (status_clear) begin
             status_clear_toggle <= ~status_clear_toggle;
@@ -178,6 +184,21 @@
         end
     end
 
+    // latency limit
+    always @(posedge aclk) begin
+        if (!areset_n) begin
+            latency_limit <= LATENCY_LIMIT_RESET;
+        end
+        else begin
+            if (write_byte0 & select_latency_limit) begin
+                latency_limit[7:0] <= write_low[7:0];
+            end
+            if (write_byte1 & select_latency_limit) begin
+                latency_limit[15:8] <= write_low[15:8];
+            end
+        end
+    end
+
     // read channel
     reg        read_address_ready;
     reg        read_data_valid;
@@ -195,13 +216,14 @@
     always @(*) begin
         case (s_axi_araddr[11:2])
             ADDRESS_ID: read_value = ID_VALUE;
-            ADDRESS_PARAMETERS: read_value = {28'd0, WIDTH_FIELD};
+            ADDRESS_PARAMETERS: read_value = {24'd0, REVISION, WIDTH_FIELD};
             ADDRESS_TAP_WINDOW: read_value = {9'd0, window_length, 7'd0, window_start};
             ADDRESS_SCALE_INVERSE: read_value = {23'd0, scale_inverse};
             ADDRESS_SCALE_FORWARD: read_value = {23'd0, scale_forward};
-            ADDRESS_STATUS: read_value = {20'd0, status_state, 3'd0, status_sticky};
+            ADDRESS_STATUS: read_value = {20'd0, status_state, 2'd0, status_sticky};
             ADDRESS_PPDU_COUNT: read_value = ppdu_count;
             ADDRESS_LAST_LATENCY: read_value = last_latency;
+            ADDRESS_LATENCY_LIMIT: read_value = {16'd0, latency_limit};
             default: read_value = 32'd0;
         endcase
     end
diff -ru a/rtl/chest_sequencer.v b/rtl/chest_sequencer.v
--- a/rtl/chest_sequencer.v	2026-12-23 15:22:18.913693777 +0000
+++ b/rtl/chest_sequencer.v	2026-12-23 15:22:19.081323094 +0000
@@ -69,8 +69,9 @@
     input  wire                 capture_busy,
     input  wire                 desc_full,
     input  wire                 status_clear_toggle,
-    input  wire [4:0]           status_clear_mask,
-    output reg  [4:0]           status_sticky,
+    input  wire [5:0]           status_clear_mask,
+    input  wire [15:0]          latency_limit,
+    output reg  [5:0]           status_sticky,
     output wire [3:0]           status_state,
     output reg  [31:0]          ppdu_count,
     output reg  [31:0]          last_latency
@@ -220,15 +221,27 @@
         end
     end
 
+    // latency over the limit, judged on the cycle after the last word, from LAST_LATENCY
+    reg  latency_check;
+    wire latency_over = latency_check & (last_latency > {16'd0, latency_limit});
+
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            latency_check <= 1'b0;
+        end else begin
+            latency_check <= readout_last_taken;
+        end
+    end
+
     // sticky status, cleared for one cycle per toggle, with a set in that cycle winning
     reg        toggle_seen;
-    wire [4:0] status_clear = {5{status_clear_toggle != toggle_seen}} & status_clear_mask;
-    wire [4:0] status_set = {desc_framing_error, symbol_index_error, tone_count_error, cancel_saturation | engine_saturation, despread_saturation};
+    wire [5:0] status_clear = {6{status_clear_toggle != toggle_seen}} & status_clear_mask;
+    wire [5:0] status_set = {latency_over, desc_framing_error, symbol_index_error, tone_count_error, cancel_saturation | engine_saturation, despread_saturation};
 
     always @(posedge clk) begin
         toggle_seen <= status_clear_toggle;
         if (!reset_n) begin
-            status_sticky <= 5'd0;
+            status_sticky <= 6'd0;
         end else begin
             status_sticky <= status_sticky & ~status_clear | status_set;
         end
