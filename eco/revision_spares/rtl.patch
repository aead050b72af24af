diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/lpm_fifo_ram.sv",
     "rtl/lpm_reset_sync.sv",
     "rtl/lpm_flush.sv",
+    "rtl/lpm_revision.sv",
     "rtl/lpm_apb_port.sv",
     "rtl/lpm_cmd_fifo.sv",
     "rtl/lpm_rsp_fifo.sv",
diff -ruN a/designs/lpm_class.json b/designs/lpm_class.json
--- a/designs/lpm_class.json
+++ b/designs/lpm_class.json
@@ -33,6 +33,7 @@
       "rtl/lpm_fifo_ram.sv",
       "rtl/lpm_reset_sync.sv",
       "rtl/lpm_flush.sv",
+      "rtl/lpm_revision.sv",
       "rtl/lpm_apb_port.sv",
       "rtl/lpm_cmd_fifo.sv",
       "rtl/lpm_rsp_fifo.sv",
@@ -48,6 +49,7 @@
       "rtl/lpm_merge.sv",
       "rtl/lpm_nexthop.sv",
       "rtl/lpm_top.sv",
+      "tb/lpm_fault_pkg.sv",
       "tb/lpm_tb.sv"
     ],
     "inc": [
diff -ruN a/designs/lpm_update.json b/designs/lpm_update.json
--- a/designs/lpm_update.json
+++ b/designs/lpm_update.json
@@ -12,6 +12,7 @@
     "rtl/lpm_fifo_ram.sv",
     "rtl/lpm_reset_sync.sv",
     "rtl/lpm_flush.sv",
+    "rtl/lpm_revision.sv",
     "rtl/lpm_apb_port.sv",
     "rtl/lpm_cmd_fifo.sv",
     "rtl/lpm_rsp_fifo.sv",
@@ -60,6 +61,7 @@
       "rtl/lpm_merge.sv",
       "rtl/lpm_nexthop.sv",
       "rtl/lpm_top.sv",
+      "tb/lpm_fault_pkg.sv",
       "tb/lpm_tb.sv"
     ],
     "inc": [
diff -ruN a/rtl/lpm_apb_port.sv b/rtl/lpm_apb_port.sv
--- a/rtl/lpm_apb_port.sv
+++ b/rtl/lpm_apb_port.sv
@@ -31,6 +31,7 @@
   logic        cmd_full;
   logic        push_allowed;
   logic [31:0] status;
+  logic [7:0]  revision;
 
   logic [31:0] read_value;
   logic        error;
@@ -46,6 +47,11 @@
   assign access = psel && penable && ready;
   assign pready = ready;
 
+  // revision byte of ID, set in the metal layers
+  lpm_revision u_revision (
+    .revision(revision)
+  );
+
   assign cmd_full = cmd_free_places == 6'd0;
   assign push_allowed = core_ready && !flush_busy && !cmd_full;
 
@@ -80,7 +86,7 @@
       endcase
     end else begin
       case (word)
-        REG_ID[11:2]: read_value = ID_VALUE;
+        REG_ID[11:2]: read_value = {ID_VALUE[31:8], revision};
         REG_STATUS[11:2]: read_value = status;
         REG_CMD0[11:2]: read_value = command[31:0];
         REG_CMD1[11:2]: read_value = command[63:32];
diff -ruN a/rtl/lpm_pkg.sv b/rtl/lpm_pkg.sv
--- a/rtl/lpm_pkg.sv
+++ b/rtl/lpm_pkg.sv
@@ -27,7 +27,7 @@
   localparam int RECORD_CHECK_BITS = 7;
   localparam int RECORD_CODE_BITS = RECORD_BITS + RECORD_CHECK_BITS;
 
-  // default-index entry: [15] valid, [14:12] zero, [11:0] index
+  // default-index entry: [15] valid, [14] parity, [13:12] zero, [11:0] index
   localparam int DEFAULT_ENTRY_BITS = 16;
 
   // class operations on the uq_ port
@@ -76,7 +76,7 @@
   localparam logic [11:0] REG_PUSH = 12'h020;
   localparam logic [11:0] REG_RSP0 = 12'h030;
   localparam logic [11:0] REG_RSP1 = 12'h034;
-  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4C50_4D02;
 
   // search and node table limits
   localparam int NODES = 96;
diff -ruN a/rtl/lpm_revision.sv b/rtl/lpm_revision.sv
--- a/rtl/lpm_revision.sv
+++ b/rtl/lpm_revision.sv
@@ -0,0 +1,25 @@
+// Revision tie cells
+module lpm_revision (
+  output logic [7:0] revision
+);
+
+  // Each bit has a driving tie cell and a tie cell of the other value beside it, with its
+  // output open. A metal-only change moves the bit's net to the other cell's pin.
+  (* keep *) TIELOx1_ASAP7_75t_R u_bit0_tie (.L(revision[0]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_bit0_other (.H());
+  (* keep *) TIEHIx1_ASAP7_75t_R u_bit1_tie (.H(revision[1]));
+  (* keep *) TIELOx1_ASAP7_75t_R u_bit1_other (.L());
+  (* keep *) TIELOx1_ASAP7_75t_R u_bit2_tie (.L(revision[2]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_bit2_other (.H());
+  (* keep *) TIELOx1_ASAP7_75t_R u_bit3_tie (.L(revision[3]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_bit3_other (.H());
+  (* keep *) TIELOx1_ASAP7_75t_R u_bit4_tie (.L(revision[4]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_bit4_other (.H());
+  (* keep *) TIELOx1_ASAP7_75t_R u_bit5_tie (.L(revision[5]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_bit5_other (.H());
+  (* keep *) TIELOx1_ASAP7_75t_R u_bit6_tie (.L(revision[6]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_bit6_other (.H());
+  (* keep *) TIELOx1_ASAP7_75t_R u_bit7_tie (.L(revision[7]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_bit7_other (.H());
+
+endmodule
