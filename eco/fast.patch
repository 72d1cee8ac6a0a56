diff -ruN a/rtl/idu.sv b/rtl/idu.sv
--- a/rtl/idu.sv
+++ b/rtl/idu.sv
@@ -117,6 +117,7 @@
   logic [BANKS-1:0]                     read_enable;
   logic [BANKS*RAM_ADDR_W-1:0]          read_address;
   logic [BANKS*BANK_DATA_W-1:0]         read_data;
+  logic [BANKS-1:0]                     write_request;
   logic [BANKS-1:0]                     write_enable;
   logic [BANKS*RAM_ADDR_W-1:0]          write_address;
   logic [BANKS*BANK_DATA_W-1:0]         write_data;
@@ -228,6 +229,7 @@
     .inject_word        (inject_word),
     .inject_done        (inject_done),
     .read_enable        (read_enable),
+    .write_request      (write_request),
     .write_enable       (write_enable),
     .write_address      (write_address),
     .write_data         (write_data),
@@ -239,8 +241,10 @@
   idu_bundle_buffer u_bundle_buffer (
     .clk           (clk),
     .reset_n       (reset_buffer_n),
+    .scan_en       (scan_en),
     .read_enable   (read_enable),
     .read_address  (read_address),
+    .write_request (write_request),
     .write_enable  (write_enable),
     .write_address (write_address),
     .write_data    (write_data),
diff -ruN a/rtl/idu_bundle_buffer.sv b/rtl/idu_bundle_buffer.sv
--- a/rtl/idu_bundle_buffer.sv
+++ b/rtl/idu_bundle_buffer.sv
@@ -8,8 +8,10 @@
 (
   input  logic                         clk,
   input  logic                         reset_n,
+  input  logic                         scan_en,
   input  logic [BANKS-1:0]             read_enable,
   input  logic [BANKS*RAM_ADDR_W-1:0]  read_address,
+  input  logic [BANKS-1:0]             write_request,
   input  logic [BANKS-1:0]             write_enable,
   input  logic [BANKS*RAM_ADDR_W-1:0]  write_address,
   input  logic [BANKS*BANK_DATA_W-1:0] write_data,
@@ -24,6 +26,7 @@
 );
 
   localparam int ROWS = SLOTS / BANKS;
+  localparam int ROW_W = RAM_ADDR_W - THREAD_W;
   localparam int WORDS = 1 << RAM_ADDR_W;
 
   logic [BANKS-1:0]            chip_enable;
@@ -396,12 +399,44 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      slot_valid <= '0;
-    end
-    else begin
-      slot_valid <= slot_valid_next;
+  // Gate the valid bits of each thread by bank
+  // The eight slots of a thread in one bank change only on a write to that bank with the
+  // thread's address, a clear that touches them, a flush of the thread or reset. The write
+  // term takes the bank's request ahead of the read conflict, which keeps the enable off
+  // the path to the macro pins.
+  for (genvar t = 0; t < THREADS; t++) begin : g_valid_thread
+    for (genvar b = 0; b < BANKS; b++) begin : g_valid_bank
+      localparam int FIRST = (b + 2 * (BANKS - t)) % BANKS;
+
+      logic            group_clk;
+      logic            group_write;
+      logic [ROWS-1:0] group_clear;
+
+      always_comb begin
+        for (int r = 0; r < ROWS; r++) begin
+          group_clear[r] = clear_slots[t][r*BANKS + FIRST];
+        end
+      end
+
+      assign group_write = write_request[b] & (write_address[b*RAM_ADDR_W + ROW_W +: THREAD_W] == THREAD_W'(t));
+
+      idu_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (group_write | (|group_clear) | thread_flush[t] | ~reset_n),
+        .test_enable (scan_en),
+        .gated_clk   (group_clk)
+      );
+
+      for (genvar r = 0; r < ROWS; r++) begin : g_row
+        always_ff @(posedge group_clk) begin
+          if (!reset_n) begin
+            slot_valid[t*SLOTS + r*BANKS + FIRST] <= 1'b0;
+          end
+          else begin
+            slot_valid[t*SLOTS + r*BANKS + FIRST] <= slot_valid_next[t*SLOTS + r*BANKS + FIRST];
+          end
+        end
+      end
     end
   end
 
diff -ruN a/rtl/idu_config.sv b/rtl/idu_config.sv
--- a/rtl/idu_config.sv
+++ b/rtl/idu_config.sv
@@ -64,6 +64,7 @@
   logic                 ctrl_clock;
   logic                 inject_clock;
   logic                 scratch_clock;
+  logic                 response_clock;
   logic [THREADS-1:0]   ctrl;
   logic                 a_on_m;
   logic [2:0]           inject;
@@ -282,11 +283,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  idu_clock_gate u_response_gate (
+    .clk         (clk),
+    .enable      ((read_valid & reset_entry_n) | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (response_clock)
+  );
+
+  always_ff @(posedge response_clock) begin
     if (!reset_n) begin
       resp_data <= '0;
     end
-    else if (read_valid && reset_entry_n) begin
+    else begin
       resp_data <= read_value;
     end
   end
diff -ruN a/rtl/idu_fill.sv b/rtl/idu_fill.sv
--- a/rtl/idu_fill.sv
+++ b/rtl/idu_fill.sv
@@ -44,6 +44,7 @@
 
   // Bank writes
   input  logic [BANKS-1:0]                     read_enable,
+  output logic [BANKS-1:0]                     write_request,
   output logic [BANKS-1:0]                     write_enable,
   output logic [BANKS*RAM_ADDR_W-1:0]          write_address,
   output logic [BANKS*BANK_DATA_W-1:0]         write_data,
@@ -438,7 +439,8 @@
       for (int i = 0; i < ENTRIES; i++) begin
         bank_candidate[b][i] = entry_first[i] & entry_bank[i][b];
       end
-      write_enable[b] = (|bank_candidate[b]) & ~read_enable[b] & reset_n;
+      write_request[b] = |bank_candidate[b];
+      write_enable[b] = write_request[b] & ~read_enable[b] & reset_n;
     end
   end
 
diff -ruN a/rtl/idu_frame_state.sv b/rtl/idu_frame_state.sv
--- a/rtl/idu_frame_state.sv
+++ b/rtl/idu_frame_state.sv
@@ -127,7 +127,8 @@
     assign raw_frame[t] = raw;
     assign reduced_bases[t] = bases;
 
-    always_ff @(posedge clk) begin
+    // The epoch shares the thread's gate, which opens on every update of the thread
+    always_ff @(posedge thread_clk) begin
       if (!reset_n) begin
         thread_epoch[t] <= 2'd0;
       end else if (update_here & input_flush) begin
