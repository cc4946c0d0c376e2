--- a/rtl/cloister_srp.sv
+++ b/rtl/cloister_srp.sv
@@ -342,6 +342,7 @@
     .best_valid(best_valid),
     .best_candidate(best_candidate),
     .best_code(best_code),
+    .result_feasible(result_feasible),
     .result_send(result_send),
     .result_word(result_word),
     .result_handshake(result_handshake),
--- a/rtl/srp_regfile.sv
+++ b/rtl/srp_regfile.sv
@@ -55,7 +55,7 @@
   localparam logic [5:0] AddressRange = 6'h09;
   localparam logic [5:0] AddressResult = 6'h10;
 
-  localparam logic [31:0] IdWord = {8'h53, 8'h52, 8'h01, 8'(LANES)};
+  localparam logic [31:0] IdWord = {8'h53, 8'h52, 8'h02, 8'(LANES)};
 
   function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
     logic [31:0] merged;
--- a/rtl/srp_sequencer.sv
+++ b/rtl/srp_sequencer.sv
@@ -51,6 +51,7 @@
   input  logic        best_valid,
   input  logic [1:0]  best_candidate,
   input  logic [5:0]  best_code,
+  input  logic        result_feasible [4],
 
   output logic        result_send,
   output logic [31:0] result_word,
@@ -404,6 +405,16 @@
     end else begin
       result_word[17:16] = 2'd1;
     end
+
+    // Feasible mask
+    // A rejected trigger leaves the previous decision's records in place, so its mask is
+    // forced to 0. Candidates that the trigger leaves out keep the 0 that decision_start
+    // cleared them to.
+    if (!rejected) begin
+      for (int c = 0; c < 4; c++) begin
+        result_word[18 + c] = result_feasible[c];
+      end
+    end
   end
 
   assign result_send = state == Send;
