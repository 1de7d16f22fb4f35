--- a/model/sukhothai_ref.sv
+++ b/model/sukhothai_ref.sv
@@ -12,6 +12,8 @@
   localparam logic [7:0] OP_READ_CAPACITY = 8'h25;
   localparam logic [7:0] OP_READ10 = 8'h28;
   localparam logic [7:0] OP_WRITE10 = 8'h2A;
+  localparam logic [7:0] OP_MODE_SENSE6 = 8'h1A;
+  localparam logic [7:0] OP_PREVENT_ALLOW = 8'h1E;
 
   // card command codes
   localparam logic [7:0] CARD_NONE = 8'h00;
@@ -29,6 +31,7 @@
   localparam logic [31:0] SENSE_LINK_FAILURE = 32'h000B_4B00;
   localparam logic [31:0] SENSE_INVALID_OPCODE = 32'h0005_2000;
   localparam logic [31:0] SENSE_INVALID_FIELD = 32'h0005_2400;
+  localparam logic [31:0] SENSE_SAVED_VALUES = 32'h0005_3900;
 
   // CSW status
   localparam logic [7:0] STATUS_PASSED = 8'd0;
@@ -40,6 +43,9 @@
   localparam int SENSE_BYTES = 18;
   localparam int CAPACITY_BYTES = 8;
   localparam int IDENTITY_BYTES = 20;
+  localparam int MODE_HEADER_BYTES = 4;
+  localparam logic [5:0] PAGE_ALL = 6'h3F;
+  localparam logic [1:0] PAGE_CONTROL_SAVED = 2'd3;
 
   typedef enum int {
     DIR_NONE,
@@ -305,6 +311,11 @@
     data[13] = sense[7:0];
   endfunction
 
+  // mode parameter header: no medium type, no write protect, no block descriptor
+  function automatic void mode_header(output logic [7:0] data [MODE_HEADER_BYTES]);
+    data = '{8'h03, 8'h00, 8'h00, 8'h00};
+  endfunction
+
   function automatic int unsigned smaller(int unsigned a, int unsigned b);
     return (a < b) ? a : b;
   endfunction
@@ -322,6 +333,7 @@
     bit          data_after_response;
     logic [7:0]  natural [$];
     logic [7:0]  sense_bytes [SENSE_BYTES];
+    logic [7:0]  header_bytes [MODE_HEADER_BYTES];
     logic [31:0] reported;
 
     e.after = state.copy();
@@ -369,6 +381,10 @@
         e.direction = DIR_OUT;
         e.data_bytes = command.block_count() * BLOCK_BYTES;
       end
+      OP_MODE_SENSE6: begin
+        e.direction = DIR_IN;
+        e.data_bytes = smaller(smaller(command.cb[4], MODE_HEADER_BYTES), host_length);
+      end
       default: begin
         e.direction = DIR_NONE;
         e.data_bytes = 0;
@@ -399,7 +415,7 @@
     fail_sense = SENSE_NONE;
 
     // A changed medium stops every command but INQUIRY and REQUEST SENSE before it runs, ahead
-    // of a down link or a bad opcode, and the flag is used up.
+    // of a down link, a bad opcode or a bad field, and the flag is used up.
     if (state.medium_changed && opcode != OP_INQUIRY && opcode != OP_REQUEST_SENSE) begin
       failed = 1'b1;
       fail_sense = SENSE_MEDIUM_CHANGED;
@@ -494,6 +510,35 @@
           end
         end
 
+        // The page control is checked ahead of the page code, and both ahead of the link.
+        OP_MODE_SENSE6: begin
+          if (command.cb[2][7:6] == PAGE_CONTROL_SAVED) begin
+            failed = 1'b1;
+            fail_sense = SENSE_SAVED_VALUES;
+          end else if (command.cb[2][5:0] != PAGE_ALL) begin
+            failed = 1'b1;
+            fail_sense = SENSE_INVALID_FIELD;
+          end else if (!state.link_up) begin
+            failed = 1'b1;
+            fail_sense = SENSE_MEDIUM_NOT_PRESENT;
+          end else begin
+            mode_header(header_bytes);
+            foreach (header_bytes[i]) begin
+              natural.push_back(header_bytes[i]);
+            end
+          end
+        end
+
+        OP_PREVENT_ALLOW: begin
+          if (command.cb[4][1:0] != 2'd0) begin
+            failed = 1'b1;
+            fail_sense = SENSE_INVALID_FIELD;
+          end else if (!state.link_up) begin
+            failed = 1'b1;
+            fail_sense = SENSE_MEDIUM_NOT_PRESENT;
+          end
+        end
+
         default: begin
           failed = 1'b1;
           fail_sense = SENSE_INVALID_OPCODE;
@@ -609,4 +654,20 @@
     return make_cbw(tag, lun, 0, 1'b0, OP_TEST_UNIT_READY, 6);
   endfunction
 
+  function automatic cbw make_mode_sense(logic [31:0] tag, int lun, logic [1:0] page_control, logic [5:0] page_code,
+                                         int allocation, logic [31:0] host_length);
+    cbw command = make_cbw(tag, lun, host_length, 1'b1, OP_MODE_SENSE6, 6);
+    command.cb[2] = {page_control, page_code};
+    command.cb[4] = allocation[7:0];
+    return command;
+  endfunction
+
+  // byte 4 whole, so that the bits above the Prevent field can be set too
+  function automatic cbw make_prevent_allow(logic [31:0] tag, int lun, logic [7:0] byte4, logic [31:0] host_length,
+                                            bit data_in);
+    cbw command = make_cbw(tag, lun, host_length, data_in, OP_PREVENT_ALLOW, 6);
+    command.cb[4] = byte4;
+    return command;
+  endfunction
+
 endpackage
