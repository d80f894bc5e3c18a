// Netlist with one of three flops behind a clock gate, which the gating check must reject
module gating_short (clk, en, d, q);
  input clk;
  input en;
  input [2:0] d;
  output [2:0] q;
  wire gclk;
  wire gclk_buf;
  sg13g2_slgcp_1 u_gate (.GCLK(gclk), .GATE(en), .CLK(clk), .SCE(1'b0));
  sg13g2_buf_4 u_buf (.A(gclk), .X(gclk_buf));
  sg13g2_dfrbpq_1 r0 (.CLK(gclk_buf), .D(d[0]), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbpq_1 r1 (.CLK(clk), .D(d[1]), .RESET_B(1'b1), .Q(q[1]));
  sg13g2_sdfrbpq_1 r2 (.CLK(clk), .D(d[2]), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0), .Q(q[2]));
endmodule
