diff --git a/rtl/fc_peak_search.sv b/rtl/fc_peak_search.sv
index ef52267..613d2f1 100644
--- a/rtl/fc_peak_search.sv
+++ b/rtl/fc_peak_search.sv
@@ -14,6 +14,7 @@ module fc_peak_search (
   input  logic [3:0][2:0]   pk_doppler,
   input  logic [3:0]        pk_last,
   input  logic [15:0]       ln_seq,
+  input  logic [31:0]       threshold,
 
   output logic [3:0]        nb_req,
   output logic [7:0]        nb_addr,
@@ -136,6 +137,45 @@ module fc_peak_search (
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Detection flags
+  // ---------------------------------------------------------------------------
+
+  // Both peaks are final in the cycle after the last winner. They are judged
+  // there, so a pair that later waits for the output buffer keeps the
+  // threshold of its own integration. The 32-bit compare is split over two
+  // cycles: the halves are compared at the end of the search and joined in
+  // the cycle after, long before the first neighbor read can push the pair.
+  logic       search_end_q;
+  logic       compare_end_q;
+  logic [1:0] high_above_q;
+  logic [1:0] high_equal_q;
+  logic [1:0] low_above_q;
+  logic [1:0] above_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      search_end_q  <= 1'b0;
+      compare_end_q <= 1'b0;
+    end else begin
+      search_end_q  <= winner_end_q;
+      compare_end_q <= search_end_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int pixel = 0; pixel < 2; pixel++) begin
+      if (search_end_q) begin
+        high_above_q[pixel] <= peak_q[pixel].rank[42:27] > threshold[31:16];
+        high_equal_q[pixel] <= peak_q[pixel].rank[42:27] == threshold[31:16];
+        low_above_q[pixel]  <= peak_q[pixel].rank[26:11] >= threshold[15:0];
+      end
+      if (compare_end_q) begin
+        above_q[pixel] <= high_above_q[pixel] || (high_equal_q[pixel] && low_above_q[pixel]);
+      end
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Sequence
   // ---------------------------------------------------------------------------
@@ -270,7 +310,8 @@ module fc_peak_search (
         slot_q[pixel][103:96]  <= ~peak_q[pixel].rank[7:0];
         slot_q[pixel][106:104] <= ~peak_q[pixel].rank[10:8];
         slot_q[pixel][107]     <= pixel[0];
-        slot_q[pixel][111:108] <= 4'd0;
+        slot_q[pixel][108]     <= above_q[pixel];
+        slot_q[pixel][111:109] <= 3'd0;
         slot_q[pixel][127:112] <= seq_q;
       end
     end else if (pop) begin
diff --git a/rtl/fc_regfile.sv b/rtl/fc_regfile.sv
index 14f5e74..01eed86 100644
--- a/rtl/fc_regfile.sv
+++ b/rtl/fc_regfile.sv
@@ -17,6 +17,7 @@ module fc_regfile (
 
   output logic         ctrl_enable,
   output logic [7:0]   integ_len_m1,
+  output logic [31:0]  threshold,
   input  logic         seq_idle,
   input  logic         seq_running,
   input  logic         err_tlast_early,
@@ -40,6 +41,7 @@ module fc_regfile (
   localparam logic [7:0] ADDR_ERRORS     = 8'h03;
   localparam logic [7:0] ADDR_CODE_INDEX = 8'h04;
   localparam logic [7:0] ADDR_CODE_DATA  = 8'h05;
+  localparam logic [7:0] ADDR_THRESHOLD  = 8'h06;
 
   localparam logic [1:0] STATUS_OK          = 2'b00;
   localparam logic [1:0] STATUS_NO_REGISTER = 2'b01;
@@ -64,8 +66,8 @@ module fc_regfile (
   logic [3:0]  errors;
   logic [7:0]  code_index;
   logic [7:0]  slot_select;
-  logic [7:0]  read_value;
-  logic [7:0]  read_data;
+  logic [31:0] read_value;
+  logic [31:0] read_data;
   logic        no_register;
   logic        addr_known;
   logic        code_write;
@@ -101,7 +103,7 @@ module fc_regfile (
   // Access sequence
   // ---------------------------------------------------------------------------
 
-  assign addr_known   = access_addr <= ADDR_CODE_DATA;
+  assign addr_known   = access_addr <= ADDR_THRESHOLD;
   assign code_write   = access_write && access_addr == ADDR_CODE_DATA;
   assign code_refused = state == EXECUTE && code_write && !seq_idle;
 
@@ -135,16 +137,16 @@ module fc_regfile (
   // Read data and status
   // ---------------------------------------------------------------------------
 
-  // Every readable field fits in the low byte
   always_comb begin
-    read_value = 8'd0;
+    read_value = 32'd0;
     case (access_addr)
       ADDR_CTRL:       read_value[0]   = ctrl_enable;
-      ADDR_INTEG:      read_value      = integ_len_m1;
+      ADDR_INTEG:      read_value[7:0] = integ_len_m1;
       ADDR_STATUS:     read_value[1:0] = {seq_running, seq_idle};
       ADDR_ERRORS:     read_value[3:0] = errors;
-      ADDR_CODE_INDEX: read_value      = code_index;
-      default:         read_value      = 8'd0;
+      ADDR_CODE_INDEX: read_value[7:0] = code_index;
+      ADDR_THRESHOLD:  read_value      = threshold;
+      default:         read_value      = 32'd0;
     endcase
   end
 
@@ -157,7 +159,7 @@ module fc_regfile (
     end
   end
 
-  assign reg_rdata  = {24'd0, read_data};
+  assign reg_rdata  = read_data;
   assign reg_status = no_register ? STATUS_NO_REGISTER : STATUS_OK;
 
   // ---------------------------------------------------------------------------
@@ -169,11 +171,13 @@ module fc_regfile (
       ctrl_enable  <= 1'b0;
       integ_len_m1 <= 8'd0;
       code_index   <= 8'd0;
+      threshold    <= 32'd0;
     end else if (state == EXECUTE && access_write) begin
       case (access_addr)
         ADDR_CTRL:       ctrl_enable  <= access_data[0];
         ADDR_INTEG:      integ_len_m1 <= access_data[7:0];
         ADDR_CODE_INDEX: code_index   <= access_data[7:0];
+        ADDR_THRESHOLD:  threshold    <= access_data;
         default:         ;
       endcase
     end else if (state == WRITE_SECOND) begin
diff --git a/rtl/fluke_corr.sv b/rtl/fluke_corr.sv
index 67bebfc..378022e 100644
--- a/rtl/fluke_corr.sv
+++ b/rtl/fluke_corr.sv
@@ -117,6 +117,7 @@ module fluke_corr #(
 
   logic         ctrl_enable;
   logic [7:0]   integ_len_m1;
+  logic [31:0]  threshold;
   logic         seq_idle;
   logic         seq_running;
   logic         err_tlast_early;
@@ -158,6 +159,7 @@ module fluke_corr #(
     .reg_status        (reg_status),
     .ctrl_enable       (ctrl_enable),
     .integ_len_m1      (integ_len_m1),
+    .threshold         (threshold),
     .seq_idle          (seq_idle),
     .seq_running       (seq_running),
     .err_tlast_early   (err_tlast_early),
@@ -521,6 +523,7 @@ module fluke_corr #(
     .pk_doppler (pk_doppler),
     .pk_last    (pk_last),
     .ln_seq     (ln_seq),
+    .threshold  (threshold),
     .nb_req     (nb_req),
     .nb_addr    (nb_addr),
     .nb_data    (nb_data),
