--- a/rtl/gcdec.sv
+++ b/rtl/gcdec.sv
@@ -160,6 +160,7 @@
   logic [3:0]              v2c_check;
   logic [2:0]              v2c_position;
   logic [1:0]              cnu_kappa_offset;
+  logic [3:0]              cnu_threshold;
 
   logic [NUM_CNU-1:0]      c2v_write;
   logic [7*NUM_CNU-1:0]    c2v_address;
@@ -383,6 +384,7 @@
     .list_iteration_odd         (list_iteration_odd),
     .list_first_iteration       (list_first_iteration),
     .cnu_kappa_offset           (cnu_kappa_offset),
+    .cnu_threshold              (cnu_threshold),
     .decision_valid             (decision_valid),
     .decision_edge              (decision_edge),
     .decision_present           (decision_present),
@@ -442,6 +444,7 @@
       .reset            (core_reset),
       .clock_enable     (cnu_clock_enable[unit]),
       .kappa_offset     (cnu_kappa_offset),
+      .cost_threshold   (cnu_threshold),
       .v2c_valid        (v2c_valid[unit]),
       .v2c_list         (v2c_list),
       .v2c_check        (v2c_check),
--- a/rtl/gcdec_cnu.sv
+++ b/rtl/gcdec_cnu.sv
@@ -8,6 +8,7 @@
   input  logic         reset,            // synchronous, active high
   output logic         clock_enable,     // request for this unit's clock gate
   input  logic [1:0]   kappa_offset,     // CTRL field of the codeword being decoded
+  input  logic [3:0]   cost_threshold,   // CTRL field of the codeword being decoded
   input  logic         v2c_valid,        // list of edge v2c_position of check v2c_check
   input  logic [127:0] v2c_list,
   input  logic [3:0]   v2c_check,
@@ -271,22 +272,26 @@
   );
 
   // ---------------------------------------------------------------- check registers
-  // From cycle 37 on, a check reads its number, kappa_offset and lists 0, 1,
-  // 6 and 7 from the tail copies, because the next check may overwrite the
-  // originals from cycle 36.
+  // From cycle 37 on, a check reads its number, kappa_offset, threshold and
+  // lists 0, 1, 6 and 7 from the tail copies, because the next check may
+  // overwrite the originals from cycle 36.
   logic [3:0] check;
   logic [1:0] offset;
+  logic [3:0] threshold;
   logic [3:0] tail_check;
   logic [1:0] tail_offset;
+  logic [3:0] tail_threshold;
 
   always_ff @(posedge list_clk[0]) begin
-    check  <= v2c_check;
-    offset <= kappa_offset;
+    check     <= v2c_check;
+    offset    <= kappa_offset;
+    threshold <= cost_threshold;
   end
 
   always_ff @(posedge tail_clk) begin
-    tail_check  <= check;
-    tail_offset <= offset;
+    tail_check     <= check;
+    tail_offset    <= offset;
+    tail_threshold <= threshold;
   end
 
   always_ff @(posedge unit_clk) begin
@@ -481,19 +486,26 @@
   end
 
   // ---------------------------------------------------------------- message formatting
-  // The C2V write stage holds only the relative costs, kappa and the packing.
+  // The C2V write stage holds only the relative costs, the threshold compare,
+  // kappa and the packing.
   logic [64:0] formatted [4];
   logic [64:0] message   [4];
 
   logic [1:0]  format_offset;
+  logic [3:0]  format_threshold;
 
-  assign format_offset = format_late ? tail_offset : offset;
+  assign format_offset    = format_late ? tail_offset : offset;
+  assign format_threshold = format_late ? tail_threshold : threshold;
 
   always_comb begin
-    formatted[0] = format_message(chain_f,         count_f,    last_f,    format_offset);
-    formatted[1] = format_message(chain_b[63:0],   count_b,    last_b,    format_offset);
-    formatted[2] = format_message(output_low,      count_low,  last_low,  format_offset);
-    formatted[3] = format_message(output_high,     count_high, last_high, format_offset);
+    formatted[0] = format_message(chain_f,         count_f,    last_f,    format_offset,
+                                  format_threshold);
+    formatted[1] = format_message(chain_b[63:0],   count_b,    last_b,    format_offset,
+                                  format_threshold);
+    formatted[2] = format_message(output_low,      count_low,  last_low,  format_offset,
+                                  format_threshold);
+    formatted[3] = format_message(output_high,     count_high, last_high, format_offset,
+                                  format_threshold);
   end
 
   always_ff @(posedge unit_clk) begin
--- a/rtl/gcdec_cnu_pkg.sv
+++ b/rtl/gcdec_cnu_pkg.sv
@@ -43,13 +43,17 @@
 
   // ---------------------------------------------------------------- message word
   // Bit 64 is set when the list has an entry, so that the decision logic need
