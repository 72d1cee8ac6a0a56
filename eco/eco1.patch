diff -ruN a/rtl/idu.sv b/rtl/idu.sv
--- a/rtl/idu.sv
+++ b/rtl/idu.sv
@@ -138,6 +138,7 @@
   logic [7:0]         config_address;
   logic [31:0]        config_data;
   logic [THREADS-1:0] thread_enable;
+  logic               a_on_m_enable;
   logic               inject_armed;
   logic [1:0]         inject_word;
   logic               inject_done;
@@ -289,6 +290,7 @@
     .resp_valid          (resp_valid),
     .resp_data           (resp_data),
     .thread_enable       (thread_enable),
+    .a_on_m_enable       (a_on_m_enable),
     .inject_armed        (inject_armed),
     .inject_word         (inject_word),
     .inject_done         (inject_done),
@@ -358,6 +360,7 @@
     .reset_n              (reset_dispersal_n),
     .scan_en              (scan_en),
     .thread_enable        (thread_enable),
+    .a_on_m_enable        (a_on_m_enable),
     .r1_valid             (r1_valid),
     .r1_thread            (r1_thread),
     .update_valid         (update_valid),
diff -ruN a/rtl/idu_config.sv b/rtl/idu_config.sv
--- a/rtl/idu_config.sv
+++ b/rtl/idu_config.sv
@@ -19,6 +19,7 @@
 
   // Controls
   output logic [THREADS-1:0]         thread_enable,
+  output logic                       a_on_m_enable,
   output logic                       inject_armed,
   output logic [1:0]                 inject_word,
   input  logic                       inject_done,
@@ -64,6 +65,7 @@
   logic                 inject_clock;
   logic                 scratch_clock;
   logic [THREADS-1:0]   ctrl;
+  logic                 a_on_m;
   logic [2:0]           inject;
   logic [31:0]          scratch;
 
@@ -111,7 +113,18 @@
     end
   end
 
+  // A-type on M ports, off after every reset
+  always_ff @(posedge ctrl_clock) begin
+    if (!reset_n) begin
+      a_on_m <= 1'b0;
+    end
+    else begin
+      a_on_m <= config_data[THREADS];
+    end
+  end
+
   assign thread_enable = ctrl;
+  assign a_on_m_enable = a_on_m;
 
   // INJECT
   // The gate stays open while armed, so the armed bit can clear on the write it corrupts.
@@ -239,7 +252,7 @@
       read_value = ID_VALUE;
     end
     if (config_address == ADDRESS_CTRL) begin
-      read_value[THREADS-1:0] = ctrl;
+      read_value[THREADS:0] = {a_on_m, ctrl};
     end
     if (config_address == ADDRESS_INJECT) begin
       read_value[2:0] = inject;
diff -ruN a/rtl/idu_dispersal.sv b/rtl/idu_dispersal.sv
--- a/rtl/idu_dispersal.sv
+++ b/rtl/idu_dispersal.sv
@@ -7,6 +7,7 @@
   input  logic                                  scan_en,
 
   input  logic [THREADS-1:0]                    thread_enable,
+  input  logic                                  a_on_m_enable,
   input  logic                                  r1_valid,
   input  logic [THREAD_W-1:0]                   r1_thread,
 
@@ -209,10 +210,17 @@
     logic [LANES-1:0] no_port;
     logic [LANES-1:0] m_full;
 
+    // While CTRL bit 4 is 0 an A syllable is held to the I ports as an I syllable, so
+    // it finds no port once both are taken. The bit is read here in D0, not at
+    // predecode, so bundles already in the buffer and window follow the rule of the
+    // cycle in which they disperse.
+    logic [LANES-1:0] i_only;
+
     always_comb begin
       for (int k = 0; k < LANES; k++) begin
+        i_only[k] = is_i[k] | (is_a[k] & ~a_on_m_enable);
         m_full[k] = (before_m[k] >= 3'd4);
-        no_port[k] = (is_i[k] & i_full[k]) | (is_a[k] & i_full[k] & m_full[k]) | (is_m[k] & m_full[k]) | (is_b[k] & (before_b[k] >= 3'd3));
+        no_port[k] = (i_only[k] & i_full[k]) | (is_a[k] & i_full[k] & m_full[k]) | (is_m[k] & m_full[k]) | (is_b[k] & (before_b[k] >= 3'd3));
       end
     end
 
diff -ruN a/rtl/idu_pkg.sv b/rtl/idu_pkg.sv
--- a/rtl/idu_pkg.sv
+++ b/rtl/idu_pkg.sv
@@ -8,7 +8,7 @@
   localparam int WINDOW_BUNDLES = LANES / 3;
   localparam int PORTS = 11;
   localparam int PORT_W = 4;
-  localparam int REVISION = 2;
+  localparam int REVISION = 3;
 
   // Port indices
   localparam int PORT_M0 = 0;
