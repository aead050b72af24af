diff -ruN a/macros/fakeram7_256x256.sv b/macros/fakeram7_256x256.sv
--- a/macros/fakeram7_256x256.sv
+++ b/macros/fakeram7_256x256.sv
@@ -9,6 +9,11 @@
 );
 
   logic [255:0] mem [256];
+  logic [255:0] planted_word;
+
+  // invert planted bits in the word as it stands after this edge's write
+  assign planted_word = (ce_in && we_in && addr_in == lpm_fault_pkg::flip_word) ? wd_in
+                                                                                : mem[lpm_fault_pkg::flip_word];
 
   // write replaces the word, read returns the old word
   always_ff @(posedge clk) begin
@@ -18,6 +23,10 @@
       end
       rd_out <= mem[addr_in];
     end
+    if (lpm_fault_pkg::flips_done != lpm_fault_pkg::flip_requests) begin
+      mem[lpm_fault_pkg::flip_word] <= planted_word ^ lpm_fault_pkg::flip_mask;
+      lpm_fault_pkg::flips_done <= lpm_fault_pkg::flip_requests;
+    end
   end
 
 endmodule
--- a/tb/lpm_fault_pkg.sv
+++ b/tb/lpm_fault_pkg.sv
@@ -0,0 +1,13 @@
+// Default-table fault planting
+package lpm_fault_pkg;
+
+  // Each new request inverts the set bits of flip_mask in word flip_word of
+  // the 256x256 macro model at its next clock edge. The macro sits on the
+  // gated pipeline clock, so the bench opens the gate with a lookup and then
+  // waits for flips_done to reach flip_requests.
+  int unsigned flip_requests = 0;
+  int unsigned flips_done = 0;
+  logic [7:0] flip_word = '0;
+  logic [255:0] flip_mask = '0;
+
+endpackage
--- a/design.json
+++ b/design.json
@@ -60,6 +60,7 @@
   "bench": {
     "top": "lpm_tb",
     "files": [
+      "tb/lpm_fault_pkg.sv",
       "tb/lpm_tb.sv"
     ],
     "inc": [
