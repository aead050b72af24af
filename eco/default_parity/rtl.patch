diff -ru a/rtl/lpm_default_table.sv b/rtl/lpm_default_table.sv
--- a/rtl/lpm_default_table.sv
+++ b/rtl/lpm_default_table.sv
@@ -18,6 +18,7 @@
 
   output logic                          entry_valid,
   output logic [INDEX_BITS-1:0]         entry_index,
+  output logic                          entry_error,
   output logic                          write_done,
   output logic                          active
 );
@@ -29,6 +30,7 @@
   localparam int SELECT_BITS = $clog2(WORD_ENTRIES);
   localparam int CARRY_FIRST = 2;
   localparam int CARRY_LAST = 7;
+  localparam int PARITY_BIT = 14;
 
   logic                          writeback;
   logic                          memory_ce;
@@ -45,6 +47,9 @@
   logic [DEFAULT_ENTRY_BITS-1:0] selected_entry;
   logic                          carry_valid [CARRY_FIRST:CARRY_LAST];
   logic [INDEX_BITS-1:0]         carry_index [CARRY_FIRST:CARRY_LAST];
+  logic                          carry_parity;
+  logic                          carry_error [CARRY_FIRST+1:CARRY_LAST];
+  logic [DEFAULT_ENTRY_BITS-1:0] stored_entry;
 
   // write the merged word back in the slot after the read
   assign writeback = slot && pending;
@@ -89,8 +94,14 @@
     select <= lookup_vrf[SELECT_BITS-1:0];
   end
 
+  // store even parity over the valid bit and index in a reserved bit
+  always_comb begin
+    stored_entry = write_entry;
+    stored_entry[PARITY_BIT] = ^{write_entry[DEFAULT_ENTRY_BITS-1], write_entry[INDEX_BITS-1:0]};
+  end
+
   always_ff @(posedge clk) begin
-    merge_entry <= write_entry;
+    merge_entry <= stored_entry;
   end
 
   // decode the entry to replace ahead of the wide merge
@@ -122,6 +133,17 @@
   assign entry_valid = carry_valid[CARRY_LAST];
   assign entry_index = carry_index[CARRY_LAST];
 
+  // check the parity one stage after the read and carry the result
+  always_ff @(posedge clk) begin
+    carry_parity <= selected_entry[PARITY_BIT];
+    carry_error[CARRY_FIRST+1] <= ^{carry_valid[CARRY_FIRST], carry_index[CARRY_FIRST], carry_parity};
+    for (int stage = CARRY_FIRST + 2; stage <= CARRY_LAST; stage++) begin
+      carry_error[stage] <= carry_error[stage-1];
+    end
+  end
+
+  assign entry_error = carry_error[CARRY_LAST];
+
   // hold the word read with the new entry in place
   always_ff @(posedge clk) begin
     if (halt) begin
diff -ru a/rtl/lpm_merge.sv b/rtl/lpm_merge.sv
--- a/rtl/lpm_merge.sv
+++ b/rtl/lpm_merge.sv
@@ -10,6 +10,7 @@
   input  logic [15:0]                           lookup_tag,
   input  logic                                  default_valid,
   input  logic [INDEX_BITS-1:0]                 default_index,
+  input  logic                                  default_error,
   input  logic [CLASSES-1:0]                    class_hit,
   input  logic [CLASSES-1:0][INDEX_BITS-1:0]    class_index,
   input  logic [CLASSES-1:0]                    class_error,
@@ -78,8 +79,8 @@
     index = index | ({INDEX_BITS{!class_found}} & default_index);
   end
 
-  // report errors from classes that would have won
-  assign error = |(class_error & ~class_hit & over_hits);
+  // report errors from classes that would have won, and from a default that is used
+  assign error = |(class_error & ~class_hit & over_hits) || (!class_found && default_error);
 
   always_ff @(posedge clk) begin
     if (halt) begin
diff -ru a/rtl/lpm_top.sv b/rtl/lpm_top.sv
--- a/rtl/lpm_top.sv
+++ b/rtl/lpm_top.sv
@@ -228,6 +228,7 @@
   // default-index table, read at stage 1
   logic default_valid;
   logic [INDEX_BITS-1:0] default_index;
+  logic default_error;
   logic default_write_done;
 
   lpm_default_table u_default_table (
@@ -244,6 +245,7 @@
     .write_entry (tbl_wdata[DEFAULT_ENTRY_BITS-1:0]),
     .entry_valid (default_valid),
     .entry_index (default_index),
+    .entry_error (default_error),
     .write_done  (default_write_done),
     .active      (default_active)
   );
@@ -367,6 +369,7 @@
     .lookup_tag   (tag_stage[LAST_CLASS_STAGE]),
     .default_valid(default_valid),
     .default_index(default_index),
+    .default_error(default_error),
     .class_hit    (class_hit),
     .class_index  (class_index),
     .class_error  (class_error),
