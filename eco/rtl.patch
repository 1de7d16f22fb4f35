--- a/rtl/bot_engine.sv
+++ b/rtl/bot_engine.sv
@@ -74,6 +74,7 @@
   localparam logic [23:0] SENSE_ABORTED = 24'h0B4B00;
   localparam logic [23:0] SENSE_BAD_OPCODE = 24'h052000;
   localparam logic [23:0] SENSE_BAD_FIELD = 24'h052400;
+  localparam logic [23:0] SENSE_NO_SAVING = 24'h053900;
 
   // E0 words
   localparam logic [7:0] E0_CSW = 8'h08;
@@ -177,6 +178,7 @@
   logic [15:0] blocks;
   logic [15:0] allocation;
   logic [15:0] natural_length;
+  logic        mode_sense;
 
   // decode and outcome
   logic [15:0] short_length;
@@ -338,6 +340,7 @@
 
   // command fields
   assign lun = lun_field[1:0];
+  assign mode_sense = (opcode == 8'h1A);
   assign lun_unused = lun_field[7:2];
   assign lba = {cdb_low[7:0], cdb_low[15:8], cdb_low[23:16], lba_low};
 
@@ -357,6 +360,10 @@
         allocation = 16'd8;
         natural_length = 16'd8;
       end
+      OP_OTHER: begin
+        allocation = mode_sense ? {8'd0, cdb_low[23:16]} : 16'd0;
+        natural_length = mode_sense ? 16'd4 : 16'd0;
+      end
       default: begin
         allocation = 16'd0;
         natural_length = 16'd0;
@@ -411,9 +418,11 @@
   assign clear_select = clear_service ? (8'd1 << clear_number) : 8'd0;
 
   // data words
+  // MODE SENSE(6) sends only the mode parameter header: mode data length 3, and medium
+  // type, device-specific parameter and block descriptor length all 0.
   always_comb begin
     case (pipe2_kind)
-      WORD_E0: data_word = e0_q;
+      WORD_E0: data_word = (op == OP_OTHER) ? 32'h00000003 : e0_q;
       WORD_E1: data_word = e1_q;
       WORD_SWAP: data_word = (pipe2_index == 3'd0) ? byte_swap(e1_q) : 32'h00020000;
       default: begin
@@ -882,6 +891,7 @@
             8'h25: op <= OP_CAPACITY;
             8'h28: op <= OP_READ;
             8'h2A: op <= OP_WRITE;
+            8'h1E: op <= OP_TUR;
             default: op <= OP_OTHER;
           endcase
           state <= ST_SIZE;
@@ -919,8 +929,12 @@
             state <= ST_NODATA;
           end else begin
             case (op)
+              // PREVENT ALLOW MEDIUM REMOVAL runs as TEST UNIT READY, with its Prevent field
               OP_TUR: begin
-                if (!link_up_q[lun]) begin
+                if (opcode == 8'h1E && cdb_low[17:16] != 2'd0) begin
+                  status <= 2'd1;
+                  sense_word <= SENSE_BAD_FIELD;
+                end else if (!link_up_q[lun]) begin
                   status <= 2'd1;
                   sense_word <= SENSE_NOT_PRESENT;
                 end
@@ -965,10 +979,28 @@
                   state <= ST_WAIT_FREE;
                 end
               end
+              // MODE SENSE(6) keeps the op of unsupported commands, so that the op register
+              // keeps its encoding, and its opcode picks it out.
               default: begin
-                status <= 2'd1;
-                sense_word <= SENSE_BAD_OPCODE;
-                state <= ST_NODATA;
+                if (!mode_sense) begin
+                  status <= 2'd1;
+                  sense_word <= SENSE_BAD_OPCODE;
+                  state <= ST_NODATA;
+                end else if (cdb_low[7:6] == 2'd3) begin
+                  status <= 2'd1;
+                  sense_word <= SENSE_NO_SAVING;
+                  state <= ST_NODATA;
+                end else if (cdb_low[5:0] != 6'h3F) begin
+                  status <= 2'd1;
+                  sense_word <= SENSE_BAD_FIELD;
+                  state <= ST_NODATA;
+                end else if (!link_up_q[lun]) begin
+                  status <= 2'd1;
+                  sense_word <= SENSE_NOT_PRESENT;
+                  state <= ST_NODATA;
+                end else begin
+                  state <= ST_DATA_WAIT;
+                end
               end
             endcase
           end
--- a/rtl/slot_buffer.sv
+++ b/rtl/slot_buffer.sv
@@ -165,6 +165,7 @@
   logic [7:0]  response_code;
   logic [3:0]  response_len;
   logic        response_toggle;
+  logic [19:0] response_header;
   logic        response_sync;
   logic        response_late;
   logic        response_seen;
@@ -625,6 +626,8 @@
     response_len <= lk_rsp_len;
   end
 
+  assign response_header = {response_status, response_code, response_len};
+
   always_ff @(posedge clk_link or negedge rst_link_n) begin
     if (!rst_link_n) begin
       response_toggle <= 1'b0;
@@ -1140,4 +1143,23 @@
       else $error("slot_buffer %0d: response longer than the hold registers", SLOT);
   end
 
+  // The header loads on the same link edge that flips response_toggle, and the core side takes
+  // it only after two synchronizer stages and response_late. So at the core edge that takes it,
+  // the header must have held its value at the three core edges before.
+  logic [19:0] header_history [3];
+
+  always_ff @(posedge clk_core) begin
+    header_history[0] <= response_header;
+    header_history[1] <= header_history[0];
+    header_history[2] <= header_history[1];
+  end
+
+  always_ff @(posedge clk_core) begin
+    response_header_settled : assert (!rsp_take || reset_answer ||
+                                      (header_history[0] == response_header &&
+                                       header_history[1] == response_header &&
+                                       header_history[2] == response_header))
+      else $error("slot_buffer %0d: response header taken less than three core edges after it loaded", SLOT);
+  end
+
 endmodule
