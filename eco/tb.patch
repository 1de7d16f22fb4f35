--- a/tb/sukhothai_tb.sv
+++ b/tb/sukhothai_tb.sv
@@ -1690,6 +1690,22 @@
     end
   endtask
 
+  // last CBW and CSW in E0, read after the command
+  task automatic check_e0_wrappers(input cbw command, input usb_result r);
+    logic [31:0] value;
+    reg_write(REG_E_ADDR, 32'h000);
+    for (int w = 0; w < 12; w++) begin
+      logic [31:0] expected;
+      logic [31:0] mask;
+      expected = (w < 8) ? command.word(w) : r.csw[w - 8];
+      mask = (w == 7) ? 32'h00FF_FFFF : (w == 11) ? 32'h0000_00FF : 32'hFFFF_FFFF;
+      reg_read(REG_E_DATA, value);
+      if ((value & mask) != (expected & mask)) begin
+        fail($sformatf("E0 word %0d (last CBW and CSW) is %08h, expected %08h", w, value, expected));
+      end
+    end
+  endtask
+
   //--------------------------------------------------------------------------
   // runs
   //--------------------------------------------------------------------------
@@ -1843,6 +1859,7 @@
       check_e1(lun);
     end
     medium_changes();
+    mode_and_removal();
   endtask
 
   // a TEST UNIT READY for each LUN whose medium changed, which takes its UNIT ATTENTION
@@ -2000,6 +2017,356 @@
     read_blocks(2, 32'h0000_0100, 2);
   endtask
 
+  // MODE SENSE(6) and PREVENT ALLOW MEDIUM REMOVAL cases, checked against their rows as well as
+  // the model. The cases run in a loop from one call site. Verilator copies every task and
+  // function into each place that calls it, and a call for each case made the build several
+  // times slower.
+  typedef enum logic [2:0] {
+    SETUP_NONE,
+    SETUP_SLOW_IN,
+    SETUP_SWAP,
+    SETUP_SWAP_PULL,
+    SETUP_INSERT_PULL,
+    SETUP_LINK_RESET,
+    SETUP_INSERT,
+    SETUP_PULL
+  } setup_e;
+
+  typedef struct packed {
+    setup_e      setup;
+    logic [1:0]  lun;
+    logic [7:0]  opcode;
+    logic [7:0]  byte2;
+    logic [7:0]  byte4;
+    logic [7:0]  filler;
+    logic [4:0]  cb_length;
+    logic [15:0] host_length;
+    logic        data_in;
+    logic [7:0]  status;
+    logic [15:0] residue;
+    logic [2:0]  data_bytes;
+    logic [31:0] sense;
+    logic        sense_later;
+    logic        e0_check;
+  } mode_case_t;
+
+  // setup, LUN, opcode, CDB bytes 2 and 4, bytes 1, 3 and 5, cblen, dH, data-in, then the CSW
+  // status and residue, data-in bytes and sense expected, sense left for the next case, E0 check
+  localparam int MODE_CASES = 114;
+  mode_case_t mode_cases [MODE_CASES] = '{
+    // page control 0, 1 and 2 on LUN 0, whose card is in
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_PASSED, 0, 4, SENSE_NONE, 0, 1},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h7F, 8'h04, 8'h00, 6, 4, 1, STATUS_PASSED, 0, 4, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'hBF, 8'h04, 8'h00, 6, 4, 1, STATUS_PASSED, 0, 4, SENSE_NONE, 0, 0},
+    // allocation length below, at and above the header
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h00, 8'h00, 6, 36, 1, STATUS_PASSED, 36, 0, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h01, 8'h00, 6, 36, 1, STATUS_PASSED, 35, 1, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h02, 8'h00, 6, 36, 1, STATUS_PASSED, 34, 2, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h03, 8'h00, 6, 36, 1, STATUS_PASSED, 33, 3, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 36, 1, STATUS_PASSED, 32, 4, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h05, 8'h00, 6, 36, 1, STATUS_PASSED, 32, 4, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'hC0, 8'h00, 6, 192, 1, STATUS_PASSED, 188, 4, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'hFF, 8'h00, 6, 8, 1, STATUS_PASSED, 4, 4, SENSE_NONE, 0, 0},
+    // dH below the allocation length
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'hC0, 8'h00, 6, 1, 1, STATUS_PASSED, 0, 1, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'hC0, 8'h00, 6, 2, 1, STATUS_PASSED, 0, 2, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'hC0, 8'h00, 6, 3, 1, STATUS_PASSED, 0, 3, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'hC0, 8'h00, 6, 4, 1, STATUS_PASSED, 0, 4, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h03, 8'h00, 6, 2, 1, STATUS_PASSED, 0, 2, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h02, 8'h00, 6, 3, 1, STATUS_PASSED, 1, 2, SENSE_NONE, 0, 0},
+    // dH = 0 cuts dD to 0, so no data stage
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h00, 8'h00, 6, 0, 1, STATUS_PASSED, 0, 0, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h7F, 8'h04, 8'h00, 6, 0, 1, STATUS_PASSED, 0, 0, SENSE_NONE, 0, 0},
+    // DBD, subpage code and control set
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'hBF, 8'h04, 8'hFF, 6, 4, 1, STATUS_PASSED, 0, 4, SENSE_NONE, 0, 0},
+    // IN ready with gaps
+    '{SETUP_SLOW_IN, 0, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 12, 1, STATUS_PASSED, 8, 4, SENSE_NONE, 0, 0},
+    '{SETUP_SLOW_IN, 0, OP_MODE_SENSE6, 8'hFF, 8'h04, 8'h00, 6, 12, 1, STATUS_FAILED, 12, 0, SENSE_SAVED_VALUES, 0, 0},
+    // page control 3 and other pages
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'hFF, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_SAVED_VALUES, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'hFF, 8'h00, 8'h00, 6, 0, 1, STATUS_FAILED, 0, 0, SENSE_SAVED_VALUES, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h00, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h48, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'hBE, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h1F, 8'h00, 8'h00, 6, 0, 1, STATUS_FAILED, 0, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'hC8, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_SAVED_VALUES, 0, 0},
+    // phase errors come first and leave the sense stored before them
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'hFF, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_SAVED_VALUES, 1, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 0, STATUS_PHASE_ERROR, 4, 0, SENSE_SAVED_VALUES, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h48, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_FIELD, 1, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'hFF, 8'hC0, 8'h00, 6, 192, 0, STATUS_PHASE_ERROR, 192, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'hC0, 8'h00, 6, 192, 0, STATUS_PHASE_ERROR, 192, 0, SENSE_NONE, 0, 0},
+    // data-out with dD = 0
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h00, 8'h00, 6, 8, 0, STATUS_PASSED, 8, 0, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 0, 0, STATUS_PASSED, 0, 0, SENSE_NONE, 0, 0},
+    // Prevent 0 to 3, with and without dH, and the bits that are not checked
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 0, 0, STATUS_PASSED, 0, 0, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h01, 8'h00, 6, 0, 0, STATUS_FAILED, 0, 0, SENSE_INVALID_FIELD, 0, 1},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h02, 8'h00, 6, 0, 0, STATUS_FAILED, 0, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h03, 8'h00, 6, 0, 0, STATUS_FAILED, 0, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 8, 1, STATUS_PASSED, 8, 0, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 8, 0, STATUS_PASSED, 8, 0, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h01, 8'h00, 6, 8, 0, STATUS_FAILED, 8, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h03, 8'h00, 6, 512, 1, STATUS_FAILED, 512, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h04, 8'h00, 6, 0, 0, STATUS_PASSED, 0, 0, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'hFF, 8'hFC, 8'hFF, 6, 0, 0, STATUS_PASSED, 0, 0, SENSE_NONE, 0, 0},
+    // command block fields read whatever cblen is
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 1, 4, 1, STATUS_PASSED, 0, 4, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'hFF, 8'h04, 8'h00, 1, 4, 1, STATUS_FAILED, 4, 0, SENSE_SAVED_VALUES, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h02, 8'h00, 16, 4, 1, STATUS_PASSED, 2, 2, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h01, 8'h00, 2, 0, 0, STATUS_FAILED, 0, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 1, 0, 0, STATUS_PASSED, 0, 0, SENSE_NONE, 0, 0},
+    // opcodes one bit away from 1Ah or 1Eh, in a CBW that either command would pass
+    '{SETUP_NONE, 0, 8'h0A, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_OPCODE, 0, 0},
+    '{SETUP_NONE, 0, 8'h0E, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_OPCODE, 0, 0},
+    '{SETUP_NONE, 0, 8'h16, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_OPCODE, 0, 0},
+    '{SETUP_NONE, 0, 8'h18, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_OPCODE, 0, 0},
+    '{SETUP_NONE, 0, 8'h1B, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_OPCODE, 0, 0},
+    '{SETUP_NONE, 0, 8'h1C, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_OPCODE, 0, 0},
+    '{SETUP_NONE, 0, 8'h1F, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_OPCODE, 0, 0},
+    '{SETUP_NONE, 0, 8'h3A, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_OPCODE, 0, 0},
+    '{SETUP_NONE, 0, 8'h3E, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_OPCODE, 0, 0},
+    '{SETUP_NONE, 0, 8'h5A, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_OPCODE, 0, 0},
+    '{SETUP_NONE, 0, 8'h5E, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_OPCODE, 0, 0},
+    '{SETUP_NONE, 0, 8'h9A, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_OPCODE, 0, 0},
+    '{SETUP_NONE, 0, 8'h9E, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_OPCODE, 0, 0},
+    // LUNs 1 and 3 with no card, LUN 2 with one
+    '{SETUP_NONE, 1, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_MEDIUM_NOT_PRESENT, 0, 0},
+    '{SETUP_NONE, 1, OP_MODE_SENSE6, 8'hBF, 8'h04, 8'h00, 6, 0, 1, STATUS_FAILED, 0, 0, SENSE_MEDIUM_NOT_PRESENT, 0, 0},
+    '{SETUP_NONE, 1, OP_MODE_SENSE6, 8'hFF, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_SAVED_VALUES, 0, 0},
+    '{SETUP_NONE, 1, OP_MODE_SENSE6, 8'h3E, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 1, OP_MODE_SENSE6, 8'hC1, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_SAVED_VALUES, 0, 0},
+    '{SETUP_NONE, 1, OP_MODE_SENSE6, 8'hFF, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_SAVED_VALUES, 1, 0},
+    '{SETUP_NONE, 1, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 0, STATUS_PHASE_ERROR, 4, 0, SENSE_SAVED_VALUES, 0, 0},
+    '{SETUP_NONE, 1, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 0, 0, STATUS_FAILED, 0, 0, SENSE_MEDIUM_NOT_PRESENT, 0, 0},
+    '{SETUP_NONE, 1, OP_PREVENT_ALLOW, 8'h00, 8'h02, 8'h00, 6, 0, 0, STATUS_FAILED, 0, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 1, OP_PREVENT_ALLOW, 8'h00, 8'h01, 8'h00, 6, 8, 1, STATUS_FAILED, 8, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 1, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 8, 0, STATUS_FAILED, 8, 0, SENSE_MEDIUM_NOT_PRESENT, 0, 0},
+    '{SETUP_NONE, 3, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_MEDIUM_NOT_PRESENT, 0, 0},
+    '{SETUP_NONE, 3, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 0, 0, STATUS_FAILED, 0, 0, SENSE_MEDIUM_NOT_PRESENT, 0, 0},
+    '{SETUP_NONE, 2, OP_MODE_SENSE6, 8'h3F, 8'hC0, 8'h00, 6, 192, 1, STATUS_PASSED, 188, 4, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 2, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 0, 0, STATUS_PASSED, 0, 0, SENSE_NONE, 0, 0},
+    // a card swap before each command
+    '{SETUP_SWAP, 0, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_PASSED, 0, 4, SENSE_NONE, 0, 0},
+    '{SETUP_SWAP, 0, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 0, 0, STATUS_FAILED, 0, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 0, 0, STATUS_PASSED, 0, 0, SENSE_NONE, 0, 0},
+    '{SETUP_SWAP, 0, OP_MODE_SENSE6, 8'hFF, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'hFF, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_SAVED_VALUES, 0, 0},
+    '{SETUP_SWAP, 0, OP_PREVENT_ALLOW, 8'h00, 8'h01, 8'h00, 6, 8, 1, STATUS_FAILED, 8, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h01, 8'h00, 6, 8, 1, STATUS_FAILED, 8, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h48, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_INVALID_FIELD, 0, 0},
+    // The same on LUNs 1 and 3, which get a card first and lose it again at the end. Their first
+    // link-up since the core reset sets no flag.
+    '{SETUP_INSERT, 1, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_PASSED, 0, 4, SENSE_NONE, 0, 0},
+    '{SETUP_SWAP, 1, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 1, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_PASSED, 0, 4, SENSE_NONE, 0, 0},
+    '{SETUP_SWAP, 1, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 0, 0, STATUS_FAILED, 0, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 1, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 0, 0, STATUS_PASSED, 0, 0, SENSE_NONE, 0, 0},
+    '{SETUP_PULL, 1, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 0, 0, STATUS_FAILED, 0, 0, SENSE_MEDIUM_NOT_PRESENT, 0, 0},
+    '{SETUP_INSERT, 3, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 8, 1, STATUS_PASSED, 8, 0, SENSE_NONE, 0, 0},
+    '{SETUP_SWAP, 3, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 8, 1, STATUS_FAILED, 8, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 3, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 8, 1, STATUS_PASSED, 8, 0, SENSE_NONE, 0, 0},
+    '{SETUP_SWAP, 3, OP_MODE_SENSE6, 8'h3F, 8'hC0, 8'h00, 6, 192, 1, STATUS_FAILED, 192, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 3, OP_MODE_SENSE6, 8'h3F, 8'hC0, 8'h00, 6, 192, 1, STATUS_PASSED, 188, 4, SENSE_NONE, 0, 0},
+    '{SETUP_PULL, 3, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_MEDIUM_NOT_PRESENT, 0, 0},
+    // a phase error leaves the flag set
+    '{SETUP_SWAP, 0, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 0, STATUS_PHASE_ERROR, 4, 0, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 0, 0, STATUS_PASSED, 0, 0, SENSE_NONE, 0, 0},
+    // the flag ahead of a down link and of field errors, and field errors ahead of the link
+    '{SETUP_SWAP_PULL, 0, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_MEDIUM_NOT_PRESENT, 0, 0},
+    '{SETUP_INSERT_PULL, 0, OP_PREVENT_ALLOW, 8'h00, 8'h02, 8'h00, 6, 0, 0, STATUS_FAILED, 0, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h02, 8'h00, 6, 0, 0, STATUS_FAILED, 0, 0, SENSE_INVALID_FIELD, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 0, 0, STATUS_FAILED, 0, 0, SENSE_MEDIUM_NOT_PRESENT, 0, 0},
+    '{SETUP_INSERT_PULL, 0, OP_MODE_SENSE6, 8'hC8, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 0, OP_MODE_SENSE6, 8'hC8, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_SAVED_VALUES, 0, 0},
+    // a link reset sets the flags of LUNs 0 and 2 together
+    '{SETUP_LINK_RESET, 0, OP_MODE_SENSE6, 8'hC8, 8'h04, 8'h00, 6, 4, 1, STATUS_FAILED, 4, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 2, OP_PREVENT_ALLOW, 8'h00, 8'h03, 8'h00, 6, 0, 0, STATUS_FAILED, 0, 0, SENSE_MEDIUM_CHANGED, 0, 0},
+    '{SETUP_NONE, 2, OP_MODE_SENSE6, 8'h3F, 8'h04, 8'h00, 6, 4, 1, STATUS_PASSED, 0, 4, SENSE_NONE, 0, 0},
+    '{SETUP_NONE, 0, OP_PREVENT_ALLOW, 8'h00, 8'h00, 8'h00, 6, 0, 0, STATUS_PASSED, 0, 0, SENSE_NONE, 0, 0}
+  };
+
+  task automatic mode_and_removal();
+    int serial;
+    serial = 8;
+    in_ready_percent = 30;
+    request_sense(0);
+    for (int index = 0; index < MODE_CASES; index++) begin
+      mode_case_t test;
+      cbw command;
+      usb_result r;
+      expectation e;
+      logic [7:0] bytes [$];
+      logic [7:0] header [MODE_HEADER_BYTES];
+      bit stalled;
+      string what;
+      int card_commands;
+      test = mode_cases[index];
+
+      // setup
+      case (test.setup)
+        SETUP_SWAP, SETUP_SWAP_PULL: begin
+          swap_card(test.lun, serial);
+          serial++;
+        end
+        SETUP_INSERT, SETUP_INSERT_PULL: begin
+          replace_card(test.lun, serial);
+          serial++;
+          set_present(test.lun, 1'b1);
+          wait_links();
+        end
+        SETUP_LINK_RESET: begin
+          if (!link_expected[test.lun]) begin
+            set_present(test.lun, 1'b1);
+            wait_links();
+          end
+          clear_unit_attention();
+          pulse_resets(1'b0, 1'b1, 150.0);
+          wait_links();
+          clear_link_reset_seen();
+        end
+        default: begin
+        end
+      endcase
+      if (test.setup == SETUP_SWAP_PULL || test.setup == SETUP_INSERT_PULL || test.setup == SETUP_PULL) begin
+        set_present(test.lun, 1'b0);
+        wait_links();
+      end
+
+      // command
+      command = make_cbw(next_tag(), test.lun, test.host_length, test.data_in, test.opcode, test.cb_length);
+      command.cb[1] = test.filler;
+      command.cb[2] = test.byte2;
+      command.cb[3] = test.filler;
+      command.cb[4] = test.byte4;
+      command.cb[5] = test.filler;
+      what = $sformatf("case %0d (%s, CDB byte 2 %02h, byte 4 %02h)", index, command.describe(), test.byte2,
+                       test.byte4);
+      if (!command.data_in() && command.data_length > 0) begin
+        random_bytes(command.data_length, bytes);
+      end
+      in_ready_mode = (test.setup == SETUP_SLOW_IN) ? READY_RANDOM : READY_HIGH;
+      card_commands = `CARD_GET(test.lun, commands_seen);
+      command_checked(command, bytes, LINK_DONE, r, e);
+      in_ready_mode = READY_HIGH;
+      if (`CARD_GET(test.lun, commands_seen) != card_commands) begin
+        fail($sformatf("%s: card saw %0d commands", what, `CARD_GET(test.lun, commands_seen) - card_commands));
+      end
+
+      // CSW, stalls and data. Data moves only when MODE SENSE(6) passes with dD > 0, and otherwise
+      // the pipe of the CBW direction stalls whenever dH > 0.
+      if (r.csw_words != 4) begin
+        fail($sformatf("%s: %0d CSW words", what, r.csw_words));
+      end else if (r.csw[3][7:0] != test.status || r.csw[2] != 32'(test.residue)) begin
+        fail($sformatf("%s: CSW status %0d residue %0d, expected status %0d residue %0d", what, r.csw[3][7:0],
+                       r.csw[2], test.status, test.residue));
+      end
+      stalled = test.host_length > 0 && test.data_bytes == 0;
+      if (r.in_stall != (stalled && test.data_in) || r.out_stall != (stalled && !test.data_in)) begin
+        fail($sformatf("%s: stalls in %0b out %0b", what, r.in_stall, r.out_stall));
+      end
+      if (!test.data_in && r.out_bytes != 0) begin
+        fail($sformatf("%s: %0d data-out bytes taken", what, r.out_bytes));
+      end
+      mode_header(header);
+      if (r.data.size() != int'(test.data_bytes) || (test.data_bytes > 0 && (r.data_words != 1 || !r.data_last))) begin
+        fail($sformatf("%s: %0d data-in bytes in %0d words (last %0b), expected %0d in one word", what,
+                       r.data.size(), r.data_words, r.data_last, test.data_bytes));
+      end else begin
+        for (int i = 0; i < int'(test.data_bytes); i++) begin
+          if (r.data[i] !== header[i]) begin
+            fail($sformatf("%s: header byte %0d is %02h, expected %02h", what, i, r.data[i], header[i]));
+          end
+        end
+      end
+
+      // E0 before the REQUEST SENSE replaces the wrappers
+      if (test.e0_check) begin
+        check_e0_wrappers(command, r);
+      end
+
+      // A row may leave its sense to the next case, so that a phase error there must keep it.
+      if (test.status != STATUS_PASSED && !test.sense_later) begin
+        expect_sense(test.lun, test.sense, {"REQUEST SENSE after ", what});
+      end
+    end
+    for (int lun = 0; lun < 3; lun++) begin
+      check_e1(lun);
+    end
+    mode_resets();
+    reg_expect(REG_COMMANDS, 32'hFFFF, 32'(csw_count), "COMMANDS after MODE SENSE(6) and PREVENT ALLOW MEDIUM REMOVAL");
+  endtask
+
+  // MODE SENSE(6) 3Fh to LUN 0 (4 of 192 bytes, or all of 4), or PREVENT ALLOW MEDIUM REMOVAL to
+  // LUN 2 (no data, or an IN stall on dH = 8)
+  function automatic cbw mode_reset_command(int kind, bit long_form);
+    if (kind == 0) begin
+      return long_form ? make_mode_sense(next_tag(), 0, 2'd0, PAGE_ALL, 192, 192)
+                       : make_mode_sense(next_tag(), 0, 2'd0, PAGE_ALL, 4, 4);
+    end
+    return make_prevent_allow(next_tag(), 2, 8'h00, long_form ? 8 : 0, 1'b1);
+  endfunction
+
+  // A link reset alone and a core reset alone in each command, from the last CBW word to a few
+  // cycles past its CSW. The two kinds take turns, so that every core reset has a sense to clear
+  // in E1, stored by the UNIT ATTENTION after the link reset before it. A core reset sets
+  // RETRY_LIMIT back to 3 and a link reset keeps it.
+  // A link reset never meets the IN stall of PREVENT ALLOW MEDIUM REMOVAL with dH = 8, because
+  // its CSW may be queued long before the cleared stall lets it out, and judge_link_reset takes
+  // the offered CSW for the end of the command.
+  task automatic mode_resets();
+    int windows [2];
+    int longest;
+    in_ready_mode = READY_HIGH;
+    slot_write(0, SLOT_RETRY_LIMIT, 32'd6);
+
+    // windows from undisturbed commands
+    for (int kind = 0; kind < 2; kind++) begin
+      usb_result r;
+      expectation e;
+      command_checked(mode_reset_command(kind, kind == 0), no_bytes, LINK_DONE, r, e);
+      windows[kind] = int'(r.csw_offered - r.cbw_end) + 4;
+    end
+    longest = (windows[0] > windows[1]) ? windows[0] : windows[1];
+    $display("reset windows: MODE SENSE(6) %0d cycles, PREVENT ALLOW MEDIUM REMOVAL %0d cycles", windows[0],
+             windows[1]);
+
+    // cases
+    for (int index = 0; index < 4 * (longest + 8); index++) begin
+      int kind;
+      int offset;
+      bit core;
+      cbw command;
+      cbw follow;
+      logic [31:0] limit;
+      kind = (index / 2) % 2;
+      offset = index / 4;
+      core = index % 2;
+      if (offset >= windows[kind] + 8) begin
+        continue;
+      end
+      command = mode_reset_command(kind, offset % 2 == 1 && (core || kind == 0));
+      follow = mode_reset_command(kind, offset % 2 == 1);
+      reset_case(command, core ? INJECT_CORE_RESET : INJECT_LINK_RESET, offset, 1'b0, follow);
+      slot_read(0, SLOT_RETRY_LIMIT, limit);
+      if (limit[7:0] != (core ? 8'd3 : 8'd6)) begin
+        fail($sformatf("RETRY_LIMIT of slot 0 is %0d after a %s reset in %s", limit[7:0], core ? "core" : "link",
+                       command.describe()));
+      end
+
+      // The first link-up since the core reset is taken here, so that the next one sets the flags.
+      if (core) begin
+        wait_links();
+        check_e1(command.lun);
+        slot_write(0, SLOT_RETRY_LIMIT, 32'd6);
+      end
+    end
+    slot_write(0, SLOT_RETRY_LIMIT, 32'd3);
+  endtask
+
   // a READ(10) or WRITE(10) with a link event once the card has moved some blocks
   task automatic failing_transfer(input int slot, input bit write, input int count, input int at_block,
                                   input inject_e event_kind, input link_cause_e cause, input logic [31:0] lba);
@@ -2505,9 +2872,50 @@
     end
   endtask
 
+  // One server process runs every reset case. Verilator copies reset_in_command into each place
+  // that calls it, and a second copy added about 35 s to the build of the bench.
+  cbw      reset_job_command;
+  cbw      reset_job_follow;
+  inject_e reset_job_kind;
+  int      reset_job_offset;
+  bit      reset_job_from_burst;
+  bit      reset_posted = 1'b0;
+  bit      reset_finished = 1'b0;
+
+  initial begin : reset_server
+    forever begin
+      wait (reset_posted);
+      reset_posted = 1'b0;
+      reset_in_command(reset_job_command, reset_job_kind, reset_job_offset, reset_job_from_burst, reset_job_follow);
+      reset_finished = 1'b1;
+    end
+  end
+
+  task automatic reset_case(input cbw command, input inject_e kind, input int offset, input bit from_burst,
+                            input cbw follow);
+    reset_job_command = command;
+    reset_job_kind = kind;
+    reset_job_offset = offset;
+    reset_job_from_burst = from_burst;
+    reset_job_follow = follow;
+    reset_finished = 1'b0;
+    reset_posted = 1'b1;
+    wait (reset_finished);
+  endtask
+
   // bytes that moved before a core reset dropped the command
   task automatic check_prefix(input cbw command, input usb_result r);
     logic [7:0] expected [$];
+    logic [7:0] header [MODE_HEADER_BYTES];
+    if (command.opcode() == OP_MODE_SENSE6 || command.opcode() == OP_PREVENT_ALLOW) begin
+      mode_header(header);
+      for (int i = 0; i < r.data.size(); i++) begin
+        if (command.opcode() == OP_PREVENT_ALLOW || i >= MODE_HEADER_BYTES || r.data[i] !== header[i]) begin
+          fail($sformatf("%s: data-in byte %0d before the core reset is %02h", command.describe(), i, r.data[i]));
+          break;
+        end
+      end
+    end
     if (command.opcode() == OP_READ10 && r.data.size() > 0) begin
       card_bytes(command.lun[1:0], command.lba(), r.data.size(), expected);
       for (int i = 0; i < r.data.size() && i < expected.size(); i++) begin
@@ -2632,7 +3040,7 @@
         if (pass >= 4) begin
           follow = make_cbw(next_tag(), command.lun, 0, 1'b0, 8'h1B, 6);
         end
-        reset_in_command(command, kind, offset, from_burst, follow);
+        reset_case(command, kind, offset, from_burst, follow);
         if (pass >= 4) begin
           wait_links();
           clear_link_reset_seen();
@@ -2937,17 +3345,7 @@
       cbw command;
       command = make_read_capacity(next_tag(), 2, 8);
       command_checked(command, no_bytes, LINK_DONE, r, e);
-      reg_write(REG_E_ADDR, 32'h000);
-      for (int w = 0; w < 12; w++) begin
-        logic [31:0] expected;
-        logic [31:0] mask;
-        expected = (w < 8) ? command.word(w) : r.csw[w - 8];
-        mask = (w == 7) ? 32'h00FF_FFFF : (w == 11) ? 32'h0000_00FF : 32'hFFFF_FFFF;
-        reg_read(REG_E_DATA, value);
-        if ((value & mask) != (expected & mask)) begin
-          fail($sformatf("E0 word %0d (last CBW and CSW) is %08h, expected %08h", w, value, expected));
-        end
-      end
+      check_e0_wrappers(command, r);
     end
 
     // stall bits in STATUS, read before the host clears them
@@ -3655,6 +4053,58 @@
     run(make_read_capacity(next_tag(), 1, 8));
   endtask
 
+  // Random MODE SENSE(6) and PREVENT ALLOW MEDIUM REMOVAL against the model, with cards pulled
+  // and put back between them. Most fields are drawn near the values that decide the result.
+  task automatic random_mode_commands(input int count);
+    for (int n = 0; n < count; n++) begin
+      int lun;
+      int host_length;
+      logic [7:0] bytes [$];
+      cbw command;
+      usb_result r;
+      expectation e;
+      lun = random_range(0, 3);
+      host_length = (random_range(0, 3) == 0) ? 0 : (random_range(0, 1) == 0) ? random_range(1, 6) : random_range(1, 300);
+      in_ready_mode = ready_mode_e'(random_range(0, 2));
+      in_ready_percent = random_range(30, 95);
+      out_gap_percent = random_range(0, 2) * 20;
+      case (random_range(0, 9))
+        0: begin
+          if (link_expected[lun]) begin
+            set_present(lun, 1'b0);
+          end else begin
+            replace_card(lun, 100 + n);
+            set_present(lun, 1'b1);
+          end
+          wait_links();
+          continue;
+        end
+        1, 2, 3, 4, 5: begin
+          command = make_mode_sense(next_tag(), lun, (random_range(0, 3) == 0) ? 2'd3 : 2'(random_range(0, 2)),
+                                    (random_range(0, 3) == 0) ? 6'(random_next()) : PAGE_ALL,
+                                    (random_range(0, 1) == 0) ? random_range(0, 6) : random_range(0, 255),
+                                    host_length);
+        end
+        default: begin
+          command = make_prevent_allow(next_tag(), lun, (random_range(0, 1) == 0) ? 8'h00 : 8'(random_next()),
+                                       (random_range(0, 1) == 0) ? 0 : host_length, 1'b1);
+        end
+      endcase
+      command.cb[1] = 8'(random_next());
+      command.cb[5] = 8'(random_next());
+      command.flags = (random_range(0, 3) == 0) ? 8'h00 : 8'h80;
+      if (!command.data_in() && command.data_length > 0) begin
+        random_bytes(command.data_length, bytes);
+      end
+      command_checked(command, bytes, LINK_DONE, r, e);
+      if (e.status != STATUS_PASSED || random_range(0, 3) == 0) begin
+        request_sense(lun);
+      end
+    end
+    in_ready_mode = READY_HIGH;
+    out_gap_percent = 0;
+  endtask
+
   // random commands, sizes, pipes and link errors
   task automatic run_mix();
     int commands;
@@ -3765,6 +4215,7 @@
         end
       endcase
     end
+    random_mode_commands(commands);
     for (int s = 0; s < SLOTS; s++) begin
       if (!link_expected[s]) begin
         set_present(s, 1'b1);
