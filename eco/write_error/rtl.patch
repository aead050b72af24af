diff -ruN a/rtl/lpm_apb_port.sv b/rtl/lpm_apb_port.sv
--- a/rtl/lpm_apb_port.sv
+++ b/rtl/lpm_apb_port.sv
@@ -32,6 +32,8 @@
   logic        push_allowed;
   logic [31:0] status;
   logic [7:0]  revision;
+  logic        status_read;
+  logic        write_error;
 
   logic [31:0] read_value;
   logic        error;
@@ -61,6 +63,7 @@
     status[1] = flush_busy;
     status[2] = cmd_full;
     status[3] = rsp_waiting == 7'd0;
+    status[4] = write_error;
     status[13:8] = cmd_free_places;
     status[22:16] = rsp_waiting;
   end
@@ -118,6 +121,20 @@
     end
   end
 
+  // Set the write error when a write completes with an error, clear it when a read of
+  // STATUS is decided. Both take the register reset through ready, which is its complement.
+  assign status_read = psel && !access && !pwrite && word == REG_STATUS[11:2];
+
+  always_ff @(posedge clk) begin
+    if (!ready) begin
+      write_error <= 1'b0;
+    end else if (access && pwrite && pslverr) begin
+      write_error <= 1'b1;
+    end else if (status_read) begin
+      write_error <= 1'b0;
+    end
+  end
+
   // act at the completing edge
   assign push = access && push_decided;
   assign pop = access && pop_decided;
diff -ruN a/rtl/lpm_pkg.sv b/rtl/lpm_pkg.sv
--- a/rtl/lpm_pkg.sv
+++ b/rtl/lpm_pkg.sv
@@ -76,7 +76,7 @@
   localparam logic [11:0] REG_PUSH = 12'h020;
   localparam logic [11:0] REG_RSP0 = 12'h030;
   localparam logic [11:0] REG_RSP1 = 12'h034;
-  localparam logic [31:0] ID_VALUE = 32'h4C50_4D02;
+  localparam logic [31:0] ID_VALUE = 32'h4C50_4D03;
 
   // search and node table limits
   localparam int NODES = 96;
diff -ruN a/rtl/lpm_revision.sv b/rtl/lpm_revision.sv
--- a/rtl/lpm_revision.sv
+++ b/rtl/lpm_revision.sv
@@ -4,9 +4,10 @@
 );
 
   // Each bit has a driving tie cell and a tie cell of the other value beside it, with its
-  // output open. A metal-only change moves the bit's net to the other cell's pin.
-  (* keep *) TIELOx1_ASAP7_75t_R u_bit0_tie (.L(revision[0]));
-  (* keep *) TIEHIx1_ASAP7_75t_R u_bit0_other (.H());
+  // output open. A metal-only change moves the bit's net to the other cell's pin, as
+  // release 1.3 did for bit 0.
+  (* keep *) TIELOx1_ASAP7_75t_R u_bit0_tie (.L());
+  (* keep *) TIEHIx1_ASAP7_75t_R u_bit0_other (.H(revision[0]));
   (* keep *) TIEHIx1_ASAP7_75t_R u_bit1_tie (.H(revision[1]));
   (* keep *) TIELOx1_ASAP7_75t_R u_bit1_other (.L());
   (* keep *) TIELOx1_ASAP7_75t_R u_bit2_tie (.L(revision[2]));
