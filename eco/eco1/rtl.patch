diff -ru a/rtl/config_bridge.v b/rtl/config_bridge.v
--- a/rtl/config_bridge.v
+++ b/rtl/config_bridge.v
@@ -7,7 +7,9 @@
 // handshake, which we do only while idle and seeing the request low, so a
 // request left high across the reset is never taken. The MBIST controller
 // claims the bus here and gets it between accesses, and a request that comes
-// while it holds the bus is answered with ERROR at once.
+// while it holds the bus is answered with ERROR at once. The two MBIST status
+// words in the window of PE 0 are answered here from the controller's
+// registers, with no cycle on the configuration bus, also while MBIST runs.
 module config_bridge (
     input  wire        clk,
     input  wire        rst_n,
@@ -33,9 +35,17 @@
     input  wire [31:0] cfg_rdata,
 
     input  wire        mbist_claim,
-    output wire        mbist_grant
+    output wire        mbist_grant,
+    input  wire        mbist_busy,
+    input  wire        mbist_done,
+    input  wire        mbist_refused,
+    input  wire [31:0] mbist_fail
 );
 
+    // MBIST_STATUS at 0x1820 and MBIST_FAIL at 0x1824 of PE 0's window, as word addresses
+    localparam [13:0] ADDR_MBIST_STATUS = 14'h0608;
+    localparam [13:0] ADDR_MBIST_FAIL = 14'h0609;
+
     // synchronizers from hclk
     wire request_sync;
     wire link_request_sync;
@@ -62,14 +72,24 @@
     reg req_q;
 
     wire fresh;
+    wire status_word;
+    wire fail_word;
+    wire local_word;
+    wire local_answer;
+    wire take;
     wire reject;
     wire issue;
     wire finish;
     wire quiet;
 
     assign fresh = request_sync & ~ack_q & ~waiting & linked;
-    assign reject = fresh & grant_q;
-    assign issue = fresh & ~grant_q;
+    assign status_word = request_addr == ADDR_MBIST_STATUS;
+    assign fail_word = request_addr == ADDR_MBIST_FAIL;
+    assign local_word = status_word | fail_word;
+    assign local_answer = fresh & local_word;
+    assign take = fresh & ~grant_q;
+    assign reject = fresh & grant_q & ~local_word;
+    assign issue = take & ~local_word;
     assign finish = waiting & cfg_ack;
     assign quiet = ~waiting & ~request_sync;
 
@@ -83,7 +103,7 @@
             up_q <= 1'b0;
             req_q <= 1'b0;
         end else begin
-            if (reject | finish)
+            if (reject | finish | local_answer)
                 ack_q <= 1'b1;
             else if (~request_sync)
                 ack_q <= 1'b0;
@@ -92,7 +112,7 @@
             else if (cfg_ack)
                 waiting <= 1'b0;
             linked <= linked | (link_request_sync & quiet);
-            grant_q <= mbist_claim & (grant_q | (~waiting & ~issue));
+            grant_q <= mbist_claim & (grant_q | (~waiting & ~take));
             link_ack_q <= link_request_sync & (link_ack_q | quiet);
             up_q <= 1'b1;
             req_q <= issue;
@@ -100,13 +120,14 @@
     end
 
     // The AHB side holds address and data while its request is high, so they are taken here without a synchronizer.
+    // They are also taken for a status word, which starts no bus cycle.
     reg [2:0]  sel_q;
     reg        write_q;
     reg [10:0] addr_q;
     reg [31:0] wdata_q;
 
     always @(posedge clk) begin
-        if (issue) begin
+        if (take) begin
             sel_q <= request_addr[13:11];
             addr_q <= request_addr[10:0];
             write_q <= request_write;
@@ -119,8 +140,17 @@
     reg        error_q;
     reg [31:0] rdata_q;
 
+    // A write to a status word gets ERROR and changes nothing.
     always @(posedge clk) begin
-        if (rst_n & reject) begin
+        if (rst_n & local_answer) begin
+            error_q <= request_write;
+            if (request_write)
+                rdata_q <= 32'd0;
+            else if (fail_word)
+                rdata_q <= mbist_fail;
+            else
+                rdata_q <= {29'd0, mbist_refused, mbist_done, mbist_busy};
+        end else if (rst_n & reject) begin
             error_q <= 1'b1;
             rdata_q <= 32'd0;
         end else if (rst_n & finish) begin
diff -ru a/rtl/jtag_tap.v b/rtl/jtag_tap.v
--- a/rtl/jtag_tap.v
+++ b/rtl/jtag_tap.v
@@ -19,7 +19,7 @@
     input  wire [31:0] mbist_fail
 );
 
-    localparam [31:0] IDCODE_VALUE = 32'h10008001;
+    localparam [31:0] IDCODE_VALUE = 32'h20008001;
 
     localparam [3:0] CODE_IDCODE = 4'b0001;
     localparam [3:0] CODE_MBIST_CTRL = 4'b1000;
diff -ru a/rtl/mbist_controller.v b/rtl/mbist_controller.v
--- a/rtl/mbist_controller.v
+++ b/rtl/mbist_controller.v
@@ -1,7 +1,7 @@
 // MBIST controller: March C- on every macro of the strip at once
 //
-// A rising edge of the TAP request sets the arm bit. The controller then claims
-// the configuration bus, waits until the halted flags of all eight PEs have had
+// A rising edge of the TAP request sets the arm bit. The controller clears the
+// last result as it takes the arm bit, then claims the configuration bus, waits until the halted flags of all eight PEs have had
 // time to settle, and either refuses or runs
 // {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)} over 256
 // addresses, one operation a cycle. The collars compare locally, and the fail
@@ -117,6 +117,9 @@
                     if (arm) begin
                         state <= STATE_CLAIM;
                         claim_q <= 1'b1;
+                        done_q <= 1'b0;
+                        refused_q <= 1'b0;
+                        fail_q <= 32'd0;
                     end
                 end
                 STATE_CLAIM: begin
@@ -129,9 +132,6 @@
                     if ((wait_count == SETTLE_CYCLES) & all_halted) begin
                         state <= STATE_RUN;
                         busy_q <= 1'b1;
-                        done_q <= 1'b0;
-                        refused_q <= 1'b0;
-                        fail_q <= 32'd0;
                         en_q <= 1'b1;
                         clear_q <= 1'b1;
                         write_q <= 1'b0;
diff -ru a/rtl/west_column.v b/rtl/west_column.v
--- a/rtl/west_column.v
+++ b/rtl/west_column.v
@@ -170,6 +170,12 @@
         .core_up(core_up)
     );
 
+    // MBIST status, read by the TAP and the bridge
+    wire        mbist_busy;
+    wire        mbist_done;
+    wire        mbist_refused;
+    wire [31:0] mbist_fail;
+
     config_bridge u_bridge (
         .clk(clk),
         .rst_n(west_rst_n),
@@ -192,15 +198,15 @@
         .cfg_error(answer_error),
         .cfg_rdata(answer_rdata),
         .mbist_claim(mbist_claim),
-        .mbist_grant(mbist_grant)
+        .mbist_grant(mbist_grant),
+        .mbist_busy(mbist_busy),
+        .mbist_done(mbist_done),
+        .mbist_refused(mbist_refused),
+        .mbist_fail(mbist_fail)
     );
 
     // TAP and MBIST
     wire        mbist_request;
-    wire        mbist_busy;
-    wire        mbist_done;
-    wire        mbist_refused;
-    wire [31:0] mbist_fail;
 
     jtag_tap u_tap (
         .tck(tck),
