// A group 0 register reaches a group 1 register through a gate, with no lockup latch.
module sukhothai (clk_core, scan_clk0, scan_clk1, test_mode, rst_core_n, scan_en, d, q);
  input clk_core;
  input scan_clk0;
  input scan_clk1;
  input test_mode;
  input rst_core_n;
  input scan_en;
  input d;
  output q;
  wire clk0;
  wire clk1;
  wire launch;
  wire mixed;

  sg13g2_mux2_2 \u_cmux_core0/u_cell  (.A0(clk_core), .A1(scan_clk0), .S(test_mode), .X(clk0));
  sg13g2_mux2_2 \u_cmux_core1/u_cell  (.A0(clk_core), .A1(scan_clk1), .S(test_mode), .X(clk1));
  sg13g2_sdfrbpq_1 \u_usb_out/launch_reg  (.CLK(clk0), .D(d), .SCD(d), .SCE(scan_en), .RESET_B(rst_core_n), .Q(launch));
  sg13g2_and2_1 \u_usb_in/gate  (.A(launch), .B(d), .X(mixed));
  sg13g2_sdfrbpq_1 \u_usb_in/capture_reg  (.CLK(clk1), .D(mixed), .SCD(d), .SCE(scan_en), .RESET_B(rst_core_n), .Q(q));
endmodule
