// WRITE(10) ended by a good card RES before all of its data, and the link restart after it
module write_res_restart (
  input logic        clk_link,
  input logic        usb_out_stall,
  input logic [31:0] tx_data,
  input logic [3:0]  tx_k
);
  import sukhothai_ref::*;

  localparam int WORD_LIMIT = 20000;
  localparam int CSW_LIMIT = 20000;
  localparam int RESPONSE_DELAY_MAX = 40;

  // card commands sent by slot 0
  int          commands = 0;
  logic [7:0]  command_code = 8'h00;
  int          command_restarts = 0;
  bit          after_start = 1'b0;

  // early RES armed on the card
  bit          early_armed = 1'b0;
  int          early_blocks;
  bit          early_done = 1'b0;

  // restart owed ahead of the next card command
  bit          restart_owed = 1'b0;
  int          restart_base;
  int          restart_number;
  string       owed_what;

  always @(posedge clk_link) begin
    if (tx_k == 4'hF && tx_data == {4{sukhothai_pkg::SYM_SYN}}) begin
    end else if (after_start) begin
      after_start = 1'b0;
      if (tx_k == 4'h0 && tx_data[7:0] == sukhothai_pkg::PKT_CMD) begin
        commands++;
        command_code = tx_data[15:8];
        command_restarts = port_cases_tb.restart_numbers.size();
        if (restart_owed) begin
          restart_owed = 1'b0;
          restart_expect(command_code);
        end
      end
    end else if (tx_k == 4'hF && tx_data == {4{sukhothai_pkg::SYM_SOP}}) begin
      after_start = 1'b1;
    end
  end

  // The card model has no control for a good RES in the middle of a WRITE, so its state is set
  // here, half a link cycle after it has stored the chosen number of blocks: it answers after
  // its response delay, takes the bursts still on the link without complaint, and wants a
  // restart before its next command.
  always @(negedge clk_link) begin
    if (early_armed && port_cases_tb.u_card0.cmd_phase == port_cases_tb.u_card0.PHASE_WRITE
        && port_cases_tb.u_card0.cmd_done == early_blocks) begin
      early_armed = 1'b0;
      early_done = 1'b1;
      port_cases_tb.u_card0.cmd_phase = port_cases_tb.u_card0.PHASE_WAIT;
      port_cases_tb.u_card0.cmd_timer = port_cases_tb.u_card0.rsp_delay;
      port_cases_tb.u_card0.orphan_ok = 1'b1;
      port_cases_tb.u_card0.restart_required = 1'b1;
    end
  end

  // The check runs at the command's header, ahead of the card model's own complaint at its end word.
  function automatic void restart_expect(logic [7:0] code);
    int count;
    count = port_cases_tb.restart_numbers.size();
    if (count == restart_base) begin
      port_cases_tb.fail($sformatf("%s: card command %02hh went out with no RESTART since the failed WRITE(10), %s",
                                   owed_what, code, $sformatf("expected RESTART(%0d) ahead of it", restart_number)));
      return;
    end
    for (int i = restart_base; i < count; i++) begin
      if (port_cases_tb.restart_numbers[i] != restart_number) begin
        port_cases_tb.fail($sformatf("%s: RESTART(%0d) ahead of card command %02hh, expected RESTART(%0d)", owed_what,
                                     port_cases_tb.restart_numbers[i], code, restart_number));
      end
    end
    if (port_cases_tb.verbose) begin
      $display("%0.1f ns %s: card command %02hh after %0d RESTART(%0d)", $realtime / 1ns, owed_what, code,
               count - restart_base, restart_number);
    end
  endfunction

  // one OUT word, held until it is taken or the pipe stalls
  task automatic out_word(input logic [31:0] data, input logic [3:0] keep, input bit last, output bit taken);
    longint prior;
    int idle;
    port_cases_tb.usb_out_data = data;
    port_cases_tb.usb_out_keep = keep;
    port_cases_tb.usb_out_last = last;
    port_cases_tb.usb_out_valid = 1'b1;
    taken = 1'b0;
    idle = 0;
    while (!taken && !usb_out_stall && idle <= WORD_LIMIT) begin
      prior = port_cases_tb.out_taken;
      port_cases_tb.tick();
      taken = port_cases_tb.out_taken != prior;
      idle++;
    end
    port_cases_tb.usb_out_valid = 1'b0;
    port_cases_tb.usb_out_last = 1'b0;
    if (!taken && !usb_out_stall) begin
      port_cases_tb.fail($sformatf("OUT word %08h not taken in %0d cycles", data, WORD_LIMIT));
    end
  endtask

  task automatic csw_expect(input logic [31:0] tag, input logic [31:0] residue, input string what);
    logic [31:0] expected [4];
    int waited;
    waited = 0;
    while (port_cases_tb.in_words.size() < 4 && waited < CSW_LIMIT) begin
      port_cases_tb.tick();
      waited++;
    end
    if (port_cases_tb.in_words.size() != 4) begin
      port_cases_tb.fail($sformatf("%s: %0d IN words where the CSW was due", what, port_cases_tb.in_words.size()));
      port_cases_tb.in_words.delete();
      return;
    end
    expected = '{CSW_SIGNATURE, tag, residue, 32'(STATUS_FAILED)};
    for (int i = 0; i < 4; i++) begin
      if (port_cases_tb.in_words[i].data != expected[i] || port_cases_tb.in_words[i].keep != ((i == 3) ? 4'h1 : 4'hF)
          || port_cases_tb.in_words[i].last != (i == 3)) begin
        port_cases_tb.fail($sformatf("%s: CSW word %0d is %08h keep %b last %0b, expected %08h", what, i,
                                     port_cases_tb.in_words[i].data, port_cases_tb.in_words[i].keep,
                                     port_cases_tb.in_words[i].last, expected[i]));
      end
    end
    port_cases_tb.in_words.delete();
  endtask

  // A WRITE(10) whose card stores stored_blocks of its blocks and then answers a good RES. The
  // host offers an OUT word in about one cycle in three, so that the RES comes while the block
  // still waits for data.
  task automatic early_res_write(input int blocks, input int stored_blocks, input string what);
    cbw command;
    logic [7:0] bytes [$];
    logic [31:0] lba;
    logic [31:0] word;
    int host_length;
    int taken_bytes;
    int previous;
    int first_command;
    int response_delay;
    bit taken;

    lba = 32'h0000_2000 + 32'(port_cases_tb.random_range(0, 255)) * 32'h20;
    host_length = blocks * BLOCK_BYTES;
    port_cases_tb.random_bytes(host_length, bytes);
    command = make_rw10(port_cases_tb.next_tag(), 0, 1'b1, lba, blocks, host_length);
    if (port_cases_tb.restart_numbers.size() == 0) begin
      port_cases_tb.fail($sformatf("%s: no RESTART from slot 0 since the resets", what));
      return;
    end
    previous = port_cases_tb.restart_numbers[port_cases_tb.restart_numbers.size() - 1];
    first_command = commands;
    response_delay = port_cases_tb.u_card0.rsp_delay;
    early_blocks = stored_blocks;
    early_done = 1'b0;
    early_armed = 1'b1;
    port_cases_tb.u_card0.rsp_delay = port_cases_tb.random_range(1, RESPONSE_DELAY_MAX);
    if (port_cases_tb.verbose) begin
      $display("%0.1f ns %s, card response delay %0d", $realtime / 1ns, what, port_cases_tb.u_card0.rsp_delay);
    end

    // CBW
    port_cases_tb.usb_in_ready = 1'b1;
    for (int i = 0; i < 8; i++) begin
      out_word(command.word(i), (i == 7) ? 4'b0111 : 4'b1111, i == 7, taken);
      if (!taken) begin
        port_cases_tb.fail($sformatf("%s: CBW word %0d not taken", what, i));
        return;
      end
    end

    // paced data-out stage
    taken_bytes = 0;
    for (int i = 0; i < host_length && !usb_out_stall; i += 4) begin
      word = {bytes[i + 3], bytes[i + 2], bytes[i + 1], bytes[i]};
      out_word(word, 4'hF, i + 4 >= host_length, taken);
      if (taken) begin
        taken_bytes += 4;
        port_cases_tb.ticks(port_cases_tb.random_range(1, 3));
      end
    end
    port_cases_tb.ticks(3);
    if (!usb_out_stall) begin
      port_cases_tb.fail($sformatf("%s: no OUT stall after %0d of %0d bytes", what, taken_bytes, host_length));
    end else if (taken_bytes >= host_length) begin
      port_cases_tb.fail($sformatf("%s: all %0d bytes taken before the stall", what, host_length));
    end
    port_cases_tb.u_card0.rsp_delay = response_delay;
    port_cases_tb.clear_stalls(1'b1, 1'b0);

    csw_expect(command.tag, 32'(host_length - taken_bytes), what);
    if (commands != first_command + 1 || command_code != CARD_WRITE) begin
      port_cases_tb.fail($sformatf("%s: %0d card commands, last %02hh, expected one WRITE", what,
                                   commands - first_command, command_code));
    end
    if (!early_done || port_cases_tb.u_card0.cmd_done != stored_blocks) begin
      port_cases_tb.fail($sformatf("%s: the card took %0d blocks and did not end the WRITE early", what,
                                   port_cases_tb.u_card0.cmd_done));
      early_armed = 1'b0;
    end
    if (port_cases_tb.verbose) begin
      $display("%0.1f ns %s: %0d of %0d bytes taken, card stored %0d blocks", $realtime / 1ns, what, taken_bytes,
               host_length, port_cases_tb.u_card0.cmd_done);
    end

    // The slot may restart as soon as the stage fails, so RESTARTs count from the WRITE's card command.
    restart_base = command_restarts;
    restart_number = (previous + 1) % 4;
    owed_what = $sformatf("WRITE(10) after the %s", what);
    restart_owed = 1'b1;

    // sense from the failed stage, with no card command
    port_cases_tb.sense_expect(SENSE_LINK_FAILURE, {"REQUEST SENSE after the ", what});
    if (commands != first_command + 1) begin
      port_cases_tb.fail($sformatf("REQUEST SENSE after the %s sent card command %02hh", what, command_code));
    end

    // next WRITE, with the restart ahead of its card command
    port_cases_tb.write_checked(lba + 32'h10, 2, -1, owed_what);
    if (restart_owed) begin
      restart_owed = 1'b0;
      port_cases_tb.fail($sformatf("%s: no card command seen", owed_what));
    end
  endtask

  task automatic run_write_res_restart();
    int blocks;
    int stored_blocks;
    port_cases_tb.bench_start();
    early_res_write(3, 0, "WRITE(10) of 3 blocks with a good RES before any block");

    blocks = port_cases_tb.random_range(12, 20);
    stored_blocks = port_cases_tb.random_range(1, 9);
    early_res_write(blocks, stored_blocks,
                    $sformatf("WRITE(10) of %0d blocks with a good RES after %0d", blocks, stored_blocks));
  endtask
endmodule

bind port_cases_tb write_res_restart u_write_res_restart (
  .clk_link(clk_link),
  .usb_out_stall(usb_out_stall),
  .tx_data(uhs0_tx_data),
  .tx_k(uhs0_tx_k)
);
