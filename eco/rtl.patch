diff -ruN a/rtl/vor_top.sv b/rtl/vor_top.sv
--- a/rtl/vor_top.sv
+++ b/rtl/vor_top.sv
@@ -402,7 +402,7 @@
   logic        access_request;
   logic [3:0]  access_index;
   logic        access_write;
-  logic [SLICES*ERROR_KINDS-1:0] access_wdata;
+  logic [31:0] access_wdata;
   logic        access_ack;
   logic [31:0] access_rdata;
 
diff -ruN a/rtl/vor_top_apb.sv b/rtl/vor_top_apb.sv
--- a/rtl/vor_top_apb.sv
+++ b/rtl/vor_top_apb.sv
@@ -10,23 +10,23 @@
   input  logic        apb_sel,
   input  logic        apb_enable,
   input  logic        apb_write,
-  // byte address bits and data above the widest register field are not used
+  // the byte address bits are not used
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [11:0] apb_addr,
-  input  logic [31:0] apb_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [31:0] apb_wdata,
   output logic [31:0] apb_rdata,
   output logic        apb_ready,
   output logic        apb_slverr,
   output logic        access_request,
   output logic [3:0]  access_index,
   output logic        access_write,
-  output logic [SLICES*ERROR_KINDS-1:0] access_wdata,
+  output logic [31:0] access_wdata,
   input  logic        access_ack,
   input  logic [31:0] access_rdata
 );
 
-  localparam logic [31:0] ID = 32'h564F_5201;
+  localparam logic [31:0] ID = 32'h564F_5202;
 
   logic       ack_seen;
   logic [3:0] index;
@@ -86,7 +86,7 @@
   always_ff @(posedge hold_clk) begin
     access_index <= index;
     access_write <= apb_write;
-    access_wdata <= apb_wdata[SLICES*ERROR_KINDS-1:0];
+    access_wdata <= apb_wdata;
   end
 
   // read data
diff -ruN a/rtl/vor_top_counter.sv b/rtl/vor_top_counter.sv
--- a/rtl/vor_top_counter.sv
+++ b/rtl/vor_top_counter.sv
@@ -1,7 +1,8 @@
 // 32-bit event count, kept in bytes. The events go into the low bits of the
 // low byte. Every other part of the count steps on the carry into it and
 // keeps a flag that it is all ones, so each carry is an AND of flags and the
-// count is exact in every cycle. A clear wins over that cycle's events.
+// count is exact in every cycle. A load sets the count to load_value and
+// wins over that cycle's events; a load of zero clears it.
 module vor_top_counter #(
   parameter int ADD_W = 1,
   parameter bit SATURATE = 1'b0
@@ -9,7 +10,8 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic             scan_en,
-  input  logic             clear,
+  input  logic             load,
+  input  logic [31:0]      load_value,
   input  logic [ADD_W-1:0] add,
   output logic [31:0]      count
 );
@@ -17,12 +19,16 @@
   localparam int BYTES = 4;
 
   logic             restart;
+  logic [31:0]      start_value;
   logic [BYTES-1:1] carry;
   logic [BYTES-1:1] full;
   logic             saturated;
   logic             overflow;
 
-  assign restart = !rst_n || clear;
+  // A reset loads zero, and a load its value; each flag is loaded with the
+  // state of its part of the loaded value.
+  assign restart = !rst_n || load;
+  assign start_value = rst_n ? load_value : '0;
 
   // A count that saturates holds its upper bytes once they are all ones,
   // and the low byte then stops at all ones.
@@ -41,7 +47,7 @@
 
   always_comb begin
     if (restart)
-      low_next = '0;
+      low_next = start_value[7:0];
     else if (overflow)
       low_next = '1;
     else
@@ -81,13 +87,13 @@
       .gated_clk(byte_clk)
     );
 
-    // The gate opens without a step only for a reset or a clear, which loads
-    // zero. Keeping the clear out of each flop's input keeps its fan-out low.
+    // The gate opens without a step only for a reset or a load, which sets
+    // the byte to its part of the start value.
     always_ff @(posedge byte_clk) begin
       if (step)
         value <= value + 1'b1;
       else
-        value <= '0;
+        value <= start_value[8*b +: 8];
     end
 
     // the top byte of a wrapping count needs no flag
@@ -95,7 +101,7 @@
       logic all_ones;
 
       always_ff @(posedge byte_clk)
-        all_ones <= step && value == 8'hfe;
+        all_ones <= step ? value == 8'hfe : start_value[8*b +: 8] == 8'hff;
 
       assign full[b] = all_ones;
     end else begin : no_flag
diff -ruN a/rtl/vor_top_registers.sv b/rtl/vor_top_registers.sv
--- a/rtl/vor_top_registers.sv
+++ b/rtl/vor_top_registers.sv
@@ -14,7 +14,7 @@
   input  logic                               access_request,
   input  logic [3:0]                         access_index,
   input  logic                               access_write,
-  input  logic [SLICES*ERROR_KINDS-1:0]      access_wdata,
+  input  logic [31:0]                        access_wdata,
   output logic                               access_ack,
   output logic [31:0]                        access_rdata
 );
@@ -54,7 +54,7 @@
   logic                status_clk;
 
   assign status_set = slice_error;
-  assign status_clear = (write_now && access_index == 4'd2) ? access_wdata : '0;
+  assign status_clear = (write_now && access_index == 4'd2) ? access_wdata[STATUS_W-1:0] : '0;
 
   vor_clock_gate u_status_gate (
     .clk(clk),
@@ -70,7 +70,8 @@
       err_status <= (err_status & ~status_clear) | status_set;
   end
 
-  // error counts: this cycle's events of each kind over all slices
+  // error counts: this cycle's events of each kind over all slices. A write
+  // to a count loads its data.
   logic [2:0]  error_sum [ERROR_KINDS];
   logic [31:0] err_count [ERROR_KINDS];
 
@@ -89,7 +90,8 @@
       .clk(clk),
       .rst_n(rst_n),
       .scan_en(scan_en),
-      .clear(write_now && access_index == 4'(4 + k)),
+      .load(write_now && access_index == 4'(4 + k)),
+      .load_value(access_wdata),
       .add(error_sum[k]),
       .count(err_count[k])
     );
@@ -103,7 +105,8 @@
     .clk(clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
-    .clear(write_now && access_index == 4'd8),
+    .load(write_now && access_index == 4'd8),
+    .load_value(access_wdata),
     .add(descriptor_accepted),
     .count(tri_count)
   );
@@ -112,7 +115,8 @@
     .clk(clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
-    .clear(write_now && access_index == 4'd9),
+    .load(write_now && access_index == 4'd9),
+    .load_value(access_wdata),
     .add(record_taken),
     .count(rec_count)
   );
