ECO 1, RTL patch on release 1.1's RTL: the RESCUED counter at 0x020 and STATUS.REVISION
(bits 11:8, 1 from ECO 1 on). Applied by make, with patch -p1, to a copy of rtl/ under the
ECO's build folder; rtl/ itself stays as release 1.1's. Written by hand; see the plan,
section ECO 1.

diff -ru a/rtl/icd_axi_regs.sv b/rtl/icd_axi_regs.sv
--- a/rtl/icd_axi_regs.sv
+++ b/rtl/icd_axi_regs.sv
@@ -41,7 +41,8 @@
   input  logic [31:0]  codeword_count,
   input  logic [31:0]  pass_two_count,
   input  logic [31:0]  failed_count,
-  input  logic [31:0]  framing_count
+  input  logic [31:0]  framing_count,
+  input  logic [31:0]  rescued_count
 );
 
   localparam logic [9:0] ID_WORD = 10'h000;
@@ -52,6 +53,7 @@
   localparam logic [9:0] PASS_TWO_WORD = 10'h005;
   localparam logic [9:0] FAILED_WORD = 10'h006;
   localparam logic [9:0] FRAMING_WORD = 10'h007;
+  localparam logic [9:0] RESCUED_WORD = 10'h008;
   localparam logic [9:0] COEF_FIRST_WORD = 10'h040;
   localparam logic [9:0] COEF_LAST_WORD = 10'h05D;
   localparam int COEF_WORDS = 30;
@@ -59,6 +61,8 @@
   localparam logic [7:0] LANES = 8'(BLOCKS_PER_CYCLE);
   localparam logic [7:0] ITERATION_LIMIT = 8'(icd_pkg::iteration_limit(BLOCKS_PER_CYCLE));
   localparam logic [31:0] ID_VALUE = {16'h1CD0, LANES, ITERATION_LIMIT};
+  // Layout revision in STATUS bits 11:8: 0 in release 1.1, 1 from ECO 1 on
+  localparam logic [3:0] REVISION = 4'd1;
 
   logic         aw_valid;
   logic [9:0]   aw_word;
@@ -120,8 +124,8 @@
   assign write_is_commit = aw_word == COMMIT_WORD;
   assign write_stall = (commit_pending || commit_ack) && (write_is_coef || write_is_commit);
   assign write_accept = aw_valid && w_valid && !write_busy && !write_stall;
-  assign write_error = !(write_is_coef || (aw_word <= FRAMING_WORD))
-                     || (rst && ((aw_word == CTRL_WORD) || (aw_word >= CODEWORDS_WORD && aw_word <= FRAMING_WORD)));
+  assign write_error = !(write_is_coef || (aw_word <= RESCUED_WORD))
+                     || (rst && ((aw_word == CTRL_WORD) || (aw_word >= CODEWORDS_WORD && aw_word <= RESCUED_WORD)));
   assign write_coef_index = 5'(aw_word - COEF_FIRST_WORD);
 
   // The registered inputs still hold the accepted transfer while ready is high
@@ -160,8 +164,8 @@
   // Read decode
   assign read_accept = ar_valid && !read_busy;
   assign read_now = s_axi_arready;
-  assign read_error = !(((ar_word >= COEF_FIRST_WORD) && (ar_word <= COEF_LAST_WORD)) || (ar_word <= FRAMING_WORD))
-                    || (rst && ((ar_word == CTRL_WORD) || (ar_word >= CODEWORDS_WORD && ar_word <= FRAMING_WORD)));
+  assign read_error = !(((ar_word >= COEF_FIRST_WORD) && (ar_word <= COEF_LAST_WORD)) || (ar_word <= RESCUED_WORD))
+                    || (rst && ((ar_word == CTRL_WORD) || (ar_word >= CODEWORDS_WORD && ar_word <= RESCUED_WORD)));
   assign read_coef_index = 5'(ar_word - COEF_FIRST_WORD);
   assign read_coef = (read_coef_index < 5'(COEF_WORDS)) ? coef_word[read_coef_index] : 30'd0;
 
@@ -169,11 +173,12 @@
     case (ar_word)
       ID_WORD: read_value = ID_VALUE;
       CTRL_WORD: read_value = {30'd0, ctrl_pass_two_enable, ctrl_enable};
-      STATUS_WORD: read_value = {29'd0, bank_parity, rst, commit_pending};
+      STATUS_WORD: read_value = {20'd0, REVISION, 5'd0, bank_parity, rst, commit_pending};
       CODEWORDS_WORD: read_value = codeword_count;
       PASS_TWO_WORD: read_value = pass_two_count;
       FAILED_WORD: read_value = failed_count;
       FRAMING_WORD: read_value = framing_count;
+      RESCUED_WORD: read_value = rescued_count;
       default: read_value = {2'd0, read_coef};
     endcase
   end
diff -ru a/rtl/icd_output.sv b/rtl/icd_output.sv
--- a/rtl/icd_output.sv
+++ b/rtl/icd_output.sv
@@ -23,7 +23,8 @@
   output logic [31:0]  codeword_count,
   output logic [31:0]  pass_two_count,
   output logic [31:0]  failed_count,
-  output logic [31:0]  framing_count
+  output logic [31:0]  framing_count,
+  output logic [31:0]  rescued_count
 );
 
   logic [1:0]   next_send;
@@ -43,6 +44,7 @@
   logic         count_pass_two;
   logic         count_failed;
   logic         count_framing;
+  logic         count_rescued;
 
   assign direct_first = decision_valid
                       && (decision_index == 5'd0)
@@ -155,11 +157,13 @@
       count_pass_two <= 1'b0;
       count_failed <= 1'b0;
       count_framing <= 1'b0;
+      count_rescued <= 1'b0;
     end else begin
       count_codeword <= pcs_last;
       count_pass_two <= pcs_last && pcs_status[1];
       count_failed <= pcs_last && !pcs_status[0];
       count_framing <= pcs_last && (pcs_status[6:4] != 3'd0);
+      count_rescued <= pcs_last && pcs_status[0] && pcs_status[1];
     end
   end
 
@@ -169,6 +173,7 @@
       pass_two_count <= '0;
       failed_count <= '0;
       framing_count <= '0;
+      rescued_count <= '0;
     end else begin
       if (count_codeword) begin
         codeword_count <= codeword_count + 32'd1;
@@ -182,6 +187,9 @@
       if (count_framing) begin
         framing_count <= framing_count + 32'd1;
       end
+      if (count_rescued) begin
+        rescued_count <= rescued_count + 32'd1;
+      end
     end
   end
 
diff -ru a/rtl/openbill_icd.sv b/rtl/openbill_icd.sv
--- a/rtl/openbill_icd.sv
+++ b/rtl/openbill_icd.sv
@@ -158,6 +158,7 @@
   logic [31:0]  pass_two_count;
   logic [31:0]  failed_count;
   logic [31:0]  framing_count;
+  logic [31:0]  rescued_count;
 
   logic         unused;
 
@@ -466,7 +467,8 @@
     .codeword_count    (codeword_count),
     .pass_two_count    (pass_two_count),
     .failed_count      (failed_count),
-    .framing_count     (framing_count)
+    .framing_count     (framing_count),
+    .rescued_count     (rescued_count)
   );
 
   // AXI4-Lite registers
@@ -505,7 +507,8 @@
     .codeword_count       (codeword_count),
     .pass_two_count       (pass_two_count),
     .failed_count         (failed_count),
-    .framing_count        (framing_count)
+    .framing_count        (framing_count),
+    .rescued_count        (rescued_count)
   );
 
   // Scan chains are stitched after placement
