ECO 1, reset bench of the unit tests: STATUS reads REVISION 1 in bits 11:8. Applied by make, with
patch -p1, to a copy under the ECO's build folder.

diff -ru a/tests/unit/openbill_icd_resets_tb.sv b/tests/unit/openbill_icd_resets_tb.sv
--- a/tests/unit/openbill_icd_resets_tb.sv
+++ b/tests/unit/openbill_icd_resets_tb.sv
@@ -24,6 +24,7 @@
   localparam logic [11:0] ADDRESS_COEF = 12'h100;
   localparam logic [11:0] ADDRESS_UNMAPPED = 12'h200;
   localparam int COEF_WORDS = 30;
+  localparam logic [3:0] REVISION = 4'd1;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -515,7 +516,7 @@
     case (address)
       ADDRESS_ID: return {OKAY, id_value};
       ADDRESS_CTRL: return {OKAY, 30'd0, ctrl_pass_two, ctrl_enable};
-      ADDRESS_STATUS: return {OKAY, 29'd0, bank_parity, core_reset, 1'b0};
+      ADDRESS_STATUS: return {OKAY, 20'd0, REVISION, 5'd0, bank_parity, core_reset, 1'b0};
       ADDRESS_COMMIT: return {OKAY, 32'd0};
       ADDRESS_CODEWORDS: return {OKAY, 32'(sent_count)};
       ADDRESS_PASS_TWO: return {OKAY, 32'(pass_two_count)};
