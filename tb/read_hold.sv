// Host that holds off every short READ(10) until the card has sent its response
module read_hold (
  input logic        clk_core,
  input logic        clk_link,
  input logic        rst_core_n,
  input logic [31:0] usb_out_data,
  input logic [3:0]  usb_out_keep,
  input logic        usb_out_last,
  input logic        usb_out_valid,
  input logic        usb_out_ready,
  input logic        usb_in_valid,
  input logic        usb_in_stall,
  input logic [31:0] rx_data [4],
  input logic [3:0]  rx_k [4]
);
  import sukhothai_pkg::*;

  localparam logic [31:0] CBW_SIGNATURE = 32'h4342_5355;
  localparam logic [7:0] OP_READ10 = 8'h28;
  localparam int HOLD_LIMIT = 20000;
  localparam int RESPONSE_MARGIN = 200;

  // last eight OUT words taken
  logic [31:0] window_data [8];
  logic [3:0]  window_keep [8];
  logic        window_last [8];

  bit          hold_posted = 1'b0;
  int          hold_lun;
  int          hold_blocks;
  int          hold_responses;
  int          responses [4] = '{0, 0, 0, 0};

  int          holds = 0;
  int          lun_holds [4] = '{0, 0, 0, 0};
  int          largest_hold = 0;
  bit          verbose = 1'b0;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  // A READ(10) the slot buffer can take whole, with dH >= dD, so that the card can finish it
  // while no data leaves the block.
  function automatic bit short_read(output int lun, output int blocks);
    logic [31:0] host_length;
    logic [7:0] flags;
    logic [7:0] cb_length;
    logic [7:0] opcode;
    lun = int'(window_data[3][15:8]);
    blocks = int'({window_data[5][23:16], window_data[5][31:24]});
    host_length = window_data[2];
    flags = window_data[3][7:0];
    cb_length = window_data[3][23:16];
    opcode = window_data[3][31:24];
    if (window_data[0] != CBW_SIGNATURE || window_keep[7] != 4'b0111 || !window_last[7]) begin
      return 1'b0;
    end
    for (int i = 0; i < 7; i++) begin
      if (window_keep[i] != 4'hF || window_last[i]) begin
        return 1'b0;
      end
    end
    return opcode == OP_READ10 && flags[7] && lun < SLOTS && cb_length >= 8'd10 && cb_length <= 8'd16
        && blocks >= 1 && blocks <= BLOCKS && host_length >= 32'(blocks * BLOCK_WORDS * 4);
  endfunction

  // CBWs at the OUT port
  always @(posedge clk_core) begin
    int lun;
    int blocks;
    if (!rst_core_n) begin
      for (int i = 0; i < 8; i++) begin
        window_last[i] = 1'b1;
      end
    end else if (usb_out_valid && usb_out_ready) begin
      for (int i = 0; i < 7; i++) begin
        window_data[i] = window_data[i + 1];
        window_keep[i] = window_keep[i + 1];
        window_last[i] = window_last[i + 1];
      end
      window_data[7] = usb_out_data;
      window_keep[7] = usb_out_keep;
      window_last[7] = usb_out_last;
      if (usb_out_last && short_read(lun, blocks)) begin
        hold_lun = lun;
        hold_blocks = blocks;
        hold_responses = responses[lun];
        hold_posted = 1'b1;
      end
    end
  end

  // READ responses on lane 0 of each slot: a start, then a RES header for READ. SYN symbols
  // are skipped, and lane 1 is not read because a skewed card delays it.
  for (genvar s = 0; s < SLOTS; s++) begin : gen_response
    bit after_start = 1'b0;
    always @(posedge clk_link) begin
      if (rx_k[s][1:0] == 2'b11 && rx_data[s][15:0] == {SYM_SYN, SYM_SYN}) begin
      end else if (after_start) begin
        after_start = 1'b0;
        if (rx_k[s][1:0] == 2'b00 && rx_data[s][15:0] == {CARD_READ, PKT_RES}) begin
          responses[s]++;
        end
      end else if (rx_k[s][1:0] == 2'b11 && rx_data[s][15:0] == {SYM_SOP, SYM_SOP}) begin
        after_start = 1'b1;
      end
    end
  end

  // The bench drives usb_in_ready 1 ns after each edge, so the force goes on 2 ns after one.
  initial begin
    int waited;
    forever begin
      wait (hold_posted);
      hold_posted = 1'b0;
      #(2ns);
      force sukhothai_tb.usb_in_ready = 1'b0;

      waited = 0;
      while (responses[hold_lun] == hold_responses && !usb_in_stall && rst_core_n && waited < HOLD_LIMIT) begin
        @(posedge clk_core);
        waited++;
        if (sukhothai_tb.usb_in_ready) begin
          $error("usb_in_ready high while it is forced low");
        end
      end
      if (responses[hold_lun] != hold_responses) begin
        if (verbose) begin
          $display("%0.1f ns READ(10) of %0d blocks on LUN %0d: card response %0d cycles after the CBW",
                   $realtime / 1ns, hold_blocks, hold_lun, waited);
        end
        // The response still has to cross to the core side, so the host waits a while longer.
        repeat (RESPONSE_MARGIN) begin
          @(posedge clk_core);
        end
        if (!usb_in_valid) begin
          $error("READ(10) of %0d blocks on LUN %0d: no IN word on offer %0d cycles after the card response",
                 hold_blocks, hold_lun, RESPONSE_MARGIN);
        end
        holds++;
        lun_holds[hold_lun]++;
        largest_hold = (hold_blocks > largest_hold) ? hold_blocks : largest_hold;
      end else if (waited >= HOLD_LIMIT) begin
        $error("READ(10) of %0d blocks on LUN %0d: no card response in %0d cycles with usb_in_ready low",
               hold_blocks, hold_lun, HOLD_LIMIT);
      end

      #(2ns);
      release sukhothai_tb.usb_in_ready;
    end
  end

  final begin
    $display("read_hold: %0d READ(10)s held until the card response (LUNs 0 to 3: %0d %0d %0d %0d), up to %0d blocks",
             holds, lun_holds[0], lun_holds[1], lun_holds[2], lun_holds[3], largest_hold);
    if (holds == 0) begin
      $error("read_hold: no READ(10) was held until its card response");
    end
  end
endmodule

bind sukhothai_tb read_hold u_read_hold (
  .clk_core(clk_core),
  .clk_link(clk_link),
  .rst_core_n(rst_core_n),
  .usb_out_data(usb_out_data),
  .usb_out_keep(usb_out_keep),
  .usb_out_last(usb_out_last),
  .usb_out_valid(usb_out_valid),
  .usb_out_ready(usb_out_ready),
  .usb_in_valid(usb_in_valid),
  .usb_in_stall(usb_in_stall),
  .rx_data(rx_data_of),
  .rx_k(rx_k_of)
);