-  // not wait for kappa to tell an empty message.
+  // not wait for kappa to tell an empty message. An entry whose relative cost
+  // exceeds the threshold is written invalid but keeps its symbol, and kappa
+  // still comes from the last entry of the list.
   function automatic logic [64:0] format_message(input logic [63:0] list,
                                                  input logic [2:0]  count,
                                                  input logic [5:0]  last_cost,
-                                                 input logic [1:0]  kappa_offset);
+                                                 input logic [1:0]  kappa_offset,
+                                                 input logic [3:0]  threshold);
     logic [64:0] message;
     logic [5:0]  base;
+    logic [5:0]  relative;
     logic [6:0]  spread;
 
     base = entry_cost(list[15:0]);
@@ -59,8 +63,12 @@
     end
 
     for (int m = 1; m < 4; m++) begin
-      message[40 + 6*(m-1) +: 6] = (3'(m) < count) ? entry_cost(list[16*m +: 16]) - base
-                                                   : COST_INVALID;
+      relative = entry_cost(list[16*m +: 16]) - base;
+      if (3'(m) < count && relative <= {2'b00, threshold}) begin
+        message[40 + 6*(m-1) +: 6] = relative;
+      end else begin
+        message[40 + 6*(m-1) +: 6] = COST_INVALID;
+      end
     end
 
     spread = {1'b0, last_cost} + {5'd0, kappa_offset} - {1'b0, base};
--- a/rtl/gcdec_csr.sv
+++ b/rtl/gcdec_csr.sv
@@ -78,6 +78,7 @@
   logic [31:0]          write_data_q;
   logic [3:0]           write_strobe_q;
   logic [CTRL_BITS-1:0] ctrl_q;
+  logic [3:0]           threshold_q;
   logic                 counter_clear_request_q;
   logic                 framing_clear_request_q;
 
@@ -200,7 +201,8 @@
 
   always_ff @(posedge ctrl_clk) begin
     if (axi_reset) begin
-      ctrl_q <= CTRL_RESET[CTRL_BITS-1:0];
+      ctrl_q      <= CTRL_RESET[CTRL_BITS-1:0];
+      threshold_q <= CTRL_RESET[31:28];
     end else begin
       for (int byte_index = 0; byte_index < 3; byte_index++) begin
         for (int bit_index = 8 * byte_index; bit_index < 8 * byte_index + 8; bit_index++) begin
@@ -209,10 +211,11 @@
           end
         end
       end
+      if (write_strobe_q[3]) threshold_q <= write_data_q[31:28];
     end
   end
 
-  assign ctrl_value = 32'(ctrl_q);
+  assign ctrl_value = {threshold_q, 10'd0, ctrl_q};
 
   // ================================================================ core domain
   // A request from the AXI side stays high for one clk_axi cycle, which spans
--- a/rtl/gcdec_outer_ctrl.sv
+++ b/rtl/gcdec_outer_ctrl.sv
@@ -36,6 +36,7 @@
   output logic                   list_iteration_odd,
   output logic                   list_first_iteration,
   output logic [1:0]             cnu_kappa_offset,
+  output logic [3:0]             cnu_threshold,
   input  logic [NUM_CNU-1:0]     decision_valid,
   input  logic [7*NUM_CNU-1:0]   decision_edge,
   input  logic [NUM_CNU-1:0]     decision_present,
@@ -637,6 +638,7 @@
       engine_max_iter    <= 4'd1;
       redecode_start     <= 1'b0;
       cnu_kappa_offset   <= '0;
+      cnu_threshold      <= '0;
     end else begin
       redecode_start <= 1'b0;
       if (engine_take) begin
@@ -645,6 +647,7 @@
         engine_iteration <= 4'd1;
         engine_max_iter  <= ctrl_max_iter(slot_config[engine_take_slot]);
         cnu_kappa_offset <= ctrl_kappa_offset(slot_config[engine_take_slot]);
+        cnu_threshold    <= ctrl_threshold(slot_config[engine_take_slot]);
       end else if (iteration_complete) begin
         if (converged) begin
           engine_state   <= ENGINE_REDECODE;
--- a/rtl/gcdec_pkg.sv
+++ b/rtl/gcdec_pkg.sv
@@ -19,7 +19,7 @@
   localparam int CHECK_SPACING = 36;
 
   // ---------------------------------------------------------------- CTRL fields
-  localparam logic [31:0] CTRL_RESET = 32'h0002_6088;
+  localparam logic [31:0] CTRL_RESET = 32'hF002_6088;
 
   function automatic logic [3:0] ctrl_max_iter(input logic [31:0] ctrl);
     return (ctrl[3:0] == 4'd0) ? 4'd1 : ctrl[3:0];
@@ -37,6 +37,10 @@
     return ctrl[17:16];
   endfunction
 
+  function automatic logic [3:0] ctrl_threshold(input logic [31:0] ctrl);
+    return ctrl[31:28];
+  endfunction
+
   // ---------------------------------------------------------------- GF(2^10), x^10 + x^3 + 1
   function automatic logic [9:0] gf_mul(input logic [9:0] a, input logic [9:0] b);
     logic [18:0] product;
