// A group 1 register enables a group 0 clock gate. Later to earlier is fine for a register,
// never for a gate enable.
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
  wire enable;
  wire gated;

  sg13g2_mux2_2 \u_cmux_core0/u_cell  (.A0(clk_core), .A1(scan_clk0), .S(test_mode), .X(clk0));
  sg13g2_mux2_2 \u_cmux_core1/u_cell  (.A0(clk_core), .A1(scan_clk1), .S(test_mode), .X(clk1));
  sg13g2_sdfrbpq_1 \u_usb_in/enable_reg  (.CLK(clk1), .D(d), .SCD(d), .SCE(scan_en), .RESET_B(rst_core_n), .Q(enable));
  sg13g2_slgcp_1 \u_usb_out/u_gate/u_cell  (.CLK(clk0), .GATE(enable), .SCE(scan_en), .GCLK(gated));
  sg13g2_sdfrbpq_1 \u_usb_out/held_reg  (.CLK(gated), .D(d), .SCD(d), .SCE(scan_en), .RESET_B(rst_core_n), .Q(q));
endmodule
